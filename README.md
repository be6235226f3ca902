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
commit of each. The slice's sign-off run slice-signoff-01 is of the sources at commit e3cb190 (the
RTL has not changed since commit 79ffa1b), and the top's placement top-place-01 of commit
b91b3c4. Placed figures of the top rest on the placed slice's abstract and Liberty, and every path
through an SRAM on its typical-only view with a 10% derate, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.8 ps routed; top +46.0 ps placed (estimate) | slice-signoff-01, top-place-01 |
| hold at FF, 8 ps uncertainty | slack >= 0 | slice +2.0 ps; top not routed | slice-signoff-01 |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | bench workload, slice-signoff-01 |
| chunk latency | <= 21 cycles | 17 in the workload, 17 to 19 over both slot alignments and formats | bench workload and latency, slice-signoff-01 |
| slice utilization | 52% at RTL freeze | sized at 52%, 52.34% placed, 55.20% routed | slice-place-02, slice-signoff-01 |
| channels between slices | <= 12 um | 8.928 to 11.040 um between rows and at the north edge, 10.908 um between the columns | top-place-01 (make check-targets) |
| routing layers | slice M1 to M6, top M1 to M7 | slice passes the command's top-layer check at M6; top set to M7, not routed | slice-signoff-01 |
| SLVT share | <= 35% at each level | slice 15.0% routed; top 9.4% placed | slice-route-01, top-place-01 (make check-targets) |
| static IR drop | 3% in all: 1% slice, 2% top | slice 0.67%; top not computed | slice-signoff-01 |
| cells | plan: 27,000 a slice, 18,000 the top's own, 234,000 in all | 22,233 a slice and 17,059 own at synthesis (194,923 in all, the corrected planned figure); 27,733 a slice routed | slice-place-02, top-place-01, slice-route-01 |
| revision B slice utilization | <= 56% | not placed; 54.43% on the placed slice's area, about 57.4% on the routed slice's (estimates) | top-place-01 |
| coverage | 90% of lines and branches | slice 100% and 100% | slice-signoff-01 |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 17 of 20; slice 26 of 30 and 16 of 20 | make ci at commit b91b3c4, slice-signoff-01 |

## Status

Closed: `rse_slice` in revision A: `signoff run signoff/rse_slice.toml` gives SIGNOFF PASS
(run slice-signoff-01). The full-size RTL of both levels passes the twelve bench runs and the
mutant bars in CI, and both levels are placed on their designed floorplans with setup met at the
slow corner.

Open, each with its figure in `signoff/pending`: the top is placed, not routed, so its sign-off
checks that need a final database, GDS or parasitics are open; revision B is not placed, and its
slice utilization estimate on the routed slice's cell area (57.4%) is over the 56% limit; the scan
shift simulation covers the slice's chains only, because the top's own chains are not stitched; the
flat timing script is not written; the two levels' IR drops are not summed; RTL freeze is not
declared.

The project's own checks: the floorplan and scan target check of the placed slice
(`make ci-floorplan`), the four-state reset simulation (`make four-state`), the scan shift
simulation of the slice (`make scan-shift`) and the target check of SLVT share, channel widths and
routed slice utilization (`make check-targets`: SLVT 15.0% in the routed slice and 9.4% in the
placed top, channels at most 11.04 um, utilization 55.20%), each with a bad-input target that shows
it fails.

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
lock,design,bench,mutants`, the slice flow through global and detailed placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed slice and on the top's synthesized netlist, and the floorplan
and scan target check with its bad-input test. It took 21 minutes in a fresh clone (1,282 s: mutants 8 minutes, the slice flow 7).

The flow's stages are make targets that save a database each and rerun when the content of their
inputs changes: `make slice-place`, `make slice-route`, `make slice-finish`, `make top-place
REVISION=A`. `build/` may be a link to a folder outside the checkout.
