Otaru-RSE specification
=======================

Otaru-RSE is the in-network reduce-scatter engine of the training fabric
switch. It takes flits of eight FP32 partials from eight contributor ports,
sums each element across the contributors in a fixed order, rounds each sum
stochastically to BF16 or OCP FP8 E4M3 and sends the results on one 128-bit
egress stream. It is built in ASAP7 for 1.06 GHz (943 ps) and delivers eight
elements a cycle. The targets are those of the Otaru-RSE requirements, and
what is seen at the ports and registers is specified in the Otaru-RSE
interface.

No figure in this document has been measured yet. Sizes, delays, cell counts
and drops are estimates and are marked as such. A figure loses the mark only
when the run that measured it is named beside it.

Design
------

Levels
~~~~~~

The top level, ``otaru_rse``, holds the ingress registers, the chunk tracker
and credits, the egress packer and the register port, and places eight copies
of one hardened partition, ``rse_slice``. Slice s sums the elements i with
i mod 8 = s.

=============== ============================================ ========= ========
level           contains                                     routing   IR share
=============== ============================================ ========= ========
``otaru_rse``   ingress, tracker, credits, egress, register  M1 to M7  2%
                port, clock and reset entry, eight slices
``rse_slice``   eight SRAMs, lane writes, adder tree,        M1 to M6  1%
                random word, rounding, read control
=============== ============================================ ========= ========

Data flow
~~~~~~~~~

A chunk is 2,048 consecutive elements, that is 256 flits on each port and 256
elements in each slice. Index bit 11 selects one of two chunk buffers and bits
10:3 give a flit's position in the chunk. The top registers each flit, checks
its index against the port's expected index and passes partial k, with the
flit's buffer and position, to slice k.

A slice keeps each contributor's even partial in a pair register and writes
the pair as one 64-bit word into that contributor's SRAM at
{buffer, position[7:1]}. The SRAMs write in the even cycles and read in the
odd cycles of a free-running slot bit, which reset aligns in all slices. A
finished word waits at most one cycle for its slot.

The top counts the accepted flits of each port and buffer. Once every port in
the mask has delivered its 256 flits of a chunk, the top issues reads to all
slices in lockstep, one word every two cycles. A slice sums one element a
cycle in the order ((c0+c1)+(c2+c3))+((c4+c5)+(c6+c7)) through seven
pipelined adders, computes the random word from the element index and the key
alongside the tree, and rounds. The top packs the eight results of one step
into an egress beat (BF16) or the results of two steps (E4M3). The arithmetic
and the protocols are given in the Otaru-RSE interface.

The testbench reports ``FIGURE elements_per_kcycle N`` for the sustained
workload without back-pressure and ``FIGURE chunk_latency_cycles N`` for the
largest chunk latency of a run. The specification's limits hold them to at
least 7,950 and at most 21.

Units
-----

There is one module to a file. Clock gates, synchronizers and SRAMs are used
only through the wrappers ``rse_icg``, ``rse_sync``, ``rse_reset_sync`` and
``rse_sram``.

================== ===== ============================================ ==================
unit               level function                                     cells (estimate)
================== ===== ============================================ ==================
``rse_fp32_add``   slice pipelined FP32 adder, round to nearest even, 2,300 each
                         subnormals flushed (seven a slice)
``rse_add_tree``   slice fixed-order three-level tree                 16,000 with adders
``rse_prng``       slice carry-less multiply, reduction modulo P,     2,500
                         xor-shift
``rse_round``      slice stochastic rounding to BF16 or E4M3          1,200
``rse_lane_write`` slice pair register, word register, write slot     2,400 for eight
                         (one per contributor)
``rse_slice_ctrl`` slice read sequencing, read capture, result valid  1,500
``rse_slice``      slice the partition                                27,000
``rse_ingress``    top   input registers, expected index, lane split  6,500
``rse_tracker``    top   counts per port and buffer, chunk-ready,     2,500
                         read issue, credits
``rse_egress``     top   result FIFO, packer, egress registers        7,000
``rse_regs``       top   register port, handshake to the core         1,500
``otaru_rse``      top   the top                                      18,000 own,
                                                                      234,000 in all
================== ===== ============================================ ==================

