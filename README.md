# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![rse_slice placed (run slice-place-02)](runs/slice-place-02.png)

## Targets and results

Figures come from commit FIGURES_COMMIT, from the runs named in the last
column (records in `runs/`). Placed timing uses the slow corner with 5%
derates, 28 ps uncertainty and an ideal clock, and rests on the typical-only
SRAM view with its 10% derate, so it is an estimate until the routed run.

TABLE

## Status

Closed: CLOSED

Open (each with its figure in `signoff/pending`): OPEN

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
OpenROAD with OpenSTA, Verilator 5, KLayout, ImageMagick `convert` (layout pictures), Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which the
flow reads where it lies.

## Building and testing

The test command, which `.ci/run` calls after installing pytest and docutils:

    make ci

It runs the reference model's tests, the unit tests, `signoff run signoff/otaru_rse.toml --only
lock,design,bench,mutants`, the slice flow through global and detailed placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed slice and on the top's synthesized netlist, and the floorplan
and scan target check with its bad-input test. It takes about 22 minutes.

The flow's stages are make targets that save a database each and rerun when the content of their
inputs changes: `make slice-place`, `make slice-route`, `make slice-finish`, `make top-place
REVISION=A`. `build/` may be a link to a folder outside the checkout.
