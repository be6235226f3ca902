# Otaru-RSE

Otaru-RSE is the in-network reduce-scatter engine of a training fabric switch.
It sums the FP32 partials of eight contributor ports element by element in a
fixed order, rounds each sum stochastically to BF16 or OCP FP8 E4M3, and sends
the results on one 128-bit valid/ready egress stream at eight elements a
cycle. It is built in ASAP7 for a 943 ps core clock as a top level,
`otaru_rse`, holding eight copies of the hardened partition `rse_slice`, each
with eight `fakeram_256x64` SRAMs.

![otaru_rse of revision A finished: the spine west, the column channel between the two columns of slices, the east strip with the egress (run make-signoff-05)](runs/make-signoff-05.png)

## Sign-off state

**Release 1.0 is the tag `release-1.0`: the layouts that make-signoff-05 built from commit 6c51ca9,
both revisions at both levels in one `make signoff` in a fresh clone with an empty `build/`
(runs/make-signoff-05.rst), and the documents and records of the tagged commit, whose flow files
are those of 6c51ca9. The design is not signed off as a whole: revision A's `rse_slice` and
`otaru_rse` and revision B's `rse_slice_b` give SIGNOFF PASS and pass `signoff run --release`;
revision B's top, `otaru_rse_b`, gives SIGNOFF OPEN (not signed off) on one item, hold on
`eg_ready` (-9.3 ps at FF on 19 endpoints), which stands in `signoff/pending` after three
well-founded attempts with its best figure (-2.5 ps, make-signoff-03) and its cause.**

