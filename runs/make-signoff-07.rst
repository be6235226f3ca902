make-signoff-07: make signoff with the tops' port delays read as sign-off reads them
====================================================================================

``make signoff`` in a fresh clone with an empty ``build/``, on a machine of
15 cores (AMD EPYC) newly laid, revision A on cores 0 to 7 (route threads
8) and revision B on cores 8 to 14 (route threads 7), as the make pins
them. It was started at 03:51 on 2026-12-31 at commit 683bf74, stopped at
03:59 in the slices' route stages, and started again at 04:00 at commit
dd1ca88, which moves the port delays in the tops' ECO and finish stages
(below); the stages done by then were kept by content. Commit 5462f9e,
pulled at 04:04 before any top stage, changed a comment of the ECO script
and the specification. The record check was left out in the clone
(``--record``), and the lock check is not applicable there; from the
project's checkout, on the same ``build/``, ``signoff run
signoff/otaru_rse.toml --only lock`` passed (2 of 2).

The cause
---------

On commit 683bf74's revision A top, as ``make signoff`` builds it, the
flow's finish stage read the worst hold at FF at +0.9 ps and sign-off read
``eg_ready`` into ``u_egress.eg_index[1]`` at -1.2 ps (func and shift).
The constraints count every port delay from the register nearest the mean
clock arrival (``at_mean_arrival``). The flow times both corners in one
session, where that is the register nearest the mean at both corners at
once; sign-off loads one corner a session and takes the register nearest
that corner's own mean. A port delay counts from the reference's early
clock arrival in a hold check and from its late arrival in a setup check,
with no reconvergence credit (OpenSTA on a netlist of three registers behind
a chain of clock buffers, both checks' reports read), so a port path differs
between the two sessions by the difference between the two registers'
arrivals.

The probe ``runs/make-signoff-07-port-probe.tcl`` writes the worst slack of
each port's paths, at FF for hold and at SS for setup, in a session of one
corner and in one of both, with the delays as the constraints write them
or moved by ``flow/top/port_reference.tcl``;
``runs/make-signoff-07-port-compare.py`` compares them (it stops on a line
it cannot read, and on files that time other checks: seen on a file of
two words and on the top's file against the slice's).

=============================================== ============= ========================= =====================
database of this run                            port checks   both corners, as written  both corners, moved
=============================================== ============= ========================= =====================
``rse_slice`` tree stage, estimated parasitics  932           all off, up to 1.415 ps   none off by > 0.01 ps
``otaru_rse`` tree stage, estimated parasitics  5,270         5,195 off, up to 0.456 ps none off by > 0.01 ps
``otaru_rse`` routed, its extraction            5,270         5,235 off, up to 3.393 ps none off by > 0.01 ps
=============================================== ============= ========================= =====================

On the routed top (``5_3_route.odb``), ``eg_ready``'s worst hold at FF
reads -6.760 ps with FF alone and -4.009 ps with both corners as written:
2.75 ps better in the flow than in a session as sign-off's. The two-corner
choice was ``u_egress.fill[1]``; FF alone picks ``u_egress.skid_data[121]``,
whose early arrival is 2.8 ps later, and SS alone
``u_egress.skid_data[22]``, whose late arrival is 3.4 ps earlier.

The mend (dd1ca88): in the tops' ECO and finish stages, each delay with a
reference pin is moved where the constraints set it, minimum delays by the
difference of early arrivals at FF and maximum delays by that of late
arrivals at SS, an input delay by minus the difference and an output delay
by plus it. The ECO's summaries list each clock's three registers and the
two differences; after revision A's ECO they were ``u_ingress.data_q[1313]``
for both corners, +0.2 ps at FF and +1.7 ps at SS.

Stages
------

========================= ===================== =====================
figure (flow's own)       revision A            revision B
========================= ===================== =====================
slice route stage         1,710 s               1,640 s
slice cells, utilization  24,453, 54.11%        23,701, 55.80% (as
                                                make-handoff-01)
top tree stage            550 s                 492 s
top route stage           4,631 s               5,239 s
top route, extracted      setup -24.3 ps,       setup -41.9 ps,
                          hold -12.7 ps         hold -33.5 ps
top ECO stage             1,599 s               4,597 s
top after the ECO         setup +5.3 ps,        setup +5.1 ps,
(finish stage)            hold +3.0 ps          hold -4.4 ps on 11
                                                endpoints (TNS -21.7
                                                ps)
top cells, utilization    40,928, 77.21%        40,661, 79.22%
========================= ===================== =====================

The slices came out as make-handoff-01's (the same cells, wire and
sign-off figures). The tops did not: at the route stage make-handoff-01
read -31.2 / -21.0 ps (A) and -47.3 / -35.2 ps (B), on stages whose
inputs are the same by content; only the machine differs. Which step
first differs was not looked into. So this run's tops are not the layouts
that failed on commit 683bf74; the probe above ran on this run's routed
top, before its ECO.

Revision A's ECO: the first pass balanced the roots (spread 69.1 to
32.2 ps at SS), put in 6 slew buffers and 36 delay cells and routed 62
nets clean in three rounds; after routing and 4 hold swaps it read +5.3 /
+3.0 ps; pass 2 put a buffer on the one pin left over the slew limit with
``scan_en`` free, and passes 3 and 4 changed nothing.
Revision B's ECO put in 111 cells, took one back after six rounds, and
left 3 faults at its routed nets for sign-off after 11 rounds (the first an
M6 end-of-line keep-out at ``scan_input_36_net``); its passes 2 to 4
stood, the third bringing hold from -8.4 to -4.4 ps.

