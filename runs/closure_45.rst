Correlation and the labeler change at 45%
=========================================

This record covers the work on the 45% outline after release 1.0: where the
correlation misses came from, the fit of the unit R and C on the 45% layout,
the labeler's early read (design review R2), and the layout of the RTL with
that change. Every run used 4 threads unless a line says otherwise, and the
outline of run record The 45% outline.

Where the slack offset came from
--------------------------------

The correlation of the 45% layout found the clock-tree and global-route
stages 0.2 ns more optimistic than sign-off on average, with 118 and 130 of
500 endpoints over 0.3 ns. We timed the same 500 endpoints on the routed
layout before and after the ECO with our own extraction (maximum rules):

.. list-table::
   :header-rows: 1

   * - Difference at the 500 endpoints
     - Mean (ns)
     - Over 0.3 ns
   * - clock-tree stage less routed layout
     - +0.245
     - 158
   * - routed layout less the ECO's result
     - +0.100
     - 93
   * - the ECO's result less sign-off
     - -0.145
     - 31
   * - clock-tree stage less sign-off
     - +0.201
     - 118

Of the 118 endpoints over 0.3 ns after the tree, 113 lost more than
0.15 ns in the ECO. The ECO held every net to 85% of the slew limit with
10% of that in hand (0.574 ns), while the stages before it aimed at 80% and
90%, so it found 449 pins to repair and put 306 repeaters on nets that had
met timing. The worst case was the run queue's read-pointer decode into
``head_entry[12]``: two buffers on one 0.296 pF net took the path from
+0.671 to +0.029 ns.

The fix puts the slew aim where the estimate is timed. Repair on the trial
and final global routes now aims at 75% of the limit, so the repeaters are
placed and timed before routing. The clock-tree stage's trial route is also
routed as the routing stage routes it, without the tree's clock rule and
with up to 100 rip-up rounds, and its driver repair on the updated routes
runs until no limit is missed, for at most three rounds. On the same RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage (ns)
     - Global route (ns)
     - Routed (ns)
     - After ECO (ns)
     - Pins for the ECO
   * - release 1.0 (aims 80% and 90%)
     - +0.801
     - +0.677
     - +0.504
     - +0.029
     - 449
   * - trial as routed, aims 80% and 90%
     - +0.801
     - +0.677
     - +0.487
     - +0.225
     - 422
   * - trial as routed, aims 75%
     - +0.715
     - +0.832
     - +0.576
     - +0.285
     - 143

The last run read +0.392 ns of setup and +0.065 ns of hold at sign-off
(``signoff run --only slack,electrical``), and its correlation:
::

    check                count    worst     mean mean_abs  over  limit   verdict
    delay, estimate        500   +9.314   +0.197    0.913     7  5 %     FAIL
    slack, clock tree      500   +1.535   +0.130    0.187    60  0.3 ns  FAIL
    slack, global route    500   +1.428   +0.090    0.177    57  0.3 ns  FAIL

The ECO now costs 0.018 ns on average at these endpoints and 13 of them
lose over 0.3 ns. Of the 47 other endpoints over 0.3 ns after the tree, 42
are the labeler's alias roots, which the tree stage's trial route reads
about 0.6 ns faster than the routing stage's own route. The seven paths over
5% in delay all run from ``u_ping_close.result_root[0]`` into
``result_word``, a ripple of short nets on which the global-route estimate
puts 30 to 60% more capacitance than extraction (0.005 against 0.008 pF),
so the estimate is 9% slow. The unit values are fitted to the total
capacitance of nets over 20 fF and do not see this.

The correlation script also gave no delay for a path under
``set_max_delay -ignore_clock_latency`` (a pclk register into clk), because
that path starts before any clock pin switches. It now counts such a path
from the ideal edge at the clock's source.

The fit on the 45% layout
-------------------------

The fit of run record The 45% outline raises met4's unit resistance from
0.157 to 0.430 ohm/um and the placement estimate's capacitance by 11 to
12%. Timed on the release layout itself, without a rebuild, the fitted
values make the stages slightly more optimistic, not less:

