Cell area at the 45% outline
============================

The floorplan check's density item still fails on release 1.1 (design review
C3): at global placement the pocket holds 65.8% of its rows in cells, the
north edge channel 63.0%, channel 1 62.1% and the south edge channel 60.3%.
We looked for the area that the flow adds beyond what the design needs, and
for settings that take it back without giving up setup margin. None of the
settings for area is kept. Synthesis at its higher effort saves 14,128 um2
at global placement and meets setup after the tree at three seeds of the
placer, where release 1.1 meets it at one, but its placements leave global
routing over at every seed tried. Every run started from commit 6397186,
whose netlist and placement are those of release 1.1, and used 4 threads.
Trial runs were made on copies of the flow's scripts outside the repository,
each with one change.

Where the area goes
-------------------

Cell area of release 1.1 by stage, counted from each stage's DEF (taps, end
caps, decaps and fill left out):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Added (um2)
     - Made of
   * - synthesis
     - 549,173
     -
     - flops 307,213, logic 182,490, adders 31,793, buffers 13,393,
       inverters 11,855, clock gates 2,421
   * - floorplan, after the scan swap
     - 642,369
     - +93,196
     - scan flops in place of plain ones
   * - global placement
     - 744,171
     - +101,803
     - 18,216 repeaters (inverters +56,892, buffers +27,292 after the
       587 buffers of synthesis were taken out, clock buffer cells used as
       repeaters +10,125), resized cells +7,493
   * - placement, after repair
     - 760,330
     - +16,159
     - 2,555 buffers +15,285, tie cells +342, resized cells +532
   * - clock tree
     - 807,598
     - +47,268
     - tree +39,305, hold cells +5,081, setup and slew repair +2,882
   * - routing, finishing and ECO
     - 807,827
     - +229
     - 43 buffers

Synthesis sizes up very little (5,670 um2 of logic above the smallest drive
and 4,887 um2 of adders). Its wire model reads about 5% more capacitance
than sign-off's extraction, but a netlist built with every unit capacitance
scaled by 905.3/948.4 came out only 290 um2 smaller, so that model does not
make it upsize and was left as it is.

Most of the growth comes in global placement, whose timing-driven repair
buffers on a rough placement (overflow 0.3). Nearly all of what it adds
sits on paths with slack to spare. Timed on the placement estimate after
the stage, the cells it sized up have a median slack of +3.92 ns, its
repeaters +4.53 ns and the buffers of the repair after it +4.62 ns, and 91
to 96% of each group have more than 1 ns. They are there for the slew and
load limits. A quarter of the repeater area serves nets of more than 64
sinks, the scan enable tree among them (1,561 repeaters, 10,091 um2).
Another 15,113 um2 sits on 2,954 nets of one sink whose driver and sink end
up within 100 um of each other, mostly behind ``a221oi_1`` cells of the run
queue's read mux. Taking those repeaters out of the global placement saved
11,628 um2 and left the worst slack where it was, but the pins over the
slew limit went from 2,903 to 3,818.

Why the pocket follows the placer's target
------------------------------------------

The placer raises its target density to the least that the cells need and
then, for room for routes, once or several times more. The pocket fills to
that target, and every other part stays below it:

::

    Placed Cell Area           744206.2492
    Available Free Area       1152265.5377
    Minimum Feasible Density        0.6459 (cell_area / free_area)
    New target density: 0.6800

Across the runs below the raises ended anywhere from 0.666 to 0.769, and
the pocket from 65.0% to 73.8%, while the cells changed by 2% at most. So
the density item moves more with these raises than with the area. Capped
at 0.61, the target stayed at 0.6459 and the placement came out even, with
the pocket at 63.2% and every inner and edge channel from 60.9% to 62.5%.
With taps on 1.7% of the rows, a part holds at most 60% only where the cells
need no more than about 0.61 of the free area, 703,000 um2 at the end of
global placement against the 744,171 um2 of release 1.1.

The floorplan check also holds the utilization to 45.0% within half a
point, which puts at least 631,200 um2 of cells at the floorplan. So
synthesis can give back about 11,000 um2 at most, and global placement
would have to add some 30,000 um2 less than it does now.

What was tried
--------------

