# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/routed_layout.png)

The picture is the routed layout on 2,544 x 1,590 um, where the block
routes and passes the sign-off command (runs/, Outline and routing).

## Targets and results

The routed layout and its sign-off figures are from commit aa81629, built
with `make final NUM_CORES=4 CORE_WIDTH=2544 CORE_HEIGHT=1590` and checked
with `make signoff` on the same settings and `SIGNOFF_ARGS=--record`. The
placement and CI figures of the flow's own outline are from commit d481587.
Later commits change only documents, records and the floorplan check's
rule for the gap between SL0 and SL1, which the routed layout meets (99.8 um).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.413 ns, extracted | sign-off |
| hold | at ff, 50 ps uncertainty | +0.033 ns | sign-off |
| shift mode | 50 ns | +21.6 ns setup, +0.033 ns hold | sign-off |
| line cycles (bench) | at most 64 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | bench run `workload` |
| cells | ceiling 74,000 (planned about 37,000) | 45,390 synthesized | sign-off `size` |
| utilization | 45% | 36.1% on the routed layout; the 45% outline (2,431 x 1,519 um) does not route yet | floorplan check |
| static IR drop | 2% per rail, 6 mW per macro | 0.34% (6.1 mV) | sign-off `ir` |
| routing layers | signals met1 to met4, supply met5 | as required, 0 DRC, LVS clean | sign-off |
| testbench | every run passes | 12 of 12 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 99.9% and 99.2% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesis and RTL | proved, 42 RTL points (beam-sum and moment multiplies) by random cycles only | sign-off `equiv`, `rtl` |
| clock slew at registers | 150 ps at typical | 129 ps | sign-off `clocks` |
| delay correlation | within 5% of extracted | 497 of 500 paths, worst +12.0% | correlation |
| slack prediction | within 0.3 ns of sign-off | within 0.3 ns at 317 of 500 endpoints after the tree, 474 after global route | correlation |

## What is closed and what is open

Closed: the specification and plan in `doc/`, a reference model with its
labeling checked against a flood fill, the full RTL, now frozen, a testbench
whose twelve runs pass with coverage and mutants over their bars, the
constraints of both modes, synthesis, the floorplan with macros and pins
placed from the data flow, the power grid, scan swap and stitching,
placement, the clock tree, routing, a scripted ECO stage, GDS, the layer RC
fit and the correlation tables, and the whole sign-off, in which every check
of the command passed on the routed layout. The own checks (floorplan,
four-state reset, scan shift, clock report, correlation) run in
`make signoff`, each seen to fail on a bad input. On the routed layout the
clock reports, the four-state reset check and the scan shift check of the
final netlist passed, and the floorplan check (utilization) and the
correlation failed.

RTL freeze: 45,390 cells and 635,886 um2 of standard cells at the floorplan.
At the specification's 45% and 1.6 to 1 that is a core of 2,431 x 1,519 um
(die 2,451 x 1,539 um). The flow's settings hold 2,464 x 1,540 um (42%),
where every region stays under the plan's 60% at placement.

The block is not signed off. Open, each in `signoff/pending`:

- Outline. Global routing does not close at the 45% outline (one gcell edge
  over, in the inner channel under SL1). From 38 to 44% it ends over, or the
  layout misses a floor on global routes or a limit in the ECO, so the routed
  layout is on 2,544 x 1,590 um (36.1%), which the floorplan check fails on
  utilization. runs/, Outline and routing, gives the cause, the changes that
  were kept and those that failed.
- Correlation. The layer RC fit of the first routed layout holds delay within
  5% on 497 of the 500 worst setup paths, but post-tree slack is 0.22 ns
  optimistic on average (183 endpoints over 0.3 ns) and global routes detour
  round the crowded channel ends (26 endpoints over, worst -1.24 ns on the
  write data of RGN1). A refit on the routed layout brought post-tree misses
  to 83 but raised global-route misses to 40, so it is not taken (runs/, RC
  fit and correlation).
- Size: 45,390 cells against the planned 37,000, mostly the labeler's alias
  table. `LANES` stays at 8.
- The review of the narrowed run entry and of the new place of SL1 left
  three cases open (design review, C2 to C4): the beam-sum multiply
  is not proved, the pocket cannot hold the run queue and labeler at any
  gap, and the SL read-back runs through the SL0 to SL1 gap.
- Adversarial line pairs can cost the labeler more than 128 cycles each
  (136 is the largest the reference model found), so a long stream of them
  can fill the run queue, whose drops are counted. The legal patterns of the
  plan never do.
- Slack through the SRAMs, their power and the IR drop rest on the macros'
  typical-only timing views and are estimates.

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
  reports, the correlation, the floorplan check, the four-state reset check
  and the scan shift check of the final netlist. `SIGNOFF_ARGS` passes
  options such as `--record` to the command.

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