.. list-table::
   :header-rows: 1

   * - Units
     - Tree stage, mean and over 0.3 ns
     - Global route, mean and over 0.3 ns
     - Delay over 5%
   * - in the kit now
     - +0.201, 118
     - +0.172, 130
     - 6
   * - fitted on the 45% layout
     - +0.236, 120
     - +0.210, 128
     - 6

The slack offset lies in the ECO and the routes, not in the units. Rebuilt
with the fitted units, the clock-tree stage stopped on its own checks each
time: 139 pins over a limit and -0.567 ns at first, and with rounds of
driver repair 139, 80 and 98 pins, and 74 with the 75% aim. The trial route
ends with congestion at the corner of the pocket and LBL_RUN, and with the
higher met4 resistance its detours (one 350 um net routed with 0.466 pF)
reach 2 ns of slew. So the kit keeps the units fitted on the 21% and 36.1%
layouts, the fit on the final layout was not applied, and no second fit was
taken. The correlation limit stays a listed miss.

The labeler's early read
------------------------

The bench run ``triples`` dropped 9,392 of 52,564 runs, because a cycle that
retires a current run without reading a previous run left the read side
idle. Now the run at the queue head reads the next previous run's root in
that cycle, unless the last consumed run also touches the head, so a cycle
never holds a second union. The model came first, then the RTL. A review
against the requirements and the plan, with the model first, found the RTL
correct but faster than the model by a cycle at walk changes (a new line's
first read, a load into an idle labeler, a walk that ends with previous
runs unread), which made the model's expected outputs for the ``queue``
case wrong. The model now makes the RTL's decisions, and ``make
walk-match`` compares every read, retirement and drop of 19 streams with
the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``triples`` on the RTL
     - 9,392 of 52,564 runs dropped
     - none dropped
   * - three-line tiles, cycles a line (RTL)
     - 153.3 (model)
     - 103.7
   * - worst of the search, cycles a line (model)
     - 153.3
     - 128.0 (the comb, and one-beam columns)
   * - cells after synthesis
     - 45,302
     - 45,684 (+0.8%)
   * - cell area after synthesis (um2, with macros)
     - 2,824,277
     - 2,823,697
   * - sign-off bench, coverage, mutants
     - pass
     - pass (16 of 16, lines 100%, branches 99.3%, 27 of 30 and 20 of 20)

Layout of the labeler change
----------------------------

The new RTL places with +0.501 ns at placement, but the flow stopped at the
clock-tree stage: after the tree and 1,972 hold buffers the trial route
ends with congestion, and rounds of driver repair left 58, 54 and 83 pins
over a limit. The flow of release 1.0 stopped at the same place (62 pins),
so the change of the flow is not the cause. A full global route of that
tree stage ended 8 gcell edges over (GRT-0116), and on another placement
the router named the cut: 1,002 nets cross x = 890 um, west of LBL_EQ, SL1
and RGN3, where it counts 1,071 tracks.

.. list-table::
   :header-rows: 1

   * - Try
     - Hold buffers at the tree
     - Result
   * - the flow as above
     - 1,972
     - tree stage, 60 pins over a limit
   * - hold margin 0.05 ns at the tree
     - 2,108
     - tree stage, 51 pins
   * - chains step through each clock gate's flops in turn
     - 468
     - tree stage, 16 pins, congestion up to 219%
   * - the same inside squares of 153 um
     - 648
     - tree stage, 5 pins
   * - the same inside squares of 77 um, six rounds
     - 1,421
     - global route 175 places over, detailed routing diverged (56,778 then 82,941 violations), stopped
   * - placement density 0.62, 0.65
     - 2,386, 1,290
     - tree stage, 14 and 6 pins
   * - tree stage judged on hold only, global route may leave gcell edges to the detailed router
     - 1,972
     - global route 6 places over, detailed routing clean in 5 passes, +0.167 ns on global routes

