# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45_r13.png)

The picture is the routed layout of release 1.3 on the specification's 45%
outline, a core of 2,432 x 1,520 um and a die of 3,781,973 um2.
`runs/layout_45_r14.png` is the layout that the present commits build,
with the capture mode and the spare cells, and
`runs/layout_45_r14_spares.png` marks its 35 groups of spares (runs/,
Capture mode and spare cells).

## Targets and results

Release 1.3 is commit ee2adb3. Its figures come from `make signoff
NUM_CORES=4 SIGNOFF_ARGS=--record` of that commit from an empty build
folder, which ended in SIGNOFF PASS (29 checks passed, five not
applicable). Its capture-mode figures come from the sign-off command run
on that layout with the capture constraints of commit efea032. The last
column is the layout of commit 0ca9750, which times the capture mode in
every stage that repairs and adds the spare cells. The same run from an
empty build folder at that commit also ended in SIGNOFF PASS (29 passed),
and `runs/signoff.csv` holds its figures. Later commits change only
documents, records, pictures, `runs/signoff.csv` and `signoff/pending`.

That layout is not released. It misses the correlation's delay limit at 2
of 500 paths (+5.8% and +5.3% against 5%), which release 1.3 met, and so
did the layout of commit 1b1773e before it at another two paths, so release
1.3 stays the released layout. Both layouts miss the correlation's
slack prediction and the density rule at placement, which stand in
`signoff/pending`, so neither meets every target of the specification.
`runs/index.rst` lists every release.

| Target | Specification | Release 1.3 (ee2adb3) | Layout of 0ca9750 | Run |
| --- | --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.463 ns | +0.412 ns | sign-off `slack` |
| hold | at ff, 50 ps uncertainty | +0.082 ns | +0.087 ns | sign-off `slack` |
| shift mode | 50 ns | +20.1 ns setup, +0.082 ns hold | +19.9 ns, +0.087 ns | sign-off `slack` |
| capture mode | 50 ns, `clk` then `pclk` 25 ns later | +19.0 ns setup, +0.082 ns hold | +19.7 ns, +0.087 ns | sign-off `slack` |
| line cycles (bench) | at most 64 | 32 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | 44 | bench run `workload` |
| labeler rate | one line per 128 cycles | 128.0 cycles a line at worst over the model's search of periodic lines, no run dropped | same RTL | bench runs `comb`, `triples`; `make walk-match` |
| cells | ceiling 74,000 (planned about 37,000) | 45,422 synthesized | 45,422 and 455 spare cells | sign-off `size`; place stage |
| spare cells | about 1% of the cells | none | 455 cells (3,679 um2) in 35 groups over every logic part | floorplan check |
| die area | at most 3,782,000 um2 | 3,781,973 um2 | 3,781,973 um2 | sign-off `goals` |
| density at placement | 60% in every part (plan) | pocket 68.3%, north edge channel 62.9%, channel 2 60.1% | 68.6%, 63.1%, 60.4% | floorplan check (fails) |
| static IR drop | 2% per rail | 0.32% | 0.32% | sign-off `ir` |
| routing, DRC, LVS | signals met1 to met4, supply met5 | 0 DRC, LVS clean | 0 DRC, LVS clean | sign-off |
| slew, antennas | 0.75 ns, none broken | none over | none over | sign-off `electrical`, `antenna` |
| clock slew at registers | 150 ps at typical | 97 ps | 108 ps | sign-off `clocks` |
| crossings | every crossing through its scheme | as listed | as listed, capture too | sign-off `crossings` |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass; 100% and 99.4%; 27 and 20 | same RTL | sign-off `bench`, `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | proved | sign-off `equiv`, `rtl`; `make equiv` |
| power | | 143.1 mW | 143.1 mW | sign-off `power` |
| delay correlation | within 5% of extracted | 0 of 500 over (worst +4.7%) | 2 over (worst +5.8%) | correlation |
| slack prediction | within 0.3 ns of sign-off | 12 and 24 of 500 over, after the tree and global routing | 18 and 3 over | correlation (fails) |
| global routing | no overflow before detailed routing | 0 | 0 | routing stage |
| hand-off views | each matches the layout | pass | pass | `make check-handoff` |

## What is closed and what is open

Closed: the specification and plan in `doc/`, with the outcome wherever two
requests meet; a reference model checked against a flood fill and, read by
read, against the RTL; the RTL, frozen since release 1.3; a testbench whose
runs pass with coverage and mutants over their bars; constraints for the
functional, shift and capture modes, all three loaded by every stage that
repairs (at the slow corner in placement's repair, at both corners from
the clock tree on), with the test procedure for scan in the integration
notes; synthesis; the floorplan on the 45% outline; the power grid, scan,
placement, spare cells for metal-only changes, the clock tree, routing, a
scripted ECO stage and GDS; unit R and C fitted to sign-off's extraction;
every check of the sign-off command on the layout of 0ca9750, and on
release 1.3 before the capture mode was added; the hand-off views with
their own checks; and the integration notes (`doc/integration.rst`), which
describe release 1.3 and its hand-off views.

Open:

- Correlation (`signoff/pending`). Slack after the tree and after global
  routing is over 0.3 ns from sign-off at 18 and 3 of the 500 worst
  endpoints on the layout of 0ca9750, and 12 and 24 on release 1.3. The
  best pair of all attempts is release 1.1, with 11 and 10. The delay
  limit is missed on 0ca9750 at two paths. The global-route estimate's
  capacitance error is +23% on the shortest nets and -7% on average on
  nets over 0.1 pF, but from -22% to +33% on single long nets, which a
  unit value per layer cannot take out (runs/, Noise cures on the routed
  layout; Capture mode and spare cells).
- Density (`signoff/pending`, design review C3 and C4). The pocket, the
  north edge channel and channel 2 are over the plan's 60% at global
  placement, because the placer raises its target to what the cells need.
- 16 of the 70 spare flops share a gated leaf of the clock tree, since no
  ungated flop lies within 20 um of them (design review T3).
- A header token that finds all 128 run-queue entries full is lost without
  a count, and its ping merges with the one before (interface
  specification, Requests that meet). The spare cells are sized for that
  change as a sticky bit and a mark, about 6 flops and 14 gates. A 16-bit
  counter like the other errors' would need about 48 flops and new
  placement (design review T1).
- Crosstalk is analysed neither by the flow nor by sign-off, and each
  layout rests on one placer seed.
- The labeler's bound of 128 cycles a line rests on a search of periodic
  lines and on bench runs, not on a proof.
- Size: 45,422 cells against the planned 37,000, mostly the labeler's alias
  table.
- Slack through the SRAMs, their power, the IR drop and the hand-off
  Liberty models rest on the macros' typical-only timing views and are
  estimates.
- Two of the three surviving mutants are argued rather than proved (runs/,
  Mutants).

## Using it

The project needs the `signoff` command, which is the sign-off and the only
judge of it, and the team's synthesis, layout, simulation and equivalence
tools, named in `tools/README.rst`. `make ci` is the test command, and
`.ci/run` installs what it needs and runs it. `make signoff` builds every
stage from the RTL into `build/wcd` and runs the sign-off and every own
check, and `make handoff` writes the hand-off views.
