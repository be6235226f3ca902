release-02: ``signoff run --release`` on the slices of make-signoff-01
=======================================================================

The release bars of the sign-off command, with nothing allowed open, on the
slice layouts of make-signoff-01, after that run's ``--record`` runs had
written their figures. Each run on two threads (``-j 2``, cores 10 to 13),
in a folder of its own, beside the tops' route stages.

rse_slice (``signoff run signoff/rse_slice.toml --release -j 2``)::

    SIGNOFF PASS rse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

rse_slice_b (``signoff run signoff/rse_slice_b.toml --release -j 2``)::

    SIGNOFF PASS rse_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed every check that applies, record included: setup +24.0 ps and
+34.7 ps at SS, hold +10.7 ps and +10.4 ps at FF. The tops' ``--release``
runs were not made: their open items (signoff/pending) fail them by
definition.
