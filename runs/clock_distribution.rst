Clock distribution from the floorplan
=====================================

Up to release 1.7 the clock tree was the tree builder's own result on
three bounds (buffer list, 0.20 ns skew, 0.16 ns slew). Sign-off read
``clk`` at 5.83 ns of mean latency at ss on release 1.7, 1.7 ns more than
on release 1.5 with the same settings. This record traces that growth,
then gives the designed distribution that replaced the builder's top
(plan, Clock tree), the designs tried on the way, the measures that came
with it, and releases 1.9 and 1.10.

Why release 1.7's tree was late
-------------------------------

The two trees were compared on their routed layouts with sign-off's
slow-corner parasitics (release 1.5 from the build of 7d09f36, release
1.7 from a50d811), cell by cell from the port to the latest register and
SRAM clock pin, with the routed wire of each net by layer from the DEF.
The extra time is depth, not wire or slew.

.. list-table::
   :header-rows: 1

   * - Figure, ss, sign-off's parasitics
     - Release 1.5
     - Release 1.7
   * - mean latency at the port registers (sign-off)
     - 4.088 ns
     - 5.835 ns
   * - latency at the tree stage (estimate)
     - 3.424 to 3.589 ns
     - 4.843 to 5.064 ns
   * - cells from the port to a register or SRAM pin
     - 9 to 12
     - 13 to 17
   * - fanout of the root buffer
     - 2
     - 1
   * - tree cells at levels 1 to 8
     - 2, 4, 8, 14, 28, 67, 91, 90
     - 1, 2, 2, 4, 8, 10, 12, 15
   * - time per level
     - 0.390 ns
     - 0.386 ns
   * - way along the tree from the root to a leaf buffer (straight span)
     - 2,455 um (1,414)
     - 3,205 um (1,447)
   * - top nets, routed wire over the box of their pins
     - 1.02 to 1.18
     - 1.00 to 1.15
   * - largest slew at a tree pin, at a sink
     - 0.416, 0.209 ns
     - 0.479, 0.233 ns

The trees part at the root. On release 1.5 the root buffer drives two
level-1 buffers in the pocket and the top doubles for four levels. On
release 1.7 it drives one, and levels 5 to 8 hold 8 to 15 cells with a
mean fanout of 1.2 to 1.3 on nets of 110 to 185 um, so the trunks are cut
into short stages that each cost a level. The latest register's path runs
4,226 um for a straight span of 1,584 um, out to the east side and back
into the pocket. The tree stage's log already shows the difference: on
release 1.5 the builder notes that it joins far cells in twos to fours,
and on release 1.7 it does not (the log lines are kept in
``tools/logs/cts_trace.txt``).

Detours round the tap groups or their lanes, slews, balancing buffers,
the SRAMs and moved registers were ruled out. Global placement is the same
for both releases, and legalization round the new groups moved logic cells
by 15 um at most. The tree stage was repeated up to the tree on copies of
both placements, which gave the built releases again to the picosecond:

.. list-table::
   :header-rows: 1

   * - Placement and tap groups
     - Depth
     - Latency at the stage (ps)
     - Buffers
   * - release 1.5, as built
     - 9 to 12
     - 3424 to 3589
     - 2,030
   * - release 1.5, ``spare_t01`` added, fixed
     - 9 to 12
     - 3422 to 3591
     - 2,030
   * - release 1.7, as built, 128 tap groups fixed
     - 13 to 17
     - 4843 to 5064
     - 2,086
   * - release 1.7, tap groups placed but not fixed
     - 7 to 9
     - 2925 to 3224
     - 1,849
   * - release 1.7, only ``spare_t01`` fixed
     - 13 to 15
     - 4610 to 4811
     - 2,091
   * - release 1.7, all fixed but ``spare_t01``
     - 8 to 11
     - 3367 to 3618
     - 1,835

So one fixed tap group, ``spare_t01`` in the south edge channel 180 um
west of the ``clk`` pin, keeps the builder from its paired top, and the
other 127 add about 0.4 ns more. Six other single groups leave the tree as
it is with none fixed. The builder's choice of top is sensitive to where
fixed cells stand near the root, and it reports no reason for it. This is
the cause of release 1.7's latency, and the reason the top of the tree is
now designed rather than left to the builder. Only the slow corner was
read, and no trial tree was routed.

The designed distribution
-------------------------

The plan (Clock tree) gives the design and its derivations. In short,
``clk`` has 122 taps (flop slices of the channels, groups of clock gates,
each SRAM clock pin on its own) and a root at the west end of the pocket,
3,070 um along the channels from the port to the farthest tap, reached
through 12 ``clkinv_16`` repeaters. The tree builder builds the leaves
below the taps and the gates, and ``clkbuf_2`` pads bring every tap and
gate to the latest. ``runs/layout_45_designed_tree_clock.png`` draws the runs
(orange), the taps (green) and the SRAM clock pins' taps (cyan).

