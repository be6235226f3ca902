# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished: the spine west, the column channel between the two columns of slices, the east strip with the egress (run make-signoff-06)](runs/make-signoff-06.png)

## Sign-off state

The layouts that the present flow makes are those of run make-signoff-06 (runs/make-signoff-06.rst):
stages up to routing at commit 05e7c36, whose flow files for them are the present ones, and the
tops' ECO of 526bdb5; `make top-eco top-finish` at e615a27 on that run's routed tops wrote the
signed-off ECO and final databases, DEF and netlists bit for bit. The top's `shift` mode leaves
`scan_en` free, so the registers behind clock gates are timed in `shift` too. The figures in this
README are make-signoff-06's and were recorded at commits e66c836 to 43304e3, unless a row names
another run. **The design is not signed off as a whole: revision B's top, `otaru_rse_b`, gives
SIGNOFF OPEN on slack alone, each miss under its row in `signoff/pending`.**

| level | `signoff run`, make-signoff-06 | `signoff run --release`, make-signoff-06 |
|---|---|---|
| `rse_slice` | SIGNOFF PASS, 28 passed (setup +24.2 ps, hold +10.7 ps) | SIGNOFF PASS, 29 passed |
| `rse_slice_b` | SIGNOFF PASS, 29 passed (setup +33.6 ps, hold +10.2 ps) | SIGNOFF PASS, 30 passed |
| `otaru_rse` | SIGNOFF PASS, 29 passed (setup +4.3 ps, hold +1.7 ps) | SIGNOFF PASS, 30 passed |
| `otaru_rse_b` | SIGNOFF OPEN (not signed off), 29 passed; open: slack (setup -5.1 ps at SS on 3 endpoints, hold -7.0 ps at FF on 18, all `eg_ready` into the egress registers) | not run: a release takes no pending row |

make-signoff-06 ran on a 2.0 GHz machine, revision A on cores 0 to 7 (eight route threads) and
revision B on cores 8 to 14 (seven), as `make signoff` pins them. Its make was stopped in the tops'
ECO stages at a session's end; the ECO and finish stages, the sign-offs, the project's own checks,
the `--release` runs and the hand-off were then run with make's own commands, and the record says
when and on which cores. No release tag has been made of these layouts.

make-signoff-06's layouts are not kept in the repository, and the flow does not make them again on
the present machine: `make handoff` from an empty `build/` at commit 127da7b (run make-handoff-01,
runs/make-handoff-01.rst) made other layouts of revision A's slice (wire 138,979 um against
139,011 um) and of both tops. Its slices give SIGNOFF PASS (`rse_slice` +24.9 / +10.5 ps,
`rse_slice_b` +33.6 / +10.2 ps); its tops were not signed off, and the flow's own timing reads
revision B's top's hold at FF -11.5 ps on 35 endpoints. The last layouts signed off are therefore
make-signoff-06's, of the flow of commit e615a27 (stages to routing at 05e7c36, ECO of 526bdb5).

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

