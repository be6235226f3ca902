Otaru-RSE integration
=====================

``otaru_rse`` is delivered to the chip as a hard block in ASAP7. It holds the
ingress registers, the chunk tracker and credits, the egress packer and the
register port, and it places eight copies of the partition ``rse_slice``, each
with eight ``fakeram_256x64`` SRAMs. The block has 2,639 signal pins on its
west, east and south edges, one supply pair on M9 straps and two asynchronous
clocks. What is seen at the pins is specified in the Otaru-RSE interface, and
the floorplan and clocking in the Otaru-RSE specification.

Two outlines are delivered, both routed to GDS: revision A, and revision
B, which gives up a strip at the south edge to the packet buffer next to the
block. The hand-off described here carries the layouts of run
make-signoff-07 (``make signoff`` from an empty ``build/`` at commit dd1ca88,
on a 15-core AMD EPYC machine). Its files are not kept in the repository:
``make handoff`` builds them again from the committed files. On a 2.0 GHz
Xeon machine the same flow files gave the same slices and other tops (run
make-handoff-01), so a hand-off built on another machine carries tops that
are signed off only once the sign-off command has run on them. Both slices
and revision A's top of make-signoff-07 are signed off (SIGNOFF PASS;
``signoff run --release`` was not run on these layouts).
Revision B's top is not: its sign-off misses hold by 4.4 ps at FF on 11
endpoints in ``func`` and ``shift``, all on ``eg_ready`` into the egress
registers; its setup is met and every other check passed. See `Open items`_
for what a chip must do about it. Release 1.0 is an earlier hand-off under
older constraints; see `Release 1.0`_.

Each figure names the run that made it, and estimates are marked as such.
The exact shapes of the pins and supply straps, the clock's insertion delay,
the timing arcs and the scan chains' lengths are not given here: the
hand-off's abstracts, timing models and netlists and the flow's chain list
carry them. Coordinates are in micrometres, in revision A's chip coordinates
with the origin at its south-west corner.

Outline
-------

The block is a rectangle about 1.5 times as tall as wide. A spine along the
west edge holds the ingress registers, the tracker and the credits. The slices
stand in four rows of two to its east, slices 0 and 1 in the north row and
slice 2r in the west column of row r, all placed R0. An east strip holds the
egress buffer and packer. A south strip holds the register port, the clock
and reset entry and the scan pins. The north edge has no pins.

============================= ================================= =================================
figure                        revision A                        revision B
============================= ================================= =================================
die                           358.488 x 537.840 um, from y = 0  358.488 x 505.570 um, from
                                                                y = 32.270
height over width             1.500                             1.410
south strip                   27.280 um                         12.290 um
slice die                     150.228 x 116.640 um              150.228 x 112.320 um
row south edges, row 0 first  410.112, 282.624, 154.944, 27.264 414.528, 291.264, 167.808, 44.544
state                         routed to GDS (make-signoff-07)   routed to GDS (make-signoff-07)
============================= ================================= =================================

The table gives the floorplan that the Otaru-RSE specification (section
Floorplan) derives and the floorplan stage sets. The sign-off of
make-signoff-07 gives die areas of 192,809 um2 for revision A's top and
181,241 um2 for revision B's, and 17,522.6 and 16,873.6 um2 for their slices;
revision A's top is within the specification's outline limit of 192,810 um2.

