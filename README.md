# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45.png)

The picture is the routed layout on the specification's 45% outline, a core
of 2,432 x 1,520 um and a die of 3,781,973 um2 (runs/, The 45% outline).

## Targets and results

Every figure below comes from commit 8555d6d, built from an empty
build folder and checked with `make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`
(the release run, below). Later commits change only documents, records,
a comment of the flow settings and one of the four-state reset bench, and
leave the layout as it is.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.250 ns, extracted | sign-off |
| hold | at ff, 50 ps uncertainty | +0.064 ns | sign-off |
| shift mode | 50 ns | +20.0 ns setup, +0.064 ns hold | sign-off |
| line cycles (bench) | at most 64 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | bench run `workload` |
| labeler rate | every legal line at one line per 128 cycles | the comb at 128 cycles a line; the repeated three-line pattern of the model's search costs 153.3 and drops runs | bench runs `comb`, `triples` (fails) |
| cells | ceiling 74,000 (planned about 37,000) | 45,293 synthesized | sign-off `size` |
| die area | at most 3,782,000 um2 | 3,781,973 um2 | sign-off `goals` |
| utilization | 45% at the start | 44.99% of the core less macros | floorplan check |
| density at placement | 60% in every region (plan) | pocket 66.4%, north edge channel 64.2%, channel 1 61.1% at global placement | floorplan check (fails) |
| static IR drop | 2% per rail, 6 mW per macro | 0.34% (6.1 mV) | sign-off `ir` |
| routing layers | signals met1 to met4, supply met5 | as required, 0 DRC, LVS clean | sign-off |
| antenna rules | none broken | none | sign-off `antenna` |
| testbench | every run passes | 12 runs of the sign-off's list pass on the RTL and both netlists; `triples` fails | sign-off `bench`, `gatesim`; `make bench-misses` |
| coverage | 90% of lines and branches | 99.9% and 99.2% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesis and RTL | proved by sign-off, and the final netlist proved equal to the RTL in full | sign-off `equiv`, `rtl`; `make equiv EQUIV_STAGE=6_eco` |
| clock slew at registers | 150 ps at typical | 113 ps | sign-off `clocks` |
| delay correlation | within 5% of extracted | 493 of 499 paths, worst +9.9%, one path without a delay | correlation |
| slack prediction | within 0.3 ns of sign-off | within 0.3 ns at 382 of 500 endpoints after the tree, 370 after global route | correlation |
| hand-off views | each matches the layout | abstract, Liberty at three corners, netlist, SPEF and SDC read-back pass | `make check-handoff` |

## What is closed and what is open

The sign-off command passes on the 45% layout (SIGNOFF PASS, 29 checks,
both modes at every corner, with the die-area goal), but the block is not
signed off in full: two own checks (correlation and the floorplan check's
density item) and one bench run fail, and they stand in `signoff/pending`
with their figures.

Closed: the specification and plan in `doc/`, with what each reset alone
does, the minimum reset lengths and the outcome wherever two requests meet;
a reference model with its labeling checked against a flood fill; the full
RTL, frozen; a testbench whose runs of the sign-off's list pass with
coverage and mutants over their bars, including each reset alone in
traffic, at its minimum length and from a random start state; the
constraints of both modes; synthesis; the floorplan on the specification's
45% outline inside the die-area goal, with global routing closing on 40 um
edge channels; the power grid, scan, placement, the clock tree, which now
repairs and reports on a trial global route, routing, a scripted ECO stage
and GDS; the hand-off views with their own checks (abstract against the
layout, Liberty models against flat timing at each corner, netlist, SPEF
and SDC read back); the integration notes (`doc/integration.rst`) with the
generated pin map and RC and correlation tables.

Open:

- Correlation (`signoff/pending`). On the 45% layout 6 of 499 paths are
  over 5% between estimated and extracted delay (worst +9.9%), and slack
  after the tree and after global routing is over 0.3 ns from sign-off at
  118 and 130 of 500 endpoints, both stages reading about 0.2 ns more slack
  than sign-off on average. The ECO's repair to 85% of the slew limit takes
  0.47 ns of the routed slack, and a fit of the unit R and C on this layout
  moves met4's resistance by +174% and the placement estimate by 5 to 12%.
  The layout was not rebuilt with that fit. One of the 500 paths, from a
  pclk register into the clk domain, has no delay, which the check counts
  as a failure (runs/, The 45% outline).
