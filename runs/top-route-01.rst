top-route-01: routing the top in revision A
===========================================

``make -o top-cts top-route`` on the clock tree of top-cts-01, signals on M2
to M7, six threads. Three attempts ran on the same database. None reached a
routed database before this record was written: the third was in detailed
routing when the work stopped, so the top has no GDS yet.

Global routing converged without overflow after twelve extra iterations, with
little use of the upper layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1452885        343078           23.61%             0 /  0 /  0
    M4             1396974        218456           15.64%             0 /  0 /  0
    M6              909968         61351            6.74%             0 /  0 /  0
    M7              838513         20687            2.47%             0 /  0 /  0
    Total          7829228       1306959           16.69%             0 /  0 /  0

Repair on the global-route parasitics buffered 49 nets for slew and left
setup short on the slices' scan outputs::

    final |      40 |     555 |       41 |     24 |     9 |    +0.0% | -211.086 |      -50.5 |    -4903.8 |    167 | scan_out[5]

================================ ================ =================================
attempt                          reached          ended by
================================ ================ =================================
1 hold repair after global route hold repair      stopped by hand after 37 minutes
                                                  on 2,857 endpoints (worst -53.6 ps)
2 hold repair left out           antenna check    DRT-0509: detailed_route no longer
                                                  takes -bottom_routing_layer
3 flag removed                   detailed routing the stop of the work, in the second
                                                  pass of detailed routing
================================ ================ =================================

The first pass of detailed routing of the third attempt took 40.5 minutes on
six threads and left 13,741 violations, against 789 after the slice's second
pass::

    [INFO DRT-0199]   Number of violations = 13741.
    [INFO DRT-0267] cpu time = 03:53:06, elapsed time = 00:40:33, memory = 13071.12 (MB), peak = 14489.57 (MB)

Their kinds and places were not read before the stop.

The placement estimate had put the north row's ``scan_out`` paths at -45.9 ps
against a 200 ps budget (top-cts-01), and the budget was then cut to 100 ps.
On global-route parasitics they miss by 211 ps, so the wire from the north
row to the south pins is slower than the estimate by about 270 ps. Its route
and buffering were not examined before the stop. The antenna check before
detailed routing found no net over the rules.

Not run: detailed routing to its end, fill, GDS, the flow's extraction, the
hand-off views of the top, flat timing, the scan shift simulation on the final
netlist and the top's sign-off run.
