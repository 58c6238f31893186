Runs
====

Every run below used the full RTL at 12.82 ns, the slow corner (ss, 1.60 V,
100 C) with 5% derates and 0.38 ns of setup uncertainty, scan flops and the
instantiated clock gates. Slack at placement is the placer's estimate with
ideal clocks. The global route trial routes the placed design once, only for
its congestion and wire figures, and the saved database stays unrouted.
Hold and DRC counts need the clock tree and detailed routing (n/a before). Figures that rest on the SRAM macros rest on their
typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
   * - synthesis of the whole RTL
     -
     - synthesis
     -
     -
     - n/a
     - n/a
     - n/a
     - 713,387 after the scan swap
   * - outline of the plan
     - 2,360 x 1,475
     - floorplan (58.7% utilization, refused by the placer)
     -
     -
     - n/a
     - n/a
     - n/a
     - 713,387
   * - 45.8%
     - 2,480 x 1,550
     - placement, route trial
     - -0.181 (trial -1.241)
     - -0.888 (trial -27.7)
     - n/a
     - about 23,900
     - n/a
     - about 839,000
   * - 41.9%
     - 2,525 x 1,578
     - placement, route trial
     - -1.351 (trial -1.886)
     - -35.8 (trial -108.8)
     - n/a
     - not read
     - n/a
     - about 839,000
   * - 43.9%
     - 2,500 x 1,563
     - placement, route trial
     - +0.010 (trial -0.780)
     - 0.000 (trial -17.06)
     - n/a
     - 12,889
     - n/a
     - 839,269
   * - 43.9%, clock tree and global route
     - 2,500 x 1,563
     - global route fails (7.2% of the die over)
     - +1.001 after the tree
     - 0.000
     - +0.099 after the tree
     - over
     - n/a
     -
   * - 21.3%, first full pass
     - 3,000 x 1,875
     - GDS and full sign-off
     - +0.934 (sign-off)
     - 0.000
     - +0.034 (fast corner)
     - 0
     - 0
     - 865,090
   * - 45.1%, 42-bit run entries, no layer adjustment
     - 2,431 x 1,519
     - global route one gcell edge over
     - +0.571 after the tree
     - 0.000
     - +0.100 after the tree
     - 3 tracks
     - n/a
     - 781,051 after the tree
   * - 42.0%, the flow's outline
     - 2,464 x 1,540
     - global route, setup under the floor after repair
     - -1.033 on global routes
     - -3.756
     - +0.052
     - 0 after a full route
     - n/a
     - 771,570 after the tree
   * - 40.1%
     - 2,488 x 1,555
     - ECO (one slew miss left)
     - +0.254 (ECO, extracted)
     - 0.000
     - +0.034
     - 0
     - 0
     - 785,561
   * - 36.1%, routed layout
     - 2,544 x 1,590
     - GDS and full sign-off
     - +0.413 (sign-off)
     - 0.000
     - +0.033 (fast corner)
     - 0
     - 0
     - 754,367
   * - 36.1%, refitted placement estimate
     - 2,544 x 1,590
     - sign-off stopped after LVS (1,260 pins over the slew limit)
     - +0.733 (sign-off)
     - 0.000
     - +0.038 (fast corner)
     - 0
     - not run
     -
   * - 45.1%, refitted placement estimate
     - 2,431 x 1,519
     - global route 17 gcell edges over
     - +0.756 after the tree
     - 0.000
     - +0.100 after the tree
     - over
     - n/a
     -
   * - 42.0%, refitted placement estimate, own ECO rounds
     - 2,464 x 1,540
     - ECO diverged (one slew miss left)
     - -0.394 (ECO, extracted)
     -
     - +0.067
     - 0
     - 0
     -
   * - 42.0%, placement estimate fitted on it
     - 2,464 x 1,540
     - global route 212 gcells over
     -
     -
     -
     - over
     - n/a
     -
   * - 42.0%, routed layout
     - 2,464 x 1,540
     - GDS and full sign-off
     - +0.110 (sign-off)
     - 0.000
     - +0.045 (fast corner)
     - 0
     - 0
     - 765,634
   * - 45.0%, 55 um edge channels
     - 2,432 x 1,520
     - global route 616 gcell edges over
     - +0.891 after the tree (placed wires)
     - 0.000
     - +0.100 after the tree
     - 626 tracks
     - n/a
     - 804,652 after the tree
   * - 45.0%, queue and labeler fenced
     - 2,432 x 1,520
     - route trial 27,503 gcell edges over
     - -10.289 (trial)
     -
     - n/a
     - over
     - n/a
     -
   * - 45.0%, 40 um edge channels
     - 2,432 x 1,520
     - detailed route
     - +0.445 on global routes
     - 0.000
     - +0.051
     - 0
     - 0
     -
   * - 45.0%, 40 um edge channels, tree stage on a trial route
     - 2,432 x 1,520
     - GDS and full sign-off
     - +0.250 (sign-off)
     - 0.000
     - +0.064 (fast corner)
     - 0
     - 0
     - 791,294
   * - 45.0%, the 45% flow with the trial route as routed and slew aims of 75%
     - 2,432 x 1,520
     - slack and electrical sign-off
     - +0.392 (sign-off)
     - 0.000
     - +0.065 (fast corner)
     - 0
     - 0
     -
   * - the same, units fitted on the 45% layout
     - 2,432 x 1,520
     - clock tree (stopped, 139 pins over a limit)
     - -0.567 (tree stage)
     - -4.103
     - n/a
     - congested trial
     - n/a
     -
   * - labeler change, the flow above
     - 2,432 x 1,520
     - clock tree (stopped, 60 pins over a limit)
     - -0.092 (tree stage)
     -
     - n/a
     - 8 edges at a full route
     - n/a
     -
   * - labeler change, chains inside 77 um squares
     - 2,432 x 1,520
     - detailed routing (diverged, stopped)
     - +0.641 (tree stage)
     -
     - n/a
     - 247
     - 82,941
     -
   * - labeler change, tree stage on hold, edges left to the detailed router, ECO at the limit
     - 2,432 x 1,520
     - slack and electrical sign-off
     - -0.139 (sign-off)
     - -0.290
     - +0.106 (fast corner)
     - 6 places
     - 0
     -
   * - labeler change, SDCs read after the parasitics, scan enable tree repaired in the ECO
     - 2,432 x 1,520
     - slack and electrical sign-off
     - +0.332 (sign-off)
     - 0.000
     - +0.052 (fast corner)
     - 6 places
     - 0
     -
   * - the same, units fitted on it
     - 2,432 x 1,520
     - slack and electrical sign-off (one pin at 0.751 ns of slew)
     - +0.786 (sign-off)
     - 0.000
     - +0.069 (fast corner)
     - 180 places
     - 0
     -
   * - the same, ECO at 95% of the slew limit and zero setup margin
     - 2,432 x 1,520
     - GDS and full sign-off (FAIL on the reset crossing)
     - +0.787 (sign-off)
     - 0.000
     - +0.069 (fast corner)
     - 180 places
     - 0
     - 797,506
   * - the same, reset bypass as a mux2 cell, setup left to the ECO
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.077 (sign-off)
     - 0.000
     - +0.098 (fast corner)
     - 246 places
     - 0
     - 798,670
   * - the middle row's edge strips kept for wires, repair of failing paths
       only after the tree
     - 2,432 x 1,520
     - detailed routing
     - -0.750 after the tree, +0.310 on global routes
     - -2.848, 0.000
     - +0.079 (fast corner, global routes)
     - 1 place
     - 0
     - 810,962
   * - the same, unit R and C fitted to the maximum rules
     - 2,432 x 1,520
     - global route (under the routing stage's floor)
     - -0.429 after the tree, -0.807 on global routes
     - -2.473, -5.142
     - +0.068 (fast corner, global routes)
     - 0 places
     - n/a
     - 825,407
   * - the same, full repair after the tree where a miss is left (commit
       f9d197d; built again from empty at d5eb33b)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +1.066 (sign-off)
     - 0.000
     - +0.093 (fast corner)
     - 0 places
     - 0
     - 807,827
   * - unit R and C fitted to sign-off's parasitics, pin-edge rule, south
       mouths and spreading rounds (c7e0688)
     - 2,432 x 1,520
     - GDS, sign-off slack and electrical (FAIL, 4 pins over the slew limit)
     - +0.576 (sign-off)
     - 0.000
     - +0.083 (fast corner)
     - 0 places, after three spreading rounds
     - 0
     - 830,314
   * - synthesis at its higher effort, hold repaired again after the tree
       (not kept)
     - 2,432 x 1,520
     - global routing (stopped, 118 places over)
     - +0.252 (after the tree, trial routes)
     - 0.000
     - +0.103 (fast corner)
     - 118 places, after three spreading rounds
     - n/a
     - 803,218 after the tree
   * - extraction engine as sign-off's, synthesis wire model, unit R and C
       refitted once, RGN3 corner kept free, synthesis at high effort
       (7183d09)
     - 2,432 x 1,520
     - GDS, sign-off slack and electrical (pass)
     - +0.407 (sign-off)
     - 0.000
     - +0.096 (fast corner)
     - 0 places
     - 0 (router)
     - not read
   * - the same, refitted again on that layout (ff61d72, release 1.2)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.455 (sign-off)
     - 0.000
     - +0.082 (fast corner)
     - 0 places
     - 0
     - 794,830
   * - the same, the repair's noise cures turned off in the ECO stage
       (ee2adb3, release 1.3)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.463 (sign-off)
     - 0.000
     - +0.082 (fast corner)
     - 0 places
     - 0
     - 794,112
   * - capture mode loaded by every repairing stage (efea032)
     - 2,432 x 1,520
     - ECO stage (every stage as release 1.3)
     - +0.442 (ECO stage)
     - 0.000
     - +0.069 (fast corner, ECO stage)
     - 0 places
     - 0
     - not read
   * - spare cells, spare flops as sinks of the tree (c804fe5)
     - 2,432 x 1,520
     - ECO stage
     - +0.365 (ECO stage)
     - 0.000
     - +0.087 (fast corner, ECO stage)
     - 0 places
     - 0
     - not read
   * - spare flops on the nearest ungated leaf (ab5cb0e)
     - 2,432 x 1,520
     - GDS and full sign-off (FAIL on clock slew, 167.6 ps)
     - +0.564 (sign-off)
     - 0.000
     - +0.101 (fast corner)
     - 0 places
     - 0
     - 788,351
   * - spare flops on an ungated leaf within 20 um, else the nearest
       (1b1773e)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.489 (sign-off)
     - 0.000
     - +0.101 (fast corner)
     - 0 places
     - 0
     - 788,504
   * - repair at placement in every mode, spares clear of the kept lanes
       (0ca9750)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.412 (sign-off)
     - 0.000
     - +0.087 (fast corner)
     - 0 places
     - 0
     - 788,708
   * - HEADER_LOST on release 1.4's database, four and six times the
       spacing on the long wires (4fa7e64)
     - 2,432 x 1,520
     - GDS and full sign-off (FAIL on slew, 0.837 ns)
     - +0.411 (sign-off)
     - 0.000
     - +0.088 (fast corner)
     - 0 places
     - 0
     - 788,708
   * - the same with six and ten times the spacing (971198a)
     - 2,432 x 1,520
     - GDS and sign-off's electrical check (FAIL on slew, 0.946 ns)
     - not read
     - not read
     - not read
     - 0 places
     - 0
     - 788,708
   * - spare groups by the reach of a ``buf_6``, 42 groups (trial, not
       committed)
     - 2,432 x 1,520
     - ECO stage; the change stage found no repeater chain into channel 2
     - +0.446 (ECO stage)
     - 0.000
     - +0.099 (fast corner)
     - 0 places
     - 0
     - not read
   * - the same with 56 groups (trial, not committed)
     - 2,432 x 1,520
     - ECO stage; the change stage read 0.918 ns on the token decode and
       1.835 ns on the ``pclk`` copy's wire
     - +0.495 (ECO stage)
     - 0.000
     - not read
     - 0 places
     - 0
     - not read
   * - 64 groups, release 1.5 (7d09f36)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.442 (sign-off)
     - 0.000
     - +0.097 (fast corner)
     - 0 places
     - 0
     - 794,727
   * - HEADER_LOST on release 1.5, release 1.6 (7d09f36)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.442 (sign-off)
     - 0.000
     - +0.043 (fast corner)
     - 0 places
     - 0
     - 794,727
   * - clock trunks at twice the spacing on release 1.5's placement
       (996b30b, not kept)
     - 2,432 x 1,520
     - ECO stage, sign-off slack, electrical and clocks; delay correlation
       missed at 2 of 500 paths
     - +0.446 (sign-off)
     - 0.000
     - +0.072 (fast corner)
     - 0 places
     - not read
     - not read
   * - 128 tap groups, with and without the trunk rule (c995bec)
     - 2,432 x 1,520
     - ECO stage, sign-off slack, electrical and clocks; with the rule the
       delay correlation missed at 1 path, without it none
     - +0.527 with, +0.377 without (sign-off)
     - 0.000
     - +0.101 with, +0.058 without
     - 0 places
     - not read
     - not read
   * - tap groups, default clock rules, release 1.7 (a50d811)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.377 (sign-off)
     - 0.000
     - +0.058 (fast corner)
     - 0 places
     - 0
     - 806,536
   * - HEADER_LOST on release 1.7, release 1.8 (a50d811)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.377 (sign-off)
     - 0.000
     - +0.044 (fast corner)
     - 0 places
     - 0
     - 806,536
   * - designed clock distribution, taps balanced on the estimate and the
       trial route (release 1.7's placement)
     - 2,432 x 1,520
     - ECO stage, sign-off slack and clocks (distribution nets unannotated)
     - +0.288 (sign-off)
     - 0.000
     - +0.086
     - 0 places
     - not read
     - not read
   * - designed distribution, taps balanced again on the extracted wires
     - 2,432 x 1,520
     - ECO stage, sign-off slack and clocks (distribution nets unannotated)
     - +0.343 (sign-off)
     - 0.000
     - +0.026
     - 0 places
     - not read
     - not read
   * - designed distribution, every clock gate balanced alone (42b9adc)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS); delay correlation missed at
       1 of 500 paths
     - +0.454 (sign-off)
     - 0.000
     - +0.052 (fast corner)
     - 0 places
     - 0
     - 815,344
   * - HEADER_LOST on the designed-tree layout (42b9adc)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS)
     - +0.454 (sign-off)
     - 0.000
     - +0.049 (fast corner)
     - 0 places
     - 0
     - 815,344
   * - run queue of 144 entries, target density 0.55
     - 2,432 x 1,520
     - placement refused (cells at 56.8% of the free area)
     -
     -
     - n/a
     - n/a
     - n/a
     - 660,226 at the floorplan
   * - 144 entries, target density 0.58 (four threads)
     - 2,432 x 1,520
     - global routing, stopped
     - not read
     - not read
     - not read
     - 31 gcell edges (16 before spreading), channel 2 at two corners
     - n/a
     - 751,934 at placement
   * - 144 entries, 0.58, wider spreading, routability-driven placement or
       soft lanes at the corners
     - 2,432 x 1,520
     - global routing, stopped
     - not read
     - not read
     - not read
     - 90, 31 and 2 gcell edges
     - n/a
     - not read
   * - 144 entries, target density 0.62 (three threads)
     - 2,432 x 1,520
     - ECO stage, stopped (4 pins over the slew limit)
     - +0.078
     - 0.000
     - +0.025 (fast corner)
     - 0 places
     - 0
     - not read
   * - 136 entries, 0.58, 150 spare tap groups, earlier ECO stage
     - 2,432 x 1,520
     - ECO stage, stopped (2 pins over the slew limit; taps 3.717 to
       4.158 ns)
     - +0.402
     - 0.000
     - +0.044 (fast corner)
     - 0 places
     - 0
     - not read
   * - release 1.9: 136 entries, taps balanced less their pads, port
       buffers sized (b86cc9d)
     - 2,432 x 1,520
     - GDS and full sign-off (SIGNOFF PASS); delay correlation missed at
       3 of 500 paths
     - +0.533 (sign-off)
     - 0.000
     - +0.028 (fast corner)
     - 0 places
     - 0
     - 839,255
   * - header tokens beside a ring of 132, one token a take (8aaf523)
     - 2,432 x 1,520
     - global routing, stopped (units turned round by placement)
     - not read
     - not read
     - not read
     - 113 gcell edges
     - n/a
     - 648,626 at the floorplan
   * - every due token taken at once, leave buffer in the labeler
       (deafb01)
     - 2,432 x 1,520
     - clock tree, stopped (6,034 hold buffers, hold -1.16 ns)
     - -0.550 (after the tree)
     - -1.065
     - -0.182 (fast corner)
     - n/a
     - n/a
     - 664,000 at the floorplan (46.88%)
   * - taken tokens in their places (531cf66)
     - 2,432 x 1,520
     - clock tree, stopped (hold -0.18 ns at 11 ends)
     - -0.550 (after the tree)
     - not read
     - -0.182 (fast corner)
     - n/a
     - n/a
     - 651,950 at the floorplan (45.96%)
   * - units anchored before the spreading pass (287ae95, 4afd10a)
     - 2,432 x 1,520
     - clock tree, stopped (4,882 hold buffers, hold -0.65 ns)
     - -6.243 (after the tree)
     - -32.899
     - -0.648 (fast corner)
     - n/a
     - n/a
     - 651,950 at the floorplan
   * - each clock gate's flops chained together, hold repaired in rounds
       (7903f03, 4e0c565)
     - 2,432 x 1,520
     - global routing, stopped
     - +0.695 (after the tree)
     - 0.000
     - +0.086 (fast corner)
     - 342 to 378 gcell edges
     - n/a
     - 651,950 at the floorplan
   * - ring entries placed as clusters (13d9ec8)
     - 2,432 x 1,520
     - global routing, stopped
     - -0.828 (after the tree)
     - -11.403
     - +0.117 (fast corner)
     - 5,043 gcell edges
     - n/a
     - 651,950 at the floorplan
   * - run queue held to the pocket by a region (35c951b to a722c24)
     - 2,432 x 1,520
     - placement, stopped (a place 160 um from a spare ``buf_6``)
     - -0.315
     - -2.596
     - n/a
     - n/a
     - n/a
     - 651,950 at the floorplan
   * - the run queue anchored too (796ad87)
     - 2,432 x 1,520
     - global routing, stopped
     - +0.566 (after the tree)
     - 0.000
     - +0.100 (fast corner)
     - 8 gcell edges
     - n/a
     - 651,950 at the floorplan
   * - soft blockage at RGN3's east end in the south edge channel, on
       4e53de4
     - 2,432 x 1,520
     - global routing, stopped
     - not read
     - not read
     - +0.103 (after the tree)
     - 526 gcell edges
     - n/a
     - 651,950 at the floorplan
   * - six draws of the spreading pass, APB in the western south gap, on
       4e53de4
     - 2,432 x 1,520
     - detailed routing
     - +0.289 (global routes)
     - 0.000
     - +0.525 (slow corner)
     - 0
     - 0
     - 651,950 at the floorplan
   * - the same flow on the token places of 818e39c
     - 2,432 x 1,520
     - global routing, stopped
     - -3.654 (after the tree)
     - -33.028
     - +0.099 (after the tree)
     - 107 gcell edges
     - n/a
     - 46.20% at the floorplan
   * - record slices anchored, on 818e39c
     - 2,432 x 1,520
     - global routing, stopped
     - -1.824 (after the tree)
     - -19.545
     - +0.103 (after the tree)
     - 1 gcell edge
     - n/a
     - 46.20% at the floorplan
   * - record slices anchored, on 6e6ae94, six draws
     - 2,432 x 1,520
     - global routing, stopped (ring spread, 87,061 um of gated clock)
     - -0.929 (after the tree)
     - -3.260
     - +0.042 (after the tree)
     - 7,121 gcell edges
     - n/a
     - 46.50% at the floorplan
   * - twelve draws, APB in the western south gap, on 6e6ae94
     - 2,432 x 1,520
     - global routing, stopped
     - -0.022 (after the tree)
     - -0.022
     - +0.104 (after the tree)
     - 8 gcell edges
     - n/a
     - 46.50% at the floorplan
   * - twelve draws, APB in the eastern south gap, on 6e6ae94 (2349a48,
       release 1.11)
     - 2,432 x 1,520
     - sign-off
     - +0.464
     - 0.000
     - +0.060
     - 0
     - 0
     - 659,561 at the floorplan (46.50%)

