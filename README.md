# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45_r17.png)

The picture is the routed layout of release 1.7 on the specification's 45%
outline, a core of 2,432 x 1,520 um and a die of 3,781,973 um2, with 64
groups of spare cells and 128 repeater-only groups that bring every place
of the rows within 100 um of a spare `buf_6` (`runs/layout_45_r17_spares.png`,
full groups red, repeater groups blue). Release 1.8 is the same layout
with the first metal-only change, HEADER_LOST, whose cells and wires
`runs/layout_45_r18_header_lost.png` marks.

## Targets and results

The figures of releases 1.7 and 1.8 come from one run of `make signoff
NUM_CORES=4 SIGNOFF_ARGS=--record` at commit a50d811 from an empty build
folder. It built release 1.7 and the change on its database, signed off
release 1.7 (SIGNOFF PASS, 29 checks passed, five not applicable) and the
change with its own configuration (`signoff/wcd_eco.toml`, SIGNOFF PASS, 30 passed),
and ran every own check of both. Release 1.5's figures come from the run
at 7d09f36. `runs/signoff.csv` holds both configurations of the latest
run. In that run the scan check of release 1.8 could not read a line of
the change's map that names a repeater group, and failed; with its reader
mended (0dee1c7) it passes on the same build. Later commits change only
that reader, the floorplan check's bad input for the spare reach, the kit
name check, the pictures' script, documents, records, pictures,
`runs/signoff.csv` and `signoff/pending`.

Releases 1.7 and 1.8 still miss the correlation's slack prediction and the
density rule at placement, which stand in `signoff/pending`, so no release
meets every target of the specification and `signoff run --release` was
not run. `runs/index.rst` lists every release.

