# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished, with its eight slices and the M8 and M9 grid at 10.8 um (run top-route-05)](runs/top-route-05.png)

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
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +22.7 ps; top -10.2 ps (2 endpoints, the tracker's key into `u_slice_1`) | slice +32.8 ps; top -14.9 ps (1 endpoint, `rd_chunk[8]` into `u_slice_1`) |
| hold at FF, 8 ps uncertainty | slack >= 0 | slice +10.9 ps; top -13.9 ps (34 endpoints, `eg_ready` into the egress output registers) | slice +10.5 ps; top -4.0 ps (25 endpoints, `eg_ready`) |
| slew | <= 320 ps | slice passes; top 6 pins over, worst 503.7 ps at SS | slice passes; top 1 pin, 483 ps |
| sign-off verdict | SIGNOFF PASS | slice PASS; top OPEN (28 passed; slack and slew open) | slice PASS; top FAIL (slack, slew, IR, frozen; record on its first run) |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | 8.928 to 11.040 um | 8.832 to 11.136 um |
| SLVT share | <= 35% at each level | slice 17.11%; top 11.15% | slice 17.67%; top 12.07% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.54% / 0.58%; top 1.51% / 1.64%; sum 2.06% / 2.22% | slice 0.52% / 0.55%; top VDD 1.58%, VSS 19.49% (one rail with no strap, fixed in the flow since) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins` on both final layouts) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,454 a slice and 38,303 the top's own routed | 23,701 a slice and 38,149 own routed |
| power at the workload | | slice 41.50 mW; top 356.7 mW (estimates) | slice 41.32 mW; top 355.3 mW (estimates) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; mutants pass at both levels | the same |

## Status

The design is not signed off.

Closed: both slices. `signoff run` gives SIGNOFF PASS on `rse_slice` (slice-signoff-04) and on
`rse_slice_b` (revision-b-slice-signoff-03), whose frozen table holds revision B's slice to revision
A's in ports, logic and pin order. Their first runs in `make signoff` failed only on figures not
yet recorded (A's wire length moved 3.7% with the shared chains) and on a pending row that had
nothing left to cover; both passed when run again on the same layouts.

Open, each in `signoff/pending` with its figure:

- Top setup, both revisions: -10.2 ps (A) and -14.9 ps (B) on the spine's registers into the
  north-east slice. Cause found: the slice's timing model takes its inputs at one slew of about
  46 ps, while the top drives some slice inputs at up to 527 ps at the far end of long three-slice
  branches, and the slice's input hold cells slow down with it (0.34 ps for each ps). Flat timing
  shows -84.4 ps (A) and -76.4 ps (B) on these paths. The slice models now take the inputs at a
  fixed slew and carry it as a `max_transition` that the top's repairs and sign-off hold it to. At
  80 ps (commit bf711e5) both tops' route stages stopped on global-route overflow, revision A's in
  the column channel (run top-route-06); at 120 ps revision A's top routes globally without
  overflow and revision B's still overflows by 374 in the column channel's south end; no routed
  layout with these models yet.
- Top hold, both revisions: -13.9 ps (A) and -4.0 ps (B) at FF from `eg_ready` into the egress
  output registers, whose clock arrives up to 50 ps after the port reference register; the ECO
  gives no delay cell to 18 (A) and 13 (B) of them because the enable branch has no setup room.
- Top slew: 6 pins (A) and 1 (B) over 320 ps at the far ends of long wires; the ECO's midway
  buffers leave new misses once routed.
- Revision B's top: the VSS rail under its second row of slices reached no strap (19.49% drop);
  the grid now reaches it and the grid stage checks every rail (commit ded7cf9). Its frozen logic
  failed with 6,481 registers whose scan input differs, since its top chains were its own; it now
  takes revision A's (flow/chain_order.tcl). Neither is in a layout yet.
- Flat timing (`make flat-timing`): revision A 40 of 48 lines pass, revision B 42 of 48; the misses
  are the setup into `u_slice_1` above, `eg_ready` hold, `scan_in[28]` hold into `u_slice_7` (-3.3
  ps, A), `scan_out[1]` setup in `func` (-0.9 ps, A) and shift hold from `scan_en` into the top's
  own registers' scan-enable pins (-35.5 ps at SS in A, -56.1 ps in B), which the sign-off's shift
  mode, holding `scan_en` at 1, does not time.
- `make signoff` has not run to its end in one piece: see below.
- Release 1.0 and `signoff run --release` are not done. `make handoff` built the hand-off of both
  outlines from these layouts (18 files each, with their `manifest.sha256`).

The project's own checks on this session's layouts: the scan shift of the slice's chains (11
passed in each revision) and of all forty chains at the top's pins (83 passed in each), the
four-state reset simulation (8 passed), the target check (both revisions pass), the pin comparison
(passes), flat timing (fails, above) and the IR sum (revision A passes, 2.06% and 2.22%; revision B
fails on VSS, 20.04%).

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

`make signoff` has not yet run to its end in one piece. This session's layouts started from an
empty `build/` at 10:30 and were complete at 14:44 (revision B's top at 14:12); the four sign-off
runs and the own checks ended at 15:50. `runs/signoff-steps-s7.txt` is the summary that the makes
wrote (its first lines are the first `make signoff`'s, and revision B's own checks lost their
names to a fault in the step loop that is mended since). On the way, the first `make signoff` was stopped
twice by flow changes (the shared scan chains, the slice route stage's second hold repair), one of
its top route stages was lost to an edit of the route script under it, and revision B's top route
stage crashed once more in repair_timing; each was started again by the same make targets. On this
machine a slice's route stage takes about 23 minutes on six threads and a top's about 48 to 58
minutes on seven or eight; a top's sign-off run takes about 47 minutes, DRC half of it. So a
whole `make signoff` from an empty `build/` should take about 4.5 hours. `build/` may be a link
to a folder outside the checkout.
