make-signoff-04: both revisions from an empty build/, the layouts of release 1.0
================================================================================

``make signoff`` in a fresh clone with an empty ``build/``, started at
01:10 on 2026-12-28 at commit 062a3c6: revision A on cores 0 to 7 (route
threads 8), revision B on cores 8 to 14 (route threads 7), every other stage
on six threads. The only flow change since make-signoff-03 is the ECO's hold
swaps, which now aim at the ECO's 4 ps hold margin. The make ran without a
stop or a stage run by hand. Revision A's levels and own checks were done
2 h 51 min after the start; revision B's ECO ran until 04:25 and its
sign-off after it, until 05:08. Revision B's own checks and the make's last
steps had not run when this record was written.

Slices
------

The slice stages repeated make-signoff-03's up to placement; the scan
stitching's database again differed in its bytes, and the tree stage's
detailed placement mirrored 7,781 cells (7,780 in make-signoff-03), so that
the routed slices differ from that run's.

=========================== ======================= =======================
figure                      rse_slice               rse_slice_b
=========================== ======================= =======================
detailed route              1,132 s                 1,171 s
cells, utilization (routed) 24,454, 54.11%          23,701, 55.80%
setup at SS (sign-off)      +18.5 ps                +32.2 ps
hold at FF (sign-off)       +10.7 ps                +10.6 ps
power at the workload       41.50 mW                41.32 mW
sign-off                    SIGNOFF PASS, 509 s     SIGNOFF PASS, 591 s
``--release``               SIGNOFF PASS, 29 passed SIGNOFF PASS, 30 passed
=========================== ======================= =======================

The ``--release`` runs (``signoff run signoff/rse_slice.toml --release`` and
the same for ``rse_slice_b``, each with an ``--out`` of its own, at the
lowest priority beside the tops' stages) passed every check that applies:
``SIGNOFF PASS rse_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` and ``SIGNOFF PASS rse_slice_b: 30 passed; not
applicable: antenna, rebuilt, levels, faults``.

Tops
----

================================ ===================== =====================
figure (flow's own)              revision A            revision B
================================ ===================== =====================
placement, setup                 -70.2 ps              -127.5 ps
tree stage, delay cells          54                    98 (1 hold endpoint
                                                       left)
global route, setup / hold       -79.0 / +4.8 ps       -83.3 / +0.4 ps
nets over 100 loads split        1                     0
after repair, setup / hold       +0.6 / -14.0 ps       -3.8 / -8.7 ps
detailed route                   0 violations          0 violations
routed and extracted, setup      -14.8 ps              -36.4 ps
routed and extracted, hold       -23.5 ps (TNS -96)    -29.3 ps (TNS -3,752)
route stage                      3,302 s               3,759 s
ECO: roots balanced, setup/hold  +13.3 / -14.1 ps      -4.4 / -22.7 ps
ECO: delay cells (func, scan_en  12, 10, 1             17, 22, 1
free, slow corner)
ECO: hold swaps after routing    8                     77, 4, 22 (passes)
ECO result, setup / hold         +11.3 / +2.6 ps       -0.2 / -16.4 ps
ECO stage                        999 s                 5,436 s
================================ ===================== =====================

The split net differs from run to run with the slices' views: in
make-signoff-03 revision B's placement had one net over 100 loads and
revision A's none; here revision A's had one and revision B's none.
Revision A's ECO swapped eight cells on paths under its 4 ps margin after
routing, among them ``_15292_`` before ``u_egress.eg_index[14]`` (1.9 to
6.0 ps in the ECO's figures), the endpoint that sign-off read at -0.6 ps in
make-signoff-03.

Sign-off
--------

Revision A's top: ``SIGNOFF PASS otaru_rse: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record`` (2,188 s). ``signoff run
signoff/otaru_rse.toml --release`` on the same layout, with an ``--out`` of
its own on cores 0 to 5 beside revision A's own checks and revision B's
ECO: ``SIGNOFF PASS otaru_rse: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`` (2,899 s). The release run was not made on revision B's
top, which is not signed off.

========================= =================================== ===================================
item                      revision A (otaru_rse)              revision B (otaru_rse_b)
========================= =================================== ===================================
verdict                   SIGNOFF PASS, 29 passed             SIGNOFF FAIL, 28 passed;
                                                              failed: electrical; open:
                                                              slack
setup, SS                 +11.3 ps                            +4.8 ps
hold, FF                  +2.6 ps                             -13.2 ps, 97 of 17,130
                                                              endpoints, all ``eg_ready``
                                                              into the egress registers
                                                              (-0.5 ps at SS on one)
routing, DRC              passed (DRC on 389 of 1,944         passed
                          windows)
slew                      passed                              1 pin over:
                                                              ``u_slice_5/in_pos[15]``,
                                                              201 ps against 120 ps at SS
IR drop, VDD / VSS        1.486% / 1.328%                     passed
power at the workload     357.0 mW                            see the report
cells, utilization        40,961, 77.21%                      40,798, 79.24% (finish's)
========================= =================================== ===================================

Revision B's top came out of routing worse than in make-signoff-03 (hold
-29.3 ps, TNS -3,752 ps, against -20.2 and -1,165 ps). Its ECO found no delay
cell that fitted 114 of the endpoints that missed hold, and after three
passes, each with twelve routing rounds, it left setup -0.2 ps, hold
-16.4 ps (TNS -808 ps), one pin over the slew limit and five routing faults
(an M5 spacing fault on a slew buffer's net, ``net23206``, at x = 179.6 um,
y = 264.4 um in the column channel), in its own figures. Its sign-off ran
after revision A's top was finished; sign-off's routing check passed on the
faults that the ECO's own, stricter check left.

The project's own checks on revision A's layouts: scan shift of the slice's
chains and of all forty chains at the top's pins pass; flat timing
passes 48 of 48 lines (setup +13.0 ps at SS, hold +2.6 ps at FF); the targets pass (SLVT 17.11% and 10.71%, slice
utilization 52.32% placed and 54.11% routed, channels up to 11.040
um); the IR sum passes (2.031% / 1.906%). Revision B's checks
run after its sign-off and are not in this record.

The layout picture is make-signoff-04.png (revision A's final top).
