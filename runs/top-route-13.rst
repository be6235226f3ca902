top-route-13: revision A's top with the thin M6 keep-out
=========================================================

top-route-12 left one M6 spacing fault at ``u_slice_2``'s east edge: a via
on the track next to the pin ``res_data[2]``, inside the 0.08 um gap that
the 0.1 um keep-out strip needs beside each pin, since a strip that wide is
a wide shape and asks 0.072 um. This run takes the same tree stage through
routing, the ECO, finish, the views and the sign-off again, by ``make
handoff-outline REVISION=A`` and ``make signoff-steps REVISION=A`` on cores
8 to 14 with eight route threads (the count that ``make signoff`` pins for
revision A; eight threads on seven cores), started at 17:38 on 2026-12-27.

Changes, each first run here:

* route stage (commit 04b0e94): the strips are 0.032 um wide, a wire's
  width, so that the deck asks 0.032 um from them; they stand 0.008 um off
  the east edge, so that a wire or via kept 0.032 um east of a strip lies at
  least 0.072 um from the slice; and they leave out each east pin and 0.032
  um either side, so that the next track's wire or via touches a strip;
* ECO (commit 29de5cf): the keep-out round the tracker's job and read
  registers is their box itself, in place of 10 um beyond it.

Route stage
-----------

3,725 s:

================================ ===================== ======================
figure (flow's own)              this run              top-route-12
================================ ===================== ======================
M6 keep-out                      144 strips, 0.032 um  144 strips, 0.1 um
                                 wide, 0.032 um beside wide, 0.08 um beside
                                 each pin              each pin
global route                     no overflow           no overflow
global route, setup / hold       -82.4 / +0.5 ps       -84.1 / -2.6 ps
after repair, setup / hold       -2.3 / -13.6 ps       -8.0 / -23.5 ps
detailed route                   0 violations          1 violation
routed and extracted, setup      -18.0 ps              -0.9 ps
routed and extracted, hold       -22.0 ps              -31.0 ps
cells, utilization               40,933, 77.21%        40,941, 77.21%
================================ ===================== ======================

ECO
---

Commit 29de5cf, 626 s. The figures are the ECO's own, on its extraction:

=================================== ======================= =================
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= =================
routed                              -18.0 ps (-28.5)        -22.0 ps (-299)
roots balanced (55 clock buffers;   -24.2 ps (-25.7)        -11.8 ps (-78.5)
spread 60.7 to 30.0 ps at SS)
4 cells to SLVT on setup paths      +7.1 ps                 -11.8 ps (-78.5)
pass 1: 3 slew buffers, 38 delay    +7.7 ps                 -6.4 ps (-8.3)
cells (13 in func, 23 with
``scan_en`` free, 2 at SS), 60 nets
routed again, clean in one round
pass 2: 1 delay cell, stands        +7.7 ps                 -6.4 ps (-6.4)
pass 3: no edit, stands             +7.7 ps                 -6.4 ps (-6.4)
=================================== ======================= =================

One hold endpoint is left: ``eg_ready`` into ``u_egress.eg_data[64]``
(-6.4 ps), the endpoint that missed by 0.8 ps in make-signoff-02. Finish:
setup +7.7 ps, hold -6.4 ps at FF (TNS -6.4 ps), no slew, capacitance or
fan-out miss, 40,975 cells, 77.21%.

Sign-off (top-signoff-09)
-------------------------

``signoff run signoff/otaru_rse.toml --record`` on cores 8 to 14 by the
outline's steps (``make signoff-steps REVISION=A``), 2,401 s: ``SIGNOFF
OPEN otaru_rse (not signed off): 28 passed; open: slack; not applicable:
frozen, antenna, rebuilt, faults, record``. Routing and DRC pass for the
first time at the top; no check failed.

======================= ============================================= ==================
item                    this run                                      top-signoff-08
======================= ============================================= ==================
setup, SS               +8.3 ps                                       +7.6 ps
hold, FF                -5.7 ps on 1 of 17,130 endpoints in func and  -12.4 ps, 48
                        shift: ``eg_ready`` into
                        ``u_egress.eg_data[64]``; SS and TT pass
slew                    passed                                        passed
clocks                  passed                                        passed
routing                 passed (0 faults)                             1 M6 fault
DRC                     passed                                        passed
IR drop, VDD / VSS      1.42% / 1.49%                                 1.41% / 1.49%
power                   357.0 mW                                      357.0 mW
cell area               6,224.4 um2                                   6,228.1 um2
wire length             754,026 um                                    754,032 um
======================= ============================================= ==================

The one endpoint has 28.9 ps of setup slack at SS. Its path at FF is the
input buffer, the OR2, the fan-out buffer (75 loads) and the register's own
AO21x1, all SLVT; no delay cell fitted the ECO's setup rule, and the AO21
stayed SLVT from the setup swaps.

Own checks
----------

By the same steps after the sign-off, on cores 8 to 14 (flat timing on 13
and 14): scan shift of the slice's chains (36 s) and of all forty chains at
the top's pins (248 s) pass; flat timing (538 s) passes 46 of 48 lines, and
its two misses are the one ``eg_ready`` endpoint (-5.7 ps at FF in func, as
the sign-off's; -2.3 ps in shift, where the flat session takes another port
reference register); the slices' scan inputs meet hold flat by 6.3 ps at FF;
the targets pass (SLVT 11.20% at the top); the IR sum passes (VDD 0.545% +
1.421% = 1.966%, VSS 0.579% + 1.490% = 2.069%).

The layout picture is top-route-13.png.

Worst paths of top-signoff-09 (from the sign-off's timing tables)::

    hold, func, FF
      -5.7 ps  eg_ready -> u_egress.eg_data[64]$_DFFE_PP_/D