The slice count, ``NUM_SLICES``, is the sizing parameter, and the
requirements accept 6 to 8. It stays at 8, because eight engines of one
element a cycle, the 64 SRAMs and the mapping of element i to slice i mod 8
hold only at 8. When the first synthesis gives a cell count that is off the
estimate, the planned figure is corrected and the function is left as it is.

The measured counts are entered here.

=============== ================= ====================
level           planned cells     first synthesis
=============== ================= ====================
``rse_slice``   27,000 (estimate) not yet measured
``otaru_rse``   18,000 (estimate) not yet measured
all levels      234,000           not yet measured
                (estimate)
=============== ================= ====================

Pipeline and chunk latency
--------------------------

Edges are counted from the edge that accepts a chunk's last flit. The best
case is BF16 with the read meeting the SRAMs' read slot. The worst case is
E4M3 with the read waiting one cycle for the slot.

======= ======= ====================================================== ==================
best    worst   register                                               unit
======= ======= ====================================================== ==================
0       0       ingress register (spine)                               ``rse_ingress``
1       1       slice input register, tracker count, expected index    ``rse_lane_write``,
                                                                       ``rse_tracker``
2       2       chunk complete                                         ``rse_tracker``
3       3       read issue register, one set for all slices            ``rse_tracker``
4       4       slice read address register, which reaches the SRAM    ``rse_slice_ctrl``
                pins through the slot select only
5       6       SRAM samples the read in its read slot                 ``rse_sram``
6       7       read capture into the tree input register, absent      ``rse_slice_ctrl``
                contributors entered as negative zero
7 to 12 8 to 13 three adder levels of two stages, random word          ``rse_add_tree``,
                alongside                                              ``rse_prng``
13, 14  14, 15  rounding, whose second stage is the slice output       ``rse_round``
                register
15      16      top result register (east strip)                       ``rse_egress``
16      17, 18  packer register, with the FIFO passing a step          ``rse_egress``
                through when empty (E4M3 takes a second step)
17      19      egress output register                                 ``rse_egress``
======= ======= ====================================================== ==================

The chunk latency is therefore 17 cycles at best and 19 at worst, against the
specification's limit of 21. Whether the read waits for the slot depends on
the phase of the free-running slot bit at the edge that accepts the last flit.
An E4M3 beat holds two steps, so its first beat leaves one cycle after the
second step reaches the packer. The two cycles under the limit are kept for
register stages that placement may need on the long wires from the spine to
the slices and from the slices to the east strip. All figures in this section
follow from the structure and are estimates until the latency run of the bench
measures them over both slot alignments and both formats.

Flow control
------------

Egress result buffer
~~~~~~~~~~~~~~~~~~~~

Egress back-pressure never stalls a read that has been issued. The tracker
counts the steps in flight from the edge that issues a read (two steps, one
for each element of the word) until the egress reports the step accepted. It
issues a read only while this count plus two is at most 24, and the egress
FIFO holds 24 steps of 128 bits. Each step already issued therefore finds room
even when ``eg_ready`` stays low, so back-pressure stops the reading and,
through the credits, the contributors, and nothing behind the read stalls.

The depth follows from the round trip of the count. A word read at edge R
(edge 3 of the latency table) has its first step in the egress output
register at R+14 or R+15. The step is accepted at the next edge with
``eg_ready`` high, and the registered report reaches the tracker at the edge
after that. The word's second step follows one cycle later, so each step is
counted for about 18 cycles. At one step a cycle, about 18 steps are in flight
in sustained traffic, and a further read needs room for 20 of the 24. The
limit therefore never stops sustained traffic, and the 4 spare steps cover the
two pipeline stages that placement may add. These cycle counts are estimates
until the workload and ``eg_ready`` random runs of the bench measure them.

Credits
~~~~~~~

One credit is one flit slot, so each port has 512 credits (two buffers of 256
slots). After a core reset the tracker issues the 512 credits one a cycle on
each port. When a word is read, two credits are queued for each port in the
mask and returned one a cycle, and a dropped flit adds one credit to the same
count. Because every port sends in order, the slot that a credit frees is the
next one that the port writes.

The write that uses a returned credit reaches the memory at least three
cycles after the read of the word that it replaces. The table assumes a link
partner that turns a credit into a flit in the same cycle, which is the
fastest that the port budgets allow.

