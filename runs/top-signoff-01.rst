top-signoff-01: the first whole sign-off run of the top
=======================================================

``signoff run signoff/otaru_rse.toml -j 6 --record --out
build/signoff/otaru_rse`` on the layout of top-route-03 (flow of commit
741aea2), with the routed slice's views and its sign-off report of
slice-signoff-01, started at 19:58 on six cores and widened to twelve at
20:15; it ended at 21:50. The pending list of the time still held a row for every check of the
top, written before any run, so each check that passed otherwise failed on its
own row ("nothing fails under the pending row ... remove the row"); those
rows are gone since. The lines below are the command's, shortened.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 81 s
    FAIL  structure    6 of 7 items passed, 107 s      (only the stale row)
    FAIL  antenna      0 of 1 items passed, 180 s      (only the stale row; the kit has no antenna rules)
    FAIL  rtl          6 of 7 items passed, 210 s      (only the stale row)
    PASS  coverage     3 of 3 items passed, 281 s
    FAIL  equiv        6 of 7 items passed, 405 s      (only the stale row)
    PASS  bench        16 of 16 items passed, 410 s
    FAIL  gatesim      24 of 25 items passed, 861 s    (only the stale row)
    OPEN  crossings    2 of 3 items passed, 881 s
            fail unlisted/func: 85 crossings with no [[crossing]] entry
    FAIL  grid         7 of 8 items passed, 1021 s     (only the stale row)
    FAIL  placement    4 of 5 items passed, 1160 s     (only the stale row)
    PASS  mutants      2 of 2 items passed, 1376 s
    FAIL  parasitics   3 of 4 items passed, 1609 s     (only the stale row)
    OPEN  electrical   7 of 13 items passed, 1610 s
            fail slew/func/SS: 10 pins over; worst wire14704/A 0.3483 ns (at most 0.32)
    OPEN  slack        22 of 30 items passed, 1613 s
            fail setup/func/SS: -0.13987 ns, u_tracker.rd_chunk[10]$_DFFE_PP_/QN to u_slice_1/rd_chunk[10]; 196 of 17145 endpoints miss, by 7.191 ns in all
            fail output_setup/func/SS: -0.022325 ns, u_slice_0/scan_out[1] to scan_out[1]
            fail hold/func/FF: -0.022424 ns, eg_ready to u_egress.eg_data[62]$_DFFE_PP_/D; 223 of 17130 endpoints miss, by 0.5723 ns in all
    FAIL  corners      11 of 12 items passed, 1613 s   (only the stale row)
    OPEN  macros       6 of 7 items passed, 1686 s
            fail lef/rse_slice: 12 differences from the LEF that the layout was made with
    FAIL  power        4 of 5 items passed, 1736 s     (only the stale row)
    FAIL  lvs          7 of 8 items passed, 1871 s     (only the stale row)

Hold misses the same way in the shift mode, and at SS (2 endpoints, -15.6
ps) and TT (22, -20.4 ps). The static drop on VDD, from the run's own log
``ir/VDD.log``, is 3.59% (worst 25.1 mV at 0.553 W), over the top's 2%
share. The crossings are two kinds, which the configuration now lists: single
signals through two-flip-flop synchronizers (the status bits and the two
halves of the apply handshake), and the shadow registers taken into the
staging registers under that handshake ("qualified").

The macros item: the top's floorplan read the placed slice's abstract
(``build/rse_slice/views``), since the top was laid out before the slice was
routed, and the database keeps that master; the configuration names the
routed slice's LEF (``build/rse_slice/final_views``). The two differ in their
obstructions. The cure is to floorplan the top again from the routed slice's
LEF.

Later lines of the same run::

    OPEN  ir           0 of 2 items passed, 3398 s
            fail drop/VDD: 3.5887 % (at most 2), 25.1 mV at u_slice_7 (256.986, 84.321)
            fail drop/VSS: 3.5629 % (at most 2), 24.9 mV at u_slice_4 (95.85, 211.617)
    OPEN  clocks       14 of 16 items passed, 3481 s
            fail slew/func/TT: 60.704 ps (at most 60), slice_reset[5].reset_n$_DFF_P_/CLK; 1 of 6793 pins over
    PASS  exceptions   3 of 3 items passed, 3481 s
    PASS  constrained  19 of 19 items passed, 3481 s
    PASS  sdc          21 of 21 items passed, 3484 s
    FAIL  routing      5 of 6 items passed, 4114 s     (only the stale row)

A second, partial run on the same layout with the crossings listed and the
pending list cut to what had failed (``signoff run signoff/otaru_rse.toml -j 6
--only crossings,routing,ir,clocks,sdc,constrained,exceptions,levels,goals,faults,record
--out build/signoff/otaru_rse-rest``, commit d71926a) passed crossings but for
the row that the list still held for it, which is gone since::

    FAIL  crossings    5 of 6 items passed, 128 s
            fail pending/*: nothing fails under the pending row otaru_rse:crossings: remove the row

DRC ran on 389 windows of the top's GDS, four at a time, and the run ended at
21:50 with its verdict::

    FAIL  drc          3 of 4 items passed, 6749 s     (only the stale row)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s        (only the stale row)
    figures: bench_elements_per_kcycle=8000 bench_chunk_latency_cycles=17 synth_cells=17059 die_area_um2=1.9281e+05 core_area_um2=1.9009e+05 cell_area_um2=6304.5 wire_length_um=7.3862e+05 power_mw=553.32 period_ns=0.943 setup_slack_ns=-0.13987 hold_slack_ns=-0.022424 timed_endpoints=34776 exceptions=10 excepted_endpoints=356 max_delays_ns=18.943
    SIGNOFF FAIL otaru_rse (not signed off): 11 passed; failed: gatesim, equiv, rtl, structure, placement, grid, routing, antenna, power, drc, lvs, corners, parasitics, record; open: crossings, macros, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

Every check in "failed" failed only on its stale pending row, so the design's
own misses are the six "open" ones: slack, electrical, clocks, macros, ir and
crossings, the last passed since by the partial run. The DRC deck (258 rules)
ran on 389 of the die's 1,944 windows, which the command draws, and its notes
say: "139197 markers lie in 19 rules that stock blocks break too, and are not
judged"; it found nothing else there. The other windows were not checked. ``--record``
wrote the top's figures to ``runs/signoff.csv``. With the top's report,
``make ir-sum`` gives::

    FAIL  VDD: slice 0.666% + top 3.589% = 4.255% (at most 3.0%)
    FAIL  VSS: slice 0.567% + top 3.563% = 4.130% (at most 3.0%)
