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

A measured figure has its run named beside it: a flow run (slice-place-02,
slice-route-01, top-place-01) or a run of the sign-off bench at commit
04b5794. Figures that rest on the placed-only abstract of the slice or on the
typical-only SRAM view are marked as estimates, and so is every figure
without a run.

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
its index against the port's expected index and passes partial k to slice k,
with the buffer and position that the expected index gives.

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
least 7,950 and at most 21. The workload run of the sign-off bench at commit
04b5794 gives 8,000 and 17.

Units
-----

There is one module to a file. Clock gates, synchronizers and SRAMs are used
only through the wrappers ``rse_icg``, ``rse_sync``, ``rse_reset_sync`` and
``rse_sram``. The first synthesis counts come from run slice-place-02 for the
slice and run top-place-01 for the top.

================== ===== ==================================== ============= ==============
unit               level function                             estimate      first
                                                                            synthesis
================== ===== ==================================== ============= ==============
``rse_fp32_add``   slice pipelined FP32 adder, round to       2,300 each    1,973 each
                         nearest even, subnormals flushed
                         (seven a slice)
``rse_add_tree``   slice fixed-order three-level tree, one    16,000 with   24 own, 13,866
                         clock gate a stage                   adders        with adders
``rse_prng``       slice carry-less multiply, reduction       2,500         2,211
                         modulo P, xor-shift
``rse_round``      slice stochastic rounding to BF16 or       1,200         728
                         E4M3
``rse_lane_write`` slice pair register, word register, write  2,400 for     3,344 for
                         slot (one per contributor)           eight         eight
``rse_slice_ctrl`` slice read sequencing, read capture,       1,500         1,972
                         result valid
``rse_slice``      slice the partition, SRAM wrappers and     27,000        112 own,
                         glue                                               22,233 in all
``rse_ingress``    top   input registers, expected index,     6,500         5,995
                         lane split
``rse_tracker``    top   counts per port and buffer,          2,500         2,125
                         chunk-ready, read issue, credits,
                         apply at idle, applied job
``rse_egress``     top   result register, 23-entry FIFO,      7,000         7,940
                         packer, egress registers
``rse_regs``       top   register port, shadow registers,     1,500         890
                         apply handshake, staging copy
``otaru_rse``      top   the top, synchronizers, reset        18,000 own,   17,059 own
                         registers and glue                   234,000 in    (109 outside
                                                              all           the units),
                                                                            194,923 in all
================== ===== ==================================== ============= ==============

The slice count, ``NUM_SLICES``, is the sizing parameter, and the
requirements accept 6 to 8. It stays at 8, because eight engines of one
element a cycle, the 64 SRAMs and the mapping of element i to slice i mod 8
hold only at 8. When the first synthesis gives a cell count that is off the
estimate, the planned figure is corrected and the function is left as it is.

The first synthesis came in under the estimate. The adders came out at 1,973
cells each against 2,300, and the tree with them at 13,866 against 16,000,
which is most of the difference to the units' estimates. The plan's 27,000 a
slice also held about 3,400 cells above the sum of those estimates. The
planned figures are therefore corrected to the measured ones, and the plan's
figures are kept as the original estimate.

The specification's ``cells`` figure of each level (54,000 for the slice and
36,000 for the top's own cells) is a ceiling, not a plan: it stands at twice
the level's estimate, because synthesis settings alone move a count by about
half. The estimates stay at 27,000 and 18,000, and the corrected planned
figures stand beside them in the table below. A first synthesis under the
estimate is therefore no miss of the size target.

=============== ================== =================== ================
level           original estimate  first synthesis     planned cells
=============== ================== =================== ================
``rse_slice``   27,000             22,233              about 22,200
``otaru_rse``   18,000 own         17,059 own          about 17,100 own
all levels      234,000            194,923             about 195,000
=============== ================== =================== ================

After scan stitching, the clock tree, hold repair and routing, the slice
holds 27,733 cells (run slice-route-01). Most of the growth is about 5,200
hold buffers on the SRAM inputs (50 ps hold at every corner), on slice inputs
with a minimum input delay of 0 ps and on scan paths.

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
second step reaches the packer. The latency run of the sign-off bench at
commit 04b5794 measures 17 and 18 cycles in BF16 and 18 and 19 in E4M3, one
of each for the two slot alignments.

