The 45% outline
===============

The specification starts the block at 45% of the core less the macros, and
the limits hold the die to 3,782,000 um2 at most. For the 638,104 um2 of
cells after the scan swap that is a core of 2,432.02 x 1,520.48 um (site
and row grid) and a die of 2,452.26 x 1,542.24 um, or 3,781,973 um2. The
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
60% in three parts (pocket 66.4%, north edge channel 64.2%, channel 1
61.1%, and 68.7%, 68.6% and 64.9% after repair), so the floorplan check
fails its density item, which `signoff/pending` lists, although the layout routes.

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

An antenna fault that only sign-off saw
---------------------------------------

The first sign-off of this layout failed one antenna rule:
::

    fail nets: 1 nets break an antenna rule: net4551 on met4 at
        load_slew25307/A (ratio 3267.62, at most 3130.28)

The router's check read the same net, on the same DEF, at 875.11. The net
already carries a diode, and the kit's cell LEF gives the diode's pin an
antenna gate area as large as its diffusion (0.4347 um2), so the router
counted the diode as a second gate and divided the wire area by 0.594 um2
instead of 0.159 um2, 3.73 times too much. Sign-off reads cell views that
give the diode only its diffusion. The kit set-up now gives the flow a
run-time copy of the cell LEF without that gate area, and with it the
router's own repair protects such nets. Rebuilt from an empty build folder,
the layout has no antenna fault by the flow's check and by the same check on
sign-off's cell views.

.. image:: layout_45.png

.. image:: layout_45_congestion.png

The congestion map (global routes drawn again with part of met1 to met3 held
back, so it looks fuller than the routing stage's own) shows the inner
channels and gaps busy and no hot spot left at the closed cuts.

Sign-off of the 45% layout
--------------------------

The layout was built from an empty build folder with ``make final
NUM_CORES=4`` at commit a64ba6e, and ``make signoff NUM_CORES=4
SIGNOFF_ARGS=--record`` then ran in the same folder at commit 8555d6d,
whose changes to the testbench and documents leave the layout as it was.
::

    SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=3.782e+06 ... cell_area_um2=7.9129e+05
        wire_length_um=4.3564e+06 power_mw=142.82 setup_slack_ns=0.25011
        hold_slack_ns=0.064299

.. list-table::
   :header-rows: 1

   * - Figure
     - 42% layout (37bce57)
     - 45% layout (8555d6d)
   * - die area (um2)
     - 3,878,220
     - 3,781,973
   * - setup slack (ns)
     - +0.110
     - +0.250
   * - hold slack at ff (ns)
     - +0.045
     - +0.064
   * - cell area (um2)
     - 765,634
     - 791,294
   * - wire (m)
     - 4.40
     - 4.36
   * - power (mW)
     - 141.8
     - 142.8
   * - static IR drop
     - 0.35%
     - 0.34% (6.1 mV)
   * - clock slew at registers (ps)
     - 118
     - 113

The own checks of the same run: the clock reports, the four-state reset
check, the scan shift check through all eight chains, the equivalence of
the final netlist with the RTL and the hand-off checks (abstract, Liberty
within 10.6 ps at every corner, netlist, SPEF and SDC read back) passed. The
floorplan check failed its density item only. The correlation failed:
::

    check                count    worst     mean mean_abs  over  limit   verdict
    delay, estimate        499   +9.929   +0.245    0.838     6  5 %     FAIL
    slack, clock tree      500   +1.224   +0.201    0.249   118  0.3 ns  FAIL
    slack, global route    500   +1.391   +0.172    0.239   130  0.3 ns  FAIL

Both stages now read about 0.2 ns more slack than sign-off on average, the
clock-tree stage because it times the same trial routes as the routing
stage. Most of that offset comes after routing: the ECO took the routed
layout from +0.504 to +0.029 ns at its own extraction while it held 449 pins
to 85% of the slew limit, and the fit below finds met4 nearly three times as
resistive as the estimate assumes. One of the 500 paths (into
``u_cdc.alpha_copy[7]`` from ``u_cdc.cfg_held[15]``, a pclk register) has
no launching clock edge in the correlation script, so its delay is missing
and the check counts it as a failure.

Worst paths by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), endpoint, from
     - Hold (ns), endpoint, from
   * - func, ss
     - +0.250, ``u_run_queue.head_entry[12]``, ``read_pointer[5]``
     - +0.412, ``g_entry[37].entry_data[32]/SCD``, ``g_entry[101]``
   * - func, ff
     - +4.167, ``u_rgn0.p0_rdata[18]``, RGN0 ``dout0[18]``
     - +0.064, ``g_entry[71].entry_data[6]/SCD``, ``g_entry[121]``
   * - shift, ss
     - +20.02, ``u_rgn0.p0_rdata[18]``, RGN0 ``dout0[18]``
     - +0.412, as func
   * - shift, ff
     - +22.76, as shift, ss
     - +0.064, as func

The setup path is the run queue's read-pointer decode into the head entry,
the most heavily wired net of the block, and the hold paths are scan links
between run-queue entries that the stitch placed close together. Next we
would give the read pointer a copy per bank so that each decode drives a
quarter of the entries, and take the ECO's slew aim back to the limit on
nets with setup slack under 0.5 ns, and rebuild with the fit below.

A fit on the final layout
-------------------------

``make fit-rc`` ran on the final layout of this record (4 threads, nominal
rules, 68,956 nets). It would move the unit values of the flow as follows:

.. list-table::
   :header-rows: 1

   * - Value
     - Resistance now (ohm/um)
     - Fitted here
     - Capacitance now (fF/um)
     - Fitted here
   * - met1
     - 1.0125
     - 1.1913 (+18%)
     - 0.1544
     - 0.1540 (-0.3%)
   * - met2
     - 0.8589
     - 0.9104 (+6%)
     - 0.1364
     - 0.1381 (+1%)
   * - met3
     - 0.5922
     - 0.7103 (+20%)
     - 0.1669
     - 0.1591 (-5%)
   * - met4
     - 0.1570
     - 0.4303 (+174%)
     - 0.1441
     - 0.1265 (-12%)
   * - placement, horizontal
     - 1.2876
     - 1.4058 (+9%)
     - 0.2108
     - 0.2369 (+12%)
   * - placement, vertical
     - 1.1573
     - 1.2194 (+5%)
     - 0.1758
     - 0.1949 (+11%)

The values now in the kit come from the 21% layout (layers) and the 36.1%
layout (placement). The fit gives total capacitance within 0.4% of
extraction (873.1 against 876.5 pF). met4 carries 14% of the wire here
against 10% on the 21% layout, and its resistance as the estimate sees it
nearly triples, because the router climbs to met4 with more cuts and
detours on this layout. The layout was not rebuilt with these values, so
the correlation limit's requirement that the fit be taken on the final
layout, rebuilt and checked again is not met.

Not checked here
----------------

The fence was judged on its route trial only. Narrower edge channels than
40 um and other macro orders were not tried. The CFAR still sits at the
east end, away from the SL read-back (design review case C4).