One change at a time on the default placement, judged at global placement
by the floorplan check and after the clock tree by ``cts.txt``:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells at global placement (um2)
     - Parts over 60%
     - WNS after placement, on trial routes (ns)
     - Setup and hold after the tree (ns)
     - Cells after the tree (um2)
   * - none (release 1.1)
     - 744,171
     - pocket 65.8%, north edge 63.0%, channel 1 62.1%, south edge 60.3%
     - -1.189, -1.023
     - +0.799, +0.100
     - 807,598
   * - layout repair gives spare slack for area
     - 743,579
     - pocket 66.7%, north edge 65.0%, channel 1 60.4%
     - -0.115, -1.569
     - -1.633, passes
     - 811,656
   * - layout repair's price of period in area halved
     - 744,858
     - pocket 67.1%, north edge 65.4%, channel 1 60.3%
     - -0.245, -3.973
     - -2.607, fails
     - 816,457
   * - only the placer's later repair kept
       (``-keep_resize_below_overflow 0.18``, density 0.56)
     - 737,183
     - pocket 66.4%, north edge 63.0%, channel 1 63.0%; trial 23 edges
       over
     - -0.582, -0.440
     - not run
     -
   * - the same, synthesis buffers removed first
     - 738,069
     - pocket 68.1%, north edge 65.6%, channel 1 63.0%
     - -0.808, -0.579
     - not run
     -
   * - target capped (``-routability_max_density 0.61``)
     - 744,171
     - all five channels and the pocket, 60.9% to 63.2%
     - -2.770, -2.727
     - not run
     -
   * - scan enable tree left to the repair after global placement
     - 736,281
     - pocket 70.2%, north edge 67.1%
     - -1.436, -1.294
     - not run
     -
   * - placement estimate 4.5% lighter in capacitance (a measure only)
     - 740,872
     - pocket 73.8%, north edge 67.9%
     - -0.372, -0.106
     - not run
     -
   * - synthesis with the six-input AOI cells at their own area
     - 734,611
     - pocket 66.1%, channel 2 61.0%, north edge 60.4%;
       utilization 44.28% fails; trial 459 edges over
     - -0.058, -0.356
     - +0.133, +0.081
     - 829,038
   * - synthesis at its higher effort
     - 730,043
     - pocket 65.0%, north edge 60.8%, channel 1 60.5%
     - -0.088, -0.337
     - +0.252, fails (-0.532 at 22 ends)
     - 802,154
   * - the same, with a late derate of 10% in synthesis
     - 732,988
     - pocket 70.1%, north edge 64.4%
     - -0.088, +0.163
     - not run
     -
   * - the same as the higher effort, placement repair at 10% slew and
       load margins
     - 730,043
     - as above
     - +0.248, -0.753
     - -2.658, fails
     - 793,107

The two settings of the layout tool's repair (spare slack for area, and a
lower price of period) left global placement's repair as large as before,
because that first repair is for slew and load, and they cost the
clock-tree stage 2.4 to 3.4 ns of setup. The six-input AOI cells take 14,333
um2 off synthesis, nearly all of it the buffer trees that placement takes
out anyway, so the cells at the floorplan fall to 44.28% of the core less
macros and the clock-tree stage grows 21,440 um2 more than on release 1.1.
The highest effort of synthesis gave the same netlist as the higher one.

Synthesis at its higher effort over three placements
----------------------------------------------------

Synthesis at its higher effort gave the largest saving that kept the
utilization: 5,349 um2 in synthesis and 14,128 um2 at global placement,
because its netlist is faster and global placement repairs less. Since the
outcome of the clock-tree stage varies from one placement to the next, we
placed both netlists with two more seeds of the placer:

.. list-table::
   :header-rows: 1

   * - Netlist, seed
     - Cells at global placement (um2)
     - Parts over 60%
     - WNS after placement, on trial routes (ns)
     - Setup and hold after the tree (ns)
     - Cells after the tree (um2)
   * - release 1.1, 1
     - 744,171
     - pocket 65.8%, north edge 63.0%, channel 1 62.1%, south edge 60.3%
     - -1.189, -1.023
     - +0.799, +0.100
     - 807,598
   * - release 1.1, 2
     - 744,109
     - pocket 66.5%, north edge 64.5%, channel 1 62.0%, south edge 61.2%
     - -0.460, -6.692
     - -3.567, fails (-0.781 at 45 ends)
     - 814,969
   * - release 1.1, 3
     - 739,773
     - pocket 65.9%, north edge 63.2%, channel 2 60.8%
     - -0.405, -0.249
     - -2.843, fails (-0.400 at 41 ends)
     - 814,351
   * - higher effort, 1
     - 730,043
     - pocket 65.0%, north edge 60.8%, channel 1 60.5%
     - -0.088, -0.337
     - +0.252, fails (-0.532 at 22 ends)
     - 802,154
   * - higher effort, 2
     - 729,111
     - pocket 67.2%, north edge 66.0%, channel 1 62.2%
     - +0.017, +0.063
     - +0.405, +0.097
     - 802,731
   * - higher effort, 3
     - 729,546
     - pocket 67.5%, north edge 63.3%, channel 1 63.1%
     - -0.156, +0.055
     - +0.129, +0.101
     - 803,692