| Target | Specification | Release 1.5 (7d09f36) | Release 1.7 (a50d811) | Release 1.8, HEADER_LOST on 1.7 | Run |
| --- | --- | --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.442 ns | +0.377 ns | +0.377 ns | sign-off `slack` |
| hold | at ff, 50 ps uncertainty | +0.097 ns | +0.058 ns | +0.044 ns | sign-off `slack` |
| shift mode | 50 ns | +20.3 ns setup, +0.097 ns hold | +20.3 ns, +0.058 ns | +20.3 ns, +0.057 ns | sign-off `slack` |
| capture mode | 50 ns, `clk` then `pclk` 25 ns later | +19.7 ns setup, +0.097 ns hold | +17.8 ns, +0.058 ns | +17.8 ns, +0.057 ns | sign-off `slack` |
| line cycles, mask latency (bench) | at most 64, at most 48 cycles | 32, 44 | 32, 44 | 32, 44 | bench run `workload` |
| labeler rate | one line per 128 cycles | 128.0 cycles a line at worst over the model's search of periodic lines | same labeler | same labeler | bench runs `comb`, `triples`; `make walk-match` |
| cells | ceiling 74,000 (planned about 37,000) | 45,422 synthesized, 960 spare cells | 45,422, 1,216 spare cells | 34 spare cells used, none added, moved or resized | sign-off `size`, `frozen` |
| die area | at most 3,782,000 um2 | 3,781,973 um2 | same | same | sign-off `goals` |
| spare taps | every place within 100 um of a spare `buf_6` (plan) | 270 um at worst | 100 um | same groups | floorplan check `spare tap distance` |
| spare links, lanes, clock hang | link 600 um, 2 `pclk` groups; no spare in a lane; hang 100 um (plan) | 430 um, 6; 3 cells in lanes; 207 um | 430 um, 6; none; 98 um | same | floorplan check |
| density at placement | 60% in every part (plan) | pocket 69.0%, north edge channel 63.8%, channel 2 60.7% | 69.1%, 64.1%, 60.9% | same placement | floorplan check (fails) |
| static IR drop | 2% per rail | 0.32% | 0.32% | 0.32% | sign-off `ir` |
| routing, DRC, LVS | signals met1 to met4, supply met5 | 0 DRC, LVS clean | 0 DRC, LVS clean | 0 DRC, LVS clean, 298 nets rerouted (goal 500) | sign-off |
| slew, antennas | 0.75 ns, none broken | none over | none over | none over (the change's worst 0.645 ns, its aim 0.7125) | sign-off `electrical`, `antenna` |
| clock slew at registers | 150 ps at typical | 105 ps | 107 ps | 107 ps | sign-off `clocks` |
| crossings | every crossing through its scheme | as listed | as listed | the new snapshot bit too | sign-off `crossings` |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass; 100% and 99.4%; 27 and 20 | same, from this run | pass, `header_lost` too; 100% and 99.4%; 27 and 20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | proved | proved against the changed RTL | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-change` |
| power | | 144.1 mW | 143.3 mW | 143.3 mW | sign-off `power` |
| delay correlation | within 5% of extracted | 0 over (worst +4.0%) | 0 over (worst +4.98%) | not run (release 1.7's routes but for the change) | correlation |
| slack prediction | within 0.3 ns of sign-off | 22 and 15 of 500 over, after the tree and global routing | 20 and 6 over | not run | correlation (fails) |
| global routing | no overflow before detailed routing | 0 | 0 | the change's routes: 0 | routing stage, change stage |
| hand-off views | each matches the layout | pass | pass | pass | `make check-handoff` |

## What is closed and what is open

Closed: the specification and plan in `doc/`, with the outcome wherever two
requests meet; a reference model checked against a flood fill and, read by
read, against the RTL; the RTL, frozen since release 1.3, and the change
HEADER_LOST as patches of the RTL, bench and model (`eco/`), with a bench
run that fails on the frozen RTL and passes on the changed one, a
`CLEAR` in the cycle of a lost header included; a testbench whose runs
pass with coverage and mutants over their bars; constraints for the
functional, shift and capture modes; synthesis; the floorplan on the 45%
outline; the power grid, scan, placement, spare cells that every tap on a
register output reaches within 100 um, kept out of the lanes and hung
within 100 um of their clock leaves, with floorplan measures of each that
fail on bad inputs; the clock tree, on default rules after a trial of
spaced trunks that was measured and not kept (plan, Clock tree); routing,
a scripted ECO stage and GDS; a scripted metal-only change stage that maps
a change onto spare cells found by query, with no cell added, moved or
resized, and holds the change's nets to 0.88 of the slew limit, the share
that the measured spread of sign-off's readings leaves (sign-off read the change's nets at 0.645 ns at worst on release 1.8);
unit R and C fitted to sign-off's extraction; every check of the sign-off
command on releases 1.7 and 1.8; the hand-off views of both layouts with
their own checks; and the integration notes (`doc/integration.rst`).

Open:

- Spare cost. The 64 full groups and 128 repeater groups take 1,216
  cells, 2.68% of the synthesized cells, over the usual 2%, and 1.6% of
  the cell area (plan, Spare cells; design review P8). The tap distance
  holds for register outputs that carry 10 fF or less (85% of them);
  others must be tapped at a stronger copy.
- Release 1.7 against release 1.5: setup +0.377 against +0.442 ns, hold
  +0.058 against +0.097 ns, 806,536 against 794,727 um2 of cells, and a
  clock latency of 5.83 against 4.09 ns at ss with 2,120 tree buffers
  against 2,079, whose cause was not traced. Release 1.5 stays the better
  base on slack; release 1.7 is the one whose spares every tap reaches.
- The change's 7 flops are on no scan chain, so its logic is not covered
  by scan. A marked ping's regions and counts are suspect, and bit 27
  rarely survives the overruns that a full queue brings (interface
  specification; design review H4 and H7). The bench run's same-cycle
  `CLEAR` phase needs probes into the design, so sign-off's run of
  `header_lost` leaves it out and only `make eco-bench` runs it.
- Correlation (`signoff/pending`). On release 1.7 the delay limit holds at every path (worst +4.98%), but slack after the tree and after global routing is over 0.3 ns from sign-off at 20 and 6 of the 500 worst endpoints.
- Density (`signoff/pending`, design review C3 and C4). The pocket, the
  north edge channel and channel 2 are over the plan's 60% at global
  placement, because the placer raises its target to what the cells need.
- Crosstalk is analysed neither by the flow nor by sign-off; the clock
  trunks route on default rules with 41% of their capacitance as coupling
  (run record Clock trunks and spare taps). Each layout rests on one
  placer seed.
- The labeler's bound of 128 cycles a line rests on a search of periodic
  lines and on bench runs, not on a proof.
- Size: 45,422 cells against the planned 37,000, mostly the labeler's alias
  table.
- Slack through the SRAMs, their power, the IR drop and the hand-off
  Liberty models rest on the macros' typical-only timing views and are
  estimates.
- Two of the three surviving mutants of the frozen RTL are argued rather
  than proved (runs/, Mutants).

## Using it

The project needs the `signoff` command, which is the sign-off and the only
judge of it, and the team's synthesis, layout, simulation and equivalence
tools, named in `tools/README.rst`. `make ci` is the test command, and
`.ci/run` installs what it needs and runs it. `make signoff` builds every
stage from the RTL into `build/wcd`, then the metal-only change
(`7_change`), and runs the sign-off and every own check of both, and `make
handoff` writes the hand-off views (`HANDOFF_STAGE=7_change` for the
change's).