Releases
--------

Each release is a layout that passed the sign-off command in a run of
``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` from an empty build
folder, at the commit given (with three threads from release 1.9 on). None was signed off in full, because the
slack prediction of the correlation and the density rule at placement stood
in ``signoff/pending`` each time, so ``signoff run --release`` was never
run. Slack is sign-off's, setup at ss in functional mode and hold at ff.
The correlation columns count the 500 worst endpoints whose slack after the
clock tree and after global routing is over 0.3 ns from sign-off's.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What changed
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
     - Over 0.3 ns (tree, global route)
     - Densest part at global placement
     - Record
   * - 1.0
     - 510a016 (run at 8555d6d)
     - first layout on the 45% outline, RTL before the labeler change
     - +0.250
     - +0.064
     - 791,294
     - 118, 130
     - pocket 66.4%
     - The 45% outline
   * - 1.1
     - d5eb33b
     - the labeler's early read, the reset bypass as a cell, unit R and C
       fitted to the maximum rules, full repair after the tree where a
       miss is left
     - +1.066
     - +0.093
     - 807,827
     - 11, 10
     - pocket 65.8%
     - Correlation at its causes
   * - 1.2
     - ff61d72
     - extraction that reads as sign-off's, a synthesis wire model,
       synthesis at high effort, two refits, the RGN3 corner kept free
     - +0.455
     - +0.082
     - 794,830
     - 42, 57
     - pocket 68.3%
     - Extraction, synthesis model and routing margin
   * - 1.3
     - ee2adb3
     - the repair's noise cures turned off in the ECO stage
     - +0.463
     - +0.082
     - 794,112
     - 12, 24
     - pocket 68.3%
     - Noise cures on the routed layout
   * - 1.4
     - 0ca9750 (run again at 4fa7e64, same DEF)
     - the capture mode timed in every repairing stage, 35 groups of spare
       cells; the correlation's delay limit missed at 2 of 500 paths
       (+5.8%), where release 1.3 held it
     - +0.412
     - +0.087
     - 788,708
     - 18, 3
     - pocket 68.6%
     - Capture mode and spare cells; Correlation delay misses traced to
       their nets
   * - 1.5
     - 7d09f36
     - 64 groups of spare cells sited by the reach of a ``buf_6`` along
       the channels, with groups of their own for the register file, the
       crossing unit and the edge interfaces; the correlation's delay
       limit held at every path (+3.97%)
     - +0.442
     - +0.097
     - 794,727
     - 22, 15
     - pocket 69.0%
     - Spare cells by reach
   * - 1.6
     - 7d09f36
     - HEADER_LOST on release 1.5 in the metal layers alone (35 spare
       cells, 259 nets rerouted)
     - +0.442
     - +0.043
     - 794,727
     - not run (release 1.5's placement and routes but for the change)
     - pocket 69.0%
     - Spare cells by reach
   * - 1.7
     - a50d811
     - 128 repeater-only spare groups that bring every place within 100 um
       of a spare ``buf_6``, spares kept out of the lanes and hung within
       100 um of their clock leaves; clock nets on default rules after a
       trunk rule that was not kept; delay limit held (+4.98%)
     - +0.377
     - +0.058
     - 806,536
     - 20, 6
     - pocket 69.1%
     - Clock trunks and spare taps
   * - 1.8
     - a50d811
     - HEADER_LOST on release 1.7 (34 spare cells, 298 nets rerouted), the
       change's nets held to 0.88 of the slew limit (0.645 ns at sign-off)
     - +0.377
     - +0.044
     - 806,536
     - not run (release 1.7's placement and routes but for the change)
     - pocket 69.1%
     - Clock trunks and spare taps
   * - 1.9
     - b86cc9d (make signoff NUM_CORES=3)
     - the run queue of 136 entries, which holds a whole line of runs at
       the legal line rate; placement at a target of 0.58 and 150 tap
       groups; the designed clock distribution, with the ECO stage's taps
       balanced less their pads and port buffers sized for slew; delay
       limit missed at 3 paths (-6.32%)
     - +0.533
     - +0.028
     - 839,255
     - 25, 29
     - pocket 72.3%
     - Run queue at the legal line rate
   * - 1.10
     - 64bb3c8 (change stage), 42ccf43 (its sign-off)
     - HEADER_LOST on release 1.9 (78 spare cells, 489 nets rerouted), its
       nets found by function and the ``STATUS`` read decoded from the
       ports
     - +0.532
     - +0.028
     - 839,255
     - not run (release 1.9's placement and routes but for the change)
     - pocket 72.3%
     - Run queue at the legal line rate
   * - 1.11
     - 2349a48 (make signoff NUM_CORES=3), fc3bebf (its second sign-off
       run)
     - header tokens in four token places that hold groups, so that no run
       and, at legal input, no header is lost; the record slices anchored,
       twelve draws of the spreading pass kept by the least gated clock
       span; delay limit missed at 5 paths (-7.60%), two clock bounds of
       the plan missed
     - +0.464
     - +0.060
     - 840,079
     - 15, 22
     - pocket 69.5%
     - Token groups and the layout of release 1.11

The layout of commit 1b1773e, the first with the capture mode and the
spare cells, passed the sign-off command too, but missed the correlation's
delay limit at two other paths (run record Capture mode and spare cells).
Release 1.4 was named on 0ca9750 after the trace of those misses found no
flow change that holds them.

The metal-only change HEADER_LOST on release 1.4 (run record HEADER_LOST
as a metal-only change) is not a release. Its layout passed every check of
its sign-off configuration but ``electrical``, which read 0.837 ns of slew,
against 0.75 ns, on three of its new wires. Release 1.6 is the same change
on release 1.5, whose spares are sited by the reach of their repeaters
(``make change``, run record Spare cells by reach). It keeps every cell,
place, pin and the clock tree of release 1.5 and passes every check of
its sign-off configuration. Release 1.8 is the same change on release 1.7, with the
change stage's slew share taken from sign-off's readings of release 1.6.
Release 1.7 has less slack than release 1.5 (+0.377 against +0.442 ns of
setup), so release 1.5 stays the base with the most slack.

The designed clock distribution (run record Clock distribution from the
floorplan) was signed off on release 1.7's placement at 42b9adc, with the
HEADER_LOST change on it: SIGNOFF PASS for both, every bound of the plan
met, ``clk`` at 3.63 ns of mean latency against 5.83 ns and setup
+0.454 ns. It loses the delay correlation that release 1.7 holds, at one
path of 500 (+6.40%), so it is not named a release, and release 1.7 stays.

Records
-------

The runs that decided something have a record of their own in this folder:
First synthesis (the count by unit and the choice of ``LANES``), First
placement (outline, density by region and congestion) and First full pass
(routing, GDS and the whole sign-off), RC fit and correlation, Outline
and routing (the narrowed run queue, the floorplan and routing changes, the
search for the smallest core that routes and the sign-off of the 36.1%
layout), and Routed layout on the flow's outline (the refitted placement
estimate, the repair on the routed layout, the sign-off findings and the
sign-off of the 42% layout), The 45% outline (the overflow of the 45%
outline, the fence that was dropped, the edge channels that route it and the
clock-tree stage on a trial route), Mutants (the three mutants that
survive the bench, one proved equal to the RTL and two argued), Density at
the 45% outline (two more attempts on the density rule), Correlation
and the labeler change at 45% (the ECO's share of the slack offset, the fit
that was not applied, the early read and the layout of that RTL), Port
budgets, the scan enable tree and the fit at 45% (the two sign-off misses
of that layout, the fit on it and the rebuild, and its sign-off),
Correlation at its causes (the overflow beside SL0 and the strips that
remove it, the global router's room between tracks, clock nets routed
first, the fit to the maximum rules and to sign-off's own parasitics, the
delay check's transitions, the repair after the tree, and the sign-off of
release 1.1), Outliers after the clock tree (the u_cdc and SRAM address
endpoints against sign-off, the clock trunks' resistance, two tries that
were not kept, and the check on the clock-tree stage's own estimate),
Cell area at the 45% outline (where the area of release 1.1 comes from,
why the pocket follows the placer's target, and the settings tried for
area), Extraction, synthesis model and routing margin (the extraction
engine that reads as sign-off, the synthesis wire model, the refits, the
RGN3 corner, and the sign-off of release 1.2), Noise cures on the
routed layout (the buffers that the ECO stage put on SRAM write nets, the
endpoints that remain, two placement settings for density, and the
sign-off of release 1.3), Capture mode and spare cells (the capture
procedure and its worst paths, the spare groups and three ways of clocking
their flops, and the sign-off of 1b1773e and 0ca9750), Correlation delay
misses traced to their nets (the four paths over the delay limit on those
two layouts, segment by segment), HEADER_LOST as a metal-only change
(the patch, the spare cells and nets, the timing before and after, and the
slew that the spares cannot hold), Spare cells by reach (why the change
stage read the slew low, the repeaters' reach, the siting of the groups,
and the sign-off of releases 1.5 and 1.6), and Clock trunks and spare taps
(the trunk rule measured on two placements and not kept, the tap groups
and the floorplan check's spare items, and the sign-off of releases 1.7
and 1.8), and Clock distribution from the floorplan (why release 1.7's
tree came late, the designed distribution and the three designs tried,
the clock bounds, clock power and the seventh slack prediction attempt,
and the sign-off of the designed-tree layout and its change), and Run queue
at the legal line rate (the runs dropped at the legal rate and their cause,
the mend and its tests, the ring of 144 laid out and the ring of 136, two
ECO-stage fixes, HEADER_LOST carried to the new layout, and the sign-off of
releases 1.9 and 1.10), Header tokens at the line rate (the runs that
a header between two lines dropped, the token queue and its three forms,
the review and the tests, and the layouts of the mend, none of which
reached detailed routing), and Token groups and the layout of release 1.11
(the headers that four token places lost, the groups and their review, the
draws of the spreading pass, the record slices' anchors and the APB pins,
and the sign-off of release 1.11).
