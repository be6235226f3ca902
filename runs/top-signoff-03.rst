top-signoff-03: the sign-off command's whole run on the top after the ECO
========================================================================

``signoff run signoff/otaru_rse.toml -j 6 --record --out build/signoff/otaru_rse``
from 07:57 to 09:41 on six cores, on the layout of top-eco-01 (top-route-04
mended by the ECO of commit 510e405 and finished), with the routed slice's
views and sign-off report of slice-signoff-02, at commit 510e405 with the
pending list of commit 2901e8a. The verdict lines, shortened (pending-row
texts cut)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 84 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  structure    6 of 6 items passed, 101 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 239 s
    PASS  crossings    5 of 5 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  bench        16 of 16 items passed, 468 s
    PASS  gatesim      24 of 24 items passed, 796 s
    PASS  placement    4 of 4 items passed, 821 s
    PASS  mutants      2 of 2 items passed, 1289 s
    PASS  lvs          7 of 7 items passed, 1436 s
    PASS  power        4 of 4 items passed, 1762 s
    PASS  grid         7 of 7 items passed, 1947 s
    PASS  parasitics   3 of 3 items passed, 2015 s
    OPEN  electrical   7 of 13 items passed, 2016 s
            fail slew/func/SS: 2 pins over; worst eco_slew_029488/A 0.4636 ns (at most 0.32), eco_slew_129489/A 0.4455 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst eco_slew_029488/A 0.4554 ns (at most 0.32), eco_slew_129489/A 0.4337 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst eco_slew_029488/A 0.4532 ns (at most 0.32), eco_slew_129489/A 0.429 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst eco_slew_029488/A 0.4636 ns (at most 0.32), eco_slew_129489/A 0.4455 ns (at most 0.32)
            fail slew/shift/TT: 2 pins over; worst eco_slew_029488/A 0.4554 ns (at most 0.32), eco_slew_129489/A 0.4337 ns (at most 0.32)
            fail slew/shift/FF: 2 pins over; worst eco_slew_029488/A 0.4532 ns (at most 0.32), eco_slew_129489/A 0.429 ns (at most 0.32)
    PASS  corners      11 of 11 items passed, 2017 s
    OPEN  slack        27 of 30 items passed, 2018 s
            fail setup/func/SS: -0.024661 ns (at least 0), eg_ready to u_egress.eg_data[36]$_DFFE_PP_/D; 43 of 17145 endpoints miss, by 0.3813 ns in all
            fail hold/func/FF: -0.003793 ns (at least 0), eg_ready to u_egress.eg_index[31]$_DFFE_PP_/D; 2 of 17130 endpoints miss, by 0.005808 ns in all
            fail hold/shift/FF: -0.003793 ns (at least 0), eg_ready to u_egress.eg_index[31]$_DFFE_PP_/D; 2 of 17130 endpoints miss, by 0.005808 ns in all
    PASS  macros       7 of 7 items passed, 2136 s
    PASS  exceptions   3 of 3 items passed, 3513 s
    PASS  clocks       16 of 16 items passed, 3513 s
    PASS  constrained  19 of 19 items passed, 3513 s
    PASS  sdc          21 of 21 items passed, 3522 s
    PASS  ir           2 of 2 items passed, 3615 s
    PASS  routing      5 of 5 items passed, 4052 s
    PASS  drc          3 of 3 items passed, 6150 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
            note: 180603 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_elements_per_kcycle=8000 bench_chunk_latency_cycles=17 synth_cells=17059 die_area_um2=1.9281e+05 core_area_um2=1.9009e+05 cell_area_um2=6136.5 wire_length_
    SIGNOFF OPEN otaru_rse (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is SIGNOFF OPEN: the two checks that fail stand in the pending
list. Against top-signoff-01, ``macros``, ``clocks`` and ``ir`` now pass,
and ``slack`` went from -139.9 ps (196 endpoints) and -22.4 ps (223) to
-24.7 ps (43) and -3.8 ps (2).

- setup/func/SS -24.7 ps and hold/FF -3.8 ps, all eg_ready into the egress
  output registers: a delay cell of the ECO on the enable branch (see
  top-eco-01).
- slew 463.6 and 445.5 ps at SS on the inputs of the ECO's two slew buffers,
  which were legalised next to their loads; the scan-enable wires run 277 um
  on M2 and M3 round slice 2.
- The static drop is 1.44% on VDD (10.1 mV) and 1.38% on VSS (9.7 mV), from
  ir/VDD.log and ir/VSS.log; ``make ir-sum`` with slice-signoff-02 gives
  2.102% and 1.935% against 3%.
- Power 356.2 mW at the workload, each slice counted with its own run's
  41.44 mW.
- DRC ran on 389 of the die's 1,944 windows, which the command draws, and
  found nothing beyond the 20 rules that stock blocks break; the other
  windows were not checked.

``--record`` wrote the figures to runs/signoff.csv. The project's own checks
on this layout: ``make scan-shift-top`` 83 passed, 0 failed (all forty
chains shifted from the top's pins); ``make check-targets`` passed (top
SLVT 10.13%, channels 8.928 to 11.040 um); ``make ir-sum`` passed; ``make
flat-timing`` 40 passed and 8 failed (func SS setup -133.0 ps into u_slice_1,
func FF hold -15.7 ps, shift hold -41.7 ps at SS and -31.5 ps at FF).
