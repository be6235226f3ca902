top-route-12: revision A's top routed again with the keep-out by pin
=====================================================================

Revision A's top of make-signoff-02 (top-route-11) kept two M6 spacing faults
at the west slices' east edge and missed setup by 2.9 ps (``eg_ready``) and
hold by 4.4 ps (five scan hops among the tracker's registers). This run takes
that top's tree stage (unchanged since make-signoff-02) through routing, the
ECO, finish, the views and the sign-off again, by ``make handoff-outline
REVISION=A`` and ``make signoff-steps REVISION=A`` on cores 0 to 7 with eight
route threads, on 2026-12-27.

Changes, each first run here:

* route stage: the M6 keep-out strips, still 0.1 um wide, leave out each east
  pin and 0.08 um either side of it (18 strips a slice) in place of the pins'
  whole span and 1 um either side (commit 2faefe4);
* ECO: slew buffers by net, delay cells allowed on nets of two or three pins
  among the tracker's registers, and the routed result timed on its own
  extraction (commits 33b5fb9 and 7538989; see revision-b-top-eco-01).

The first route of this form, at commit 33b5fb9 with 0.05 um beside each
pin, was stopped by hand at 15:33 after 30 detailed-route rounds with 98
violations, every one an M6 spacing fault between the strip and a wire on an
M6 pin's own track, 0.05 um from it: the strip is 0.1 um wide, a wide shape,
from which the deck asks 0.072 um. The route then ran at commit 2faefe4 with
0.08 um, started at 15:34.

Route stage
-----------

3,977 s (make-signoff-02: 4,984 s):

================================ ===================== ======================
figure (flow's own)              this run              top-route-11
================================ ===================== ======================
M6 keep-out                      144 strips, 0.08 um   16 strips, 1 um beside
                                 beside each pin       the pins' span
global route                     no overflow           no overflow
global route, setup              -84.1 ps              -75.2 ps
after repair, setup / hold       -8.0 / -23.5 ps       -1.1 / -19.0 ps
detailed route                   1 violation           3 violations
routed and extracted, setup      -0.9 ps               -17.7 ps
routed and extracted, hold       -31.0 ps              -25.4 ps
cells, utilization               40,941, 77.21%        40,931, 77.21%
================================ ===================== ======================

The one violation is an M6 spacing fault between ``u_slice_2`` and
``net27855`` at x = 170.964 um, y = 345.92 um: a VIA67 dropped from the
first M7 track outside the edge (x = 171.024 um) lands on the M6 track next
to the pin ``res_data[2]``, inside the 0.08 um gap beside the pin. The gap
that a wide strip needs for the pin's own wire is wide enough for the next
track's via.

ECO
---

Commit 7538989, 2,052 s. The figures are the ECO's own, on its extraction:

=================================== ======================= =================
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= =================
routed                              -0.9 ps (-0.9)          -31.0 ps (-1,432)
roots balanced (62 clock buffers)   -3.0 ps (-3.0)          -23.3 ps (-375)
2 cells to SLVT on setup paths      +5.6 ps                 -23.3 ps (-375)
pass 1: 2 slew buffers, 54 delay    +6.4 ps                 -12.4 ps (-225)
cells (28 in func, 24 with
``scan_en`` free, 2 at SS), 90 nets
routed again; the route stage's
fault left after three rounds
pass 2: 4 delay cells, stands       +6.4 ps                 -12.4 ps (-220)
pass 3: 2 buffers each before the   -1.9 ps after 11 swaps  -12.4 ps (-308)
missing loads of a large net;
worse, taken back
=================================== ======================= =================

The hold endpoints left are ``eg_ready`` into the egress output registers.
The tracker's scan hops that missed in make-signoff-02 took delay cells now
that nets of two or three pins among the tracker's registers take them.

Sign-off (top-signoff-08)
-------------------------

``signoff run signoff/otaru_rse.toml --record`` on cores 0 to 7 by the
outline's steps, 2,183 s: ``SIGNOFF OPEN otaru_rse (not signed off): 27
passed; open: routing, slack; not applicable: frozen, antenna, rebuilt,
faults, record``. No check failed; the step summary lists it as ``fail``
since only SIGNOFF PASS passes there.

======================= ============================================= ==================
item                    this run                                      top-signoff-07
======================= ============================================= ==================
setup, SS               +7.6 ps (``eg_ready`` into ``eg_index[6]``)   -2.9 ps, 7 endpoints
hold, FF                -12.4 ps, 48 of 17,130 endpoints in func and  -4.4 ps, 6
                        shift, all ``eg_ready`` into the egress
                        output registers (``eg_data[27]`` the
                        worst), TNS -220.8 ps; also -1.2 ps at SS (5
                        endpoints) and -2.1 ps at TT (8)
slew                    passed                                        passed
clocks                  passed                                        passed
routing                 1 M6 spacing fault (``u_slice_2`` and         2
                        ``net27855`` at 170.981, 345.936 um)
DRC                     passed                                        passed
IR drop, VDD / VSS      1.41% / 1.49%                                 1.42% / 1.49%
power                   357.0 mW                                      357.0 mW
cell area               6,228.1 um2                                   6,221.3 um2
wire length             754,032 um                                    753,050 um
======================= ============================================= ==================

``eg_ready``'s window at the worst endpoint: ``eg_data[27]`` has 20.5 ps of
setup slack at SS and -12.4 ps of hold at FF. Its data path at FF is 65 ps
(input buffer, OR2, the fan-out buffer and the register's AO21, all SLVT),
and the reference register's clock (``u_egress.fifo_entry[8].word[34]``, on
the north trunk branch behind a clock gate) shares only the trunk down to
``clock_middle`` with the capture register's (south branch). A delay cell
that gives the 12.4 ps at FF costs about twice that at SS, so this endpoint
has no window left; make-signoff-02's layout landed 2.9 ps short on the
setup side instead.

Own checks
----------

By the same steps after the sign-off, on cores 0 to 7 (flat timing on 6
and 7): scan shift of the slice's chains passes (38 s, 11 of 11) and of all
forty chains at the top's pins (252 s, 83 of 83); flat timing (550 s)
passes 44 of 48 lines, and every miss is an ``eg_ready`` path: in func -1.2
ps at SS (5 endpoints) and -12.4 ps at FF (48), as the sign-off's, and in
shift -5.1 ps at SS and -4.7 ps at FF on 8 endpoints each, where the flat
one-corner sessions take other port reference registers than the sign-off
(``u_ingress.data_q[1406]`` against ``u_ingress.data_q[637]`` at SS,
``u_egress.result_data[103]`` against ``u_egress.fifo_entry[8].word[34]`` at
FF); the slices' scan inputs meet hold flat by 13.2 ps at FF. The targets
pass (SLVT 17.11% in the slice and 11.19% at the top, slice utilization
52.32% placed and 54.11% routed, channels 8.928 to 11.040 um), and the IR
sum passes (VDD 0.545% + 1.412% = 1.957%, VSS 0.579% + 1.489% = 2.068%).
The pin comparison with revision B's final layout (revision-b-top-eco-01)
passes 7 of 7.

The layout picture is top-route-12.png.

Worst paths of top-signoff-08 (from the sign-off's timing tables)::

    hold, func, FF
      -12.4 ps  eg_ready -> u_egress.eg_data[27]$_DFFE_PP_/D
      -12.2 ps  eg_ready -> u_egress.eg_data[26]$_DFFE_PP_/D
      -12.0 ps  eg_ready -> u_egress.eg_data[46]$_DFFE_PP_/D
      -11.0 ps  eg_ready -> u_egress.eg_data[44]$_DFFE_PP_/D
      -10.9 ps  eg_ready -> u_egress.eg_data[58]$_DFFE_PP_/D
      -10.5 ps  eg_ready -> u_egress.eg_data[45]$_DFFE_PP_/D
    setup, func, SS
       +7.6 ps  eg_ready -> u_egress.eg_index[6]$_DFFE_PP_/D
       +7.7 ps  eg_ready -> u_egress.eg_index[5]$_DFFE_PP_/D
       +8.1 ps  eg_ready -> u_egress.eg_index[7]$_DFFE_PP_/D