Grouping the chains by clock gate cut the hold buffers by up to three
quarters, since the run queue's 128 clock gates arrive up to a few hundred
ps apart at the fast corner, but every grouping lengthened the chains
through the pocket and crowded it more, so the chains stay stitched by
location.

The last try is the flow now. The tree stage's checks of setup and limits
judged a trial route that ends with congestion, while the routing stage
routes afresh and repairs on its own routes. The ECO judges both on
extracted wires. On the routed layout (+0.062 ns at our extraction) the
ECO at 85% of the slew limit undid its rounds, since each repair cost up
to 1 ns of setup. At the limit itself it kept +0.014 ns, but sign-off read
-0.139 ns at three endpoints (the input ``region_ready`` into
``u_ping_close.region_data``) and two pins at 0.97 ns of slew that our
quick reading of most nets had put under the limit. The ECO now prices
every net exactly and aims 0.15 ns over zero, which gave +0.168 ns at our
extraction (8 threads).

Sign-off of the labeler change
------------------------------

The layout was built from an empty build folder and checked with ``make
signoff NUM_CORES=4`` at commit da61af6:
::

    SIGNOFF FAIL wcd (not signed off): 27 passed; failed: slack, electrical, record
    fail setup/func/ss_100C_1v60: -0.13998 ns (at least 0), region_ready to
        u_ping_close.region_data[63]$_DFFE_PP0P_/D; 3 of 30332 endpoints miss
    fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf24771/A 0.9665 ns
        (at most 0.75), load_slew24717/X 0.9552 ns (at most 0.75)
    fail setup_slack_ns: -0.13998, recorded as 0.25011 (within 0.256)

DRC, LVS, antenna, IR drop (0.33%), power (141.6 mW), clocks (117 ps at the
registers), bench, gate-level simulation, coverage and mutants passed. The
own checks: clock reports, four-state reset, scan shift through all eight
chains, equivalence of the final netlist with the RTL and the hand-off
checks passed. The floorplan check failed its density item (pocket 63.1%,
north edge channel 60.6%), and the correlation:
::

    check                count    worst     mean mean_abs  over  limit   verdict
    delay, estimate        500   +8.985   +0.490    0.976     2  5 %     FAIL
    slack, clock tree      500   +2.593   +0.138    0.373   264  0.3 ns  FAIL
    slack, global route    500   +1.420   -0.024    0.144    32  0.3 ns  FAIL

.. image:: layout_45_walk.png

.. image:: layout_45_walk_congestion.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (8555d6d)
     - Labeler change (da61af6)
   * - setup slack at ss (ns)
     - +0.250
     - -0.140
   * - hold slack at ff (ns)
     - +0.064
     - +0.106
   * - cells after synthesis
     - 45,293
     - 45,675
   * - cell area (um2)
     - 791,294
     - about 791,200
   * - wire (m)
     - 4.36
     - 4.39
   * - power (mW)
     - 142.8
     - 141.6
   * - density at global placement, worst part
     - 66.4% (pocket)
     - 63.1% (pocket)
   * - delay over 5%
     - 6
     - 2
   * - endpoints over 0.3 ns after the tree, after global route
     - 118, 130
     - 264, 32

Worst paths of this layout: setup at ss in functional mode from the input
``region_ready`` into ``u_ping_close.region_data[63]`` (-0.140 ns), shift
mode +20.48 ns (SL1 ``dout1[21]`` into ``p1_rdata[21]``), and hold at ff in
both modes +0.106 ns on the scan link from ``g_entry[32].entry_data[41]``
to ``g_entry[88]``. The fast corner's functional setup and the typical
corner pass with more room.

What failed or was not checked: the fit was not applied and no second fit
was taken; the ECO's own extraction and sign-off's differ by 0.3 ns on the
``region_ready`` path and by over 0.2 ns of slew on two nets, which we have
not explained; the tree stage's trial route is congested, so its slack is
no guide (264 endpoints over 0.3 ns). Next we would move ``region_ready``'s
first flop next to its port, or give the path its own repair from
sign-off's parasitics, look at how the two extractions treat the nets of
the input buffers, and take load off the west cut by keeping the labeler
east of it.
