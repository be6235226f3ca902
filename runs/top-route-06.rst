top-route-06 and revision-b-top-route-05: both tops with the new slice models, stopped at global route
================================================================================================================

``make signoff`` at commit a5cc093, started at 15:50 on the build of this
session's earlier runs: both slices from their stitching on (the stitch
script now reads shared chains through flow/chain_order.tcl), their views with
the data inputs taken at 80 ps (0 ps in the fast view) and a max_transition of
80 ps, and both tops from their floorplan with the grid's 1 um strap halo and
rail check, revision B's top with revision A's top chains. Cores 0 to 7 for
revision A and 8 to 14 for revision B.

Slices: routed again with the same figures to within a few ps (A 54.11%,
setup +29.9 ps, hold +5.7 ps; B 55.80%, +27.0 ps, +8.9 ps, flow's own), and
both sign-off runs in this make passed at once: ``rse_slice pass 551 s``,
``rse_slice_b pass 606 s``, since their figures were recorded.

Tops: both grid stages passed the new rail check; revision B's
``scan_chains.txt`` equals revision A's.

=================================== ==================== ==================== ==================== ====================
figure (flow's own)                 A, top-route-05      A, this run          B, revision-b-top-   B, this run
                                                                              route-03/04
=================================== ==================== ==================== ==================== ====================
placement, setup (estimate)         -100.0 ps            -244.6 ps            -91.9 ps             -186.6 ps
placement, spine cells and taps     15,828               18,592               15,724               18,590
tree stage, setup at SS             +6.3 ps              +9.6 ps              +1.4 ps              -9.5 ps
tree stage, hold at FF              -5.4 ps (-45)        -9.6 ps (-25)        +0.4 ps              -3.5 ps (-61)
tree stage, cells                   38,225               41,522               37,939               40,924
=================================== ==================== ==================== ==================== ====================

At placement the slices' setup constraints, now taken at 80 ps, cost the far
paths into ``u_slice_1`` about 100 to 145 ps, and the max_transition of 80
ps on every slice input added about 2,800 buffers in the spine; the tree
stage's repairs then brought setup back to where it was.

Both route stages then stopped at global routing on overflow (GRT-0116), as
the stage is written to: revision A's top with 2,648 overflows (M3 1,361, M2
590, M5 332, M4 234, M7 112, M6 19), 2,600 of them in the column channel's
south half and along the slices' edges beside it (x 150 to 210 um, y 0 to
150 um), revision B's with 61 (M5 54). The extra buffers for the 80 ps limit
crowd the narrow channels through which the spine's nets reach the east
column's west-edge pins. The limit was raised to 120 ps (commit of the next
record), which leaves to buffering only the inputs that revision B's routed
top drove slower than about 100 ps (259 of 3,576); ``make signoff`` stopped
here, with both slices signed off and no top laid out.

Global route with the limit at 120 ps
-------------------------------------

``make top-route`` for each revision at commit of the 120 ps models
(cores 0 to 7 and 8 to 14), both tops again from their floorplan:

=================================== ==================== ====================
figure (flow's own)                 revision A           revision B
=================================== ==================== ====================
placement, setup (estimate)         -261.2 ps            -260.4 ps
placement, spine cells and taps     18,035               18,275
tree stage, setup / hold            +8.4 / -7.0 ps       +5.4 / -4.1 ps
tree stage, cells                   40,380               39,986
global route overflow               none                 374 (M3 213, M5 83,
                                                         M2 53, M7 22, M4 3)
=================================== ==================== ====================

Revision A's route stage went on into repair and detailed routing, which had
not ended when this record was written. Revision B's stopped on overflow
again, 255 of its 337 congested cells in the column channel's south part and
beside it (x 150 to 210 um, y 30 to 60 um), near the clock root and the scan
pins; at 80 ps it had overflowed by 61 there. Its cause, the crowding of that
channel's south end, is not settled: the limit's buffers, the clock trunk and
the scan paths all run there.