Revision B keeps the chip coordinates. Its die is revision A's die less a
full-width strip of 6% of revision A's height at the south edge
(0.06 x 537.840 = 32.270 um). The west, east and north edges stay where they
are. Each slice gives up two height steps of 2.160 um, and the south strip
gives up the other 14.990 um. Revision B's slice is at 54.35% utilization as
placed and 55.80% routed, against the specification's limit of 56%
(``make check-targets`` on make-signoff-07's layouts). Both revisions'
slices carry the same scan chains (the Otaru-RSE specification, section Scan
and clock gating), so one test program shifts the slices of either.

The hand-off abstracts obstruct every layer from M1 to M9 over the block, so
the chip routes no wire across it; each abstract gives the obstructions'
exact extent.

Revision B's abstract describes revision B's die. Its shapes keep revision
A's chip coordinates, and its ``ORIGIN 0 -32.27`` and ``SIZE 358.488 BY
505.57`` make its placement box the die, from y = 32.270 to 537.840 um, so the
box does not take in the strip that the block gives up. ``FOREIGN otaru_rse 0
32.27`` names the point of the GDS structure that lies at the abstract's
origin: the structure keeps revision A's coordinates too, so a chip places it
with its own origin 32.270 um below the block's placement point, as KLayout's
LEF reader does. A chip that would place revision A's abstract at (X, Y)
places revision B's at (X, Y + 32.270 um); revision B's west, east and north
edges and its west and east pins are then where revision A's are. Revision A's
abstract and both slices' abstracts, whose dies start at (0, 0), have no
``ORIGIN`` and ``FOREIGN`` at 0 0, and their boxes are their dies.
``make check-abstract`` holds each level's hand-off abstract to the die of its
layout: the box from ``ORIGIN`` and ``SIZE`` must equal the die, every pin and
obstruction must lie inside it, and the GDS structure placed by ``FOREIGN``
must lie inside it too. On the hand-off of make-signoff-07 it passed on both
levels of both outlines.

Inside, the top routes signals on M2 to M7 and the slices on M1 to M6, and M8
and M9 carry the block's supply mesh over the whole die.

Each slice is a block of its own in the hand-off views. Its lane, read,
configuration and reset pins are on its west edge on M4 and M6, its result
pins on its east edge on M4 and M6, and ``core_clk``, ``slice_id`` and its
scan pins on its south edge. Its supply pins are M6 straps. The Otaru-RSE
specification (section Floorplan) gives its layout.

Signal pins
-----------

Every signal pin is a rectangle 0.4 um deep from its edge and as wide as the
minimum width of its layer, centred on a track of that layer, on the
platform's track grid below. Pins leave out the tracks next to the top's own
straps on their layer, so neighbouring pins are often more than one pitch
apart.

======= ============ ======== ============= ========= =============================
layer   direction    pitch    first track   pin width used for
======= ============ ======== ============= ========= =============================
M4      horizontal   0.048 um y = 0.012 um  0.024 um  west and east pins
M5      vertical     0.048 um x = 0.012 um  0.024 um  south pins but ``core_clk``
M6      horizontal   0.064 um y = 0.016 um  0.032 um  west and east pins
M7      vertical     0.064 um x = 0.016 um  0.032 um  ``core_clk``
======= ============ ======== ============= ========= =============================

===== ===== ==================================
edge  pins  layers
===== ===== ==================================
west  2,320 M4 and M6
east  163   M4 and M6
south 156   M5, and M7 for ``core_clk``
north none
===== ===== ==================================

The table below groups the pins by bus, from south to north on the west and
east edges and from west to east on the south edge. Lane k of port p is
``ig_data[256p+32k+31:256p+32k]``, which slice k sums.

.. list-table::
   :header-rows: 1
   :widths: 60 12 14 14

   * - pins
     - dir
     - count
     - edge
   * - ``ig_data``, lanes 6 and 7 of every port (row 3)
     - in
     - 512
     - west
   * - ``ig_data``, lanes 4 and 5 (row 2)
     - in
     - 512
     - west
   * - ``ig_index[255:0]``, ``ig_valid[7:0]``, ``ig_credit[7:0]``
     - in, out
     - 272
     - west
   * - ``ig_data``, lanes 2 and 3 (row 1)
     - in
     - 512
     - west
   * - ``ig_data``, lanes 0 and 1 (row 0)
     - in
     - 512
     - west
   * - ``eg_data[63:0]``
     - out
     - 64
     - east
   * - ``eg_index[15:0]``
     - out
     - 16
     - east
   * - ``eg_last``, ``eg_ready``, ``eg_valid``
     - out, in, out
     - 3
     - east
   * - ``eg_index[31:16]``
     - out
     - 16
     - east
   * - ``eg_data[127:64]``
     - out
     - 64
     - east
   * - ``rp_req``, ``rp_write``, ``rp_addr[3:0]``, ``rp_wdata[31:0]``
     - in
     - 38
     - south
   * - ``rp_ack``, ``rp_rdata[31:0]``
     - out
     - 33
     - south
   * - ``scan_in`` and ``scan_out`` of slices 0, 2, 4 and 6
     - in, out
     - 32
     - south
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 2
     - south
   * - ``core_clk`` (M7)
     - in
     - 1
     - south
   * - ``core_rst_n``, ``scan_en``
     - in
     - 2
     - south
   * - ``scan_in`` and ``scan_out`` of slices 1, 3, 5 and 7
     - in, out
     - 32
     - south
   * - ``scan_in[39:32]``, ``scan_out[39:32]``
     - in, out
     - 16
     - south

Each row's lane pins lie at the height of the slices that use them, so the
2,048 data bits of a flit cross the spine sideways. Within a row band the
bits follow the order of the slice's ``in_data`` pins, and each bit for the
east slice of the row lies next to the same bit for the west slice. In the
group at the middle of the west edge, port 0 is at the north end and port 7
at the south end, each port's ``ig_valid`` and ``ig_credit`` beside its 32
index bits. The egress pins are grouped round ``eg_ready``, next to the
egress output flip-flops. Each slice's scan group holds its four ``scan_in``
bits and then its four ``scan_out`` bits, from bit 4s+3 down. The Otaru-RSE
specification (section Floorplan) gives the bands of the edges that each
group takes, and the hand-off abstract the exact shape of every pin.

Pins of revision B
~~~~~~~~~~~~~~~~~~

Revision B's pins follow three rules:

* West and east pins keep revision A's positions and layers, so the table
  above holds for them unchanged. No west or east pin lies in the south 6% of
  revision A.
* South pins keep their order and move up with the edge. Their shapes start
  at revision B's south edge, y = 32.270 um. Their x positions are not
  revision A's throughout; revision B's abstract gives them.
* The north edge has no pins.

The platform counts track offsets from the die's south edge, and 32.270 um is
not a multiple of the M4 and M6 pitches. Revision B's floorplan therefore
takes every track offset back onto revision A's grid, so that tracks and pins
keep their chip coordinates.

``make compare-pins`` holds revision B's west, east and north edges to
revision A's, the two revisions to the same set of pins, every west, east and
north pin of revision B to revision A's position and layer, and the south
pins to revision A's order on revision B's south edge, and it fails on any
pin of revision A that lies on no single edge. On make-signoff-07's layouts
it passed all seven checks, and ``make check-abstract`` found every pin of
revision B's abstract inside its die. The comparison writes the table of
every pin of revision B beside the layout (``pins.txt``).

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and 0.63 V at
the slow corner. Its supply pins are the M9 straps and nothing else, so the
chip's grid connects to the block at these straps.

The straps are set by the grid's settings (the Otaru-RSE specification,
section Power), the same in both revisions:

