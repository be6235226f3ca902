make-signoff-02: both tops laid out again
=========================================

``make signoff`` in the checkout of the earlier run, started at 06:44 on
2026-12-27 at commit 309a46b, with the slices' stages up to date by content
from make-signoff-01 and both tops' stages from placement on to be run again:
revision A on cores 0 to 7 (route threads 8), revision B on cores 8 to 14
(route threads 7). It is not a run from an empty ``build/``. Changes since
make-signoff-01, each first run here:

* placement: the tracker's job and read registers on every third row (was
  every second), commit 309a46b;
* tree and route stages: setup repair without gate cloning (commit 61ddf28,
  committed after make-signoff-01);
* route stage: an M6 routing obstruction outside the slices' east edges
  (commit 309a46b, changed in 2b55097 and cb0f313, below);
* route stage: the nets into the tree stage's delay cells held during setup
  repair, without pin swaps (commits 14fc140 and 2b55097, below);
* ECO: the ``shift`` mode's minimum input delay on ``scan_en`` in its passes
  with ``scan_en`` free, and the scan inputs into the slices taken 24 ps
  early for hold (commit af8aa0d, merged before either ECO started).

The make did not run in one piece. The route stages stopped or were stopped
four times, each fixed at its cause and the outline's stages then run again
by hand (``make handoff-outline REVISION=A|B`` and the outline's sign-off
steps, with the same cores and threads):

=========================== ========= ============================================
run                         commit    end
=========================== ========= ============================================
revision-b-top-route-09     309a46b   setup repair stopped (RSZ-0074) rebuffering
                                      ``eg_ready``'s fan-out net (``net18833``,
                                      driver ``place18834``), which carries about
                                      40 of the tree stage's 136 delay cells: no
                                      global route to most of its pins
                                      (GRT-0304), after 1,887 s
top-route-10                309a46b   stopped by hand at detailed-route round 30:
                                      168 violations (84 on M4, 49 on M5, 39 on
                                      M6 at round 25), all at the slices' east
                                      pins (``res_data``), which the M6 strip
                                      along the whole east edge kept the router
                                      from leaving upward
revision-b-top-route-10     14fc140   setup repair stopped (ODB-0372): its pin
                                      swap disconnected ``_18524_/A1`` from a
                                      held net, after 1,980 s
revision-b-top-route-11     2b55097   the electrical repair's incremental global
                                      route stopped (GRT-0183, heap underflow in
                                      the maze route of ``net26127``, a 2-pin net
                                      from the column channel to the egress)
=========================== ========= ============================================

top-route-11 then ran at commit 2b55097 (M6 strips clear of the east pins'
span, held nets, no pin swaps) and revision-b-top-route-12 at cb0f313 (the
same, without strips in revision B); the two commits differ in the route
stage only by that switch and in finish by the count of strips it expects.

Slices
------

Both slices' stages were up to date by content, and the make ran their
sign-off again beside the tops' placement: ``rse_slice`` SIGNOFF PASS in
748 s and ``rse_slice_b`` SIGNOFF PASS in 911 s, on the layouts of
make-signoff-01 (figures as there).

Tops to routing
---------------

