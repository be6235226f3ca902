revision-b-slice-route-04: revision B's scan chains kept in revision A
======================================================================

Both slices laid out again at commit 7405ed3 (``make slice-b-views-final
SLICE_CPUS=8-14`` and ``make slice-views-final SLICE_CPUS=0-7``, six threads
each): revision B's slice stitched and reordered its chains, and revision A's
(slice-route-04) took them from B's ``scan_chains.txt``. Route stage 1,279 s
(B) and 1,347 s (A). Both sign-off runs were started by ``make signoff``
(commit f1712fc), on eight and seven cores.

=============================== ==================== ==================== =========
figure                          A, B's chains        B, own chains        limit
=============================== ==================== ==================== =========
hold cells at the tree stage    1,664                1,108
after the tree stage            53.90%, 24,118 cells 55.64%, 23,452 cells
routed utilization              54.10%, 24,432 cells 55.77%, 23,646 cells 56%
hold slack after the route      +5.2 ps              +0.4 ps              margin 15 ps
stage's repair (global routes)
setup slack, SS (extracted)     +27.8 ps             +32.1 ps             >= 0
hold slack, FF (extracted)      +4.6 ps              -3.5 ps              >= 0
sign-off setup / hold           +27.8 / +10.1 ps     +32.1 / -0.1 ps      >= 0
sign-off verdict                FAIL: record only    FAIL: slack; frozen
                                (wire length         open
                                138,970 um against
                                134,085 recorded)
=============================== ==================== ==================== =========

Revision B's sign-off (revision-b-slice-signoff-02) missed hold by 0.1 ps at
FF in both modes, from ``in_pos[54]`` to ``lane[6].u_write.pos_q[0]``. The
route stage repairs hold with a 15 ps margin on global routes, then legalizes
the new cells and routes them again; that took 10 ps of the margin in A and
15 ps in B. Decision: hold is repaired once more after that step (commit
of the next run).

Its ``frozen`` check found 2,548 registers with another scan input than in
revision A's slice. It was not a fault of the layouts: both ``scan_chains.txt``
files are equal, but the check ran two minutes before revision A's finish
stage wrote its new ``6_final.odb``, and compared with the slice of
revision-b-slice-route-03. ``make signoff`` now starts revision B's slice
sign-off only after revision A's slice is finished.