====================== ==============================================
figure                 both revisions
====================== ==============================================
layer and direction    M9, vertical
straps                 pairs of one ``VSS`` and one ``VDD`` strap
width                  1.6 um
spacing in a pair      0.8 um
pitch of the pairs     10.8 um, each pair over an M7 pair
====================== ==============================================

Each grid is phased from the middle of its column channel, which is wider in
revision B, so revision B's straps do not lie at revision A's positions. A
chip that takes both revisions connects to each at the straps of its own
hand-off abstract, which gives their exact shapes.

Below them, M8 straps of the same width, spacing and pitch run east to west.
M7 pairs, 0.544 um wide at a pitch of 10.8 um, cross the slices' M6 supply
pins, and M5 and M6 straps feed the top's own rows. ``make compare-pins`` does
not compare supply pins.

Power
~~~~~

============================================ ==================== ==================== ===============
figure                                       revision A           revision B           run
============================================ ==================== ==================== ===============
the block with its slices, at the workload   356.9 mW             355.4 mW             make-signoff-07
supply current at 0.7 V                      about 0.51 A         about 0.51 A         from the above
one slice at the workload, at TT             41.50 mW             41.32 mW             make-signoff-07
============================================ ==================== ==================== ===============

All are estimates, at TT, from the sign-off command's power analysis.
The workload is the testbench's sustained run, in which every contributor
sends one flit a cycle and ``eg_ready`` stays high. It also gives the
switching activity. The SRAMs' share rests on the requirement of 3.5 mW a
macro at full load and on the kit's typical-only view, so every power figure
is an estimate.

