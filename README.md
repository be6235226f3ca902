# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse routed, with its eight slices (run top-route-03)](runs/top-route-03.png)

## Targets and results

Figures come from the runs named in the last column, whose records in `runs/` give the
commit of each. The slice's sign-off run slice-signoff-01 is of the sources at commit e3cb190.
The top's routed layout top-route-03 is of the flow at commit 741aea2 (its route stage as
committed at 5968f7d, on the clock tree of top-cts-02), and its sign-off run top-signoff-01 of
the same commit, which ended with SIGNOFF FAIL (see Status). Revision B's
placement revision-b-place-01 is of commit 9694ceb. RTL freeze is declared on the RTL of commit
79ffa1b, which these runs did not call to change. Every later change to `rtl/` needs a reason
from a report, a review or a failing test. Figures that rest on a placed abstract, an estimate of
the wires or the SRAM's typical-only view are marked as estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.8 ps; top -139.9 ps (196 endpoints, long top nets into the north-east slices), flat across both levels -195.2 ps | slice-signoff-01, top-signoff-01, make flat-timing on top-route-03 |
| hold at FF, 8 ps uncertainty | slack >= 0 | slice +2.0 ps; top -22.4 ps (223 endpoints, eg_ready into the egress output registers), flat -22.4 ps | slice-signoff-01, top-signoff-01, make flat-timing |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | bench workload, slice-signoff-01 |
| chunk latency | <= 21 cycles | 17 in the workload, 17 to 19 over both slot alignments and formats | bench workload and latency, slice-signoff-01 |
| slice utilization | 52% at RTL freeze | 52.34% placed (the basis), 55.20% routed | slice-place-02, slice-signoff-01 (make check-targets) |
| channels between slices | <= 12 um | 8.928 to 11.040 um between rows and at the north edge, 10.908 um between the columns | top-route-03 (make check-targets) |
| routing layers | slice M1 to M6, top M1 to M7 | slice passes the command's top-layer check at M6; top routed on M2 to M7 with no violation left by the router | slice-signoff-01, top-route-03 |
| SLVT share | <= 35% at each level | slice 15.0%; top 6.5% | slice-route-01, top-route-03 (make check-targets) |
| static IR drop | 3% in all: 1% slice, 2% top | slice 0.67%; top 3.59% on VDD and 3.56% on VSS; sum 4.26% and 4.13% | slice-signoff-01, top-signoff-01 (make ir-sum) |
| cells | plan: 27,000 a slice, 18,000 the top's own, 234,000 in all | 22,233 a slice and 17,059 own at synthesis (194,923 in all, the corrected planned figure); 27,733 a slice and 45,947 the top's own routed (267,811 in all) | slice-place-02, top-place-01, slice-route-01, top-route-03 |
| revision B slice utilization | <= 56% | 54.34% placed (the basis); about 57.3% routed (estimate) | revision-b-place-01 |
| revision B channels | <= 12 um | 8.832 to 11.136 um between rows, 10.908 um between the columns | revision-b-place-01 |
| revision B pins | west, east and north at revision A's positions, south in order | 2,320 west and 163 east at A's position and layer, 156 south in order, none north | revision-b-place-01 (make compare-pins) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI (`signoff run --only coverage`), top-signoff-01 |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 17 of 20; slice 26 of 30 and 16 of 20 | make ci at commit b91b3c4, slice-signoff-01, top-signoff-01 |

## Status

Closed: `rse_slice` in revision A: `signoff run signoff/rse_slice.toml` gives SIGNOFF PASS
(run slice-signoff-01). The full-size RTL of both levels passes the twelve bench runs, the mutant
bars and coverage in CI. RTL freeze is declared.

Open, each with its figure in `signoff/pending`. The top is routed to GDS with no violation left
by the router (top-route-03), with hand-off views built by `make handoff`. Its first whole
sign-off run (top-signoff-01, both modes) ended with SIGNOFF FAIL. It passed lock, size, design,
bench, coverage, mutants, gatesim, equiv, structure, rtl, antenna, placement, grid, routing,
parasitics, corners, power, drc (on the 389 of 1,944 windows that it draws), lvs, sdc,
constrained, exceptions, levels and goals; the
pending list of the time held a placeholder row for every check, so most of these printed FAIL on
that row alone, and those rows are gone. It failed slack (setup -139.9 ps, hold -22.4 ps),
electrical (10 pins over the 320 ps slew limit at SS), clocks (one clock pin at 60.7 ps against
60 ps at TT), macros (the top's database carries the placed slice's abstract), crossings (the
reg_clk and core_clk crossings had no entries; they are listed since, and a partial run passes
them) and ir (3.59% on VDD and 3.56% on VSS against the top's 2% share). The setup misses are long
top nets from the spine to the north-east slices, which the global router keeps on M2 and M3 and
leads around the slices instead of over them on M7; the scan paths of the north rows, which
missed by up to 294 ps for the same reason, are now laid along the column channel by the route
stage. The ECO stage (`make top-eco`) is written and was run once: its detailed routing redid a
whole first pass, so finish does not read it yet. Revision B is placed at both levels
(revision-b-place-01) and not routed; its routed slice would come to about 57.3% with revision
A's hold buffers, over the 56% limit.

The project's own checks, each with a bad-input target that shows it fails: the floorplan and
scan target check of the placed slice (`make ci-floorplan`), the four-state reset simulation
(`make four-state`), the scan shift simulation of the slice's chains (`make scan-shift`) and of
all forty chains at the top's pins (`make scan-shift-top`), flat timing of both levels' final
netlists and parasitics in `sta` (`make flat-timing`), the target check of SLVT share, channel
widths and slice utilization (`make check-targets`), the sum of the two levels' static drops
(`make ir-sum`) and the pin comparison of revision B against revision A (`make compare-pins`).
On top-route-03, `make scan-shift-top` passed (83 checks through all forty chains of the final
netlists), `make check-targets` passed at both levels, and `make flat-timing` failed 9 of its 48
lines (the setup and hold misses above, and shift-mode hold of -29.2 ps at SS and -24.2 ps at FF).
`make ir-sum` fails: 4.26% on VDD and 4.13% on VSS against 3%. The SDC sets no
clock-path slew limit, so there is no clock-pin slew check of our own.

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
floorplan and scan target check with its bad-input test. It passed in a fresh clone at commit
b41ba4c in 1,757 s on three cores (the sign-off items with mutants and coverage 873 s, the slice
flow 434 s).

The flow's stages are make targets that save a database each and rerun when the content of their
inputs changes: `make slice-route`, `make slice-finish`, `make top-place`, `make top-cts`,
`make top-route`, `make top-finish`, `make top-eco` (a timing ECO on the routed top, which finish
does not read yet), and `make top-place REVISION=B` for revision B. `make handoff`
collects the GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels, and `make
signoff` rebuilds both levels to GDS, runs the `signoff` command on each and then the project's own
checks, and lists every step that failed. `make signoff` has not yet run to its end: its stages ran
one by one in this pass, and the top's sign-off run takes hours, most of them in DRC. `build/` may be
a link to a folder outside the checkout.
