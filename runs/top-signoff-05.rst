top-signoff-05 and revision-b-top-signoff-02: both tops of top-route-08
=======================================================================

``signoff run signoff/otaru_rse.toml --record`` and ``signoff run
signoff/otaru_rse_b.toml --record``, each inside ``make signoff`` (started
again at commit d43d24a, 21:41), on the layouts of top-route-08 and
revision-b-top-route-07. Revision A on cores 0 to 7 (2,455 s), revision B
on cores 8 to 14.

Revision A: ``SIGNOFF FAIL otaru_rse (not signed off): 26 passed; failed:
routing; open: slack, electrical``.

======================= ================================================ ==================
item                    this run                                         top-signoff-04
======================= ================================================ ==================
setup, SS               +4.0 ps                                          -10.2 ps
hold, FF                -3.2 ps, 4 of 17,130 endpoints (the scan path    -13.9 ps, 34
                        ``expected[26]`` to ``expected[27]`` in the
                        ingress; ``eg_ready`` -0.5, -0.2 and -0.1 ps)
slew                    4 pins over 320 ps, worst 454.1 ps at SS         6 pins, 503.7 ps
                        (``wire27080/A``)
routing                 6 M6 spacing faults at the west slices' east     passed
                        edge (x = 170.981 um)
DRC                     passed                                           passed
IR drop, VDD / VSS      1.47% / 1.45%                                    1.51% / 1.64%
power                   357.0 mW                                         356.7 mW
cell area               6,224.6 um2                                      6,185.3 um2
wire length             754,020 um                                       705,610 um
======================= ================================================ ==================

The six routing faults are those that the route stage's detailed router
left (top-route-08); the ECO now routes such nets again (commit d1c683d),
not yet run. The hold miss of -3.2 ps is the scan path whose delay cell the
ECO took back after six routing rounds.