**Since commit 05e7c36 the top's `shift` mode leaves `scan_en` free. Before, it held `scan_en` at 1,
and OpenSTA then passes no clock through an ICG cell, so the egress FIFO's gated registers (chains 32
to 38) had no setup or hold check in `shift`, in sign-off or in the hand-off's shift SDC. Release
1.0's top sign-offs are therefore of the older constraints. Under the present ones, make-signoff-06
(runs/make-signoff-06.rst) signed off revision A at both levels: `rse_slice` SIGNOFF PASS (setup
+24.2 ps, hold +10.7 ps) and `otaru_rse` SIGNOFF PASS, 29 passed (setup +4.3 ps, hold +1.7 ps, 23,812
`shift` endpoints timed, the FIFO's included). Revision B's `rse_slice_b` gives SIGNOFF PASS; its top
gives SIGNOFF OPEN (not signed off) on slack alone, setup -5.1 ps at SS on 3 endpoints and hold
-7.0 ps at FF on 18 in `func` and `shift`, all `eg_ready` into the egress registers, each under its
row in `signoff/pending`. The tops' layouts come from the route stages of 05e7c36 and ECO passes of
526bdb5 run by hand; `make top-eco top-finish` at e615a27 on the same routed tops, on the cores
that `make signoff` pins, then gave the same databases, DEF and netlists bit for bit (the record says
how). make-signoff-06's stages before the ECO ran at 05e7c36, whose flow files for them are the
present ones. On these layouts `rse_slice`, `rse_slice_b` and `otaru_rse` also pass `signoff run
--release`; no release tag has been made of them.**

make-signoff-05 started at 06:01 on 2026-12-28 at commit 6c51ca9 and built both revisions side
by side, revision A on cores 0 to 7 (eight route threads) and revision B on cores 8 to 14 (seven),
every other stage on six threads. Revision A's levels were signed off 2 h 38 min after the start
and the make ended after 2 h 53 min. Revision B's top's sign-off in the make was killed by the
kernel for memory, when two `--release` runs of the slices were started by hand beside it; the same
command was run again by hand on the same layout (the record says how). The flow files have changed
since 6c51ca9 (the top's constraints at 05e7c36, the top's ECO at 526bdb5), so `make` here builds the
tops' stages again.

| level | `signoff run`, make-signoff-06 (05e7c36, present constraints) | `signoff run`, make-signoff-05 (release 1.0) | `signoff run --release`, make-signoff-06's layout; make-signoff-05's |
|---|---|---|---|
| `rse_slice` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed; SIGNOFF PASS, 29 passed |
| `rse_slice_b` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed; SIGNOFF PASS, 30 passed |
| `otaru_rse` | SIGNOFF PASS, 29 passed (setup +4.3 ps, hold +1.7 ps), after the fourth ECO pass by hand. As the ECO stage of 05e7c36 left it: SIGNOFF FAIL, 27 passed; failed: crossings (mended in c540ab9), slack (setup -10.7 ps at SS, hold -1.7 ps at FF, all on `eg_ready`) | SIGNOFF PASS, 29 passed (`shift` with `scan_en` held at 1) | SIGNOFF PASS, 30 passed; SIGNOFF PASS, 30 passed |
| `otaru_rse_b` | SIGNOFF OPEN (not signed off), 29 passed; open: slack (setup -5.1 ps at SS, hold -7.0 ps at FF), after the ECO's passes 2 and 3 by hand. As the ECO stage of 05e7c36 left it: SIGNOFF FAIL, 28 passed; failed: electrical (slew 438.7 ps at `wire26520/A`), slack (setup -5.1 ps at SS) | SIGNOFF OPEN (not signed off), 29 passed; open: slack (`shift` with `scan_en` held at 1) | not run on make-signoff-06's layout (a release takes no pending row); make-signoff-05's: SIGNOFF FAIL (not signed off), 30 passed; failed: slack |

## Targets and results

The timing rows give make-signoff-06's sign-off figures (layouts of 05e7c36 with the ECO passes of
526bdb5 by hand on the tops; present constraints) and, after them, make-signoff-05's (commit 6c51ca9,
release 1.0, whose tops' `shift` figures leave out the registers behind clock gates). Every other
figure is make-signoff-05's, from the sign-off command's reports and the project's own checks on the
layouts of that run; make-signoff-06 gave `rse_slice_b` the same figures, `rse_slice` the same cells and power, and
its tops 41,087 and 40,733 placed cells and 357.2 and 355.7 mW, and `make ir-sum` on its layouts
1.908% / 1.792% (revision A) and 2.043% / 2.012% (revision B) on VDD / VSS. On make-signoff-06's
signed-off layouts the project's own checks pass (scan shift of the slice and of all forty chains,
targets, IR sum, four-state reset, pin comparison) except flat timing (see Status). RTL freeze is declared on
the RTL of commit 79ffa1b, and no run changed it. Figures that rest on the SRAM's typical-only view
are estimates.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps, slack >= 0 | slice +24.2 ps; top +4.3 ps (make-signoff-05: +24.9 and +3.9 ps) | slice +33.6 ps; top -5.1 ps on 3 endpoints, `eg_ready` into the egress registers (make-signoff-05: +33.6 and +3.3 ps) |
| hold, 8 ps uncertainty | slack >= 0 at every corner | slice +10.7 ps; top +1.7 ps (make-signoff-05: +10.5 and +1.7 ps) | slice +10.2 ps; top -7.0 ps at FF (18 endpoints, all `eg_ready` into the egress registers, in `func` and `shift`; met at SS and TT) (make-signoff-05: +10.2 ps and -9.3 ps on 19) |
| slew | <= 320 ps | slice and top pass | slice and top pass |
| routing and DRC | no fault | slice and top pass | slice and top pass |
| throughput | >= 7,950 elements per 1,000 cycles | 8,000 | 8,000 |
| chunk latency | <= 21 cycles | 17 in the workload | 17 |
| slice utilization | 52% at RTL freeze; B <= 56% routed | 52.32% placed (the basis), 54.11% routed | 54.35% placed, 55.80% routed |
| die area | slice <= 17,523 um2, top <= 192,810 um2 (revision A) | slice 17,523 um2; top 192,809 um2 | slice 16,874 um2; top 181,241 um2 |
| channels between slices | <= 12 um | up to 11.040 um | up to 11.916 um (the column channel widened to 11.952 um on the grid) |
| SLVT share | <= 35% at each level | slice 17.11%; top 10.77% | slice 17.67%; top 10.85% |
| static IR drop, VDD / VSS | 3% in all: 1% slice, 2% top | slice 0.545% / 0.578%; top 1.380% / 1.213%; sum 1.925% / 1.792% (`make ir-sum`) | slice 0.516% / 0.549%; top 1.392% / 1.465%; sum 1.908% / 2.014% (`make ir-sum`) |
| pins of revision B | west and east at A's place, south in order, none north | | 2,320 west and 163 east at A's position and layer, 156 south in order, none north (`make compare-pins` on the final layouts of make-signoff-05) |
| cells | plan 27,000 a slice, 18,000 the top's own; ceilings twice that | 22,223 a slice and 17,059 own at synthesis; 24,453 a slice and 40,892 the top's own routed | 23,701 a slice and 40,625 own routed |
| power at the workload | | slice 41.50 mW; top 356.9 mW (estimates) | slice 41.32 mW; top 355.5 mW (estimates) |
| flat timing (`make flat-timing`) | every line | make-signoff-06: 42 of 48: func setup -3.1 ps at `scan_out[5]`, parasitics of one unloaded buffer's net (make-signoff-05: 46 of 48, -7.4 ps) | make-signoff-06: 45 of 48, sign-off's setup and hold misses (make-signoff-05: 46 of 48, with a shift hold miss of -3.1 ps) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; mutants pass at both levels | the same |

