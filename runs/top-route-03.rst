top-route-03: the top routed with its scan paths laid along the column channel
==============================================================================

``make -o top-stitch -o slice-views-final -o top-cts top-route`` with the
route stage of commit 5968f7d on the clock tree of top-cts-02, six threads.

Diagnosis. The route guides of top-route-01 showed each scan net of the north
rows led around the slices, never over them on M7, which is the only layer
free there: from ``u_slice_1/scan_out[2]`` 71 um east in the row channel, 120
um down the east strip on M3 and 65 um back west on M2, where the way straight
down is 130 um::

    261630 399570 333450 400140 M4
    332880 279870 333450 400140 M3
    267900 279870 333450 280440 M2

Over all the guides, no M7 segment of more than 20 um lay over a slice. Each
such segment loaded its buffer with 42 fF, and the slice's output saw 48 fF
and a 310 ps slew. Three other global routes of top-cts-01's database were
tried, each in a session of its own, and judged on the scan paths before repair:

============================================ ===================================
global route                                 worst scan_out slack before repair
============================================ ===================================
as committed (M2 to M7, adjustment 0.25)     -554.4 ps (scan_out[5])
no adjustment on M6 and M7                   -548.1 ps (scan_out[5])
resistance-aware, 10% critical nets          -197.2 ps (scan_out[6]), 7 min 50 s
the CUGR router (``-use_cugr``)              33,361 overflow
============================================ ===================================

The adjustment was not the cause. Resistance-aware routing helped and took
twice as long; its routes were not read. The fix taken: before global routing, every slice scan path over
200 um is laid along a fixed way (in the row channel under its slice to the
column channel, down it, and along the south edge to its pin's buffer), with
a buffer every 70 um in place of the repair's::

    route: u_slice_0/scan_in[1] to its pin over 569.6 um, 8 buffers in place of 2
    scan paths: 47 buffered along the column channel with 268 buffers

Tried on top-cts-02's database before this run, the global-route setup slack
before repair went from -392.0 ps (``scan_out[5]``) to -79.0 ps (a slice's
``cfg_key`` input), with no scan path among the misses.

Global routing had no overflow, and repair met setup at the global-route
estimate::

    M7              838513         19834            2.37%             0 /  0 /  0
    final |       1 |     157 |        5 |      0 |     0 |    +0.0% |    9.669 |        0.0 |        0.0 |      2 | u_egress.eg_data\[76\]$_DFFE_PP_/D

Detailed routing converged in seven passes to no violation (13,377 after
the first, 1,864, 1,015, 33, 2, 2, 0); the stage took 2 h 29 min (8,920 s).
The stage's own summary::

    after repair, slow setup: worst slack 5.8 ps, total negative slack 0.0 ps
    after repair, fast hold: worst slack -38.4 ps, total negative slack -808.3 ps
    detailed route: 0 violations
    antennas after detailed route: 0 nets
    extracted, slow setup: worst slack -142.3 ps, total negative slack -9509.4 ps
    extracted, fast hold: worst slack -5.9 ps, total negative slack -17.6 ps
    area: 45947 cells of 6304.5 um2, utilization 77.25% (cells, taps and memories over 190088.9 um2 of core)

The extracted figures carry the fault named in top-route-02 (the clock nets
named as their buffers lost their wires in OpenSTA), and the setup misses
left are the long top nets to the north-east slices, as there. Their fix, not
tried yet: the same kind of laid way, or resistance-aware global routing, for
the nets that fan out from the spine to the slices of the far column.

The picture is ``build/otaru_rse/final.png`` from ``make -o top-finish
top-picture``, reduced as the others: the spine, the column channel and the
west half of the row channels carry most of the top's wires, and the east
column's row channels few.

.. image:: top-route-03.png
