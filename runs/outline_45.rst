The 45% outline
===============

The specification starts the block at 45% of the core less the macros, and
the limits hold the die to 3,782,000 um2 at most. For the 638,104 um2 of
cells after the scan swap that is a core of 2,432.02 x 1,520.48 um (site
and row grid) and a die of 2,452.26 x 1,542.24 um, or 3,781,954 um2. The
floorplan check now holds utilization to 45% within half a point, and the
42% layout of the last record fails it (42.2%). Every run below used 4
threads.

Where 45% overflowed
--------------------

With the floorplan of the 42% layout (55 um edge channels, inner channels
then 89.9 um) scaled to the 45% outline, the placement's route trial ended 18
gcell edges over, but the routing stage, after the tree and its repair,
ended 616 edges over after 100 rip-up rounds:
::

    [INFO GRT-9038] Overflow: 626 tracks on 620 gcell edges, 620 edges short of tracks.
    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill,
        up to 158% near (938.4, 524.4) um.

Counted by 100 um tile, nearly all of it is horizontal and sits in the inner
channels at two places: channel 1 and channel 2 at x = 1,900 to 2,000 um,
where the pocket ends at LBL_RUN (about 180 edges), and channel 2 at x = 800
to 1,100 um, under SL1 (about 170 edges). The rest is vertical, at the beam
pins on the west end of channel 1 (about 50). Both horizontal places lie
on cuts where all three macro rows are closed (LBL_EQ, SL1 and RGN3 on the
west side of the pocket, RGN1, LBL_RUN and ASSOC on the east side). There
the west to east wires have only the two inner and the two edge channels,
and the inner ones had lost 10 um each against the 42% outline. The edge
channels had 8 edges over between them.

Routing the clock on met1 to met4 instead of met3 and met4 changed the
overflow from 608 to 597 tracks on the same tree, so the clock's layers are
not the cause.

A fence for the run queue and labeler
-------------------------------------

The placement spreads the two units far from their macros. Named registers
only, at the 45% placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers and named cells
     - x, 10th to 90th percentile (um)
     - y, 10th to 90th percentile (um)
   * - run queue
     - 5,639
     - 1,456 to 2,214
     - 770 to 1,477
   * - labeler
     - 2,870
     - 201 to 1,350
     - 734 to 1,515
   * - CFAR
     - 1,494
     - 1,488 to 2,418
     - 139 to 759
   * - run builder
     - 899
     - 1,719 to 2,415
     - 498 to 743

So the labeler reaches west as far as RGN0, across the closed cut west of
the pocket, and the CFAR and run builder sit at the east end, far from the
front end. We tried to hold the queue and labeler in a region made of the
pocket with the channel spans above and below it and the gaps LBL_EQ to
RGN1 and RGN3 to ASSOC (596,192 um2). The group took each unit's named cells
and the gates whose neighbours on signal nets are mostly in it, by two
rounds of votes: 24,042 cells and 337,165 um2, which is 56.6% of the region.
The placer keeps the rest of the design out of such a region, and the
buffers that timing-driven placement added for the group's nets (66,519 um2,
+22.7%) belong to no group, so they were pushed to the fence's edges. The
route trial ended 27,503 gcell edges over, up to 21 times the capacity near
(1,076, 566) um at the fence's south-west corner, with -10.3 ns of slack.
The fence was dropped. Holding the two units to their pocket needs the
repair buffers to join the group at every step, which the flow does not do,
so design review case C3 stays open.

Edge channels of 40 um
----------------------

The edge channels carry the write ports along the macros to the gaps. They
were widened from 35 to 55 um when they were the tightest place of the
first global route, before the placement estimate was fitted and the inner
channels became the limit. At 45% they had room, while the inner channels
overflowed, so the flow now gives them 40 um and the inner channels 105 um.
Nothing else changed:

.. list-table::
   :header-rows: 1

   * - Run (45% outline)
     - Inner channels
     - Global route overflow
     - Setup on global routes
     - Hold on global routes
   * - edge channels 55 um
     - 89.9 um
     - 616 gcell edges
     - n/a
     - n/a
   * - edge channels 40 um
     - 105.0 um
     - 0
     - +0.445 ns
     - +0.051 ns
   * - edge channels 40 um, tree stage on a trial route
     - 105.0 um
     - 0
     - +0.677 ns
     - +0.054 ns

Detailed routing of the second run ended with no violations and no antenna
faults. The density by region at global placement is still over the plan's
60% in three parts (pocket 68.7%, north edge channel 68.6%, channel 1
64.9%, and the east strips 69.4%), so the floorplan check fails its density
item, which `signoff/pending` lists, although the layout routes.

The clock-tree stage on a trial route
-------------------------------------

The last correlation found the clock-tree stage's slack 0.16 ns optimistic
on average against sign-off, because it timed placed wires while the routes
of the crowded channel ends detour. The stage now routes the design
globally once the tree is built and repairs and reports on those routes,
the estimate that the routing stage then starts from. The update of the
routes after its repair took seven repaired nets round a channel end (up to
1.18 ns of slew), so it repairs drivers once more on the updated routes. The
stage reads +0.801 ns of setup slack and +0.101 ns of hold at the fast
corner.

The ECO stage took the routed layout from +0.504 ns to +0.029 ns of setup
slack at its own extraction while holding 449 pins to 85% of the slew limit
(``RCX-0911 Round 1 kept: setup slack 0.031 ... pins at or over limits
10``). A first sign-off of slack and electrical rules on this layout
(``signoff run --only slack,electrical``) passed with +0.250 ns of setup
and +0.064 ns of hold.

Not checked here
----------------

The fence was judged on its route trial only. Narrower edge channels than
40 um and other macro orders were not tried. The CFAR still sits at the
east end, away from the SL read-back (design review case C4).
