# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45_r13.png)

The picture is the routed layout of release 1.3 on the specification's 45%
outline, a core of 2,432 x 1,520 um and a die of 3,781,973 um2, and
`runs/layout_45_r13_congestion.png` its routing congestion (runs/, Noise
cures on the routed layout).

## Targets and results

Every figure below comes from commit ee2adb3, built from an empty build
folder and checked with `make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`.
Later commits change only documents, records, pictures, the generated
tables of the integration notes and `signoff/pending`. The sign-off
command ends in SIGNOFF PASS on that run (29 checks passed, the other five
not applicable), and `runs/signoff.csv` holds its figures. Two own checks fail, the correlation (slack only) and
the floorplan check's density item, and stand in `signoff/pending`, so the
block is signed off by the command but not every target of the
specification is met.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.463 ns | sign-off `slack` |
| hold | at ff, 50 ps uncertainty | +0.082 ns | sign-off |
| shift mode | 50 ns | +20.1 ns setup, +0.082 ns hold | sign-off |
| line cycles (bench) | at most 64 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | bench run `workload` |
| labeler rate | every legal line at one line per 128 cycles | 128.0 cycles a line at worst over the model's search of periodic lines; the three-line pattern 103.7 on the RTL, no run dropped | bench runs `comb`, `triples`; `make walk-match` |
| cells | ceiling 74,000 (planned about 37,000) | 45,422 synthesized | sign-off `size` |
| die area | at most 3,782,000 um2 | 3,781,973 um2 | sign-off `goals` |
| utilization | 45% at the start | 45% of the core less macros, within half a point | floorplan check |
| density at placement | 60% in every region (plan) | north edge channel 62.9%, pocket 68.3%, channel 2 60.1% at global placement | floorplan check (fails) |
| static IR drop | 2% per rail, 6 mW per macro | 0.32% (5.84 mV) | sign-off `ir` |
| routing layers | signals met1 to met4, supply met5 | as required, 0 DRC, LVS clean | sign-off |
| slew | 0.75 ns | no pin over | sign-off `electrical` |
| antenna rules | none broken | none | sign-off `antenna` |
| reset crossings | every asynchronous reset through its synchronizer | as required | sign-off `crossings` |
| testbench | every run passes | 12 runs of the sign-off's list pass on the RTL and both netlists, and `triples` on the RTL | sign-off `bench`, `gatesim`; `make bench-extra` |
| coverage | 90% of lines and branches | 100% and 99.4% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesis and RTL | proved by sign-off, and the final netlist proved equal to the RTL in full | sign-off `equiv`, `rtl`; `make equiv EQUIV_STAGE=6_eco` |
| clock slew at registers | 150 ps at typical | 97 ps | sign-off `clocks` |
| power | | 143.1 mW | sign-off `power` |
| delay correlation | within 5% of extracted | 500 of 500 paths, worst +4.7% against sign-off's parasitics | correlation (passes) |
| slack prediction | within 0.3 ns of sign-off | within 0.3 ns at 488 of 500 endpoints after the tree, 476 after global route | correlation (fails) |
| global routing | no overflow before detailed routing (plan) | 0 gcell edges over | routing stage |
| hand-off views | each matches the layout | abstract, Liberty at three corners, netlist, SPEF and SDC read-back pass | `make check-handoff` |

## What is closed and what is open

The current RTL is laid out at the 45% outline and passes the sign-off
command (SIGNOFF PASS); that layout is release 1.3. Two own checks fail and
stand in `signoff/pending` with their figures: the correlation's slack
prediction after the clock tree and after global routing (its delay limit
holds), and the floorplan check's density item (design review C3 and C4).
Each was given four or more attempts, recorded in runs/.

