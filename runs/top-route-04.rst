top-route-04: the top from the routed slice's views, short wire segments
=========================================================================

The top of revision A laid out again from its netlist of RTL freeze (unchanged),
from the floorplan on, with the views of slice-route-02: floorplan, grid,
placement, stitching and tree at commit 1c2cdf7, the route stage at commit
1924b3d (twelve threads), ``make top-views-final``.

Causes found before the run, with their fixes:

- The extraction writes a long straight wire as one resistor and puts all of
  its coupling capacitance on the end away from the driver. On top-route-03's
  worst path, 100 to 165 um runs of M3 in the column channel, coupled for 80
  to 86% of their capacitance, took about twice the delay of the distributed
  line that the estimate models: the path read +31.7 ps on global-route
  parasitics and -139.9 ps extracted. The router kept to its guides within
  10 um a net, and the platform's per-layer values were within 15% of the
  extraction's. So the top's wires are now split every 70 um at placement
  (was 150), and the route stage's estimate uses per-layer values fitted to
  the extraction of the long top nets, with 1.3 times their resistance for the
  far-end coupling (flow/top/layer_rc.tcl). Fitted on top-route-03, that
  estimate flagged 177 of its 198 routed misses.
- The top was floorplanned and placed from the routed slice's abstract and
  Liberty (the ``macros`` miss of top-signoff-01).
- M8 and M9 at 10.8 um, each M9 pair over an M7 pair (the ``ir`` miss).
- Hold repair with the kit's delay cells, delay cells on the short branch of
  a shared hold path at the tree stage, and a clock buffer beside each of the
  26 registers lying over 40 um from their leaf buffer (the clock-pin slew
  miss at ``slice_reset[5]``).

Three settings of the global router were judged on top-cts of this flow at
global route, with the fitted estimate (runs of the route stage cut after
repair): no change, -49.5 ps after repair; wires split at 70 um there, -43.8
ps; split and resistance-aware routing with 10% critical nets, -69.1 ps.
Resistance-aware routing was therefore left out.

::

    global route, slow setup: worst slack -108.2 ps, total negative slack -14480.9 ps
    after repair, slow setup: worst slack -42.5 ps, total negative slack -361.1 ps
    after repair, fast hold: worst slack -35.5 ps, total negative slack -1051.7 ps
    detailed route: 0 violations
    extracted, slow setup: worst slack -26.5 ps, total negative slack -432.9 ps
    extracted, fast hold: worst slack -12.6 ps, total negative slack -52.7 ps
    area: 38018 cells of 6126.2 um2, utilization 77.16%

=================================== ================= =================
figure (the route stage's own)      top-route-03      top-route-04
=================================== ================= =================
setup after repair, estimate        +5.8 ps           -42.5 ps
setup, extracted                    -142.3 ps         -26.5 ps
setup TNS, extracted                -9,509 ps         -433 ps
hold, extracted                     -5.9 ps (clock    -12.6 ps
                                    nets unwired)
top cells, routed                   45,947            38,018
hold cells at the tree stage        20,483 BUFx2      7,458 delay cells
detailed route passes to 0          7 (stage 2 h 29   7 (stage 1 h 49
                                    min, 6 threads)   min, 12 threads)
=================================== ================= =================

The estimate now reads about 16 ps pessimistic, where it read 148 ps
optimistic. The setup misses left are ``eg_ready`` into the egress output
registers (-26.5 ps) and the tracker's read and key registers into
``u_slice_1``, the north-east slice (-21.5 and -15.6 ps): the registers sit
in the spine by row 3 and the paths run about 290 um up the spine and 170 um
along row 0's channel. ``eg_ready`` misses hold as well (-12.6 ps at FF): its
OR branch to the output registers is 36 ps at FF and its enable branch 190 ps
at SS, and the 5% derates on 410 to 620 ps of clock latency that no common
path credits leave no delay that meets both at once (see the specification's
section on port budgets).

Flat timing (``flow/flat_timing.tcl``, the script of ``make flat-timing``) was
run on this run's route-stage netlist and extraction with the slices' own
netlist and extraction, since the ECO and finish stages had not ended: 39
lines pass and 9 fail. Setup at SS reads -160.0 ps (110 endpoints) into
``u_slice_1``, through a stage of 553 ps at the slice's first hold cell on
``in_pos``, where the top's timing against the slice's view reads no worse
than -21.5 ps. That gap is not explained yet. Hold misses at FF are -27.3 ps
(``eg_ready`` into ``eg_index``) in ``func`` and -28.2 ps (``scan_en`` into the
egress result registers) in ``shift``.

The ECO stage put delay cells on short branches of the hold misses and routed
again. Its detailed routing, on six threads, took 40 minutes for its first
pass (264 violations) and 37 for its second (225), and was stopped in its
third as not converging, so finish, the hand-off views and a sign-off run of
this layout are still to be made. The ECO's rerouting has to be confined to
the changed nets before it can close a run.

The picture ``top-route-04.png`` is of the route stage's database, drawn by
``flow/top/picture.tcl`` with ``STAGE=5_3_route`` and reduced as the others.
