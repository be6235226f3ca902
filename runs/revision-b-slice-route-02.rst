revision-b-slice-route-02: revision B's slice within its 56%
============================================================

Revision B's slice laid out again from the placed and stitched database of
revision-b-slice-route-01, through ``make slice-b-views-final
SLICE_CPUS=6-11`` with the tree stage of commit 81185a3 (six threads; tree
stage 241 s, route stage 3,031 s, finish 91 s). Two changes at the tree
stage, both found by breaking down the hold cells of the earlier run:

- Each SRAM is clocked from a buffer of its own beside it, fed from three
  buffers above its nearest leaf of the register tree. On the leaf, the SRAM
  was clocked 10 to 15 ps after the registers that drive its write data,
  address and write enable, whose 50 ps hold then took 845 of the tree
  stage's hold cells.
- The scan chains are reordered once the tree stands, in runs of one to
  three flip-flops within 4 um, where their links then need fewer delay
  cells; the chains keep their end points (stage log: links that need delay
  cells of their own 150, 189, 178 and 163 down to 9, 25, 40 and 20 in the
  four chains, and 6,714 to 5,417 um of links).

::

    tree stage:  slow setup +10.6 ps, fast hold +12.7 ps, 23,478 cells, 55.65%
    detailed route: 0 violations
    extracted, slow setup: worst slack 20.7 ps, total negative slack 0.0 ps
    extracted, fast hold: worst slack 2.5 ps, total negative slack 0.0 ps
    area: 23611 cells of 3224.2 um2, utilization 55.74% (cells, taps and memories over 15991.3 um2 of core)

=========================== ================== ================== =========
figure                      revision-b-slice-  this run           limit
                            route-01
=========================== ================== ================== =========
after the tree stage        56.26%             55.65%
routed utilization          56.32%             55.74%             56%
routed cells                24,531             23,611
hold cells in the netlist   2,198              1,272 (1,271
                                               HB4xp67, 1 BUFx2)
setup slack, SS (extracted) +25.9 ps           +20.7 ps           >= 0
hold slack, FF (extracted)  +4.4 ps            +2.5 ps            >= 0
=========================== ================== ================== =========

The figures are the flow's own; the route stage reads the slice's constraints
before its extraction, so its hold figure may differ from the sign-off
command's by a few ps. The sign-off run of this layout is
revision-b-slice-signoff-01. Revision A's slice has not been laid out with this
tree stage; its signed-off layout is still slice-route-02's.
