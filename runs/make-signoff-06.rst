make-signoff-06: both revisions from an empty build/ at 05e7c36, shift with scan_en free
========================================================================================

``make signoff`` in a fresh clone with an empty ``build/``, started at
19:24 on 2026-12-28 at commit 05e7c36: revision A on cores 0 to 7 (route
threads 8), revision B on cores 8 to 14 (route threads 7), every other stage
on six threads, as in make-signoff-05. The change since make-signoff-05 is in
the top's constraints alone: the ``shift`` mode leaves ``scan_en`` free where
it held it at 1. With ``scan_en`` a constant 1, OpenSTA passes no rising edge
through an ICG cell, so the egress FIFO's 23 entries of 128 registers behind
their clock gates (chains 32 to 38) had no setup or hold check in sign-off's
``shift`` mode, nor in the hand-off's ``otaru_rse_shift.sdc``; the slice's
constraints already left ``scan_en`` free in ``shift``. Flat timing, which had
lifted the case analysis itself, now reads the constraints as they are. The
flow's own repairs were not changed: its tree stage and ECO already mend hold
with ``scan_en`` free.

The run went onto a machine of the same kind that is about 2.4 times slower
than make-signoff-05's (a 2.0 GHz Xeon; the slice's detailed route took
2,778 s against 1,142 s), so it had not ended when this record was written.

Slices
------

========================= ======================= =======================
figure                    rse_slice               rse_slice_b
========================= ======================= =======================
route stage               3,518 s                 3,370 s
cells, utilization        24,453, 54.11%          23,701, 55.80%
setup at SS (sign-off)    +24.2 ps                +33.6 ps
hold at FF (sign-off)     +10.7 ps                +10.2 ps
power at the workload     41.50 mW                41.32 mW
wire length               139,011 um              130,944 um
sign-off                  SIGNOFF PASS, 28        SIGNOFF PASS, 29
                          passed, 1,344 s         passed, 1,527 s
========================= ======================= =======================

``rse_slice_b`` gave make-signoff-05's figures. ``rse_slice`` did not
(make-signoff-05: wire 138,979 um, +24.9 / +10.5 ps), with the same flow
files, cores and thread counts; whether the other machine or the run causes
it was not looked into.

Tops
----

