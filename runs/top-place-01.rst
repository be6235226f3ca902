top-place-01: otaru_rse placed in revision A
=============================================

``make -o slice-place top-place REVISION=A`` on the flow of commit b91b3c4:
the top synthesized with ``rse_slice`` as a black box, floorplanned with the
eight slices as the placed slice's abstract (``build/rse_slice/views``, from
slice-place-02), scan-swapped, given its power grid and placed. Timing is at
the slow corner with 5% derates, 28 ps uncertainty and an ideal clock, and
the slices are timed by the placed slice's Liberty, so every figure here is
an estimate.

::

    outline A: die 358.488 x 537.840 um from y = 0.000, aspect 1.500, south strip 27.280 um
    outline B: die 358.488 x 505.570 um from y = 32.270, aspect 1.410, south strip 12.290 um
    setup: worst slack 46.0 ps, total negative slack 0.0 ps
    hold: worst slack 11.3 ps
    utilization spine     19.30% of    9993.4 um2,  14930 cells and taps
    utilization east      15.20% of   12848.7 um2,  12206 cells and taps
    threshold voltage SL   2264 cells   9.4%

The first placement of this floorplan ran the placer in its routability
mode and missed setup by 83 ps. The placer's congestion estimate spreads each
net over its bounding box, so every net from the spine to an east slice was
counted over the west slice, where only M7 is free, and 72% of the tiles read
as overflowed. The placer then inflated the spine's cells for about 20
minutes. Routability mode was turned off, and repair was told to buffer any
wire over 150 um, since the real routes run in the channels. A trial global
route outside the flow then found no overflow (M4 12% and M6 6% used) and
+23.6 ps.

================== ============== ==============
run                WNS            TNS
================== ============== ==============
routability mode   -83 ps         not recorded
this run           +46.0 ps       0
================== ============== ==============

The worst path runs from ``eg_ready`` through its port buffer to the egress
output flip-flops' load multiplexer, 35 um of wire. The long wires keep more
margin: read issue from the tracker to slice 1's ``rd_valid`` +78.7 ps (about
360 um in a straight line, seven buffers), lanes from ``u_tracker.mask`` to
slice 1's ``in_valid`` +90.3 ps, the applied key to slice 1's ``cfg_key``
+142.9 ps, and the slices' results to the east strip +235.3 ps.

Failed or not checked: 334 slew violations on the SI nets driven by the scan
swap's tie cells, which chain stitching replaces; ``scan_out`` of the slices
has no timing arcs in the placed slice's views; hold only with ideal clocks;
no clock tree, routing or sign-off run; revision B not placed (its floorplan
stops until the slice is re-placed 112.32 um tall).

.. image:: top-place-01.png
