top-route-08 and revision-b-top-route-07: tracker registers at the middle, layers by resistance
================================================================================================

Both tops from their placement on, by ``make top-finish`` and then ``make
signoff``: the placement at commit 9efbba9 (the tracker's 102 job and read
registers set in the spine midway between the north and south rows), the
route stage at commit 63c8ca6 (global route with resistance-aware layer
assignment and up to 60 rounds), revision B's floorplan with its column
channel at 11.952 um. Revision A on cores 0 to 7 (route stage 8 threads),
revision B on cores 8 to 14 (7 threads).

Global-route probes
-------------------

On revision A's tree stage database of this run, before the route stage
was changed, three global routes were estimated (not committed as stages;
the layer RC of flow/top/layer_rc.tcl):

=========================================== =====================
global route                                setup at SS (estimate)
=========================================== =====================
default layer assignment (route stage then) -374.1 ps
10% of the nets as critical                 -987.4 ps
resistance-aware layer assignment           -115.6 ps
=========================================== =====================

The route stage that ran with the default assignment on this placement
reached -144.4 ps after its repair (revision B: -445.6 ps, then -171.8 ps)
and was stopped in detailed routing. The route stage now assigns layers by
resistance; its own global route repeated the probe's figure exactly.

Route stages
------------

=================================== ==================== ====================
figure (flow's own)                 revision A           revision B
=================================== ==================== ====================
placement, setup (estimate)         -54.5 ps             -117.8 ps
tree stage, setup / hold            -2.6 / -3.1 ps       +11.5 / -2.0 ps
global route, setup / hold          -115.6 / -6.3 ps     -114.8 / -0.7 ps
after repair, setup / hold          +1.0 / -23.7 ps      -18.8 / -0.8 ps
detailed route                      6 violations         0 violations
routed and extracted, setup         -45.2 ps             -44.4 ps
routed and extracted, hold          -22.3 ps             -28.7 ps
cells, area, utilization            40,925, 6,222.4 um2, 40,695, 6,156.4 um2,
                                    77.21%               79.24%
=================================== ==================== ====================

Against top-route-07 (the same models, the key registers where the placer
left them), revision A's worst setup after extraction went from -182.3 ps to
-45.2 ps. The worst paths now: in revision A the core reset synchronizer's
output into the tracker's mask registers at the middle (-45.2 ps) and into
an ingress register (-37.1 ps); in revision B the ingress port registers'
expected index and the tracker's key into ``u_slice_1`` (-44.4 and -35.2
ps). Hold misses before the ECO: ``ig_valid`` (-28.7 ps, B), ``scan_in[33]``
to ``[38]``, ``eg_ready`` and a scan neighbour in the ingress.

Revision A's six detailed-route violations are M6 spacing faults at the
west slices' east edge (x = 170.964 um), between a top wire and the slice's
abstract; the router left them after its last iterations.

The ECO
-------

Both ECO stages, with delay cells on nets of two or three pins now allowed
at 10 ps of setup room (commit 70d05e3), stopped after six routing rounds on
a spacing fault at a new delay cell among the tracker's registers at the
spine's middle (revision A: M3 at 8.0, 277.1 um on the scan net into
``u_ingress.valid_q[3]``; revision B: M1 at 4.0, 252.8 um). The registers
stand on every second row, 2.4 um apart, and the ingress logic round them
leaves no room to reach a further pin. The ECO now takes back the new cells
on nets that stay in violation after six rounds and routes the touched nets
once more (commit d43d24a).

Revision A's ECO (commit d43d24a, 1,737 s):

=================================== ==================== ====================
ECO step (flow's own)               setup at SS          hold at FF
=================================== ==================== ====================
routed                              -45.2 ps (-1,277)    -22.3 ps (-146)
13 cells swapped to SL              +5.5 ps              -17.1 ps (-141)
6 slew buffers, 22 delay cells,     +0.1 ps              -3.2 ps (-12.3)
routed (8 rounds)
1 cell swapped to SL after routing  +5.5 ps              -3.2 ps (-12.3)
=================================== ==================== ====================

One delay cell, ``hold_delay_eco_1038427`` on the scan net into
``u_ingress.valid_q[3]``, was taken back after six rounds, and the next two
rounds routed clean. The hold misses left are the scan path from
``u_ingress.port[4].expected[26]`` to ``expected[27]`` (-3.2 ps) and four
``eg_ready`` paths (-2.3 to -1.7 ps); 4 pins stay over the slew limit with
``scan_en`` free. Its check counts 146 faults between wires that the ECO
did not touch (87 in top-route-07), which the route stage's six M6 faults
are among.

Revision B's ECO (commit d43d24a, 2,281 s of routing):

=================================== ==================== ====================
ECO step (flow's own)               setup at SS          hold at FF
=================================== ==================== ====================
routed                              -44.4 ps (-1,622)    -28.7 ps (-1,884)
34 cells swapped to SL              +6.7 ps              -15.6 ps (-688)
7 slew buffers, 63 delay cells,     +6.6 ps              -12.0 ps (-305)
routed (9 rounds)
=================================== ==================== ====================

One delay cell, ``hold_delay_eco_737140``, was taken back after six rounds;
rounds 7 to 9 then routed 148, 27 and 4 nets and ended clean, the last faults
being corner spacing on M2 and M3 among the egress delay cells at the east
edge (x = 352 to 354 um, y = 262 to 287 um). 64 hold endpoints are left,
``ig_valid[7]`` (-12.0 ps) and ``eg_ready`` into the egress output
registers (-10.9 ps), whose long branches keep only 6.6 to 7.0 ps of setup
slack; 2 pins stay over the slew limit with ``scan_en`` free.

Pictures: ``top-route-08.png`` (revision A finished, ``make top-picture``,
reduced to 520 pixels).