.. image:: layout_45_designed_tree_clock.png
   :width: 100%

Designs tried
-------------

Each design was built from release 1.7's placement through the ECO stage
(the build of a50d811 up to placement, then the clock-tree stage and on),
judged at the tree stage and on the trial global route, and then on the
routed layout with the clock report and a partial sign-off run (``slack``
and ``clocks``). Latencies at the stages are the taps' latest arrivals at
ss with the late derate, as the stages print them. The clock report's are
without derates.

The planner's first form put a repeater at every branch point for every
branch and counted no input load. The longest way then had 18 to 21
repeaters, 170 um apart in the pocket, and the latest tap stood at 4.5 ns
on the estimate. Counting each driver's wire and inputs, and joining taps
to the tree farthest first, took the longest way to 12 repeaters. All
three designs below have that planner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1: balance on the estimate and the trial route, pads ahead of the taps
     - 2: balance on the estimate, then on the extracted wires in the ECO stage
     - 3: as 2, with every clock gate balanced alone (signed off)
   * - taps at the tree stage, estimate
     - 3.275 to 3.458 ns
     - 3.229 to 3.469 ns
     - 3.229 to 3.469 ns
   * - taps on the trial route
     - 3.748 to 4.060 ns after a second balance there
     - not balanced there
     - not balanced there
   * - taps on the extracted wires, before and after the ECO's pads
     - not balanced there
     - 3.384 to 3.718, then 3.536 to 3.820 ns
     - 3.383 to 3.739, then 3.556 to 3.878 ns
   * - clock report, ``clk`` at ss (no derate): latest, skew
     - not read without derates (3.25 to 4.01 ns with them)
     - 3.683 ns, 0.474 ns
     - 3.693 ns, 0.313 ns
   * - clock report, ``clk`` at ff: latest, skew
     - not read without derates
     - 1.454 ns, 0.236 ns
     - 1.447 ns, 0.175 ns
   * - sign-off setup, hold
     - +0.288, +0.086 ns (wires of the distribution missing, below)
     - +0.343, +0.026 ns (the same)
     - +0.454, +0.052 ns
   * - sign-off mean latency, skew at ss
     - 3.05, 0.83 ns (the same)
     - 2.88, 0.72 ns (the same)
     - 3.63, 0.30 ns

Design 1 balanced the taps a second time on the trial global route. That
route prices the distribution's long runs at 1.6 times their resistance,
so it read the far taps late and padded the near ones to them. On the
routed layout the far taps then came first, 0.83 ns apart at sign-off.
Design 2 moved the second balance to the ECO stage, on the extraction that
sign-off reads too. Its first form put the pads ahead of the taps, on the
run that the taps share. Legalized away from the tap, each pad lengthened
that run, and every tap on it came later, so the target moved up with each
round (3.810, 3.977 and 4.143 ns over three rounds). With the pads between
the tap and its leaves, the shared runs keep their load. Design 2 still
missed the skew bounds: the pads balanced each tap on its latest register,
and the clock gates below one tap, each with its own tree, came out
0.28 ns apart (design review D1). Design 3 balances every clock gate on
its own, leaves the spare flops out of the latency, and takes each round's
pad delay from the last round's gains, since a pad took 0.17 to 0.22 ns
on the routed layout rather than 0.15 ns. It meets every bound of the plan.

Sign-off's timer read designs 1 and 2 without the distribution's wires.
Their nets bore the names of their drivers (``clkdist_clk_1`` drove
``clkdist_clk_1``), and sign-off's parasitics reader left all 171 of them
unannotated, so its figures for those two miss up to 0.8 ns of the
trunks' delay. Its ``parasitics`` check fails on such nets, though only
``slack`` and ``clocks`` were run then. From design 3 on the nets are
named ``clknet_dist_clk_1`` and so on, and every net is annotated.

The balance leaves a residue that the router sets. Each round reroutes
the pads' nets, and the router moves neighbouring wires and trunks with
them, so taps without pads moved by up to 0.1 ns between rounds. The
rounds stop at three, with the taps within 0.3 ns at ss.

Measures
--------

Clock bounds
  ``make clock-report`` now gives each clock's latest arrival and skew at
  each corner without the SDC's derates too, and fails a mode whose
  figures are over the plan's bounds. Release 1.7's layout, reported by
  the same script, is over them at both corners, and its report is the
  bad input of ``make ci-clock-bounds-bad`` in CI:

  ::

      FAIL  latency clk   fast  2.104 ns, bound 1.600 ns
      pass  skew    clk   fast  0.126 ns, bound 0.200 ns
      FAIL  latency clk   slow  5.859 ns, bound 3.800 ns
      FAIL  skew    clk   slow  0.377 ns, bound 0.350 ns
      pass  latency pclk  fast  0.977 ns, bound 1.100 ns
      pass  skew    pclk  fast  0.064 ns, bound 0.200 ns
      FAIL  latency pclk  slow  2.771 ns, bound 2.500 ns
      pass  skew    pclk  slow  0.142 ns, bound 0.350 ns
      ERROR: 4 clock figures over the plan's bounds

