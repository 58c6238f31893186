# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45_walk.png)

The picture is the routed layout of the current RTL on the specification's
45% outline, a core of 2,432 x 1,520 um and a die of 3,781,973 um2 (runs/,
Correlation and the labeler change at 45%).

## Targets and results

Every figure below comes from commit da61af6, built from an empty build
folder and checked with `make signoff NUM_CORES=4`. Later commits change
only documents, records, pictures, `signoff/pending` and a comment of the
ECO hook. The sign-off
command ends in SIGNOFF FAIL on that run (27 checks passed; slack,
electrical and record failed), and `signoff/pending` now lists the three.
Release 1.0, below, passed the command on the RTL before the labeler change.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | -0.140 ns at 3 of 30,332 endpoints (release 1.0: +0.250 ns) | sign-off `slack` (fails) |
| hold | at ff, 50 ps uncertainty | +0.106 ns | sign-off |
| shift mode | 50 ns | +20.5 ns setup, +0.106 ns hold | sign-off |
| line cycles (bench) | at most 64 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | bench run `workload` |
| labeler rate | every legal line at one line per 128 cycles | 128.0 cycles a line at worst over the model's search of periodic lines; the three-line pattern 103.7 on the RTL, no run dropped | bench runs `comb`, `triples`; `make walk-match` |
| cells | ceiling 74,000 (planned about 37,000) | 45,675 synthesized | sign-off `size` |
| die area | at most 3,782,000 um2 | 3,781,973 um2 | sign-off `goals` |
| utilization | 45% at the start | 45% of the core less macros, within half a point | floorplan check |
| density at placement | 60% in every region (plan) | pocket 63.1%, north edge channel 60.6% at global placement | floorplan check (fails) |
| static IR drop | 2% per rail, 6 mW per macro | 0.33% (6.0 mV) | sign-off `ir` |
| routing layers | signals met1 to met4, supply met5 | as required, 0 DRC, LVS clean | sign-off |
| slew | 0.75 ns | two pins at 0.97 ns | sign-off `electrical` (fails) |
| antenna rules | none broken | none | sign-off `antenna` |
| testbench | every run passes | 12 runs of the sign-off's list pass on the RTL and both netlists, and `triples` on the RTL | sign-off `bench`, `gatesim`; `make bench-extra` |
| coverage | 90% of lines and branches | 100% and 99.3% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesis and RTL | proved by sign-off, and the final netlist proved equal to the RTL in full | sign-off `equiv`, `rtl`; `make equiv EQUIV_STAGE=6_eco` |
| clock slew at registers | 150 ps at typical | 117 ps | sign-off `clocks` |
| power | | 141.6 mW | sign-off `power` |
| delay correlation | within 5% of extracted | 498 of 500 paths, worst +9.0% | correlation (fails) |
| slack prediction | within 0.3 ns of sign-off | within 0.3 ns at 236 of 500 endpoints after the tree, 468 after global route | correlation (fails) |
| hand-off views | each matches the layout | abstract, Liberty at three corners, netlist, SPEF and SDC read-back pass | `make check-handoff` |

## What is closed and what is open

The current RTL is laid out at the 45% outline and routes with no DRC, LVS
or antenna fault, but it is not signed off: the sign-off command fails its
slack and electrical checks by small margins, and two own checks
(correlation and the floorplan check's density item) fail. Each stands in
`signoff/pending` with its figures. Release 1.0 passed the sign-off command
on the RTL before the labeler change.

Closed: the specification and plan in `doc/`, with what each reset alone
does, the minimum reset lengths and the outcome wherever two requests meet;
a reference model whose labeling is checked against a flood fill and whose
run queue and labeler are checked against the RTL read by read (`make
walk-match`); the full RTL, with the labeler's early read that keeps up with
every periodic legal line the model's search finds (design review R2); a
testbench whose runs pass with coverage and mutants over their bars; the
constraints of both modes; synthesis; the floorplan on the specification's
45% outline inside the die-area goal; the power grid, scan, placement, the
clock tree on a trial global route, routing, a scripted ECO stage and GDS;
the hand-off views with their own checks; the integration notes
(`doc/integration.rst`).

Open:

- Setup and slew (`signoff/pending`). Three endpoints miss setup by up to
  0.140 ns, on the input `region_ready` into `u_ping_close.region_data`,
  and two pins reach 0.97 ns of slew against 0.75. The ECO's own
  extraction read both within their limits, the slack by 0.3 ns. The west
  cut (LBL_EQ, SL1, RGN3) takes 1,002 nets on 1,071 tracks, so global
  routing ends 6 gcell edges over and leaves them to the detailed router,
  and the clock-tree stage is judged on hold only, because its trial route
  ends with congestion (runs/, Correlation and the labeler change at 45%).
- Correlation (`signoff/pending`). 2 of 500 paths are over 5% in delay
  (worst +9.0%, short nets whose global-route capacitance is high), and
  slack is over 0.3 ns from sign-off at 32 endpoints after global routing
  and 264 after the tree, whose trial route is congested. The ECO's share of
  the offset, the main cause on release 1.0, fell to 0.02 ns on average in
  a run of the new slew aims on the earlier RTL. A fit of the unit R
  and C on the 45% layout was not applied, because the clock-tree stage then
  stopped on slews of up to 2 ns, so no second fit was taken.
- Density (`signoff/pending`, design review C3 and C4). The pocket and the
  north edge channel reach 63.1% and 60.6% at global placement. The cells
  need 0.617 of the free area, where the rule allows 0.610, and three
  attempts left the route trial over (runs/, Density at the 45% outline).
- The labeler's bound of 128 cycles a line rests on a search of periodic
  lines and on bench runs, not on a proof, and the `queue` case checks mask
  beats only.
- A header token that finds all 128 run-queue entries full is lost without
  a count, and its ping merges with the one before (interface
  specification, Requests that meet).
- A capture cycle with `test_mode` at 1 and `scan_en` at 0 is timed in
  neither mode.
- Size: 45,675 cells against the planned 37,000, mostly the labeler's alias
  table. `LANES` stays at 8.
- Slack through the SRAMs, their power, the IR drop and the hand-off Liberty
  models rest on the macros' typical-only timing views and are estimates.
  The Liberty models keep the 5% derate in their setup and hold arcs but
  not in clock-to-output, so a top must derate those arcs itself.
- Two of the three surviving mutants are argued rather than proved, since
  the equivalence checker found no answer for them (runs/, Mutants).
- The RC, correlation and pin tables of the integration notes are still
  those of the 42% and 45% layouts of release 1.0.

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