The two cycles under the limit are kept for register stages that the long
wires from the spine to the slices and from the slices to the east strip may
need. The placed top needs none of them (run top-place-01, an estimate,
because the slices enter it as the placed slice's abstract and Liberty).

Apply path
~~~~~~~~~~

``rse_regs`` keeps the register port, the handshake and the staging register,
and sends the tracker a registered pulse for each new copy. ``rse_tracker``,
beside the state that an apply resets, decides the apply and holds the
applied job. The ``cfg_`` inputs of the slices and the mask of the ingress
therefore start in the spine, and only registers cross from the register port
to the spine.

=========== ================================================== ===============
edge        register                                           unit
=========== ================================================== ===============
C           staging copy, acknowledge and staged pulse, while  ``rse_regs``
            the synchronized request is high and the
            acknowledge low
C+1         apply pending                                      ``rse_tracker``
A >= C+2    first edge with pending and idle: applied key,     ``rse_tracker``,
            format and mask, expected indices, buffer and      ``rse_ingress``
            chunk counter cleared, error bits cleared
A+1         job registers at the slice inputs, egress restart  ``rse_slice_ctrl``,
                                                               ``rse_egress``
A+2         egress index cleared                               ``rse_egress``
=========== ================================================== ===============

Flow control
------------

Egress result buffer
~~~~~~~~~~~~~~~~~~~~

Egress back-pressure never stalls a read that has been issued. The tracker
counts the steps in flight from the edge that issues a read (two steps, one
for each element of the word) until the packer passes them into the egress
output register or the skid entry. The egress registers the number of steps
passed on, and the tracker registers it again before it subtracts it. A read
is issued only while the count is at most 22, so at most 24 steps are
counted.

A counted step lies in the slices, the result register, the FIFO or the
packer, or has just passed on. The FIFO grows only while the packer holds a
complete beat that it cannot pass on, which is one step in BF16 and two in
E4M3, so its 23 entries and the packer hold every counted step. Each step already issued therefore
finds room even when ``eg_ready`` stays low. Back-pressure stops the reading
and, through the credits, the contributors, and nothing behind the read
stalls.

The limit follows from the round trip of the count. A word read at edge R
(edge 3 of the latency table) has its first step in the egress output
register at R+14 and its second at R+15 in the best case, and both at R+16 in
the worst. Each step is subtracted two edges later, so it is counted for 16
to 18 cycles. At one step a cycle, at most about 18 steps are counted in
sustained traffic, and a further read needs the count at 22 or less. The
limit therefore never stops sustained traffic, which the workload run
confirms at 8,000 elements per 1,000 cycles, and the spare steps cover
register stages that the top may add. The backpressure and random runs of
the sign-off bench at commit 04b5794 check every beat under random
``eg_ready``.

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
Every figure that rests on this view is an estimate. The requirements take
3.5 mW per SRAM at full load. The macro's Liberty gives about 3.0 mW at the
workload, and the sign-off command adds 0.5 mW to each macro's Liberty power,
so each SRAM counts 3.5 mW: the routed slice draws 41.50 mW at the workload,
28.0 mW of it in its eight SRAMs (make-signoff-06, at TT, an estimate).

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

The macro's pins need 50 ps of hold at every corner. On a leaf of the
register tree, with its 25 fF clock pin, a macro was clocked 10 to 15 ps after
the registers that drive its write data, address and write enable, and those
pins took 845 of the 1,885 hold cells of revision B's tree stage. Each macro is
therefore clocked from a buffer of its own beside it, fed from three buffers
above its nearest leaf: about 35 ps ahead of those registers at FF, with 271
ps or more of setup slack left on its inputs at SS and more on the paths from
its read data. The stage then needs 1,140 hold cells (revision B's slice,
tree stage: 55.65% against 56.12%).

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
``shift``    free        scan shift paths through the chains, those of
                         the registers behind clock gates included,
                         and the functional paths at the shift period
============ =========== =============================================

The ``shift`` mode leaves ``scan_en`` free rather than holding it at 1:
OpenSTA passes no rising edge through an ICG cell whose test enable is a
constant 1, so every register behind a clock gate would go untimed.

The top's clock enters at the south edge in the middle of the column channel.
A buffer beside the pin drives a trunk up the channel, through a relay buffer,
to a buffer midway between the second and third rows. That buffer splits to
one branch buffer midway between the first two rows and one midway between
the last two, so that every row is the same distance from the split. Under
each row a branch feeds one tap for the row's two slices, whose clock pins sit
in the middle of their south edges, and the roots of the top's own registers
of that row: one for the spine, one for the east strip, one for the channels
and one for the clock gates of the egress FIFO. The tree builder builds a tree
under each root, and under each clock gate, with the root as the clock
source, so that it balances gated branches within a root.

A slice's registers are clocked at its tap's latency plus the slice's own
insertion delay, taken as the mean of the shortest and longest clock paths
in its timing view. Delay buffers then go in ahead of every root whose
registers are early at the slow corner, until each root lies within about
half a buffer's delay of the latest one. The port registers (ingress, credit
and egress output) so sit at the same mean arrival as the slices' registers.
The sign-off bar for ASAP7 holds each port register within 5% of the period or
30 ps of the mean clock arrival at the port registers, which is 47 ps in
``func`` and 500 ps in ``shift``. Flat timing across the two levels checks the
balance.

Routed and extracted, the roots no longer agree: in run top-route-04 they
spread over 56.5 ps at SS and 30.0 ps at FF, where the tree stage had
estimated 28.3 and 11.9 ps, because the long feeds of the west spine's second
row came out about 25 ps later than the others and the slices' taps about
13 ps earlier. The ECO stage therefore balances the roots again on the
extracted wires. It swaps the clock buffers of each root's own chain (the
feeds, the delay buffers and the root) between the kit's L, SL and R flavours,
one at a time, towards the median root, and keeps a swap only where the root
comes nearer. The three flavours are drawn alike, so no wire moves.

The slice's tree passes the sign-off clocks check (run slice-route-01).

=============================================== ============ ==========
figure                                          measured     bar
=============================================== ============ ==========
insertion delay at SS                           291 ps
clock skew                                      81 ps
port registers from the mean arrival, ``func``  31.8 ps      47 ps
port registers from the mean arrival, ``shift`` 49.4 ps      500 ps
clock pin slew at TT                            39.8 ps      60 ps
=============================================== ============ ==========

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each passes a two-flip-flop ``rse_reset_sync`` in its own domain, and the
logic behind it is reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. The top's synchronized core reset reaches each slice
through one register per slice, which drives the slice's ``rst_n``.
``reg_rst_n`` also passes a second ``rse_reset_sync`` in ``core_clk``, which
holds the core's acknowledge and staged pulse in reset, so a request
flip-flop that the register reset has not yet cleared cannot stage a random
shadow when both resets start together. The effects and the minimum lengths
are binding as the Otaru-RSE interface gives them (section Resets).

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
register reset                      to core      ``rse_reset_sync``, two
                                                 flip-flops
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
expects that. The simulation gives each scan flip-flop's output 10 ps in its
cell models. The kit's models have no delay, so behind a clock tree a
flip-flop's new output can reach the next one in the same time step as its
clock edge, and a chain then skips a bit (chain 35 of the top's clock tree
netlist did, 903 cycles for 904 flip-flops).

