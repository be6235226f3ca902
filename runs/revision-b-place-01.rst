revision-b-place-01: both levels placed in revision B
=====================================================

``make top-place REVISION=B`` on the flow of commit 9694ceb, on six cores.
``rse_slice`` was floorplanned two height steps lower at the same width,
scan-swapped, given its power grid and placed in
``build/rse_slice/revision_b``, and its placed views were written to
``build/rse_slice/revision_b/views``. The top was then floorplanned on them in
``build/otaru_rse/revision_b``, scan-swapped, given its power grid and placed.
Both levels use revision A's synthesized netlists. The top's synthesis ran
again because its settings file changed, and wrote a netlist identical to the
one before, byte for byte. Timing is at the slow corner with 5% derates, 28 ps
uncertainty and an ideal clock, and the top times the slices by the placed
slice's Liberty, so its figures are estimates.

The slice's floorplan and placement::

    outline: revision B, the core 2 height steps (4.320 um) lower at the same width
    outline: 148.068 x 108.000 um = 15991.3 um2, utilization 54.06% before taps
    setup: worst slack 56.8 ps, total negative slack 0.0 ps
    utilization: 54.34% of the core (15991.3 um2): cells 3000.7, taps 71.7, memories 5617.9 um2

The top's floorplan and placement::

    outline B: die 358.488 x 505.570 um from y = 32.270, aspect 1.410, south strip 12.290 um
    outline B: slice utilization 54.43% (cells, taps and memories as placed over a
      core of 148.068 x 108.000 um)
    outline B: slice utilization 54.34% in revision B's placed slice (cells, taps and
      memories as placed over a core of 148.068 x 108.000 um)
    setup: worst slack 62.6 ps, total negative slack 0.0 ps
    hold: worst slack 11.4 ps
    utilization spine     19.97% of    9653.8 um2,  14851 cells and taps
    utilization east      15.67% of   12412.0 um2,  12035 cells and taps
    utilization south      6.92% of    3557.2 um2,   1819 cells and taps
    utilization channels   3.18% of   17933.2 um2,   6913 cells and taps

The slice keeps its memories in the four corners, the north pair flush with
the lowered north core edge, and its pins in the same order on the same
edges. Some west and east pins changed between M4 and M6, because the
shorter edges have fewer free tracks. The 54.43% printed by the top's
floorplan is revision A's placed slice over B's core. B's own placement came
out at 54.34%, with 11.7 um2 less of cells and 2.1 um2 less of taps. The
worst slice path runs into a first-level adder (``u_ctrl.tree_data[252]`` to
``u_tree.level1[3].add.small_q[0]``), against the last adder level in
revision A.

Two faults stopped the first attempts. The pin comparison found every west
and east pin of revision B 14 nm north of its place in revision A. The
platform's track offsets count from the die's south edge, and B's die starts
at 32.270 um, 14 nm off the M4 and M6 pitches, so every horizontal track
moved with it (M2 by 140 nm against the rows). The top's floorplan now takes
each track offset back onto revision A's grid, and the comparison passes::

    PASS  pins west: 2320 pins, 2320 at A's position and layer
    PASS  pins east: 163 pins, 163 at A's position and layer
    PASS  pins north: 0 pins, 0 at A's position and layer
    PASS  pins south: 156 pins, order kept, 156 on B's south edge

The power grid then stopped on the clock pin::

    pin core_clk on M7 meets a strap
    Error: pdn.tcl, 151 pdn: 1 pins meet a strap

The grid generator repairs the column channel, which has no planned M7
strap, with M7 straps of its own, and one of them lies on the clock pin's track. In
revision A it starts at 24.9 um, near the south row of slices. In B's 12.3 um
south strip it ran down to the lowest M6 pair at 35.688 um, 3.02 um above
the pin, within the 3 um reach and the layer's spacing that the check keeps
clear. Phasing M8 from revision A's core did not move it and was dropped.
The top's grid now gives each M7 pin its reach as an obstruction while
pdngen runs. The strap now
starts 54 nm higher, at 35.742 um, exactly at the check's limit, and leaves
the clock pin 3.07 um of free M7, against 24.5 um in revision A. With every
change in, revision A's slice floorplan and placement and its top floorplan
are identical to the databases of the flow before it, its top grid is
identical to the one before the obstruction, and its top placement repeats
top-place-01's figures.

================================ ============== ==============
figure                           revision A     revision B
================================ ============== ==============
slice core                       148.068 x      148.068 x
                                 112.320 um     108.000 um
slice setup, placed              +77.2 ps       +56.8 ps
slice utilization, placed        52.34%         54.34%
top setup                        +46.0 ps       +62.6 ps
top hold (slow, ideal clock)     +11.3 ps       +11.4 ps
spine utilization                19.30%         19.97%
east strip utilization           15.20%         15.67%
south strip utilization          3.20%          6.92%
channels, rows and north edge    8.928 to       8.832 to
                                 11.040 um      11.136 um
column channel                   10.908 um      10.908 um
slew violations                  334            282
================================ ============== ==============

The worst top path is the same as in revision A, from ``eg_ready`` through
its port buffer to the egress output flip-flops' load multiplexer (18.7 um of
wire). The long routes keep more margin: lanes to slice 1 +73.4 ps, read
issue +171.4 ps, job settings +184.9 ps, slice results to the east strip
+292.8 ps, core reset +101.2 ps.

Failed or not checked: 281 of the 282 slew violations are on the SI nets of
the scan swap's tie cells, as in revision A, and one is new, an INVx1 driving
a 103 um lane wire to ``u_slice_1/in_data[13]`` at 351 ps against 320 ps.
Neither level has a clock tree, routing or sign-off run, and hold is only at
the slow corner with ideal clocks. Routing added 2.9 points to revision A's
slice (52.34% placed, 55.20% routed), mostly hold buffers, and the same
growth would take B's slice to about 57.3%, over the 56% limit. The floorplan
check of the placed B slice passes every item but its utilization, which it
holds to revision A's 52.5%. The top's stages after placement still read
revision A's routed slice views in either revision.

.. image:: revision-b-place-01.png