Closed: the specification and plan in `doc/`, with what each reset alone
does, the minimum reset lengths and the outcome wherever two requests meet;
a reference model whose labeling is checked against a flood fill and whose
run queue and labeler are checked against the RTL read by read (`make
walk-match`); the full RTL, with the labeler's early read that keeps up with
every periodic legal line the model's search finds (design review R2); a
testbench whose runs pass with coverage and mutants over their bars; the
constraints of both modes, read by every stage after its parasitics as
sign-off reads them; synthesis; the floorplan on the specification's 45%
outline inside the die-area goal; the power grid, scan, placement, the
clock tree on a trial global route, routing, a scripted ECO stage and GDS;
the layout tool's extraction set to the engine that reads sign-off's
OpenRCX wire capacitance within 0.5% (its present engine read 4.8% more),
so that every extraction of the flow reads what sign-off reads; the unit R
and C fitted to that extraction with OpenRCX's maximum rules on this
block's routed 45% layout, in two rounds until no value moved by more than
2.7%, with the block rebuilt on them; a synthesis wire model of its own, so
that a refit leaves the netlist alone; synthesis at high effort; global
routing with no gcell edge over before detailed routing, with the middle
row's edge strips and the south edge channel at RGN3's west end kept for
wires, and detailed routing that takes the global router's room between
tracks and routes clock nets first; setup repair that changes only
failing paths after the tree, except where a miss is left there; an ECO
stage that adds only what a limit asks for, with the repair's noise cures
turned off there, so that sign-off sees no buffer that no stage timed; the
correlation's delay limit, against sign-off's own parasitics; setup, hold,
slew, the reset crossings and every other
check of the sign-off command at the 45% outline; the hand-off views with
their own checks; the integration notes (`doc/integration.rst`), with
tables generated from this layout.

Open:

- Correlation (`signoff/pending`). After the clock tree 12 of the 500
  worst endpoints are over 0.3 ns from sign-off, and after global routing
  24 (42 and 57 on release 1.2, 11 and 10 on release 1.1); the mean
  offsets are -0.063 and -0.076 ns. Release 1.2's SRAM write pins, whose
  ECO buffers no stage had timed, are no longer over. The ends left are
  ping_close's merge registers and the sidelobe peak registers behind long
  paths of short nets, which the global-route estimate reads heavy (up to
  0.39 ns pessimistic), and RGN1's address pins behind long repeater nets,
  which it reads light (up to 0.41 ns optimistic). The estimate's error
  falls with net size, from +23% of capacitance on the shortest nets to
  -7% on those over 0.1 pF, which a unit value per layer cannot take out
  (runs/, Noise cures on the routed layout). The clock trunks are priced
  with the signal nets' fit, so their resistance reads about 1.8 times
  sign-off's on the tree stage's trial routes (runs/, Outliers after the
  clock tree).
- Density (`signoff/pending`, design review C3 and C4). The north edge
  channel reaches 62.9%, the pocket 68.3% and channel 2 60.1% at global
  placement, over the plan's 60%. The placer raises its target to what the
  cells need and the pocket fills to it; every part is under 60% only at
  about 703,000 um2 of cells after global placement, against 726,634
  (runs/, Cell area at the 45% outline). Global placement without its own
  repairs passed the rule but left setup at -9.87 ns after placement
  (runs/, Noise cures on the routed layout).
- Routing margin. With every layer's capacity cut by 5%, the clock-tree
  stage's database of releases 1.2 and 1.3 routes 689 gcell edges over, 8 of them at
  the RGN3 corner (60 before the corner was kept free), and the count
  elsewhere ranged from 158 to 689 over a 2 to 7% change of unit values.
  With the values of the second refit on release 1.1's netlist, the
  clock-tree stage ended with pins over a limit on three floorplans with
  that netlist and on the release set-up too. Only one placer seed was run
  for each layout.
- Crosstalk is analysed neither by the flow nor by sign-off. The repair
  cures nets into the SRAMs and reset nets against switching neighbours at
  placement, in the tree stage and on global routes, but not on the
  routed wires, where the ECO stage turns those cures off.
- The routing stage's fallback for a gcell edge that stays over (spreading
  the cells round it and routing again) is not a cure: on one netlist it
  cleared the overflow by leading a repeater net 3.5 times round, and on
  another it raised the count from 2 to 7. The signed-off layout routed
  clean without it.
- The labeler's bound of 128 cycles a line rests on a search of periodic
  lines and on bench runs, not on a proof, and the `queue` case checks mask
  beats only.
- A header token that finds all 128 run-queue entries full is lost without
  a count, and its ping merges with the one before (interface
  specification, Requests that meet).
