slice-route-01: rse_slice to GDS and its first sign-off run
===========================================================

``rse_slice`` from the placed database of slice-place-02 through scan
stitching, clock tree, routing and finishing (``make slice-finish`` and
``make slice-views-final``), then ``signoff run signoff/rse_slice.toml`` in
full. RTL of commit 79ffa1b, bench of commit 04b5794.

Stages
------

=================== ============== ============== ============ ==============
stage               setup at SS    hold at FF     cells        utilization
=================== ============== ============== ============ ==============
placed              +77.2 ps       not timed      22,215       52.34%
stitched            +43.2 ps       -10.4 ps ideal 21,869       52.25%
tree, before repair +15.5 ps       -39.4 ps                    
tree, after repair  +18.2 ps       +2.5 ps        27,471       55.09%
global route        +123.4 ps      -40.0 ps                    
after repair        +8.1 ps        +2.5 ps                     
extracted           +24.8 ps       -5.8 ps        27,733       55.20%
sign-off            +24.8 ps       +2.0 ps        27,733       55.20%
=================== ============== ============== ============ ==============

The four scan chains hold 704 flip-flops each, stitched by location in
balanced quadrants. Global routing had no overflow and detailed routing
ended with no violation after six iterations (7,048, 789, 507, 8, 8, 0), about
50 minutes on 6 threads. No antenna violation was found before or after
detailed routing. The flow's own extraction read hold at -5.8 ps on three
paths, and the sign-off command's read +2.0 ps.

Hold repair added about 5,200 buffers, mostly on the SRAM inputs (50 ps hold
at every corner), on slice inputs whose minimum input delay is 0 ps, and on
scan paths. They took utilization from 52.3% to 55.2%.

Sign-off
--------

26 checks passed, two failed::

    FAIL  mutants      all: 56.667 % (at least 85), 17 of 30 caught
    ERROR record       run: runs/signoff.csv has no row for rse_slice

    figures: setup_slack_ns=0.024813 hold_slack_ns=0.001955 ir_drop_pct=0.666
      clock_skew_ns=0.081 port_skew_ns=0.049 clock_slew_ps=39.8 power_mw=65.9
      drc_violations=0 router_violations=0 lines_percent=94.0 branches_percent=90.0

The mutant check ran the slice's bench with the workload run alone, because
the slice's design file listed only that run. The file now lists all twelve
runs, as the top's does, where the same bench catches 29 of 30 and 17 of 20.
The record check needs a run with ``--record``.

Not judged here: the slice in the top's flat timing, and revision B.

.. image:: slice-route-01.png
