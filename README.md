# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished: the spine west, the column channel between the two columns of slices, the east strip with the egress (run make-signoff-04)](runs/make-signoff-04.png)

## Sign-off state

**Revision A is signed off at both levels, from one `make signoff` in a fresh clone with an empty
`build/` (make-signoff-04, runs/make-signoff-04.rst): `rse_slice` and `otaru_rse` give SIGNOFF PASS
and pass `signoff run --release`, and every project check passes on its layouts. Revision B's slice
is signed off; revision B's top is not, so the design as a whole is not signed off, and release 1.0
is not named.**

make-signoff-04 started at 01:10 on 2026-12-28 at commit 062a3c6 and built both revisions side by
side, revision A on cores 0 to 7 (eight route threads) and revision B on cores 8 to 14 (seven),
every other stage on six threads. Revision A's levels were signed off 2 h 51 min after the start;
revision B's top is described under Status. The flow files of the README's commit are those of
062a3c6, so every stage is up to date by content here.

| level | `signoff run` (make-signoff-04) | `signoff run --release` on the same layout |
|---|---|---|
| `rse_slice` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `rse_slice_b` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `otaru_rse` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `otaru_rse_b` | make-signoff-04: SIGNOFF FAIL, 28 passed; failed: electrical; open: slack (below); make-signoff-03: SIGNOFF FAIL, 29 passed, failed: slack (hold -2.5 ps) | not run (its top is not signed off, and `--release` fails while an item is open) |

## Targets and results

