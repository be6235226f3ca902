revision-b-slice-route-01: revision B's slice routed, 0.32 points over
======================================================================

Revision B's slice laid out from revision A's netlist of RTL freeze, in its
own core two height steps lower (148.068 x 108.000 um), through ``make
slice-b-views-final`` at commit 5307c99 on three cores with the flow's six
threads. The recipe is revision A's, hold repair with the kit's delay cells
included (slice-route-02).

::

    [INFO RSZ-0032] Inserted 2104 hold buffers.     (tree stage)
    [INFO RSZ-0032] Inserted 94 hold buffers.       (route stage)
    detailed route: 0 violations
    extracted, slow setup: worst slack 25.9 ps, total negative slack 0.0 ps
    extracted, fast hold: worst slack 4.4 ps, total negative slack 0.0 ps
    area: 24531 cells of 3317.0 um2, utilization 56.32% (cells, taps and memories over 15991.3 um2 of core)

=========================== ================== ================== =========
figure                      revision A         revision B         limit
                            (slice-route-02)   (this run)
=========================== ================== ================== =========
core                        16,631.0 um2       15,991.3 um2
placed utilization          52.34%             54.34%
after the tree stage        54.21%             56.26%
routed utilization          54.37%             56.32%             56%
routed cells                24,879             24,531
setup slack, SS (extracted) +25.4 ps           +25.9 ps           >= 0
hold slack, FF (extracted)  +4.0 ps            +4.4 ps            >= 0
=========================== ================== ================== =========

The routed slice misses its 56% by 0.32 points, about 51 um2. The delay cells
took the miss from about 57.3% (the estimate from slice-route-01's growth) to
this figure. Of revision A's 2,389 hold cells, 959 end on a scan input: the
chains are stitched by place before the tree exists, and a link from a
register on an early leaf to one on a late leaf needs delay. Chains ordered
within each stretch by the built tree's clock arrival, so that each link runs
from a later clock to an earlier one, are the next remedy; they would also
shrink revision A's slice.

Not run: the sign-off command on this slice, revision B's top.