IR drop
~~~~~~~

The specification allows a static drop of 3% of the supply on each rail
inside the block. It is shared as 2% in the top and 1% inside a slice,
because the drops of the two levels add and the top's long straps carry the
current of all eight slices. The chip's grid up to the M9 pins is outside this
share and is budgeted by the chip.

========== ============== ======================== ======================== ===================
level      share          ``VDD``                  ``VSS``                  run
========== ============== ======================== ======================== ===================
slice      1% (7 mV)      0.545%                   0.578%                   make-signoff-07
top        2% (14 mV)     1.445%                   1.414%                   make-signoff-07
sum        3% (21 mV)     1.989%                   1.992%                   ``make ir-sum`` on
                                                                            make-signoff-07
B, slice   1% (7 mV)      0.516%                   0.549%                   make-signoff-07
B, top     2% (14 mV)     1.427%                   1.625%                   make-signoff-07
B, sum     3% (21 mV)     1.943%                   2.174%                   ``make ir-sum`` on
                                                                            make-signoff-07
========== ============== ======================== ======================== ===================

In both revisions both levels are within their shares, and the chip may
take the rest of the drop that it budgets, up to the block's M9 pins, from
its own share. The top's figure is the sign-off command's static analysis
with the supply taken at the M9 pin shapes of each rail; the slice's is
the slice's own run at its M6 pins.

Clocks and resets
-----------------

=============== ================ ========== ========= ============================
clock           pin              ``func``   ``shift`` registers
=============== ================ ========== ========= ============================
``core_clk``    south, M7        943 ps     10 ns     slices, spine, east strip,
                                                      core side of the register
                                                      port, chains 0 to 38
``reg_clk``     south, M5        8 ns       10 ns     register port,
                                                      chain 39
=============== ================ ========== ========= ============================

Setup uncertainty is 28 ps and hold uncertainty 8 ps for both clocks in both
modes, with 5% on-chip variation. Setup is timed at SS, 0.63 V and 100 C, and
hold at SS and FF. The two clocks are asynchronous. Every path between them is
bounded by one ``core_clk`` period (943 ps) without clock latency and has no
hold check, so the chip needs no phase relation between them.

``core_clk`` enters in the middle of the column channel. A trunk runs north on
M7 to a split between the second and third rows, and a branch under each row
feeds the clock pins of its two slices and the roots of the top's registers
of that row. Delay buffers balance the top's port registers against the
slices' own insertion delay.

The port budgets are counted from the mean clock arrival at the port
registers, not from the clock pin. For them to hold as given, ``core_clk``
must reach the pin earlier than the clock of the neighbouring logic by the
block's insertion delay. The timing models include that delay in their arcs,
which are given against the ``core_clk`` pin, so a chip that times the block
by its models takes the delay in there.

