top-cts-02: feeders for the top's clock roots
=============================================

``make -o top-stitch -o slice-views-final top-cts`` with the clock tree stage
of commit e7c414f but for its last change, the source line of the top's own
slack figures, on the stitched top of top-cts-01 and the routed slice's views.
The figures are the flow's placement-based estimate, setup at the slow corner
and hold at the fast one, read from ``report_checks`` over every path group.

Diagnosis of top-cts-01. A session on its database listed where the loads of
the trunk's branch buffers stood. The roots that the stage had placed 15 to
45 um from the column channel stood in the spine and the east strip::

    LOAD clock_north east_gate_row_1 346.518 252.18 0
    LOAD clock_south clock_delay_5114957 9.018 467.1 0
    LOAD clock_north clock_delay_4414950 8.478 337.23 0

A second session printed the roots before and after ``clock_tree_synthesis``:
the tree builder moves each root to the start of its tree, next to its sinks,
up to 225 um away (``ROOT before east_gate_row_1 220.986 280.354``, ``ROOT
after east_gate_row_1 344.832 252.513``). Each branch buffer so drove up to
340 um of wire, and its far loads saw about 220 ps of wire delay, which is the
same at both corners while the cell delay is a third shorter at the fast one.
Balancing on one number (slow plus 1.40 times fast) left roots early at one
corner and late at the other, and the register nearest the mean at both
corners was 31 ps off at the fast one. top-cts-01's record said the roots
stood along the channel: that was the stage's intent, not what the database
held.

The fix. Before the trees are built, the stage records each root's place by
the trunk. After them, each moved root is fed from that place by a chain of
clock buffers, one every 60 um, along the row channel and then up or down the
spine or the east strip::

    cts: west_clock_row_2 fed over 199.0 um by 4 buffers
    cts: east_gate_row_2 fed over 225.3 um by 4 buffers
    cts: channel_clock_row_1 fed over 46.9 um by 1 buffers

================================= ============== ==============
figure                            top-cts-01     top-cts-02
================================= ============== ==============
root spread after balance, slow   55.7 ps        26.8 ps
root spread after balance, fast   32.1 ps        20.1 ps
register mean latency, slow/fast  721.4/506.5 ps 653.6/431.4 ps
delay buffers                     108            75
setup WNS                         -18.2 ps       +5.8 ps
hold WNS                          -31.4 ps       -38.5 ps
cells                             47,943         45,793
================================= ============== ==============

The worst hold path is still ``eg_ready`` to the egress output registers
(``u_egress.eg_data[62]``): the port reference register is reached at 401.4
ps and the capture register at 464.2 ps at the fast corner, with the 5% derates
on both paths and no reconvergence credit between a port reference and a
register, so the short branch of ``eg_ready`` (an OR2 and an AO21, 37 ps)
needs 76 ps. Hold repair stopped at -38.5 ps because its setup margin on
those endpoints is small (+5.8 ps on ``eg_data[127]``).

Not run here: routing. This run's ``cts_summary.txt`` still gave the first
path group's slack ("slow setup: worst slack 512.5 ps"); the stage as
committed sources the top's own slack figures over every group.

The picture is ``build/otaru_rse/5_2_cts.png`` from ``make -o top-cts
top-picture-cts``, reduced as the others.

.. image:: top-cts-02.png
