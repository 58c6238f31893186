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
outline (core 2,432 x 1,520 um, die 3,781,973 um2) with its spare groups.
Release 1.8 adds the metal-only change HEADER_LOST. The clock distribution
designed from the floorplan (`runs/layout_45_designed_tree_clock.png`) was
signed off on the same placement but is not a release, as below.

## Targets and results

Releases 1.7 and 1.8 come from `make signoff NUM_CORES=4
SIGNOFF_ARGS=--record` at a50d811 from an empty build folder, the
designed tree and HEADER_LOST on it from the same command at 42b9adc:
SIGNOFF PASS for `wcd` (29 passed) and `wcd_eco` (30 passed), every own
check run, figures in `runs/signoff.csv`. Later commits change only
documents, records, pictures and their script, a comment of the clock-tree
stage, `runs/signoff.csv` and `signoff/pending`.

The designed tree meets every clock bound of the plan but loses one own
check that release 1.7 passes: the delay correlation reads one path of 500
over 5% (+6.40%, two long data nets that the trial route misprices). So
release 1.7 stays, and the designed tree is not named 1.9. Every release
misses the slack prediction and the density rule (`signoff/pending`), so
`signoff run --release` was not run. `runs/index.rst` lists every run.

| Target | Specification | Release 1.7 (a50d811) | Release 1.8, HEADER_LOST on 1.7 | Designed tree (42b9adc), not a release | HEADER_LOST on it (42b9adc) | Run |
| --- | --- | --- | --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.377 ns | +0.377 ns | +0.454 ns | +0.454 ns | sign-off `slack` |
| hold | at ff, 50 ps uncertainty | +0.058 ns | +0.044 ns | +0.052 ns | +0.049 ns | sign-off `slack` |
| shift mode | 50 ns | +20.3 ns setup, +0.058 ns hold | +20.3 ns, +0.057 ns | +20.2 ns, +0.052 ns | +20.2 ns, +0.052 ns | sign-off `slack` |
| capture mode | 50 ns, `clk` then `pclk` 25 ns later | +17.8 ns, +0.058 ns | +17.8 ns, +0.057 ns | +20.2 ns, +0.052 ns | +20.2 ns, +0.052 ns | sign-off `slack` |
| `clk` latency, skew at ss (clock report, no derate) | plan: 3.8 ns, 0.35 ns | 5.86 ns, 0.38 ns | same tree | 3.69 ns, 0.31 ns | same tree | `make clock-report` |
| `clk` latency, skew at ff | plan: 1.6 ns, 0.20 ns | 2.10 ns, 0.13 ns | same tree | 1.45 ns, 0.18 ns | same tree | `make clock-report` |
| `clk` mean latency at ss (sign-off) | | 5.83 ns | 5.83 ns | 3.63 ns | 3.63 ns | sign-off `clocks` |
| line cycles, mask latency (bench) | at most 64, at most 48 cycles | 32, 44 | 32, 44 | 32, 44 | 32, 44 | bench run `workload` |
| labeler rate | one line per 128 cycles | 128.0 cycles a line at worst over the model's search of periodic lines | same labeler | same | same | bench runs `comb`, `triples`; `make walk-match` |
| cells | ceiling 74,000 (planned about 37,000) | 45,422 synthesized, 1,216 spare cells | 34 spare cells used, none added, moved or resized | 45,422, 1,216 spare cells | 34 used, none added, moved or resized | sign-off `size`, `frozen` |
| die area | at most 3,782,000 um2 | 3,781,973 um2 | same | same | same | sign-off `goals` |
| spare taps, links, lanes, clock hang | 100 um; 600 um, 2 `pclk` groups; none in a lane; 100 um (plan) | 100 um; 430 um, 6; none; 98 um | same groups | 100 um; 430 um, 6; none; 57 um | same groups | floorplan check |
| density at placement | 60% in every part (plan) | pocket 69.1%, north edge channel 64.1%, channel 2 60.9% | same placement | same placement | same | floorplan check (fails) |
| static IR drop | 2% per rail | 0.32% | 0.32% | 0.33% | 0.33% | sign-off `ir` |
| routing, DRC, LVS | signals met1 to met4, supply met5 | 0 DRC, LVS clean | 0 DRC, LVS clean, 298 nets rerouted (goal 500) | 0 DRC, LVS clean | 0 DRC, LVS clean, 380 nets rerouted (goal 500) | sign-off |
| slew, antennas | 0.75 ns, none broken | none over | none over (the change's worst 0.645 ns, its aim 0.7125) | none over | none over (the change's worst 0.603 ns) | sign-off `electrical`, `antenna` |
| clock slew at registers | 150 ps at typical | 107 ps | 107 ps | 99 ps | 99 ps | sign-off `clocks` |
| crossings | every crossing through its scheme | as listed | the new snapshot bit too | as listed | the new snapshot bit too | sign-off `crossings` |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass; 100% and 99.4%; 27 and 20 | pass, `header_lost` too | the same | the same | sign-off `bench`, `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | proved against the changed RTL | proved | proved against the changed RTL | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-change` |
| power (clock network) | | 143.3 mW (21.4 mW) | 143.3 mW | 148.6 mW (26.7 mW) | 148.6 mW | sign-off `power`; `make clock-power` |
| delay correlation | within 5% of extracted | 0 over (worst +4.98%) | not run | 1 over (+6.40%) | not run | correlation (fails) |
| slack prediction | within 0.3 ns of sign-off | 20 and 6 of 500 over, after the tree and global routing | not run | 42 and 34 over | not run | correlation (fails) |
| global routing | no overflow before detailed routing | 0 | the change's routes: 0 | 0 | the change's routes: 0 | routing stage, change stage |
| hand-off views | each matches the layout | pass | pass | pass | pass | `make check-handoff` |

