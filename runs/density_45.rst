Density at the 45% outline
==========================

The 45% layout routes and signs off, but the floorplan check fails its
density item: at global placement the pocket holds 66.4% of its row area in
cells, the north edge channel 64.2% and channel 1 61.1%, over the plan's
60% (design review C3). The CFAR also sits at the east end of channel 2,
away from the SL read-back (C4). We looked for the cause in the placement
itself and made two attempts on it, each judged by the floorplan check on
``3_place_global.def`` and by the placement stage's global route trial.
Neither is kept, and the flow is back at the 45% layout's placement. The
main run of each attempt is a commit of its own, and the other runs below
were edits of the same flow files on top of them. Every run used 4 threads
on the outline of run record The 45% outline.

Where the area goes
-------------------

Cell area by unit, with the unnamed gates and buffers given to the unit of
most of their neighbours:

.. list-table::
   :header-rows: 1

   * - Unit
     - After the scan swap (um2)
     - At global placement (um2)
     - Where it sits at global placement (x, 10th to 90th percentile, um)
   * - run queue
     - 183,820
     - 202,932
     - x 1,437 to 2,127, pocket, channel 1, gap LBL_EQ-RGN1
   * - labeler
     - 161,504
     - 183,576
     - x 214 to 1,305, channel 1, north edge channel, gap RGN0-LBL_EQ
   * - end of ping
     - 79,201
     - 97,604
     - all of channel 2 and the south edge channel
   * - CFAR
     - 75,959
     - 80,605
     - x 1,435 to 1,849, pocket, gap RGN3-ASSOC, channel 2
   * - all others
     - 137,620
     - 158,554
     -
   * - total
     - 638,104
     - 723,271
     -

The run queue and labeler alone need 644,000 um2 of rows at 60%, twice
the pocket, so they fill channel 1 and the north edge channel as well. The
floorplan cannot change that much, because the block as a whole is short of
room. Timing-driven global placement adds 95,800 um2 of buffers and sizes
(+15%), and the lanes in the gaps and the taps keep 117,800 um2 of the
1,290,500 um2 of rows free of cells:

::

    Placed Cell Area           723306.2036
    Available Free Area       1172682.7054
    Minimum Feasible Density        0.6168 (cell_area / free_area)

The taps take 1.7% of the rows, so a part without a lane holds 60.6% of
its rows at 0.6168 of its free area. Even a perfectly even placement is over
the rule, and the placer is not even: to make room for routes it raised its
target from 0.617 to 0.695, and the pocket, which has the most free tracks,
filled toward that (0.695 of the free area would be 68.3% of the rows).
Channel 2 and the west strips stayed at 49.8% and 37.2%.

Two quick runs showed how much of this area is needed. With no buffers kept
from global placement (``-keep_resize_below_overflow 0``) the item passes at
56.8%, but repair after it adds the buffers back (700,352 um2 after repair)
and the trial ends 1,162 gcell edges over, with -2.355 ns. Keeping only the
later of the placer's two repair rounds saves 4,500 um2 and ends 469 edges
over. The buffers are needed, and the room for routes is what clears the
channels.

Attempt 1: holding the placer to the rule
-----------------------------------------

The cap on the target raise (``-routability_max_density``) went to 0.612,
near the 0.610 of the free area that the rule allows. At 0.626 the pocket
settled at 61.3%, exactly its target, with channel 1 at 60.6% and 9 edges
over, so the cap alone evens the placement out but cannot beat the minimum
of 0.617 that the cells need. For room, the lanes were turned from soft
blockages into blockages that take cells up to 40% during global placement,
since the congestion map of the capped run (drawn with every track) shows
the lanes carrying fewer routes than the strips beside them, about 60 to 72%
of their tracks against 70 to 80%. The lanes become soft again before
detailed placement, which takes a density limit as a hard blockage and fails
on the taps under it.

With all four outer lanes open, every part passes (pocket 59.9%) but the
trial ends 72 edges over, at the mouths of the south gaps where the APB and
core pins come up, along the south edge next to them and in the west strip
beside the beam pins. With only the north lanes open (commit 5be17ab) the
item passes at 59.8% and the trial ends 21 edges over, one track each, in
channel 2 at the closed cut west of the pocket (x = 1,049 um) and in the
south edge channel at x = 883 to 945 um. Placement slack went from -1.538 to
+0.293 ns. The clock-tree stage then failed its limits on its trial route,
on the read-back net that crosses that cut from (884.6, 530.4) to the CFAR
at (1,408.1, 552.2):

::

    _059211_/B                              0.75    1.27   -0.52 (VIOLATED)
    u_cfar.ahead_data[2]$_DFF_P_/D          0.75    1.27   -0.52 (VIOLATED)
    rebuffer6689/Y                          0.75    1.16   -0.41 (VIOLATED)

It met setup at every mode and corner. Moving one step of the top
edge grid (6.9 um) from channel 1 to channel 2 left 17 edges over, now in
the west strip beside the beam pins, and the clock-tree stage failed on 66
pins (slew up to 3.41 ns, port buffers among them) and -0.889 ns of setup.
``make final`` stopped at the clock-tree stage in both variants, so they
were not routed.