=========== =================================================================
edge        event
=========== =================================================================
R           read of word w issued, two credits queued for each port
R+1         first credit on ``ig_credit``
R+2         second credit, even flit accepted, old word sampled by the SRAM
            (or at R+3, when the read waits for the slot)
R+3         odd flit accepted
R+4         odd flit in the slice input register
R+5         word register
R+6 or R+7  new word written in the next write slot
=========== =================================================================

When the read is sampled at R+3, the write slots end at R+4 and R+6, and the
new word is written at R+6. When it is sampled at R+2, they end at R+5 and
R+7, and the word is written at R+7. The smallest distance is therefore three
cycles, and a read and a write of one memory never meet in one cycle.

Memories
--------

Each slice holds eight ``fakeram_256x64`` macros through ``rse_sram``, one per
contributor, 64 in all. A macro is 16.72 x 42 um, with all signal pins on its
left edge in M4 (read data in the lower 18 um, write data above it, address
and control at the top) and its supply pins as M4 stripes across its width.

The kit gives only a typical timing view (218 ps clock to output, 50 ps setup
and hold), so timing derates the macro by 10%, which gives 240 ps and 55 ps.
Every figure that rests on this view is an estimate. Power is taken as 3.5 mW
per SRAM at full load, 28 mW a slice and 224 mW in all.

The kit's simulation model ORs each write into the old word, so the project
simulates the macro with its own model, which has the LEF's ports and is
named as the macro's model. At each rising edge of ``clk`` it behaves as
follows:

* With ``ce_in`` and ``we_in`` high, ``wd_in`` replaces the addressed word and
  ``rd_out`` shows the old word.
* With ``ce_in`` high and ``we_in`` low, ``rd_out`` shows the addressed word.
* With ``ce_in`` low, ``rd_out`` becomes unknown.
* With ``ce_in`` high and an unknown ``we_in`` or address, the whole array
  becomes unknown.

The read data is therefore valid only in the cycle after a read, and a write
slot replaces it. The slice captures the odd element of each word in a hold
register for the second cycle of the pair.

Clocks and modes
----------------

=============== ========= ========= ============================================
clock           ``func``  ``shift`` domain
=============== ========= ========= ============================================
``core_clk``    943 ps    10 ns     the slices, spine, east strip and the
                                    core side of the register port
``reg_clk``     8 ns      10 ns     register port, asynchronous to
                                    ``core_clk``
=============== ========= ========= ============================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps for both clocks in both
modes. Setup is timed at SS, 0.63 V and 100 C, and hold at SS and at FF, with
5% on-chip variation and the 10% on the SRAMs. In ``shift`` both clocks run at
10 ns from their pins.

============ =========== =============================================
mode         ``scan_en`` timed
============ =========== =============================================
``func``     0           functional paths and port budgets
``shift``    1           scan shift paths through the chains
============ =========== =============================================

The top's clock enters at the south edge and runs up the channel between the
two columns of slices on M7, with a branch to each row. The top's port
registers (ingress, credit and egress output) are balanced against the
slices' insertion delay, and each must sit within 5% of the period (47 ps)
of the mean clock arrival at the port registers. Flat timing across the two
levels checks the balance.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each passes a two-flip-flop ``rse_reset_sync`` in its own domain, and the
logic behind it is reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. The top's synchronized core reset reaches each slice
through one register per slice, which drives the slice's ``rst_n``. The
effects and the minimum lengths are binding as the Otaru-RSE interface gives
them (section Resets).

============== ================ ==============================================
reset          minimum          effect when asserted alone
============== ================ ==============================================
``core_rst_n`` 8 ``core_clk``   traffic, chunks, credits, the staged job and
               cycles           results in flight are discarded, the applied
                                job returns to BF16, mask 0xFF and key 0, and
                                512 credits a port follow the release
``reg_rst_n``  4 ``reg_clk``    the shadow registers return to their reset
               cycles           values and an open apply handshake is
                                dropped, and the core's jobs are kept
============== ================ ==============================================

No port accepts a transfer while the logic behind it is in reset. A core
reset does not wait for the link partners, which must reset their credit
counters with it.

A minimum length is counted in the register stages that the asserted reset
passes, from the first edge that takes the pin low, until the last register
that it clears has been reset.

