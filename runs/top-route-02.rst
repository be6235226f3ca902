top-route-02: the top routed on the clock tree with feeders
===========================================================

``make -o top-stitch -o slice-views-final -o top-cts top-route`` on the clock
tree of top-cts-02, with the route stage of commit 3687ab1 (signals on M2 to
M7, no hold repair after global routing, six threads). A rerun of
top-route-01 on top-cts-01 ran beside it on six other threads and was stopped
in its first pass of detailed routing, once this run's global route had
repaired to a far better setup slack (table).

================================ =================== ===================
figure                           top-cts-01 (rerun)  top-cts-02 (this run)
================================ =================== ===================
global route overflow            0                   0
setup WNS after GR repair        -211.1 ps           -164.4 ps
endpoints missing after repair   167                 4 (scan_out)
================================ =================== ===================

The stage took 2 h 28 min on six threads. Detailed routing, most of it,
converged in seven passes to no violation::

    [INFO DRT-0199]   Number of violations = 13230.
    [INFO DRT-0267] cpu time = 03:14:00, elapsed time = 00:33:36, memory = 13147.56 (MB), peak = 14586.08 (MB)
    [INFO DRT-0199]   Number of violations = 1719.
    [INFO DRT-0267] cpu time = 04:46:21, elapsed time = 00:49:31, memory = 13584.74 (MB), peak = 16070.58 (MB)
    [INFO DRT-0199]   Number of violations = 1045.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 0.

The stage's own summary (``route_summary.txt``)::

    after repair, slow setup: worst slack -250.9 ps, total negative slack -1439.2 ps
    after repair, fast hold: worst slack -35.6 ps, total negative slack -398.4 ps
    detailed route: 0 violations
    antennas after detailed route: 0 nets
    extracted, slow setup: worst slack -294.1 ps, total negative slack -11095.2 ps
    extracted, fast hold: worst slack -4.9 ps, total negative slack -22.8 ps

The stage then stopped with ``can't read "distance"`` after its last line:
the route script had been edited in the worktree while this run read it, and
OpenROAD reads a script a command at a time. The database and SPEF had been
written, and the next stages were run with ``-o top-route``. Scripts are no
longer edited while a run reads them.

Two faults of these extracted figures were found later. The clock tree's
trunk, feeder and delay nets carry the names of their buffers, and OpenSTA
read their SPEF nodes ("clock_middle:26") as pins of those instances
(STA-1652), so those nets had no wire and the tree looked faster than it is.
The ECO stage (top-eco) renames them as finish does, in the database and in a
copy of the SPEF's name map. Second, the setup misses (263 endpoints in a
session on this database) are long top nets to the north-east slices
(``cfg_key``, ``rd_chunk``, ``in_pos`` of ``u_slice_1`` and ``u_slice_3``:
228), the egress output registers behind ``eg_ready`` (62), and the north
row's scan inputs (-294.1 ps on ``u_slice_0/scan_in[1]``). A path from
``u_tracker.rd_chunk[4]`` to ``u_slice_1`` takes 808 ps through six buffers,
two of them 120 and 139 ps: the global router keeps these nets on M2 and M3
and leads them around the slices rather than over them on M7 (run
top-route-03 gives the evidence for the scan nets).

Not run on this database: sign-off. It was carried through the ECO and finish
stages as a second layout beside top-route-03.

The ECO stage of commit 1c1f1e4 (``make -o top-route top-eco``) was then run
on this database. Its first two attempts stopped in ``repair_timing -setup``
with RSZ-0074 ("Failed to build tree from global routes"), with and without
the buffering moves, so the stage now adds only its checked delay cells on
hold paths. The third attempt legalized them (largest move 4.8 um) and then
spent a whole first pass of detailed routing on the design, as long as
routing it anew::

    [INFO DRT-0184] Done with 186573 vertical wires in 13 frboxes and 140964 horizontal wires in 19 frboxes.
    [INFO DRT-0199]   Number of violations = 899.
    [INFO DRT-0267] cpu time = 03:36:31, elapsed time = 00:37:47, memory = 14717.58 (MB), peak = 16571.54 (MB)

It was stopped there, to give its cores to the sign-off run of top-route-03,
and finish now reads the routed database. Not found yet: why the incremental
global route handed every net to the detailed router, and the ECO's effect on
hold.
