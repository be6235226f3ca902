revision-b-slice-signoff-01: revision B's slice, every check but frozen
=======================================================================

``signoff run signoff/rse_slice_b.toml -j 6 --record --out build/signoff/rse_slice_b``
on the layout of revision-b-slice-route-02, at commit 81185a3 with the
configuration of that commit, on six cores from 08:51; it took about 20
minutes. The verdict lines, shortened::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 93 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  placement    4 of 4 items passed, 129 s
    PASS  crossings    4 of 4 items passed, 141 s
    FAIL  frozen       1 of 3 items passed, 152 s
            fail logic: 2615 changes: lane[0].u_write.data_q[0] (its cell or an input differs), lane[0].u_write.data_q[10] (its cell or an input differs), lane[0].u_write.dat
            fail pin_order: 1 changes: in_valid[0] (was left edge after in_pos[8], is top edge after the corner)
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  grid         7 of 7 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 254 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  macros       7 of 7 items passed, 527 s
    PASS  coverage     3 of 3 items passed, 596 s
    PASS  bench        15 of 15 items passed, 679 s
    PASS  electrical   13 of 13 items passed, 880 s
    PASS  parasitics   3 of 3 items passed, 882 s
    PASS  slack        36 of 36 items passed, 884 s
    PASS  corners      11 of 11 items passed, 884 s
    PASS  power        3 of 3 items passed, 885 s
    PASS  rtl          6 of 6 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1175 s
    PASS  exceptions   3 of 3 items passed, 1212 s
    PASS  clocks       10 of 10 items passed, 1212 s
    PASS  constrained  19 of 19 items passed, 1213 s
    PASS  sdc          20 of 20 items passed, 1213 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_elements_per_kcycle=8000 bench_chunk_latency_cycles=17 synth_cells=22223 die_area_um2=16874 core_area_um2=15991 cell_area_um2=3224.2 wire_length_um=1.3036e
    SIGNOFF FAIL rse_slice_b (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but ``frozen``, whose start is revision A's routed slice
(slice-route-02):

- logic: 2,615 registers whose cell or an input differs. They are the scan
  flip-flops whose scan input comes from another register than in revision
  A's slice: each layout stitches its chains by its own placement and, since
  commit 81185a3, reorders them by its own tree, while revision A's slice
  was stitched by its placement alone. The functional logic is the same:
  ``equiv`` and ``rtl`` pass with scan_en at 0. Holding the logic would take
  revision A's chain order into revision B's layout.
- pin_order: ``in_valid[0]``, the last pin of the left edge in revision A,
  lies on the top edge past the corner in revision B's core, which is two
  height steps lower. The slice's pin placement for revision B is to keep
  it on the left edge.

Setup +20.7 ps at SS and hold +5.6 ps at FF (the command's figures), 41.3 mW
at the workload. The DRC deck ran on 39 of the die's 192 windows and found
nothing beyond the 15 rules that stock blocks break. ``--record`` wrote the
figures to runs/signoff.csv. The row rse_slice_b:frozen in the pending list
was written after this run.
