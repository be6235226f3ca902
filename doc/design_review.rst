Otaru-RSE design review
=======================

Before design work the plan was checked against the Otaru-RSE requirements by
working concrete cases through it: area and pins against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
design's own hazards. Each row gives a failing case that the plan allowed, its
severity, the fix that the Otaru-RSE specification and the Otaru-RSE interface
now carry (or the reason for none), and the test or run that covers it. Rows
R1 to R10 come from that check. Rows R11 to R14 are faults found later in the
plan.

No bench run or sign-off check has been made yet, so each covering test is
planned.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A new job is applied while the old job's last chunk is being read. The
       core counted as idle once the last word was read, about 12 cycles
       before those results were rounded and packed, so the old job's last
       steps were rounded with the new key and format and the packer mixed
       the two formats.
     - serious
     - The core is idle only when every issued step has left on egress, and
       the steps-in-flight count covers the FIFO and the packer. Contributors
       hold the new job's flits until apply-pending clears.
     - Bench run apply during the last read, with ``eg_ready`` high and with
       ``eg_ready`` random, checking the results of both jobs (planned).
   * - R2
     - A mask of 0 completes all chunks at once, because completion over an
       empty set of ports is true. Stale buffers stream out as negative zero
       without end, and the core never turns idle to take a corrected apply.
     - serious
     - A chunk completes only under a nonzero mask. With the mask at 0 the
       engine stops, drops each flit, returns its credit and sets the error
       bit. The applied mask resets to 0xFF.
     - Bench run masks: mask 0 under traffic (no beat, all credits returned,
       error bits set), then a real mask and a clean job (planned).
   * - R3
     - The core copied the shadow registers at an unbounded time after the
       request, so a shadow write or a register reset during a pending apply
       could be sampled while it changed, and status reads waited behind the
       apply.
     - serious
     - The core copies the shadow into a staging register within three core
       cycles of seeing the request, less than one ``reg_clk`` period, and
       then acknowledges. Shadow writes wait while a request is open. Staging
       becomes the applied job at idle, and status reads never wait.
     - Bench runs register handshake (shadow write during a pending apply,
       status read while a contributor has stopped mid-chunk) and resets
       (register reset in each phase of the handshake), and the sign-off
       crossings check (planned).
   * - R4
     - ``eg_ready`` used only through a register cannot carry valid/ready.
       With ready low then high, beat 0 was taken twice, and with ready high
       then low, a beat was dropped.
     - serious
     - ``eg_ready`` selects hold or load on the 162 egress output flip-flops
       in the same cycle, and a registered copy with one skid entry pops the
       FIFO. The egress pins are grouped round ``eg_ready``.
     - Bench run ``eg_ready`` random, checking each beat once and in order.
       Sign-off timing of ``eg_ready`` to the output flip-flops at the slow
       corner within the 613 ps budget (planned).
   * - R5
     - The kit's model of ``fakeram_256x64`` ORs each write into the old
       word. In Icarus each zero bit of chunk 0 read back as unknown, and in
       a two-state simulator chunk 2 written over chunk 0 read 1.0 over 2.0
       as +infinity.
     - serious
     - The macro is simulated with the project's own model, with the LEF's
       ports and writes that replace the word, named as the macro's model.
     - Every bench run that reuses a buffer (the workload and each run of
       three or more chunks), the four-state reset simulation and the scan
       shift simulation (planned).
   * - R6
     - Revision B pushes the slices past 56%. Taking the whole 31 um strip
       from the slices left them at 55.9% before placement, and SRAM hold
       buffers and repair growth take the final figure to 57% or more.
     - serious
     - Revision A's south strip carries about 13 um of spare height, so each
       slice loses only about 4.5 um (4%) and starts revision B near 54%.
       One script measures utilization on one stated basis in both
       revisions.
     - The utilization and channel script on the placed and routed slices
       and tops of both revisions (planned).
   * - R7
     - Gated ingress registers break the port-register skew bar. 93% of the
       top's port registers sat behind clock gates on a hand-built trunk,
       which does not balance gated branches (84 ps), so the ungated egress
       and credit registers sat about 78 ps from the mean against the 47 ps
       bar.
     - serious
     - Port registers are never clock-gated. The ingress registers load
       every cycle and the registered ``ig_valid`` qualifies them.
     - Sign-off clocks check (port register skew) at both levels after the
       tree, and the flat timing script (planned).
   * - R8
     - An even split of the 3% IR drop leaves the top short. The top's straps
       carry all eight slices, and scaled figures gave it 1.4 to 2.8% against
       a 1.5% share, while a slice's drop near 0.2% left its share unused.
     - minor
     - The 3% is shared as 1% in a slice and 2% in the top.
     - Sign-off ir at both levels, with the sum of the two levels' drops
       stated beside the results (planned).
   * - R9
     - The latency table left out the SRAM's sampling edge and a FIFO edge,
       so the worst case was 19 to 20 cycles, not the 18 it showed.
     - minor
     - The read address register reaches the SRAM pins through the slot
       select only, and the FIFO passes a step through when empty. The table
       counts each edge and gives 19 cycles at most, against 21.
     - Bench run latency (``chunk_latency_cycles``) with both read slot
       alignments, in BF16 and in the E4M3 run (planned).
   * - R10
     - A job that is not a whole number of chunks never completes its last
       chunk, so its last results do not leave and the next apply waits for
       idle forever.
     - minor
     - A job is a whole number of chunks, and contributors pad its end, as
       the Otaru-RSE interface states.
     - Bench run padded job: the padded results of a short job, then an
       apply and a second job (planned).
   * - R11
     - A new job did not realign the ports. After a job of three chunks the
       engine expected index 6,144 in buffer 1, while the new job starts at
       element 0, so each flit of the new job was taken as an index error
       and its elements were rounded and labelled with indices that
       continued from the old job.
     - serious
     - An apply sets every expected index, the next buffer and the chunk
       counter to zero, so each job starts at element 0 in buffer 0.
     - Bench runs padded job and index errors, each with a job of an odd
       number of chunks followed by an apply (planned).
   * - R12
     - The idle test let a staged job replace the settings early. A flit
       still in the ingress registers, or a complete chunk waiting while the
       other buffer was read, did not count as busy, so the old job's last
       chunk was summed with the new mask and rounded with the new key and
       format.
     - serious
     - Flits in the ingress registers or on their way to the slices, and
       complete chunks not yet read, count as busy. Because the idle test
       cannot tell a pause from the end of a job, software writes ``APPLY``
       only after the old job's last flit has been accepted.
     - Bench run apply during the last read, with the apply written while
       the last chunk waits behind the other buffer and while its last flits
       are in the ingress registers (planned).
   * - R13
     - Apply-pending came only from the core through a synchronizer, so it
       read 0 for a few cycles after an apply was acknowledged and while the
       core was in reset. Software that polled it released the new job's
       flits too early, and they joined the old job.
     - serious
     - Pending is the OR of the core's synchronized bit and a ``reg_clk``
       flag held from the ``APPLY`` write until the handshake has closed.
     - Bench runs register handshake (pending read in every cycle after an
       ``APPLY`` write) and resets (core reset during an open apply)
       (planned).
   * - R14
     - A register reset cleared the request and the shadow registers at the
       same edge. A core that had already seen the request copied the shadow
       in the next cycles and could stage a mix of old and reset values.
     - serious
     - The register reset clears the request first and the shadow two
       ``reg_clk`` cycles later. The minimum register reset length of 4
       cycles includes this delay.
     - Bench run resets: a register reset of the minimum length in each
       cycle of an apply handshake (planned).