Clock power
  ``make clock-power`` takes the clock network's cells from the clock
  report and their power from sign-off's table of each instance, at the
  typical corner with the sustained workload's activity (plan, Clock
  tree). The designed tree's network takes 26.71 mW of the block's
  148.61 mW, against 21.41 of 143.33 mW for release 1.7's and 22.20 of
  144.12 mW for release 1.5's (table below). Its 971 pads take 4,860 um2,
  its 106 repeaters 3,183 um2 and its taps 1,823 um2, and the leaves
  below 114 taps and 129 gates hold 1,675 ``clkbuf_16``, where release
  1.7's whole tree had 596 ``clkbuf_16`` and 1,225 ``clkbuf_8``. ``make
  clock-power-bad`` refuses a power table cut off inside a line.

Slack prediction, attempt seven
  The estimate after the tree and after global routing now has clock
  wire values of its own, fitted by ``make fit-rc-clock`` to sign-off's
  extraction of release 1.7's 2,251 clock nets (0.250 and 0.338 ohm/um,
  0.256 and 0.204 fF/um across and along, with 26 ohm of vias at each pin;
  plan, Wire estimates). The layout tool's placement estimate does not
  read them: it prices trunks by the layers they will be routed on and
  leaf nets by the signal values, and release 1.7's estimate came out the
  same byte for byte. The two predictions come from global-route
  estimates, which price every net by the layers, clock nets too. Timed
  again with other clock parasitics in those estimates, release 1.7 read:

  .. list-table::
     :header-rows: 1

     * - Clock nets in the estimate
       - After the tree
       - After global routing
     * - the layer values, as the stages ran
       - 20
       - 6
     * - sign-off's own parasitics
       - 17
       - 2
     * - trunks and leaf nets scaled to their extracted totals
       - 20
       - 16
     * - capacitance scaled alone
       - 27
       - 15
     * - resistance scaled alone
       - 18
       - 6

  So only exact clock parasitics help, and even they leave 17 misses after
  the tree, which lie in the signal nets. The values are kept, since they
  change no check, and the row in ``signoff/pending`` names the attempt.
  On the designed-tree layout the counts are 42 and 34 over (mean -0.094
  and -0.098 ns), against 20 and 6 on release 1.7. The trial routes read
  the distribution's taps at 3.75 to 4.06 ns where the routed layout
  reads 3.56 to 3.88 ns, and every slack that the two predictions take
  shifts with them.

