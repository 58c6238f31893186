# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/6_eco.png)

The picture is the first routed layout, made on an enlarged core to run
every check (runs/, First full pass).

## Targets and results

Placement figures are from commit 3f148e7 (CI and `make place`); the routed
layout and the sign-off figures are from commit 6da9ad7 with the make command
given in runs/, First full pass. Later commits change only documents and
records.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.934 ns, extracted, routed layout; +0.010 ns at placement on the planned core | sign-off; placement |
| hold | at ff, 50 ps uncertainty | +0.034 ns | sign-off |
| shift mode | 50 ns | +22.2 ns setup, +0.034 ns hold | sign-off |
| line cycles (bench) | at most 64 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | bench run `workload` |
| cells | ceiling 74,000 (planned about 37,000) | 49,246 synthesized | sign-off `size` |
| utilization | 45% | 43.9% on the planned 2,500 x 1,563 um core, which does not route yet; 21.3% on the routed 3,000 x 1,875 um layout | floorplan check |
| static IR drop | 2% per rail, 6 mW per macro | 0.38% (6.9 mV) | sign-off `ir` |
| routing layers | signals met1 to met4, supply met5 | as required, 0 DRC, LVS clean | sign-off |
| testbench | every run passes | 12 of 12 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 99.9% and 99.2% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesis and RTL | proved, 33 RTL points by random cycles | sign-off `equiv`, `rtl` |
| clock slew at registers | 150 ps at typical | 103 ps | sign-off `clocks` |
| delay correlation | within 5% of extracted | not done | |
| slack prediction | within 0.3 ns of sign-off | not done | |

## What is closed and what is open

Closed: the specification and plan in `doc/`, a reference model with its
labeling checked against a flood fill, the full RTL, a testbench whose
twelve runs pass with coverage and mutants over their bars, the constraints
of both modes, synthesis, the floorplan with macros and pins placed from the
data flow, the power grid, scan swap and stitching, placement within the
clock, and a first pass through the clock tree, routing, an ECO round, GDS
and the whole sign-off, where every check of the command passed on the
routed layout. The own checks (floorplan, four-state reset, scan shift,
clock report) run, each seen to fail on a bad input.

On that layout the sign-off command ended with SIGNOFF PASS (29 checks).
The block is still not signed off, because the layout is not on the
specification's outline and not every own check passes. Open, each in
`signoff/pending`:

- The planned core (2,500 x 1,563 um, 44%) places within the clock but does
  not route: 7.2% of the die is over capacity at global routing. The routed
  layout is on 3,000 x 1,875 um (21%), which the floorplan check fails
  against the specification's 45%. The wiring of the run queue and of the
  labeler's alias table is the cause to work on, and the RTL is not frozen
  until it is reduced.
- Size: 49,246 cells against the planned 37,000, mostly the labeler's alias
  table and the run queue (runs/). `LANES` stays at 8.
- The per-layer RC fit and the correlation tables are not written.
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
- `make signoff` runs the whole sign-off and the clock reports.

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
