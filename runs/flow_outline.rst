Routed layout on the flow's outline
===================================

The layout of the previous record was routed on 2,544 by 1,590 um (36.1%),
because on the flow's own outline of 2,464 by 1,540 um (42.0%) the run
queue's ring read missed by 1.03 ns on global routes. This pass found that
the placement estimate was the larger part of that miss, refitted it, and
then closed the 42% outline at sign-off. Every run here used 4 threads.

.. image:: layout_42.png

Placement estimate
------------------

On the 36.1% layout the slack after the clock tree was 0.22 ns optimistic
on average against sign-off (183 of the 500 endpoints over 0.3 ns), while the
repair on global routes changed only a few dozen cells. So the error lay in
the placement estimate, whose unit values came from the 21% layout of the
first full pass. Routed nets in the crowded channels run longer than their
Steiner trees, and more so at 36% than at 21%.

``make fit-rc FIT_PLACEMENT_ONLY=1`` now fits only the estimate's horizontal
and vertical values and keeps the layer values, because a refit of those
had raised the global-route misses (run record RC fit and correlation). On
the 36.1% layout the fit gave 0.2108 fF/um and 1.2876 ohm/um horizontally
(from 0.1845 and 1.1072) and 0.1758 fF/um and 1.1573 ohm/um vertically
(from 0.1659 and 1.1742). The same outline, built again with them:

.. list-table::
   :header-rows: 1

   * - 2,544 x 1,590 um
     - First estimate (commit 63d710c)
     - Refitted estimate
     - Fitted again on that layout
   * - sign-off setup, slow corner
     - +0.413 ns
     - +0.733 ns
     - +0.639 ns
   * - delay over 5%
     - 3 (worst +12.0%)
     - 1 (+5.9%)
     - 1 (+5.0%)
   * - post-tree slack over 0.3 ns
     - 183
     - 18
     - 38
   * - post-global-route slack over 0.3 ns
     - 26
     - 5
     - 4

The second fit moved the values by under 6% and did not improve the
result, so the first refit stands (commit 602f1fe). The sign-off figures of
this table come from ``signoff run --only slack``.

With the pessimistic estimate the repair after the clock tree works on the
run queue's read before the routes exist. The 42% outline then reached
+0.114 ns on global routes, against -1.033 ns before. The 45% outline did
not gain: its first global route ended 12 gcells over and the second 17
gcell edges over (0.6 tracks each), against one edge before. A placement
estimate fitted to the 42% layout itself made its global route end 212
gcells over, so it was not taken either.

Repair on the routed layout
---------------------------

At 42% the finished layout met setup (+0.243 ns on the flow's extraction)
with 12 pins over the slew limit. The ECO stage's own rounds diverged as in
the 42% trial of the previous record: setup went to -0.092, -0.801 and
-0.394 ns with one slew miss left, since each round's new buffers were
routed far round the crowded channel ends. A trial that let the router go on
from the earlier, unrefitted layout stopped in a loop of 4 to 8 spacing
violations and was ended.

The ECO stage now takes the router's own routed-timing repair from its stage
hook (``tools/README.rst``). It extracts, repairs, routes and extracts
again, undoes a round that loses slack or breaks limits, and puts new
repeaters where their wires went. It ended at +0.268 ns with one slew miss,
and with 10% of each limit kept in hand by its design repair, with none.

Sign-off findings and their fixes
---------------------------------

``signoff run --only slack,electrical`` then found what the flow's own
timer did not see. Each fix below is in the flow, and each row is one
rebuild of the 42% layout.

.. list-table::
   :header-rows: 1

   * - Found
     - Cause and fix
     - Setup at sign-off
   * - 64 pins over the slew limit (worst 0.95 ns), ``apb_penable`` without
       a port buffer
     - Setup repair after the tree sizes down cells it does not time, and
       the nets behind ``scan_en`` and ``test_mode`` carry no transition under
       case analysis (0.022 ns in the flow's timer where sign-off reads
       0.98). It took scan_en's inverters from inv_8 and inv_12 to inv_1 and
       inv_2. Design repair after the tree, on global routes and in the ECO
       now takes the case-analysis nets too
     - +0.461 ns
   * - 42 pins over (the SCE pins of the run queue, 0.96 ns)
     - That option reaches only the ports' own nets. Those repairs now run
       with the cases lifted and set back from each mode's SDC
     - +0.494 ns
   * - ``apb_penable`` without a port buffer
     - Setup repair after the tree removed it. A buffer that is the only
       cell on a port's net is now kept from the tree on (289 ports)
     - +0.067 ns
   * - stage stop: -0.150 ns on global routes at ``u_rgn2`` ``din0[1]``
     - The route after the repair detoured a net that the repair had timed.
       Where setup or hold misses on the final global routes the repair now
       runs once more
     - (no layout)
   * - 3 pins on one net at 0.79 ns, which the flow's extraction put at
       0.68 ns
     - The ECO now holds every net to 85% of the SDC's slew limit
       (``ECO_SLEW_SHARE``)
     - +0.134 ns
   * - none
     - slack and electrical pass
     - +0.110 ns, hold +0.045 ns

At the same time the 36.1% layout of the refitted estimate failed the whole
sign-off's electrical check with 1,260 pins over (worst 4.08 ns, the scan_en
tree), which the first row explains. That run was stopped after LVS, and
the layout was not built again on that outline.

