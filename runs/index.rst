Runs
====

One row per run that decided something. Setup slack is at the slow corner
with 5% derates and 28 ps uncertainty, hold at the fast corner with
propagated clocks (ideal clocks before the tree). Overflow is that of global
routing, DRC the routed violations of the router's checker. Area is the
standard-cell area with taps, over the core; utilization adds the SRAMs.

=========================== ========= ========= ========== ========= ======== === =============================
run                         stage     WNS       TNS        hold      overflow DRC area (utilization)
=========================== ========= ========= ========== ========= ======== === =============================
slice-place-01              placement -177.2 ps -37,789 ps not timed not run  n/a 2,933 um2 (53.89%)
slice-place-02              placement +77.2 ps  0          +11.7 ps* not run  n/a 3,086 um2 (52.34%)
slice-route-01              GDS       +24.8 ps  0          -5.8 ps   0        0   3,563 um2 (55.20%)
slice-signoff-01            sign-off  +24.8 ps  0          +2.0 ps   0        0   3,563 um2 (55.20%)
top-place-01                placement +46.0 ps  0          +11.3 ps* not run  n/a spine 19.3%, east strip 15.2%
revision-b-place-01         placement +62.6 ps  0          +11.4 ps* not run  n/a slice 3,072 um2 (54.34%), spine 20.0%, east strip 15.7%
top-cts-01                  clock     -18.2 ps  -134 ps    -31.4 ps  not run  n/a 6,419 um2 (77.31% with the slices)
top-cts-02                  clock     +5.8 ps   0          -38.5 ps  not run  n/a 6,258 um2 (77.23% with the slices)
top-route-02                route     -294.1 ps -11,095 ps -4.9 ps   0        0   6,286 um2 (77.24% with the slices)
top-route-03                GDS       -139.9 ps -8,044 ps  -13.3 ps  0        0   6,305 um2 (77.25% with the slices)
top-signoff-01              sign-off  -139.9 ps -7,191 ps  -22.4 ps  0        0   6,305 um2 (77.25% with the slices)
slice-route-02              GDS       +25.4 ps  0          +4.0 ps   0        0   3,351 um2 (54.37%)
slice-signoff-02            sign-off  +25.4 ps  0          +9.2 ps   0        0   3,351 um2 (54.37%)
revision-b-slice-route-01   GDS       +25.9 ps  0          +4.4 ps   0        0   3,317 um2 (56.32%)
top-route-04                route     -26.5 ps  -433 ps    -12.6 ps  0        0   6,126 um2 (77.16% with the slices)
top-signoff-02              sign-off  -21.5 ps  -62 ps     -27.3 ps  0        0   6,126 um2 (77.16% with the slices)
top-eco-01                  GDS       -21.0 ps  -252 ps    -3.7 ps   0        0   6,137 um2 (77.16% with the slices)
top-signoff-03              sign-off  -24.7 ps  -381 ps    -3.8 ps   0        0   6,137 um2 (77.16% with the slices)
revision-b-top-route-01     route     crashed   n/a        n/a       0        n/a tree stage: 6,007 um2 (79.16% with the slices)
revision-b-slice-route-02   GDS       +20.7 ps  0          +2.5 ps   0        0   3,224 um2 (55.74%)
revision-b-slice-signoff-01 sign-off  +20.7 ps  0          +5.6 ps   0        0   3,224 um2 (55.74%)
top-route-05                GDS       -10.2 ps  see record -11.4 ps  0        0   see record (ECO's extraction)
top-signoff-04              sign-off  -10.2 ps  see record -13.9 ps  0        0   192,809 um2 die
revision-b-top-signoff-01   sign-off  -14.9 ps  see record -4.0 ps   0        0   181,241 um2 die
top-route-06                route     stopped   n/a        n/a       2,648    n/a A at 80 ps; 0 (A) and 374 (B) at 120 ps
top-route-07                GDS       -152.1 ps -458 ps    -9.5 ps   0        0   6,307 um2 (77.25% with the slices)
revision-b-top-route-06     route     stopped   n/a        n/a       3        n/a see record
top-route-08                GDS       +5.5 ps   0          -3.2 ps   0        6   6,225 um2 (77.21% with the slices)
revision-b-top-route-07     GDS       +6.6 ps   0          -12.0 ps  0        0   6,161 um2 (79.25% with the slices)
top-signoff-05              sign-off  +4.0 ps   0          -3.2 ps   0        6   6,225 um2 (77.21% with the slices)
slice-route-03              GDS       +26.4 ps  0          +7.0 ps   0        0   3,308 um2 (54.11%)
slice-signoff-03            sign-off  +24.0 ps  0          +10.7 ps  0        0   3,308 um2 (54.11%)
revision-b-slice-route-06   GDS       +34.7 ps  0          +9.4 ps   0        0   3,234 um2 (55.80%)
revision-b-slice-signoff-02 sign-off  +34.7 ps  0          +10.4 ps  0        0   3,234 um2 (55.80%)
top-route-09                GDS       +5.5 ps   0          -1.5 ps   0        5   6,238 um2 (77.22% with the slices)
top-signoff-06              sign-off  +2.4 ps   0          -2.6 ps   0        5   6,238 um2 (77.22% with the slices)
revision-b-top-route-08     GDS       +5.0 ps   0          -14.5 ps  0        0   6,147 um2 (79.24% with the slices)
revision-b-top-signoff-03   sign-off  +5.0 ps   0          -14.5 ps  0        0   6,147 um2 (79.24% with the slices)
revision-b-top-route-09     route     crashed   n/a        n/a       0        n/a setup repair stopped (RSZ-0074)
top-route-10                route     stopped   n/a        n/a       0        168 detailed route stopped at round 30
revision-b-top-route-10     route     crashed   n/a        n/a       0        n/a setup repair stopped (ODB-0372)
revision-b-top-route-11     route     crashed   n/a        n/a       0        n/a electrical repair stopped (GRT-0183)
top-route-11                GDS       -1.0 ps   -1 ps      -4.4 ps   0        2   6,221 um2 (77.21% with the slices)
top-signoff-07              sign-off  -2.9 ps   -9 ps      -4.4 ps   0        2   6,221 um2 (77.21% with the slices)
revision-b-top-route-12     GDS       -30.0 ps  -398 ps    -4.8 ps   0        1   6,156 um2 (79.24% with the slices)
revision-b-top-signoff-04   sign-off  -30.0 ps  -398 ps    -4.8 ps   0        1   6,156 um2 (79.24% with the slices)
revision-b-top-eco-01       GDS       +5.0 ps   0          -4.4 ps   0        1   6,151 um2 (79.24% with the slices)
revision-b-top-signoff-05   sign-off  +4.8 ps   0          -4.4 ps   0        1   6,151 um2 (79.24% with the slices)
top-route-12                GDS       +6.4 ps   0          -12.4 ps  0        1   6,228 um2 (77.21% with the slices)
top-signoff-08              sign-off  +7.6 ps   0          -12.4 ps  0        1   6,228 um2 (77.21% with the slices)
top-route-13                GDS       +7.7 ps   0          -6.4 ps   0        0   6,224 um2 (77.21% with the slices)
top-signoff-09              sign-off  +8.3 ps   0          -5.7 ps   0        0   6,224 um2 (77.21% with the slices)
revision-b-top-eco-02       GDS       +5.0 ps   0          -3.3 ps   0        1   6,151 um2 (79.24% with the slices)
revision-b-top-signoff-06   sign-off  +6.0 ps   0          -4.3 ps   0        1   6,151 um2 (79.24% with the slices)
top-eco-02                  GDS       +7.7 ps   0          +0.7 ps   0        0   6,224 um2 (77.21% with the slices)
top-signoff-10              sign-off  +8.3 ps   0          +1.3 ps   0        0   6,224 um2 (77.21% with the slices)
make-signoff-03 A           sign-off  +3.5 ps   0          -0.6 ps   0        0   6,259 um2 (77.23% with the slices)
make-signoff-03 B           sign-off  +6.3 ps   0          -2.5 ps   0        0   6,133 um2 (79.23% with the slices)
make-signoff-04 A           sign-off  +11.3 ps  0          +2.6 ps   0        0   6,217 um2 (77.21% with the slices)
make-signoff-04 B           sign-off  +4.8 ps   0          -13.2 ps  0        0   6,149 um2 (79.24% with the slices)
make-signoff-05 A           sign-off  +3.9 ps   0          +1.7 ps   0        0   6,209 um2 (77.20% with the slices)
make-signoff-05 B           sign-off  +3.3 ps   0          -9.3 ps   0        0   6,151 um2 (79.24% with the slices)
make-signoff-06 A           sign-off  +4.3 ps   0          +1.7 ps   0        0   6,233 um2 (77.22% with the slices)
make-signoff-06 B           sign-off  -5.1 ps   -13 ps     -7.0 ps   0        0   6,138 um2 (79.23% with the slices)
make-signoff-07 A           sign-off  +5.3 ps   0          +3.0 ps   0        0   6,217 um2 (77.21% with the slices)
make-signoff-07 B           sign-off  +5.1 ps   0          -4.4 ps   0        0   6,123 um2 (79.22% with the slices)
=========================== ========= ========= ========== ========= ======== === =============================

Hold marked * is at the slow corner with ideal clocks. top-eco-01's figures are the ECO stage's own extraction after its routing, with the constraints read after it; revision-b-top-route-01 stands for both of revision B's route stages, which crashed before detailed routing (see its record). top-route-04's figures are the route stage's own
extraction, after its clock nets were renamed; its ECO and finish stages did
not end in this pass. slice-route-01's hold is
the flow's own extraction, slice-signoff-01's the sign-off command's.
top-cts-01's and top-cts-02's figures are the flow's placement estimate with
propagated clocks, over every path group. top-route-02's are the route stage's
extraction, in which the clock tree's trunk, feeder and delay nets had no wire
(see its record); top-route-03's are the finish stage's extraction, and
top-signoff-01's and top-signoff-02's the sign-off command's (top-signoff-02 is a part run on top-route-04 before any ECO, without DRC), top-signoff-01's DRC, on the 389 of 1,944
windows that it draws, found nothing beyond the rules that stock blocks break.

top-route-08's and revision-b-top-route-07's figures are the ECO stage's own after its routing, and
their DRC the route stage's detailed router's (the ECO routes only the nets it touches). The
runs of make-signoff-01 (slice-route-03 to revision-b-top-signoff-03) are recorded in
make-signoff-01.rst; top-route-09's figures are its ECO's own after its second pass (revision-b-top-route-08's after its third), and its DRC the five faults that
the route stage left and the ECO did not mend. The runs of make-signoff-02 (revision-b-top-route-09 to revision-b-top-signoff-04) are recorded in
make-signoff-02.rst; top-route-11's figures are its ECO's own after its second pass, and its DRC the
two faults that the route stage left and the ECO did not mend; revision-b-top-route-12's are finish's
own extraction, and its DRC the one fault that the ECO left. revision-b-top-eco-01 (the ECO, finish and
sign-off again on revision-b-top-route-12's routed database) is recorded in revision-b-top-eco-01.rst;
its figures are finish's own extraction, and its DRC the one fault that the ECO left. top-route-12
(revision A's top routed again with the M6 keep-out by pin, and its ECO) is recorded in
top-route-12.rst, with the first route of that keep-out, stopped by hand at 98 faults; its figures are
finish's own extraction, and its DRC the one fault that the route stage left and the ECO did not mend.
top-route-13 (the thin M6 keep-out), revision-b-top-eco-02 (revision B's ECO again with the keep-out
round the tracker's registers cut to their box) and top-eco-02 (revision A's ECO again on
top-route-13's routed database, with hold swaps) are recorded in top-route-13.rst,
revision-b-top-eco-02.rst and top-eco-02.rst; their figures are finish's own extraction.
make-signoff-03 (both revisions from an empty ``build/``, with their slices: rse_slice +22.7 / +10.1 ps
and rse_slice_b +31.0 / +10.5 ps, SIGNOFF PASS) is recorded in make-signoff-03.rst; its rows are the
sign-off command's figures.
make-signoff-04 (both revisions from an empty ``build/`` at 062a3c6: rse_slice +18.5 / +10.7 ps and
rse_slice_b +32.2 / +10.6 ps, SIGNOFF PASS) is recorded in make-signoff-04.rst; revision A's row is the
sign-off command's figures, revision B's the sign-off command's too (the ECO's own check left five faults; sign-off's routing
and DRC checks passed).
make-signoff-05 (both revisions from an empty ``build/`` at 6c51ca9, release 1.0: rse_slice +24.9 /
+10.5 ps and rse_slice_b +33.6 / +10.2 ps, SIGNOFF PASS) is recorded in make-signoff-05.rst; both rows
are the sign-off command's figures, revision B's from its sign-off run again by hand on the same layout
after the make's was killed for memory.
make-signoff-06 (both revisions from an empty ``build/`` at 05e7c36, the top's ``shift`` mode with
``scan_en`` free: rse_slice +24.2 / +10.7 ps and rse_slice_b +33.6 / +10.2 ps, SIGNOFF PASS) is
recorded in make-signoff-06.rst; its tops' rows are the sign-off command's figures on the layouts
after the ECO passes of 526bdb5, run by hand on that run's ECO results (revision A SIGNOFF PASS,
revision B SIGNOFF OPEN on slack); as the ECO stage of 05e7c36 left them both had given SIGNOFF FAIL
(revision A setup -10.7 / hold -1.7 ps, revision B -5.1 / -7.0 ps and one slew pin, all
``eg_ready``). ``make top-eco top-finish`` at e615a27 on that run's routed tops wrote the same
databases bit for bit as the layouts of these rows.
make-signoff-07 (``make signoff`` in one piece from an empty ``build/`` at dd1ca88, whose tops' ECO
and finish stages read the port delays as sign-off does: rse_slice +24.9 / +10.5 ps and rse_slice_b
+33.6 / +10.2 ps, SIGNOFF PASS) is recorded in make-signoff-07.rst; its tops' rows are the sign-off
command's figures (revision A SIGNOFF PASS; revision B SIGNOFF FAIL on slack, its hold miss under its
pending row and the pending row for setup, which it met). Its step summary is
signoff-steps-s19.txt.
make-handoff-01 (``make handoff`` from an empty ``build/`` at 127da7b on a newly laid machine) is
recorded in make-handoff-01.rst and has no row: its tops were not signed off (their flow's own
figures after the ECO: revision A setup +5.0 / hold +0.9 ps, revision B +5.4 / -11.5 ps); its slices
gave SIGNOFF PASS (rse_slice +24.9 / +10.5 ps, rse_slice_b +33.6 / +10.2 ps); it did not make
make-signoff-06's layouts again.

Records: slice-place-01.rst, slice-place-02.rst, slice-route-01.rst,
slice-signoff-01.rst, top-place-01.rst, revision-b-place-01.rst,
top-cts-01.rst, top-route-01.rst, top-cts-02.rst, top-route-02.rst,
top-route-03.rst, top-signoff-01.rst, slice-route-02.rst, slice-signoff-02.rst,
revision-b-slice-route-01.rst, top-route-04.rst.

The pictures are the flow's own: ``place.png`` written by ``make slice-place``
and ``make top-place``, and ``final.png`` by ``make slice-picture`` and ``make
top-picture``, reduced
for this folder with ImageMagick (``convert -resize 800x -colors 128``, 520
pixels wide for the top).