================================ ===================== =====================
figure (flow's own)              revision A            revision B
================================ ===================== =====================
placement, setup                 -69.5 ps              -110.0 ps
placement stage                  504 s                 411 s
tree stage, delay cells          61, none left         45, none left
tree stage, setup / hold         +7.3 / -2.2 ps        -7.5 / -3.3 ps
tree stage, hold with scan_en    -2.2 ps               -3.3 ps
free
tree stage                       846 s                 911 s
global route                     22 min 51 s           33 min 51 s
detailed route, first iteration  40 min, 9,524         46 min, 10,684
                                 violations            violations
================================ ===================== =====================

The route stages took 10,144 s (revision A) and 11,817 s (revision B),
against 3,126 and 3,940 s in make-signoff-05. Both ended with no violations
in detailed routing; their own extraction read setup -11.7 / -47.3 ps and
hold -14.1 / -28.5 ps (TNS -839 / -4,810 ps) ahead of the ECO.

What ``shift`` now times, before the ECO
----------------------------------------

A probe (``runs/make-signoff-06-shift-probe.tcl``, OpenSTA with the FF corner
alone, the slices by their fast views) read each route stage's database and
extraction with the ``shift`` constraints of 05e7c36:

========================================= ================= =================
figure                                    revision A        revision B
========================================= ================= =================
egress FIFO scan registers timed          2,944             2,944
their worst hold (SI), FF                 +5.9 ps           +1.5 ps
their worst setup (D)                     +9,529 ps         not read
FIFO D and SI endpoints below 0 ps hold   0                 0
worst hold in ``shift``, FF               -61.5 ps,         -74.5 ps,
                                          ``scan_en`` into  ``scan_en`` into
                                          ``u_core_reset``  ``u_egress``
                                          SE pins           SE pins
========================================= ================= =================

With ``scan_en`` free, sign-off's ``shift`` mode now also times ``scan_en``
into every scan flip-flop's SE pin, which a constant left out. The worst
misses before the ECO are those paths; the ECO's passes with ``scan_en``
free, at FF and at SS, are the ones that mend them (they did so in
make-signoff-05, whose flat timing in ``shift`` timed them). Whether the
ECO closes them here is not yet known.

State when this record was written
----------------------------------

At 00:35 on 2026-12-29 revision A's ECO stage was running (since 23:59) and
revision B's had just started; no top was finished or signed off. On this
machine the ECO, finish and sign-off of a top take about three hours more.
The stages already done stay in the clone's ``build/`` by content, so the
make, started again there, goes on from the ECO stages.

Revision A's top, after the record was first written
----------------------------------------------------

Its ECO ended with its own figures setup -12.5 ps at SS and hold -2.3 ps at
FF (three passes), and finish, views and hand-off followed. Sign-off
(5,629 s): ``SIGNOFF FAIL otaru_rse (not signed off): 27 passed; failed:
crossings, slack``. Crossings failed in ``shift`` on the reset pins'
paths into their three synchronizers, since the reset entry named ``func``
alone and ``scan_en`` free now lets those paths through; with the entry for
every mode (c540ab9), ``signoff run --only crossings`` on the same layout
passed 7 of 7. Slack: setup -10.7 ps at SS in ``func`` on 4 of 17,145
endpoints (``eg_ready`` into ``u_egress.eg_data[12]``), hold -1.7 ps at FF
in ``func`` and ``shift`` on 6 endpoints (``eg_ready`` into
``u_egress.eg_data[7]``); ``shift`` timed 23,812 endpoints, the FIFO's
included. Routing, DRC, electrical, IR, clocks and the rest passed. Scan
shift of the slice and of the top passed.

Revision B's top as its ECO stage left it
-----------------------------------------

Its ECO stage's first pass stood (setup -5.7 ps, hold -6.5 ps, one pin over
the slew limit by the ECO's own count); passes 2 and 3 each mended that pin
with one slew buffer and read a hold total of -29.6 against -29.5 ps, so by
the stage's rule of that commit neither stood. Sign-off of that layout,
with the pending file of 05e7c36 (started by hand on cores 8 to 14 at 03:17
on 2026-12-29, since the make had been stopped): ``SIGNOFF FAIL otaru_rse_b
(not signed off): 28 passed; failed: slack, electrical``. Electrical: slew
at ``wire26520/A`` 438.7 ps at SS (420 at FF) against 320 ps, in both
modes. Slack: setup -5.1 ps at SS on 3 of 17,145 endpoints (``eg_ready``
into ``u_egress.eg_data[84]``, TNS -13.3 ps), and hold -7.0 ps at FF on 18
endpoints in ``func`` and ``shift`` (``eg_ready`` into
``u_egress.eg_index[0]``), which the narrowed pending key
``otaru_rse_b:slack:hold/*/FF`` held as open while the setup miss failed,
as the key was meant to do. Crossings (7 of 7), frozen, routing, DRC, IR,
clocks and the rest passed.

A fourth ECO pass
-----------------

The misses left at both tops were ``eg_ready`` into the egress output
registers. On revision A the four setup misses ran from the fan-out's
BUFx24 through two split buffers and two buffers of the tree stage's setup
repair to the AND gate ahead of each register, every cell SLVT already; the
hold misses sat on the short branch (OR2, a 10-load BUFx3), whose AND-OR
pins had 29 to 52 ps of setup slack, but whose driver had 5 ps, so the
net-room rule kept delay cells off it. A probe of revision A's final
database (OpenSTA, both corners) gave these figures. The flow gained a
fourth pass (``flow/top/eco_ports.tcl``; commits d08936b, 5cd5466, fe80b26,
526bdb5): load pins on setup-missing paths move ahead of buffers where the
endpoint gains and neither total setup nor hold suffers, and delay cells
may go on short-branch nets of at most 32 loads with the ECO's 5 ps setup
margin. The stage's rule for a pass to stand now lets a pass that mends
slew misses leave the hold total up to 1 ps worse, and only the third pass
groups loads.

Each pass was run by hand on this run's ECO results, the way the stage
runs a further pass (``ECO_PASS``, a copy of the standing database as
input), and judged by the stage's rule; the finish stage then ran as make
runs it. A whole ECO stage of the new flow, passes 1 to 4 in one, was run
by make afterwards on the same routed tops (see below).

============================================ ===================== =====================
run of the fourth pass                       revision A            revision B
============================================ ===================== =====================
d08936b (12 ps margin, no load bound)        +2.6 / -2.0 ps,       -14.7 / -4.1 ps, did
                                             stands                not stand
5cd5466 (loads bounded at 32)                not run               -9.0 / -6.4 ps, did
                                                                   not stand
526bdb5 (5 ps margin), A from its pass 3,    +2.5 / +1.3 ps (hold  passes 2 and 3 stand
B passes 2 to 4 from its pass 1              total 0), stands      (-5.7 / -6.5 ps, no
                                                                   slew pin); pass 4
                                                                   -22.6 / -6.4 ps, did
                                                                   not stand
============================================ ===================== =====================

Figures are the ECO's own, setup at SS and hold at FF after routing,
extraction and swaps. On revision A the pass moved 25 pins and added 25
delay cells (39 nets routed, 1,823 s on four cores). In the first run, with
12 ps asked, the four short-branch pins that took an HB1xp67 lost 16.0 to
18.8 ps of setup slack once routed (a probe on both databases), no more
than the cell's own delay, which is what the 5 ps margin rests on. On
revision B no pin moved: its setup misses do not run through a chain of
buffers. Without the load bound six delay cells went on the 94-load net of
``eg_ready``'s fan-out buffer, and routing that net again cost its loads
about 55 ps; with it, the fourth pass's group buffer (before fe80b26) and
then its delay cells sat behind the tree stage's hold buffers on that net,
whose wire to them read 70 to 80 ps once routed; why was not looked into.

A sign-off of revision A's layout from the first fourth pass (12 ps) was
started and stopped by hand during its DRC check, once the second layout
stood. Slack failed on two items: setup met, so that the pending row for it
had nothing under it ("remove the row"), and hold -1.4 ps at FF in
``func`` and ``shift`` on 2 endpoints (``eg_data[23]`` and ``[48]``, the two
that the second run covers). Every other check that had run passed:
crossings (7 of 7), electrical, LVS, IR, clocks, SDC, routing and the rest;
DRC had not ended. Revision B's layout for sign-off is
its pass 3 of the new rule: the slew pin mended, setup -5.7 and hold
-6.5 ps by the ECO's figures.

.. image:: make-signoff-06.png
   :alt: revision A's top after the fourth ECO pass, finished (make-signoff-06)

Sign-off of the new layouts
---------------------------

Both sign-offs were started by hand, as make starts them (``signoff run
... --record``), with the pending file of dadd6da, in which the otaru_rse
slack rows are gone and revision B's setup miss has a row of its own:
revision A's top at 07:33 on 2026-12-29 on cores 0 to 7, revision B's
after its finish stage at about 07:39 on cores 8 to 14. Their figures are
in ``runs/signoff.csv``.

================================ ======================= =======================
figure (sign-off's)              revision A              revision B
================================ ======================= =======================
verdict                          SIGNOFF PASS, 29        SIGNOFF OPEN (not
                                 passed                  signed off), 29
                                                         passed; open: slack
run time                         6,289 s                 6,657 s
setup at SS, ``func``            +4.3 ps                 -5.1 ps on 3 of 17,145
                                                         endpoints (TNS -13.3
                                                         ps)
hold at FF, ``func`` and         +1.7 ps                 -7.0 ps on 18
``shift``                                                endpoints (-37.7 ps in
                                                         all)
hold at SS / TT                  +4.0 / +8.5 ps          +9.2 / +2.4 ps
``shift`` endpoints timed        23,812                  23,812
cells placed, cell area          41,087, 6,233 um2       40,733, 6,138 um2
utilization with the slices      77.22%                  79.23%
wire length                      753,554 um              764,480 um
power at the workload            357.2 mW                355.7 mW
IR drop, the top's own           1.363%                  1.528%
================================ ======================= =======================

Revision A passed every check: slack 30 of 30, crossings 7 of 7,
electrical 13 of 13, routing, DRC, LVS, IR and the rest. Revision B passed
every check but slack (27 of 30), electrical included: its slew pin
``wire26520/A`` is mended. Its three open items are the ones its pending
rows name, ``eg_ready`` into the egress output registers (excerpt of the
sign-off's reports):

::

  setup/func/SS  eg_ready -> u_egress.eg_data[84]$_DFFE_PP_/D  -5.1 ps
                 eg_ready -> u_egress.eg_data[80]$_DFFE_PP_/D  -4.1 ps
                 eg_ready -> u_egress.eg_data[81]$_DFFE_PP_/D  -4.0 ps
  hold/func/FF   eg_ready -> u_egress.eg_index[0]$_DFFE_PP_/D  -7.0 ps
                 eg_ready -> u_egress.eg_data[55]$_DFFE_PP_/D  -4.8 ps
                 eg_ready -> u_egress.eg_data[10]$_DFFE_PP_/D  -3.3 ps
  hold/shift/FF  18 endpoints, the same worst and total as in func

These layouts were made by hand: revision A's from the ECO stage of
05e7c36 (passes 1 to 3 by that commit's rules) and a fourth pass by hand on
four cores; revision B's from that stage's first pass and passes 2 to 4 by
hand by the rules of 526bdb5 on cores 8 to 14, as make pins them (pass 4
did not stand).

The ECO and finish stages as make runs them
-------------------------------------------

In a fresh clone at e615a27 (whose flow files are those of 526bdb5), with
the slices' and tops' results of this run up to the route stages copied in
(every stage before the ECO read "up to date" by content), ``make top-eco
top-finish`` ran for both revisions side by side on the cores and thread
counts of ``make signoff`` (revision A on cores 0 to 7, revision B on 8 to
14), from 14:43 on 2026-12-29. The ECO stages took 3,693 s and 3,663 s,
finish 249 s and 228 s.

=================== ============================== ==============================
ECO pass (own       revision A                     revision B
figures: setup,
hold total)
=================== ============================== ==============================
2                   -12.5 / -15.8 ps, stands       -5.7 / -29.6 ps, no slew pin,
                                                   stands
3                   -12.5 / -8.1 ps, stands        -5.7 / -29.6 ps, stands
4                   +2.5 / 0.0 ps (hold +1.3 ps),  -22.6 / -19.6 ps, does not
                    stands                         stand
=================== ============================== ==============================

Each stage's ECO database (``5_4_eco.odb``) and finished database, DEF and
netlist (``6_final.odb``, ``.def``, ``.v``) are the same bit for bit as
those of the layouts signed off above (sha256 compared); the extractions
differ only in their date line and the GDS files only in their structures'
time stamps (``cmp``: 1,458 and 1,422 bytes, all in the date fields). The
sign-offs above therefore stand for the layouts that the present flow's
ECO and finish stages make from this run's routed tops. The stages before
the ECO ran in this run's ``make signoff`` at 05e7c36, whose flow files for
them are those of e615a27.


.. image:: make-signoff-06-b.png
   :alt: revision B's top after the ECO's passes 2 and 3 of 526bdb5, finished (make-signoff-06)

The project's own checks on the signed-off layouts
--------------------------------------------------

In the same clone, on the make-built layouts above and the sign-off reports
of the sign-offs above, the steps that ``make signoff`` runs after a top's
sign-off, from 16:49 on 2026-12-29, revision A on cores 0 and 1, revision B
on 8 and 9:

======================== ================================ ================================
step                     revision A                       revision B
======================== ================================ ================================
scan-shift (slice)       pass, 92 s                       pass, 102 s
scan-shift-top           pass, 83 of 83, 425 s            pass, 83 of 83, 433 s
check-targets            pass, channels up to 11.040 um   pass, channels up to 11.916 um
ir-sum, VDD / VSS        1.908% / 1.792%                  2.043% / 2.012%
flat-timing              fail, 42 of 48                   fail, 45 of 48
four-state, compare-pins pass (8 of 8), pass (7 of 7)
======================== ================================ ================================

Flat timing's misses (``make flat-timing``, about 17 minutes for each
revision):

::

  A  func/shift slow/fast parasitics: 1 drivers without annotation, rebuffer37850/Y
  A  func slow setup: worst slack -3.1 ps, 2 violating endpoints
  A  func slow setup out of the slices: -3.1 ps, u_slice_1/lane[0].u_write.pos_q[2] to scan_out[5]
  B  func slow setup: worst slack -5.1 ps, total negative slack -13.3 ps, 3 violating endpoints
  B  func fast hold: worst slack -7.0 ps, total negative slack -37.7 ps, 18 violating endpoints
  B  shift fast hold: worst slack -7.0 ps, total negative slack -37.7 ps, 18 violating endpoints

``rebuffer37850`` is a buffer of the flow's earlier setup repair whose four
loads (``_15575_/B``, ``_15582_/B``, ``_15522_/B``, ``_15483_/B``) the
ECO's fourth pass moved ahead of it, one by one; the pass does not remove a
buffer that it leaves without loads, so its output net ``net37849`` has
no load and no wire, and the flow's extraction, which ``make handoff``
carries, has no parasitics for it. It loads its input net with one
BUFx12f's pin. Sign-off's own extraction, design and LVS checks pass on
this layout. The scan-out miss is that of make-signoff-05 (-7.4 ps there),
which sign-off meets with the slice's view. Revision B's misses are
sign-off's, and make-signoff-05's ``shift`` hold miss of -3.1 ps is gone.

Release runs and hand-off of the signed-off layouts
---------------------------------------------------

In the same clone at e615a27, on the same layouts, ``signoff run
signoff/NAME.toml --release`` with an ``--out`` of its own: revision A's
top on cores 2 to 7 (``-j 6``, from 16:50 on 2026-12-29, 7,137 s to the end
of DRC), the two slices one after the other on cores 10 to 14 (``-j 5``).

============= ====================================================
level         ``--release``
============= ====================================================
rse_slice     SIGNOFF PASS, 29 passed
rse_slice_b   SIGNOFF PASS, 30 passed
otaru_rse     SIGNOFF PASS, 30 passed
otaru_rse_b   not run: a release takes no pending row, so it fails
              on its open slack items
============= ====================================================

``make handoff-outline`` for each revision (cores 0 and 1, and 8 and 9)
wrote the tops' final views (one session a corner) and both outlines'
hand-off, 18 files each, from 17:38; the hand-off's netlists are the
finished netlists above (sha256), and none of its ``shift`` constraints
holds ``scan_en`` by case analysis.