## What is closed and what is open

Closed: the specification and plan in `doc/`; a reference model checked
against a flood fill and against the RTL; the RTL, frozen since release 1.3,
and the change HEADER_LOST as patches (`eco/`) with a bench run that fails
on the frozen RTL and passes on the changed one; a testbench over its
coverage and mutant bars; constraints for the functional, shift and capture
modes; synthesis; the floorplan on the 45% outline; the power grid, scan,
placement and spare cells with floorplan measures that fail on bad inputs;
a clock distribution designed from the floorplan, with latency, skew and
slew derived in the plan and held by the clock report at every corner
(release 1.7's tree fails those bounds, which CI runs), the trace of
release 1.7's late tree, and clock power (plan, Clock tree; run record
Clock distribution from the floorplan); routing, an ECO stage that also
balances the clock taps on the extracted wires, and GDS; a metal-only
change stage on spare cells found by query; unit R and C fitted to
sign-off's extraction; every sign-off check on releases 1.7 and 1.8 and on
the designed tree and its change, with their hand-off views; and the
integration notes (`doc/integration.rst`).

Open:

- The designed tree is not a release. It meets the plan's clock bounds
  (`clk` 3.69 ns and 0.31 ns at ss, 1.45 ns and 0.18 ns at ff, against
  5.86 ns and 0.38 ns, 2.10 ns and 0.13 ns on release 1.7) and gains
  0.077 ns of setup, but misses the delay correlation at one path
  (+6.40%). It costs 792 more clock cells, 971 of them pads, and 5.3 mW of
  clock power (26.7 against 21.4 mW), and its skew at ff is 0.05 ns wider
  than release 1.7's. Its review findings D2 (drivers over the run's load
  on the trunk and at branch points), D3 (a divided or selected clock of a
  later block gets no tree; sign-off's `clocks` check would catch it), and
  D4 to D7 and D12 are open (design review, Clock distribution from the
  floorplan).
- Spare cost: 1,216 cells, 2.68% of the synthesized cells, over the usual
  2% (design review P8). The tap distance holds for register outputs that
  carry 10 fF or less (85% of them).
- The change's 7 flops are on no scan chain. A marked ping's contents are
  suspect and bit 27 rarely survives overruns (design review H4, H7). The
  bench's same-cycle `CLEAR` phase needs probes, so only `make eco-bench`
  runs it.
- Correlation (`signoff/pending`). Slack after the tree and after global
  routing is over 0.3 ns from sign-off at 20 and 6 of the 500 worst
  endpoints on release 1.7, and at 42 and 34 on the designed tree, whose
  long clock runs the trial routes price heavy. The seventh attempt, clock
  wire values of their own in the estimate, changed nothing, since the
  layout tool's estimates do not read them.
- Density (`signoff/pending`, design review C3 and C4). The pocket, the
  north edge channel and channel 2 are over the plan's 60% at global
  placement, because the placer raises its target to what the cells need.
- Crosstalk is analysed neither by the flow nor by sign-off; the clock
  trunks route on default rules with 41 to 42% of their capacitance as
  coupling. Each layout rests on one placer seed.
- The labeler's bound of 128 cycles a line rests on a search and on bench
  runs, not on a proof. Size: 45,422 cells against the planned 37,000.
- Figures through the SRAMs rest on their typical-only views. Two of the
  three surviving mutants are argued rather than proved (runs/, Mutants).

## Using it

The project needs the `signoff` command, which is the sign-off and the only
judge of it, and the team's synthesis, layout, simulation and equivalence
tools, named in `tools/README.rst`. `make ci` is the test command, and
`.ci/run` installs what it needs and runs it. `make signoff` builds every
stage from the RTL into `build/wcd`, then the metal-only change
(`7_change`), and runs the sign-off and every own check of both, and `make
handoff` writes the hand-off views (`HANDOFF_STAGE=7_change` for the
change's).