Sign-off
--------

``make signoff``'s own runs (``signoff run ... --record`` in the clone):

==================================== ============================== ==============================
figure (sign-off's)                  revision A                     revision B
==================================== ============================== ==============================
slice                                ``rse_slice`` SIGNOFF PASS, 27 ``rse_slice_b`` SIGNOFF PASS,
                                     passed (+24.9 / +10.5 ps)      28 passed (+33.6 / +10.2 ps)
top verdict                          SIGNOFF PASS, 28 passed        SIGNOFF FAIL, 28 passed;
                                                                    failed: slack
top run time                         3,112 s                        3,204 s
setup at SS, ``func``                +5.3 ps (``eg_ready`` into     +5.1 ps (``eg_ready`` into
                                     ``u_egress.eg_data[21]``)      ``u_egress.eg_last``)
hold at FF, ``func`` and ``shift``   +3.0 ps (``eg_ready`` into     -4.4 ps on 11 endpoints
                                     ``u_egress.eg_index[1]``)      (``u_egress.eg_index[18]``,
                                                                    -21.7 ps in all)
hold at SS / TT                      +9.2 / +5.6 ps                 +1.0 / +5.6 ps
cells placed, cell area              40,928, 6,217 um2              40,661, 6,123 um2
wire length                          753,371 um                     762,920 um
power at the workload                356.9 mW                       355.4 mW
IR drop, the top's own               1.445% / 1.414%                1.427% / 1.625%
==================================== ============================== ==============================

Revision A's sign-off reads setup and hold exactly as the flow's finish
stage now does (0.005335 and 0.003029 ns; flow +5.3 and +3.0 ps). Every
check of it passed; slew was at most 119.4 ps against 120 ps
(``u_slice_7/in_data[120]`` at SS).

Revision B's sign-off failed slack on two items: hold at FF, under its
pending row, and the pending row for setup at SS, which read "nothing
fails under the pending row otaru_rse_b:slack:setup/func/SS: remove the
row", since setup was met. That row is removed from the pending list
(commit of this record). ``signoff run signoff/otaru_rse_b.toml --only
slack,lock`` from the project's checkout, on the same layout with the new
pending list: ``SIGNOFF PARTIAL``, lock passed, slack open. Every other
check of revision B passed, routing and DRC included: sign-off's routing
check read no violation where the ECO's own check had left three. The
flow's finish figures for revision B (+5.1 / -4.4 ps, TNS -21.7 ps) equal
sign-off's.

Revision A's ECO and finish stages were run again at commit bc8745d, whose
port_reference.tcl differs from dd1ca88's in a comment (so that make runs
those stages again), in a clone with a copy of this run's ``build/`` up to
the route stage, by ``make top-finish`` on cores 0 to 7 (about 30 minutes):
``5_4_eco.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` came out
the same as this run's, sha256 for sha256. Revision B's were not run
again.

The project's own checks
------------------------

The steps that ``make signoff`` runs after each top's sign-off
(``runs/signoff-steps-s19.txt``):

======================== ================================ ================================
step                     revision A                       revision B
======================== ================================ ================================
scan-shift (slice)       pass, 11 of 11, 93 s             pass, 70 s
scan-shift-top           pass, 83 of 83, 365 s            pass, 296 s
check-targets            pass: channels up to 11.040 um,  pass: channels up to 11.916 um,
                         SLVT 17.11% / 10.98%             SLVT 17.67% / 10.26%
ir-sum, VDD / VSS        1.989% / 1.992%                  1.943% / 2.174%
check-abstract           pass, 4 of 4 on each level       pass, 4 of 4 on each level
flat-timing              fail, 46 of 48                   fail, 46 of 48
four-state, compare-pins pass, pass (7 of 7)
======================== ================================ ================================

Flat timing's misses::

  A  func slow setup: worst slack -1.4 ps, total negative slack -1.4 ps, 1 violating endpoints
  A  func slow setup out of the slices: -1.4 ps, u_slice_0/lane[0].u_write.pos_q[2] to scan_out[1]
  B  func fast hold: worst slack -4.4 ps, total negative slack -21.7 ps, 11 violating endpoints
  B  shift fast hold: worst slack -4.4 ps, total negative slack -21.7 ps, 11 violating endpoints

Every driver of both tops has parasitics in the flow's extraction. The make
ended at 08:53 with three failed steps: ``otaru_rse_b``, ``flat-timing`` and
``flat-timing_b``.

.. image:: make-signoff-07.png
   :alt: revision A's top of make-signoff-07, finished
