release-01: ``signoff run --release`` on each configuration
================================================================

The release bars of the sign-off command, with nothing allowed open, on the
layouts of this session's ``make signoff`` (commit 63c8ca6 and the flow
at it). Each run on two cores, in a folder of its own.

rse_slice (``signoff run signoff/rse_slice.toml --release -j 2``, 25 min,
the slice layout that the make signoff of top-route-06 routed at commit
a5cc093):

    SIGNOFF PASS rse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

rse_slice_b (``signoff run signoff/rse_slice_b.toml --release -j 2``,
revision B's slice layout from the same make):

    SIGNOFF PASS rse_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed every check that applies, record included (the figures that
``make signoff``'s runs had written just before): setup +28.9 ps and
+27.0 ps at SS, hold +10.9 ps and +10.6 ps at FF.
