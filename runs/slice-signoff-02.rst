slice-signoff-02: rse_slice signed off with the corrected SRAM power
====================================================================

``signoff run signoff/rse_slice.toml -j 6 --record`` on the layout of
slice-route-02, with the locked limits of RTL freeze: the die-area goal of
17,523 um2 and 0.5 mW added to each SRAM's Liberty power, which brings each
SRAM to the 3.5 mW of the specification (the earlier limits added 3.5 mW on
top of the Liberty's 3.0 mW). It took 25 minutes.

::

    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ================= =================
figure                         slice-signoff-01  slice-signoff-02
============================== ================= =================
setup slack, SS                +24.8 ps          +25.4 ps
hold slack, FF                 +2.0 ps           +9.2 ps
static IR drop                 0.67%             0.66%
power at the workload          65.9 mW           41.4 mW (estimate: SRAM view)
SRAM power in it               52.0 mW           28.0 mW
utilization                    55.20%            54.37%
die area                       17,522.6 um2      17,522.6 um2 (goal 17,523)
clock slew at typical          39.8 ps           39.9 ps
mutants caught                 84% (42 of 50)    86.7%
============================== ================= =================

The drop is 4.6 mV at 41.4 mW; it moved little, because the slice's own grid
carries most of it near the SRAMs. Paths through the SRAMs rest on their
typical-only view, so their slack and the power are estimates. The DRC deck
ran on the windows that the command draws for a die of this size.
