top-signoff-04: the sign-off command on revision A's top
========================================================

``signoff run signoff/otaru_rse.toml`` on the layout of top-route-05, started
by ``make signoff-steps`` on cores 0 to 7 (about 40 minutes, DRC 2,415 s
into the run). Verdict: SIGNOFF OPEN, 28 checks passed, ``slack`` and
``electrical`` open under their pending rows; ``frozen``, ``antenna``,
``rebuilt`` and ``faults`` not applicable. The ``record`` check passed against
the figures of top-signoff-03, and this run's figures are recorded since.

======================= ================================================ ================== ===========
check                   figure                                           top-signoff-03     limit
======================= ================================================ ================== ===========
setup, SS               -10.2 ps, 2 of 17,145 endpoints, the tracker's    -24.7 ps, 43       >= 0
                        ``key[16]`` into ``u_slice_1/cfg_key[16]``        (``eg_ready``)
hold, FF                -13.9 ps, 34 endpoints, ``eg_ready`` into        -3.8 ps, 2         >= 0
                        ``u_egress.eg_index[20]`` and ``eg_data``
hold, TT                -4.6 ps, 1 endpoint                                                  >= 0
slew                    6 pins over at SS (worst 503.7 ps at             2 pins, 463.6 ps   320 ps
                        ``wire19365/A``), 5 at TT and FF
IR drop                 ``VDD`` 1.51%, ``VSS`` 1.64%                      1.44%, 1.38%       2%
clock skew / pin slew   76.0 ps / 32.3 ps
power at the workload   356.7 mW (estimate)                              356.2 mW
die area                192,809 um2                                      192,809 um2        192,810 um2
drc                     pass on 389 of 1,944 windows; 181,806 markers
                        in 19 rules that stock blocks break, not judged
======================= ================================================ ================== ===========

``macros``, ``clocks``, ``levels`` (the slice's sign-off, slice-signoff-04),
``lvs``, ``equiv``, ``gatesim``, ``crossings``, ``placement``, ``routing`` and
``mutants`` pass. The setup miss moved from ``eg_ready`` (mended by the ECO's
net-room rule) to the far-column paths, where flat timing shows the slice
model's input slew as the cause (-84.4 ps, README); the hold miss grew,
because the ECO now keeps delay cells off nets with little setup room.

The own checks on this layout (``make scan-shift``, ``scan-shift-top``,
``flat-timing``, ``check-targets``, ``ir-sum``), by the same make and by hand
beside it: the slice's scan shift 11 passed, all forty chains 83 passed,
targets pass (SLVT 17.11% and 11.15%, channels 8.928 to 11.040 um, slice
54.11% routed), flat timing 40 of 48 lines; the IR sum is in the README.
