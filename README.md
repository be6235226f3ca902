# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished: the spine west, the column channel between the two columns of slices, the east strip with the egress (run make-signoff-07)](runs/make-signoff-07.png)

## Sign-off state

The layouts that the present flow makes are those of run make-signoff-07 (runs/make-signoff-07.rst):
`make signoff` in one piece from an empty `build/` at commit dd1ca88, whose flow files differ from
the present ones in comments alone (5462f9e, bc8745d). From that commit the tops' ECO and finish
stages read the port delays as sign-off does, from the register that sign-off's one-corner
session picks (Otaru-RSE specification, section Timing ECO). Those stages hash the comment that
bc8745d changed, so `make` runs them again: for revision A's top, `make top-finish` at bc8745d on
the run's routed top, on the run's cores and threads, wrote the same ECO and final databases, DEF
and netlist, sha256 for sha256; revision B's was not run again. The figures in this README
come from make-signoff-07, a run of commit dd1ca88, unless a row names another run.
**The design is not signed off as a whole: revision B's top, `otaru_rse_b`, misses hold at FF on
`eg_ready`, under its row in `signoff/pending`.**

| level | `signoff run`, make-signoff-07 |
|---|---|
| `rse_slice` | SIGNOFF PASS, 27 passed (setup +24.9 ps, hold +10.5 ps) |
| `rse_slice_b` | SIGNOFF PASS, 28 passed (setup +33.6 ps, hold +10.2 ps) |
| `otaru_rse` | SIGNOFF PASS, 28 passed (setup +5.3 ps, hold +3.0 ps); the lock check, not applicable in the run's clone, passes from the project's checkout on the same layout (`--only lock`) |
| `otaru_rse_b` | SIGNOFF FAIL (not signed off), 28 passed; failed: slack, on hold at FF (-4.4 ps on 11 endpoints, all `eg_ready` into the egress registers, under its pending row) and on the pending row for setup, which the run met (+5.1 ps) and which is now removed. `--only slack,lock` on the same layout with the present pending list: slack open, lock passed |

The run ran on a newly laid 15-core machine (AMD EPYC), revision A on cores 0 to 7 (eight route
threads) and revision B on cores 8 to 14 (seven), as `make signoff` pins them; it started at 04:00
on 2026-12-31 (a first start at 683bf74 was stopped eight minutes in, its stages kept by content)
and its last step ended at 08:53. `signoff run --release` was not run on these
layouts, and no release tag has been made of them. The slices came out as those of make-handoff-01
(runs/make-handoff-01.rst), built from the same flow files up to routing on a 2.0 GHz machine; the
tops did not (route stage, revision A: setup -24.3 / hold -12.7 ps against -31.2 / -21.0 ps), and
which step first differs was not looked into.

The layouts of make-signoff-06 (runs/make-signoff-06.rst), whose `rse_slice`, `rse_slice_b` and
`otaru_rse` gave SIGNOFF PASS and passed `--release` and whose `otaru_rse_b` was open on slack
(setup -5.1 ps, hold -7.0 ps), are not kept, and the flow does not make them again.

### Release 1.0

Release 1.0 is the tag `release-1.0`: the layouts that make-signoff-05 built from commit 6c51ca9 in
one `make signoff` from an empty `build/` (started at 06:01 on 2026-12-28; revision A signed off at
both levels after 2 h 38 min, the make ended after 2 h 53 min; runs/make-signoff-05.rst), with the
documents and records of the tagged commit. Its top's `shift` mode held `scan_en` at 1, and OpenSTA
then passes no clock through a clock gate, so the egress FIFO's gated registers (chains 32 to 38)
had no setup or hold check in `shift`, in sign-off or in that release's shift SDC. Release 1.0's
figures: `rse_slice` SIGNOFF PASS (setup +24.9 ps, hold +10.5 ps), `rse_slice_b` SIGNOFF PASS
(+33.6 / +10.2 ps), `otaru_rse` SIGNOFF PASS, 29 passed (+3.9 / +1.7 ps), each passing `--release`;
`otaru_rse_b` SIGNOFF OPEN on hold at FF on `eg_ready` (-9.3 ps on 19 endpoints, setup +3.3 ps).
Its integration notes are those of the tagged commit.

## Targets and results