Revision A's figures and revision B's slice's sign-off figures are make-signoff-04's; revision B's
top's figures, its IR sum and its other own checks are make-signoff-03's, its last finished
sign-off. They come from the sign-off command's reports and the project's own checks on the
layouts. RTL freeze is declared on the RTL of commit 79ffa1b, and no run changed it.
Figures that rest on the SRAM's typical-only view are estimates.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +18.5 ps; top +11.3 ps | slice +32.2 ps; top +6.3 ps |
| hold, 8 ps uncertainty | slack >= 0 at every corner | slice +10.7 ps; top +2.6 ps | slice +10.6 ps; top -2.5 ps at FF (5 endpoints, all `eg_ready` into the egress registers, `skid_valid` the worst) |
| slew | <= 320 ps | slice and top pass | slice and top pass |
| routing and DRC | no fault | slice and top pass | slice and top pass |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | up to 11.040 um | up to 11.916 um (the column channel widened to 11.952 um on the grid) |
| SLVT share | <= 35% at each level | slice 17.11%; top 10.71% | slice 17.67%; top 10.87% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.544% / 0.578%; top 1.486% / 1.328%; sum 2.031% / 1.906% (`make ir-sum`) | slice 0.516% / 0.549%; top 1.487% / 1.443%; sum 2.003% / 1.992% (`make ir-sum`) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins` on the final layouts of make-signoff-04) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,454 a slice and 40,961 the top's own routed | 23,701 a slice and 40,698 own routed |
| power at the workload | | slice 41.50 mW; top 357.0 mW (estimates) | slice 41.32 mW; top 355.6 mW (estimates) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; mutants pass at both levels | the same |

## Status

Closed:

- Revision A at both levels, from one `make signoff` from an empty `build/` (make-signoff-04).
  `rse_slice`: SIGNOFF PASS (setup +18.5 ps, hold +10.7 ps), and `--release` passes. `otaru_rse`:
  SIGNOFF PASS, 29 checks passed (setup +11.3 ps, hold +2.6 ps, routing and DRC clean), and
  `--release` passes (30 passed). Its own checks pass on those layouts: scan shift of the slice's chains
  and of all forty chains at the top's pins, flat timing in every mode and corner (48 of 48 lines;
  setup +13.0 ps at SS, hold +2.6 ps at FF), the targets and the IR sum; the four-state reset
  simulation and the pin comparison with revision B's layout of the same run pass too (`make
  four-state` and `make compare-pins` on these layouts, run by hand ahead of the make's own last
  steps, which wait for revision B's sign-off).
- Revision B's slice: SIGNOFF PASS in make-signoff-04 (setup +32.2 ps, hold +10.6 ps), and
  `--release` passes. It is held to revision A's slice by its frozen table in ports, logic and pin
  order.
- `make signoff` runs from an empty `build/` to its end in one piece with both revisions side by
  side, in under three hours (make-signoff-03 at e64291f in 2 h 56 min).
- The M3 corner-spacing fault of revision B's earlier layouts: the route stage now splits any net of
  more than 100 loads before its repair (revision B's placement had left the core reset's gating
  with 116 loads on one BUFx24 at the die's west edge, which routed at 362.6 ps of slew and which the
  ECO laid again with the fault). In make-signoff-03 revision B's routing and DRC passed.

Open:

- Revision B's top is not signed off. In make-signoff-04 its layout came out worse than in
  make-signoff-03: routed and extracted, hold missed by 29.3 ps (TNS -3,752 ps, against -20.2 and
  -1,165 ps there), the ECO found no delay cell that fitted 114 of the endpoints, and it ended with
  setup -0.2 ps, hold -16.4 ps (TNS -808 ps), one pin over the slew limit and five routing faults
  that twelve rounds did not mend (an M5 spacing fault on a slew buffer's net at x = 179.6 um, y =
  264.4 um, in the column channel), in its own figures. Its sign-off, which the make runs after
  revision A's, gave SIGNOFF FAIL (28 passed; failed: electrical; open: slack): hold -13.2 ps at FF on 97 endpoints,
  all `eg_ready` into the egress registers (`eg_data[21]` the worst; -0.5 ps at SS on one),
  setup +4.8 ps, one pin over the slew limit (`u_slice_5/in_pos[15]`, 201 ps against its 120 ps
  limit at SS), routing passed (the ECO's five faults are its own stricter reading), and every
  other check passed, DRC included. Its own checks had not run at this commit. Revision
  B's best layout is make-signoff-03's: SIGNOFF FAIL on slack alone (hold -2.5 ps at `skid_valid`,
  below), every other check passed, routing and DRC included; its own checks passed except flat
  timing (47 of 48 lines, the same miss).
- `eg_ready`'s hold window is only a few picoseconds wide in both revisions: the port delay counts
  from the reference register, whose clock shares only the trunk with the egress registers', and
  the 5% derates of the rest take most of it. The ECO meets it in revision A by swaps to slower
  flavours on the missing paths; in revision B's make-signoff-03 layout `skid_valid` missed by
  2.5 ps with 29.4 ps of setup room, its own cells already the slowest flavour, the cells before it
  shared with `eg_ready` paths of 5 ps setup slack, and the smallest delay cell asking 26.4 ps of
  setup room against the 19.4 ps that the ECO's rule leaves (`signoff/pending`).
- Release 1.0 is not named: revision B's top is not signed off.

Known weaknesses, not in the pending list: a stage does not always repeat its result at a fixed
thread count. The scan stitching writes a database whose bytes differ from run to run while its DEF
is the same, the tree stage's detailed placement then mirrors 7,780 or 7,781 cells, and the layouts
after it differ: the slices met setup by +24.0, +22.7 and +18.5 ps in make-signoff-01, -03 and -04,
and the net over 100 loads that the route stage split was revision B's in make-signoff-03 and
revision A's in make-signoff-04. The cause was not looked into. A future layout of revision A may
therefore miss the `eg_ready` window again.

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
083e15e, with an empty HOME, in 651 s at the lowest priority beside a sign-off run (at 59fbb7e in
646 s beside a `make signoff`; at 0a7d7ad
in 611 s on cores 0 to 7 beside a sign-off run; at 08c47fc in 1,047 s with nothing else running; at 672b7b0 in 742 s on seven cores). Its sign-off steps' lock check
is not applicable there, since the clone has no locked limits beside it.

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

`make signoff` runs to its end in one piece from an empty `build/` on this 15-core machine,
revision A on cores 0 to 7 (eight route threads) and revision B on cores 8 to 14 (seven), every
other stage on six threads: make-signoff-03 at commit e64291f took 2 h 56 min. In make-signoff-04
(commit 062a3c6, started at 01:10 on 2026-12-28) the slices took 25 minutes to their views and
signed off in 509 and 591 s beside the tops; the tops' route stages took 55 and 63 minutes;
revision A's ECO took 17 minutes, and its top was signed off (2,188 s) and its own checks ended
2 h 51 min after the start. Revision B's ECO took 91 minutes (three passes of twelve routing
rounds each), and its sign-off ended with SIGNOFF FAIL 41 minutes after it began. A stage's result does not always repeat at a fixed thread count
(see Status). Each level's sign-off run writes its figures to `runs/signoff.csv` (`--record`).
`build/` may be a link to a folder outside the checkout.
