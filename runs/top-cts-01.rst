top-cts-01: the top's clock tree in revision A
==============================================

``make top-cts`` with the flow of commit 58425ad: the placed top
(``build/otaru_rse/5_place.odb``, setup +50.0 ps with an ideal clock after
the scan budget change), its eight chains stitched, and the clock built with
the routed slice's views (``build/rse_slice/final_views``, slice-route-01)
loaded one Liberty a corner. Figures are from the flow's placement-based
estimate of the wires, slow corner for setup and fast for hold. The stage took
four attempts, and each one changed the design of the tree.

==================================== ========= ========= ============ =========
attempt                              setup WNS hold WNS  spread slow  buffers
                                                         / fast       added
==================================== ========= ========= ============ =========
1 stock tree, slice trunk balanced   -426 ps   -96.2 ps  not measured stopped at
                                                                      7,573
2 a clock per root, roots by row     -609 ps   not run   309.7 ps     116
3 roots by region, gates apart       -45.9 ps  -37.2 ps  21.6 / 59.2  101
4 roots spread, two-corner balance   -18.2 ps  -31.4 ps  55.7 / 32.1  108
==================================== ========= ========= ============ =========

Attempt 1 left the top's registers to the stock tree and fed the slices from
a hand-built trunk. The stock tree reached the registers at 586 ps at the
slow corner through up to 14 buffer levels, with the ingress registers spread
from 330 to 437 ps at the fast corner. Every ingress register later than the
reference took hold buffers, and repair stopped at its buffer limit (RSZ-0060).
Setup failed on ``scan_in[39]``, because chain 39 is a ``reg_clk`` chain and the
SDC timed its pins on ``core_clk``. The SDC now times chain 39's pins on
``reg_clk``.

Attempt 2 gave each row two roots, spine and east strip, fed from the trunk,
and built a tree under each root as a clock of its own. The tree builder split
roots whose sinks included clock gates or lay far apart and left the clone
without a tree::

    1075  667.4  773.8  478.3  752.2 ^ clone_1_west_clock_row_2/Y (BUFx12_ASAP7_75t_L)

Attempt 3 gave the channels and the clock gates roots of their own, and every
root got a tree. The delay buffers that balance the roots were placed where
their root stood, at the crossing of the column channel and the row channel,
and legalization scattered them, so that one of them drove 150 um of wire.
Wire delay is the same at both corners, which left the fast corner's spread at
59.2 ps. The port reference at the fast corner sat 62 ps from the mean, and
the egress output registers missed hold by 66 ps. ``scan_out`` of the north
row missed setup by 45.9 ps: 600 ps inside the slice and 364 ps of wire to
the south pins against the 200 ps budget of the time. The func budget of the
scan pins is now a tenth of the period.

Attempt 4, the stage as committed, spreads the roots along the channel under
their row with their delay buffers stacked beside them, and balances each
root on its slow latency plus its fast latency scaled by the mean ratio of the
two. The mean register arrival is 721.4 ps at slow and 506.5 ps at fast::

    balance after, slow: spread 55.7 ps
    balance after, fast: spread 32.1 ps
    balance: 108 delay buffers, 41.2 ps each, slow plus 1.40 times fast
    before repair, fast hold: worst slack -74.8 ps, total negative slack -189880.6 ps
    [INFO RSZ-0046] Found 5592 endpoints with hold violations.

After repair 2,559 endpoints still miss hold, all of them egress output
registers behind ``eg_ready`` (worst -31.4 ps), whose setup also misses by up
to 18.2 ps. Repair inserts no hold buffer at an endpoint that misses setup.
The east strip's roots are 35 ps earlier than the slices at slow and 15 ps
later at fast. The remaining cause is the length of the tree: 721 ps of
latency, of which about 550 ps is not shared between the port reference and
the egress registers, costs about 55 ps of the 5% derates on each path.

Not checked here: the flow's ``cts_summary.txt`` lines "slow setup: worst
slack 512.5 ps" give the first path group only (a ``set_max_delay`` group);
the figures above are from ``report_checks`` over every group.

The picture is ``build/otaru_rse/5_2_cts.png`` from ``make -o top-cts
top-picture-cts``, reduced as the others: the power grid, the slices, and the
top's cells in the spine, the east strip, the south strip and the channels.

.. image:: top-cts-01.png
