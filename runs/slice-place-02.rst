slice-place-02: rse_slice placed with timing met
================================================

``rse_slice`` at full size through ``make slice-place`` on the reworked adder
(RTL of commit 79ffa1b, flow of commit bd6bce6). Timing is at the slow corner
(SS libraries, 5% derates early and late, 10% on the SRAMs, 28 ps setup
uncertainty, ideal clock) with every flip-flop already an SDFH scan cell.

::

    outline: standard cells 3027.7 um2 (scan flops at SDFH size) + memories 5617.9 um2 at 52% over the core
    setup: worst slack 77.2 ps, total negative slack 0.0 ps
    utilization: 52.34% of the core (16631.0 um2): cells 3012.4, taps 73.8, memories 5617.9 um2
    threshold voltage L    7368 cells  33.2%
    threshold voltage R   10795 cells  48.6%
    threshold voltage SL   4052 cells  18.2%

The worst path runs from ``u_tree.level3.large_q[6]`` to
``u_tree.level3.sum[30]``, the second stage of the last adder level, 19 cells
deep, arriving at 809.6 ps against 886.8 ps required. Every other module keeps
158 ps or more. Hold at the slow corner with an ideal clock is +11.7 ps, and
the placed design has no slew, capacitance or fanout violation.

The congestion estimate shows no hot spot. A one-off global route outside
the flow gave no overflow and +44 ps with routed parasitics; it is not part of
the recorded flow.

========== ============= ========== ======== ==========
run        WNS           TNS        SLVT     utilization
========== ============= ========== ======== ==========
place-01   -177.2 ps     -37,789 ps 5.6%     53.89%
place-02   +77.2 ps      0          18.2%    52.34%
========== ============= ========== ======== ==========

Not checked in this run: clock tree, routing, hold at the fast corner,
parasitics from extraction and every check of the sign-off command but its
early constraint checks.

.. image:: slice-place-02.png
