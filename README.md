# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse routed, with its eight slices and the M8 and M9 grid at 10.8 um (run top-route-04, route stage)](runs/top-route-04.png)

## Targets and results

Figures come from the runs named in the last column, whose records in `runs/` give the commit of
each. The slice of revision A was laid out again in slice-route-02 (commit 5307c99) and signed off
in slice-signoff-02 of the same layout. The top was laid out again in top-route-04, from the
floorplan on, with the routed slice's views (floorplan to clock tree at commit 1c2cdf7, route
stage at 1924b3d); no sign-off run of that layout has been made yet, so the top's figures are the
flow's own extraction and `make flat-timing`. top-signoff-01 (on top-route-03, flow of commit
741aea2) is the top's last sign-off run. Revision B's slice is routed in revision-b-slice-route-01
(commit 5307c99). RTL freeze is declared on the RTL of commit 79ffa1b, and no run here changed it.
Figures that rest on the SRAM's typical-only view or on an estimate of the wires are marked as
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +25.4 ps; top -26.5 ps (eg_ready into the egress output registers, and the tracker into the north-east slice), was -139.9 ps | slice-signoff-02, top-route-04 (route stage's extraction) |
| hold at FF, 8 ps uncertainty | slack >= 0 | slice +9.2 ps; top -12.6 ps (eg_ready into eg_index) | slice-signoff-02, top-route-04 |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | bench workload, slice-signoff-02 |
| chunk latency | <= 21 cycles | 17 in the workload, 17 to 19 over both slot alignments and formats | bench workload and latency, slice-signoff-02 |
| slice utilization | 52% at RTL freeze | 52.34% placed (the basis), 54.37% routed | slice-place-02, slice-signoff-02 |
| die area | slice <= 17,523 um2, top <= 192,810 um2 | slice 17,522.6 um2; top 192,809 um2 | slice-signoff-02, top-signoff-01 (same outline) |
| channels between slices | <= 12 um | 8.928 to 11.040 um between rows and at the north edge, 10.908 um between the columns | top-route-03 (make check-targets; same floorplan) |
| routing layers | slice M1 to M6, top M1 to M7 | slice passes the command's top-layer check at M6; top routed on M2 to M7 with no violation left by the router | slice-signoff-02, top-route-04 |
| SLVT share | <= 35% at each level | slice 15.0%; top 6.5% | slice-route-01, top-route-03 (make check-targets) |
| static IR drop | 3% in all: 1% slice, 2% top | slice 0.66%; top 3.59% on VDD and 3.56% on VSS on the old grid and the old SRAM power (top-signoff-01); on the new grid 1.23% at the slices in the flow's own analysis (estimate), not yet judged by the sign-off command | slice-signoff-02, top-signoff-01 |
| cells | plan: 27,000 a slice, 18,000 the top's own, 234,000 in all; the specification's ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,879 a slice and 38,018 the top's own routed | slice-signoff-02, top-route-04 |
| revision B slice utilization | <= 56% | 54.34% placed (the basis); 56.32% routed | revision-b-slice-route-01 |
| revision B channels | <= 12 um | 8.832 to 11.136 um between rows, 10.908 um between the columns | revision-b-place-01 |
| revision B pins | west, east and north at revision A's positions, south in order | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (floorplans) | revision-b-place-01 (make compare-pins) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI (`signoff run --only coverage`), slice-signoff-02 |
| mutants | 26 of 30 and 14 of 20 | passes at both levels | make ci at commit 1757137, slice-signoff-02 |

## Status

Closed: `rse_slice` in revision A: `signoff run signoff/rse_slice.toml` gives SIGNOFF PASS
(run slice-signoff-02), with the locked limits of RTL freeze. The full-size RTL of both levels
passes the twelve bench runs, the mutant bars and coverage in CI.

Open, each with its figure in `signoff/pending`. The design is not signed off.

- Top setup and hold (run top-route-04, the flow's own extraction): setup -26.5 ps, hold -12.6 ps.
  The long broadcast nets that missed by up to 140 ps in top-signoff-01 were mostly an effect of
  the extraction, which puts a long wire's coupling at its far end; wires are now split every
  70 um and the route stage's estimate is fitted to the extraction. What is left: `eg_ready`,
  whose setup and hold windows cannot both be met by delay alone (the specification's section on
  slice port budgets), and the tracker's registers into the north-east slice, about 460 um away.
- The top's sign-off run on this layout has not been made; `macros`, `clocks`, `electrical` and
  `ir` stand open from top-signoff-01, with the fixes that this layout carries (routed slice's
  views, a clock buffer beside far registers, 70 um wires, M8 and M9 at half the pitch).
- Revision B's slice is routed at 56.32% against 56% (revision-b-slice-route-01); its top is not
  laid out.
- The ECO stage is in the chain (finish reads its database); on top-route-04 it put delay cells on
  short branches of hold misses, and its detailed routing did not converge (264 and 225 violations after two passes) and was stopped, so finish, the
  hand-off views and the top's sign-off run of this layout are still to be made.
- Flat timing of both levels on top-route-04's route-stage netlist: 39 lines pass and 9 fail (setup
  -160.0 ps at SS into the north-east slice, through one 553 ps stage at the slice's first hold
  cell that the top's timing against the slice's view does not show and that is not explained yet;
  hold -27.3 ps at FF in func and -28.2 ps in shift).

The project's own checks, each with a bad-input target that shows it fails: the floorplan and
scan target check of the placed slice (`make ci-floorplan`), the four-state reset simulation
(`make four-state`), the scan shift simulation of the slice's chains (`make scan-shift`) and of
all forty chains at the top's pins (`make scan-shift-top`), flat timing of both levels' final
netlists and parasitics in `sta` (`make flat-timing`), the target check of SLVT share, channel
widths and slice utilization (`make check-targets`), the sum of the two levels' static drops
(`make ir-sum`) and the pin comparison of revision B against revision A (`make compare-pins`).
`make port-arrivals` measures the earliest arrival at each slice input group on the routed top,
from which the specification derives the slice's minimum input delay.

Only `SIGNOFF PASS` from the `signoff` command at every level counts as sign-off.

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
1757137 in 1,769 s on three cores (the sign-off items with mutants and coverage 885 s, the slice
flow 452 s).

The flow's stages are make targets that save a database each. A stage runs again when the content
of its inputs changes, the previous stage counting by the content of its result, so a script
change that leaves a result as it was starts nothing after it. The stages: `make slice-route`,
`make slice-finish`, `make slice-views-final`, the same with `slice-b-` for revision B's slice,
and `make top-place`, `make top-cts`, `make top-route`, `make top-eco` (a timing ECO on the routed
top, which finish reads), `make top-finish` and `make top-views-final`, for revision B with
`REVISION=B`. The top is floorplanned from its revision's routed slice views. `make handoff`
collects, for each outline, the GDS, LEF, Liberty of each corner, netlist, SPEF and the
constraints of each mode written out whole, and `make signoff` rebuilds both revisions at both
levels, runs the `signoff` command on each and then the project's own checks, and lists every step
that failed. `make signoff` has not yet run to its end: its stages ran one by one. The top's route
stage takes about 1 h 50 min on twelve threads and the slice's about an hour on six. `build/` may
be a link to a folder outside the checkout.
