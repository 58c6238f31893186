# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45_r19.png)

The picture is the routed layout of release 1.9 on the specification's 45%
outline (core 2,432 x 1,520 um, die 3,781,973 um2) with its spare groups.
Release 1.9 holds a whole line of runs in the run queue, but each header
token costs its labeler five cycles, so a header between two of the worst
lines at one line per 128 cycles still drops runs. The RTL at this commit
mends that: header tokens wait beside the run queue, and the labeler takes
them at no walk cycle, so no run is dropped at one line per 128 cycles
whatever headers come between the lines. That RTL has no routed layout
yet (see What is open), so every layout figure below is of release 1.9's
RTL, and the function rows give both. Release 1.10 adds the metal-only
change HEADER_LOST to release 1.9 (`runs/layout_45_r110_header_lost.png`);
its patches do not apply to the present RTL and run at commit afa6682.

## Targets and results

Releases 1.9 and 1.10 come from one build from an empty build folder:
`make signoff NUM_CORES=3 SIGNOFF_ARGS=--record`, started at b86cc9d, with
the change stage (`make change NUM_CORES=3`) built at 64bb3c8, whose
changes (the change's patches and layout script, the change stage's
repeater reach) only that stage reads. SIGNOFF PASS for `wcd` (29 passed)
and `wcd_eco` (30 passed), each in a second run of the command on that
build at 42ccf43: the first of `wcd` ran without its lock comparison
(28 passed, lock not applicable), and the first of `wcd_eco`
failed two checks, mended by naming release 1.9's held-bit spare in its
configuration and by synthesizing the changed RTL again (run record Run
queue at the legal line rate). Figures are in
`runs/signoff.csv`. Commits up to afa6682 changed only documents, records,
pictures, `runs/signoff.csv`, `signoff/pending`, the floorplan check's bad
input for long links, the name of the change's held-bit spare in its
sign-off configuration, and the default thread count of the flow settings
(set to the 3 of the run). Later commits change the run queue, the labeler,
their benches and the model, and the placement, scan stitch and clock-tree
stages of the flow, so the layout figures are not of this commit's RTL or
flow. Every release misses the slack prediction and the
density rule, and release 1.9 also the delay correlation and the
utilization band (`signoff/pending`), so
`signoff run --release` was not run. `runs/index.rst` lists every run.

