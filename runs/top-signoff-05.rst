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

Revision B (2,650 s): ``SIGNOFF FAIL otaru_rse_b (not signed off): 26
passed; failed: frozen, ir; open: slack, electrical``.

The two failures were pending rows that nothing failed under any more: the
frozen logic now holds (revision B's top takes revision A's top chains) and
the IR drop is 1.36% on VDD and 1.27% on VSS (was 19.49% on VSS in
revision-b-top-signoff-01). With both rows removed, ``signoff run
signoff/otaru_rse_b.toml --only frozen,ir`` passed both (SIGNOFF PARTIAL, 2
passed); the whole run was not repeated.

======================= ================================================ ==========================
item                    this run                                         revision-b-top-signoff-01
======================= ================================================ ==========================
setup, SS               +5.0 ps                                          -14.9 ps
hold                    -10.5 ps at FF, 56 endpoints (``ig_valid[7]``,   -4.0 ps, 25
                        ``eg_ready``); -3.6 ps at SS, 1 (scan_in[38])
slew                    2 pins, worst 458.0 ps (``wire26505/A``)         1 pin, 483 ps
routing, DRC            passed, passed                                   passed, passed
IR drop, VDD / VSS      1.36% / 1.27%                                    1.58% / 19.49%
frozen logic            holds                                            6,481 registers differed
power                   355.6 mW                                         355.3 mW
cell area               6,161.1 um2                                      6,151.1 um2
======================= ================================================ ==========================

Own checks on revision A's layouts, in the same ``make signoff``: scan
shift of the slice's chains passed (45 s), of all forty chains at the top's
pins passed (300 s), the target check passed (SLVT 17.11% in the slice and
11.11% in the top, slice utilization 52.32% placed, channels 8.928 to 11.040
um), the IR sum passed (VDD 0.545% + 1.474% = 2.020%, VSS 0.579% + 1.450% =
2.029%), and flat timing failed with 43 of 48 lines passed: setup is met in
every mode and corner (+1.3 ps at SS in func, out of ``u_slice_1`` to
``scan_out[5]``); hold misses are ``scan_in[28]`` into ``u_slice_7``'s scan
input (-9.2 ps at FF in func, -5.4 ps in shift), the ingress scan path of
-3.2 ps, and ``scan_en`` into the top's own scan-enable pins in shift (-44.1
ps at SS, -52.0 ps at FF), which the sign-off's shift mode, holding
``scan_en`` at 1, does not time.
