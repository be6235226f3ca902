top-route-07 and revision-b-top-route-06: both tops with the slice inputs at 120 ps
====================================================================================

Revision A: ``make top-finish`` at commit 0d97100 (the slice models' data
inputs taken at 120 ps with a matching max_transition), from the tree stage
of top-route-06 on, cores 0 to 7, route stage with 8 threads (3,177 s), ECO
853 s. Revision B: the same at commit 9efbba9's floorplan (column channel
11.952 um), from the floorplan on, cores 8 to 14; its route stage was
stopped after global routing, for the next run's placement change.

Revision A
----------

=================================== ==================== ====================
figure (flow's own)                 setup at SS          hold at FF
=================================== ==================== ====================
placement (estimate)                -261.2 ps            +11.4 ps
tree stage                          +8.4 ps              -7.0 ps
global route                        -456.6 ps            -30.0 ps
after repair on global routes       -227.3 ps            -33.9 ps
routed and extracted                -182.3 ps            -17.0 ps
after the ECO                       -152.1 ps            -9.5 ps (38)
=================================== ==================== ====================

Global route had no overflow and detailed routing ended with 0 violations.
The worst paths run from the tracker's key registers to the far slices'
``cfg_key`` pins: ``u_tracker.key[25]`` into ``u_slice_1`` at -182.3 ps,
into ``u_slice_3`` at -172.4 ps, then ``key[47]`` (-90.9 ps) and
``rd_chunk[10]`` (-64.2 ps) into ``u_slice_1``. Of the 697 ps from the
register's output to the slice pin, two buffers alone took 111.7 and 123.9
ps, on wires that the global router led round the slices.

Cause: the 64 key registers stood at y = 32.9 to 183.9 um (mean 84.9 um) in
the spine, pulled south by their input, the staging copy in the south strip,
while each drives the same pin of all eight slices from y = 87 to 475 um. On
wire length alone any place within the loads' span costs the output net the
same, so the input decides. The farthest pin, ``u_slice_1``'s, was about 570
um of wire away. The read registers (``rd_chunk``, ``rd_word``,
``rd_valid``) stood at y = 204 to 221 um. The tree stage's estimate (+8.4 ps
on placement wires) does not see the detours round the slices; global route
does.

Fix (commit 9efbba9): the placement stage sets the 102 registers (key,
format, mask, rd_chunk, rd_word, rd_valid) in the spine at the height midway
between the north and south rows before global placement, holds them there
while the rest is placed, and legalizes them after. Revision A's placement
estimate went from -261.2 ps to -69.6 ps in a trial placement (-54.5 ps in
the run that followed), its worst path now ``key[48]`` into ``u_slice_7``.

The hold misses left are all ``eg_ready`` into the egress output registers
(38 endpoints). Read on the ECO's database: the port reference register is
``u_egress.eg_index[22]``, on the same leaf buffer as the registers that
miss, so the launch (the reference's early arrival, 411.1 ps) and the
capture (the same clock path late, 466.9 to 471.0 ps) differ only by the 5%
derates on one path, which no reconvergence credit removes for a port
delay: 56 to 60 ps of the hold window at FF, and 92 ps of the setup window
at SS (launch 691.9 ps late, capture 600.1 ps early). The short branch
(input buffer, OR2, buffer, AO21) takes 55 ps at FF against the 73 ps
needed; at SS the same branch may take at most 192 ps, and delay cells cost
2.7 to 3.8 times their FF delay at SS (HB2xp67: about 20 ps at FF, 58.2 ps
at SS). The ECO's delay cells, held to 30 ps of setup margin and 25 ps of
net room, fit on 7 branches; the others keep 16 ps of setup slack or less.

Revision B
----------

With the column channel at 11.952 um (from 10.944 um, taken from the east
strip; die, spine and west column as before) and the slice inputs at 120 ps:

=================================== ====================
figure (flow's own)                 revision B
=================================== ====================
placement, setup (estimate)         -210.8 ps
tree stage, setup / hold            -3.6 / -0.7 ps
global route, 30 rounds             3 overflows (M3 2, M7 1), from 374
=================================== ====================

The three overflows, one each, lay at the channel's south mouth (x 172.7 to
180.1 um, y 45.4 to 46.5 um). Two global-route probes on the same tree
stage database, not committed as stages, both ended without overflow: 60
rounds of rerouting (8 min 37 s), and 30 rounds with the layer reserve on M5
to M7 cut from 25% to 15% (3 min 37 s). The route stage takes the first
(commit 9efbba9), which leaves every layer's reserve as it was and revision
A's result alone: A converged in 25 rounds.

Before the widening, a probe of the 374 overflows counted the nets that run
up the column channel at each height: about 480 at its south end (M3 242,
M5 185, M7 93) against about 500 tracks after the 25% reserve, most of them
the buffered lane, job and read nets of ``u_slice_7`` that enter from the
south strip, 48 scan paths and the clock trunk.
