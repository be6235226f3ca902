top-route-05: revision A's top laid out again, with its ECO
==========================================================

Revision A's top from its floorplan, with the slice views of slice-route-05.
Floorplan to tree stage by ``make signoff`` at commit dfab6f8 (cores 0 to 7,
six threads); its first route stage there was lost (an edit of the route
script under the running stage stopped it after detailed routing, with
STA-0341), and the route stage, ECO, finish and views were run again by
``make handoff-outline REVISION=A TOP_CPUS=0-7 SLICE_CPUS=0-7
TOP_ROUTE_THREADS=8`` at commit d37d933, whose repair_timing runs without
buffer removal. Stage times: placement 911 s, tree stage 566 s, route stage
2,865 s (eight threads), ECO 842 s, finish 121 s. Figures are the flow's own.

=========================================== ================ ================
step                                        setup at SS      hold at FF
=========================================== ================ ================
placement (estimated wires, ideal clock)    -100.0 ps        +11.4 ps
tree stage, roots balanced to 26.9 ps       +6.3 ps          -5.4 ps (-45)
global route                                -100.6 ps        -7.4 ps
after repair on global routes               -55.0 ps (-425)  -22.9 ps (-606)
routed and extracted                        -13.0 ps (-44)   -19.0 ps (-326)
clock roots balanced (spread 35.1 to 21.0   -14.2 ps (-37)   -19.6 ps (-171)
ps at SS)
9 cells swapped to SL                       -14.2 ps (-17)   -19.6 ps (-171)
15 delay cells, 5 slew buffers, routed      -10.2 ps (-14)   -11.4 ps (-67)
one more swap after routing                 -10.2 ps (-13)   -11.4 ps (-67)
=========================================== ================ ================

Total negative slack in brackets, in ps. The worst setup paths run from the
tracker's key and chunk registers in the spine to ``u_slice_1`` (the
north-east slice, ``cfg_key[16]``); the hold misses are ``eg_ready`` into
``u_egress.eg_index`` and ``eg_data``, where 18 endpoints kept no delay cell
because the enable branch has too little setup room. The ECO's routing of 40
nets took three rounds (648 s); 0 of 40,266 untouched wires changed. After
it, six pins are over the 320 ps slew limit with ``scan_en`` free. Cells
38,303, 6,185.3 um2, 77.19% of the core with taps and slices.

The picture is the finished layout (top-route-05.png). Its sign-off run is
top-signoff-04.
