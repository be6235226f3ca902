make-signoff-05: both revisions from an empty build/ at 6c51ca9, release 1.0
============================================================================

``make signoff`` in a fresh clone with an empty ``build/``, started at
06:01 on 2026-12-28 at commit 6c51ca9: revision A on cores 0 to 7 (route
threads 8), revision B on cores 8 to 14 (route threads 7), every other stage
on six threads. The flow changes since make-signoff-04:

- the top's ECO puts SLVT delay cells (HB1xp67 to HB4xp67), judged at 1.9
  times their fast delay in setup room (RVT cells and 2.2 before), and
  mends hold at SS in ``func`` too;
- its routing rounds count three rounds that find the same violations as
  stalled, and a new cell is taken back after the rounds only where a
  violation lies within 10 um of it (make-signoff-04 took back the slew
  buffer before ``u_slice_5/in_pos[15]``, 40 um from the faults, and
  sign-off read that slice input at 201 ps against its 120 ps limit);
- the scan stitching at both levels removes the tie nets it frees in the
  order of their names, not of their addresses, so that its database
  repeats (see the README's known weaknesses).

A first start of the same make at 2e762db (without the stitching change) was
stopped by hand six minutes in, during the slices' tree stage, to take the
stitching change in.

The make ran to its end at 08:53:48 (2 h 53 min) without a stage run by
hand, but revision B's top's sign-off in it was killed by the kernel's
out-of-memory killer 988 s in (the sign-off's Python process at 10.8 GB),
when two ``--release`` runs of the slices had been started by hand beside it
and revision A's sign-off; the make therefore listed ``otaru_rse_b`` and
``ir-sum_b`` (which reads that sign-off's report) as failed. The same
sign-off command, ``taskset -c 8-14 signoff run signoff/otaru_rse_b.toml
--out build/signoff/otaru_rse_b --record``, was run again by hand on the same
layout from 08:48 to 09:37, and ``make ir-sum REVISION=B`` after it. The
killed run had read the same slack figures (hold -9.3 ps on 19 endpoints)
before it was killed.

Slices
------

========================= ======================= =======================
figure                    rse_slice               rse_slice_b
========================= ======================= =======================
detailed route            1,142 s                 1,097 s
cells, utilization        24,453, 54.11%          23,701, 55.80%
setup at SS (sign-off)    +24.9 ps                +33.6 ps
hold at FF (sign-off)     +10.5 ps                +10.2 ps
power at the workload     41.50 mW                41.32 mW
sign-off                  SIGNOFF PASS, 479 s     SIGNOFF PASS, 559 s
``--release``             SIGNOFF PASS, 29 passed SIGNOFF PASS, 30 passed
========================= ======================= =======================

The ``--release`` runs (``signoff run signoff/rse_slice.toml --release``
and the same for ``rse_slice_b``, each with an ``--out`` of its own, at the
lowest priority beside the tops' sign-offs): ``SIGNOFF PASS rse_slice: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and
``SIGNOFF PASS rse_slice_b: 30 passed; not applicable: antenna, rebuilt,
levels, faults``.

Tops
----

================================ ===================== =====================
figure (flow's own)              revision A            revision B
================================ ===================== =====================
placement, setup                 -71.8 ps              -115.7 ps
tree stage, delay cells          50, 4 endpoints left  43, none left
global route, setup / hold       -85.4 / -1.5 ps       -86.4 / +1.6 ps
nets over 100 loads split        0                     1
after repair, setup / hold       +0.2 / -6.6 ps        -13.5 / -6.4 ps
detailed route                   0 violations          0 violations
routed and extracted, setup      -28.6 ps              -46.7 ps
routed and extracted, hold       -26.8 ps (TNS -268)   -31.8 ps (TNS -647)
route stage                      3,126 s               3,940 s
ECO delay cells, func / shift    16 / 15               19 / 11
ECO: routing rounds (passes)     3, 3, 1               4, 2, 1
ECO result, setup / hold         +5.3 / +1.7 ps        +3.2 / -7.6 ps
ECO result, hold TNS             0                     -38.6 ps
ECO stage                        1,302 s               1,383 s
================================ ===================== =====================

No routing round found the same violations three times, so the stall rule
did not act; revision B's ECO took 23 minutes against 91 in
make-signoff-04 because its rounds mended their faults in four, two and one
rounds. Revision B's ECO left 14 endpoints in ``func`` where no delay cell
fitted, all ``eg_ready`` into the egress registers; its third pass put one
buffer before the missing loads of one net.

Sign-off
--------

========================= =================================== ===================================
item                      revision A (otaru_rse)              revision B (otaru_rse_b)
========================= =================================== ===================================
verdict                   SIGNOFF PASS, 29 passed (2,529 s)   SIGNOFF OPEN (not signed off), 29
                                                              passed; open: slack (2,299 s, run
                                                              again by hand)
``--release``             SIGNOFF PASS, 30 passed             see below
setup, SS                 +3.9 ps                             +3.3 ps
hold, FF                  +1.7 ps                             -9.3 ps in func and shift, 19 of
                                                              17,130 endpoints, TNS -67.3 ps,
                                                              all ``eg_ready`` into the egress
                                                              registers (``eg_index[3]`` the
                                                              worst); met at SS and TT
routing, DRC              passed (DRC on 389 of 1,944         passed (DRC on 368 of 1,836
                          windows)                            windows)
electrical                passed                              passed
IR drop, VDD / VSS        1.380% / 1.213%                     1.392% / 1.465%
power at the workload     356.9 mW                            355.5 mW
cells, utilization        40,892, 77.20%                      40,625, 79.24%
========================= =================================== ===================================

``signoff run signoff/otaru_rse.toml --release`` on revision A's layout,
with an ``--out`` of its own on cores 0 to 7: ``SIGNOFF PASS otaru_rse: 30
passed; not applicable: frozen, antenna, rebuilt, faults``. The release run
on revision B's top, the same way on cores 8 to 14 after its sign-off:
``SIGNOFF FAIL otaru_rse_b (not signed off): 30 passed; failed: slack;
not applicable: antenna, rebuilt, faults``; a release run does not take the
pending row, so the hold miss fails it.

Own checks
----------

======================== ================================= =================================
check                    revision A                        revision B
======================== ================================= =================================
scan shift, slice        passed                            passed
scan shift, top (40      passed                            passed
chains)
flat timing              46 of 48 lines: func setup -7.4   46 of 48 lines: func hold -9.3 ps
                         ps at SS, ``scan_out[5]`` from    on 19 endpoints (sign-off's
                         ``u_slice_1``'s                   miss), shift hold -3.1 ps on 3
                         ``lane[0].u_write.pos_q[2]``      endpoints
                         (the only miss)
targets                  passed: SLVT 17.11% / 10.77%,     passed: SLVT 17.67% / 10.85%,
                         utilization 52.32% placed and     utilization 54.35% placed and
                         54.11% routed, channels up to     55.80% routed, channels up to
                         11.040 um                         11.916 um
IR sum, VDD / VSS        1.925% / 1.792%                   1.908% / 2.014%
four-state reset         passed (8 checks, on the RTL)     the same RTL check
pin comparison           passed (7 checks): 2,320 west     (the same check, on both
                         and 163 east at A's position and  layouts)
                         layer, 156 south in order, none
                         north
======================== ================================= =================================

Revision A's flat-timing miss is a ``func`` path from a slice's last scan
register through the top's scan route (eight BUFx12f buffers) to the
``scan_out[5]`` port, whose ``func`` output delay is the 100 ps scan
budget: sign-off, which times the slice by its Liberty view, met it, and
flat timing, which times the slice's own clock tree and cells, reads the
slice's clock-to-output path 7.4 ps longer. In make-signoff-04 flat timing
passed all 48 lines on revision A's layout of that run.

Revision B's top misses hold on ``eg_ready`` again; this is the third
well-founded attempt at it in a whole run (make-signoff-03: -2.5 ps,
make-signoff-04: -13.2 ps, here -9.3 ps). Revision B's layout of
make-signoff-04, probed after that run: 110 endpoints missed hold after the
ECO's first pass, and on 105 of them no pin of the missing path had the
setup room at SS that a delay cell covering the miss needs (1.9 times the
delay plus 10 ps), so the window is closed at the egress registers before
any cell goes in. The picture of revision B's top is
make-signoff-05-b.png.

.. image:: make-signoff-05.png
