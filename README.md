# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished: the spine west, the column channel between the two columns of slices, the east strip with the egress (run top-route-08)](runs/top-route-08.png)

## Targets and results

The slices' layouts are those that `make signoff` built from an empty `build/` on 2026-12-26 (their
record is top-route-06's, commit a5cc093); both were signed off again in the evening of the same day
by `make signoff` at commit 63c8ca6 with `--record`, and both passed `signoff run --release`
(runs/release-01.rst). The tops were laid out again from their placement that evening by `make
top-finish` and `make signoff` (runs top-route-08 and revision-b-top-route-07: the tracker's job and
read registers set at the spine's middle, resistance-aware layer assignment, revision B's column
channel at 11.952 um, the ECO of commit d43d24a). RTL freeze is declared on the RTL of commit
79ffa1b, and no run here changed it. Figures that rest on the SRAM's typical-only view are
estimates.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +28.9 ps; top +4.0 ps (top-signoff-05) | slice +27.0 ps; top +5.0 ps (revision-b-top-signoff-02) |
| hold, 8 ps uncertainty | slack >= 0 at every corner | slice +10.9 ps; top -3.2 ps at FF (4 endpoints: a scan path in the ingress and `eg_ready`) | slice +10.6 ps; top -10.5 ps at FF (56 endpoints, `ig_valid` and `eg_ready`), -3.6 ps at SS (1, `scan_in[38]`) |
| slew | <= 320 ps | slice passes; top 4 pins over, worst 454.1 ps at SS | slice passes; top 2 pins over, worst 458.0 ps |
| sign-off verdict | SIGNOFF PASS | slice PASS (and `--release` PASS); top FAIL (26 passed; routing failed on 6 M6 spacing faults at the slices' edge; slack and slew open) | slice PASS (and `--release` PASS); top FAIL (26 passed; frozen and IR failed only on pending rows that nothing failed under any more, since removed, and both pass alone; slack and slew open) |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | 8.928 to 11.040 um | 8.832 to 11.916 um (the column channel widened to 11.952 um on the grid) |
| SLVT share | <= 35% at each level | slice 17.11%; top 11.11% | slice 17.68%; top 10.69% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.55% / 0.58%; top 1.47% / 1.45%; sum 2.02% / 2.03% (`make ir-sum`) | slice 0.52% / 0.55%; top 1.36% / 1.27%; sum 1.88% / 1.82% (`make ir-sum`) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins` on both final layouts) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,454 a slice and 40,952 the top's own routed | 23,701 a slice and 40,764 own routed |
| power at the workload | | slice 41.50 mW; top 357.0 mW (estimates) | slice 41.32 mW; top 355.6 mW (estimates) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; mutants pass at both levels | the same |

## Status

The design is not signed off.

Closed: both slices. `signoff run` gives SIGNOFF PASS on `rse_slice` and on `rse_slice_b` in
`make signoff` at commit 63c8ca6 (setup +28.9 and +27.0 ps, hold +10.9 and +10.6 ps), and both
pass `signoff run --release` (runs/release-01.rst). Revision B's slice is held to revision A's by
its frozen table in ports, logic and pin order.

Open, each in `signoff/pending` with its figure:

- Top hold. Revision A: -3.2 ps at FF on 4 endpoints, a scan path in the ingress whose ECO delay cell was taken back after six routing rounds and three `eg_ready` paths at -0.5 to -0.1 ps (top-signoff-05). Revision B: -10.5 ps at FF on 56 endpoints (`ig_valid[7]` into
  the ingress valid register and `eg_ready` into the egress output registers) and -3.6 ps at SS on
  one scan path (`scan_in[38]`). The `eg_ready` misses come from the port method: the port delay
  counts from the reference register's clock arrival, which sits on the same clock branch as the
  egress output registers, and the 5% derates of one and the same clock path, which no
  reconvergence credit removes for a port delay, take 56 to 60 ps of the hold window at FF and 92
  ps of the setup window at SS; delay cells cost 2.7 to 3.8 times their FF delay at SS, and the
  long branch of `eg_ready` keeps 6.6 to 7.0 ps of setup slack in revision B (run top-route-08).
- Top slew: 4 pins (A, worst 454.1 ps) and 2 (B, 458.0 ps) over 320 ps on long top wires that the
  ECO's midway buffers did not bring under the limit.
- Revision A's top failed the sign-off's routing check on 6 M6 spacing faults between top wires and
  the west slices' east edge, left by the route stage's detailed router; the ECO now routes such
  nets again (commit d1c683d), which has not run in a layout yet.
- Revision B's top sign-off also failed on two pending rows that nothing failed under any more (frozen logic, IR drop); they are removed, and a run of those two checks alone passes both.
- Flat timing and the project's own checks on these layouts: scan shift of the slice's chains and of all forty chains at the top's pins pass in
  both revisions, the four-state reset simulation passes (8), the target check passes in both
  (SLVT, slice utilization, channels: revision B's widest 11.916 um), the IR sum passes in both
  (2.02% / 2.03% in A, 1.88% / 1.82% in B) and the pin comparison passes. Flat timing fails: 43 of
  48 lines pass in A and 42 of 48 in B. Setup is met in every mode and corner (+1.3 ps in A, +5.0
  ps in B); the misses are hold: the scan inputs into `u_slice_7`'s scan inputs (-9.2 ps in A,
  -10.9 ps in B at FF in `func`), the hold misses of the sign-off above, and in `shift` `scan_en`
  into the top's own scan-enable pins (-44.1 / -52.0 ps in A, -51.7 / -45.3 ps in B at SS / FF),
  which the sign-off's shift mode, holding `scan_en` at 1, does not time; the flow's own pass with
  `scan_en` free misses them because a session with both corners loaded picks another port
  reference register than a session with one corner, as the flat run and the sign-off do.
- `make signoff` has not run to its end in one piece from an empty `build/`: this evening's run
  started from the slices' layouts and the tops' placement, and was started again once after both
  ECO stages stopped on a routing fault (see Building and testing; the step summary is
  `runs/signoff-steps-s8.txt`).
- Release 1.0 is not named: the tops are not signed off. Both slices pass `--release`; the tops'
  `--release` runs were not made, since their open items fail them by definition.

Setup at the top is met in both revisions after the ECO (+4.0 ps and +5.0 ps at sign-off),
after three changes found by reading the routed paths (runs top-route-07 and top-route-08): the
tracker's 102 job and read registers, which each drive the same pin of all eight slices, are set
at the spine's middle before placement (the placer had left the key registers 570 um of wire from
`u_slice_1`); the global route assigns layers by resistance (long nets had lain on M2 and M3 at 40
ohm/um); and revision B's column channel is 11.952 um, which its global route needed. Revision B's
IR drop (now 1.36% / 1.27%) and frozen logic (now held) are closed by the flow changes of the last
session, seen in a layout for the first time here.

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
672b7b0, with an empty HOME, in 742 s on seven cores (the sign-off items with mutants and coverage
385 s); at commit 358b30e it took 1,095 s on nine cores of another machine.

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
failed in `build/signoff/steps.txt`. A stage repeats exactly at a fixed thread count.

`make signoff` has not yet run to its end in one piece from an empty `build/`. On 2026-12-26 the
slices and both tops were built from an empty `build/` in the day (runs top-route-05 to -06); in the
evening both tops were laid out again from their placement by `make top-finish`, and `make signoff`
was started at 19:45 on that build, stopped when both ECO stages failed on a routing fault, and
started again at 21:41 at commit d43d24a, from the ECO on: the slices' sign-off runs took 670 and
720 s, the ECO stages 29 and 38 minutes, revision A's top sign-off 2,455 s, and its own checks
followed. Each level's sign-off run writes its figures to `runs/signoff.csv` (`--record`). On this
machine a slice's route stage takes about 23 minutes on six threads and a top's about 50 to 70
minutes on seven or eight; a top's sign-off run takes about 41 to 47 minutes. So a whole `make
signoff` from an empty `build/` should take about 5 hours. `build/` may be a link
to a folder outside the checkout.
