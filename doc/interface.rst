Otaru-RSE interface
===================

Otaru-RSE sums FP32 partials from eight contributor ports element by element
and sends the rounded sums on one egress stream. This document gives what is
seen at the pins of ``otaru_rse`` and at the pins of its partition
``rse_slice``: ports, registers, protocols, arithmetic and the outcome of every
case in which two requests meet. It is the basis of the testbench and of the
reference model.

All ports are synchronous to the clock named in their table and are sampled
on its rising edge. Bit 0 is the least significant bit of every bus.

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

=============== ====== ======================================================
port            dir    function
=============== ====== ======================================================
``core_clk``    in     core clock, 943 ps in the ``func`` mode
``reg_clk``     in     register-port clock, 8 ns, asynchronous to
                       ``core_clk``
``core_rst_n``  in     core reset, active low, asynchronous assertion
``reg_rst_n``   in     register-port reset, active low, asynchronous assertion
=============== ====== ======================================================

Both clocks must run while their reset is asserted. Either clock may stop
while its reset is not asserted. While ``core_clk`` is stopped, reads are
served, and an ``APPLY`` write's handshake and the writes to registers 0 to 4
behind it wait until it runs. The minimum lengths are given under `Resets`_.

Ingress (``core_clk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ==== =================================================
port                dir  function
=================== ==== =================================================
``ig_valid[7:0]``   in   bit p: port p presents a flit in this cycle
``ig_index[255:0]`` in   port p at bits 32p+31:32p, element index of the
                         flit's first partial
``ig_data[2047:0]`` in   port p at bits 256p+255:256p, partial k of the
                         flit at 256p+32k+31:256p+32k
``ig_credit[7:0]``  out  bit p: one credit returned to port p in this cycle
=================== ==== =================================================

Input delay 377 ps and credit output delay 377 ps, both against the mean
clock arrival at the port registers.

Egress (``core_clk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ====== ==================================================
port               dir    function
================== ====== ==================================================
``eg_valid``       out    a beat is presented
``eg_data[127:0]`` out    the beat's lanes (see `Egress`_)
``eg_index[31:0]`` out    element index of lane 0
``eg_last``        out    the beat is the last one of its chunk
``eg_ready``       in     the receiver takes the beat at this edge
================== ====== ==================================================

Output delay 613 ps and ready input delay 613 ps.

Register port (``reg_clk``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ====== ==================================================
port               dir    function
================== ====== ==================================================
``rp_req``         in     request, held high until ``rp_ack`` is seen high
``rp_write``       in     1 for a write, 0 for a read
``rp_addr[3:0]``   in     register address
``rp_wdata[31:0]`` in     write data
``rp_ack``         out    acknowledge, held high until ``rp_req`` is seen low,
                          lowered at that edge
``rp_rdata[31:0]`` out    read data, valid while ``rp_ack`` is high
================== ====== ==================================================

Input and output delays are 4 ns each way.

Scan (south edge)
~~~~~~~~~~~~~~~~~

================== ====== ==================================================
port               dir    function
================== ====== ==================================================
``scan_en``        in     shift enable, 0 in functional operation
``scan_in[39:0]``  in     chain inputs: bits 4s+3:4s belong to slice s, bits
                          39:32 to the top's own chains
``scan_out[39:0]`` out    chain outputs, numbered as ``scan_in``
================== ====== ==================================================

``scan_en`` must be 0 in the ``func`` mode. In the RTL the chains are not yet
stitched and ``scan_out`` is driven low. Chains 0 to 38 shift on
``core_clk`` and chain 39 on ``reg_clk``, and each scan pin is timed against
the clock of its chain. In ``shift`` the tester takes 3 ns of the 10 ns
period on each side. In ``func`` the scan pins carry no data, and they keep
100 ps outside, because the chains of the north row run about 450 um to the
south pins.

Ingress
-------

Flits and credits
~~~~~~~~~~~~~~~~~

A flit on port p is transferred in every cycle in which ``ig_valid[p]`` is
high. No ready signal exists: a contributor may present a flit only when it
holds a credit, and each flit uses one credit. A credit is returned by a
one-cycle pulse on ``ig_credit[p]``, at most one per cycle and port.

After a core reset every port receives 512 credits, one per cycle, starting
within 4 cycles after the synchronized reset is released. One credit is one
slot of the port's two chunk buffers. A contributor must never hold more
than 512 credits and must reset its credit count with the core reset.

Element mapping
~~~~~~~~~~~~~~~

A chunk is 2,048 consecutive elements starting at a multiple of 2,048. The
element index of a flit is a multiple of 8, and partial k of the flit is
element index+k, which is summed by slice k. A port sends 256 flits per chunk.

Every job starts at element 0. A contributor sends the flits of a job in
increasing index order, 8 apart and without gaps, so flit n of a job carries
index 8n. A job is a whole number of chunks. A contributor pads the end of a
job that is not a whole number of chunks with any values, and the padded
elements are summed and sent like any other.

Expected index and errors
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port keeps an expected index, set to 0 by a core reset and when a job is
applied. The rules for a flit accepted on port p:

========================== ================================================
condition                  outcome
========================== ================================================
p is in the mask, index    stored at the expected position; expected index
equals the expected index  advances by 8
p is in the mask, index    stored at the expected position as if its index
differs                    were the expected one; expected index advances by
                           8; error bit p is set
p is not in the mask, or   dropped; one credit is returned for it; error bit
the mask is 0              p is set; expected index unchanged
========================== ================================================

The error bits are sticky. They are cleared by a core reset and when a job is
applied, and are read in the ``STATUS`` register.

Chunk completion
~~~~~~~~~~~~~~~~

Within a job, the flit with expected index e is stored in buffer e[11] at
position e[10:3]. A chunk is complete when the mask is nonzero and every port
in the mask has delivered its 256 flits of that chunk. Chunks complete and are
read in index order. Two chunks can be held at once, one in each buffer.

When a chunk is read, two credits are queued for each port in the mask for
every 64-bit word read, so the 256 credits of a port are returned during the
chunk's read, one per cycle. Because every port sends in order, the slot that
a credit frees is the next slot that the port writes. A flit that uses such a
credit reaches the memory at least three cycles after the word that it
replaces was read.

With the mask at 0 the engine is stopped: every flit is dropped and its credit
returned, and no chunk completes.

Egress
------

Beats and lanes
~~~~~~~~~~~~~~~

A beat is transferred at each rising edge at which ``eg_valid`` and
``eg_ready`` are both high. While ``eg_valid`` is high and ``eg_ready`` is
low, the beat is held unchanged. ``eg_valid`` never falls without a transfer.

Lane m of a beat is element ``eg_index`` + m. The beats of a job leave in
element order from element 0.

====== ======= ============================== ============================
format lanes   lane m in ``eg_data``          ``eg_index`` of beat b of a job
====== ======= ============================== ============================
BF16   8       bits 16m+15:16m                8b
E4M3   16      bits 8m+7:8m                   16b
====== ======= ============================== ============================

``eg_last`` is high on the last beat of each chunk (beat 255 of the chunk in
BF16, beat 127 in E4M3). ``eg_data``, ``eg_index`` and ``eg_last`` are
meaningful only while ``eg_valid`` is high.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With every contributor sending one flit a cycle and ``eg_ready`` held high,
the engine delivers eight elements a cycle (a BF16 beat every cycle, an E4M3
beat every second cycle) without a gap between chunks.

The chunk latency is the number of cycles from the edge that accepts a
chunk's last flit (on whichever port it arrives last) to the edge after which
``eg_valid`` first shows that chunk's first beat. Without back-pressure, that
is with ``eg_ready`` high since the core was last idle, it is 17 to 19 cycles: 17 in BF16 when the read meets the memories' read slot, one
more when it waits for the slot, and one more in E4M3. The limit is 21.

Egress back-pressure never stalls the slices once a word is read. The engine
reads a word only while the result buffer has room for every result in flight,
so back-pressure on egress stops the reading and, through the credits, the
contributors.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable, and holds
them until it sees ``rp_ack`` high. The engine raises ``rp_ack`` (with
``rp_rdata`` for a read) no earlier than the edge that first samples
``rp_req`` high, and holds it until it samples ``rp_req`` low, and lowers it
at that edge. The host must
not raise ``rp_req`` again before it has seen ``rp_ack`` low.

A read is acknowledged at the first edge that samples the request, so
``rp_ack`` is high in the cycle after that edge. A write is acknowledged in
the same way, except that a write to ``KEY_LO``, ``KEY_HI``, ``FORMAT``,
``MASK`` or ``APPLY`` waits while an apply handshake is open (see `Apply`_).
Reads never wait. ``rp_rdata`` is 0 while ``rp_ack`` is low.

Registers
~~~~~~~~~

======= ========== ====== ======= ==========================================
address name       access reset   bits
======= ========== ====== ======= ==========================================
0       ``KEY_LO`` RW     0       31:0 key bits K[31:0]
1       ``KEY_HI`` RW     0       31:0 key bits K[63:32]
2       ``FORMAT`` RW     0       0: result format, 0 BF16, 1 E4M3
3       ``MASK``   RW     0xFF    7:0: contributor mask, bit p for port p
4       ``APPLY``  RW     0       write 1 to bit 0: apply the registers as a
                                  new job; read bit 0: apply pending
5       ``STATUS`` R      0       0: apply pending; 1: core idle; 15:8 error
                                  bit of each port
6 to 15 none       R      0       reads 0, writes are ignored
======= ========== ====== ======= ==========================================

Unused bits read 0 and ignore writes. A write to ``APPLY`` with bit 0 at 0,
and any write to ``STATUS``, is acknowledged and has no effect, but a write to
``APPLY`` waits for an open handshake whatever its data. ``rp_rdata`` is 0
while a write is acknowledged. The reset column gives the value during a
reset: ``STATUS`` bit 1 reads 1 whenever the core is out of reset and idle. Registers 0
to 3 are shadow registers in the ``reg_clk`` domain and read back what was
written, not the applied job.

Each core status bit of ``STATUS`` (idle, the error bits and the core's
pending bit) passes a two-flip-flop synchronizer into ``reg_clk``. A read
acknowledged at the third ``reg_clk`` edge after the core edge at which the
bit changes shows the change, or at the fourth with a late synchronizer; an
earlier read may show the old value.

Apply
~~~~~

A write of 1 to ``APPLY`` opens an apply handshake to the core. The core
copies ``KEY_LO``, ``KEY_HI``, ``FORMAT`` and ``MASK`` into its staging
register within three core cycles of seeing the request, sets its pending
bit and acknowledges. The handshake closes when the acknowledge has been seen
low again in the ``reg_clk`` domain. While it is open, writes to the shadow
registers and to ``APPLY`` wait, so the core never copies a changing value.

The staged job becomes the applied job at the first core cycle in which the
core is idle, and the pending bit then clears. The core is idle when no flit
is in the ingress registers or on its way to the slices, no port has
delivered part of a chunk, no complete chunk is waiting to be read or being
read, and every result read has left on egress. On applying a job the core
sets every expected index to 0, restarts at buffer 0 and chunk 0, restarts
the egress index at 0 and clears the error bits. A flit accepted at the edge
that applies a job belongs to the new job.

The apply-pending bit (``APPLY`` bit 0 and ``STATUS`` bit 0) reads 1 from the
edge that acknowledges the ``APPLY`` write until the core has applied the job.
It is the OR of a ``reg_clk`` flag, held from the write until the handshake
has closed, and the core's synchronized pending bit.

Software must keep to this order:

#. Write ``APPLY`` only after every contributor's last flit of the old job has
   been accepted. The idle test cannot tell a pause between two chunks from
   the end of a job, because the ingress carries no end marker.
#. Hold the contributors' flits of the new job until the pending bit reads 0.

After a core reset the applied job is BF16, mask 0xFF and key 0.

Resets
------

Each reset is synchronized in its own domain by two flip-flops, and the
logic behind it is reset synchronously. Assertion may be asynchronous to the
clock. Release is taken two to three cycles later inside. The register port
serves requests from the fourth ``reg_clk`` edge after the first edge that
samples ``reg_rst_n`` high, or the fifth with a late synchronizer. At
power-up the two resets must overlap; otherwise the applied job is undefined
until software applies one.

============== ================= ==========================================
reset          minimum           effect when asserted alone
============== ================= ==========================================
``core_rst_n`` 8 ``core_clk``    every flit, chunk, credit, staged job and
               cycles            result in flight is discarded;
                                 ``eg_valid`` and ``ig_credit`` are 0; the
                                 applied job returns to BF16, mask 0xFF,
                                 key 0; error bits clear; 512 credits per
                                 port are issued after release. The shadow
                                 registers are kept.
``reg_rst_n``  4 ``reg_clk``     the shadow registers return to their reset
               cycles            values and an open apply handshake is
                                 dropped; ``rp_ack`` is 0. The core's
                                 applied and staged jobs are kept.
============== ================= ==========================================

No port accepts a transfer while the logic behind it is in reset: flits are
ignored and no credit is issued during a core reset, and requests on the
register port are not acknowledged during a register reset. A request held
on ``rp_req`` through the end of a register reset is served after it.

The register reset first clears the apply request and clears the shadow
registers two ``reg_clk`` cycles later, so a copy that the core started just
before the reset reads stable values. The register reset is also synchronized
into ``core_clk``, where it holds the core's acknowledge in reset, so a request
flip-flop that the register reset has not yet cleared cannot stage a random
shadow when both resets start together. Its minimum length of 4 cycles covers
the synchronizer and this delay. The core reset's 8 cycles cover the
synchronizer, the register stage in front of each slice and the slice's own
input stage.

A core reset does not wait for the link partners. Their credit counters must
be reset with it.

Arithmetic
----------

FP32 sum
~~~~~~~~

Each element is summed in a fixed order::

    ((c0 + c1) + (c2 + c3)) + ((c4 + c5) + (c6 + c7))

where c is the partial of contributor p. A contributor outside the mask
enters as negative zero (0x80000000), the identity of IEEE addition, so the
sum equals that of the contributors present, in the same order.

Each add is IEEE 754 binary32 addition with round to nearest even, with these
differences:

* A subnormal input is taken as zero of the same sign.
* A result whose magnitude is below 2^-126 is returned as zero with the sign
  of the exact result. (Sums of normal numbers below 2^-126 are exact.)
* Every NaN result is the quiet NaN 0x7FC00000, whatever the inputs' NaN
  payloads or signs. A NaN input, or infinities of opposite signs, gives NaN.

An exact zero sum of two nonzero values is +0. The sum of two zeros is -0
only if both are -0.

Random word
~~~~~~~~~~~

Each element's rounding uses a 32-bit random word r computed from its element
index i and the job key K::

    r = xs( clmul(i xor K[31:0], K[63:32] or 1) mod P )

K[63:32] or 1 is a bitwise OR, so the multiplier is odd. clmul is the
carry-less product of two 32-bit words (63 bits). P is the
irreducible polynomial x^32 + x^7 + x^3 + x^2 + 1 (0x1_0000_008D), and the
remainder has 32 bits. xs is the 32-bit xor-shift::

    y = y xor (y << 13)
    y = y xor (y >> 17)
    y = y xor (y << 5)

The index of an element is computed from the expected position at which it
was stored, not from the flit's ``ig_index``.

BF16 rounding
~~~~~~~~~~~~~

For an FP32 sum x with bit pattern b:

======================= =========================================
x                       BF16 result
======================= =========================================
NaN                     0x7FC0
±0                      the sign followed by zeros
any other value         bits 31:16 of (b + r[15:0]) as a 32-bit sum
======================= =========================================

The carry of the sum may reach the exponent, so a value near the largest
finite FP32 number can round to infinity. Infinity stays infinity.

E4M3 rounding
~~~~~~~~~~~~~

The format is OCP FP8 E4M3: sign, 4 exponent bits with bias 7, 3 mantissa
bits, largest finite magnitude 448 (0x7E), NaN 0x7F and 0xFF, no infinity,
subnormals down to 2^-9.

======================= =========================================
x                       E4M3 result
======================= =========================================
NaN                     0x7F
±infinity               sign, 0x7E
±0                      sign, 0x00
finite, exponent > 8    sign, 0x7E
other finite values     sign, code as below
======================= =========================================

For the other values let e be the unbiased exponent (-126 to 8) and m the
24-bit significand with its leading one. Let d = max(0, -6 - e), the number
of places below the normal range. Then::

    n = m << (12 - d)          if d <= 12
    n = m >> (d - 12)          if d > 12 (bits shifted out are dropped)
    q = (n + r) >> 32
    code = ((max(e, -6) + 6) << 3) + q

code is saturated to 0x7E when it exceeds 0x7E. In the normal range q is 8 to
16 and a q of 16 carries into the exponent; below it q is 0 to 8, and a q of
8 gives the smallest normal number. A result of magnitude 0 keeps the sign.

Slice ports
-----------

The partition ``rse_slice`` is placed eight times. All its ports are
synchronous to ``core_clk`` and registered at the slice's edge.

==================== ==== =================================================
port                 dir  function
==================== ==== =================================================
``core_clk``         in   core clock
``rst_n``            in   synchronous reset, active low, from one register
                          per slice in the top
``slice_id[2:0]``    in   slice number s, tied in the top
``in_valid[7:0]``    in   bit c: contributor c's partial is valid
``in_pos[71:0]``     in   contributor c at bits 9c+8:9c, {buffer, position}
``in_data[255:0]``   in   contributor c at bits 32c+31:32c, partial for
                          element base+8*position+s
``rd_valid``         in   read request, held for two cycles
``rd_chunk[20:0]``   in   element index bits 31:11 of the chunk read; bit 0
                          is the buffer
``rd_word[6:0]``     in   word read in the buffer
``cfg_mask[7:0]``    in   applied contributor mask
``cfg_format``       in   applied format, 1 for E4M3
``cfg_key[63:0]``    in   applied key
``res_valid``        out  a result is present
``res_data[15:0]``   out  BF16 result, or E4M3 result in bits 7:0 with bits
                          15:8 at 0
``scan_en``          in   shift enable
``scan_in[3:0]``     in   chain inputs
``scan_out[3:0]``    out  chain outputs, driven low until scan is inserted
==================== ==== =================================================

A slice stores contributor c's partial in its own memory at word
{buffer, position[7:1]}, with the even position in bits 31:0. The memories
write in cycles of one phase of a free-running slot bit and read in the
others; the slot bit is reset to 0 by ``rst_n``, so all slices keep the same
phase.

The top issues one read every two cycles at most and holds ``rd_valid``,
``rd_chunk`` and ``rd_word`` for two cycles, which contain exactly one read
slot. The slice sums the even element of the word, then the odd one, one per
cycle, and presents each result on ``res_valid`` and ``res_data`` with a
fixed latency. All slices present the results of one step in the same cycle.
Configuration inputs change only while the core is idle.

Requests that meet
------------------

============================================ ===============================
case                                         outcome
============================================ ===============================
memory write and read in one cycle           cannot happen: they use
                                             alternate slots
two chunks complete while a read waits       both held, read in index order
credit from a read and from a dropped flit   both counted, returned one per
on one port                                  cycle
flit accepted at the edge that applies a job belongs to the new job
two ``APPLY`` writes before the first is     the second waits for the first
applied                                      handshake to close, then
                                             replaces the staged job; the
                                             pending bit stays 1 and the
                                             last values written are applied
staging copy and apply at one core edge      the old staging is applied and
                                             the new copy stays pending
shadow write while an apply is open          waits until the handshake closes
status read at any time                      served at once; the order
                                             against an apply is free
register reset during an open apply          the apply is dropped, or the
                                             shadow as it was before the
                                             reset is staged; the order is
                                             free, and the pending bit shows
                                             which
core reset during an open apply              see the paragraph below
``eg_ready`` falls while a beat is presented the beat is held unchanged
============================================ ===============================

A core reset during an open apply handshake clears the core's acknowledge and
pending bit. If the ``reg_clk`` side is still waiting for the acknowledge, the
core copies the shadow again after the reset and the job is applied. If the
handshake had already been acknowledged, the staged job is lost and the
applied job is the reset default. Software re-applies its job after every
core reset.