Both resets are active low, asserted asynchronously and released through
synchronizers. Release is taken two to three cycles later inside. The
register port serves requests from the fourth ``reg_clk`` edge after the
first edge that samples ``reg_rst_n`` high, or the fifth with a late
synchronizer. Both clocks must run while their reset is asserted. No port accepts a transfer while the logic behind it
is in reset. The Otaru-RSE interface (section Resets) gives the effects in
full.

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 14 26

   * - reset
     - pin
     - synchronizers
     - minimum
     - effect when asserted alone
   * - ``core_rst_n``
     - south, M5
     - ``rse_reset_sync`` of two flip-flops in ``core_clk``, then one
       register in front of each slice
     - 8 ``core_clk`` cycles
     - traffic, chunks, credits, the staged job and results in flight are
       discarded, and the applied job returns to BF16, mask 0xFF and key 0
   * - ``reg_rst_n``
     - south, M5
     - ``rse_reset_sync`` in ``reg_clk``, and a second one in ``core_clk``
       that holds the core's acknowledge in reset
     - 4 ``reg_clk`` cycles
     - the shadow registers return to their reset values and an open apply
       handshake is dropped, and the core's jobs are kept

After a core reset each port receives 512 credits, one a cycle, starting
within 4 cycles after the synchronized release. The core reset does not wait
for the link partners, which must reset their credit counters with it. The
reset pins have an input delay of 0 ps on their own clock and are bounded by
one period of that clock to their synchronizers, without a hold check.

Port budgets
------------

A budget is the part of the clock period that is used outside the block. It
is set as the maximum input or output delay against the mean clock arrival at
the port registers. The minimum delay is 0 ps on every port, so hold is
checked for a signal that changes at the clock edge. Every input is driven by
a ``BUFx2_ASAP7_75t_R``. The slice's SDC in the hand-off gives every slice
port 350 ps each way in both modes, as derived in the Otaru-RSE
specification (section Slice port budgets).

``func``
~~~~~~~~

======================================================== ============ ====== ========== =====
ports                                                    clock        dir    budget     load
======================================================== ============ ====== ========== =====
``ig_valid``, ``ig_index``, ``ig_data``                  ``core_clk`` in     377 ps
``ig_credit``                                            ``core_clk`` out    377 ps     4 fF
``eg_ready``                                             ``core_clk`` in     613 ps
``eg_valid``, ``eg_data``, ``eg_index``, ``eg_last``     ``core_clk`` out    613 ps     10 fF
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``      ``reg_clk``  in     4 ns
``rp_ack``, ``rp_rdata``                                 ``reg_clk``  out    4 ns       4 fF
``scan_in[38:0]``                                        ``core_clk`` in     100 ps
``scan_out[38:0]``                                       ``core_clk`` out    100 ps     4 fF
``scan_in[39]``                                          ``reg_clk``  in     100 ps
``scan_out[39]``                                         ``reg_clk``  out    100 ps     4 fF
``scan_en``                                                           in     held at 0
======================================================== ============ ====== ========== =====

The ingress budget of 377 ps (40% of the period) is for the port logic next to
the block, and the egress budget of 613 ps (65%) for the crossbar across the
die. In ``func`` the scan pins carry no data, since ``scan_en`` holds every
chain in capture. They still keep 100 ps outside, because the chains of the
north row run about 450 um to the south pins.

``shift``
~~~~~~~~~

Both clocks run at 10 ns. ``scan_en`` is left free, not held at 1, so that
the registers behind the clock gates (the egress FIFO's entries on chains 32
to 38) are timed too: with a constant 1 on an ICG cell's test enable, OpenSTA
passes no clock through it. Every signal port, ``scan_en`` included, has a
budget of 3 ns each way (30% of the period for the tester), on the clock of
its chain or interface, with the loads of ``func``. The reset pins are
bounded by one 10 ns period.

