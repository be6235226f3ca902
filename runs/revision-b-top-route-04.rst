revision-b-top-route-04: revision B's top routed, mended and finished
=====================================================================

Revision B's top from the tree stage of revision-b-top-route-03 (placement
and tree stage unchanged), through ``make handoff-outline REVISION=B
TOP_CPUS=8-14 SLICE_CPUS=8-14 TOP_ROUTE_THREADS=7`` at commit d37d933, whose
route stage runs repair_timing without buffer removal. Route stage 3,452 s
(seven threads), ECO 472 s, finish 114 s, views about two minutes; the first
routed top of revision B. Figures are the flow's own.

=========================================== ================ ================
step                                        setup at SS      hold at FF
=========================================== ================ ================
tree stage (placement estimate)             +1.4 ps          +0.4 ps
global route                                -522.0 ps        -12.3 ps
after repair on global routes               -191.7 ps        -18.1 ps
routed and extracted                        -82.1 ps (-537)  -9.0 ps (-52)
clock roots balanced (spread 55.4 to 21.0   -14.9 ps (-39)   -12.8 ps (-128)
ps at SS) by 46 flavour swaps
8 cells swapped to SL                       -14.9 ps (-15)   -12.8 ps (-128)
19 delay cells, 2 slew buffers, routed      -14.9 ps (-15)   -3.1 ps (-22)
=========================================== ================ ================

Total negative slack in brackets, in ps. The worst setup path runs from
``u_tracker.rd_chunk[8]`` in the spine to ``u_slice_1`` (the north-east
slice); the hold misses are ``eg_ready`` into ``u_egress.eg_data``, where 13
endpoints kept no delay cell because the enable branch has too little setup
room. After the ECO one pin stays over the 320 ps slew limit with
``scan_en`` free. Cells 38,149, 6,151.1 um2, 79.24% of the core with taps
and slices.

The global-route estimate was far more pessimistic than the extraction here
(-191.7 ps against -82.1 ps); on revision A's top of the same session the two
read -55.0 and -13.0 ps.

Slew at the slices' inputs, read on the routed and extracted database before
the ECO (an own probe in ``sta``, at SS): of 3,576 slice inputs driven by the
top, 2,837 within 80 ps, 479 from 80 to 100 ps, 207 to 150 ps, 32 to 200 ps,
17 to 320 ps and 4 over 320 ps, the worst 527.2 ps at
``u_slice_1/cfg_key[7]``, where a BUFx10 drives 72.5 fF to three slices. The
slice's timing model takes its inputs at one slew, about 46 ps; this is the
cause that the specification's section on slice port budgets gives for the
flat-timing miss into ``u_slice_1`` and for the models' new input slew and
``max_transition`` (commit bf711e5, not in this layout).

The picture is the finished layout (revision-b-top-route-04.png). Its
sign-off run is revision-b-top-signoff-01.
