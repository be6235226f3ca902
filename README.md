# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse finished, with its eight slices and the M8 and M9 grid at 10.8 um (run top-eco-01)](runs/top-eco-01.png)

## Targets and results

Figures come from the runs named in the last column, whose records in `runs/` give the commit of
each. The slice of revision A was laid out in slice-route-02 (commit 5307c99) and signed off in
slice-signoff-02 of the same layout. The top was laid out in top-route-04 (floorplan to clock tree
at commit 1c2cdf7, route stage at 1924b3d), mended by the ECO stage of commit 510e405 and finished
(run top-eco-01), and judged by the sign-off command in top-signoff-03, whose figures are recorded
in `runs/signoff.csv`. Revision B's slice was routed again in revision-b-slice-route-02 with the
tree stage of commit 81185a3. RTL freeze is declared on the RTL of commit 79ffa1b, and no run here
changed it. Figures that rest on the SRAM's typical-only view or on an estimate of the wires are
marked as estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +25.4 ps; top -24.7 ps (43 endpoints, `eg_ready` into the egress output registers), was -139.9 ps in top-signoff-01 | slice-signoff-02, top-signoff-03 |
| hold at FF, 8 ps uncertainty | slack >= 0 | slice +9.2 ps; top -3.8 ps (2 endpoints, `eg_ready` into `eg_index`), was -22.4 ps | slice-signoff-02, top-signoff-03 |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | bench workload, slice-signoff-02 |
| chunk latency | <= 21 cycles | 17 in the workload, 17 to 19 over both slot alignments and formats | bench workload and latency, slice-signoff-02 |
| slice utilization | 52% at RTL freeze | 52.34% placed (the basis), 54.37% routed | slice-place-02, slice-signoff-02 |
| die area | slice <= 17,523 um2, top <= 192,810 um2 | slice 17,522.6 um2; top 192,809 um2 | slice-signoff-02, top-signoff-03 |
| channels between slices | <= 12 um | 8.928 to 11.040 um between rows and at the north edge, 10.908 um between the columns | top-eco-01 (make check-targets) |
| routing layers | slice M1 to M6, top M1 to M7 | slice passes the command's top-layer check at M6; top routed on M2 to M7 | slice-signoff-02, top-signoff-03 |
| SLVT share | <= 35% at each level | slice 16.78%; top 10.13% | slice-route-02, top-eco-01 (make check-targets) |
| static IR drop | 3% in all: 1% slice, 2% top | slice 0.66% on VDD, 0.55% on VSS; top 1.44% on VDD and 1.38% on VSS (was 3.59% and 3.56%); both levels 2.10% and 1.93% (make ir-sum) | slice-signoff-02, top-signoff-03 |
| cells | plan: 27,000 a slice, 18,000 the top's own, 234,000 in all; the specification's ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,879 a slice and 38,175 the top's own routed | slice-signoff-02, top-eco-01 |
| revision B slice utilization | <= 56% | 54.34% placed (the basis); 55.65% after the clock tree, 55.74% routed (was 56.32%) | revision-b-slice-route-02 |
| revision B channels | <= 12 um | 8.832 to 11.136 um between rows, 10.908 um between the columns | revision-b-place-01 |
| revision B pins | west, east and north at revision A's positions, south in order | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (floorplans) | revision-b-place-01 (make compare-pins) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | top-signoff-03, slice-signoff-02 |
| mutants | 26 of 30 and 14 of 20 | passes at both levels | top-signoff-03, slice-signoff-02 |

## Status

Closed: `rse_slice` in revision A: `signoff run signoff/rse_slice.toml` gives SIGNOFF PASS
(run slice-signoff-02), with the locked limits of RTL freeze. On the top of revision A, the
sign-off command's run top-signoff-03 ends SIGNOFF OPEN and passes every check but `slack` and
`electrical`: among them
`macros`, `clocks` and `ir`, which top-signoff-01 failed, and `lvs`, `equiv`, `gatesim`,
`crossings`, `placement`, `routing` and `drc` (on the 389 of 1,944 windows that the command draws). The project's own checks on that layout: the scan shift simulation
of all forty chains passes (83 items), the target check passes, and the IR sum passes
(2.10% on `VDD` and 1.93% on `VSS` against 3%).

Open, each with its figure in `signoff/pending`. The design is not signed off.

- Top setup -24.7 ps on 43 endpoints and hold -3.8 ps on 2 (run top-signoff-03), all on
  `eg_ready` into the egress output registers. The ECO balanced the clock roots on the extracted
  wires (spread 56.5 to 11.9 ps at SS) and mended setup by threshold-voltage swaps (+5.5 ps
  before its own routing), but one of its delay cells went on the enable branch of `eg_ready`,
  whose new wire carried no parasitics while the cell was judged, and cost 26 ps once routed. A
  version of the ECO that judged delay cells against 30 ps of setup room and swapped once more
  after its routing was tried on the same layout: its routing of the changed nets left 4
  violations after six rounds, at the 79-load enable net of `eg_ready`, so it is not in the flow.
- Slew: two scan-enable wires of 277 um on M2 and M3 round slice 2 miss the 320 ps limit (463.6
  and 445.5 ps at SS); the ECO's buffers for them were legalised next to their loads, since the
  wire's midpoint lies over the slice. They need a repeater on the routed path, or scan-enable
  buffering before routing.
- Flat timing of both levels on this layout (`make flat-timing`): 40 lines pass and 8 fail. Setup
  at SS -133.0 ps into `u_slice_1` (103 endpoints), which the top's timing against the slice's view
  does not show and which is not explained yet; hold -15.7 ps at FF in `func` (`scan_in[28]` into
  `u_slice_7`), and -41.7 ps at SS and -31.5 ps at FF in `shift`.
- Revision B: its slice is routed at 55.74% (revision-b-slice-route-02) and passes every check
  of its sign-off run but `frozen` (revision-b-slice-signoff-01): 2,615 scan flip-flops take
  their scan input from another register than in revision A's slice, whose chains were stitched
  by its own placement, and `in_valid[0]` lies on the top edge past the corner instead of the
  left edge. Its top was taken through the clock tree, and its route stage crashed twice in
  repair_timing (runs revision-b-top-route-01 and -02, see R25 of the design review).
  Revision A's slice has not been laid out again with the new tree stage (SRAM clock buffers and
  reordered chains), so `make` would now rebuild it and the top after it.
- `make signoff` from a clean build has not run to its end; no hand-off or release.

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
358b30e, with an empty HOME, in 1,095 s on nine cores (the sign-off items with mutants and
coverage 458 s, the slice flow 317 s); at commit 1757137 it took 1,769 s on three.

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
levels, runs the `signoff` command on each and then the project's own checks, and lists every step
that failed. `make signoff` has not yet run to its end: its stages ran one by one. The top's route
stage takes about 1 h 50 min on twelve threads and the slice's about an hour on six. `build/` may
be a link to a folder outside the checkout.
