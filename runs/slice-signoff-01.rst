slice-signoff-01: rse_slice signed off in revision A
=====================================================

``signoff run signoff/rse_slice.toml -j 6 --record`` on the layout of
slice-route-01, with the slice's design file listing all twelve bench runs and
the bench of commit e3cb190. The RTL is that of commit 79ffa1b.

::

    PASS  mutants      2 of 2 items passed, 1280 s
    PASS  gatesim      24 of 24 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  slack        36 of 36 items passed, 627 s
    PASS  clocks       10 of 10 items passed, 1083 s
    PASS  ir           2 of 2 items passed, 1145 s
    SIGNOFF PASS rse_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ============================= =========================
figure                         result                        bar
============================== ============================= =========================
setup slack, SS                +24.8 ps                      >= 0
hold slack, FF                 +2.0 ps                       >= 0
static IR drop                 0.67%                         1% (the slice's share)
clock skew                     81 ps
port-register skew to the mean 31.8 ps (func), 49 ps (shift) 5% of the period or 30 ps
clock slew at typical          39.8 ps                       60 ps
utilization                    55.20%
power at the workload          65.9 mW (estimate: SRAM view)
lines and branches covered     100% and 100%                 90%
mutants caught                 26 of 30, 16 of 20            26 of 30, 14 of 20
DRC and router violations      0 and 0
============================== ============================= =========================

The mutant survivors are listed in the review table where they cannot be
seen at the pins in legal operation (writes that repeat a word already
written, a write enable in read slots, clock enables that load an unused
value). Two others can be reached only by tests the bench does not yet
have: index bit 27 of the random word, which needs a job of more than 65,536
chunks, and one bit of the underflow mask of first-level adder 1, which the
corner sweep does not cover yet.

Paths through the SRAMs rest on their typical-only view with its 10% derate,
so their slack and the power are estimates. The DRC deck ran on 39 of 192
windows, as the command does for a die of this size. The SRAMs have no
layout in the kit and are black boxes in DRC and LVS.

Not run here: the slice inside the top's flat timing, and revision B.
