Otaru-RSE design review
=======================

Before design work the plan was checked against the Otaru-RSE requirements by
working concrete cases through it: area and pins against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
design's own hazards. Each row gives a failing case that the plan allowed, its
severity, the fix that the Otaru-RSE specification and the Otaru-RSE interface
now carry (or the reason for none), and the test or run that covers it. Rows
R1 to R10 come from that check. Rows R11 to R14 are faults found later in the
plan, and rows R15 to R18 are weaknesses found in the mutant runs of the
sign-off bench and in the routed slice. Rows R19 to R48 come from the layout
and sign-off runs of both levels.

Bench runs are named as in the testbench. Layout figures name the flow run
that measured them (slice-place-02, slice-route-01, top-place-01), and
figures of the placed top are estimates, because the slices enter it as the
placed slice's abstract and Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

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
     - Bench runs apply_tail (apply during the last read, with ``eg_ready``
       high and random, checking the results of both jobs) and backpressure.
       Both pass in the sign-off bench at commit 04b5794.
   * - R2
     - A mask of 0 completes all chunks at once, because completion over an
       empty set of ports is true. Stale buffers stream out as negative zero
       without end, and the core never turns idle to take a corrected apply.
     - serious
     - A chunk completes only under a nonzero mask. With the mask at 0 the
       engine stops, drops each flit, returns its credit and sets the error
       bit. The applied mask resets to 0xFF.
     - Bench run masks (mask 0 under traffic with no beat, all credits
       returned and the error bits set, then a real mask and a clean job)
       passes in the sign-off bench at commit 04b5794.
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
     - Bench runs registers (shadow write during a pending apply, status read
       while a contributor has stopped mid-chunk, register reset at each half
       cycle of a handshake) and resets (both resets at each ``reg_clk``
       cycle of a handshake) pass in the sign-off bench at commit 04b5794.
       The sign-off crossings check of the top is not run yet, because the
       top has no final netlist.
   * - R4
     - ``eg_ready`` used only through a register cannot carry valid/ready.
       With ready low then high, beat 0 was taken twice, and with ready high
       then low, a beat was dropped.
     - serious
     - ``eg_ready`` selects hold or load on the 162 egress output flip-flops
       in the same cycle, and a registered copy with one skid entry pops the
       FIFO. The egress pins are grouped round ``eg_ready``.
     - Bench runs backpressure and random (``eg_ready`` random, each beat
       checked once and in order) pass in the sign-off bench at commit
       04b5794. The placed top's worst setup path is ``eg_ready`` to the
       output flip-flops, at +46.0 ps at SS within the 613 ps budget (run
       top-place-01, estimate). Sign-off timing of the routed top is open.
   * - R5
     - The kit's model of ``fakeram_256x64`` ORs each write into the old
       word. In Icarus each zero bit of chunk 0 read back as unknown, and in
       a two-state simulator chunk 2 written over chunk 0 read 1.0 over 2.0
       as +infinity.
     - serious
     - The macro is simulated with the project's own model, with the LEF's
       ports and writes that replace the word, named as the macro's model.
     - Every bench run that reuses a buffer (workload with six chunks, and
       each run of three or more chunks) passes in the sign-off bench at
       commit 04b5794. The four-state reset simulation and the scan shift
       simulation are not written yet.
   * - R6
     - Revision B pushes the slices past 56%. Taking the whole 31 um strip
       from the slices left them at 55.9% before placement, and SRAM hold
       buffers and repair growth take the final figure to 57% or more.
     - serious
     - Revision A's south strip carries 14.990 um of spare height, so each
       slice loses only two height steps (4.320 um) and starts revision B
       at 54.43% placed. One script measures utilization on one stated basis
       in both revisions.
     - Revision B's slice, placed from the same netlist in its own core of
       148.068 x 108.000 um, is at 54.34% on the placed basis (run
       revision-b-place-01, make check-targets). Open after routing: with
       revision A's growth from placement to routing (52.34% to 55.20%,
       mostly hold buffers) it would come to about 57.3%, over the 56% limit,
       so revision B needs fewer slice hold buffers before it is routed.
   * - R7
     - Gated ingress registers break the port-register skew bar. 93% of the
       top's port registers sat behind clock gates on a hand-built trunk,
       which does not balance gated branches (84 ps), so the ungated egress
       and credit registers sat about 78 ps from the mean against the 47 ps
       bar.
     - serious
     - Port registers are never clock-gated. The ingress registers load
       every cycle and the registered ``ig_valid`` qualifies them.
     - The slice passes the sign-off clocks check in run slice-route-01, with
       its port registers within 31.8 ps of the mean arrival in ``func`` and
       49.4 ps in ``shift``, against the bar of 5% of the period or 30 ps
       (47 ps and 500 ps). The top's tree balances its roots against the
       slices' insertion within 26.8 ps at slow and 20.1 ps at fast (run
       top-cts-02), and the routed top's sign-off run still finds hold 22.4
       ps short from ``eg_ready`` into the egress output registers (run
       top-signoff-01). That run's clocks check fails on one clock pin's slew
       (60.7 ps against 60 ps), and the flat timing fails (both open).
   * - R8
     - An even split of the 3% IR drop leaves the top short. The top's straps
       carry all eight slices, and scaled figures gave it 1.4 to 2.8% against
       a 1.5% share, while a slice's drop near 0.2% left its share unused.
     - minor
     - The 3% is shared as 1% in a slice and 2% in the top.
     - Sign-off ir of the slice gives 0.67% of the supply against its 1%
       share (run slice-route-01, estimate on the SRAMs' power). The routed
       top's drop is 3.59% on VDD and 3.56% on VSS (run top-signoff-01), over its 2% share;
       the sum of both levels is 4.26% and 4.13% against 3% (make ir-sum, open).
   * - R9
     - The latency table left out the SRAM's sampling edge and a FIFO edge,
       so the worst case was 19 to 20 cycles, not the 18 it showed.
     - minor
     - The read address register reaches the SRAM pins through the slot
       select only, and the FIFO passes a step through when empty. The table
       counts each edge and gives 19 cycles at most, against 21.
     - Bench run latency, over both read slot alignments in BF16 and in
       E4M3, measures 17 to 19 cycles, and the workload run 17. Both pass in
       the sign-off bench at commit 04b5794.
   * - R10
     - A job that is not a whole number of chunks never completes its last
       chunk, so its last results do not leave and the next apply waits for
       idle forever.
     - minor
     - A job is a whole number of chunks, and contributors pad its end, as
       the Otaru-RSE interface states.
     - Bench run padding (the padded results of a short job, then an apply
       and a second job) passes in the sign-off bench at commit 04b5794.
   * - R11
     - A new job did not realign the ports. After a job of three chunks the
       engine expected index 6,144 in buffer 1, while the new job starts at
       element 0, so each flit of the new job was taken as an index error
       and its elements were rounded and labelled with indices that
       continued from the old job.
     - serious
     - An apply sets every expected index, the next buffer and the chunk
       counter to zero, so each job starts at element 0 in buffer 0.
     - Bench run padding (mask 0x7F for three chunks, then mask 0xFF for one
       chunk) and index_errors (a job of three chunks, then an apply) pass
       in the sign-off bench at commit 04b5794.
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
     - Bench run apply_tail (the last flit swept over 25 core cycles around
       the apply, with the chunk before it still draining and after a legal
       pause between chunks) passes in the sign-off bench at commit 04b5794.
   * - R13
     - Apply-pending came only from the core through a synchronizer, so it
       read 0 for a few cycles after an apply was acknowledged and while the
       core was in reset. Software that polled it released the new job's
       flits too early, and they joined the old job.
     - serious
     - Pending is the OR of the core's synchronized bit and a ``reg_clk``
       flag held from the ``APPLY`` write until the handshake has closed.
     - Bench run apply_tail (pending read back to back after the ``APPLY``
       acknowledge while the old job drains, and with the core held in
       reset) passes in the sign-off bench at commit 04b5794.
   * - R14
     - A register reset cleared the request and the shadow registers at the
       same edge. A core that had already seen the request copied the shadow
       in the next cycles and could stage a mix of old and reset values.
     - serious
     - The register reset clears the request first and the shadow two
       ``reg_clk`` cycles later, and its copy in ``core_clk`` holds the
       core's acknowledge in reset. The minimum register reset length of 4
       cycles includes this delay.
     - Bench run registers (register reset around the staging copy, with
       ``core_clk`` at normal speed and slowed to 12 ns) passes in the
       sign-off bench at commit 04b5794. A zero-delay simulation cannot show
       a metastable copy, so the fix rests on its structure (request cleared
       first, shadow two ``reg_clk`` cycles later) and on the sign-off
       crossings check, which is not run at the top yet.
   * - R15
     - The idle test's term for a flit in the ingress registers survives as
       a mutant stuck at 0. The term matters only for a flit in the cycle
       before an apply edge, which the software rules exclude.
     - minor
     - No fix: unobservable at the pins in legal operation.
     - Sign-off mutants of the top at commit b91b3c4 (make ci) catch 30 of
       30 and 17 of 20 control mutants, and this is one of the three control
       survivors.
   * - R16
     - The pair register's clock enable survives as a mutant that also loads
       it on odd positions. The word register has taken the pair by then,
       and the next even partial replaces it.
     - minor
     - No fix: unobservable at the pins in legal operation.
     - Sign-off mutants of the top at commit 04b5794, control survivor.
   * - R17
     - The SRAM write enable survives as a mutant that also writes in read
       slots. A word waiting for its slot is then written at the read
       address, which only rewrites a word just read, whose old value the
       read still returns.
     - minor
     - No fix: unobservable at the pins in legal operation.
     - Sign-off mutants of the top at commit 04b5794, control survivor.
   * - R18
     - The slice's hold margin is thin, +2.0 ps at FF in sign-off, and the
       flow's own extraction read -5.8 ps on three slice-input paths. The
       worst paths are slice inputs with a minimum input delay of 0 ps, so a
       small change of extraction or of the top's drivers can break hold.
     - minor
     - Open. A realistic minimum input delay on the slice's inputs, which
       the top registers' clock to output supports, raises the margin and
       removes hold buffers (R6).
     - Sign-off timing of the slice in run slice-route-01. Flat timing of
       both levels is not written yet.
   * - R19
     - About 5,200 BUFx2 hold cells grew the routed slice from 52.34% to
       55.20% and would put revision B's slice over its 56% limit. Nearly
       a fifth ended on scan inputs, a tenth on SRAM write data and a fifth
       behind slice inputs.
     - major
     - Hold repair may use the kit's delay cells HB1xp67 to HB4xp67. The
       minimum input delay stays at 0 ps, because the routed top delivers
       four input groups up to 34 ps ahead of the slice's registers
       (specification, slice port budgets).
     - Runs slice-route-02 (2,390 hold cells, 54.37%), slice-signoff-02
       (SIGNOFF PASS, hold +9.2 ps, which settles R18) and
       revision-b-slice-route-01 (56.32%, still 0.32 points over).
   * - R20
     - The top's long broadcast nets into the north-east slices missed
       setup by up to 140 ps (run top-signoff-01) while the global-route
       estimate read them as met. The extraction puts a long wire's coupling
       at its far end, which doubled the delay of 100 to 165 um segments.
     - major
     - Top wires are split every 70 um, and the route stage's estimate uses
       per-layer values fitted to the extraction.
     - Run top-route-04: setup -26.5 ps in the flow's own extraction, left on
       ``eg_ready`` and on the tracker's paths into ``u_slice_1``.
   * - R21
     - The top dropped 3.59% against its 2% share (run top-signoff-01). The
       sign-off takes each slice's current at its centre line, and the drop
       accrued on the slice pins, M7 and the M8 segment to the nearest M9
       strap.
     - major
     - M8 and M9 at half the pitch, each M9 pair over an M7 pair: 15.4 to
       8.6 mV at the slices in the flow's own analysis (estimate).
     - Run top-signoff-02: 1.42% on VDD and 1.37% on VSS, and 2.08% and
       1.92% with the slice's drop, against 2% and 3%.
   * - R22
     - ``eg_ready`` misses hold at FF on the egress output registers: its
       branch through one OR gate into each register's AO21 takes 36 ps at
       FF, where the buffered enable branch into the same AO21 takes about
       190 ps at SS.
     - major
     - A delay cell on the OR branch's AO21 pin, which has about 100 ps of
       setup room at SS. The delay-cell step used to try only the smallest
       cell that covered the miss (HB4xp67) and dropped it when it broke
       setup; it now falls back to each smaller one, and later rounds stack
       more. The earlier reading, that no delay met both windows, rested on
       the route stage's port delays counted from a stale register (R23).
     - ECO run top-eco-01 on top-route-04 and sign-off run top-signoff-03.
   * - R23
     - The port delays count from the register nearest the mean clock
       arrival, which the constraints pick when they are read. The route,
       ECO and finish stages read them before their extraction, on
       estimated wires, and picked a register 29 ps later than the extracted
       mean: their figures read setup -26.5 ps and hold -12.6 ps where the
       sign-off command gave -21.5 ps and -27.3 ps (run top-signoff-02).
     - major
     - The top's stages read the constraints again on each new set of
       parasitics, as the sign-off command reads them after its extraction.
       Their figures then equal the command's.
     - Runs top-signoff-02 (the command) and top-eco-01 (the flow).
   * - R24
     - Routed and extracted, the top's clock roots spread over 56.5 ps at SS
       against 28.3 ps estimated at the tree stage: the long feeds of the
       west spine's second row came out about 25 ps later than the other
       roots, and the slices' taps about 13 ps earlier. The tracker's paths
       into the north-east slice missed setup by 21.5 ps.
     - major
     - The ECO balances the roots on the extracted wires by swapping the
       clock buffers of each root's own chain between the kit's L, SL and R
       flavours, which are drawn alike, so no wire moves; then it swaps cells
       of the paths that still miss setup to SL.
     - ECO run top-eco-01, sign-off run top-signoff-03.
   * - R25
     - Two scan-enable branches of about 120 um missed the 320 ps slew limit
       (446.7 ps at SS, run top-signoff-02): the functional case analysis
       holds ``scan_en`` constant, so the route stage's repair passed over
       them. Lifting the case analysis for the repair at the tree stage or
       the route stage left those nets without global routes (GRT-0304), and
       repair_timing then crashed (runs revision-b-top-route-01 and -02).
     - minor
     - The ECO puts a buffer midway on each wire whose far end misses the
       slew limit, with the case analysis lifted.
     - ECO run top-eco-01, sign-off run top-signoff-03.
   * - R26
     - The ECO's detailed routing worked on the whole die (38 minutes a pass
       on six threads) and left 225 violations after two passes, for 31
       changed nets.
     - major
     - Only the changed nets are routed: every other net is held as a
       special copy of its own wire during the route, and a check in a new
       session finds the spacing the router misses against those copies, so
       that the nets in violation are routed again. An untouched wire that
       comes back different fails the stage.
     - ECO run top-eco-01.
   * - R27
     - Revision B's slice routed at 56.32% against its 56% limit. Of the
       tree stage's 1,885 hold cells (scan chains reordered), 845 sat on the
       SRAMs' write data, address and write enable, which need 50 ps of hold
       and were clocked 10 to 15 ps after the registers that drive them, and
       298 on scan inputs.
     - major
     - Each SRAM is clocked from a buffer of its own fed from three levels
       above its leaf, about 35 ps ahead of the registers at FF, and the
       scan chains are reordered after the tree within short stretches so
       that their links need less hold delay.
     - Run revision-b-slice-route-02.
   * - R28
     - Revision B's slice, laid out with the scan chains that revision A's
       slice had stitched and reordered for its own placement and tree, needed
       1,541 hold cells at its tree stage (1,108 with its own chains) and came
       to 56.04% routed against its 56% limit; with chains of its own, 2,615
       of its registers took another scan input than in revision A's slice,
       which the frozen check's ``logic`` kind fails.
     - major
     - Both outlines share one set of chains: revision B's slice stitches and
       reorders them, and revision A's slice takes them as they are
       (``CHAIN_ORDER``), where it has 2.2 points of room.
     - Runs revision-b-slice-route-03 and -04.
   * - R29
     - The slice's route stage repaired hold with a 15 ps margin on global
       routes, then legalized the new cells and routed them again, which took
       10 to 15 ps of that margin; revision B's slice missed hold by 0.1 ps at
       sign-off (``in_pos[54]`` into ``lane[6].u_write.pos_q[0]``).
     - minor
     - Hold is repaired a second time after that step, on the new global
       routes, and legalized again.
     - Runs revision-b-slice-route-04 and -05.
   * - R30
     - The tracker's job and read registers each drive the same pin of all
       eight slices, and the placer, on wire length, left the key registers
       where their input pulled them, near the south strip: about 570 um of
       wire from ``u_slice_1``. With the slice inputs held to 120 ps, revision
       A's top missed setup by 182.3 ps after routing, and single buffer
       stages on M2 and M3 took up to 124 ps.
     - major
     - The placement stage sets the 102 registers in the spine at the height
       midway between the north and south rows before global placement, and
       the global route assigns layers by resistance. Setup is met at
       sign-off in both revisions (+4.0 and +5.0 ps).
     - Runs top-route-07, top-route-08, top-signoff-05 and
       revision-b-top-signoff-02.
   * - R31
     - Revision B's column channel, 10.944 um like revision A's, overflowed
       its global route at its mouths once the slice inputs were held to 120
       ps (374 overflows): revision B's slices carry the same lane pins on a
       shorter edge and its south strip is 15 um lower.
     - major
     - Revision B's column channel is 11.952 um, taken from its east strip,
       and the global route runs up to 60 rounds; it then routes without
       overflow.
     - Runs top-route-07 (revision B's part) and revision-b-top-route-07.
   * - R32
     - The ECO judged its edits on parasitics in which the new cells' wires
       were missing, and the nets it routed again came out otherwise: after
       top-route-08 revision B's top missed hold by 12.0 ps at
       ``ig_valid[7]``, a path that had met hold when the edits were chosen,
       and the wires behind the ECO's own slew buffers stayed at up to 458
       ps, because a slice in the way made them run round it on M2 to M4 and
       the buffer, moved off the slice, lay next to its driver.
     - major
     - Two further ECO passes on the routed and extracted result, each kept
       only if setup stays met and hold and slew are no worse; slew buffers
       halfway along the routed wire; the incremental global route assigns
       layers by resistance; the third pass puts a large net's hold-missing
       loads behind one buffer. Revision A's top has no slew miss at
       sign-off; the third pass came out worse after routing and was taken
       back, and ``eg_ready`` still misses hold by 2.6 ps.
     - Run make-signoff-01 (top-route-09, top-signoff-06).
   * - R33
     - The route stage's detailed router left five M6 spacing faults between
       top wires and the west slices' east edge; the ECO, which routes such
       nets again, found them back in every round and stopped after six, so
       that revision A's top had no layout.
     - major
     - The ECO leaves the route stage's faults that three rounds have not
       mended to sign-off, counted in its summary. The faults stand open in
       sign-off's routing check.
     - Run make-signoff-01 (top-route-09, top-signoff-06).
   * - R34
     - Delay cells among the tracker's job and read registers, which stand
       every second row 2.4 um apart at the spine's middle, and a delay cell
       on an input port's own net, could not be routed clean; revision B's
       ECO stopped after six rounds on corner-spacing faults between
       neighbours there, and taking back the cells near them failed in
       global routing (GRT-0703).
     - major
     - No delay cell within 10 um of those registers, and none on a port's
       own net.
     - Run make-signoff-01 (revision B's ECO, revision-b-top-route-08).
   * - R35
     - The tree stage's setup repair cloned revision B's clock-row root
       buffer ``channel_clock_row_3``; the clone, driven straight from
       ``clock_south``, clocks ``u_ingress.data_q[1003]`` 223.8 ps before the
       mean port-register arrival at SS, and sign-off's port-skew check
       failed.
     - major
     - The tree and route stages' setup repairs clone no gates (commit
       61ddf28). Not yet run in a layout.
     - Run make-signoff-01 (revision-b-top-signoff-03) shows the fault.
   * - R36
     - The tracker's job and read registers stood every second row at the
       spine's middle, so that the one free row between them had to take
       their own hold cells and their neighbours'; the ECO's delay cells there
       could not be routed clean, and 16 of revision B's hold misses stood
       among them (revision-b-top-signoff-03).
     - major
     - The registers stand on every third row (13.8 um high in place of 9.2
       um); the ECO's 10 um keep-out around them stays.
     - Run make-signoff-02 (top-route-11): 5 of revision A's 6 hold misses at sign-off are scan hops among these registers, inside the ECO's keep-out, which has not been narrowed.
   * - R37
     - Revision A's top kept five M6 spacing faults between top wires and the
       west slices' east edge, where the slice's abstract blocks M6 to the
       edge and the deck asks 0.072 um from a wide shape.
     - major
     - A routing obstruction 0.1 um wide on M6 outside each slice's east
       edge, clear of the east pins' span and 1 um either side, for the route
       stage and the ECO; finish removes it. Laid along the whole edge it
       kept the router from leaving the result pins upward (170 faults after
       28 rounds, top-route-10). Revision B takes none (see R40).
     - Run make-signoff-02 (top-route-11, top-signoff-07): 3 faults after the route stage, 2 at sign-off, both within 1 um of the east pins' span.
   * - R38
     - The functional constraints give ``scan_en`` no input delay, so with
       its case analysis lifted its own paths to the registers' scan-enable
       pins went untimed in the flow's hold passes, and flat timing found
       them missing hold in ``shift`` by up to 57 ps (make-signoff-01).
     - major
     - The ECO's passes with ``scan_en`` free set the ``shift`` mode's
       minimum input delay on it.
     - Run make-signoff-02, revision A: flat timing meets hold in ``shift`` at SS by 4.7 ps (was -56.6 ps).
   * - R39
     - Flat timing reads the slices' scan inputs 19 to 22 ps worse at FF than
       the top does through the slice's fast view; ``u_slice_7``'s first scan
       input missed hold flat by 6.4 ps (A) and 11.9 ps (B) in
       make-signoff-01.
     - major
     - The ECO's hold passes take the 32 scan inputs that lead to a slice 24
       ps earlier than the constraints do.
     - Run make-signoff-02, revision A: the slices' scan inputs meet hold flat by 19.1 ps at FF (was -6.4 ps).
   * - R40
     - Revision B's route stage stopped three times in make-signoff-02: the
       setup repair's rebuffering of ``eg_ready``'s fan-out net, which
       carries about 40 of the tree stage's delay cells, found no global
       route to its pins (RSZ-0074); with that net held, the repair's pin
       swap disconnected a pin from it (ODB-0372); and with the M6 keep-out
       of R37, the electrical repair's incremental global route stopped on a
       net in the column channel (GRT-0183).
     - major
     - The nets into the tree stage's delay cells are held during the setup
       repair, which swaps no pins; revision B's top takes no M6 keep-out.
     - Run make-signoff-02: revision B's route stage (revision-b-top-route-12) ran through, with no violation after detailed routing.
   * - R41
     - Revision B's ECO stopped on one M3 corner-spacing fault between two
       nets that it had routed again beside its cells, with no new cell on
       either, so that the outline had no layout.
     - major
     - The ECO leaves faults that six rounds (twelve after a take-back) have
       not mended to sign-off's routing check, which lists them.
     - Run make-signoff-02 (revision-b-top-route-12): the fault stands open
       at sign-off.
   * - R42
     - The ECO's slew step puts a buffer before each load pin over the slew
       limit, and the router then lays the pin's whole net again. In
       revision B's first ECO pass of make-signoff-02, 33 such buffers on
       the core reset's 117-load net at the die's west edge gave the net 33
       more pins; once laid again, 85 of its pins stood at up to 420.8 ps,
       and its paths missed setup by 30.0 ps.
     - major
     - A net with several pins over the limit gets one buffer before its
       far loads (those at least three quarters as far from the driver as
       the nearest missing pin), BUFx12f or BUFx16f by their count, one for
       each 40 of them.
     - Run revision-b-top-eco-01: two BUFx16f before 33 and 32 far loads,
       one taken back after six routing rounds; no slew miss at sign-off,
       setup +4.8 ps (revision-b-top-signoff-05). One M3 corner-spacing
       fault on that net stands open.
   * - R43
     - The ECO's routing rounds wrote the SPEF of the routed result only when
       they left no fault; since the ECO leaves faults to sign-off (R41),
       the figures after routing and the further passes read an earlier
       run's SPEF. Revision B's pass 2 of make-signoff-02 and of the first
       run of revision-b-top-eco-01 read one with 1,001 instances missing
       from the database, and put slew buffers on wires that it
       misdescribed (161 in make-signoff-02).
     - major
     - Where faults are left, a session of its own extracts the routed
       result; any older SPEF is deleted before routing, and a SPEF that
       names instances or nets the database lacks stops the stage.
     - Run revision-b-top-eco-01: the ECO's figures after routing (+5.0 ps
       setup, -4.4 ps hold) equal finish's, and pass 2 found nothing to
       mend.
   * - R44
     - Revision A's M6 faults at the west slices' east edge are the M6 ends
       of VIA67s dropped from the first M7 track outside the edge, and two
       stood beside the east pins that the keep-out of R37 leaves clear
       (top-route-11).
     - major
     - The keep-out strips leave out each east pin and a margin either side
       in place of the pins' whole span. With a 0.1 um strip, a wide shape
       that asks 0.072 um, the margin had to be 0.08 um (at 0.05 um, 98
       faults against the strip), and that gap let the next track's via in;
       the strip is now 0.032 um wide, 0.008 um off the edge, with 0.032 um
       beside each pin (commit 04b0e94).
     - Run top-route-12 (0.08 um gaps): one fault at sign-off
       (top-signoff-08). Run top-route-13 (0.032 um strip): no fault after
       detailed routing, routing and DRC pass at sign-off (top-signoff-09).
   * - R45
     - Five of revision A's six hold misses of make-signoff-02 were scan
       hops among the tracker's registers, each behind a hold cell whose
       output net has one load, where the ECO put no delay cell within 10
       um (R36).
     - minor
     - Delay cells are allowed on nets of two or three pins among the
       tracker's registers, which now stand on every third row.
     - Run top-route-12: no scan hop among them misses hold at sign-off
       (top-signoff-08). Revision B's one such miss (revision-b-top-eco-01)
       took no cell: its pin lies 7 um below the registers' box on a six-pin
       net. The keep-out is now the box itself (commit 29de5cf), which
       revision-b-top-eco-02 and top-route-13 run.
   * - R46
     - An ``eg_ready`` endpoint can miss hold with setup room that no delay
       cell fits, since the ECO asks 2.2 times a delay cell's fast delay in
       setup room: ``u_egress.eg_data[64]`` missed by 5.7 ps at FF with
       28.9 ps of setup slack at SS (top-signoff-09).
     - major
     - After routing, the ECO swaps the cells on such a path to a slower
       flavour, endpoint back, while the endpoint gains and every path
       through the cell keeps 5 ps of setup; no wire changes.
     - Run top-eco-02: five swaps, hold +0.7 ps in finish's figures and
       +1.3 ps at sign-off, SIGNOFF PASS (top-signoff-10); flat timing
       passes 48 of 48.
   * - R47
     - Revision B's placement left the core reset's gating with 116 loads on
       one BUFx24 along the die's west edge. Its global-route estimate kept
       within the slew limit, it routed at 362.6 ps, and the ECO's buffer
       before its far loads laid it again in that crowded strip with an M3
       corner fault that twelve ECO rounds did not mend
       (revision-b-top-eco-01 and -02).
     - major
     - The route stage splits every net of more than 100 loads before its
       repair (commit e64291f); the detailed router flags such nets
       (DRT-0120). Revision A's largest net has 97 loads.
     - Run make-signoff-03: revision B's route stage split that net, the ECO
       did not touch it, and routing and DRC pass at sign-off.
   * - R48
     - The ECO's hold swaps aimed at 0 ps, and the ECO's extraction differs
       from sign-off's by a fraction of a picosecond: in make-signoff-03 the
       ECO read revision A's last ``eg_ready`` endpoint
       (``u_egress.eg_index[14]``) at 0.0 ps and swapped nothing, and
       sign-off read -0.6 ps.
     - major
     - The swaps aim at the ECO's 4 ps hold margin, as its delay cells do
       (commit 062a3c6).
     - Run make-signoff-04: revision A's ECO made eight swaps after
       routing (``u_egress.eg_index[14]`` from 1.9 to 6.0 ps in its
       figures); sign-off hold +2.6 ps, SIGNOFF PASS, and flat timing passes
       48 of 48 lines. Revision B's layout of that run left 114 endpoints
       that neither a delay cell nor a swap reached (its ECO's figures).
   * - R49
     - After six routing rounds the ECO took back every new cell on a net in
       violation, however far from the fault: in make-signoff-04 it took
       back, in each of its three passes, the slew buffer before
       ``u_slice_5/in_pos[15]``, 40 um from an M5 fault on its input net
       that stayed, and sign-off failed on that slice input's slew (201 ps
       against 120 ps). The rounds also ran to twelve on faults that no
       round changed (76 minutes of routing).
     - major
     - A new cell goes back only within 10 um of a violation, and three
       rounds that find the same violations count as stalled (commit
       2e762db).
     - Run make-signoff-05: electrical passes at both tops; revision B's
       ECO took 23 minutes. The stall rule did not act there, since every
       pass mended its faults within four rounds.
   * - R50
     - The ECO's delay cells were RVT, which slow down most from FF to SS,
       and the ECO looked at hold at FF alone, while sign-off read
       make-signoff-04's revision B at -0.5 ps at SS.
     - minor
     - SLVT delay cells, judged at 1.9 times their fast delay in setup room,
       and a hold pass at SS in ``func`` (commit 2e762db).
     - Run make-signoff-05: hold met at SS and TT at both tops. On
       make-signoff-04's routed revision B, the first pass left hold at
       -18.7 ps against -18.4 ps with RVT cells: 105 of the 110 missing
       endpoints had no pin with room for any cell, so the cells do not
       close revision B's ``eg_ready`` window (pending list).
   * - R51
     - The scan stitching removed the tie nets that it freed in the order
       of their addresses in memory, so that its database, and every stage
       after it, differed from run to run on the same input (the slices'
       setup +24.0, +22.7 and +18.5 ps in three runs).
     - major
     - The nets go in the order of their names (commit 6c51ca9).
     - Three stitchings of one placement gave one database bit for bit, and
       a stitching in a scratch checkout the same as make-signoff-05's; the
       slice's tree stage repeated it when pinned to the same cores, and
       its route stage wrote the same extraction again. The tops' stages
       were not run twice.
