# Bantayan-WCD

The water-column target and plume detector of a multibeam survey sonar SoC.
It takes range lines of 256 beams from the beamformer, zeroes the samples
beyond the bottom's minimum slant range and below the line's sidelobe level,
flags targets with an 8-lane cell-averaging CFAR across beams, labels the
flagged cells of each ping into 8-connected regions and sends one record per
region at the end of the ping. It is one flat level, `wcd`, on sky130A with
the sky130_fd_sc_hd cells and nine SRAM macros, at 78 MHz, and it is the
first block through the team's sky130 flow.

![routed layout](runs/layout_45_r14.png)

The picture is the routed layout of release 1.4 on the specification's 45%
outline, a core of 2,432 x 1,520 um and a die of 3,781,973 um2, with the
capture mode timed in every repairing stage and 35 groups of spare cells
(`runs/layout_45_r14_spares.png`). `runs/layout_45_header_lost.png` marks
the cells and wires of the first metal-only change on it, HEADER_LOST.

## Targets and results

Release 1.4 is the layout of commit 0ca9750, which the present commits
build unchanged. Its figures come from `make signoff NUM_CORES=4
SIGNOFF_ARGS=--record` at commit 4fa7e64 from an empty build folder, which
rebuilt that layout to the same DEF and ended in SIGNOFF PASS for it (29
checks passed, five not applicable), as the same run at 0ca9750 had. The
same run then built the metal-only change HEADER_LOST on release 1.4's
database and signed it off with its own configuration
(`signoff/wcd_eco.toml`), which ended in SIGNOFF FAIL: 29 checks passed
and `electrical` failed, which `signoff/pending` now lists.
`runs/signoff.csv` holds both runs. Later commits add the change's picture
script, mend a CI step and change documents, records, pictures,
`runs/signoff.csv` and `signoff/pending`; none changes an input of a
stage or of sign-off's checks.

The change is not released, so there is no release 1.5. Sign-off reads
up to 0.837 ns of slew, against the 0.75 ns limit, on three of its new
wires, which cross the gaps between spare groups to the crossing unit, and
spare cells and wiring alone could not mend it (runs/, HEADER_LOST as a
metal-only change). Release 1.4 misses the correlation's delay limit at 2
of 500 paths, where release 1.3 met it, and both miss the correlation's
slack prediction and the density rule at placement, which stand in
`signoff/pending`, so no release meets every target of the specification.
`runs/index.rst` lists every release.

| Target | Specification | Release 1.4 (0ca9750) | HEADER_LOST change (not released) | Run |
| --- | --- | --- | --- | --- |
| core clock, setup | 12.82 ns at ss, 1.60 V, 100 C | +0.412 ns | +0.411 ns | sign-off `slack` |
| hold | at ff, 50 ps uncertainty | +0.087 ns | +0.088 ns | sign-off `slack` |
| shift mode | 50 ns | +19.9 ns setup, +0.087 ns hold | +19.9 ns, +0.088 ns | sign-off `slack` |
| capture mode | 50 ns, `clk` then `pclk` 25 ns later | +19.7 ns setup, +0.087 ns hold | +19.6 ns, +0.088 ns | sign-off `slack` |
| line cycles (bench) | at most 64 | 32 | 32 | bench run `workload` |
| mask latency (bench) | at most 48 cycles | 44 | 44 | bench run `workload` |
| labeler rate | one line per 128 cycles | 128.0 cycles a line at worst over the model's search of periodic lines | same labeler | bench runs `comb`, `triples`; `make walk-match` |
| cells | ceiling 74,000 (planned about 37,000) | 45,422 synthesized, and 455 spare cells | 31 spare cells used, none added, moved or resized | sign-off `size`, `frozen` |
| die area | at most 3,782,000 um2 | 3,781,973 um2 | same | sign-off `goals` |
| density at placement | 60% in every part (plan) | pocket 68.6%, north edge channel 63.1%, channel 2 60.4% | same placement | floorplan check (fails) |
| static IR drop | 2% per rail | 0.32% | 0.32% | sign-off `ir` |
| routing, DRC, LVS | signals met1 to met4, supply met5 | 0 DRC, LVS clean | 0 DRC, LVS clean, 747 nets rerouted (plan: 900) | sign-off |
| slew, antennas | 0.75 ns, none broken | none over | 6 pins over, worst 0.837 ns; no antenna broken | sign-off `electrical`, `antenna` |
| clock slew at registers | 150 ps at typical | 108 ps | 108 ps | sign-off `clocks` |
| crossings | every crossing through its scheme | as listed, capture too | the new snapshot bit too | sign-off `crossings` |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass; 100% and 99.4%; 27 and 20 | pass, `header_lost` too; 100% and 99.4%; 27 and 20, the same three survivors | sign-off `bench`, `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | proved against the changed RTL | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-change` |
| power | | 143.2 mW | 143.2 mW | sign-off `power` |
| delay correlation | within 5% of extracted | 2 of 500 over (worst +5.8%); release 1.3 0 over (+4.7%) | not run (same placement and routes but for the change) | correlation |
| slack prediction | within 0.3 ns of sign-off | 18 and 3 of 500 over, after the tree and global routing | not run | correlation (fails) |
| global routing | no overflow before detailed routing | 0 | the change's routes: 0 | routing stage, change stage |
| hand-off views | each matches the layout | pass | pass | `make check-handoff` |

## What is closed and what is open

Closed: the specification and plan in `doc/`, with the outcome wherever two
requests meet; a reference model checked against a flood fill and, read by
read, against the RTL; the RTL, frozen since release 1.3, and the change
HEADER_LOST as patches of the RTL, bench and model (`eco/`), with a bench
run that fails on the frozen RTL and passes on the changed one; a testbench
whose runs pass with coverage and mutants over their bars; constraints for
the functional, shift and capture modes; synthesis; the floorplan on the 45%
outline; the power grid, scan, placement, spare cells, the clock tree,
routing, a scripted ECO stage and GDS; a scripted metal-only change stage
that maps a change onto spare cells found by query, with no cell added,
moved or resized; unit R and C fitted to sign-off's extraction; every check
of the sign-off command on release 1.4; the change's sign-off with every
check but one passing; the hand-off views of both layouts with their own
checks; and the integration notes (`doc/integration.rst`).

Open:

- The HEADER_LOST change's slew (`signoff/pending`, design review H8). The
  crossing unit and the register file sit in the south edge channel, whose
  spare groups lie 470 to 540 um from their neighbours, which is as far as
  or farther than a spare inverter drives under the 0.75 ns limit. Wider
  spacing, other layers and every chain of spare repeaters were tried. A
  later crossing into that channel needs a spare group between the gap
  below RGN2 and RGN3 and the south edge channel, which only a new
  placement can give.
- The change's 7 flops are on no scan chain, so its logic is not covered
  by scan. A marked ping's regions and counts are suspect, and bit 27
  rarely survives the overruns that a full queue brings (interface
  specification; design review H4 and H7).
- Correlation (`signoff/pending`). Release 1.4 misses the delay limit at 2
  of 500 paths, which a trace put down to single long nets whose routes the
  estimate prices from 22% light to 33% heavy, and to many short nets read
  a few per cent heavy, neither of which one flow change holds (runs/,
  Correlation delay misses traced to their nets). Slack after the tree and
  after global routing is over 0.3 ns from sign-off at 18 and 3 of the 500
  worst endpoints.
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
