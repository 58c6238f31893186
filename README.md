# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45_r111.png)

The picture is the routed layout of release 1.11 on the specification's 45%
outline (core 2,432 x 1,520 um, die 3,781,973 um2), built at commit
2349a48. Its run queue holds a whole line of runs, and header tokens wait
beside it in four token places that hold groups of tokens, so at one line
per 128 cycles no run is dropped and, at legal input, no header is lost,
whatever headers come between the lines and whatever their ping numbers.
The metal-only change HEADER_LOST is back as patches of this RTL (`eco/`),
with its bench run in CI. On release 1.11 it builds on 96 spare cells with
no cell added, moved or resized, and the changed layout is proved equal to
the changed RTL. Its sign-off ends SIGNOFF OPEN: every check passes but the
goal on rerouted nets, so it is not a release (see What is open).

## Targets and results

Release 1.11 comes from one build from an empty build folder:
`make signoff NUM_CORES=3 SIGNOFF_ARGS=--record`, started at 2349a48.
SIGNOFF PASS for `wcd` (29 passed) in a second run of the command on that
build at fc3bebf. The first run, at 2349a48, failed the mutant check at 25
of 30 (83.3%): two mutants of the token places survived, and the `header`
bench run now catches both (run record Token groups and the layout of
release 1.11).
Figures are in `runs/signoff.csv`. Later commits change only documents,
records, pictures, generated tables, tests, the model, and the change's
patches, layout scripts (`eco/header_lost.tcl`, `flow/spare_change.tcl`)
and sign-off configuration, which no stage of the frozen layout reads.
The release misses the delay correlation, the slack prediction, the
density rule, the utilization band and two clock bounds of the plan
(`signoff/pending`), so `signoff run --release` was not run.
`runs/index.rst` lists every run; release 1.9 (b86cc9d) is the last
layout of the RTL before the token places.

| Target | Specification | Release 1.11 | Release 1.9 (b86cc9d) | Run |
| --- | --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.464 ns | +0.533 ns | sign-off `slack` |
| hold | at ff, 50 ps uncertainty | +0.060 ns | +0.028 ns | sign-off `slack` |
| shift mode | 50 ns | +19.5 ns setup, +0.060 ns hold | +19.9 ns, +0.028 ns | sign-off `slack` |
| capture mode | 50 ns, `clk` then `pclk` 25 ns later | +19.5 ns, +0.060 ns | +19.4 ns, +0.028 ns | sign-off `slack` |
| `clk` latency, skew at ss (clock report, no derate) | plan: 3.8 ns, 0.35 ns | 3.68 ns, 0.356 ns (fails) | 3.75 ns, 0.21 ns | `make clock-report` |
| `clk` latency, skew at ff | plan: 1.6 ns, 0.20 ns | 1.44 ns, 0.199 ns | 1.49 ns, 0.19 ns | `make clock-report` |
| `pclk` latency at ss | plan: 2.5 ns | 2.87 ns (fails) | within | `make clock-report` |
| line cycles, mask latency (bench) | at most 64, at most 48 cycles | 32, 44 | 32, 44 | bench run `workload` |
| run queue at the legal rate | one line per 128 cycles, whatever headers come between lines; no run dropped | none dropped, largest fill 129 of 132 runs; no header lost, at most 25 tokens in 2 places (33 in a place with a line late) | drops 2 runs with a header between a full row and a comb (`headed`) | bench runs `headed`, `fill`, `header_burst`; `make unit-bench`, `make walk-match`; `model/worst_lines.py`, `model/token_bound.py` |
| cells | ceiling 74,000 (planned about 37,000) | 47,444 synthesized, 1,260 spare cells | 46,139, 1,260 | sign-off `size` |
| die area, utilization | at most 3,782,000 um2; 45% starting | 3,781,973 um2; 46.5% | same; 45.7% | sign-off `goals`; floorplan check (fails) |
| spare taps, clock hang | 100 um; 100 um (plan) | 100 um; 93.5 um | 100 um; 96 um | floorplan check |
| density at placement | 60% in every part (plan) | pocket 69.5%, north edge channel 65.0%, channel 1 62.9%, channel 2 60.1% | pocket 72.3%, north edge channel 69.0% | floorplan check (fails) |
| static IR drop | 2% per rail | 0.33% | 0.33% | sign-off `ir` |
| routing, DRC, LVS | signals met1 to met4, supply met5 | 0 DRC, LVS clean | 0 DRC, LVS clean | sign-off |
| slew, antennas | 0.75 ns, none broken | none over | none over | sign-off `electrical`, `antenna` |
| clock slew at registers | 150 ps at typical | 99 ps | 95 ps | sign-off `clocks` |
| crossings | every crossing through its scheme | as listed | as listed | sign-off `crossings` |
| testbench, coverage, mutants | every run; 90%; 85% of the drawn mutants | pass; 99.7% lines, 99.1% branches; 27 of 30 and 20 of 20 | pass; 99.7% and 99.2%; 27 of 30 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | proved | sign-off `equiv`, `rtl`; `make equiv` |
| power (clock network) | | 148.3 mW (26.7 mW) | 147.7 mW (25.6 mW) | sign-off `power`; `make clock-power` |
| delay correlation | within 5% of extracted | 5 of 500 over (worst -7.60%) | 3 over (worst -6.32%) | correlation (fails) |
| slack prediction | within 0.3 ns of sign-off | 15 and 22 of 500 over, after the tree and global routing | 25 and 29 over | correlation (fails) |
| global routing | no overflow before detailed routing | 0 | 0 | routing stage |
| hand-off views | each matches the layout | pass | pass | `make check-handoff` |