The designed-tree layout and its change
---------------------------------------

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` at commit 42b9adc, from
an empty build folder, built the layout of design 3 and the HEADER_LOST
change on its database, signed off both configurations and ran every own
check (routed layout: ``runs/layout_45_designed_tree.png``). The placement
is release 1.7's to the byte (same synthesis,
floorplan and placement), so the two layouts differ from the clock-tree
stage on. ``wcd``: SIGNOFF PASS, 29 checks passed. ``wcd_eco``: SIGNOFF PASS, 30 checks passed.

The layout loses one own check that release 1.7 passes. The delay
correlation reads one path over 5%, from the input ``region_ready`` to
``u_ping_close.region_data[37]``, estimated at 5.512 ns on the trial
route of the routing stage where sign-off's parasitics give 5.180 ns
(+6.40%). Two long data nets make most of it. The net of the repair
inverter ``rebuffer11022`` is estimated at 171 fF where it extracts at
127 fF, which takes 0.09 ns on its driver and 0.09 ns on the
``nand4_1`` behind it, and the 229 fF net of ``rebuffer1651`` reads
0.11 ns more wire delay into its ``and2b_4`` on the estimate, whose
resistance per micron is heavy on long nets. These are the long-net
errors of the estimate that the row in ``signoff/pending`` names, on a
path that the new layout's repair buffered differently; release 1.7 read
+4.98% at worst and release 1.5 +3.97%. No change of the flow was tried
for it. So release 1.7 stays the release, and this layout and its change
are not named 1.9 and 1.10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (7d09f36)
     - Release 1.7 (a50d811)
     - Designed tree (42b9adc)
   * - ``clk`` latest arrival and skew at ss, clock report (no derate)
     - 4.193, 0.363 ns
     - 5.859, 0.377 ns
     - 3.693, 0.313 ns
   * - ``clk`` at ff
     - 1.515, 0.118 ns
     - 2.104, 0.126 ns
     - 1.447, 0.175 ns
   * - ``pclk`` at ss
     - 2.395, 0.178 ns
     - 2.771, 0.142 ns
     - 2.412, 0.144 ns
   * - ``pclk`` at ff
     - 0.881, 0.053 ns
     - 0.977, 0.064 ns
     - 0.923, 0.058 ns
   * - sign-off: ``clk`` mean latency, skew at ss, port skew
     - 4.088, 0.392, 0.215 ns
     - 5.835, 0.466, 0.172 ns
     - 3.630, 0.304, 0.116 ns
   * - clock network cells (of them clock gates), area
     - 2,208 (129), 38,125 um2
     - 2,251 (129), 36,112 um2
     - 3,043 (129), 54,739 um2
   * - clock network power, block power (tt, sustained workload)
     - 22.20 of 144.12 mW
     - 21.41 of 143.33 mW
     - 26.71 of 148.61 mW
   * - setup, hold in ``func`` at ss
     - +0.442, +0.462 ns
     - +0.377, +0.313 ns
     - +0.454, +0.354 ns
   * - setup, hold in ``func`` at ff
     - +4.314, +0.097 ns
     - +4.280, +0.058 ns
     - +4.251, +0.052 ns
   * - setup, hold in ``shift`` at ss, ff
     - +20.293, +0.462; +22.904, +0.097 ns
     - +20.252, +0.313; +22.870, +0.058 ns
     - +20.182, +0.354; +22.841, +0.052 ns
   * - setup, hold in ``capture`` at ss, ff
     - +19.670, +0.462; +22.904, +0.097 ns
     - +17.845, +0.313; +22.405, +0.058 ns
     - +20.157, +0.354; +22.841, +0.052 ns
   * - delay correlation, paths over 5%
     - none (+3.97%)
     - none (+4.98%)
     - 1 (+6.40%)
   * - slack prediction, over 0.3 ns after the tree and global routing
     - 22, 15
     - 20, 6
     - 42, 34
   * - density at placement: pocket, north edge, channel 2
     - 69.0%, 63.8%, 60.7%
     - 69.1%, 64.1%, 60.9%
     - the same placement
   * - spare tap distance, lanes, clock hang
     - 270 um, 3 cells, 207 um
     - 100 um, none, 98 um
     - 100 um, none, 57 um
   * - cell area, wire
     - 794,727 um2
     - 806,536 um2
     - 815,344 um2

The designed tree meets every bound of the plan at every corner in all
three modes, brings ``clk`` 2.2 ns earlier than release 1.7's tree at ss
(1.6 ns of sign-off's mean), and gains 0.077 ns of setup. It costs 792
more clock cells (971 of them pads), 18,600 um2 and 5.3 mW of clock power,
a quarter more than release 1.7's tree; its skew at ff is 0.05 ns wider,
since the pads (``clkbuf_2``) speed up more from ss to ff than the
repeaters whose delay they match (0.37 against 0.45 of their ss delay in
the tables). The slack prediction is worse on it: the trial routes price
the distribution's long runs at 1.6 times their resistance, so the clock
arrives later there than on the routed layout, by 0.2 to 0.3 ns at the
taps, and the two predictions read those arrivals.

The change (HEADER_LOST) on this layout is made by the same patches and
stage, from this layout's ``6_eco``, with the same 0.88 share. It uses 34
spare cells of 12 groups (5 of them repeater groups) and adds, removes,
moves or resizes none. The stage reroutes 279 nets and sign-off counts 380
(goal 500). Its worst net reads 0.604 ns at the stage and 0.603 ns on
sign-off's parasitics, under 0.7125 ns, and over the 36 nets above 0.2 ns
sign-off reads 0.956 to 1.086 times the stage. Setup is +0.454 ns and hold
+0.049 ns. eqcheck and sign-off's ``equiv`` and ``rtl`` pass against the
changed RTL, the four-state reset and scan checks pass on the changed
netlist (its 7 flops on no chain, as before), the hand-off views and their
checks pass, and ``make eco-bench`` fails on the frozen RTL (5 failures)
and passes on the changed one. ``runs/layout_45_designed_tree_header_lost.png``
marks its cells and wires.

Not run or not read
-------------------

- One placement seed and one thread count (4). Each design was judged on
  release 1.7's placement.
- The clock report reads every corner but sign-off's timer reads the
  macros from their typical view at every corner, so figures through the
  SRAM clock pins are estimates.
- The trace read the slow corner only, and no trial tree of it was
  routed.
- The designs were compared on their partial sign-off runs (``slack``,
  ``clocks``, and ``parasitics`` from design 3 on); only the last layout
  had the whole sign-off.
- No flow change was tried for the delay correlation's one path.