- A capture cycle with `test_mode` at 1 and `scan_en` at 0 is timed in
  neither mode.
- Size: 45,422 cells against the planned 37,000, mostly the labeler's alias
  table. `LANES` stays at 8.
- Slack through the SRAMs, their power, the IR drop and the hand-off Liberty
  models rest on the macros' typical-only timing views and are estimates.
  The Liberty models keep the 5% derate in their setup and hold arcs but
  not in clock-to-output, so a top must derate those arcs itself.
- Two of the three surviving mutants are argued rather than proved, since
  the equivalence checker found no answer for them (runs/, Mutants).
- The layout tool's timer gives nets under case analysis no transition, so
  the slews of `scan_en`'s and `test_mode`'s trees are repaired and
  counted with the cases lifted, by the flow's own procedures; a net of
  such a tree that a later stage lengthens is seen only by the ECO.

## Release 1.3

Release 1.3 is commit ee2adb3, the layout of release 1.2 with the repair's
noise cures turned off in the ECO stage. Every stage up to the finishing
stage gives the figures of release 1.2, and the ECO stage's repair changed
6 cells where it had changed 160. It rests on the run `make signoff
NUM_CORES=4 SIGNOFF_ARGS=--record` of that commit from an empty build
folder, whose figures are in `runs/signoff.csv` and in the run record
Noise cures on the routed layout, and on `make handoff check-handoff` of
the same build, which that run includes. The sign-off command passed, and
so did every own check that release 1.2 passed. The correlation's slack
prediction and the density item, listed in `signoff/pending`, did not, so
the block was not signed off in full and `signoff run --release` was not
run. Against release 1.2 it has 30 fewer endpoints over the slack limit
after the tree and 33 fewer after global routing, and 0.008 ns more setup
margin.

## Release 1.2

Release 1.2 is commit ff61d72, on the same RTL as release 1.1. The flow's
extraction reads what sign-off's OpenRCX reads, the unit R and C are fitted
to it in two rounds, synthesis has a wire model of its own and runs at high
effort, and the south edge channel at RGN3's west end is kept free of
cells. It rests on the run `make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`
of that commit from an empty build folder, whose figures are in
`runs/signoff.csv` and in the run record Extraction, synthesis model and
routing margin, and on `make handoff check-handoff` of the same build,
which that run includes. The sign-off command passed, and so did every own
check that release 1.1 passed. The correlation's slack prediction and the
density item, listed in `signoff/pending`, did not, so the block was not
signed off in full and `signoff run --release` was not run. Against
release 1.1 it has less setup margin (+0.455 against +1.066 ns), less cell
area and more endpoints over the slack limit.

## Release 1.1

Release 1.1 is commit d5eb33b, on the current RTL (the labeler's early
read, the reset bypass as a mux2 cell). It rests on the run
`make signoff NUM_CORES=4 SIGNOFF_ARGS=--record` of that commit from an
empty build folder, whose figures are in `runs/signoff.csv` and in the run
record Correlation at its causes, and on `make handoff check-handoff` of
the same build, which that run includes. The sign-off command passed; the
correlation's slack prediction and the density item, listed in
`signoff/pending`, did not, so the block was not signed off in full and
`signoff run --release` was not run.

## Release 1.0

Release 1.0 is commit 510a016, on the RTL before the labeler change. It
rests on the run
`make signoff NUM_CORES=4 SIGNOFF_ARGS=--record` of commit 8555d6d from
an empty build folder, whose figures are in `runs/signoff.csv` and in the
run record The 45% outline, and on `make handoff check-handoff` of the same
build. It was released with the misses that `signoff/pending` then listed,
and was not signed off, so `signoff run --release` was not run.

## Using it

The tools that the project needs are the `signoff` command, which is the
sign-off and the only judge of it, and the team's synthesis, layout,
simulation and equivalence tools, named in `tools/README.rst` with the step
each one runs. Open tools draw the pictures and merge the GDS.

- `make ci` is the test command: the front of sign-off (lock, design, bench,
  coverage, mutants), the bench runs outside the sign-off's list
  (`make bench-extra`), the model's walk against the RTL and the labeler's
  unit bench with their bad-input runs, the flow through placement, equivalence of the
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
