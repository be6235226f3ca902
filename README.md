# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![rse_slice routed (run slice-route-01)](runs/slice-route-01.png)

## Targets and results

Figures come from the runs named in the last column, whose records in `runs/` give the
commit of each. The slice's sign-off run slice-signoff-01 is of the sources at commit e3cb190, the
top's clock tree top-cts-01 of commit 58425ad, its unfinished routing top-route-01 of the flow as
committed with this README, and revision B's placement revision-b-place-01 of commit 9694ceb. RTL
freeze is declared on the RTL of commit 79ffa1b, which these runs did not call to change. Every
later change to `rtl/` needs a reason from a report, a review or a failing test. Figures
that rest on a placed abstract, an estimate of the wires or the SRAM's typical-only view are
marked as estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.8 ps; top -18.2 ps at the clock tree, -211.1 ps at global route on the slices' scan outputs (estimates) | slice-signoff-01, top-cts-01, top-route-01 |
| hold at FF, 8 ps uncertainty | slack >= 0 | slice +2.0 ps; top -31.4 ps at the clock tree (estimate) | slice-signoff-01, top-cts-01 |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | bench workload, slice-signoff-01 |
| chunk latency | <= 21 cycles | 17 in the workload, 17 to 19 over both slot alignments and formats | bench workload and latency, slice-signoff-01 |
| slice utilization | 52% at RTL freeze | 52.34% placed (the basis), 55.20% routed | slice-place-02, slice-signoff-01 (make check-targets) |
| channels between slices | <= 12 um | 8.928 to 11.040 um between rows and at the north edge, 10.908 um between the columns | top-place-01 (make check-targets) |
| routing layers | slice M1 to M6, top M1 to M7 | slice passes the command's top-layer check at M6; top globally routed on M2 to M7 without overflow, detailed routing not finished | slice-signoff-01, top-route-01 |
| SLVT share | <= 35% at each level | slice 15.0%; top 9.4% placed | slice-route-01, top-place-01 (make check-targets) |
| static IR drop | 3% in all: 1% slice, 2% top | slice 0.67%; top not computed, so no sum (`make ir-sum` is ready) | slice-signoff-01 |
| cells | plan: 27,000 a slice, 18,000 the top's own, 234,000 in all | 22,233 a slice and 17,059 own at synthesis (194,923 in all, the corrected planned figure); 27,733 a slice routed and 47,943 at the top's clock tree | slice-place-02, top-place-01, slice-route-01, top-cts-01 |
| revision B slice utilization | <= 56% | 54.34% placed (the basis); about 57.3% routed (estimate) | revision-b-place-01 |
| revision B channels | <= 12 um | 8.832 to 11.136 um between rows, 10.908 um between the columns | revision-b-place-01 |
| revision B pins | west, east and north at revision A's positions, south in order | 2,320 west and 163 east at A's position and layer, 156 south in order, none north | revision-b-place-01 (make compare-pins) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI (`signoff run --only coverage`) |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 17 of 20; slice 26 of 30 and 16 of 20 | make ci at commit b91b3c4, slice-signoff-01 |

## Status

Closed: `rse_slice` in revision A: `signoff run signoff/rse_slice.toml` gives SIGNOFF PASS
(run slice-signoff-01). The full-size RTL of both levels passes the twelve bench runs, the mutant
bars and coverage in CI. RTL freeze is declared.

Open, each with its figure in `signoff/pending`. The top has its clock tree (top-cts-01) and is
globally routed without overflow, but its detailed routing did not finish (top-route-01), so it
has no GDS, hand-off views or sign-off run, and the IR sum and flat timing wait for it. At the
clock tree the egress output registers behind `eg_ready` miss setup by up to 18.2 ps and hold by
up to 31.4 ps, and at global route the north row's scan outputs miss their func budget by 211 ps.
The tree's 721 ps of latency is the main cause of the first. Revision B is placed at both levels
(revision-b-place-01) and not routed; its routed slice would come to about 57.3% with revision A's
hold buffers, over the 56% limit.

The project's own checks, each with a bad-input target that shows it fails: the floorplan and
scan target check of the placed slice (`make ci-floorplan`), the four-state reset simulation
(`make four-state`), the scan shift simulation of the slice's chains (`make scan-shift`) and of
all forty chains at the top's pins (`make scan-shift-top`), flat timing of both levels' final
netlists and parasitics in `sta` (`make flat-timing`), the target check of SLVT share, channel
widths and slice utilization (`make check-targets`), the sum of the two levels' static drops
(`make ir-sum`) and the pin comparison of revision B against revision A (`make compare-pins`).
In this pass `make scan-shift-top` passed on the netlist of the top's clock tree (83 checks, all
forty chains), not yet on a final one, `make compare-pins` passed, every bad-input target above
failed as it should, and `make flat-timing`, `make ir-sum` and the top's part of `make
check-targets` wait for the routed top, so they fail for now.

The design is not signed off. Only `SIGNOFF PASS` from the `signoff` command
at every level counts as sign-off.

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
floorplan and scan target check with its bad-input test. It took 22 minutes in a fresh clone at
commit 10164fa (1,308 s: the sign-off items with mutants and coverage 495 s, the slice flow 437 s).

The flow's stages are make targets that save a database each and rerun when the content of their
inputs changes: `make slice-route`, `make slice-finish`, `make top-place`, `make top-cts`,
`make top-route`, `make top-finish`, and `make top-place REVISION=B` for revision B. `make handoff`
collects the GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels, and `make
signoff` rebuilds both levels to GDS, runs the `signoff` command on each and then the project's own
checks, and lists every step that failed. `make signoff` has not yet run to its end. `build/` may be
a link to a folder outside the checkout.
