Outline and routing
===================

The first full pass routed only on an enlarged core of 3,000 by 1,875 um
(21%). This pass went after the cause, changed the RTL and the flow where the
congestion maps pointed, and then shrank the core toward the 45% of the
specification until global routing no longer closed. The block now routes
and signs off at 36%. At 45% global routing ends one gcell edge over.

.. image:: routed_layout.png

Where the wires did not fit
---------------------------

At 45% the nine macros take 61% of the core, and the three macro rows leave
two inner channels of about 88 um and two edge channels of 55 um. Over the
west part of SL0, the east part of SL1 and all of LBL_RUN every row is a
macro, so each wire between the west and east halves passes through those
four channels there. The congestion maps of every failing run put the
overflow in the inner channels at exactly those columns.

Counting the nets across vertical cuts of a placed design on 2,560 by
1,600 um gave 1,050 to 1,370 nets at each cut. The run queue (about 17,000
cells after placement) and the labeler (about 18,800) did not fit into the
pocket between SL1 and LBL_RUN. They spread into the inner channels, so their
own wiring took the tracks that the through traffic needed. At the last
single overflowing gcell of the 45% core, the 64-bit read-back of SL0 and SL1
runs east under SL1 to the sidelobe output registers in the pocket.

Changes
-------

Each change was judged at global route, one placement per setting. Note that
any change of the floorplan gives a new placement, and at 45% the overflow
of otherwise equal runs ranged from 1 to 1,400 gcells, so small differences
between single runs mean little.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - run queue entries of 42 bits, the beam sum formed after the queue
     - 49,255 cells, 713,387 um2 after the scan swap
     - 45,390 cells, 635,886 um2 (run queue 13,345 to 10,005 cells)
   * - SL1 moved next to SL0, 2,480 x 1,550 um, old adjustments
     - 30,943 tracks over
     - 24,073 tracks over (60 um gap)
   * - SL1 gap at 34%, adjustments of 0.25, 0.2 and 0.05
     - 801 gcells over (full row gap)
     - 216 (60 um), 199 (100 um)
   * - layer adjustments at 36%, 100 um gap
     - 465 gcells over (0.25, 0.2, 0.05)
     - 7 gcells over (0.1, 0.1, 0), none and GDS (0)
   * - first global route accepts overflow, so that the second with 100 rounds runs
     - the router stopped at the first route
     - the second route runs

The layer adjustments were the largest step. They held back 45% of met1 and
35% of met2 for pin access, but the detailed router did not need that room.
A layout at 34% that the global route had left six gcell edges over at
adjustments of 0.1 routed with no violation in one detailed route of 13 s.
At 45.1% the placement whose global route ended one gcell edge (3 tracks)
over was routed on in a trial with overflow allowed, and the detailed router
cleared every violation in 183 s. Global routing therefore now runs on every
track and must still end with no overflow.

These changes did not help and were not kept:

- larger sink clusters in the clock tree (3,817 tree buffers against 2,822),
- routability-driven placement (the same placement) and placement densities
  of 0.60 and 0.65 (worse), 0.50 (below what the cells need),
- wider west and east strips (45 and 50 um), narrower edge channels (45 and
  50 um), an 80 um SL1 gap, the middle row 6.9 or 13.8 um higher, and the
  read ports of SL0 and SL1 turned north (all worse at 45%),
- a placement region for the run queue, which pushed the labeler out of the
  pocket (-3 to -7 ns at placement and overflow over 20% of the die),
- soft blockages in the inner channels beside SL1, which forced a placement
  density of 0.58 and overflowed at 439 gcells,
- padding the cells around each gcell that stayed over and placing them
  again before another global route. That cleared the last gcell at 45%
  and at 38% before the repair on global routes. At 45% the repair's new
  cells overflowed again and did not settle in three rounds. At 38% the
  route closed, but the moved cells left two hold misses of 4 ps on global
  routes, and at 39% the full route after repair left -0.66 ns of hold.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Utilization
     - Result
   * - 2,431 x 1,519
     - 45.1%
     - global route one gcell edge over (3 tracks), in channel 2 under SL1
   * - 2,441 x 1,526
     - 44.0%
     - global route one gcell edge over
   * - 2,452 x 1,533
     - 43.1%
     - global route two gcell edges over
   * - 2,464 x 1,540
     - 42.0%
     - global route closes, then the full route after repair detours
       round the crowded channels and leaves -1.03 ns setup on global routes.
       With a second repair on those routes (a trial) it routed clean at
       -0.36 ns, but the ECO rounds diverged (-0.75, -2.29, -3.10 ns, 15
       slew misses left), because their new buffers were routed far round
       the crowded channel ends
   * - 2,501 x 1,563
     - 39.1%
     - global route one gcell edge over, after repair
   * - 2,515 x 1,572
     - 38.1%
     - global route two gcell edges over, after repair
   * - 2,488 x 1,555
     - 40.1%
     - routed with no violation; the ECO's new buffer nets near the top edge
       of LBL_RUN were routed far round the crowded channel end (a 175 um
       net took 2.7 mm) and one slew miss stayed after three rounds
   * - 2,544 x 1,590
     - 36.1%
     - GDS, every stage check passed, sign-off below

