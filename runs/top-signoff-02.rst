top-signoff-02: part of a sign-off run on top-route-04, before any ECO
======================================================================

The layout of top-route-04 (floorplan to clock tree at commit 1c2cdf7, route
stage at 1924b3d) went through the finish stage of commit c0bd028 with its
routed database as the ECO's result, that is with no ECO, into a scratch
folder, and the sign-off command judged the checks that the open classes
name::

    signoff run <configuration naming that folder's 6_final.odb and .gds> -j 6 \
      --only macros,parasitics,corners,slack,clocks,electrical,power,ir

The configuration was signoff/otaru_rse.toml with only its odb and gds paths
changed. It ran from 04:36 to 05:15 on six cores. The verdict lines, shortened
(pending-row texts cut)::

    PASS  power        4 of 4 items passed, 398 s
    FAIL  macros       7 of 8 items passed, 963 s
    PASS  parasitics   3 of 3 items passed, 1028 s
    OPEN  electrical   7 of 13 items passed, 1029 s
            fail slew/func/SS: 2 pins over; worst wire17735/A 0.4467 ns (at most 0.32), wire18203/A 0.4058 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst wire17735/A 0.436 ns (at most 0.32), wire18203/A 0.3884 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst wire17735/A 0.4317 ns (at most 0.32), wire18203/A 0.3798 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst wire17735/A 0.4467 ns (at most 0.32), wire18203/A 0.4058 ns (at most 0.32)
            fail slew/shift/TT: 2 pins over; worst wire17735/A 0.436 ns (at most 0.32), wire18203/A 0.3884 ns (at most 0.32)
            fail slew/shift/FF: 2 pins over; worst wire17735/A 0.4317 ns (at most 0.32), wire18203/A 0.3798 ns (at most 0.32)
    OPEN  slack        23 of 30 items passed, 1030 s
            fail setup/func/SS: -0.021539 ns (at least 0), u_tracker.rd_word[2]$_DFFE_PP_/QN to u_slice_1/rd_word[2]; 7 of 17145 endpoints miss, by 0.06166 ns in all
            fail hold/func/SS: -0.018264 ns (at least 0), eg_ready to u_egress.eg_index[21]$_DFFE_PP_/D; 10 of 17130 endpoints miss, by 0.06086 ns in all
            fail hold/func/TT: -0.023895 ns (at least 0), eg_ready to u_egress.eg_index[20]$_DFFE_PP_/D; 26 of 17130 endpoints miss, by 0.2564 ns in all
            fail hold/func/FF: -0.02726 ns (at least 0), eg_ready to u_egress.eg_index[20]$_DFFE_PP_/D; 35 of 17130 endpoints miss, by 0.4119 ns in all
            fail hold/shift/SS: -0.018264 ns (at least 0), eg_ready to u_egress.eg_index[21]$_DFFE_PP_/D; 10 of 17130 endpoints miss, by 0.06086 ns in all
            fail hold/shift/TT: -0.023895 ns (at least 0), eg_ready to u_egress.eg_index[20]$_DFFE_PP_/D; 26 of 17130 endpoints miss, by 0.2564 ns in all
            fail hold/shift/FF: -0.02726 ns (at least 0), eg_ready to u_egress.eg_index[20]$_DFFE_PP_/D; 35 of 17130 endpoints miss, by 0.4119 ns in all
    PASS  corners      11 of 11 items passed, 1030 s
    FAIL  ir           2 of 3 items passed, 1183 s
            note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9
    FAIL  clocks       16 of 17 items passed, 2592 s
    figures: power_mw=356.15 period_ns=0.943 setup_slack_ns=-0.021539 hold_slack_ns=-0.02726
    SIGNOFF FAIL otaru_rse (not signed off): 3 passed; failed: macros, ir, clocks; open: slack, electrical; not run: lock, d ...

Every check marked FAIL failed only on its pending row, which said that the
check had not yet been judged on this layout: macros, clocks and ir pass here.
The top's static drop is 1.42% on VDD (9.9 mV) and 1.37% on VSS (9.6 mV) from
the run's ir/VDD.log and ir/VSS.log, against the top's 2% share (was 3.59% and
3.56% in top-signoff-01 on the old grid). With slice-signoff-02's report,
``make ir-sum`` (TOP_REPORT pointing at this run's report.json) gives::

    PASS  VDD: slice 0.658% + top 1.419% = 2.077% (at most 3.0%)
    PASS  VSS: slice 0.553% + top 1.371% = 1.924% (at most 3.0%)

What stays open, and why
------------------------

- setup/func/SS: -21.5 ps on seven endpoints, the tracker's rd_word and
  rd_chunk registers into u_slice_1. The route stage's own figure (-26.5 ps,
  worst on eg_ready) had read the constraints before its extraction, so its
  port delays counted from a register picked on estimated wires (u_ingress.
  data_q[1160], 29 ps later than the mean once extracted). Read again after
  the extraction, the flow gives the sign-off command's figures: setup
  -21.5 ps, hold -28.9 ps.
- The routed clock roots spread over 56.5 ps at the slow corner (30.0 ps at
  the fast), against 28.3 ps estimated at the tree stage: the west spine's
  second row came out 25 ps later than the other roots of the top, and the
  slices' taps 13 ps earlier.
- hold at every corner: eg_ready into the egress output registers
  (-27.3 ps at FF, 35 endpoints).
- slew: two pins over 320 ps (446.7 and 405.8 ps at SS), at the far ends of
  two scan-enable branches of about 120 um. The functional case analysis
  holds scan_en constant, so the route stage's repair_design passed over them.

Checks not run here: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, frozen, placement, grid, routing, antenna,
drc, lvs, sdc, constrained, exceptions, rebuilt, levels and record.