The timing models of the hand-off are of the ``func`` mode. The ``shift``
mode is timed with the hand-off's ``LEVEL_shift.sdc``. The hand-off's SDC of
each mode is written out whole, with the port delays already counted from the
mean clock arrival of the final layout, and reads no other file; the flow's
own SDC computes that reference with the procedure ``at_mean_arrival`` of the
sign-off command's SDC library. The hand-off SDC names the reference register
that this procedure picks with the slow and fast corners loaded together,
while sign-off picks one at each corner alone (the Otaru-RSE specification,
section Timing ECO). In the summary of revision A's ECO stage in
make-signoff-07 the two picks' ``core_clk`` arrivals differed by 0.2 ps
(early, at FF) and 1.7 ps (late, at SS); revision B's were not recorded.

Scan
----

The design has full scan with multiplexed-input scan flip-flops (SDFH). In
shift every clock gate is held open, because its test enable is tied to
``scan_en``. The core and register domains are on separate chains, so no
chain needs a lockup latch. No chain ends on the first stage of a
synchronizer.

=========== ========================== ============ =====================
chains      ``scan_in``, ``scan_out``  clock        registers
=========== ========================== ============ =====================
4s to 4s+3  bits 4s+3:4s               ``core_clk`` slice s
32 to 38    bits 38:32                 ``core_clk`` top, core domain
39          bit 39                     ``reg_clk``  top, register domain
=========== ========================== ============ =====================

Both revisions carry the same chains in the same order at both levels:
revision B's slice stitches and orders the slices' chains by its own
placement and revision A's slice takes them, and revision B's top takes the
chains that revision A's top stitches by its placement (the Otaru-RSE
specification, section Scan and clock gating). One test program therefore
shifts either revision. The flow's chain lists, ``scan_chains.txt`` in
``build/rse_slice`` for a slice's four chains and in ``build/otaru_rse`` for
the top's eight (revision B's in the ``revision_b`` folder of each, the same
in content), list every chain's flip-flops in order, and so give each
chain's length. The hand-off does not
carry them; its netlists hold the same chains.

To shift the chains:

#. Hold ``scan_en`` at 1 for the whole load and unload.
#. Run ``core_clk`` and ``reg_clk`` at 10 ns from their pins. Chains 0 to 38
   shift on ``core_clk`` and chain 39 on ``reg_clk``, and the two clocks need
   no phase relation.
#. Drive ``scan_in`` and sample ``scan_out`` within the 3 ns that the
   ``shift`` budgets leave outside the block on each side of the edge.
#. Shift as many cycles as the longest chain of the chain list has
   flip-flops for a full load.

ASAP7's SDFH cells have only an inverted output, so a bit is inverted once
for each flip-flop that it passes through. The expected ``scan_out`` pattern
of a chain of odd length is therefore the complement of what was shifted in.
``make scan-shift-top`` passed on the final netlists of make-signoff-07,
revision A and revision B each with 83 checks through all forty chains at the
block's pins.

Hand-off files
--------------

``make handoff`` builds the final views of both levels of both outlines, side
by side, and collects them in ``build/handoff/revision_a`` and
``build/handoff/revision_b``, each with one folder for each level and a
``manifest.sha256`` of every file (18 files an outline). It rebuilds any stage
whose inputs have changed, back to synthesis if need be. The files of the
hand-off described here come from the layouts of make-signoff-07, both
outlines, with the ``shift`` constraints that leave ``scan_en`` free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file, for ``otaru_rse`` and ``rse_slice``
     - contents
   * - ``LEVEL.gds``
     - layout. The top's GDS merges the slice's GDS and the standard cells.
       The kit has no layout for ``fakeram_256x64``, so the SRAMs are empty
       cells and black boxes in DRC and LVS.
   * - ``LEVEL.lef``
     - abstract with the signal pins and the supply pins (M9 straps for the
       top, M6 straps for the slice), obstructed on every routing layer that
       the level uses (M1 to M9 for the top, M1 to M6 for the slice). Its
       placement box is the level's die (for revision B's top by ``ORIGIN``
       and ``SIZE``; see `Outline`_)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the ``func`` mode at each corner, from the routed
       layout and its parasitics
   * - ``LEVEL.v``
     - netlist with the scan chains and clock tree, without physical-only
       cells
   * - ``LEVEL.spef``
     - parasitics of the level's own nets. The kit has one set of extraction
       rules for every corner, so one SPEF serves SS, TT and FF (the sign-off
       command reads the same wire capacitance at all three). In make-signoff-07 every
       driver of both tops' netlists has parasitics in its level's SPEF
       (``make flat-timing``).
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode written out whole, reading no other file

