# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished: the spine west, the column channel between the two columns of slices, the east strip with the egress (run top-route-09)](runs/top-route-09.png)

## Targets and results

All figures come from make-signoff-01 (runs/make-signoff-01.rst): `make signoff` from an empty
`build/` in a clean checkout, started at commit 8e12c78 on 2026-12-26 at 23:53. Revision A's ECO
stage ran at commit a588500 and revision B's at 30ef6be (a third run, by hand); every other stage's inputs are the same
at these commits. At the README's commit both tops would be laid out again from their tree
stage, whose repair no longer clones gates (commit 61ddf28, after revision B's sign-off), and
revision A's ECO would run again under the rule for the tracker's registers (commit 30ef6be); that
was not run. The sign-off
runs are slice-signoff-03, revision-b-slice-signoff-02, top-signoff-06 and
revision-b-top-signoff-03, each `signoff run ... --record`. RTL freeze is declared on the RTL of
commit 79ffa1b, and no run here changed it. Figures that rest on the SRAM's typical-only view are
estimates.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.0 ps; top +2.4 ps | slice +34.7 ps; top +5.0 ps |
| hold, 8 ps uncertainty | slack >= 0 at every corner | slice +10.7 ps; top -2.6 ps at FF (12 endpoints: 11 `eg_ready` into the egress output registers, one scan path from `scan_in[36]` at -0.9 ps) | slice +10.4 ps; top -14.5 ps at FF (87 endpoints: 64 `eg_ready`, 16 among the tracker's registers at the spine's middle, 7 other port and egress registers) |
| slew | <= 320 ps | slice and top pass | slice passes; top passes |
| sign-off verdict | SIGNOFF PASS | slice PASS (and `--release` PASS); top FAIL: 26 passed; electrical failed only on a pending row that nothing failed under any more (removed; a run of that check alone passes); routing (5 M6 spacing faults at the slices' edge) and slack open | slice PASS (and `--release` PASS); top FAIL: 28 passed; failed: clocks (port skew: one ingress register clocked 224 ps before the mean at SS by a clone of a clock-row root buffer, made by the tree stage's timing repair; fixed in the flow, not yet run); open: slack |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | 8.928 to 11.040 um | 8.832 to 11.916 um (the column channel widened to 11.952 um on the grid) |
| SLVT share | <= 35% at each level | slice 17.11%; top 11.38% | slice 17.68%; top 10.92% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.55% / 0.58%; top 1.49% / 1.50%; sum 2.03% / 2.08% (`make ir-sum`) | slice 0.52% / 0.55%; top 1.45% / 1.50%; sum 1.96% / 2.05% (`make ir-sum`) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins` on both final layouts of make-signoff-01, run by hand after revision B's layout) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,454 a slice and 41,120 the top's own routed | 23,696 a slice and 40,740 own routed |
| power at the workload | | slice 41.50 mW; top 357.1 mW (estimates) | slice 41.32 mW; top 355.6 mW (estimates) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; mutants pass at both levels | the same |

## Status

The design is not signed off.

Closed: both slices. `signoff run` gives SIGNOFF PASS on `rse_slice` and on `rse_slice_b` in
make-signoff-01 (setup +24.0 and +34.7 ps, hold +10.7 and +10.4 ps), and both pass `signoff run
--release` on those layouts (runs/release-02.rst). Revision B's slice is held to revision A's by
its frozen table in ports, logic and pin order. Revision A's top meets setup (+2.4 ps) and slew and passes every sign-off check but slack and
routing (its electrical check failed only on a pending row that nothing failed under any more; the
row is removed and a run of that check alone passes). Revision B's top meets setup (+5.0 ps) and
slew and passes every sign-off check but clocks and slack.

Open, each in `signoff/pending` with its figure:

- Revision A's top hold: -2.6 ps at FF in `func` and `shift` on 12 endpoints: 11 `eg_ready` into
  the egress output registers and one scan path from `scan_in[36]` (-0.9 ps). The misses come from the port method: the port delay counts from
  the reference register's clock arrival, which sits on the same clock branch as the egress output
  registers, and the 5% derates of one and the same clock path, which no reconvergence credit
  removes for a port delay, take 56 to 60 ps of the hold window at FF and 92 ps of the setup window
  at SS, while the enable branch keeps about 15 ps of setup slack. Four attempts are recorded; the
  last, one buffer before the missing loads of the fan-out net (the ECO's third pass), came out
  worse after routing and was taken back.
- Revision A's top routing: 5 M6 spacing faults between top wires and the west slices' east edge
  (x = 170.981 um), which the route stage's detailed router left and which the ECO, routing those
  nets again, found back in each of three rounds. A routing blockage on M6 along the slices' edges
  for the route stage is the next step; it was not run.
- Revision B's top: sign-off fails on clocks: the tree stage's setup repair cloned the clock-row root buffer `channel_clock_row_3`, and the clone, hung straight on `clock_south`, clocks `u_ingress.data_q[1003]` 224 ps before the mean at SS (limit 47 ps) in sign-off's port-skew check. The tree and route stages' repairs now clone no gates (commit 61ddf28), which has not run in a layout. Hold -14.5 ps at FF in `func` and `shift` on 87 endpoints: 64 `eg_ready` (as in revision A, and the same cause), 16 among the tracker's job and read registers at the spine's middle, where the ECO now puts no delay cell since its cells there could not be routed clean (the registers stand every second row 2.4 um apart; a looser pitch at placement is the next step, not run), 4 ingress port registers, 2 egress skid registers and the ingress valid register. Setup is met (+5.0 ps) and slew passes. Its own checks: scan shift of the slice's and of all forty chains pass, the targets pass (SLVT 17.68% and 10.92%, slice utilization 55.80% routed, channels up to 11.916 um), the pin comparison passes, the IR sum passes (1.96% / 2.05%); flat timing passes 43 of 48 lines: setup met (+7.6 ps), hold misses as at sign-off plus `scan_in[30]` into `u_slice_7` (-11.9 ps at FF) and `scan_en` in `shift` (-36.6 / -45.7 ps at SS / FF).
- Flat timing (`make flat-timing`), revision A: 43 of 48 lines pass. Setup is met in every mode and
  corner (+0.9 ps). The misses are hold: `scan_in[28]` into `u_slice_7`'s scan input (-6.4 ps at
  FF in `func`, -2.2 ps in `shift`), the `eg_ready` misses above, and in `shift` `scan_en` into the
  top's own scan-enable pins (-56.6 / -57.0 ps at SS / FF), which the sign-off's shift mode,
  holding `scan_en` at 1, does not time; the flow's own pass with `scan_en` free misses them
  because a session with both corners loaded picks another port reference register than a session
  with one corner, as the flat run and the sign-off do. The other own checks pass on revision A:
  scan shift of the slice's chains and of all forty chains at the top's pins, the four-state reset
  simulation (8 of 8), the targets (SLVT 17.11% and 11.38%, slice utilization 54.11% routed,
  channels up to 11.040 um) and the IR sum (2.03% / 2.08%).
- `make signoff` did not run to its end in one piece from the empty `build/`: revision A's ECO
  stopped on the route stage's faults (the flow then left them to sign-off), the make was started
  again at commit a588500 from the ECO stages on, and revision B's ECO stopped twice more on
  routing faults among the tracker's registers (the ECO now leaves those registers' surroundings
  alone) and was run again by hand: its third ECO (commit 30ef6be), finish, views and hand-off, its sign-off and own checks ran by hand on cores 8 to 14 (and the own checks on cores 0 to 7 beside the sign-off) and ended at 06:05. The step summary is runs/signoff-steps-s9.txt.
- The fix for revision B's clock failure (setup repair without gate cloning in the tree and route
  stages, commit 61ddf28) and the rule that keeps delay cells away from the tracker's registers have
  not run in a layout of revision A; the next `make signoff` lays both tops out again from their
  tree stage.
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
b4f61c2, with an empty HOME, in 991 s on this machine with nothing else running (its sign-off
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

`make signoff` has not yet run to its end in one piece from an empty `build/`. In make-signoff-01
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