================================ ===================== =====================
figure (flow's own)              revision A            revision B
================================ ===================== =====================
tracker registers                y = 270.0 to 283.8 um y = 278.6 to 292.4 um
placement, setup (estimate)      -73.3 ps (-64.6)      -69.6 ps (-63.6)
tree stage, setup / hold         +0.1 / -0.2 ps        +8.7 / -1.2 ps
tree stage, delay cells          30                    136 (+5 scan_en free)
global route, setup              -75.2 ps              -86.9 ps
nets held in setup repair        3                     7
after repair, setup / hold       -1.1 / -19.0 ps       +0.7 / -18.2 ps
detailed route                   3 violations          0 violations
routed and extracted, setup      -17.7 ps (-2.7)       -32.5 ps (-36.5)
routed and extracted, hold       -25.4 ps (-33.3)      -28.1 ps (-26.8)
cells, utilization               40,931, 77.21%        40,685, 79.24%
route stage                      4,984 s               5,975 s
================================ ===================== =====================

Figures in brackets are make-signoff-01's. Neither tree stage cloned a gate
(``Cloned 0``).

Revision A's ECO
----------------

Commit af8aa0d (the ECO's script), 1,911 s. The figures are the ECO's own, on its extraction:

=================================== ======================= ===============
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= ===============
routed                              -17.7 ps (-238)         -25.4 ps (-1,386)
roots balanced (67 clock buffers)   -6.0 ps (-104)          -14.0 ps (-90)
99 cells to SLVT on setup paths     -0.9 ps (-0.9)          -14.1 ps (-88)
pass 1: 2 slew buffers, 42 delay    -1.0 ps (-1.0)          -4.4 ps (-39.0)
cells (16 in func, 24 with
``scan_en`` free, 2 at SS), 68 nets
routed again
pass 2: 1 delay cell, stands        -1.0 ps (-1.0)          -4.4 ps (-37.8)
pass 3: no edit                     -1.0 ps                 -4.4 ps
=================================== ======================= ===============

Two of the route stage's three faults were left for sign-off after three
rounds (M6 spacing at the west slices' east edge, at y = 81.8 and 332.8
um, both within 1 um of the east pins' span that the keep-out leaves clear).
The 15 hold endpoints left are scan hops among the tracker's registers,
inside the ECO's keep-out, and ``eg_ready`` paths.

Revision A's top sign-off (top-signoff-07)
------------------------------------------

``signoff run signoff/otaru_rse.toml --record`` on cores 0 to 7, 3,582 s:
``SIGNOFF OPEN otaru_rse (not signed off): 27 passed; open: routing, slack;
not applicable: frozen, antenna, rebuilt, faults, record``. No check failed.

======================= ============================================= ==================
item                    this run                                      top-signoff-06
======================= ============================================= ==================
setup, SS               -2.9 ps, 7 endpoints, all ``eg_ready`` into   +2.4 ps
                        the egress output registers (``eg_data[12]``
                        the worst), TNS -9.3 ps
hold, FF                -4.4 ps, 6 of 17,130 endpoints in func and    -2.6 ps, 12
                        shift: 5 scan hops among the tracker's
                        registers (``u_tracker.mask[5]`` into
                        ``key[30]/SI`` the worst), one ``eg_ready``
                        path (-0.8 ps)
slew                    no pin over 320 ps                            none
clocks                  passed                                        passed
routing                 2 M6 spacing faults at the west slices'       5
                        east edge (y = 81.8 and 332.8 um)
DRC                     passed                                        passed
IR drop, VDD / VSS      1.42% / 1.49%                                 1.49% / 1.50%
power                   357.0 mW                                      357.1 mW
cell area               6,221.3 um2                                   6,237.7 um2
wire length             753,050 um                                    756,204 um
======================= ============================================= ==================

Revision A's own checks: scan shift of the slice's chains (88 s) and of
all forty chains at the top's pins (429 s) pass; flat timing (822 s)
passes 45 of 48 lines, and its misses are the sign-off's (setup -2.9 ps in
func at SS, hold -4.4 ps at FF in func and shift), while the slices' scan
inputs now meet hold by 19.1 ps at FF and shift at SS by 4.7 ps (-6.4 and
-56.6 ps in make-signoff-01); the targets pass (SLVT 17.11% and 11.22%,
slice utilization 52.32% placed and 54.11% routed, channels 8.928 to 11.040
um); the IR sum passes (VDD 0.545% + 1.419% = 1.964%, VSS 0.579% + 1.491%
= 2.069%). The four-state reset simulation passes 8 of 8. The layout
picture is top-route-11.png.

Worst paths of top-signoff-07 (from the sign-off's timing tables)::

    setup, func, SS
       -2.9 ps  eg_ready -> u_egress.eg_data[12]$_DFFE_PP_/D
       -1.4 ps  eg_ready -> u_egress.eg_data[4]$_DFFE_PP_/D
       -1.2 ps  eg_ready -> u_egress.eg_data[40]$_DFFE_PP_/D
       -1.1 ps  eg_ready -> u_egress.eg_data[9]$_DFFE_PP_/D
       -1.1 ps  eg_ready -> u_egress.eg_data[42]$_DFFE_PP_/D
       -0.8 ps  eg_ready -> u_egress.eg_data[3]$_DFFE_PP_/D
       -0.8 ps  eg_ready -> u_egress.eg_data[2]$_DFFE_PP_/D
    hold, func, FF
       -4.4 ps  u_tracker.mask[5]$_SDFFE_PN1P_/QN -> u_tracker.key[30]$_SDFFE_PN0P_/SI
       -3.5 ps  u_tracker.mask[0]$_SDFFE_PN1P_/QN -> u_tracker.key[17]$_SDFFE_PN0P_/SI
       -3.5 ps  u_tracker.mask[2]$_SDFFE_PN1P_/QN -> u_tracker.rd_chunk[15]$_DFFE_PP_/SI
       -2.3 ps  u_tracker.mask[3]$_SDFFE_PN1P_/QN -> u_tracker.key[5]$_SDFFE_PN0P_/SI
       -1.4 ps  u_tracker.mask[7]$_SDFFE_PN1P_/QN -> u_tracker.key[46]$_SDFFE_PN0P_/SI
       -0.8 ps  eg_ready -> u_egress.eg_data[64]$_DFFE_PP_/D

Revision B's ECO
----------------

The first ECO (commit af8aa0d) stopped after six rounds, at 11:23, on one
M3 corner-spacing fault between two nets that it had routed again beside
its cells (``_07672_`` and ``_11264_``, at x = 6.9 um, y = 263.9 um), with
no new cell on either. The ECO now leaves such faults to sign-off's routing
check after six rounds (commit af05e27), and revision B's outline was run
again from its ECO at that commit (``make handoff-outline REVISION=B`` on
cores 8 to 14), 3,447 s:

=================================== ======================= =================
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= =================
routed                              -32.5 ps (-499)         -28.1 ps (-725)
roots balanced (44 clock buffers)   -25.3 ps (-475)         -21.7 ps (-110)
104 cells to SLVT on setup paths    +5.1 ps                 -21.7 ps (-98)
pass 1: 37 slew buffers, 37 delay   +16.6 ps                -36.9 ps (-582)
cells (16 in func, 20 with
``scan_en`` free, 1 at SS), 97 nets
routed again in six rounds; one
fault left for sign-off
passes 2 and 3: stopped by hand     n/a                     n/a
=================================== ======================= =================

After pass 1 the routed and extracted top missed hold by 36.9 ps on the
top's own scan inputs into the egress result registers (``scan_in[33]`` to
``scan_in[36]``), which had met hold before it, and 85 pins were over the
slew limit (up to 420.8 ps at SS, finish's report; the ECO's own count with
``scan_en`` free was 95). The worst are loads of a 117-load net in the spine
(``net13100``, driven by ``place13101``, x = 5 to 10 um, y = 253 to 264
um): pass 1 put a slew buffer before one of its loads (``eco_slew_937392``),
so that the router laid the whole net again, and its new wiring is slower.
Pass 2 then put a slew buffer before each missing load pin, 161 buffers in
its three rounds, and was routing them at 12:20 when it was stopped by hand;
pass 3, which would have started from the same database with the same step,
was stopped as it began. The ECO passed pass 1's database on, as its rule
for a failed pass says. The cause of the scan inputs' hold misses was not
looked into.

Revision B's top sign-off (revision-b-top-signoff-04)
-----------------------------------------------------

``signoff run signoff/otaru_rse_b.toml --record`` on cores 8 to 14, started
at 12:31 by the outline's steps: ``SIGNOFF FAIL otaru_rse_b (not signed off): 26 passed; failed: drc; open:
routing, slack, electrical; not applicable: antenna, rebuilt, faults,
record``, about 3,770 s.

======================= ============================================= ==================
item                    this run                                      revision-b-top-signoff-03
======================= ============================================= ==================
setup, SS               -30.0 ps, 38 endpoints, all from              +5.0 ps
                        ``u_core_reset.rst_n_out`` through the slow
                        117-load net into ingress registers, TNS
                        -397.5 ps
hold, FF                -4.8 ps, 33 of 17,130 endpoints in func: 29   -14.5 ps, 87
                        ``eg_ready`` into the egress output
                        registers, 3 ingress port registers, one
                        scan hop among the tracker's registers
                        (``read_chunk[3]`` into
                        ``port[1].credits[6]/SI``, the worst)
slew                    85 pins over 320 ps at FF (68 at SS), up to   none
                        420.8 ps, the loads of ``net13100``
clocks                  passed (no cloned root buffer)                failed (port skew)
routing                 1 M3 corner-spacing fault (``_07672_``,       passed
                        ``_11264_``)
DRC                     failed: 1 M3.S.6 corner-to-corner spacing at    passed
                        (6.87, 263.86) um, the routing fault
IR drop, VDD / VSS      1.45% / 1.36%                                 1.45% / 1.50%
power                   355.5 mW                                      355.6 mW
cell area               6,155.7 um2                                   6,146.9 um2
wire length             766,936 um                                    763,512 um
======================= ============================================= ==================

Finish's own extraction gave the same setup and hold (-30.0 and -4.8 ps);
the ECO's own figures after its first pass were +16.6 and -36.9 ps, and the
difference was not looked into.

Revision B's own checks (on cores 0 to 7 beside its sign-off, by hand):
the pin comparison of both final layouts of this run passes (10 s), scan
shift of the slice's chains (73 s) and of all forty chains at the top's
pins (400 s) pass, flat timing (751 s) passes 45 of 48 lines with the
sign-off's misses (setup -30.0 ps in func at SS; hold -4.8 ps at FF in func
and shift), and the slices' scan inputs meet hold by 12.0 ps at FF and
shift at SS by 3.8 ps (-11.9 and -36.6 ps in make-signoff-01). The
targets pass (SLVT 17.68% and 11.02%, channels up to 11.916 um) and the IR
sum passes (VDD 0.516% + 1.454% = 1.970%, VSS 0.549% + 1.355% = 1.903%).
The outline's sequential steps after its sign-off were stopped by hand,
since these checks had run beside it; the sign-off's own line is missing
from the step summary for that reason.
The layout picture is revision-b-top-route-12.png.
