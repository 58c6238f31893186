# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_42.png)

The picture is the routed layout on the flow's own core of 2,464 x 1,540 um
(42.0%), which passes the sign-off command (runs/, Routed layout on the
flow's outline).

## Targets and results

The routed layout, its sign-off and the own checks are from commit
37bce57, built from an empty build folder and checked with
`make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`. Later commits change only
documents and records.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.110 ns, extracted | sign-off |
| hold | at ff, 50 ps uncertainty | +0.045 ns | sign-off |
| shift mode | 50 ns | +21.9 ns setup, +0.045 ns hold | sign-off |
| line cycles (bench) | at most 64 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | bench run `workload` |
| cells | ceiling 74,000 (planned about 37,000) | 45,293 synthesized | sign-off `size` |
| utilization | 45% at the start | 42.2% of the core less macros, inside the check's 45 +- 3; the 45% outline does not route | floorplan check |
| static IR drop | 2% per rail, 6 mW per macro | 0.35% (6.3 mV) | sign-off `ir` |
| routing layers | signals met1 to met4, supply met5 | as required, 0 DRC, LVS clean | sign-off |
| testbench | every run passes | 12 of 12 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 99.9% and 99.2% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesis and RTL | proved by sign-off, where 42 RTL points rest on random cycles only, and the final netlist proved equal to the RTL in full | sign-off `equiv`, `rtl`; `make equiv EQUIV_STAGE=6_eco` |
| clock slew at registers | 150 ps at typical | 118 ps | sign-off `clocks` |
| delay correlation | within 5% of extracted | 499 of 500 paths, worst +8.3% | correlation |
| slack prediction | within 0.3 ns of sign-off | within 0.3 ns at 404 of 500 endpoints after the tree, 471 after global route | correlation |

## What is closed and what is open

Closed: the specification and plan in `doc/`, a reference model with its
labeling checked against a flood fill, the full RTL, now frozen, a testbench
whose twelve runs pass with coverage and mutants over their bars, the
constraints of both modes, synthesis, the floorplan with macros and pins
placed from the data flow, the power grid, scan swap and stitching,
placement, the clock tree, routing, a scripted ECO stage, GDS, the hand-off
views, the layer RC fit and the correlation tables, and the whole sign-off,
which passed on the routed layout of the flow's own outline. The own checks
(floorplan, four-state reset, scan shift, clock report, equivalence of the
final netlist, correlation) run in `make signoff`, each seen to fail on a
bad input. On the routed layout all of them passed except the correlation.

RTL freeze: 45,390 cells and 635,886 um2 of standard cells at the floorplan
when it was declared. At the specification's 45% and 1.6 to 1 that is a core
of 2,431 x 1,519 um (die 2,451 x 1,539 um). The kit set-up now gives
synthesis a different wire model, which makes 45,293 cells and 638,104 um2
from the same RTL. The flow's settings hold 2,464 x 1,540 um (42.0%), where
every region stays under the plan's 60% at placement, and the routed layout
is made on it.

Open:

- Correlation (`signoff/pending`). The placement estimate was fitted again
  on a routed layout, which cut the post-tree misses from 183 to 18 on the
  36.1% outline. On the 42% layout the detours of the crowded channels
  bring them back: 96 endpoints over 0.3 ns after the tree, 29 after global
  routing and 1 path over 5% of delay (runs/, RC fit and correlation, and
  Routed layout on the flow's outline). So the block is not signed off in
  full: the sign-off command passes, and this own check does not.
- Outline. The 45% outline still does not close global routing (17 gcell
  edges over with the refitted estimate). The routed layout is at 42.2%,
  which the floorplan check accepts in its band of 45 +- 3.
- The 42% layout ends close to its gates: +0.114 ns on global routes and
  +0.110 ns at sign-off. Small changes of the flow moved it by tenths of a
  nanosecond, and one refit of the estimate made its global route overflow.
- Size: 45,293 cells against the planned 37,000, mostly the labeler's alias
  table. `LANES` stays at 8.
- The review of the narrowed run entry and of the new place of SL1 left two
  cases open (design review, C3 and C4): the pocket cannot hold the run
  queue and labeler at any gap, and the SL read-back runs through the SL0
  to SL1 gap.
- Adversarial line pairs can cost the labeler more than 128 cycles each
  (136 is the largest the reference model found), so a long stream of them
  can fill the run queue, whose drops are counted. The legal patterns of the
  plan never do.
- Slack through the SRAMs, their power, the IR drop and the hand-off Liberty
  models rest on the macros' typical-only timing views and are estimates.
  The Liberty models were written but not checked against flat timing in a
  top.

## Using it

The tools that the project needs are the `signoff` command, which is the
sign-off and the only judge of it, and the team's synthesis, layout,
simulation and equivalence tools, named in `tools/README.rst` with the step
each one runs. Open tools draw the pictures and merge the GDS.

- `make ci` is the test command: the front of sign-off (lock, design, bench,
  coverage, mutants), the flow through placement, equivalence of the placed
  netlist, the early sign-off on the placed layout, the floorplan check and
  the own checks with their bad-input runs. It ends with a line `N passed, M
  failed`. `.ci/run` installs what it needs and runs it.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
  `make finish` and `make final` build the stages into `build/wcd`. A stage
  is redone when the content of its inputs changes.
- `make signoff` runs the whole sign-off and then every own check: the clock
  reports, the correlation, the floorplan check, the four-state reset check,
  and the scan shift check and the equivalence of the final netlist.
  `SIGNOFF_ARGS` passes options such as `--record` to the command.
  `make equiv-bad`, `make correlation-bad` and the bad-input runs in CI show
  each own check failing.
- `make handoff` writes the hand-off views of the final layout into
  `build/wcd/handoff`: GDS, abstract LEF, netlist, SPEF and a Liberty model
  for the slow, typical and fast corners, and both modes' constraints.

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