Timing, power and IR figures are the sign-off command's on make-signoff-07's layouts, the others
that command's or the project's own checks on the same layouts. RTL freeze is declared on the RTL
of commit 79ffa1b, and no run changed it. Figures that rest on the SRAM's typical-only view are
estimates.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.9 ps; top +5.3 ps | slice +33.6 ps; top +5.1 ps |
| hold, 8 ps uncertainty | slack >= 0 at every corner | slice +10.5 ps; top +3.0 ps at FF, +9.2 ps at SS, +5.6 ps at TT | slice +10.2 ps; top -4.4 ps at FF on 11 endpoints, all `eg_ready` into the egress registers, in `func` and `shift`; +1.0 ps at SS, +5.6 ps at TT |
| slew | <= 320 ps | slice and top pass | slice and top pass |
| routing and DRC | no fault | slice and top pass (DRC on part of the windows, see Status) | slice and top pass (the same) |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | up to 11.040 um | up to 11.916 um |
| SLVT share | <= 35% at each level | slice 17.11%; top 10.98% | slice 17.67%; top 10.26% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.545% / 0.578%; top 1.445% / 1.414%; sum 1.989% / 1.992% (`make ir-sum`) | slice 0.516% / 0.549%; top 1.427% / 1.625%; sum 1.943% / 2.174% (`make ir-sum`) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins`, 7 of 7) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,453 a slice and 40,928 the top's own routed | 23,701 a slice and 40,661 own routed |
| power at the workload | | slice 41.50 mW; top 356.9 mW (estimates) | slice 41.32 mW; top 355.4 mW (estimates) |
| flat timing (`make flat-timing`) | every line | 46 of 48: `func` setup at SS -1.4 ps at `scan_out[1]` from a slice's last scan register | 46 of 48, sign-off's hold misses |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; slice 26 of 30 and 16 of 20, top 30 of 30 and 17 of 20 | the same |

## Status

Closed:

- Both slices: SIGNOFF PASS (`rse_slice` +24.9 / +10.5 ps, `rse_slice_b` +33.6 / +10.2 ps).
  Revision B's slice is held to revision A's by its frozen table in ports, logic and pin order.
- Revision A's top: SIGNOFF PASS, 28 passed: setup +5.3 ps at SS, hold +3.0 ps at FF (`eg_ready`
  into `u_egress.eg_index[1]`), 23,812 `shift` endpoints timed, the egress FIFO's gated registers
  included; crossings 7 of 7; every check that ran passed.
- The tops' ECO and finish stages read the port delays as sign-off does (`flow/top/port_reference.tcl`):
  the flow's figures for revision A's top after its ECO, setup +5.3 ps and hold +3.0 ps, are
  sign-off's to the tenth of a picosecond. On this run's routed revision A top, before the ECO, a
  two-corner session with the constraints as written read the port paths up to 3.4 ps off the
  one-corner sessions' (`eg_ready`'s hold at FF 2.75 ps better), and with the delays moved, all
  5,270 port checks within 0.01 ps (runs/make-signoff-07.rst).
- Revision B's top passes every sign-off check but slack, routing, DRC and electrical included; its
  setup is met (+5.1 ps).
- The present flow makes revision A's signed-off top: its ECO and finish stages at bc8745d, run on
  make-signoff-07's routed top, wrote `5_4_eco.odb`, `6_final.odb`, DEF and netlist sha256 for
  sha256 as signed off.
- The project's own checks on both revisions' layouts pass except flat timing: scan shift of the
  slice's chains and of all forty chains at the top's pins (83 checks each revision), the targets,
  the IR sum, the abstracts' boxes (`make check-abstract`, 4 of 4 on each level of each outline),
  the four-state reset simulation and the pin comparison of revision B with revision A.
- Each hand-off abstract's placement box is its level's die: revision B's top's has `ORIGIN 0
  -32.27`, `SIZE 358.488 BY 505.57` and `FOREIGN otaru_rse 0 32.27`, its shapes in revision A's
  chip coordinates (Otaru-RSE integration, section Outline). `make check-abstract` holds each
  abstract's box to its layout's die; its bad-input test (`make check-abstract-bad`) fails each of
  nine faults.
- `make signoff` built both outlines' hand-off from make-signoff-07's layouts (18 files an outline,
  with `shift` constraints that leave `scan_en` free), as Otaru-RSE integration describes.

Open:

- Revision B's top is not signed off. Hold at FF on `eg_ready`, -4.4 ps on 11 endpoints in `func`
  and `shift` (row otaru_rse_b:slack:hold/*/FF), stays missed after three well-founded attempts in
  whole runs (make-signoff-03: -2.5 ps, the best figure; make-signoff-04: -13.2 ps; make-signoff-05:
  -9.3 ps), the ECO's fourth pass (make-signoff-06: -7.0 ps) and make-signoff-07, whose ECO read the
  port as sign-off does (-4.4 ps, setup +5.1 ps). The port's delays count from the register nearest
  the mean clock arrival, whose clock shares only the trunk with the egress registers', so the 5%
  derates of the rest and the spread of the clock roots between corners close the window before any
  cell goes in. The remedy not built is a clock tree balanced at each corner on its own, or the
  egress registers on a root of their own with a latency set per corner. The integration notes
  (Otaru-RSE integration, section Open items) give the delay window that a chip must keep on
  `eg_ready` meanwhile (an estimate).
- `make signoff` (row make_signoff) cannot end with every step passed: make-signoff-07's ended with
  three failed steps, revision B's sign-off (its hold miss, and the pending row for its setup, which
  it met and which is now removed; `signoff run signoff/otaru_rse_b.toml --only slack,lock` with the
  present pending list gives slack open and lock passed) and flat timing of both revisions.
- Flat timing (row flat_timing): revision A passes 46 of 48 lines; its `func` setup at SS misses by
  1.4 ps on 1 endpoint, a slice's last scan register to `scan_out[1]`, whose `func` output delay is
  the 100 ps scan budget; sign-off, which times the slice by its view, meets it. Revision B passes 46
  of 48, its misses those of sign-off.
- Revision B (row revision_b): its top is not signed off (the slack row above).
- Not in the pending list: the tops' DRC runs on part of their windows (389 of 1,944 in revision A,
  368 of 1,836 in revision B), the sign-off command's draw; the other windows are not checked.
  `signoff run --release` was not run on make-signoff-07's layouts.

Known weaknesses, not in the pending list. A stage repeats its result at fixed thread counts and
cores as far as checked: since commit 6c51ca9 the scan stitching removes the tie nets that it frees
in the order of their names (before, in the order of their addresses, so that each run gave another
layout); the slice's stitching gave the same database bit for bit in three runs on one placement;
the slice's tree stage gave the same database on the same cores (0 to 7) but another one on a
single core, so a result also depends on the cores that a stage is pinned to, which `make signoff`
fixes; the slice's route stage, run again on the same cores, wrote the same extraction and timing
reports, though its database differs in its bytes (not looked into); the tops' ECO and finish
stages repeated bit for bit (above). The tops' earlier stages were not run twice on one input, so
whether a whole `make signoff` repeats is not known. make-signoff-06's `rse_slice`, built with the
same files, cores and threads as make-signoff-05's on a slower machine of the same kind, routed
differently (wire 139,011 um against 138,979 um, setup +24.2 ps against +24.9 ps); whether the
machine or the run causes it was not looked into. In revision B's fourth ECO pass, delay cells
behind the tree stage's hold buffers on `eg_ready`'s net read 70 to 80 ps of wire once routed; why
was not looked into.

Also found with make-signoff-07 and left as they are: the tops' tree and route stages, and both
slices' stages, still read the port delays from the register that a two-corner session picks, so
their own figures can stand a few picoseconds off sign-off's (up to 1.4 ps on revision A's slice at
its tree stage, 3.4 ps on revision A's top when routed); the same flow files gave other top layouts
on the 2.0 GHz machine of make-handoff-01 than on this one (the slices the same); and revision B's
ECO left three faults at its routed nets for sign-off after eleven rounds (the first an M6
end-of-line keep-out at `scan_input_36_net`), which sign-off's routing and DRC checks did not report.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, the SRAM and clock-gate simulation models |
| `model/` | the bit-exact reference model and its tests; `model/gen_cases.py` writes `tests/cases/` |
| `tests/` | unit tests, vectors written by the model, the floorplan check's bad-input test |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the SDC of each level and `flow/ci.mk` |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD with OpenSTA, Verilator 5, Icarus Verilog (the four-state and scan shift simulations), KLayout
and its Python module (`$PYTHON_EXE`, for `make check-abstract`), ImageMagick `convert` (layout pictures), Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which the
flow reads where it lies.

## Building and testing

The test command, which `.ci/run` calls after installing pytest and docutils:

    make ci

It runs the reference model's tests, the unit tests, `signoff run signoff/otaru_rse.toml --only
lock,design,bench,mutants,coverage`, the slice flow through global and detailed placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `signoff run --early` on the placed slice and on the top's synthesized netlist, and the
floorplan and scan target check with its bad-input test. `.ci/run` passed at commit 43304e3 in
1,326 s. It passed in a fresh clone at commit
67aff37, with an empty HOME, in 621 s on cores 0 to 7 with nothing else running (at 083e15e in
651 s at the lowest priority beside a sign-off run; at 59fbb7e in 646 s beside a `make signoff`;
at 08c47fc in 1,047 s with nothing else running). Its sign-off steps' lock check ran at 67aff37
(the clone had the locked limits beside it) and passed; in a clone without them it is not
applicable.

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
failed in `build/signoff/steps.txt`. Thread counts are fixed so that a stage repeats; Status says how far that was checked.

`make signoff` ran in one piece from an empty `build/` with the flow of commit dd1ca88 (make-signoff-07,
on a 15-core AMD EPYC machine): the slices' route stages took 28 minutes and their sign-offs 13 and
14 minutes, the tops' route stages 77 and 87 minutes and their ECO stages 27 and 77 minutes; revision
A's top was signed off (3,112 s) at 07:34, 3 h 34 min after the start, and the make ended at 08:53,
4 h 53 min after it. In make-signoff-05
(commit 6c51ca9, started at 06:01 on 2026-12-28) the slices took 25 minutes to their views and signed off in 479 and 559 s beside the tops; the
tops' route stages took 52 and 66 minutes and their ECOs 22 and 23 minutes; revision A's top was
signed off (2,529 s) 2 h 38 min after the start, and the make ended after 2 h 53 min. Each top's
sign-off took 9 to 11 GB of memory; with both side by side and two more sign-off runs started
beside them by hand, the machine's 47 GB ran out and the kernel killed one (a sign-off killed so
counts as failed in `build/signoff/steps.txt`). On the slower machine of make-signoff-06 the
present ECO stage, with its four passes, took about an hour a top. Each level's sign-off run writes its figures to
`runs/signoff.csv` (`--record`).
`build/` may be a link to a folder outside the checkout.
