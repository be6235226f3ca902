# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished: the spine west, the column channel between the two columns of slices, the east strip with the egress (run top-eco-02)](runs/top-eco-02.png)

## Targets and results

The slices' figures come from make-signoff-01 (runs/make-signoff-01.rst): `make signoff` from an
empty `build/` in a clean checkout, started at commit 8e12c78 on 2026-12-26 at 23:53 (sign-off runs
slice-signoff-03 and revision-b-slice-signoff-02, each `signoff run ... --record`; both were run
again on the same layouts in make-signoff-02 and passed with the same figures). The tops' figures
come from runs of 2026-12-27, each by the make targets of its stages on the slices of make-signoff-01:
revision A's top from top-eco-02 (runs/top-route-13.rst and runs/top-eco-02.rst: route stage at
commit 04b0e94, ECO at 277af51, sign-off top-signoff-10), revision B's from revision-b-top-eco-02
(runs/revision-b-top-eco-02.rst: the route stage of make-signoff-02 at commit cb0f313, the ECO
again at 29de5cf, sign-off revision-b-top-signoff-06). At the README's commit revision A's stages
are up to date by content; revision B's route and ECO stages would run again, since their scripts
changed after they ran (revision A's keep-out, and the ECO's hold swaps). RTL freeze is declared on
the RTL of commit 79ffa1b, and no run here changed it. Figures that rest on the SRAM's typical-only
view are estimates.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.0 ps; top +8.3 ps | slice +34.7 ps; top +6.0 ps |
| hold, 8 ps uncertainty | slack >= 0 at every corner | slice +10.7 ps; top +1.3 ps | slice +10.4 ps; top -4.3 ps at FF (29 endpoints, all `eg_ready` into the egress output registers) |
| slew | <= 320 ps | slice and top pass | slice and top pass (85 pins over in make-signoff-02) |
| sign-off verdict | SIGNOFF PASS | slice PASS (and `--release` PASS); top PASS (top-signoff-10: 29 passed; and `--release` PASS) | slice PASS (and `--release` PASS); top OPEN (not signed off): 27 passed; open: slack, routing and drc (1 M3 corner-spacing fault); nothing failed |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | 8.928 to 11.040 um | 8.832 to 11.916 um (the column channel widened to 11.952 um on the grid) |
| SLVT share | <= 35% at each level | slice 17.11%; top 11.20% | slice 17.68%; top 11.04% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.55% / 0.58%; top 1.42% / 1.49%; sum 1.97% / 2.07% (`make ir-sum`) | slice 0.52% / 0.55%; top 1.45% / 1.35%; sum 1.97% / 1.90% (`make ir-sum`) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins` on the final layouts of top-eco-02 and revision-b-top-eco-02) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,454 a slice and 40,974 the top's own routed | 23,696 a slice and 40,729 own routed |
| power at the workload | | slice 41.50 mW; top 357.0 mW (estimates) | slice 41.32 mW; top 355.5 mW (estimates) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; mutants pass at both levels | the same |

## Status

Revision A is signed off at both levels, by separate runs; revision B is not. The design as a whole
is not signed off, and release 1.0 is not named.

Latest run: make-signoff-03 (runs/make-signoff-03.rst), `make signoff` from an empty `build/` in a
fresh clone at commit e64291f, ran to its end in one piece in 2 h 56 min with both revisions side by
side. Both slices gave SIGNOFF PASS; both tops gave SIGNOFF FAIL on hold alone, at `eg_ready` into
the egress registers (revision A -0.6 ps on one endpoint, revision B -2.5 ps at `skid_valid` and
under 1 ps on four more), with setup met (+3.5 and +6.3 ps) and every other check passed, revision
B's routing and DRC included. The figures in the table above are still those of the earlier runs
named there. Since then the ECO's hold swaps aim at its 4 ps hold margin (commit 062a3c6), and
make-signoff-04, from an empty `build/` at that commit, is the run that follows.

Closed:

- Both slices. `signoff run` gives SIGNOFF PASS on `rse_slice` and on `rse_slice_b`
  (make-signoff-01, and again on the same layouts in make-signoff-02: setup +24.0 and +34.7 ps,
  hold +10.7 and +10.4 ps), and both pass `signoff run --release` on those layouts
  (runs/release-02.rst). Revision B's slice is held to revision A's by its frozen table in ports,
  logic and pin order.
- Revision A's top: SIGNOFF PASS in top-signoff-10 (29 checks passed, none open) on top-eco-02,
  with setup +8.3 ps and hold +1.3 ps. Its own checks pass: scan shift of the slice's chains and of
  all forty chains at the top's pins, flat timing in every mode and corner (48 of 48 lines; setup
  +1.5 ps at SS, hold +1.3 ps at FF), the targets (SLVT 17.11% and 11.20%, slice utilization 52.32%
  placed and 54.11% routed, channels 8.928 to 11.040 um), the IR sum (VDD 0.545% + 1.421% = 1.966%,
  VSS 0.579% + 1.490% = 2.069%), the pin comparison with revision B and the four-state reset
  simulation. Three flow changes of this session closed it: the ECO's slew buffers by net, the M6
  keep-out at the slices' east edges as thin strips that leave each pin's own track clear (no
  routing fault, the first time at the top), and, for the last `eg_ready` hold miss (-5.7 ps with
  28.9 ps of setup room, where no delay cell fitted), swaps of the cells on the missing path to
  slower flavours after routing. `signoff run --release` on it passes too (SIGNOFF PASS, 30
  passed, runs/top-eco-02.rst).

Open, each in `signoff/pending` with its figure:

- Revision B's top (revision-b-top-signoff-06 on revision-b-top-eco-02): SIGNOFF OPEN, 27 checks
  passed, none failed. Slack: hold -4.3 ps at FF (`func` and `shift`) on 29 endpoints, all
  `eg_ready` into the egress output registers; setup +6.0 ps. `eg_ready`'s window has only a few
  picoseconds: the port delay counts from the reference register, whose clock shares only the trunk
  with the egress registers', and the 5% derates of the rest take 56 to 60 ps of the hold window at
  FF and 92 ps of the setup window at SS, so each layout lands a few picoseconds to one side. The
  ECO's hold swaps, which closed revision A, have not run on revision B; its worst endpoint has
  11.3 ps of setup room for a 4.3 ps miss. Routing and DRC: one M3 corner-spacing fault (the deck's
  M3.S.6) between the core reset's 117-load fan-out net and a neighbour at the die's west edge (x =
  4.6 um), which twelve ECO rounds did not mend; buffering that net in the route stage, before
  detailed routing, so that the ECO need not lay it again in that crowded strip, was the next step:
  the route stage now splits every net of more than 100 loads before its repair (commit e64291f),
  and in make-signoff-03 revision B's routing and DRC passed. `signoff/pending` now holds only the
  hold miss at `skid_valid` for revision B (make-signoff-03's figure).
  Revision B's own checks: the pin comparison, scan shift of the slice's chains and of all forty
  chains, the targets (SLVT 17.68% and 11.04%, slice utilization 54.35% placed and 55.80% routed,
  channels up to 11.916 um), the IR sum (1.970% / 1.903%) and the four-state simulation pass; flat
  timing passes 46 of 48 lines, its misses the sign-off's.
- `make signoff` ran to its end in one piece from an empty `build/` in make-signoff-03, but its
  tops missed hold (above). Before it, the runs of the previous session were made stage by
  stage with the make targets (revision B's ECO, finish and views by hand with the commands that
  make gives, since its route stage, whose script changed for revision A only, would have run
  again); its last full run, make-signoff-02, stopped four times and was completed by hand (its
  record lists the causes, each fixed in the flow).
- Release 1.0 is not named: revision B's top is not signed off, and `make signoff` has not run in
  one piece. `signoff run --release` passes on both slices and on revision A's top; revision B's top
  has open items, which fail `--release` by definition.

The ECO's own figures after routing are now true: until this session the ECO timed a routed result
whose rounds had left faults on an earlier run's SPEF, and in make-signoff-02 revision B's further
passes worked from it (the 161 slew buffers of its pass 2). It now extracts such a result in a
session of its own and stops on a SPEF that does not match its database.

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
0a7d7ad, with an empty HOME, in 611 s on cores 0 to 7 beside a sign-off run (and at f3a631f in
661 s on cores 8 to 14 beside another); at 08c47fc
in 1,047 s with nothing else running (and at 14fc140 in 1,068 s on cores 9 to 14 beside two route
stages) (its sign-off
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
