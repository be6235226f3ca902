revision-b-slice-route-05 and slice-route-05: both slices with the second hold repair
=======================================================================================

Both slices laid out by ``make signoff`` at commit dfab6f8 (the slice route
stage's second hold repair, review R29), revision A's slice on cores 0 to 7
and revision B's on cores 8 to 14, six threads each, from the placed slices
of revision-b-slice-route-04 (placement, stitching and tree stage were up to
date and not run again). Route stage 1,440 s (A) and 1,371 s (B). The route
stage's figures up to its first hold repair equal revision-b-slice-route-04's
to the tenth of a ps, so a stage repeats at a fixed thread count.

=================================== ==================== ==================== =========
figure                              slice-route-05 (A)   revision-b-slice-    limit
                                                         route-05 (B)
=================================== ==================== ==================== =========
placed utilization (the basis)      52.32%               54.35%
hold cells at the tree stage        1,664                1,108
hold after the first repair         +5.2 ps              +0.4 ps              margin 15 ps
hold after the second               +10.2 ps             +14.7 ps             margin 15 ps
routed utilization                  54.11%, 24,454 cells 55.80%, 23,701 cells 56%
setup slack, SS (extracted)         +30.4 ps             +32.8 ps             >= 0
hold slack, FF (extracted)          +6.0 ps              +9.0 ps              >= 0
=================================== ==================== ==================== =========

Sign-off (slice-signoff-04 and revision-b-slice-signoff-03, ``signoff
run`` on each configuration, started by ``make signoff``):

=================================== ==================== ==================== =========
figure                              rse_slice            rse_slice_b          limit
=================================== ==================== ==================== =========
setup slack (SS)                    +22.7 ps             +32.8 ps             >= 0
hold slack (FF)                     +10.9 ps             +10.5 ps             >= 0
utilisation_pct                     54.11%               55.80%               56%
power at the workload               41.50 mW             41.32 mW
IR drop VDD / VSS                   0.54% / 0.58%        0.52% / 0.55%        1%
clock skew / clock pin slew         51.2 ps / 21.1 ps    55.0 ps / 22.2 ps
first verdict (make signoff)        FAIL: record (wire   FAIL: frozen (its
                                    length 139,004 um    pending row had
                                    against 134,085      nothing left to
                                    recorded)            cover)
verdict after recording             SIGNOFF PASS,        SIGNOFF PASS,
                                    29 passed            30 passed
=================================== ==================== ==================== =========

The first runs' figures were written into ``runs/signoff.csv`` with
``flow/record_figures.py``, and ``signoff/pending`` lost its row
``rse_slice_b:frozen``; both configurations were then run again on the same
layouts with ``signoff run`` (cores 0 to 7 and 8 to 14), and both gave SIGNOFF
PASS. Revision B's ``frozen`` check holds its layout to revision A's final
slice in the kinds ``ports``, ``logic`` and ``pin_order``.
