make-signoff-03: both revisions from an empty build/
=====================================================

``make signoff`` in a fresh clone with an empty ``build/``, started at
21:59 on 2026-12-27 at commit e64291f: revision A on cores 0 to 7 (route
threads 8), revision B on cores 8 to 14 (route threads 7), every other stage
on six threads. The make ran to its end in one piece, without a stop or a
stage run by hand, in 2 h 56 min (last step at 00:55). Changes since the
tops of top-eco-02 and revision-b-top-eco-02, each first run here:

* route stage: a net of more than 100 loads is split before the repair
  (commit e64291f). Revision B's placement had left the core reset's gating
  with 116 loads on one BUFx24 along the die's west edge; it routed at
  362.6 ps of slew and the ECO's buffer before its far loads laid it again
  with an M3 corner fault. Revision A's largest net has 97 loads, and its
  route stage split none;
* ECO: the hold swaps to slower flavours after routing (commit 277af51),
  first run on revision B.

The slices' sign-off ran while the checkout had no locked limits beside it,
so that their lock check was not applicable; the tops' sign-off ran with
them and compared them (lock passed).

Slices
------

The slice stages repeated make-signoff-01's exactly up to the scan
stitching. The stitched database differs in its bytes from that run's while
its DEF is the same, and the tree stage's detailed placement then mirrored
7,780 cells where make-signoff-01 mirrored 7,781; the routed slices differ
accordingly. The cause was not looked into.

=========================== ======================= =======================
figure                      rse_slice               rse_slice_b
=========================== ======================= =======================
detailed route              1,119 s                 1,130 s
cells, utilization (routed) 24,454, 54.11%          23,701, 55.80%
setup at SS (sign-off)      +22.7 ps                +31.0 ps
hold at FF (sign-off)       +10.1 ps                +10.5 ps
power at the workload       41.50 mW                41.32 mW
sign-off                    SIGNOFF PASS, 518 s     SIGNOFF PASS, 572 s
=========================== ======================= =======================

Tops
----

================================ ===================== =====================
figure (flow's own)              revision A            revision B
================================ ===================== =====================
placement, setup                 -59.7 ps              -110.0 ps
tree stage, setup / hold         +3.4 / -3.8 ps        +9.8 / -4.0 ps
tree stage, delay cells          154                   50
global route, setup / hold       -91.0 / +0.1 ps       -74.9 / -2.9 ps
nets over 100 loads split        0                     1
after repair, setup / hold       -6.7 / -15.3 ps       +3.8 / -12.3 ps
detailed route                   0 violations          0 violations
routed and extracted, setup      -15.0 ps              -32.5 ps
routed and extracted, hold       -23.7 ps (TNS -8,480) -20.2 ps (TNS -1,165)
route stage                      3,401 s               3,901 s
ECO: roots balanced, hold        -8.6 ps               -9.4 ps
ECO: delay cells (func, scan_en  27, 12, 3             13, 26, 2 (11 hold
free, slow corner)                                     endpoints left)
ECO: hold swaps after routing    0                     2
ECO result, setup / hold         +5.4 / 0.0 ps         +5.0 / -2.1 ps
ECO stage                        1,374 s               905 s
================================ ===================== =====================

Revision A's routed hold misses were mostly scan hops among the egress
FIFO's registers (``fifo_entry[4].word[40]`` into ``fifo_entry[2].word[3]``
at -23.7 ps); the ECO's root balance (66 clock buffers to other flavours)
took them to -8.6 ps and its delay cells to 0.0 ps. Revision B's ECO left
its routing with no fault: the split reset net was not laid again.

Sign-off
--------

========================= =================================== ===================================
item                      revision A (otaru_rse)              revision B (otaru_rse_b)
========================= =================================== ===================================
verdict                   SIGNOFF FAIL: 28 passed; failed:    SIGNOFF FAIL: 29 passed; failed:
                          slack (2,189 s)                     slack (2,321 s)
setup, SS                 +3.5 ps                             +6.3 ps
hold, FF                  -0.6 ps, 1 of 17,130 endpoints      -2.5 ps, 5 of 17,130 endpoints
                          (``eg_ready`` into                  (``eg_ready`` into
                          ``u_egress.eg_index[14]``), func    ``u_egress.skid_valid``; the others
                          and shift                           under 1 ps), func and shift
routing, DRC              passed (0 faults)                   passed (0 faults)
IR drop, VDD / VSS        1.485% / 1.341%                     1.487% / 1.443%
power at the workload     357.4 mW                            355.6 mW
cells, utilization        41,215, 77.23%                      40,698, 79.23%
========================= =================================== ===================================

The project's own checks: scan shift of the slice's chains and of all forty
chains at the top's pins pass in both revisions; the targets pass (SLVT
17.11% and 11.93% in A, 17.67% and 10.87% in B; slice utilization 52.32%
placed and 54.11% routed in A, 54.35% and 55.80% in B; channels up to 11.040
and 11.916 um); the IR sum passes (A 2.029% / 1.919%, B 2.003% / 1.992%);
the four-state simulation and the pin comparison pass. Flat timing fails 2
of 48 lines in A (hold at FF: -0.6 ps in func, -1.8 ps in shift on 2
endpoints, all ``eg_ready``) and 1 of 48 in B (-2.5 ps at FF in func, the
sign-off's misses).

What it decided
---------------

The flow runs from an empty ``build/`` to sign-off in under three hours
with both revisions side by side. Revision B's routing fault is closed by
the fan-out split. The misses left are both ``eg_ready`` hold at FF. The ECO
read revision A's last one at 0.0 ps and swapped nothing, since its swaps
aimed at 0 while sign-off read -0.6 ps: the swaps now aim at the ECO's 4 ps
hold margin (commit 062a3c6). Revision B's ``skid_valid`` has 29.4 ps of
setup room at SS, but its own cells, the tree stage's HB1xp67 and an AND3x1,
are the slowest flavour already, the cells before it feed eg_ready paths
with 5.0 ps of setup slack, and the smallest delay cell needs 26.4 ps of
room against the 19.4 ps that the ECO's rule leaves; it stands in
``signoff/pending``.

A second ``make signoff`` at commit 062a3c6 in a copy of this build ran
only the ECO stages and what follows (every earlier stage up to date by
content). Its revision A ECO swapped cells on the ``eg_ready`` paths to
the 4 ps margin (``_14889_`` to R took ``eg_data[25]`` from 1.5 to 6.1 ps),
and its revision B ECO made 28 hold swaps and left ``skid_valid`` at
-2.9 ps, as expected. It was stopped by hand at 01:09, before its sign-off,
so that make-signoff-04 could run from an empty ``build/`` at that commit.

The layout picture is make-signoff-03.png (revision A's final top).
