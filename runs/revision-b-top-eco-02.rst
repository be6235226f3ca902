revision-b-top-eco-02: revision B's top, ECO with the keep-out cut to the tracker's box
=========================================================================================

revision-b-top-eco-01 left one scan hop among the tracker's registers
missing hold (-4.4 ps), whose pin lies 7 um below the registers' box, inside
the ECO's 10 um keep-out round it, on a six-pin net. The keep-out is now the
box itself (commit 29de5cf). This run takes revision-b-top-route-12's routed
database again through the ECO, finish, the views and the hand-off, by hand
with the commands that ``make handoff-outline REVISION=B`` gives for those
stages, on cores 0 to 7 (the ECO's six threads as in every run), started at
18:24 on 2026-12-27, and its sign-off and own checks by ``make
signoff-steps REVISION=B`` on cores 0 to 7 (flat timing on 6 and 7).

ECO
---

Commit 29de5cf, 2,553 s. The figures are the ECO's own, on its extraction:

=================================== ======================= =================
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= =================
routed                              -32.5 ps (-499)         -28.1 ps (-725)
roots balanced (44 clock buffers)   -25.3 ps (-475)         -21.7 ps (-110)
104 cells to SLVT on setup paths    +5.1 ps                 -21.7 ps (-98)
pass 1: 6 slew buffers (two         -1.4 ps, +5.0 ps after  -3.3 ps (-41.7)
BUFx16f before far loads of         4 more swaps
``net13100``), 39 delay cells (18
in func, 20 with ``scan_en`` free,
1 at SS), 70 nets routed again; one
fault left after twelve rounds
passes 2 and 3: no edit, stand      +5.0 ps                 -3.3 ps (-41.7)
=================================== ======================= =================

As in revision-b-top-eco-01, the rounds took back one BUFx16f
(``eco_slew_037383``) after six and left the same M3 corner-spacing fault
between ``net13100`` and ``net26373`` at (4.55, 246.75) um after twelve. The
hold endpoints left are 23 ``eg_ready`` paths into the egress output
registers; the tracker's scan hop took a delay cell. Finish: setup +5.0 ps,
hold -3.3 ps at FF (TNS -41.7 ps), no slew, capacitance or fan-out miss,
40,729 cells, 79.24%.

Sign-off (revision-b-top-signoff-06)
------------------------------------

``signoff run signoff/otaru_rse_b.toml --record`` on cores 0 to 7 by the
outline's steps, 2,072 s: ``SIGNOFF OPEN otaru_rse_b (not signed off): 27
passed; open: routing, drc, slack; not applicable: antenna, rebuilt,
faults, record``. No check failed. Its frozen check compared with revision
A's final top of top-route-13 (ports, logic and pin order: no change).

======================= ============================================= ==========================
item                    this run                                      revision-b-top-signoff-05
======================= ============================================= ==========================
setup, SS               +6.0 ps                                       +4.8 ps
hold, FF                -4.3 ps, 29 of 17,130 endpoints in func and   -4.4 ps, 30 (one a scan
                        shift, all ``eg_ready`` into the egress       hop)
                        output registers (``eg_index[13]`` the
                        worst), TNS -67.1 ps
slew                    passed                                        passed
clocks                  passed                                        passed
routing                 1 M3 corner-spacing fault (``net13100``,      the same
                        ``net26373`` at 4.563, 246.750 um)
DRC                     open: 1 M3.S.6 at (4.56, 246.75) um           the same
IR drop, VDD / VSS      1.45% / 1.35%                                 1.45% / 1.35%
power                   355.5 mW                                      355.5 mW
cell area               6,151.4 um2                                   6,151.3 um2
wire length             766,409 um                                    766,407 um
======================= ============================================= ==========================

The worst endpoint, ``eg_index[13]``, has 11.3 ps of setup slack at SS and
misses hold by 4.3 ps at FF: about the room that a delay cell or a slower
flavour would need, at twice its gain, so that the ECO's hold swaps (commit
277af51, after this run) would find little here; they were not run on
revision B.

The layout picture is revision-b-top-eco-02.png.