============ ================= ============ ====================================
chains       ``scan_in`` bits  clock        registers
============ ================= ============ ====================================
4s to 4s+3   4s+3:4s           ``core_clk`` slice s, four chains of 704
                                            flip-flops in each slice (run
                                            slice-route-01)
32 to 38     38:32             ``core_clk`` the top's core registers
39           39                ``reg_clk``  the register port's ``reg_clk``
                                            registers
============ ================= ============ ====================================

A slice's chains are stitched by place, in bands, before the clock tree.
Once the tree stands, runs of one to three flip-flops move to a neighbour
within 4 um, either way round, where the hold of the scan links then needs
fewer delay cells; a link out of a register whose output needs delay on a
functional path anyway counts as free up to that delay. The chains keep their
end points, and no chain ends on a synchronizer's first stage. In revision B's
slice this took the tree stage's hold cells from 2,106 to 1,885 and the scan
links from 6,711 to 5,207 um.

Both outlines share one set of chains, so that every register has the same
scan input in both layouts (the ``logic`` kind of revision B's frozen check)
and one test program shifts both. Revision B's slice, the fuller one,
stitches and reorders them by its own placement and tree, and revision A's
slice takes them as they are. Kept the other way round, revision A's chains
needed 1,541 hold cells at revision B's tree stage, where B's own need 1,108,
and put B's routed slice at 56.04% (run revision-b-slice-route-03).

The stitching removes the tie nets that the chains free in the order of
their names. Removed in the order of their addresses in memory, as until
commit 6c51ca9, they left the database's free lists, and with them the ids
of the later repairs' cells, different from run to run, and every stage
after the stitching gave another layout (the slices' setup +24.0, +22.7 and
+18.5 ps in make-signoff-01, -03 and -04).

The top's core registers are split between the west and the east half of
the die in proportion to their count, and each half is cut into chains of
equal length from the south. Each core chain starts and ends on a register
next to the scan pins at the south end of the east strip, so that its long
hops run between registers with a whole cycle and not through a port. The
core and register domains are on separate chains, so no chain needs a
lockup latch. No chain ends on the first stage of a synchronizer, because
``scan_out`` would then carry a value that can be metastable in functional
operation. Each synchronizer's first stage is followed in its chain by its
second stage, so the first stage drives only the second.

Clock gates are ``rse_icg`` cells (ICG with a test enable), with SE tied to
``scan_en`` so that the gated registers shift. They gate the adder pipeline
(one gate per stage, enabled by the valid entering the stage), the lane pair
registers (enabled by a valid even partial), the read index, hold and tree
input registers of the slice control and the entries of the egress FIFO. Valid bits and control state are never gated.

Port registers (ingress, credit and egress output) are never gated. They must
sit within 47 ps of the mean clock arrival, and a hand-built trunk does not
balance gated branches against ungated ones. The ingress registers load every
cycle, and the registered ``ig_valid`` qualifies them.

Power
-----

The design has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and 0.63 V
at the slow corner. A slice routes its grid to supply pins on M6 straps, and
reaches the SRAMs' M4 stripes from M5 and M6 straps above them. The top
crosses the slices' M6 pins with M7 straps and carries the supply over the
die on M8 and M9.

The 3% static IR drop of each rail is shared as 1% inside a slice and 2% in
the top, because the two levels' drops add and the top's long straps carry the
current of all eight slices. Scaled from the strap widths, the top's drop
comes to 1.4 to 2.8% (estimate), so an even split of 1.5% each would leave
the top short. The drop is computed at the workload's power, with the SRAMs
at the power given under Memories.

The routed slice drops 0.545% on ``VDD`` and 0.579% on ``VSS`` (4.05 mV at
41.5 mW, static, fed at its M6 pin shapes, make-signoff-06), inside its
1% share. The
slice's figure rests on the SRAMs' power and is an estimate.

The top's grid is sized by its drop into the slices. The sign-off's static
analysis takes each slice's current at one node on the slice's centre line,
tied to the midpoints of its M6 supply pins, so a slice's whole current climbs
to M9 through the M7 pair and the M8 straps nearest that line. With M8 and M9
straps of 1.6 um at a pitch of 21.6 um, the top dropped 3.59% on ``VDD`` at
the old SRAM power (run top-signoff-01), 15.4 mV at 42 mW a slice in the
flow's own analysis, of which 7.1 mV on the slices' M6 pins, 3.2 mV on M7,
3.1 mV on M8 and 1.5 mV in the V6 arrays. M8 and M9 therefore run at half
that pitch, 10.8 um, with each M9 pair standing over an M7 pair, which takes
the slices' nodes to 8.6 mV (1.23%) in the same analysis. M8 and M9 carry no
signals, so the denser straps cost no routing.

========= =========================== =============================
layer     straps (width, spacing)     pitch and phase
========= =========================== =============================
M5, M6    0.12 and 0.288 um pairs     10.8 um, in the top's own rows
M7        0.544 um, 0.256 um apart    10.8 um, half a pitch from the
                                      column channel's middle
M8        1.6 um, 0.8 um apart        10.8 um, horizontal
M9        1.6 um, 0.8 um apart        10.8 um, each pair over an M7
                                      pair; the top's supply pins
========= =========================== =============================

The top's own rows take their rails on M1 and M2 and reach the M5 straps
through via stacks wherever a strap crosses a rail. The straps stop 1 um
round each slice, one micrometre inside the placement halo of 2 um: stopped
at the halo itself, they ended 28 nm short of a via on the last rail under a
row of slices, and in revision B's top that VSS rail, fed only from the spine
and the east strip 162 um away, dropped 136 mV (19.49%, run
revision-b-top-signoff-01). The grid stage fails on any rail that reaches no
strap over three M5 pitches (32.4 um). Revision A's top drops 1.363% on
``VDD`` and 1.213% on ``VSS``, 1.908% and 1.792% in all with the slice's, and
revision B's top 1.528% and 1.463%, 2.043% and 2.012% in all, within 3%
(make-signoff-06).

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
on their tracks. Utilization is given below as cells, taps and memories as
placed over the core, and for sizing with the cells of the first synthesis
and each flip-flop at its SDFH size.

=============================================== =========== ==============
stage                                           utilization run
=============================================== =========== ==============
sized, before taps                              51.98%      slice-place-02
placed, with taps (74 um2) and repair buffers   52.34%      slice-place-02
after the clock tree and hold repair            55.09%      slice-route-01
routed, the sign-off ``utilisation_pct``        55.20%      slice-route-01
=============================================== =========== ==============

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
between the two columns. The outline figures come from the floorplan of run
top-place-01.

================== ==================================================
dimension          value
================== ==================================================
width              spine, two slices, column channel and east strip,
                   20.736 + 2 x 150.228 + 10.944 + 26.352 = 358.488 um
height             4 x (116.640 + 11.000) + 27.280 = 537.840 um
height over width  1.500
================== ==================================================

The height is set by revision B. Its four rows of 112.320 um slices, four
channels of 11 um and a south strip of at least 10.8 um must fit in 94% of
the height, so H = (4 x (112.320 + 11.000) + 10.8) / 0.94 = 536.3 um, rounded
up to the slice's height step of 2.16 um. The width is the height over 1.5,
with each part placed on the site and track grid. The spine and the east strip share what the slices and the
column channel leave, in proportion to the area of their logic at synthesis
(1,068 um2 for the ingress and tracker, 1,333 um2 for the egress, flip-flops
at their scan size).

Each channel is 11 um nominal, under the specification's limit of 12 um.
The rows are placed on the M4 and M6 track grid, which leaves the channels
north of the rows at 11.088, 10.848, 11.040 and 11.040 um and the column
channel at 10.944 um. Revision B's column channel is 11.952 um, the widest
on the grid under the limit, taken from its east strip (25.344 um) so that
its die, spine and west column stay revision A's: its slices carry the same
lane pins on a west edge 4.32 um shorter and its south strip is 15 um lower,
and with the slice inputs held to 120 ps its global route overflowed by 374
at the column channel's mouths, where about 480 nets ran up the channel
against about 500 tracks (run top-route-07). The channel north of a row carries the east slice's
inputs across the west slice (336 lane bits, 29 read bits and 73 job bits)
and the west slice's 16 result bits, about 455 bits. Its horizontal tracks on
M2, M4 and M6 number 11 x (1/0.036 + 1/0.048 + 1/0.064) = 707, so the traffic
takes about two thirds of them, and the rest is left for the repeaters' local
wiring and the grid. The channel between the columns carries the clock trunk
on M7 and the signals that turn down into the east slices' west edges.

The tracker's job and read registers (``key``, ``format``, ``mask``,
``rd_chunk``, ``rd_word`` and ``rd_valid``, 102 flip-flops) each drive the
same pin of all eight slices. The placement stage sets them in the spine at
the height midway between the north and the south row before global
placement and legalizes them after it, so that no slice pin lies farther than
half the rows' span and the column's width: placed by wire length alone, the
key registers followed their input, the staging copy in the south strip, to
a mean height of 85 um, about 570 um of wire from ``u_slice_1``'s pins (run
top-route-07). They stand in six columns 2.4 um apart on every third row,
13.8 um high: on every second row, the one free row between them had to take
the hold cells of their own inputs and their neighbours', and the ECO's delay
cells there could not be routed clean (top-route-08, make-signoff-01). The
top's global route assigns layers by resistance, so that these long nets lie
on M4 to M7 (16 to 24 ohm/um) rather than M2 and M3 (40 ohm/um).

