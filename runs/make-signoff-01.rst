make-signoff-01: both revisions from an empty build/
=====================================================

``make signoff`` in a clean checkout with an empty ``build/``, started at
23:53 on 2026-12-26 at commit 8e12c78: revision A on cores 0 to 7 (route
threads 8), revision B on cores 8 to 14 (route threads 7), every other
stage on six threads. It covers the runs slice-route-03,
revision-b-slice-route-06, top-route-09 and revision-b-top-route-08 and
their sign-off runs (slice-signoff-03, revision-b-slice-signoff-02,
top-signoff-06, revision-b-top-signoff-03).

While the slices and the tops' earlier stages ran, the ECO script was
changed (commits 5daf2e3, 2b33b12, 0a6da88) from a reading of the routed
tops of top-route-08; no other stage's input changed, and each stage runs
again only when the content of its inputs changes. Revision A's ECO then
stopped after six routing rounds: the five M6 spacing faults that its route
stage's detailed router had left at the west slices' east edge (x = 170.964
um), which the ECO now routes again (commit d1c683d, first run here), came
back in every round. The ECO now leaves such faults to sign-off after three
rounds (commit a588500). The make was stopped at 02:42 and started again at
commit a588500; every stage before the ECO was up to date by content, and
both ECO stages and everything after them ran in the second make.

Slices
------

The slice stages took 25 and 32 minutes of routing (1,525 and 1,942 s on
six threads). Their placement and tree repeated those of top-route-06
(commit a5cc093) exactly, with the same scripts and thread counts; the
detailed route did not: revision A's slice extracted at +26.4 ps against
+29.9 ps then. The cause was not looked into.

=========================== ======================= =======================
figure                      rse_slice               rse_slice_b
=========================== ======================= =======================
cells, utilization (routed) 24,454, 54.11%          23,696, 55.80%
setup at SS (sign-off)      +24.0 ps                +34.7 ps
hold at FF (sign-off)       +10.7 ps                +10.4 ps
power at the workload       41.50 mW                41.32 mW
sign-off                    SIGNOFF PASS, 644 s     SIGNOFF PASS, 905 s
``--release``               SIGNOFF PASS            SIGNOFF PASS
=========================== ======================= =======================