| Target | Specification | Release 1.9 | Release 1.10, HEADER_LOST on 1.9 | Release 1.7 (a50d811) | Run |
| --- | --- | --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.533 ns | +0.532 ns | +0.377 ns | sign-off `slack` |
| hold | at ff, 50 ps uncertainty | +0.028 ns | +0.028 ns | +0.058 ns | sign-off `slack` |
| shift mode | 50 ns | +19.9 ns setup, +0.028 ns hold | +19.9 ns, +0.028 ns | +20.3 ns, +0.058 ns | sign-off `slack` |
| capture mode | 50 ns, `clk` then `pclk` 25 ns later | +19.4 ns, +0.028 ns | +19.4 ns, +0.028 ns | +17.8 ns, +0.058 ns | sign-off `slack` |
| `clk` latency, skew at ss (clock report, no derate) | plan: 3.8 ns, 0.35 ns | 3.75 ns, 0.21 ns | same tree | 5.86 ns, 0.38 ns | `make clock-report` |
| `clk` latency, skew at ff | plan: 1.6 ns, 0.20 ns | 1.49 ns, 0.19 ns | same tree | 2.10 ns, 0.13 ns | `make clock-report` |
| `clk` mean latency at ss (sign-off) | | 3.71 ns | 3.72 ns | 5.83 ns | sign-off `clocks` |
| line cycles, mask latency (bench) | at most 64, at most 48 cycles | 32, 44 | 32, 44 | 32, 44 | bench run `workload` |
| run queue at the legal rate | one line per 128 cycles, whatever headers come between lines; no run dropped | drops 2 runs with a header between a full row and a comb (`headed`); the RTL at this commit drops none, largest fill 129 of 132 runs with up to 24 headers a gap | same queue | drops 4 runs of a comb, a full row and a comb | bench runs `headed`, `fill`, `triples`; `make unit-bench`, `make walk-match`; `model/worst_lines.py` |
| cells | ceiling 74,000 (planned about 37,000) | 46,139 synthesized, 1,260 spare cells | 78 spare cells used, none added, moved or resized | 45,422, 1,216 spare cells | sign-off `size`, `frozen` |
| die area, utilization | at most 3,782,000 um2; 45% starting | 3,781,973 um2; 45.7% | same | same; 44.9% | sign-off `goals`; floorplan check (fails) |
| spare taps, links, lanes, clock hang | 100 um; 600 um, 2 `pclk` groups; none in a lane; 100 um (plan) | 100 um; 470 um, 4; none; 96 um | same groups | 100 um; 430 um, 6; none; 98 um | floorplan check |
| density at placement | 60% in every part (plan) | pocket 72.3%, north edge channel 69.0% | same placement | pocket 69.1%, north edge channel 64.1%, channel 2 60.9% | floorplan check (fails) |
| static IR drop | 2% per rail | 0.33% | 0.33% | 0.32% | sign-off `ir` |
| routing, DRC, LVS | signals met1 to met4, supply met5 | 0 DRC, LVS clean | 0 DRC, LVS clean, 489 nets rerouted (goal 500) | 0 DRC, LVS clean | sign-off |
| slew, antennas | 0.75 ns, none broken | none over | none over | none over | sign-off `electrical`, `antenna` |
| clock slew at registers | 150 ps at typical | 95 ps | 96 ps | 107 ps | sign-off `clocks` |
| crossings | every crossing through its scheme | as listed | the new snapshot bit too | as listed | sign-off `crossings` |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass; 99.7% and 99.2%; 27 and 20 | pass, `header_lost` too | pass; 100% and 99.4%; 27 and 20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | proved against the changed RTL | proved | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-change` |
| power (clock network) | | 147.7 mW (25.6 mW) | 147.7 mW (25.6 mW) | 143.3 mW (21.4 mW) | sign-off `power`; `make clock-power` |
| delay correlation | within 5% of extracted | 3 over (worst -6.32%) | not run | 0 over (worst +4.98%) | correlation (fails) |
| slack prediction | within 0.3 ns of sign-off | 25 and 29 of 500 over, after the tree and global routing | not run | 20 and 6 over | correlation (fails) |
| global routing | no overflow before detailed routing | 0 | the change's routes: 0 | 0 | routing stage, change stage |
| hand-off views | each matches the layout | pass | pass | pass | `make check-handoff` |

## What is closed and what is open

Closed: the specification and plan in `doc/`; a reference model checked
against a flood fill and against the RTL; the RTL, frozen since release 1.3
but for the run queue, the labeler and their tests, and the change
HEADER_LOST as patches (`eco/`) for release 1.9's RTL; a run queue that
holds a whole line of runs and header tokens beside it, taken by the
labeler at no walk cycle, so that no run is dropped at one line per 128
cycles whatever headers come between the lines, derived in the plan (Run
queue, Labeler), reviewed (design review, Run queue at the legal line
rate and Header tokens beside the run queue) and held by the `headed` and
`fill` bench runs, the unit benches, the walk comparison and the rate
search (run records Run queue at the legal line rate and Header tokens at
the line rate); a testbench over its coverage and mutant
bars; constraints for the functional, shift and capture modes; synthesis;
the floorplan on the 45% outline; the power grid, scan, placement and spare
cells with floorplan measures that fail on bad inputs; a clock distribution
designed from the floorplan, with latency, skew and slew derived in the
plan and held by the clock report at every corner (release 1.7's tree
fails those bounds, which CI runs), and clock power (plan, Clock tree);
routing, an ECO stage that balances the clock taps on the extracted wires
and sizes port buffers for slew, and GDS; a metal-only change stage on
spare cells found by function; unit R and C fitted to sign-off's
extraction; every sign-off check on releases 1.9 and 1.10, with their
hand-off views; and the integration notes (`doc/integration.rst`), whose
clock, pin and RC tables are generated from release 1.9.

Open:

- No routed layout of the RTL at this commit (`signoff/pending`,
  `layout_current_rtl`). Placed with the units and the run queue anchored
  and each clock gate's flops chained together, and with hold repaired in
  rounds, it passes the clock-tree stage (setup +0.566 ns, hold +0.100 ns),
  but global routing stops 8 gcell edges over in the south edge channel
  west of the APB pins, so the routing stage stops before detailed routing.
  So release 1.9, of the earlier RTL, stays the last signed-off layout, its
  ECOs and hand-off views are of that RTL, and the delay correlation, which
  release 1.9 misses, is not met again (run record Header tokens at the line
  rate).
- Utilization (`signoff/pending`, design review Q2). The queue's 8 more
  entries put 45.7% of the core less macros under cells on release 1.9,
  and the token queue 45.96% at this commit, outside the floorplan check's
  45.0% +- 0.5, since the die area holds the outline.
  The placer's target density is 0.58 for it.
- Correlation (`signoff/pending`). Release 1.9 misses the delay limit at 3
  of 500 paths (worst -6.32%), and its slack after the tree and after
  global routing is over 0.3 ns from sign-off at 25 and 29 endpoints
  (release 1.7: 0 over the delay limit, 20 and 6).
- Density (`signoff/pending`, design review C3 and C4). The pocket (72.3%)
  and the north edge channel (69.0%) are over the plan's 60% at global
  placement.
- The largest fill rests on searches of the model over tiled lines, a
  family of four-run lines and up to 24 headers a gap, not on a proof.
  Five headers four cycles apart between the same two lines behind a worst
  line lose the fifth, and the RTL at this commit counts a lost header
  nowhere (HEADER_LOST is release 1.9's change). A ping without runs makes
  the next ping lost whenever the one before closes, as the overrun rule
  says.
- HEADER_LOST runs at afa6682 only: its RTL patches hold the release 1.9
  run queue and labeler. Its layout script finds its nets by function on a
  netlist that synthesis may build differently again; on release 1.9 it
  decodes the
  `STATUS` read from the ports with 14 spare gates. The change's 7 flops
  are on no scan chain, a marked ping's contents are suspect and bit 27
  rarely survives overruns (design review H4, H7), and the bench's
  same-cycle `CLEAR` phase needs probes, so only `make eco-bench` runs it.
- Spare cost: 1,260 cells, 2.7% of the synthesized cells, over the usual
  2% (design review P8). Review findings D2 to D7 and D12 of the clock
  distribution are open (design review, Clock distribution from the
  floorplan).
- Crosstalk is analysed neither by the flow nor by sign-off; the clock
  trunks route on default rules with 44% of their capacitance as coupling.
  Each layout rests on one placer seed and on the thread count of three.
- Size: 46,139 cells against the planned 37,000 (46,606 synthesized at
  this commit). Figures through the SRAMs
  rest on their typical-only views. Two of the three surviving mutants are
  argued rather than proved (runs/, Mutants).

## Using it

The project needs the `signoff` command, which is the sign-off and the only
judge of it, and the team's synthesis, layout, simulation and equivalence
tools, named in `tools/README.rst`. `make ci` is the test command, and
`.ci/run` installs what it needs and runs it. `make signoff` builds every
stage from the RTL into `build/wcd` and runs the sign-off and every own
check, and `make handoff` writes the hand-off views. The metal-only change
(`make change`, `make eco-bench`, its sign-off configuration
`signoff/wcd_eco.toml`) runs at commit afa6682, on release 1.9.