The congestion map of the routed layout shows the inner channels and the
gaps of the outer rows at 80 to 100% of their tracks, with the pocket less
full:

.. image:: routed_congestion.png

The routed layout is therefore made on 2,544 by 1,590 um:

::

    make final NUM_CORES=4 CORE_WIDTH=2544 CORE_HEIGHT=1590

Rebuilt with the same command after the outline in the flow's settings
changed, every stage ran again and the routed DEF came out byte
for byte the same, so the layout follows from the committed files and the
thread count alone.

The floorplan check also holds the placement to the plan's 60% per region.
At 45% the pocket came to 64.7% and the north edge channel to 61.6%, at
43.1% the pocket to 59.9%, and at 42.0% to 57.6%. The flow's settings hold
2,464 by 1,540 um (42.0%), which CI places and checks.

Sign-off of the routed layout
-----------------------------

The whole sign-off ran on the 36.1% layout with ``--record``:

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       ... 129.04 ps (at most 150) ... 0 of 14893 pins over
    PASS  drc          3 of 3 items passed, 1771 s
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (21.3%)
     - This pass (36.1%)
   * - synthesized cells
     - 49,246
     - 45,381
   * - setup slack, slow corner
     - +0.934 ns
     - +0.413 ns
   * - hold slack, fast corner
     - +0.034 ns
     - +0.033 ns
   * - shift mode, setup and hold
     - +22.2 ns, +0.034 ns
     - +21.6 ns, +0.033 ns
   * - clock slew at the registers, typical
     - 103 ps
     - 129 ps
   * - power, workload run
     - 145 mW
     - 142 mW
   * - static IR drop
     - 0.38%
     - 0.34% (6.1 mV)
   * - cell area, placed
     - 865,090 um2
     - 754,367 um2
   * - wire length
     - 4.51 m
     - 4.07 m

Worst paths by mode and corner (sign-off's timing reports):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), path
     - Hold (ns), path
   * - func, ss
     - +0.413, ``u_labeler.cur_start[0]`` to ``label_beam_sum[13]``
     - +0.307, ``u_cfar.stage1_data[38]`` to ``stage1_data[36]``
   * - func, tt
     - +3.903, ``region_ready`` to ``u_ping_close.region_data[36]``
     - +0.106, ``u_lbl_run.p1_rdata[0]`` to ``u_labeler.line_written[3]``
   * - func, ff
     - +4.688, ASSOC read to ``u_assoc.p1_rdata[19]``
     - +0.033, ``u_lbl_run.p1_rdata[0]`` to ``u_labeler.line_written[3]``
   * - shift, ss
     - +21.631, ASSOC read to ``u_assoc.p1_rdata[19]``
     - +0.307, ``u_cfar.stage1_data[38]`` to ``stage1_data[36]``
   * - shift, tt
     - +22.811, ASSOC read to ``u_assoc.p1_rdata[19]``
     - +0.106, ``u_lbl_run.p1_rdata[0]`` to ``u_labeler.line_written[3]``
   * - shift, ff
     - +23.278, ASSOC read to ``u_assoc.p1_rdata[19]``
     - +0.033, ``u_lbl_run.p1_rdata[0]`` to ``u_labeler.line_written[3]``

The worst setup path at the slow corner is now the multiply that forms the
beam sum from a run's start and end in the labeler, which the narrowed queue
entry brought in.

The sign-off noted that 42 of 45,378 compare points of the RTL check rest
on random cycles: 9 bits of ``label_beam_sum``, which the labeler now forms
by a multiply, and 33 bits of the merge and region-slice moments. Slack through the SRAMs, their power and the IR
drop rest on their typical-only views and are estimates.

What failed or went unchecked
-----------------------------

- The block does not close global routing at the specification's 45%, and
  the floorplan check fails the routed layout on utilization (36.1%).
- Each setting was judged on one placement. The spread between placements
  is large at 42% to 45%, and a setting that failed once may pass on
  another placement.
- The 40% layout might be finished by an ECO that keeps new buffers out of
  the channel end beside LBL_RUN. That was not tried.
