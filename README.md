# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![placed layout](runs/3_place.png)

## Targets and results

Figures are from commit 3f148e7, the last one whose figures were measured
(the layout and CI runs of that commit; later commits change only documents
unless this table says otherwise). Slack at placement is the placer's
estimate at the slow corner with ideal clocks.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock | 12.82 ns at ss, 1.60 V, 100 C | +0.010 ns WNS after placement, -0.780 ns at the global route trial | placement, runs/ |
| hold at ff | no violation | not run yet | |
| line cycles (bench) | at most 64 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | bench run `workload` |
| cells | ceiling 74,000 (planned about 37,000) | 49,255 | synthesis, runs/ |
| starting utilization | 45% | 43.9% (2,500 x 1,563 um core) | placement, runs/ |
| region density at placement | at most 60% (plan) | 59.6% (pocket) | floorplan check |
| testbench | every run passes | 12 of 12 runs pass | `signoff --only bench` |
| coverage | 90% of lines and branches | 99.9% and 99.2% | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `signoff --only mutants` |
| equivalence | placed netlist equal to the RTL | proved | CI |
| static IR drop | 2% per rail | not run yet | |
| delay correlation | within 5% of extracted | not run yet | |
| slack prediction | within 0.3 ns of sign-off | not run yet | |

## What is closed and what is open

Closed: the specification and plan in `doc/`, a reference model with its
labeling checked against a flood fill, the full RTL, a testbench whose
twelve runs pass with coverage and mutants over their bars, the constraints
of both modes, synthesis, a floorplan with macros and pins placed from the
data flow, the power grid, scan flop swap and chain stitching, placement
within the clock at the slow corner, and the own checks (floorplan, four-state
reset, scan shift), each seen to fail on a bad input.

Open:

- The block is not signed off. The clock tree, routing, GDS and the full
  sign-off run are written as stages but have not yet given a result that is
  recorded here.
- Size: 49,255 cells against the planned 37,000, mostly the labeler's alias
  table and the run queue (runs/). `LANES` stays at 8 for that reason.
- The global route trial of the placement stage still shows 12,889 tracks of
  overflow with its reduced track capacity.
- Adversarial line pairs can cost the labeler more than 128 cycles each
  (136 is the largest the model found), so a long stream of them can fill the
  run queue, whose drops are counted. The legal patterns of the plan never do.
- The per-layer RC fit and the correlation tables are not done.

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