The spine holds ``rse_ingress`` and ``rse_tracker``, 8,120 cells at
synthesis, and its cells and taps take 19.27% of it after placement. The east
strip holds the result register, the 23-entry FIFO, the packer and the 162
output flip-flops, 7,940 cells, and is 15.19% used. The south strip is 3.22%
and the channels are 3.24% used (run top-place-01, estimates). The south
strip is 27.280 um, of which 14.990 um is the spare height that revision B
gives up.

=========== ======== ============= ============= ========================
row         slices   y (um), A     y (um), B     lane pin band (um)
=========== ======== ============= ============= ========================
0 (north)   0, 1     410.112       414.528       410.112 to 526.752
1           2, 3     282.624       291.264       308.086 to 399.264
2           4, 5     154.944       167.808       154.944 to 246.122
3 (south)   6, 7     27.264        44.544        32.335 to 143.904
=========== ======== ============= ============= ========================

The y columns give the south edge of each row in revision A and revision B.
Each port's lane pins are placed at the height of the revision A row that
uses them, so the 2,048 data bits of a flit cross the spine sideways. Rows 1
and 2 leave the middle of the edge to the index, valid and credit pins, and
row 3's band starts just above the strip that revision B gives up. The bands
are the same in both revisions, although revision B's rows lie 4.4 to 17.3
um higher. A row band takes 512 lane pins, which the narrowest band of
91.2 um holds at about 0.18 um on M4 and M6.

