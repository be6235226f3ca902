revision-b-top-eco-01: revision B's top, ECO again on its routed database
=========================================================================

Revision B's top of make-signoff-02 (revision-b-top-route-12) missed setup by
30.0 ps and the slew limit on 85 pins after its ECO, both on the core reset's
117-load net (``net13100``, a BUFx24 at the north end of loads strung 40 um
along the die's west edge), and kept one M3 corner-spacing fault. This run
takes the same routed database (route stage at commit cb0f313, unchanged; its
script has changed since only for revision A's keep-out) and runs the ECO
stage, finish, the views and the sign-off again, by hand with the commands
that ``make handoff-outline REVISION=B`` gives for those stages, on cores 8
to 14, started at 15:08 on 2026-12-27.

Changes to the ECO, each first run here:

* slew buffers by net (commit 33b5fb9): a net with several pins over the
  limit gets one buffer before its far loads, those at least three quarters
  as far from the driver as the nearest missing pin (BUFx12f up to 24 loads,
  BUFx16f above, one for each 40 along the group's longer extent), in place
  of one buffer before each missing pin;
* delay cells allowed on nets of two or three pins among the tracker's
  registers (commit 33b5fb9);
* the routed result timed on its own extraction (commit 7538989). A first
  run of this ECO at 33b5fb9 (started 14:14) showed the stage's pass 2
  reading a SPEF with 1,001 instances missing from its database and putting
  slew buffers on about 40 slice inputs. Its routing rounds had left a fault
  for sign-off, and such rounds wrote no SPEF, so that the figures after
  routing and the further passes read an earlier run's (from 04:57). The
  same held in make-signoff-02, whose pass 2 log lists the same 1,001
  missing instances: its pass 1 figures (+16.6 / -36.9 ps) and its pass 2's
  161 slew buffers came from that SPEF. That first run was stopped by hand
  at 15:05 in its pass 2. The ECO now extracts the routed result in a
  session of its own when faults are left, deletes any older SPEF before
  routing, and stops on a SPEF that names instances or nets the database
  lacks.

ECO
---

Commit 7538989, 2,710 s. The figures are the ECO's own, on its extraction
(those after routing on the result's own extraction, which the earlier runs
did not have):

=================================== ======================= =================
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= =================
routed                              -32.5 ps (-499)         -28.1 ps (-725)
roots balanced (44 clock buffers)   -25.3 ps (-475)         -21.7 ps (-110)
104 cells to SLVT on setup paths    +5.1 ps                 -21.7 ps (-98)
pass 1: 6 slew buffers (two         -1.4 ps, +5.0 ps after  -4.4 ps (-46.1)
BUFx16f before 33 and 32 far loads  4 more swaps
of ``net13100``), 38 delay cells
(17 in func, 20 with ``scan_en``
free, 1 at SS), 68 nets routed
again; one fault left after twelve
rounds
pass 2: no edit, stands             +5.0 ps                 -4.4 ps (-46.1)
pass 3: no edit, stands             +5.0 ps                 -4.4 ps (-46.1)
=================================== ======================= =================

The routing rounds found 10 faults at the routed nets after the first, and
after six rounds took back one of the two BUFx16f (``eco_slew_037383``,
whose net kept a fault); six more rounds left one M3 corner-spacing fault
between ``net13100`` and ``net26373`` at (4.56, 246.75) um, in the crowded
strip at the die's west edge, for sign-off. No slew miss was left with
``scan_en`` free, and finish's own report lists none; finish: setup +5.0 ps,
hold -4.4 ps at FF (TNS -46.1 ps), 40,728 cells, 79.24%.

Sign-off (revision-b-top-signoff-05)
------------------------------------

``signoff run signoff/otaru_rse_b.toml --record`` on cores 8 to 14 by the
outline's steps (``make signoff-steps REVISION=B``), 2,591 s:
``SIGNOFF OPEN otaru_rse_b (not signed off): 27 passed; open: routing, drc,
slack; not applicable: antenna, rebuilt, faults, record``. No check failed;
the step summary lists it as ``fail`` since only SIGNOFF PASS passes there.

======================= ============================================= ==========================
item                    this run                                      revision-b-top-signoff-04
======================= ============================================= ==========================
setup, SS               +4.8 ps                                       -30.0 ps, 38 endpoints
hold, FF                -4.4 ps, 30 of 17,130 endpoints in func and   -4.8 ps, 33
                        shift: one scan hop among the tracker's
                        registers (``u_tracker.read_chunk[3]`` into
                        ``port[1].credits[6]/SI``), 29 ``eg_ready``
                        into the egress output registers (-4.3 ps
                        at ``eg_index[13]`` and less), TNS -71.5 ps
slew                    passed, no pin over 320 ps                    85 pins over, up to 420.8 ps
clocks                  passed                                        passed
routing                 1 M3 corner-spacing fault (``net13100``,      1 (``_07672_``, ``_11264_``)
                        ``net26373`` at 4.563, 246.750 um)
DRC                     open: 1 M3.S.6 corner-to-corner spacing at    failed: 1, at (6.87, 263.86)
                        (4.56, 246.75) um, the routing fault
IR drop, VDD / VSS      1.45% / 1.35%                                 1.45% / 1.36%
power                   355.5 mW                                      355.5 mW
cell area               6,151.3 um2                                   6,155.7 um2
wire length             766,407 um                                    766,936 um
======================= ============================================= ==========================

The DRC item is open, not failed, because its pending row names the fault
of this layout. Its frozen check (ports, logic and pin order: no change)
compared with revision A's final top as it stood at 16:22, that of
top-route-11 (make-signoff-02): revision A's new final top (top-route-12)
was written at 17:15, during this run, and the frozen check was not run
again against it.

Own checks
----------

By the same steps after the sign-off, on cores 8 to 14 (flat timing on 13
and 14): scan shift of the slice's chains passes (44 s, 11 of 11) and of all
forty chains at the top's pins (243 s, 83 of 83); flat timing (548 s)
passes 46 of 48 lines, and its two misses are the sign-off's (hold -4.4 ps
at FF in func, 30 endpoints, and in shift, 3 endpoints); the slices' scan
inputs meet hold flat by 12.0 ps at FF and shift at SS by 70.3 ps; the
targets pass (SLVT 17.68% in the slice and 11.04% at the top, channels up to
11.916 um); the IR sum passes (VDD 0.516% + 1.454% = 1.970%, VSS 0.549% +
1.355% = 1.903%). By hand on cores 8 to 14: the pin comparison of the
final layouts of both revisions (this one and top-route-12's) passes 7 of 7
(6 s), and the four-state reset simulation passes 8 of 8.

The layout picture is revision-b-top-eco-01.png.

Worst paths of revision-b-top-signoff-05 (from the sign-off's timing
tables)::

    hold, func, FF
       -4.4 ps  u_tracker.read_chunk[3]$_SDFFE_PP0P_/QN -> u_tracker.port[1].credits[6]$_SDFF_PN0_/SI
       -4.3 ps  eg_ready -> u_egress.eg_index[13]$_DFFE_PP_/D
       -4.2 ps  eg_ready -> u_egress.eg_index[12]$_DFFE_PP_/D
       -4.1 ps  eg_ready -> u_egress.eg_index[18]$_DFFE_PP_/D
       -3.9 ps  eg_ready -> u_egress.eg_index[19]$_DFFE_PP_/D
       -3.8 ps  eg_ready -> u_egress.eg_data[69]$_DFFE_PP_/D

Why none of the ECO's three passes put a delay cell on the tracker's scan
hop, read out afterwards from the final DEF: its pin
(``u_tracker.port[1].credits[6]/SI`` at y = 271.4 um) lies 7 um below the
box of the tracker's job and read registers (x = 4.4 to 17.5 um, y = 278.4
to 292.8 um), inside the ECO's 10 um keep-out round it, on the six-pin net
of ``u_tracker.read_chunk[3]/QN``, which the exception for nets of two or
three pins does not cover.