The slice's timing models in this hand-off take each data input at a slew of
120 ps in the slow and typical views and 0 ps in the fast view, and each data
input carries a ``max_transition`` of 120 ps (the Otaru-RSE specification,
section Slice port budgets), which the top's repairs and sign-off hold it to.

Open items
----------

Revision B's top is not signed off. The items below are open in the
hand-off of make-signoff-07; each stands in the sign-off pending list with
its figure, unless the table says otherwise. Both slices and revision A's
top of make-signoff-07 are signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - item
     - figure
     - run
   * - hold on ``eg_ready``, revision B
     - Revision B's sign-off misses hold by 4.4 ps at FF in ``func`` and
       ``shift`` on 11 endpoints (``u_egress.eg_index[18]`` the worst, -21.7 ps
       in all), all ``eg_ready`` into the egress registers; hold is met at SS
       (+1.0 ps) and TT (+5.6 ps), and setup at SS by +5.1 ps. Revision A
       meets both (setup +5.3 ps, hold +3.0 ps). ``eg_ready``'s window has
       only a few picoseconds: its delays count from the register nearest the
       mean clock arrival, whose clock shares only the trunk with the egress
       registers', and the 5% derates of the rest and the clock roots' spread
       between corners take most of it. For revision B, the chip's delay on
       ``eg_ready``, counted like the budget from the block's mean clock
       arrival (a later clock at the chip's driving register adds to it), must
       stay at least 4.4 ps at FF (0 ps plus 4.4 ps), in ``shift`` too, and at
       most 618.1 ps at SS (613 ps plus the 5.1 ps of setup slack). These two
       bounds are estimates from the sign-off's slacks, which move one for one
       with the port's delay; no run timed them.
     - make-signoff-07
   * - flat timing
     - Revision A: 46 of 48 lines. ``func`` setup misses by 1.4 ps at SS on
       1 endpoint, a slice's last scan register to ``scan_out[1]``, whose
       budget is the scan pins' 100 ps (sign-off, which times the slice by
       its view, meets it). Revision B: 46 of 48 lines, its misses those of
       sign-off above.
     - ``make flat-timing`` on make-signoff-07's layouts
   * - DRC coverage
     - The tops' DRC runs on part of their windows (389 of 1,944 in
       revision A, 368 of 1,836 in revision B); beyond the rules that stock
       blocks break it found nothing in either; the other windows are not
       checked. This item is not in the pending
       list.
     - make-signoff-07

Release 1.0
-----------

Release 1.0 (the tag ``release-1.0``) is an earlier hand-off: the layouts
that run make-signoff-05 built from commit 6c51ca9, with the constraints of
that commit, in which the top's ``shift`` mode held ``scan_en`` at 1. With
``scan_en`` held at 1, OpenSTA passes no clock through the clock gates, so
neither its sign-off nor its ``shift`` SDC timed the egress FIFO's gated
registers in ``shift``. In that release both slices and revision A's top give
SIGNOFF PASS (revision A's top setup +3.9 ps, hold +1.7 ps); revision B's top
is open on hold at FF on ``eg_ready``, -9.3 ps on 19 endpoints, with setup
met by +3.3 ps. Its other figures are in the integration notes of the tagged
commit. The hand-off that the present flow builds is not release 1.0.