========================================= ===== ==============================================
pins                                      edge  position
========================================= ===== ==============================================
``ig_data``                               west  in the band of the row that uses them, as the
                                                row table gives
``ig_index``, ``ig_valid``, ``ig_credit`` west  middle, y = 246.1 to 308.1 um, beside the
                                                tracker
``eg_``                                   east  y = 258.5 to 295.7 um, grouped round
                                                ``eg_ready`` at 277.1 um, with the output
                                                flip-flops beside them
``core_clk``                              south M7, x = 176.2 um, the middle of the column
                                                channel
``reg_clk``, ``reg_rst_n``                south west of ``core_clk``, x = 174.5 and 175.0 um
``core_rst_n``, ``scan_en``               south east of ``core_clk``, x = 177.4 and 177.9 um
``rp_``                                   south x = 41.5 to 75.1 um, under the west slices
``scan_`` of the west column's slices     south x = 126.0 to 140.9 um
``scan_`` of the east column's slices     south x = 249.5 to 264.4 um
``scan_`` of the top's chains 32 to 39    south x = 337.8 to 345.1 um, under the east strip
no pins                                   north
========================================= ===== ==============================================

South pins other than ``core_clk`` are on M5, and west and east pins on M4
and M6. Every pin lies on a track of its layer and clear of the top's straps.

Revision B
~~~~~~~~~~

Revision B removes a full-width strip of 6% of the top's height at the south
edge, 0.06 x 537.840 = 32.270 um. Each slice gives up two height steps of its
floorplan (4.320 um, 17.280 um over the four rows), and the south strip gives
up the other 14.990 um. Each step raises a slice's utilization by about one
point, which is why the slices give up no more than two.

========================= ========================== ==========================
figure                    revision A                 revision B
========================= ========================== ==========================
die                       358.488 x 537.840 um from  358.488 x 505.570 um from
                          y = 0                      y = 32.270 um
height over width         1.500                      1.410
south strip               27.280 um                  12.290 um
slice die                 150.228 x 116.640 um       150.228 x 112.320 um
slice core                148.068 x 112.320 um       148.068 x 108.000 um
channels north of rows    10.848 to 11.088 um        10.944 to 11.136 um
slice utilization, placed 52.32% (slice-route-05)    54.35% (revision-b-slice-
                                                     route-05)
slice utilization, routed 54.11% (slice-route-05)    55.80% (revision-b-slice-
                                                     route-05)
top placement, estimated  setup -100.0 ps, hold      setup -91.9 ps, hold
wires                     +11.4 ps (top-route-05)    +11.3 ps (revision-b-top-
                                                     route-03)
========================= ========================== ==========================

Slice utilization is held on the placed basis, as at RTL freeze: cells,
taps and memories as placed over the core, and the routed figure on the same
footing is held to revision B's limit of 56% in both outlines. Revision B's
slice is laid out from the same netlist in its own core, with the scan chains
that both outlines share (see Scan and clock gating).

Revision B keeps the chip's coordinates. Its die starts at y = 32.270 um of
revision A, and its rows lie at y = 414.528, 291.264, 167.808 and 44.544 um.
West and east pins keep their exact positions, so none may lie in the south
6% of revision A, and the lane bands of the row table serve both revisions.
South pins keep their order and move up with the edge. The floorplan and pin
scripts take the revision as a variable (``REVISION``). Revision B's tracks
are offset back onto revision A's grid, because the platform counts track
offsets from the die's south edge and 32.270 um is not a multiple of the M4
and M6 pitches. ``make compare-pins`` holds every west and east pin of
revision B to revision A's position and layer, and the south pins to revision
A's order (run revision-b-place-01).

Routing adds 1.5 to 1.8 points to a slice, most of it hold cells. Revision
B's slice came to 55.80% routed against 56% (run revision-b-slice-route-05),
after three changes: the SRAMs clocked ahead of their registers, the chains
reordered after the tree by the fuller slice, and the kit's delay cells for
hold. Both slices pass their sign-off (make-signoff-06).

Slice port budgets
------------------

The slice is closed against budgets derived from the top's floorplan. Each
input from the top comes from a top register, and the longest lane wire runs
from the spine across the west slice of a row to the east slice, about 170
um. The results of the west slice run about 180 um to the top result register
in the east strip.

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
With these budgets the routed slice has +24.8 ps of setup slack at SS and
+2.0 ps of hold slack at FF (run slice-route-01).

The budgets are the slice's share of a path and do not limit the top, which
is timed with the slice's timing model. ``in_valid``, ``in_pos``, ``rd_`` and
``cfg_`` start in the spine and run up to about 400 um to the east slice of
row 0 (about 510 ps). Their registers in the slice lie within about 100 um of
its pins (about 140 ps with setup), so the whole path takes about 650 ps of
the 915 ps available (estimates). The placed top meets setup at +46.0 ps at
SS, on ``eg_ready`` to the egress output flip-flops, and hold at +11.3 ps
with an ideal clock (run top-place-01, estimates). Flat timing checks these
sums once the top is routed.