Attempt 2: the CFAR beside the read-back
----------------------------------------

The CFAR needs the beams of both SL0 and SL1, whose read data faces
channel 2. An inclusive region for the CFAR and the sidelobe unit in channel
2 under the two macros, with the cap and lanes of attempt 1, was placed as a
fence: the placer gave the region its
own placement (48,941 um2) and kept every other cell out, so the CFAR's
unnamed gates and the buffers of its nets piled up at the region's edge, and
the trial ended 27,739 edges over, up to 24 times the capacity at (497, 566)
um. A suggested region gave exactly the same run.

So the region served only a first placement (commit e445038). It held the
CFAR, less its output repeaters, and the sidelobe unit, with the gates that
most of their neighbours join (2,073 cells, 51,867 um2), kept no buffers,
and was then removed. A second, incremental, timing-driven placement with
the cap and lanes of attempt 1 went on from there. The CFAR moved to x = 28
to 1,137 um next to the read-back, and placement slack rose to -0.116 ns
(-0.221 ns on the trial routes), but the trial ended 391 edges over, mostly
in channel 2 under SL1 (x = 600 to 800 um), at the east cut (x = 1,900 um)
and in channel 1 at LBL_EQ's west corner. The CFAR's own wiring and its
output streams now cross the closed cuts under SL0 and SL1. Placing it
east of SL0, over the gap RGN2-RGN3, ended 397 over, and the seed placement
without the cap and lanes ended 586 over with the pocket at 64.2%. At this
outline the planned CFAR place costs routing and gains timing.

Figures
-------

Density by part at global placement, as the floorplan check measures it:

.. list-table::
   :header-rows: 1

   * - Part
     - 45% layout
     - cap only
     - cap, four lanes
     - cap, north lanes (5be17ab)
     - region, cap, north lanes
     - seed placement (e445038)
   * - north edge channel
     - 64.2%
     - 60.2%
     - 59.0%
     - 58.9%
     - 59.8%
     - 59.0%
   * - channel 1
     - 61.1%
     - 60.6%
     - 59.2%
     - 59.4%
     - 60.4%
     - 59.4%
   * - pocket
     - 66.4%
     - 61.3%
     - 59.9%
     - 59.8%
     - 60.7%
     - 59.9%
   * - channel 2
     - 49.8%
     - 57.3%
     - 56.6%
     - 57.9%
     - 61.6%
     - 59.2%
   * - south edge channel
     - 56.3%
     - 59.1%
     - 57.6%
     - 58.2%
     - 59.6%
     - 58.6%
   * - west strips
     - 37.2%
     - 49.6%
     - 51.0%
     - 51.6%
     - 53.7%
     - 54.3%
   * - east strips
     - 56.6%
     - 55.3%
     - 54.0%
     - 54.3%
     - 55.2%
     - 54.2%
   * - north gaps
     - 42.2%, 43.0%
     - 42.8%, 43.0%
     - 48.4%, 48.7%
     - 48.6%, 48.8%
     - 49.4%, 49.2%
     - 48.3%, 48.6%
   * - gap SL0-SL1
     - 29.6%
     - 29.8%
     - 29.4%
     - 29.7%
     - 26.4%
     - 29.8%
   * - south gaps
     - 44.5%, 45.6%
     - 42.8%, 42.6%
     - 48.2%, 48.4%
     - 42.0%, 41.7%
     - 40.5%, 42.6%
     - 41.7%, 41.6%
   * - route trial overflow (gcell edges)
     - 0
     - 9
     - 72
     - 21
     - 27,739
     - 391
   * - WNS after placement, on trial routes (ns)
     - -1.538, -1.598
     - -1.161, -1.522
     - -1.104, -1.635
     - +0.293, -1.197
     - -7.806, -7.266
     - -0.116, -0.221
   * - densest part after repair, with taps (place_density.txt)
     - east strips 69.4%
     - east strips 67.9%
     - east strips 66.7%
     - east strips 66.4%
     - west strips 68.3%
     - east strips 66.9%

What this leaves
----------------

Any placement that passes the item must hold the placer's target at about
0.61 of the free area, close to the least that the cells and buffers need
(0.608 with the north lanes open). That takes away the room it uses to clear
the closed cuts, the beam pin end and the south pin gaps, and every such run
ended over at the trial. With the fence of run record The 45% outline, three
different attempts have now missed the density target at this outline, the
best being 59.8% with 21 edges over. The 60% was set to leave room for taps,
the tree and repair, but global placement now keeps its repair, so the
figure it is held to already carries most of that share. The 45% layout, at
69.4% after repair, routed with no violations.

Not checked: the variants of attempt 1 did not reach detailed routing, so
whether the router would have cleared the trial's overflow is unknown. The
CFAR region was tried in channel 2 and the gap RGN2-RGN3 only. A partial
opening of the SL0-SL1 lane, narrower macro halos and a change of the middle
row's order were not tried.