The saving holds at every seed (10,227 to 14,998 um2 at global placement,
and 5,444 to 12,238 um2 after the tree), and the faster netlist meets setup
after the tree at all three, where release 1.1 met it at one. The parts over
60% move with the seed and do not improve on the whole. On seed 1 the higher
effort missed hold at 22 ends after the tree, the worst
``u_cdc.status_copy[88]`` at -0.53 ns on ``pclk`` at the fast corner and
five asynchronous reset pins at -0.19 ns. The stage's hold repair had ended at
+0.101 ns, and the misses came from the full routes of the limit rounds
after it, which move clock wires too. A second hold repair on the stage's
last routes (incremental global route, hold repair at the stage's margin,
detailed placement) gives +0.103 ns on that placement with setup unchanged
at +0.252 ns, and on release 1.1 with seed 3 it takes hold from -0.400 to
+0.105 ns (setup stays at -3.232 ns there, which the stage leaves to
routing). On release 1.1 with seed 1 it adds 173 hold buffers (843 um2) and
changes no figure of ``cts.txt`` but shift-mode hold at the slow corner
(+0.555 ns instead of +0.537), so it is left out until a netlist needs it.

Built from an empty build folder with ``make cts NUM_CORES=4``, the higher
effort with the second hold repair gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Higher effort
   * - synthesized cells, cell area (um2)
     - 45,306, 549,173
     - 45,431, 543,824
   * - utilization at the floorplan
     - 45.3%
     - 44.9%
   * - cell area at global placement (um2)
     - 744,171
     - 730,043
   * - parts over 60% at global placement
     - pocket 65.8%, north edge 63.0%, channel 1 62.1%, south edge 60.3%
     - pocket 65.0%, north edge 60.8%, channel 1 60.5%
   * - WNS after placement, on trial routes (ns)
     - -1.189, -1.023
     - -0.088, -0.337
   * - cell area after placement (um2)
     - 760,330
     - 743,442
   * - setup and hold after the tree (ns)
     - +0.799, +0.100
     - +0.252, +0.103
   * - cell area after the tree (um2)
     - 807,598
     - 803,218
   * - global routing
     - no gcell edge over
     - 118 places over after three spreading rounds

The placed netlist is proved equal to the RTL (``make equiv``) and passes
the early sign-off (``make ci-early``). But ``make final`` stopped in the
routing stage, whose global route must end with no gcell edge over:

::

    global route: 89 places over, routing again with more rounds
    global route: 118 places over after spreading round 3
    ERROR: global route overflows at 118 places, over 0

All but one of the places over lie in the south edge channel at x = 800 to
1,100 um, next to the APB and ``pclk`` pins, where the trial route of the
clock-tree stage was already short of tracks. The routing stage of seeds 2
and 3 ended 7 and 3 places over, in the south edge channel at x = 883 um and
the north edge channel at x = 1,766 um, and at the west side of LBL_RUN. So
the faster netlist routed worse than release 1.1 at every seed tried, and
the change was taken back.

What this leaves
----------------

The density item stays a listed miss. At this outline and utilization it
needs about 41,000 um2 less at the end of global placement, what the placer
adds there is needed for slew, and the placer's raises of its target move
the pocket by several points either way. Tighter placement repair margins
showed how much the clock-tree stage relies on them. Synthesis at its higher
effort is the one setting that saves area and setup together, and it came
back together with a soft placement blockage over the south edge channel at
RGN3's west end, with which it routed (run record Extraction, synthesis
model and routing margin).

Not checked: a netlist in which the run queue's read mux avoids the weakest
AOI cells, a cap on the target together with the smaller netlist, more than
three seeds, and any layout past global routing with the higher effort.