The top times each slice against the slice's timing model, whose input
constraints are scalars taken at one input slew. The slice's input paths start
with hold cells whose delay grows with the slew that the top delivers: on the
routed slice of slice-route-05, an input's worst setup slack at SS is 237.5 ps
at 0 ps of input slew, 222.4 ps at 50 ps, 203.8 ps at 100 ps and 129.0 ps at
320 ps, about 0.34 ps for each ps. On revision B's routed top
(revision-b-top-route-04), 739 of the 3,576 slice inputs that the top drives
saw more than 80 ps, 260 more than 100 ps and four more than the 320 ps limit,
up to 527 ps at ``u_slice_1/cfg_key[7]``, at the far ends of long branches.
The model therefore takes the data inputs at the largest slew it allows them:
the slow and typical models are written with 120 ps at each data input, the
fast one, on which the top's hold is judged, with 0 ps, and each data input
carries a ``max_transition`` of 120 ps, which the top's repairs and the top's
sign-off hold it to. At 80 ps the top's repairs added about 3,300 buffers,
and revision A's top overflowed its global route in the column channel (2,648,
run top-route-06); 120 ps leaves to buffering the inputs driven slower than
about 100 ps (259 of 3,576 in revision B's routed top), at about 25 ps of
setup pessimism on the inputs driven fastest. The slow model's hold
constraints, taken at 120 ps, are optimistic for inputs driven faster, by up
to about 20 ps; flat timing judges hold at SS through the slice's own
netlist. With the 120 ps models, the tracker's registers at the middle and
resistance-aware layers, both routed tops meet setup at sign-off (+4.0 ps in
revision A, +5.0 ps in revision B, runs top-signoff-05 and
revision-b-top-signoff-02), and flat timing through the slices' netlists
meets setup in every mode and corner in revision A (+1.3 ps).

The minimum input and output delays are 0 ps against the mean clock arrival at
the slice's registers. The minimum input delay is derived from the routed top:
``make port-arrivals`` takes the earliest arrival of each input group at the
fast corner, over all eight slices, less the clock arrival at the slice's
clock pin and the mean latency of the slice's registers behind it (168.0 ps at
FF). On the routed top of run top-route-03, whose tree is balanced to the
slice view's insertion delay, the groups arrive as follows.

=============== ============== ===========================
group           earliest (ps)  pin
=============== ============== ===========================
``in_valid``    +42.1          ``u_slice_4/in_valid[5]``
``cfg_mask``    +10.9          ``u_slice_4/cfg_mask[6]``
``in_pos``      +7.8           ``u_slice_2/in_pos[34]``
``cfg_format``  +7.1           ``u_slice_6/cfg_format``
``rd_word``     +6.8           ``u_slice_4/rd_word[6]``
``rd_chunk``    +0.4           ``u_slice_4/rd_chunk[20]``
``rd_valid``    -2.1           ``u_slice_4/rd_valid``
``cfg_key``     -25.1          ``u_slice_6/cfg_key[44]``
``rst_n``       -26.6          ``u_slice_2/rst_n``
``in_data``     -30.8          ``u_slice_2/in_data[174]``
``scan_in``     -34.2          ``u_slice_6/scan_in[3]``
=============== ============== ===========================

Four groups arrive up to 34 ps ahead of the slice's registers. The view's
insertion delay is the midpoint of its shortest and longest tree paths, 146
ps at FF, which lies 22 ps under the registers' mean because most of them sit
near the longest path, so the top's registers are clocked ahead of the
slice's. A minimum input delay above 0 ps would not hold in this top, and the
slice keeps 0 ps. The top's hold check against the slice's view, and flat
hold across both levels, cover the earlier arrivals. The slice's hold buffers
are cut instead by the kit's delay cells (HB1xp67 to HB4xp67), which give up
to 34 ps at FF each: the slice's tree stage inserted 2,130 of them where it
had inserted 4,981 BUFx2 cells.

``eg_ready`` is the one top input whose window is narrow at both ends. It
arrives 0 to 613 ps after the mean clock arrival and enables the 162 egress
output registers in the same cycle. The 5% derates apply to 410 to 620 ps of
clock latency that the reference register and the output registers do not
share, which costs about 65 ps of setup at SS and 43 ps of hold at FF. So the
path from the pin to each register must stay under about 220 ps at SS and
over about 56 ps at FF. The enable branch, a buffer tree of fanout 77 into an
AND gate at each register, takes about 190 ps at SS, and the branch through
one OR gate into the same AO21 takes 36 ps at FF. The OR branch's AO21 pin has
about 100 ps of setup room at SS, so delay cells on that pin alone meet hold
and leave the enable branch as it is. The largest cell (HB4xp67) slowed the
pin by more than its room once its slow output edge was counted, so the
delay-cell step falls back to smaller cells and stacks them over rounds. On
the routed top (run top-eco-01) the ECO also put one on the enable branch's
pin of a register whose hold path ran there too. Its wire had no parasitics
while it was judged, and once routed it cost 26 ps, so that setup misses by
24.7 ps on 43 endpoints (run top-signoff-03).

Top routing
-----------

