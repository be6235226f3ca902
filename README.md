# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished: the spine west, the column channel between the two columns of slices, the east strip with the egress (run top-route-11)](runs/top-route-11.png)

## Targets and results

The slices' figures come from make-signoff-01 (runs/make-signoff-01.rst): `make signoff` from an
empty `build/` in a clean checkout, started at commit 8e12c78 on 2026-12-26 at 23:53 (sign-off runs
slice-signoff-03 and revision-b-slice-signoff-02, each `signoff run ... --record`; both were run
again on the same layouts in make-signoff-02 and passed with the same figures). Revision A's top
comes from make-signoff-02 (runs/make-signoff-02.rst): both tops laid out again from placement on
those slices, started at 06:44 on 2026-12-27 at commit 309a46b; revision A's top ran its route
stage at commit 2b55097 and its ECO at af8aa0d, and was signed off in top-signoff-07. Revision B's top comes from make-signoff-02 too: its route stage ran at commit cb0f313 and its ECO at af05e27 (its second and third passes stopped by hand), and it was signed off in revision-b-top-signoff-04. At the README's commit, revision A's route and ECO stages would run again, since their scripts
changed after they ran (the switch that leaves revision B without the M6 keep-out, and the ECO's
rule that leaves faults to sign-off instead of stopping); that was not run. RTL freeze is declared
on the RTL of commit 79ffa1b, and no run here changed it. Figures that rest on the SRAM's
typical-only view are estimates.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.0 ps; top -2.9 ps (7 endpoints, all `eg_ready` into the egress output registers; +2.4 ps in make-signoff-01) | slice +34.7 ps; top -30.0 ps (38 endpoints, all from the core reset register through a 117-load net that the ECO laid again; +5.0 ps in make-signoff-01) |
| hold, 8 ps uncertainty | slack >= 0 at every corner | slice +10.7 ps; top -4.4 ps at FF (6 endpoints: 5 scan hops among the tracker's registers at the spine's middle, one `eg_ready` path at -0.8 ps) | slice +10.4 ps; top -4.8 ps at FF (33 endpoints: 29 `eg_ready`, 3 ingress port registers, one scan hop among the tracker's registers; -14.5 ps on 87 in make-signoff-01) |
| slew | <= 320 ps | slice and top pass | slice passes; top 85 pins over (up to 420.8 ps at FF), the loads of that net |
| sign-off verdict | SIGNOFF PASS | slice PASS (and `--release` PASS); top OPEN (not signed off): 27 passed; open: routing (2 M6 spacing faults at the west slices' east edge; 5 in make-signoff-01) and slack; nothing failed | slice PASS (and `--release` PASS); top FAIL (not signed off): 26 passed; failed: drc (one M3 corner-spacing fault, the routing fault below); open: routing, slack, electrical (85 slew pins); clocks pass (failed in make-signoff-01) |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | 8.928 to 11.040 um | 8.832 to 11.916 um (the column channel widened to 11.952 um on the grid) |
| SLVT share | <= 35% at each level | slice 17.11%; top 11.22% | slice 17.68%; top 11.02% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.55% / 0.58%; top 1.42% / 1.49%; sum 1.96% / 2.07% (`make ir-sum`) | slice 0.52% / 0.55%; top 1.45% / 1.36%; sum 1.97% / 1.90% (`make ir-sum`) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins` on both final layouts of make-signoff-02) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,454 a slice and 40,975 the top's own routed | 23,696 a slice and 40,759 own routed |
| power at the workload | | slice 41.50 mW; top 357.0 mW (estimates) | slice 41.32 mW; top 355.5 mW (estimates) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; mutants pass at both levels | the same |

## Status

The design is not signed off.

Closed: both slices. `signoff run` gives SIGNOFF PASS on `rse_slice` and on `rse_slice_b`
(make-signoff-01, and again on the same layouts in make-signoff-02: setup +24.0 and +34.7 ps, hold
+10.7 and +10.4 ps), and both pass `signoff run --release` on those layouts (runs/release-02.rst).
Revision B's slice is held to revision A's by its frozen table in ports, logic and pin order.

Revision A's top (top-signoff-07, make-signoff-02): SIGNOFF OPEN, 27 checks passed, none failed,
two open:

- Slack: setup -2.9 ps at SS on 7 endpoints, all `eg_ready` into the egress output registers, and
  hold -4.4 ps at FF (`func` and `shift`) on 6 endpoints: five scan hops between the tracker's job
  and read registers at the spine's middle (`u_tracker.mask[5]` into `key[30]`'s scan input the
  worst) and one `eg_ready` path (-0.8 ps). `eg_ready`'s window is a few picoseconds either way: the
  port delay counts from the reference register, and the 5% derates of its clock path and of the
  egress registers' take 56 to 60 ps of the hold window at FF and 92 ps of the setup window at SS;
  make-signoff-01 met setup by 2.4 ps and missed hold by 2.6 ps on the same paths. Four attempts
  are recorded. The tracker's registers now stand on every third row, and the ECO still keeps its
  delay cells 10 um away from them, so their own scan hops keep their misses; narrowing that
  keep-out is the next step, not run.
- Routing: 2 M6 spacing faults between top wires and the west slices' east edge, both within 1 um
  of the slices' east pins, which the route stage's new M6 keep-out along the east edges leaves
  clear (5 faults in make-signoff-01; the keep-out along the whole edge gave 170 at those pins and
  was changed, top-route-10).

Revision A's own checks (make-signoff-02): scan shift of the slice's chains and of all forty chains
at the top's pins pass; flat timing (`make flat-timing`) passes 45 of 48 lines, and its three misses are the sign-off's (setup -2.9 ps in `func` at SS, hold -4.4 ps at FF in `func` and `shift`): the misses of make-signoff-01 at the slices' scan inputs (-6.4 ps) and on `scan_en` in `shift` (-57 ps) are gone, the first by a 24 ps hold margin on the scan inputs into the slices in the ECO and the second by timing `scan_en`'s own paths in the ECO's passes with it free, which they had left untimed (the slices' scan inputs now meet hold by 19.1 ps flat, and `shift` at SS by 4.7 ps); the targets pass (SLVT 17.11% in the slice and 11.22% at the top, slice utilization 52.32% placed and 54.11% routed, channels 8.928 to 11.040 um); the IR sum passes (VDD 0.545% + 1.419% = 1.964%, VSS 0.579% + 1.491% = 2.069%). The four-state reset simulation passes 8 of 8 (run by hand after
revision A's checks).

Revision B's top (revision-b-top-signoff-04, make-signoff-02): SIGNOFF FAIL, 26 checks passed; failed: drc (one M3 corner-to-corner spacing fault, the routing fault below, 20 nm rule); open: routing, slack, electrical. Clocks now pass:
neither tree stage cloned a gate, so the clone of a clock-row root buffer that failed port skew in
make-signoff-01 is gone. Open:

- Slack: setup -30.0 ps at SS on 38 endpoints, all from `u_core_reset.rst_n_out` into ingress
  registers through a 117-load net in the spine (`net13100`, driven by `place13101`), and hold
  -4.8 ps at FF on 33 endpoints (29 `eg_ready`, 3 ingress port registers, one scan hop among the
  tracker's registers). The ECO's first pass put a slew buffer before one load of that net, so that
  the router laid the whole net again, and its new wiring is slower.
- Electrical: 85 pins over the 320 ps slew limit at FF (68 at SS), up to 420.8 ps, the loads of
  that net. The ECO's second pass, which put a buffer before each missing load pin (161 in three
  rounds), did not converge and was stopped by hand, and the third with it; one buffer for each
  missing net, placed so that a large net keeps its wires, is the next step, not run.
- Routing: one M3 corner-spacing fault between two nets in the spine that the ECO routed again
  (`_07672_` and `_11264_`); its first ECO had stopped on it, and the ECO now leaves such faults
  to sign-off.

Revision B's own checks (make-signoff-02): the pin comparison of both final layouts passes, scan
shift of the slice's chains and of all forty chains passes, flat timing passes 45 of 48 lines with
the sign-off's misses (the misses of make-signoff-01 at the slices' scan inputs and on `scan_en`
are gone); the targets pass (SLVT 17.68% in the slice and 11.02% at the top, slice utilization 54.35% placed and 55.80% routed, channels up to 11.916 um); the IR sum passes (VDD 0.516% + 1.454% = 1.970%, VSS 0.549% + 1.355% = 1.903%).

Open, each in `signoff/pending` with its figure: revision A's slack and routing, revision B's
slack, slew, routing and DRC as above, flat timing (its misses are the sign-off's), and `make
signoff` in one piece (below).

- `make signoff` has not run to its end in one piece. In make-signoff-02, revision B's route stage
  stopped three times (RSZ-0074 in setup repair on `eg_ready`'s fan-out net, which carries about 40
  of the tree stage's delay cells; ODB-0372 when that net was held and the repair swapped a pin on
  it; GRT-0183 in the electrical repair's incremental global route once the M6 keep-out was in),
  revision A's route stage was stopped by hand at 168 violations at the slices' east pins (the first
  form of the keep-out), and revision B's ECO stopped on one corner-spacing fault. Each was fixed at
  its cause in the flow and the outline's stages were run again by hand; the record lists the
  commits. Revision B's ECO's second and third passes were then stopped by hand when their slew
  buffering did not converge. At the README's commit, revision A's route and ECO stages would run
  again.
- Release 1.0 is not named: the tops are not signed off. The tops' `--release` runs were not made,
  since their open items fail them by definition.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, the SRAM and clock-gate simulation models |
| `model/` | the bit-exact reference model and its tests; `model/gen_cases.py` writes `tests/cases/` |
| `tests/` | unit tests, vectors written by the model, the floorplan check's bad-input test |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the SDC of each level and `flow/ci.mk` |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD with OpenSTA, Verilator 5, Icarus Verilog (the four-state and scan shift simulations), KLayout, ImageMagick `convert` (layout pictures), Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which the
flow reads where it lies.

## Building and testing

The test command, which `.ci/run` calls after installing pytest and docutils:

    make ci

It runs the reference model's tests, the unit tests, `signoff run signoff/otaru_rse.toml --only
lock,design,bench,mutants,coverage`, the slice flow through global and detailed placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `signoff run --early` on the placed slice and on the top's synthesized netlist, and the
floorplan and scan target check with its bad-input test. It passed in a fresh clone at commit
08c47fc, with an empty HOME, in 1,047 s with nothing else running (and at 14fc140 in 1,068 s on
cores 9 to 14 beside two route stages) (its sign-off
steps' lock check is not applicable there, since the clone has no locked limits beside it); at
commit 672b7b0 it took 742 s on seven cores.

The flow's stages are make targets that save a database each. A stage runs again when the content
of its inputs changes, the previous stage counting by the content of its result, so a script
change that leaves a result as it was starts nothing after it. The stages: `make slice-route`,
`make slice-finish`, `make slice-views-final`, the same with `slice-b-` for revision B's slice,
and `make top-place`, `make top-cts`, `make top-route`, `make top-eco` (a timing ECO on the routed
top, which finish reads: flavour swaps that balance the clock roots and mend setup, new cells for
slew and hold, and detailed routing of the changed nets alone), `make top-finish` and `make top-views-final`, for revision B with
`REVISION=B`. The top is floorplanned from its revision's routed slice views. `make handoff`
collects, for each outline, the GDS, LEF, Liberty of each corner, netlist, SPEF and the
constraints of each mode written out whole, and `make signoff` rebuilds both revisions at both
levels side by side (revision A on cores 0 to 7 with eight route threads, revision B on cores 8 to
14 with seven; every other stage six threads), runs the `signoff` command on each level as soon as
its layout stands and then the project's own checks on each revision, and lists every step that
failed in `build/signoff/steps.txt`. Thread counts are fixed so that a stage repeats; see below for a stage that did not.

`make signoff` has not yet run to its end in one piece from an empty `build/`. In make-signoff-02
(started at 06:44 on 2026-12-27 on the slices of make-signoff-01) the tops' route stages took 83
and 100 minutes and the ECOs 32 and 57 minutes; the stops and reruns are in its record. In make-signoff-01
it was started from an empty `build/` at 23:53 on 2026-12-26 (commit 8e12c78): the slices took 32
and 38 minutes to their views and signed off in 11 and 15 minutes beside the tops; the tops' route
stages took 89 and 110 minutes. Revision A's ECO stopped after six rounds at 02:42; `make signoff`
was started again at commit a588500, found every earlier stage up to date by content, ran
revision A's ECO (41 minutes, three passes), finish, views and hand-off, its sign-off (51 minutes)
and own checks, and ended at 04:45, 4 hours 51 minutes after the first start. Revision B's ECO
stopped twice and was run again by hand (see Status). A stage's result did not always repeat at a
fixed thread count: the slices' placement and tree repeated those of an earlier run exactly, their
detailed route did not (revision A's slice +26.4 ps extracted against +29.9 ps). Each level's
sign-off run writes its figures to `runs/signoff.csv` (`--record`). `build/` may be a link to a
folder outside the checkout.
