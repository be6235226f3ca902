revision-b-top-signoff-01: the sign-off command on revision B's top
===================================================================

``signoff run signoff/otaru_rse_b.toml`` on the layout of
revision-b-top-route-04, started by ``make signoff-steps REVISION=B`` on
cores 8 to 14 (2,803 s, DRC 1,600 s of it). Verdict: SIGNOFF FAIL, 26 checks
passed; failed ``electrical``, ``slack``, ``ir``, ``frozen`` and ``record``.

======================= ====================================================== ===========
check                   figure                                                 limit
======================= ====================================================== ===========
slack, setup            -14.9 ps at SS in ``func``, 1 of 17,145 endpoints,      >= 0
                        ``u_tracker.rd_chunk[8]`` into ``u_slice_1``
slack, hold             -4.0 ps at FF (25 endpoints), -3.1 ps at TT (26),      >= 0
                        -1.1 ps at SS (2), in both modes, ``eg_ready`` into
                        ``u_egress.eg_data``
electrical              one pin over the slew limit at every corner,           320 ps
                        ``wire17229/A`` at 483 ps (SS)
ir                      ``VDD`` 1.58% (11.1 mV); ``VSS`` 19.49% (136 mV at     2%
                        ``clock_feed_220119``, 97.632, 165.780 um)
frozen                  the check ran before revision A's final top existed;
                        run again alone (``--only frozen``) once it did:
                        ``ports`` and ``pin_order`` pass, ``logic`` fails
                        with 6,481 registers whose scan input differs
record                  the first run of this configuration, so no row in
                        ``runs/signoff.csv``; its figures are recorded now
drc                     pass, on 368 of 1,836 windows; 172,616 markers in the
                        20 rules that stock blocks break, not judged
power                   355.3 mW at the workload (estimate)
die area                181,241 um2 (revision A's goal of 192,810 um2 does
                        not apply to it)
======================= ====================================================== ===========

Causes found, with their fixes in the flow (none of them in this layout):

- ``ir``: every node over 20 mV lies on one VSS rail, at y = 165.780 um under
  the second row of slices, which reached no strap over 162 um: the M5 straps
  stopped at the slices' 2 um halo, 28 nm short of a via on that rail. The
  top's straps now stop 1 um round the slices, and the grid stage fails on a
  rail that reaches no strap over 32.4 um (commit ded7cf9; the check stops on
  this grid with the old halo and passes on both revisions' grids with the
  new one).
- ``frozen``: revision B's top stitched its chains by its own placement. It
  now takes revision A's top chains as they are (commit of this record's
  series, flow/chain_order.tcl), as revision A's slice takes revision B's.
- ``make signoff`` now starts revision B's top sign-off only once revision
  A's top is finished.
- ``slack`` and ``electrical``: the far-column paths from the spine and the
  ``eg_ready`` hold paths, as in revision A (top-signoff-04).

The own checks on this layout, by the same make: the slice's scan shift (11
passed), the scan shift through all forty chains at the top's pins (83
passed), and flat timing, target check and IR sum (see the README).