The ``--release`` runs (``signoff run signoff/rse_slice.toml --release -j
2`` and the same for ``rse_slice_b``, each in a folder of its own, beside
the tops' route stages) passed every check that applies, record included:
``SIGNOFF PASS rse_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` and ``SIGNOFF PASS rse_slice_b: 30 passed; not
applicable: antenna, rebuilt, levels, faults``.

Tops to routing
---------------

================================ ===================== =====================
figure (flow's own)              revision A            revision B
================================ ===================== =====================
placement, setup (estimate)      -64.6 ps              -63.6 ps
tree stage, setup / hold         +3.5 / -1.9 ps        +9.4 / -0.3 ps
global route, setup / hold       -75.4 / +1.5 ps       -76.4 / +1.2 ps
after repair, setup / hold       +2.5 / -23.9 ps       -8.7 / -5.2 ps
detailed route                   5 violations          0 violations
routed and extracted, setup      -2.7 ps               -36.5 ps
routed and extracted, hold       -33.3 ps              -26.8 ps
cells, utilization               41,100, 77.22%        40,676, 79.23%
route stage                      5,316 s               6,600 s
================================ ===================== =====================

Against top-route-08 (the same scripts up to routing, other slice views),
revision A's worst setup after extraction is -2.7 ps (was -45.2 ps) and
revision B's -36.5 ps (was -44.4 ps).

Revision A's ECO
----------------

Commit a588500, 2,475 s. The figures are the ECO's own, on its extraction,
with the constraints read again after each extraction.

=================================== ======================= ===============
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= ===============
routed                              -2.7 ps (-5)            -33.3 ps (-667)
roots balanced (57 clock buffers)   -27.3 ps (-27)          -22.7 ps (-89)
7 cells to SLVT on setup paths      +5.4 ps                 -22.7 ps (-89)
pass 1: 6 slew buffers, 13 delay    +5.5 ps                 -1.5 ps (-5.2)
cells, 43 nets routed again
pass 2: 1 slew buffer, stands       +5.5 ps                 -1.5 ps (-5.2)
pass 3: 1 buffer before 6 loads     +5.2 ps                 -2.4 ps (-6.9)
of ``eg_ready``'s fan-out, worse,
taken back
=================================== ======================= ===============

Pass 1 left one pin over the slew limit (``wire26749/A``, on a net of
more than 16 pins, whose buffer took the straight midpoint); pass 2's buffer
halfway along the routed wire (at 18.0, 340.4 um, in the spine) mended it.
The five route-stage faults came back in each of three rounds and were left
for sign-off in the fourth. The spread of the clock roots fell from 67.8 to
27.0 ps at SS (41.3 to 22.8 ps at FF). Routed: 41,120 cells, 6,237.7 um2,
77.22%.

Revision A's top sign-off (top-signoff-06)
------------------------------------------

``signoff run signoff/otaru_rse.toml --record`` in the second make, on cores
0 to 7, 3,081 s: ``SIGNOFF FAIL otaru_rse (not signed off): 26 passed;
failed: electrical; open: routing, slack``.

======================= ============================================= ==================
item                    this run                                      top-signoff-05
======================= ============================================= ==================
setup, SS               +2.4 ps                                       +4.0 ps
hold, FF                -2.6 ps, 12 of 17,130 endpoints: 11           -3.2 ps, 4
                        ``eg_ready`` into the egress output
                        registers, one scan path from
                        ``scan_in[36]`` (-0.9 ps); func and shift
slew                    no pin over 320 ps                            4 pins, 454.1 ps
routing                 5 M6 spacing faults at the west slices'       6
                        east edge (x = 170.981 um)
DRC                     passed                                        passed
IR drop, VDD / VSS      1.49% / 1.50%                                 1.47% / 1.45%
power                   357.1 mW                                      357.0 mW
cell area               6,237.7 um2                                   6,224.6 um2
wire length             756,204 um                                    754,020 um
======================= ============================================= ==================

The electrical check failed only because its pending row had nothing left
under it ("nothing fails under the pending row otaru_rse:electrical:
remove the row"). The row is removed (commit afb4424), and ``signoff run
signoff/otaru_rse.toml --only electrical`` on the same layout then gave
``SIGNOFF PARTIAL otaru_rse (not signed off): 1 passed`` with electrical
passed.

Revision A's own checks (second make): scan shift of the slice's chains
and of all forty chains at the top's pins pass (89 s and 415 s), the
targets pass (SLVT 17.11% and 11.38%, slice utilization 52.32% placed and
54.11% routed, channels 8.928 to 11.040 um), the IR sum passes (VDD 0.545%
+ 1.486% = 2.031%, VSS 0.579% + 1.502% = 2.081%), the four-state reset
simulation passes 8 of 8. Flat timing (774 s) passes 43 of 48 lines: setup
is met everywhere (+0.9 ps at SS in func); hold misses at FF in func
(-6.4 ps, ``scan_in[28]`` into ``u_slice_7/lane[2].u_write.pos_q[0]``, 16
endpoints), at FF in shift (-2.2 ps into the slices; -57.0 ps in all) and
at SS in shift (-56.6 ps, ``scan_en`` into the top's own scan-enable pins).
The pin comparison failed: revision B had no final layout when it ran.

Revision B's ECO
----------------

Revision B's route stage left no violation. Its ECO stopped twice:

* in the second make (commit a588500), after six rounds, on eight corner-spacing
  faults on M2 and M3 between nets routed again among the tracker's job and
  read registers (x = 9.8 to 15.4 um, y = 270 to 277 um), none of which
  carried a new cell, so that nothing could be taken back;
* at commit d641d1d, by hand, whose take-back of the new cells within 10 um of
  such faults failed in the incremental global route (GRT-0703); the change
  was reverted.

The ECO now puts no delay cell within 10 um of the tracker's registers
(commit 30ef6be). Run by hand at that commit (``make handoff-outline
REVISION=B`` on cores 8 to 14, then the outline's sign-off steps), 2,288 s:

=================================== ======================= =================
ECO step                            setup at SS (TNS)       hold at FF (TNS)
=================================== ======================= =================
routed                              -36.5 ps (-714)         -26.8 ps (-3,322)
roots balanced (62 clock buffers)   -10.7 ps (-11)          -14.6 ps (-629)
4 cells to SLVT on setup paths      +5.1 ps                 -14.6 ps (-629)
pass 1: 5 slew buffers, 47 delay    +5.0 ps                 -14.5 ps (-399)
cells, 104 nets routed again (3
rounds); 102 endpoints left
pass 2: 1 delay cell, stands        +5.0 ps                 -14.5 ps (-398)
pass 3: 11 buffers each before the  +5.0 ps                 -14.5 ps (-283)
missing loads of one large net,
stands
=================================== ======================= =================

No pin is over the slew limit after pass 1. Routed: 40,728 cells, 6,145.7
um2, 79.24%. The layout pictures are top-route-09.png and
revision-b-top-route-08.png.

Revision B's top sign-off (revision-b-top-signoff-03)
-----------------------------------------------------

``signoff run signoff/otaru_rse_b.toml --record`` on cores 8 to 14, started
by hand after the third ECO, 05:06, 3,534 s: ``SIGNOFF FAIL otaru_rse_b
(not signed off): 28 passed; failed: clocks; open: slack``. Setup is met
(+5.0 ps at SS), the electrical check passes (no slew miss), routing and DRC
pass, IR drop 1.45% / 1.50% (sum with the slice 1.96% / 2.05%, ``make ir-sum
REVISION=B``), power 355.6 mW, cell area 6,146.9 um2, wire length 763,510 um.

The clocks check failed on port skew: ``u_ingress.data_q[1003]`` is clocked
223.8 ps before the mean port-register arrival at SS (limit 47.15 ps). Its
clock pin hangs on ``clone_1_channel_clock_row_3``, a copy of the clock-row
root buffer that the tree stage's setup repair made (``Cloned 2
instances``), driven straight from ``clock_south``. The tree and route
stages' repairs now clone no gates (commit 61ddf28), not yet run. Hold misses by 14.5 ps at FF in
func and shift on 87 of 17,130 endpoints: 64 ``eg_ready`` into the egress
output registers, 16 among the tracker's job and read registers (the worst,
``u_tracker.read_chunk[5]`` into ``rd_chunk[5]``), 4 ingress port
registers, 2 egress skid registers and the ingress valid register. The
tracker's misses are the price of the ECO's rule that keeps delay cells
away from those registers.

Revision B's own checks, by hand beside the sign-off: scan shift of the
slice's chains (69 s) and of all forty chains at the top's pins (411 s)
pass; the targets pass (SLVT 17.68% and 10.92%, slice utilization 54.35%
placed and 55.80% routed, channels 8.832 to 11.916 um); the pin comparison
of both final layouts passes (2,320 west and 163 east pins at revision A's
position and layer, 156 south pins in order, none north). Flat timing (864
s) passes 43 of 48 lines: setup is met everywhere (+7.6 ps at SS in func);
hold misses at FF in func (-14.5 ps; ``scan_in[30]`` into ``u_slice_7`` at
-11.9 ps) and in shift (``scan_en`` into the top's scan-enable pins, -36.6 /
-45.7 ps at SS / FF).