The slice's abstract blocks M6 up to its edge. The top's detailed router
ended wires on M6 0.016 um past the east edge, where the deck asks 0.072 um
from a shape wider than 0.032 um: five spacing faults at the west slices'
east edge in revision A (top-route-09), which neither the router's own
repair nor the ECO's rounds mended. They are the M6 ends of VIA67s dropped
from the first M7 track outside the edge (x = 171.024 um). In revision A the
route stage therefore sets a routing obstruction 0.1 um wide on M6 outside
each slice's east edge, and finish takes it out of the final database. The
strip is 0.032 um wide, the width of an M6 wire, and stands 0.008 um off
the edge; it leaves out each east pin (the result bits, on M4 and M6) and
0.032 um either side of it, eighteen strips a slice. The figures follow
from the deck: a strip no wider than a wire asks 0.032 um of room, so a
wire on a pin's own track passes and the next track's wire or via touches
the strip, and whatever keeps 0.032 um east of the strip lies 0.072 um from
the slice's own wide shapes. Earlier forms are recorded in the runs: laid
along the whole edge it kept the router from the pins (170 faults,
top-route-10); leaving out the pins' whole span and 1 um either side, two
faults stood (top-route-11); a strip 0.1 um wide is a wide shape that asks
0.072 um, so that 0.05 um beside each pin gave 98 faults against the strip
and 0.08 um let the next track's via into the gap (one fault,
top-route-12). The 0.032 um strip routed without a fault (top-route-13). Revision B takes
none: its top had no such fault, and with the strips its electrical
repair's incremental global route stopped (GRT-0183, make-signoff-02).

The route stage's setup repair holds the nets into the tree stage's delay
cells, and swaps no pins: in revision B, about 40 of those cells stand on
``eg_ready``'s 80-load fan-out net, and the repair's rebuffering of that net
found no global route to its pins and stopped the stage (RSZ-0074); with the
net held, its pin swap disconnected a pin from it (ODB-0372).

Before that repair, a net of more than 100 loads is split: the detailed
router flags such nets (DRT-0120, at 106 and 117 pins), and the constraints
set no fan-out limit. In revision B of make-signoff-02 the placement's
repair had left the core reset's gating with 116 loads on one BUFx24 along
the die's west edge. Its global-route estimate kept within the 320 ps slew
limit, it routed at 362.6 ps, and the ECO's buffer before its far loads laid
it again in that crowded strip with an M3 corner fault that twelve rounds
did not mend (revision-b-top-eco-01 and -02). Split here, it routed clean,
and the ECO did not touch it (make-signoff-03). Revision A's largest net has
97 loads.

Timing ECO
----------

The ECO stage mends the routed top on its extracted parasitics. Its first
pass balances the clock roots, swaps cells on setup paths to SLVT, puts a
buffer halfway along each wire whose far end is over the slew limit and
delay cells on the short branches of hold paths, and routes only the nets
whose pins changed, together with those that the route stage's detailed
router left in violation. Its edits are judged on parasitics in which the
new wires are missing, so that after routing some misses return: after
top-route-08, revision B's top missed hold by 12.0 ps at ``ig_valid[7]``, a
path that had met hold when the edits were chosen, and wires behind the
ECO's own slew buffers stayed at up to 458 ps.

Three further passes therefore run on the routed and extracted result,
each in its own session, the second and third with the same edits, and
each stands only if setup stays met and hold and slew are no worse (a pass that mends slew misses may leave the
hold total up to 1 ps worse); otherwise the database before it passes on.
The third also puts the loads of a large net that miss hold behind one buffer.
The ``eg_ready`` misses are of this kind: their paths share the input
buffer, an OR2 and the fan-out buffers with the enable branch, which keeps
about 15 ps of setup slack at SS, and part only at the AND-OR gate in front
of each egress output register, whose pin keeps about 63 ps. A single delay
cell on one of those pins makes the router lay the whole 61-load net again,
which cost its loads 26 ps once (run top-eco-01); one buffer before all the
missing loads splits the net instead and unloads the enable branch's driver.
The weakest buffer that leaves each moved pin 10 ps of setup slack stays.

The ECO's delay cells are the kit's SLVT ones (HB1xp67 to HB4xp67), which
slow down least from FF to SS (1.66 times at 10 ps of input slew and
2.9 fF, against 1.93 for RVT), and a cell must find 1.9 times its fast delay
in setup room at SS; a hold pass at SS in ``func`` follows the one at FF.
The window at the egress registers is nevertheless often closed before any
cell goes in: in make-signoff-04's revision B, 105 of the 110 endpoints
that missed hold after the first pass had no pin on their path with the
room that a covering cell needs, and revision B's top stays open on
``eg_ready`` hold (the sign-off pending list).

A fourth pass works on that window from both sides. On setup, a load pin
on the worst path of an endpoint that misses the 5 ps setup margin at SS
moves from a buffer's output net to the buffer's input net, one buffer at a
time from the endpoint back, and stays only where the endpoint gains at
least 1 ps, the total negative setup slack does not grow, and neither the
endpoint's hold nor the design's worst hold at FF falls below the 4 ps
margin or its earlier figure. On hold, a delay cell there needs 5 ps of
setup room besides its own delay, not 30, and the net-room rule gives way
on nets of at most 32 loads; in a first run of the pass on revision A of
make-signoff-06 with 12 ps asked, the short-branch pins that took an
HB1xp67 lost no more setup once routed than the cell's own delay. In make-signoff-06's revision A, after three
passes the four setup misses ran from the fan-out's BUFx24 through two
split buffers and two buffers of the tree stage's setup repair to the AND
gate ahead of each register, every cell already SLVT, and the short
branch's 10-load net took no delay cell for the net-room rule; the fourth
pass moved 25 pins, added 25 delay cells, and took the ECO's routed
figures from setup -12.5 to +2.5 ps and hold -2.3 to +1.3 ps. The bound on the nets comes from revision B of the same run,
where without it six delay cells went on the 94-load net of ``eg_ready``'s
fan-out buffer; routing it again cost its loads about 55 ps, and the pass
did not stand. With the bound, revision B's fourth pass put its cells
behind the tree stage's hold buffers on that net, whose wire to them then
read about 75 ps (not looked into), and again did not stand.