* The register reset passes the two synchronizer flip-flops, whose output
  clears the apply request, and a delay of two ``reg_clk`` cycles before the
  shadow registers clear. The shadow therefore stays stable for a copy that
  the core began just before the reset. That is 2 + 2 = 4 cycles.
* The core reset passes the two synchronizer flip-flops, the reset register
  in front of each slice and the slice's input stage, that is 2 + 1 + 1 = 4
  stages. The minimum of 8 cycles is twice that count, and the other four
  cycles are margin.

The release passes the same stages. The top therefore leaves reset one cycle
before the slices, which matches the ingress register in front of the slice
input stage, so the first flit accepted after a reset reaches a slice that is
out of reset.

Crossings between reg_clk and core_clk
--------------------------------------

=================================== ============ ===============================
signal                              direction    scheme
=================================== ============ ===============================
apply request                       to core      ``rse_sync``, two flip-flops
apply acknowledge                   to register  ``rse_sync``, two flip-flops
shadow key, format, mask (73 bits)  to core      data qualified by the
                                                 synchronized request
core pending, idle and error bits   to register  ``rse_sync`` on each bit
=================================== ============ ===============================

Every path between the two clocks is bounded by ``set_max_delay`` of one
``core_clk`` period (943 ps) without clock latency, and its hold check is
removed. The reset pins reach only their synchronizers and are bounded by one
period of their clock.

The shadow registers cross without a synchronizer. The core loads its staging
register from them only while the synchronized request is high and its
acknowledge is low, and this is safe because the shadow does not change
around that window:

* The request rises at least one ``reg_clk`` cycle after the last shadow
  write, and the staging register loads at least two ``core_clk`` edges after
  the request reaches the synchronizer. The data settle within the 943 ps
  bound well before that.
* Shadow writes wait while a handshake is open, and a register reset clears
  the request two ``reg_clk`` cycles (16 ns) before it clears the shadow. The
  core copies within three core cycles of seeing the request, and it sees the
  request's fall at most three core cycles after it, so its last possible
  copy lies about 5.7 ns after the fall, well inside the 16 ns.

A status bit can change while a read samples it. Each such bit is a sticky
flag or a level, so a read shows its value from before or after the change,
and the order against an apply is free. The apply-pending bit is the OR of the
core's synchronized pending bit and a ``reg_clk`` flag that is held from the
``APPLY`` write until the handshake has closed, so it never reads 0 between
the write and the apply.

Scan and clock gating
---------------------

The design has full scan. ASAP7's SDFH scan flip-flops have only a QN output,
so a chain inverts once per flip-flop, and the scan shift simulation
expects that.

============ ================= ============ ====================================
chains       ``scan_in`` bits  clock        registers
============ ================= ============ ====================================
4s to 4s+3   4s+3:4s           ``core_clk`` slice s, four chains in each slice
32 to 38     38:32             ``core_clk`` the top's core registers
39           39                ``reg_clk``  the register port's ``reg_clk``
                                            registers
============ ================= ============ ====================================

The core and register domains are on separate chains, so no chain needs a
lockup latch. No chain ends on the first stage of a synchronizer, because
``scan_out`` would then carry a value that can be metastable in functional
operation. Each synchronizer's first stage is followed in its chain by its
second stage, so the first stage drives only the second.

Clock gates are ``rse_icg`` cells (ICG with a test enable), with SE tied to
``scan_en`` so that the gated registers shift. They gate the adder pipeline
(one gate per stage, enabled by the valid entering the stage), the lane pair
registers (enabled by a valid even partial) and the entries of the egress
FIFO. Valid bits and control state are never gated.

Port registers (ingress, credit and egress output) are never gated. They must
sit within 47 ps of the mean clock arrival, and a hand-built trunk does not
balance gated branches against ungated ones. The ingress registers load every
cycle, and the registered ``ig_valid`` qualifies them.

Power
-----

The design has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and 0.63 V
at the slow corner. A slice routes its grid to supply pins on M6 straps, and
reaches the SRAMs' M4 stripes from M5 and M6 straps above them. The top
crosses the slices' M6 pins with M7 straps and may take straps higher where
the drop needs them.