## What is closed and what is open

Closed: the specification and plan in `doc/`; a reference model checked
against a flood fill and against the RTL; the RTL, frozen since release 1.3
but for the run queue, the labeler and their tests; a run queue that holds
a whole line of runs and header tokens beside it in token places that hold
groups of tokens, taken by the labeler at no walk cycle, so that no run is
dropped at one line per 128 cycles and no header is lost at legal input,
derived in the plan (Run queue, Labeler), reviewed (design review, Run
queue at the legal line rate, Header tokens beside the run queue and Token
places with groups) and held by the `headed`, `fill` and `header_burst`
bench runs, the unit benches, the walk comparison and the model's searches
(run records Header tokens at the line rate and Token groups and the
layout of release 1.11); the change HEADER_LOST as patches (`eco/`) of the
present RTL with its bench run, in CI; a testbench over its coverage bar;
constraints for the functional, shift and capture modes; synthesis; the
floorplan on the 45% outline; the power grid, scan, placement with unit
and record-slice anchors and twelve draws of the spreading pass, and spare
cells, with floorplan measures that fail on bad inputs; a clock
distribution designed from the floorplan, with latency, skew and slew
derived in the plan and held by the clock report at every corner, and
clock power (plan, Clock tree); routing with no overflow, an ECO stage that
balances the clock taps on the extracted wires and sizes port buffers for
slew, and GDS; unit R and C fitted to sign-off's extraction; the sign-off
checks listed above on release 1.11, with its hand-off views; and the
integration notes (`doc/integration.rst`), whose clock, pin and RC tables
are generated from release 1.11.

Open:

- Delay correlation and slack prediction (`signoff/pending`). Release
  1.11 misses the delay limit at 5 of 500 paths: the read data of RGN0's
  port 0 into its registers (-7.60% and +5.25%) and three paths of the
  close's merge into its result word, which the flow's estimate prices 5.7
  to 6.2% slow. Its slack after the tree and after global routing is over
  0.3 ns from sign-off at 15 and 22 endpoints (release 1.7: 0 over the
  delay limit, 20 and 6). The layer values were not fitted to this layout.
- Clock bounds of the plan (`signoff/pending`). On release 1.11 the clock
  report gives `clk` skew 0.356 ns at ss (bound 0.35 ns) and `pclk`
  latency 2.87 ns at ss (bound 2.5 ns): the register file and the
  crossing unit sit at the west end of channel 2, far from the APB pins.
- Utilization (`signoff/pending`, design review Q2). The run queue and its
  token places put 46.5% of the core less macros under cells, outside the
  floorplan check's 45.0% +- 0.5, since the die area holds the outline.
  The placer's target density is 0.58 for it.
- Density (`signoff/pending`, design review C3 and C4). The pocket (69.5%),
  the north edge channel (65.0%), channel 1 (62.9%) and channel 2 (60.1%)
  are over the plan's 60% at global placement.
- The largest fill and the token bound rest on searches of the model over
  tiled lines, a family of four-run lines and headers anywhere in the gaps,
  not on a proof. A ping without runs makes the next ping lost whenever the
  one before closes, as the overrun rule says, and the lost-ping field of
  a summary saturates at 15.
- HEADER_LOST on release 1.11 (`signoff/pending`,
  `wcd_eco:goals:nets_rerouted`). Its sign-off, run at 4202a52 on the
  change stage built at 40f67a1, gives SIGNOFF OPEN (29 passed, setup
  +0.464 ns, hold +0.060 ns, mutants 27 of 30): the change reroutes 1,126
  nets against the goal of 500 (489 on release 1.10), since five of its
  14 flops and 20 of its gates sit in the crowded pocket of the run queue.
  It was not mapped again. An earlier run at 2c26e9a also failed mutants
  (the two token-place mutants, which the `header` run catches) and
  record. The change's flops are on no scan chain, as on releases 1.6 to
  1.10.
- Spare cost: 1,260 cells, 2.7% of the synthesized cells, over the usual
  2% (design review P8). Review findings D2 to D7 and D12 of the clock
  distribution are open (design review, Clock distribution from the
  floorplan).
- Crosstalk is analysed neither by the flow nor by sign-off; the clock
  trunks route on default rules. Each layout rests on the draws of the
  placer at the thread count of three.
- Size: 47,444 cells against the planned 37,000. Figures through the SRAMs
  rest on their typical-only views. Two of the three surviving mutants are argued
  rather than proved (runs/, Mutants).

## Using it

The project needs the `signoff` command, which is the sign-off and the only
judge of it, and the team's synthesis, layout, simulation and equivalence
tools, named in `tools/README.rst`. `make ci` is the test command, and
`.ci/run` installs what it needs and runs it. `make signoff` builds every
stage from the RTL into `build/wcd` and runs the sign-off and every own
check, and `make handoff` writes the hand-off views. `make signoff` also
builds the metal-only change HEADER_LOST on the frozen layout (`make
change`, from the patches in `eco/`) and runs its sign-off configuration
`signoff/wcd_eco.toml` and its own checks. The patches and layout script of
the change on release 1.9 run at commit afa6682.
