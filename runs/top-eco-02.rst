top-eco-02: revision A's top, ECO with hold swaps on top-route-13
==================================================================

top-route-13 left one hold miss at sign-off (top-signoff-09): ``eg_ready``
into ``u_egress.eg_data[64]``, -5.7 ps at FF, with 28.9 ps of setup slack at
SS, where no delay cell fitted the ECO's setup rule. The ECO now swaps the
cells on a path that misses hold to a slower flavour after routing, from the
endpoint back (SL, then L, then R), while the endpoint's hold improves and
every path through the cell keeps 5 ps of setup slack at SS (commit
277af51). A swap needs no routing, so the extraction stays valid.

This run takes top-route-13's routed database (route stage at 04b0e94, up
to date by content) through the ECO, finish, the views and the hand-off by
``make handoff-outline REVISION=A`` on cores 8 to 14 (eight route threads;
the ECO's six threads), started at 19:58 on 2026-12-27, then its sign-off
and the IR sum by ``make signoff-steps REVISION=A`` on cores 8 to 14 and the
other own checks beside it by ``make signoff-steps REVISION=A`` on cores 0
to 7 (flat timing on 6 and 7).

ECO
---

Commit 277af51, 529 s. Up to its hold swaps the ECO repeated top-route-13's
pass 1 figure for figure (same edits, same single routing round):

=================================== ======================= =================
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= =================
routed                              -18.0 ps (-28.5)        -22.0 ps (-299)
roots balanced (55 clock buffers)   -24.2 ps (-25.7)        -11.8 ps (-78.5)
4 cells to SLVT on setup paths      +7.1 ps                 -11.8 ps (-78.5)
pass 1: 3 slew buffers, 38 delay    +7.7 ps                 -6.4 ps (-8.3)
cells, 60 nets routed again, clean
in one round
pass 1: 5 hold swaps after routing  +7.7 ps                 +0.7 ps (0)
passes 2 and 3: no edit, stand      +7.7 ps                 +0.7 ps
=================================== ======================= =================

The hold swaps, from the ECO's log::

    _15462_ (AO21x1 before eg_data[64]) SL -> L   -6.4 -> -4.7 ps
    _15462_                             L  -> R   -4.7 -> -1.8 ps
    place18739 (BUFx24, 75 loads)       SL -> L   -1.8 -> -0.2 ps
    place18739                          L  -> R   -0.2 -> +3.5 ps
    wire29693 (before result_data[107]/SI) L -> R   -2.0 -> +0.7 ps

Finish: setup +7.7 ps, hold +0.7 ps at FF, no slew, capacitance or fan-out
miss, 40,974 cells, 77.21%.

Sign-off (top-signoff-10)
-------------------------

``signoff run signoff/otaru_rse.toml --record`` on cores 8 to 14 by the
outline's steps, 2,414 s: ``SIGNOFF PASS otaru_rse: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``.

======================= ============================================= ==================
item                    this run                                      top-signoff-09
======================= ============================================= ==================
setup, SS               +8.3 ps                                       +8.3 ps
hold                    +1.3 ps at FF, met at every corner in func    -5.7 ps at FF, 1
                        and shift
slew, clocks            passed                                        passed
routing, DRC            passed                                        passed
IR drop, VDD / VSS      1.42% / 1.49%                                 1.42% / 1.49%
power                   357.0 mW                                      357.0 mW
cell area               6,224.4 um2 (40,974 cells)                    6,224.4 um2
wire length             754,026 um                                    754,026 um
======================= ============================================= ==================

Own checks
----------

On cores 0 to 7 beside the sign-off (flat timing on 6 and 7), and the IR
sum after it: scan shift of the slice's chains (36 s) and of all forty
chains at the top's pins (236 s) pass; flat timing (547 s) passes 48 of 48
lines (func at SS: setup +1.5 ps, hold +10.2 ps; func at FF: hold +1.3 ps;
shift at FF: hold +1.9 ps), and the slices' scan inputs meet hold flat by
6.3 ps at FF; the targets pass (SLVT 17.11% in the slice and 11.20% at the
top, slice utilization 52.32% placed and 54.11% routed, channels 8.928 to
11.040 um); the IR sum passes (VDD 0.545% + 1.421% = 1.966%, VSS 0.579% +
1.490% = 2.069%). The pin comparison of this layout with revision B's
(revision-b-top-eco-02) passes 7 of 7, and the four-state reset simulation
passes.

Revision A is signed off at both levels by separate runs: the slice in
make-signoff-01 (slice-signoff-03, again in make-signoff-02) and the top
here. This is not the single ``make signoff`` from an empty ``build/`` that
release 1.0 asks for.

``signoff run signoff/otaru_rse.toml --release --out
build/signoff/otaru_rse_release`` on the same layout, on cores 8 to 14,
started at 20:58, about 2,550 s: ``SIGNOFF PASS otaru_rse: 30 passed; not
applicable: frozen, antenna, rebuilt, faults``, the record check comparing
with top-signoff-10's figures in runs/signoff.csv.

The layout picture is top-eco-02.png.