The routing rounds stop early where they do not move: three rounds whose
check finds the same violations count as the six after which new cells on
the nets in violation are taken back, and as the end of the rounds after a
take-back. A cell goes back only within 10 um of a violation; in
make-signoff-04 a slew buffer 40 um from an M5 fault on its input net went
back in each pass, the fault stayed, and sign-off read that slice input at
201 ps against its 120 ps limit.

Two placement rules come from the routed layouts. A slew buffer for a
single pin goes halfway along the routed wire, not halfway between its
ends: a slice in the way makes the wire run round it in the channels (264
um on M2 to M4 for a 118 um gap in revision B), and the straight midpoint,
moved off the slice, then lies next to the driver. A delay cell goes on no
pin of a port's own net: one between ``ig_valid[7]`` and its first cell, at
the die's edge, could not be routed.

A net with several pins over the slew limit gets one buffer before its far
loads, not one before each missing pin. In revision B of make-signoff-02,
the core reset's 117-load net (a BUFx24 at the north end of loads strung 40
um along the die's west edge) had 33 far pins over the limit after
routing; a buffer before each gave the net 33 more pins, the router laid it
again as a whole, and sign-off found 85 of its pins at up to 420.8 ps and
its paths 30 ps short of setup. The loads at least three quarters as far
from the driver as the nearest missing pin now go behind one buffer at
their centre (BUFx12f up to 24 loads, BUFx16f above), or one for each 40
along the group's longer extent.

Among the tracker's job and read registers at the spine's middle, the ECO
puts no delay cell within 10 um, since with the registers on every second
row such cells could not be routed clean. Since make-signoff-02 the
registers stand on every third row, and the hold misses left there were
scan hops, each behind a hold cell whose output net has a single load; a
delay cell on a net of two or three pins is now allowed there.

After routing, cells on a path that still misses hold go to a slower
flavour (SL, then L, then R), from the endpoint back, while the endpoint's
hold improves and every path through the cell keeps 5 ps of setup slack at
SS; a flavour is drawn like the others, so no wire changes. This reaches
endpoints where a delay cell does not fit: after top-route-13's ECO,
``eg_ready`` into ``u_egress.eg_data[64]`` missed hold by 6.4 ps with 28.9
ps of setup slack at SS, and the register's AND-OR gate and its fan-out
buffer, both SLVT after the setup swaps, went to RVT (top-eco-02). The
swaps aim at the 4 ps hold margin of the delay cells, not at 0: the ECO's
extraction and sign-off's differ by a fraction of a picosecond, and in
make-signoff-03 the ECO read revision A's last ``eg_ready`` endpoint at
0.0 ps and swapped nothing where sign-off read -0.6 ps.

The routed result is timed on its own extraction. Where the rounds leave
faults for sign-off, a session of its own extracts it, and a SPEF that
names instances or nets that the database lacks stops the stage. Before
this, such rounds wrote no SPEF, and the figures after routing and the
further passes read an earlier run's. In revision B's ECO of
make-signoff-02, pass 2's log lists 1,001 instances of the SPEF that it
read (the one pass 1 had timed its result on) missing from the database:
the gap between the ECO's figures after pass 1 (+16.6 ps setup, -36.9 ps
hold) and finish's (-30.0 and -4.8 ps), and pass 2's 161 slew buffers,
come from that.

Two margins of the hold passes come from flat timing. The functional
constraints give ``scan_en`` no input delay, so with its case analysis
lifted its own paths to the registers' scan-enable pins were untimed in the
flow's passes, and flat timing in ``shift`` found them missing hold by up to
57 ps (make-signoff-01): the ECO's passes with ``scan_en`` free set the
``shift`` mode's minimum input delay on it. And flat timing reads the
slices' scan inputs 19 to 22 ps worse at FF than the top does through the
slice's fast view (``u_slice_7``'s first scan input: +12.9 ps in the view
and -6.4 ps flat in revision A, +9.6 and -11.9 ps in revision B), from the
other choice of port reference register in a one-corner session (which the
ECO now reads as sign-off does, below) and the model that stands for the
slice's input cells; the ECO's hold passes take the 32 scan inputs that
lead to a slice 24 ps earlier than the constraints do.

The ECO and finish stages read the port delays as sign-off does. The
constraints count each port delay from the register nearest the mean clock
arrival. With both corners loaded, as in the flow's sessions, that is the
register nearest the mean at both corners at once; sign-off loads one
corner a session and takes the register nearest that corner's own mean,
which can be another one. A port delay counts from its reference's early
clock arrival in a hold check and from its late one in a setup check, with
no reconvergence credit, so each delay that has a reference pin is moved,
where the constraints set it, by the difference between the two registers'
arrivals: minimum delays by the early arrivals at FF, maximum delays by the
late arrivals at SS (``flow/top/port_reference.tcl``). Hold at SS and
setup at FF keep the difference between those two corners' own choices.
On revision A's slice at its tree stage in run make-signoff-07 (estimated
parasitics), a two-corner session read the 932 port slacks up to 1.4 ps
off the one-corner sessions' with the constraints as written, and within
0.001 ps with the delays moved. The tree and route stages, and the
hand-off constraints, read the constraints as written.

The ECO routes its nets in rounds. Faults that the route stage left, and
faults that six rounds of its own (twelve after it has taken new cells
back) have not mended, are left to sign-off's routing check, which lists
them; the stage goes on, so that a single fault no longer leaves an outline
without a layout (revision B's ECO in make-signoff-02 stopped on one M3
corner-spacing fault between two nets that it had routed again).