The routing stage no longer judges hold on the global-route estimate, since
antenna jumpers move wires after its last hold repair and left one end 7 ps
short there. It still stops under its hold floor, and the ECO stage and
sign-off judge hold on extracted wires.

Sign-off of the 42% layout
--------------------------

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` on commit 37bce57 built
the layout from a clean build folder and ran the whole sign-off and the own
checks:

::

    PASS  electrical   19 of 19 items passed, 397 s
    PASS  slack        45 of 45 items passed, 399 s
    PASS  clocks       16 of 16 items passed, 679 s
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  lvs          11 of 11 items passed, 762 s
    PASS  ir           2 of 2 items passed, 721 s
    SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clock reports, the floorplan check (utilization 42.2% of the core less
macros, pocket 58.4%), the four-state reset check, the scan shift check of
the final netlist and the equivalence of the final netlist with the RTL
passed. The correlation failed (below). The routed DEF came out byte for
byte the same as that of the separate build the fixes were made in.

.. list-table::
   :header-rows: 1

   * - Figure
     - 36.1% (first estimate)
     - 42.0%
   * - synthesized cells
     - 45,381
     - 45,293
   * - setup slack, slow corner
     - +0.413 ns
     - +0.110 ns
   * - hold slack, fast corner
     - +0.033 ns
     - +0.045 ns
   * - shift mode, setup and hold
     - +21.6 ns, +0.033 ns
     - +21.9 ns, +0.045 ns
   * - clock slew at the registers, typical
     - 129 ps
     - 118 ps
   * - power, workload run
     - 142 mW
     - 142 mW
   * - static IR drop
     - 0.34%
     - 0.35% (6.3 mV)
   * - cell area
     - 754,367 um2
     - 765,634 um2
   * - wire length
     - 4.07 m
     - 4.40 m

The kit set-up now feeds synthesis a different wire model, so the netlist
has 97 cells fewer than at the freeze and 638,104 um2 of cells after the scan
swap, against 635,886.

Worst paths by mode and corner (sign-off's timing reports):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), path
     - Hold (ns), path
   * - func, ss
     - +0.110, ``u_region.u_slice2.update_hit1`` to RGN2 ``din0[14]``
     - +0.282, run queue entry 111 to entry 15 (scan input)
   * - func, tt
     - +4.383, ``region_ready`` to ``u_ping_close.region_data[48]``
     - +0.084, the same
   * - func, ff
     - +4.833, LBL_RUN read to ``u_lbl_run.p1_rdata[19]``
     - +0.045, the same
   * - shift, ss
     - +21.934, LBL_RUN read to ``u_lbl_run.p1_rdata[19]``
     - +0.282, the same
   * - shift, tt
     - +22.979, the same
     - +0.084, the same
   * - shift, ff
     - +23.423, the same
     - +0.045, the same

The congestion map of the routed layout shows the inner channels, the
west and east strips and the gaps of the outer rows at 80 to 100% of their
tracks, with the soft-blocked lanes down the middle of the gaps and the
pocket's centre less full:

.. image:: layout_42_congestion.png

The worst setup path moved from the labeler's beam-sum multiply to the
write data of the region slices into RGN2, which cross channel 2.

Correlation on the 42% layout
-----------------------------

::

    check                count    worst     mean mean_abs  over  limit   verdict
    delay, estimate        500   +8.334   +0.410    0.715     1  5 %     FAIL
    slack, clock tree      500   +1.859   +0.162    0.200    96  0.3 ns  FAIL
    slack, global route    500   -1.055   +0.046    0.099    29  0.3 ns  FAIL

The tighter outline brings the detours back that the refit took out at
36.1%. Most post-tree misses are on the run queue's read and on write data
into RGN2 and RGN3, whose nets cross the crowded channel ends. Both limits
stay open.

What failed or went unchecked
-----------------------------

- The 45% outline still does not close global routing, and the 42% layout
  is within the floorplan check's band of 45% +- 3 only.
- The 42% layout is one placement. Its stages end close to their gates
  (setup +0.114 ns on global routes, +0.043 ns after the ECO on the flow's
  extraction), and small changes of the flow moved it by a few tenths of a
  nanosecond in the runs above.
- The correlation limits are missed on both outlines.