The 3% static IR drop of each rail is shared as 1% inside a slice and 2% in
the top, because the two levels' drops add and the top's long straps carry the
current of all eight slices. Scaled from the strap widths, the top's drop
comes to 1.4 to 2.8% and a slice's to about 0.2% (estimates), so an even split
of 1.5% each would leave the top short. The drop is computed at the
workload's power with 3.5 mW per SRAM.

Floorplan
---------

Slice
~~~~~

The slice's core area is the area of its cells and SRAMs at 52% utilization.
Utilization counts each SRAM at its LEF outline (702.24 um2, not the Liberty
area of 688 um2) and counts taps as cells. One project script measures it on
this basis in both revisions and states the basis with the figure.

============================================== ==========================
item                                           area
============================================== ==========================
SRAMs, 8 x 16.72 x 42 um                       5,618 um2
cells, each flip-flop at its SDFH size         3,028 um2 (first synthesis,
                                               run slice-place-02)
core area, (3,028 + 5,618) / 0.52              16,631 um2
core, aspect 113/150 on the site grid          148.068 x 112.320 um
die, with margins of 1.08 um in x and 2.16 um  150.228 x 116.640 um
in y
============================================== ==========================

The margins keep the edge rails' vias inside the die and the SRAMs' M4 pins
on their tracks. Taps add 74 um2, and placement with its repair buffers gives
52.34% on this basis (run slice-place-02).

The SRAMs form four mirrored pairs (c0 with c1, c2 with c3, c4 with c5, c6
with c7) whose pin edges face a shared channel of 16 um. The channel holds the
pair's lane writes, read capture and first-level adder. Each SRAM has a halo
of 2 um.

The pairs sit in the slice's four corners, flush with the core's edges. In
each pair the western macro is mirrored (MY) so that its pins face east, and
the eastern one is placed R0 with its pins facing west.

====== ============== ================ =========== ==============
pair   corner         x (um)           y (um)      orientation
====== ============== ================ =========== ==============
c0, c1 north-west     1.080, 33.804    72.480      MY, R0
c2, c3 south-west     1.080, 33.804    2.160       MY, R0
c4, c5 north-east     99.738, 132.428  72.480      MY, R0
c6, c7 south-east     99.738, 132.428  2.160       MY, R0
====== ============== ================ =========== ==============

The central cross is 49.2 um wide between the pairs and 28.3 um tall between
the rows of macros. It holds the second and third adder levels (the second
level in its northern and southern parts, next to the pairs it adds), the
rounding, the random word and the control.

The lane, read, configuration and reset pins are on the slice's west edge on
M4 and M6, running from north to south as the north pairs' lanes, the read
and job controls in the middle, then the south pairs' lanes. The result pins
are on the east edge on M4 and M6 between the east pairs, near the rounding.
``core_clk`` is in the middle of the south edge on M5, flanked by
``slice_id`` and the scan pins. The north edge has no pins. All slices are
placed R0.

Top
~~~

The top is a rectangle with a vertical spine along the west edge, the slices
in four rows of two to its east (slices 0 and 1 in the north row, slice 2r in
the west column of row r), an east strip for the egress and a south strip for
the register port, the clock and reset entry and the scan pins. A channel runs
north of each row, the one for row 0 along the north edge, and one runs
between the two columns.

Each channel is 12 um, the specification's limit. The channel north of a row
carries the east slice's 336 lane bits across the west slice, the read issue
signals and the west slice's results, about 380 bits. Its horizontal tracks
on M2, M4 and M6 number 12 x (1/0.036 + 1/0.048 + 1/0.064) = 770, so the
traffic takes about half of them, and the rest is left for the repeaters'
local wiring and the grid. The channel between the columns carries the clock
trunk on M7, the lanes that turn down into the east slices and the ``cfg_``
signals from the south strip. The west slices take ``cfg_`` up the spine.

================== ==================================================
dimension          value (estimate)
================== ==================================================
width              spine, two slices, channel and east strip, 20 +
                   150 + 12 + 150 + 15 = 347 um
height             4h + 4c + s = 4 x 113 + 4 x 12 + 21 = 521 um
height over width  1.50
================== ==================================================