- Density (`signoff/pending`, design review C3 and C4). The pocket, the
  north edge channel and channel 1 reach 66.4%, 64.2% and 61.1% at global
  placement, over the plan's 60%, and the CFAR sits at the east end, away
  from the SL read-back. The layout routes regardless. A region for the run
  queue and labeler was tried and dropped.
- Labeler rate (`signoff/pending`, design review R2). The bench run
  `triples`, a three-line pattern at one line per 128 cycles that costs the
  labeler 153.3 cycles a line in the reference model, drops 9,392 of 52,564
  runs on the RTL. It runs in `make bench-misses`, outside the sign-off's
  bench list, whose coverage and mutant checks need every run to pass. A
  change of the walk that takes the next head run's first previous run in a
  cycle that retires without taking one is modelled (103.3 cycles a line)
  but not made.
- A header token that finds all 128 run-queue entries full is lost without
  a count, and its ping merges with the one before (interface
  specification, Requests that meet).
- A capture cycle with `test_mode` at 1 and `scan_en` at 0 is timed in
  neither mode.
- Size: 45,293 cells against the planned 37,000, mostly the labeler's alias
  table. `LANES` stays at 8.
- Slack through the SRAMs, their power, the IR drop and the hand-off Liberty
  models rest on the macros' typical-only timing views and are estimates.
  The Liberty models keep the 5% derate in their setup and hold arcs but
  not in clock-to-output, so a top must derate those arcs itself.
- Two of the three surviving mutants are argued rather than proved, since
  the equivalence checker found no answer for them (runs/, Mutants).
- The RC and correlation tables of the integration notes are still those of
  the 42% layout, because their generator refuses the 45% layout's
  correlation report, which holds one path without a delay.

## Release 1.0

Release 1.0 is commit 510a016, which this line follows. It rests on the run
`make signoff NUM_CORES=4 SIGNOFF_ARGS=--record` of commit 8555d6d from
an empty build folder, whose figures are in the table above and in
`runs/signoff.csv`, and on `make handoff check-handoff` of the same build.
The block is released with the misses of `signoff/pending`, from its best
routed layout, and is not signed off, so `signoff run --release` is not run.

## Using it

The tools that the project needs are the `signoff` command, which is the
sign-off and the only judge of it, and the team's synthesis, layout,
simulation and equivalence tools, named in `tools/README.rst` with the step
each one runs. Open tools draw the pictures and merge the GDS.

- `make ci` is the test command: the front of sign-off (lock, design, bench,
  coverage, mutants), the bench runs that are listed misses
  (`make bench-misses`), the flow through placement, equivalence of the
  placed netlist, the early sign-off on the placed layout, the floorplan
  check (which accepts only the failed items that `signoff/pending` lists),
  the kit set-up's name check and the own checks with their bad-input runs.
  It ends with a line `N passed, M failed`. `.ci/run` installs what it needs
  and runs it.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
  `make finish` and `make final` build the stages into `build/wcd`. A stage
  is redone when the content of its inputs changes.
- `make signoff` runs the whole sign-off and then every own check: the clock
  reports, the correlation, the floorplan check, the four-state reset check,
  the scan shift check, the equivalence of the final netlist, and the
  hand-off views with their checks (`make handoff check-handoff`).
  `SIGNOFF_ARGS` passes options such as `--record` to the command.
  `make equiv-bad`, `make correlation-bad`, `make check-handoff-bad`,
  `make doc-tables-bad`, `make mutant-proofs-bad` and the bad-input runs in
  CI show each own check failing.
- `make handoff` writes the hand-off views of the final layout into
  `build/wcd/handoff`: GDS, abstract LEF, netlist, SPEF and a Liberty model
  for the slow, typical and fast corners, and both modes' constraints.
- `make doc-tables` writes the generated pin map and the RC and correlation
  tables that `doc/integration.rst` includes, and `make mutant-proofs`
  runs the equivalence proof of the surviving mutant that has one.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, unit benches and simulation models of the macros |
| `model/` | the reference model and the generator of the test cases |
| `tests/` | generated test cases and the own checks |
| `constraints/` | the SDC of the functional and shift modes |
| `flow/` | the kit set-up and one script per layout stage |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration, limits and open items |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the table of runs, run records and pictures |