Timing, power and IR figures are the sign-off command's on make-signoff-06's layouts, the others
that command's or the project's own checks on the same layouts. RTL freeze is declared on the RTL
of commit 79ffa1b, and no run changed it. Figures that rest on the SRAM's typical-only view are
estimates.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.2 ps; top +4.3 ps | slice +33.6 ps; top -5.1 ps on 3 endpoints, `eg_ready` into the egress registers |
| hold, 8 ps uncertainty | slack >= 0 at every corner | slice +10.7 ps; top +1.7 ps | slice +10.2 ps; top -7.0 ps at FF on 18 endpoints, all `eg_ready` into the egress registers, in `func` and `shift`; met at SS and TT |
| slew | <= 320 ps | slice and top pass | slice and top pass |
| routing and DRC | no fault | slice and top pass (DRC on part of the windows, see Status) | slice and top pass (the same) |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | up to 11.040 um | up to 11.916 um |
| SLVT share | <= 35% at each level | slice 17.11%; top 11.64% | slice 17.67%; top 10.47% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.545% / 0.579%; top 1.363% / 1.213%; sum 1.908% / 1.792% (`make ir-sum`) | slice 0.516% / 0.549%; top 1.528% / 1.463%; sum 2.043% / 2.012% (`make ir-sum`) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins`) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,453 a slice and 41,087 the top's own routed | 23,701 a slice and 40,733 own routed |
| power at the workload | | slice 41.50 mW; top 357.2 mW (estimates) | slice 41.32 mW; top 355.7 mW (estimates) |
| flat timing (`make flat-timing`) | every line | 42 of 48: `func` setup -3.1 ps at `scan_out[5]`, parasitics of one unloaded buffer's net | 45 of 48, sign-off's setup and hold misses |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; slice 26 of 30 and 16 of 20, top 30 of 30 and 17 of 20 | the same |

## Status

Closed:

- Both slices: SIGNOFF PASS, and `--release` passes (`rse_slice` +24.2 / +10.7 ps, `rse_slice_b`
  +33.6 / +10.2 ps). Revision B's slice is held to revision A's by its frozen table in ports, logic
  and pin order.
- Revision A's top: SIGNOFF PASS, 29 passed: setup +4.3 ps at SS, hold +1.7 ps at FF, 23,812
  `shift` endpoints timed, the egress FIFO's 2,944 gated registers included; crossings 7 of 7 with
  the reset entry for every mode; `--release` passes (30 passed).
- Revision B's top passes every sign-off check but slack, electrical, routing and DRC included.
- The present flow's ECO and finish stages make the signed-off tops: `make top-eco top-finish` at
  e615a27 on make-signoff-06's routed tops, on the cores and threads of `make signoff`, wrote the
  same `5_4_eco.odb`, `6_final.odb`, DEF and netlists as the layouts signed off, sha256 for sha256
  (extraction and GDS differ only in date fields).
- The project's own checks on both revisions' layouts pass except flat timing: scan shift of the
  slice's chains and of all forty chains at the top's pins (83 checks each revision), the targets,
  the IR sum, the four-state reset simulation and the pin comparison of revision B with revision A.
- Each hand-off abstract's placement box is its level's die: revision B's top's has `ORIGIN 0
  -32.27`, `SIZE 358.488 BY 505.57` and `FOREIGN otaru_rse 0 32.27`, its shapes in revision A's
  chip coordinates, so it no longer takes in the south strip that revision B gives up (Otaru-RSE
  integration, section Outline). `make check-abstract` holds each abstract's box to its layout's
  die, with every pin and obstruction and the GDS structure placed by `FOREIGN` inside it; its
  bad-input test (`make check-abstract-bad`) fails each of nine faults. On make-handoff-01's
  hand-off it passed on both levels of both outlines, and failed on revision B's abstract written
  from the same layout by `write_abstract_lef` alone (box from (0, 0) to (358.488, 537.840) um).
- `make handoff` built both outlines' hand-off from make-signoff-06's layouts (18 files an outline, with
  `shift` constraints that leave `scan_en` free), as Otaru-RSE integration describes.

Open:

- Revision B's top is not signed off. Hold at FF on `eg_ready`, -7.0 ps on 18 endpoints in `func`
  and `shift` (row otaru_rse_b:slack:hold/*/FF), stays missed after three well-founded attempts in
  whole runs (make-signoff-03: -2.5 ps, the best figure; make-signoff-04: -13.2 ps; make-signoff-05:
  -9.3 ps) and the ECO's fourth pass. Setup at SS on `eg_ready`, -5.1 ps on 3 endpoints (row
  otaru_rse_b:slack:setup/func/SS), has had one attempt (the fourth pass, -22.6 ps once routed, not
  kept). The port's delays count from the register nearest the mean clock arrival, whose clock
  shares only the trunk with the egress registers', so the 5% derates of the rest and the spread of
  the clock roots between corners close the window before any cell goes in, and revision B's short
  branch is `eg_ready`'s 94-load fan-out net, which any delay cell makes the router lay again at a
  cost of 50 to 80 ps. The remedy not built is a clock tree balanced at each corner on its own, or
  the egress registers on a root of their own with a latency set per corner. The integration notes
  (Otaru-RSE integration, section Open items) give the delay window that a chip must keep on `eg_ready` meanwhile (an estimate).
- Flat timing (row flat_timing): revision A passes 42 of 48 lines. Its `func` setup at SS misses by
  3.1 ps on 2 endpoints, a slice's last scan register to `scan_out[5]`, whose `func` output delay is
  the 100 ps scan budget; sign-off, which times the slice by its view, meets it. Its parasitics line
  fails in all four sessions on one driver without annotation, `rebuffer37850/Y`: the ECO's fourth
  pass moved all four loads of that buffer ahead of it and left the buffer with an output net that
  has no load and no wire, so the flow's extraction, which the hand-off carries, has no parasitics
  for it (sign-off's extraction passes). The pass does not remove a buffer that it leaves without
  loads; mending that changes the layout and needs a new ECO and sign-off. Revision B passes 45 of
  48, its misses those of sign-off.
- `make signoff` (row make_signoff): the present flow has not run it in one piece;
  make-signoff-06's make was stopped in its ECO stages, and its tops were finished by `make top-eco
  top-finish` afterwards. With revision B's top open it cannot end with SIGNOFF PASS on every
  level. make-signoff-05 ran the flow of 6c51ca9 in one piece in 2 h 53 min.
- Revision B (row revision_b): its top is not signed off (the two slack rows above).
- The layouts that the flow builds on the present machine (make-handoff-01) are not make-signoff-06's,
  and their tops are not signed off (row make_signoff); which stage differs was not looked into.
- Not in the pending list: the tops' DRC runs on part of their windows (389 of 1,944 in revision A,
  368 of 1,836 in revision B), the sign-off command's draw; the other windows are not checked.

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

`make signoff` ran to its end in one piece from an empty `build/` on this 15-core machine with
the flow of commit 6c51ca9; the present flow's has not run in one piece (Status). In make-signoff-05
(commit 6c51ca9, started at 06:01 on 2026-12-28) the slices took 25 minutes to their views and signed off in 479 and 559 s beside the tops; the
tops' route stages took 52 and 66 minutes and their ECOs 22 and 23 minutes; revision A's top was
signed off (2,529 s) 2 h 38 min after the start, and the make ended after 2 h 53 min. Each top's
sign-off took 9 to 11 GB of memory; with both side by side and two more sign-off runs started
beside them by hand, the machine's 47 GB ran out and the kernel killed one (a sign-off killed so
counts as failed in `build/signoff/steps.txt`). On the slower machine of make-signoff-06 the
present ECO stage, with its four passes, took about an hour a top. Each level's sign-off run writes its figures to
`runs/signoff.csv` (`--record`).
`build/` may be a link to a folder outside the checkout.
