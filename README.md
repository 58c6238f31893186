# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45_r15.png)

The picture is the routed layout of release 1.5 on the specification's 45%
outline, a core of 2,432 x 1,520 um and a die of 3,781,973 um2, with 64
groups of spare cells placed by the reach of their repeaters
(`runs/layout_45_r15_spares.png`). Release 1.6 is the same layout with the
first metal-only change, HEADER_LOST, whose cells and wires
`runs/layout_45_r16_header_lost.png` marks.

## Targets and results

The figures of releases 1.5 and 1.6 come from one run of `make signoff
NUM_CORES=4 SIGNOFF_ARGS=--record` at commit 7d09f36 from an empty build
folder. It built release 1.5 and the change on release 1.5's database,
signed off release 1.5 (SIGNOFF PASS, 29 checks passed, five not
applicable) and the change with its own configuration
(`signoff/wcd_eco.toml`, SIGNOFF PASS, 30 passed), and ran every own check
of both. Release 1.4's figures come from the run at 4fa7e64 (layout of
0ca9750). `runs/signoff.csv` holds both configurations of the latest run.
Later commits change only documents, records, pictures,
`runs/signoff.csv`, `signoff/pending` and the tool notes.

Releases 1.5 and 1.6 still miss the correlation's slack prediction and the density
rule at placement, which stand in `signoff/pending`, so no release meets
every target of the specification and `signoff run --release` was not
run. `runs/index.rst` lists every release.

| Target | Specification | Release 1.4 (0ca9750) | Release 1.5 (7d09f36) | Release 1.6, HEADER_LOST on 1.5 | Run |
| --- | --- | --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.412 ns | +0.442 ns | +0.442 ns | sign-off `slack` |
| hold | at ff, 50 ps uncertainty | +0.087 ns | +0.097 ns | +0.043 ns | sign-off `slack` |
| shift mode | 50 ns | +19.9 ns setup, +0.087 ns hold | +20.3 ns, +0.097 ns | +20.3 ns, +0.097 ns | sign-off `slack` |
| capture mode | 50 ns, `clk` then `pclk` 25 ns later | +19.7 ns setup, +0.087 ns hold | +19.7 ns, +0.097 ns | +19.7 ns, +0.097 ns | sign-off `slack` |
| line cycles (bench) | at most 64 | 32 | 32 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | 44 | 44 | bench run `workload` |
| labeler rate | one line per 128 cycles | 128.0 cycles a line at worst over the model's search of periodic lines | same labeler | same labeler | bench runs `comb`, `triples`; `make walk-match` |
| cells | ceiling 74,000 (planned about 37,000) | 45,422 synthesized, 455 spare cells | 45,422, 960 spare cells | 35 spare cells used, none added, moved or resized | sign-off `size`, `frozen` |
| die area | at most 3,782,000 um2 | 3,781,973 um2 | same | same | sign-off `goals` |
| spare reach | link at most 600 um, `pclk` spares in 2 groups (plan) | 540 um, 1 group, `inv_2` | 430 um, 6 groups, `buf_6` | same groups | floorplan check `spare reach` |
| density at placement | 60% in every part (plan) | pocket 68.6%, north edge channel 63.1%, channel 2 60.4% | 69.0%, 63.8%, 60.7% | same placement | floorplan check (fails) |
| static IR drop | 2% per rail | 0.32% | 0.32% | 0.32% | sign-off `ir` |
| routing, DRC, LVS | signals met1 to met4, supply met5 | 0 DRC, LVS clean | 0 DRC, LVS clean | 0 DRC, LVS clean, 259 nets rerouted (plan: 400) | sign-off |
| slew, antennas | 0.75 ns, none broken | none over | none over | none over (the change's worst 0.749 ns) | sign-off `electrical`, `antenna` |
| clock slew at registers | 150 ps at typical | 108 ps | 105 ps | 105 ps | sign-off `clocks` |
| crossings | every crossing through its scheme | as listed, capture too | as listed | the new snapshot bit too | sign-off `crossings` |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass; 100% and 99.4%; 27 and 20 | same RTL and bench | pass, `header_lost` too; 100% and 99.4%; 27 and 20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | proved | proved against the changed RTL | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-change` |
| power | | 143.2 mW | 144.1 mW | 144.1 mW | sign-off `power` |
| delay correlation | within 5% of extracted | 2 of 500 over (worst +5.8%) | 0 over (worst +4.0%) | not run (release 1.5's routes but for the change) | correlation |
| slack prediction | within 0.3 ns of sign-off | 18 and 3 of 500 over, after the tree and global routing | 22 and 15 over | not run | correlation (fails) |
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
outline; the power grid, scan, placement, spare cells sited by the reach
of their repeaters, the clock tree, routing, a scripted ECO stage and GDS;
a scripted metal-only change stage that maps a change onto spare cells
found by query, with no cell added, moved or resized, and holds the
change's nets to 95% of the slew limit; unit R and C fitted to sign-off's
extraction; every check of the sign-off command on releases 1.5 and 1.6;
the hand-off views of both layouts with their own checks; and the
integration notes (`doc/integration.rst`).

Open:

- The change stage's slew margin. On release 1.6 sign-off read the
  change's nets at 0.97 to 1.07 times the stage's figure above 0.2 ns, so
  the stage's 95% does not cover single nets. The closing ping's mark reads
  0.749 ns against 0.75 ns (run record Spare cells by reach). A 92% share
  and a shorter first step from a spare flop were not run.
- Spares. The siting bounds the distance between groups but not from a
  tap to its nearest group: a weak frozen driver midway between two
  groups of an edge channel could not reach either (design review P1).
  The reach rule and the dense-logic groups take 960 cells, 2.1% of the
  synthesized cells and 1.3% of the cell area, against the usual 1%
  (plan, Spare cells). No check fails on a group in a lane (design
  review P4).
- The change's 7 flops are on no scan chain, so its logic is not covered
  by scan. A marked ping's regions and counts are suspect, and bit 27
  rarely survives the overruns that a full queue brings (interface
  specification; design review H4 and H7). The bench run's same-cycle
  `CLEAR` phase needs probes into the design, so sign-off's run of
  `header_lost` leaves it out and only `make eco-bench` runs it.
- Correlation (`signoff/pending`). On release 1.5 the delay limit holds at
  every path, but slack after the tree and after global routing is over
  0.3 ns from sign-off at 22 and 15 of the 500 worst endpoints.
- Density (`signoff/pending`, design review C3 and C4). The pocket, the
  north edge channel and channel 2 are over the plan's 60% at global
  placement, because the placer raises its target to what the cells need.
- Crosstalk is analysed neither by the flow nor by sign-off, and each
  layout rests on one placer seed.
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