## Status

Closed:

- Both slices under the present constraints: SIGNOFF PASS in make-signoff-06 (05e7c36), `rse_slice`
  +24.2 / +10.7 ps, `rse_slice_b` +33.6 / +10.2 ps.
- Revision A's top under the present constraints, `scan_en` free in `shift`: SIGNOFF PASS, 29
  passed, in make-signoff-06 (route stage of 05e7c36, the ECO stage of 05e7c36 and its fourth pass of
  526bdb5 run by hand): setup +4.3 ps at SS, hold +1.7 ps at FF, 23,812 `shift` endpoints timed, the
  egress FIFO's 2,944 gated registers included; crossings 7 of 7 with the reset entry for every mode
  (c540ab9); `--release` passes (30 passed), as it does for both slices on their make-signoff-06
  layouts. A probe on the routed tops before the ECO timed all 2,944 of the FIFO's scan registers in
  `shift` (worst hold +5.9 ps on revision A, +1.5 ps on revision B, at FF).
- The present flow's ECO and finish stages make the signed-off tops: `make top-eco top-finish` at
  e615a27 on make-signoff-06's routed tops (cores and threads of `make signoff`) ran all four ECO
  passes in one stage (revision A's fourth stood at +2.5 / +1.3 ps; revision B's did not) and wrote
  the same `5_4_eco.odb`, `6_final.odb`, DEF and netlist as the layouts signed off, sha256 for sha256
  (extraction and GDS differ only in date fields).
- Revision B's top's slew pin (`wire26520/A`, 438.7 ps against 320 ps when the ECO stage of 05e7c36
  discarded the pass that mended it for 0.1 ps of hold total): a pass that mends slew may now leave
  the hold total up to 1 ps worse (fe80b26), and its sign-off after the passes of 526bdb5 passes
  electrical.
- Revision A at both levels, from one `make signoff` from an empty `build/` (make-signoff-05), with
  the top's `shift` mode of before 05e7c36.
  `rse_slice`: SIGNOFF PASS (setup +24.9 ps, hold +10.5 ps), and `--release` passes. `otaru_rse`:
  SIGNOFF PASS, 29 checks passed (setup +3.9 ps, hold +1.7 ps, routing and DRC clean), and
  `--release` passes (30 passed). Its own checks pass on those layouts except flat timing (below):
  scan shift of the slice's chains and of all forty chains at the top's pins, the targets, the IR
  sum, the four-state reset simulation and the pin comparison with revision B.
- Revision B's slice: SIGNOFF PASS in make-signoff-05 (setup +33.6 ps, hold +10.2 ps), and
  `--release` passes. It is held to revision A's slice by its frozen table in ports, logic and pin
  order.
- Revision B's top passes every sign-off check but slack, electrical, routing and DRC included, and
  its own checks pass except flat timing (its miss the same hold miss).
- `make signoff` runs from an empty `build/` to its end in one piece with both revisions side by
  side in under three hours (make-signoff-05 in 2 h 53 min).
- The ECO no longer takes back a needed cell far from a routing fault: make-signoff-04's revision
  B failed sign-off's electrical check on a slice input whose slew buffer it had taken back, 40 um
  from the fault; in make-signoff-05 electrical passes at both tops.

Open:

- Revision B's top is not signed off. Hold at FF on `eg_ready` (make-signoff-05: -9.3 ps on 19
  endpoints; make-signoff-06: -7.0 ps on 18) is missed after three well-founded attempts in whole runs
  (make-signoff-03: -2.5 ps at `skid_valid`, the best figure; make-signoff-04: -13.2 ps on 97
  endpoints) and the fourth pass. The port delay counts from the register nearest the mean clock
  arrival, whose clock shares only the trunk with the egress registers', so the 5% derates of the
  rest and the spread of the clock roots between corners leave most missing endpoints less setup
  room at SS than any delay cell needs, and revision B's short branch is `eg_ready`'s 94-load fan-out
  net, which any delay cell makes the router lay again at a cost of 50 to 80 ps; a tree balanced at
  each corner on its own is not built (`signoff/pending`, otaru_rse_b:slack:hold/*/FF). Its setup
  miss at SS (-5.1 ps on 3 endpoints, make-signoff-06, met by +3.3 ps in make-signoff-05) has its
  own row, otaru_rse_b:slack:setup/func/SS, after one attempt (the fourth pass, -22.6 ps once routed).
- Flat timing on make-signoff-06's layouts: revision A passes 42 of 48 lines. Its parasitics line
  fails in all four sessions on one driver without annotation, `rebuffer37850/Y`: the ECO's fourth
  pass moved all four loads of that buffer ahead of it and left the buffer in place with an output
  net that has no load and no wire, so the flow's extraction, which the hand-off carries, has no
  parasitics for it (a weakness of the pass, not mended; sign-off's own extraction and checks pass).
  Its `func` setup at SS misses by 3.1 ps on 2 endpoints, a slice's last scan register to
  `scan_out[5]`, whose `func` output delay is the 100 ps scan budget: sign-off, which times the slice
  by its view, meets it; flat timing reads the slice's clock-to-output longer (by 7.4 ps in
  make-signoff-05). Revision B passes 45 of 48, its misses those of sign-off (setup -5.1 ps at SS,
  hold -7.0 ps at FF in `func` and `shift`); make-signoff-05's `shift` hold miss of -3.1 ps is gone
  (`signoff/pending`, flat_timing). In make-signoff-04 revision A's layout passed all 48 lines.

Known weaknesses, not in the pending list: until commit 6c51ca9 a stage did not always repeat its
result. The scan stitching removed the tie nets that it freed in the order of their addresses in
memory, so that its database differed from run to run and every stage after it with it (the
slices met setup by +24.0, +22.7 and +18.5 ps in make-signoff-01, -03 and -04). It now removes
them in the order of their names: the slice's stitching gave the same database bit for bit in
three runs on one placement, and in a scratch checkout on another core the same database as
make-signoff-05's; the top's stitching twice the same on revision A's placement of
make-signoff-04; the slice's tree stage on make-signoff-05's stitched slice the same database as
that run's when pinned to the same cores (0 to 7), but another one on a single core, so a result
also depends on the cores that a stage is pinned to, which `make signoff` fixes. The slice's route stage, run again on cores 0 to 7 from
make-signoff-05's tree-stage database, wrote the same extraction (its SPEF differs only in its date
line) and the same timing reports, though its database differs in its bytes (not looked into). The
tops' ECO and finish stages, run by make on make-signoff-06's routed tops, wrote the same databases
as the layouts signed off, which the ECO stage of 05e7c36 and passes by hand had made (revision A's
fourth pass ran by hand on four cores, by make on eight); the tops' earlier stages were not run twice on one input, so whether a whole `make
signoff` repeats is not known. make-signoff-06 ran on another machine of the same kind (a 2.0 GHz Xeon, about 2.4 times
slower: the slice's detailed route took 2,778 s against 1,142 s) with the same cores and thread
counts: `rse_slice_b` signed off with make-signoff-05's figures, but `rse_slice` did not (wire
139,011 um against 138,979 um, setup +24.2 ps against +24.9 ps), and the tops' placements differed
(setup -69.5 and -110.0 ps against -71.8 and -115.7 ps); whether the machine or the run causes it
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
failed in `build/signoff/steps.txt`. Thread counts are fixed so that a stage repeats; see below for a stage that did not.

`make signoff` runs to its end in one piece from an empty `build/` on this 15-core machine,
revision A on cores 0 to 7 (eight route threads) and revision B on cores 8 to 14 (seven), every
other stage on six threads. In make-signoff-05 (commit 6c51ca9, started at 06:01 on 2026-12-28)
the slices took 25 minutes to their views and signed off in 479 and 559 s beside the tops; the
tops' route stages took 52 and 66 minutes and their ECOs 22 and 23 minutes; revision A's top was
signed off (2,529 s) 2 h 38 min after the start, and the make ended after 2 h 53 min. Each top's
sign-off took 9 to 11 GB of memory; with both side by side and two more sign-off runs started
beside them by hand, the machine's 47 GB ran out and the kernel killed one (a sign-off killed so
counts as failed in `build/signoff/steps.txt`). A stage repeats its result at fixed thread counts and cores since
6c51ca9 as far as checked (see Status). Each level's sign-off run writes its figures to
`runs/signoff.csv` (`--record`).
`build/` may be a link to a folder outside the checkout.