The spine holds about 2,900 flip-flops and 9,000 cells (estimates), which
take under a fifth of its 20 um width over the full height. Its width is set by the
vertical wiring of the position, valid, read and configuration signals to
all rows. The east strip holds the 24-step FIFO, the packer and the 162
output flip-flops, about 1,600 um2 of cells (estimate) near the middle of the
east edge.
The south strip is 21 um, of which about 13 um is spare height for revision B.

=========== ================= ======== =================== ====================
row         slices            y (um)   lane pins, band in  band kept for
                                       revision A (um)     revision B (um)
=========== ================= ======== =================== ====================
0 (north)   0, 1              396      396 to 521          400.5 to 521
1           2, 3              271      271 to 396          280 to 396
2           4, 5              146      146 to 271          159.5 to 271
3 (south)   6, 7              21       21 to 146           39 to 146
=========== ================= ======== =================== ====================

The y column gives the south edge of each row in revision A. Each port's
lane pins are placed at the height of the row that uses them, so
the 2,048 data bits of a flit cross the spine sideways. A row band takes 512
lane pins, which the narrowest band of 107 um holds at 0.21 um pitch on M4 and
M6.

========================================= ===== ==============================================
pins                                      edge  position (estimate)
========================================= ===== ==============================================
``ig_data``                               west  in the band of the row that uses them, as the
                                                row table gives
``ig_index``, ``ig_valid``, ``ig_credit`` west  middle, y = 240 to 310 um, beside the tracker
``eg_``                                   east  grouped round ``eg_ready`` at the middle, y =
                                                245 to 280 um, with the output flip-flops
                                                beside them
clocks and resets                         south at the foot of the channel between the
                                                columns, x = 176 um
``rp_``                                   south west of the clocks
``scan_``                                 south east of the clocks
no pins                                   north
========================================= ===== ==============================================

Revision B
~~~~~~~~~~

Revision B removes a full-width strip of 6% of the top's height at the south
edge, 0.06 x 521 = 31.3 um. Taking all of it from the slices would cost each
7.8 um and leave them at 55.9% before placement buffers, and SRAM hold buffers
and repair growth add about a point, which is too close to the 56% limit.
Revision A's south strip therefore carries about 13 um that revision B
removes, and each slice loses about 4.5 um (4%).

=================== ============== ==============
figure (estimate)   revision A     revision B
=================== ============== ==============
top height          521 um         489.7 um
south strip         21 um          7.7 um
slice outline       150 x 113 um   150 x 108.5 um
slice utilization   52%            54.2%
channels            12 um          12 um
=================== ============== ==============

Revision B keeps the chip's coordinates. Its die starts at y = 31.3 um of
revision A, and its rows lie at y = 400.5, 280, 159.5 and 39 um. West and east
pins keep their exact positions, so none may lie in the south 6% of revision
A. Each row's lane pins are therefore placed where the row's band in both
revisions overlaps, as the row table gives. South pins keep their order and
move up with the edge. The floorplan and pin scripts take the outline as a
variable.

Slice port budgets
------------------

The slice is closed against budgets derived from the top's floorplan. Each
input from the top comes from a top register, and the longest lane wire runs
from the spine across the west slice of a row to the east slice, about 170
um. The results of the west slice run about 180 um to the top result register
in the east strip. The wire delay is an assumption to be confirmed at
placement.

================================================= =============== ================
term (estimate)                                   input           output
================================================= =============== ================
top register clock to output, SDFHx1 at SS        110 ps
buffered wire at SS, 1.0 ps/um                    170 ps          180 ps
top register setup at SS                                          40 ps
sum                                               280 ps          220 ps
budget                                            350 ps          350 ps
================================================= =============== ================

The input budget applies to ``in_``, ``rd_``, ``cfg_``, ``rst_n`` and
``slice_id``, and the output budget to ``res_``, and both apply to the scan
pins. The slice keeps 943 - 28 - 350 = 565 ps for its part of each path.

The budgets are the slice's share of a path and do not limit the top, which
is timed with the slice's timing model. ``in_valid``, ``in_pos`` and ``rd_``
start at the middle of the spine and run up to about 400 um to the east slice
of row 0 (about 510 ps), and ``cfg_`` starts in the south strip and runs up to
about 500 um (about 610 ps). Their registers in the slice lie within about 100
um of its pins (about 140 ps with setup), so the whole paths take about 650
and 750 ps of the 915 ps available (estimates). Flat timing checks these sums.
