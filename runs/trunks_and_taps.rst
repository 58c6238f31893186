Clock trunks and spare taps (releases 1.7 and 1.8)
==================================================

Release 1.5 had three weak points for a hand-off review. The clock nets
routed on default rules with nothing to bound their coupling. The spare
groups bounded the distance between groups but not the distance from a tap
on a frozen driver to the nearest repeater (design review P1). And the
change of release 1.6 left sign-off's worst slew 1 ps under the limit,
because sign-off read the change's nets at up to 1.07 times the stage's own
figure. Release 1.7 brings every place of the rows within a tap's reach of
a spare ``buf_6`` and keeps the clock nets on default rules, after a
spacing rule on the trunks was built, measured and not kept. Release 1.8 is
HEADER_LOST on release 1.7 with the change stage's slew share taken from
that ratio.

Clock trunks at twice the spacing
---------------------------------

The trunks are the clock nets whose every load is a tree buffer or
inverter, including the nets behind the clock gates. A rule of twice the
spacing on met3 and met4 (``create_ndr``, ``assign_ndr``) was given to
them before the clock-tree stage's trial route and again before the real
global route, with the leaf nets left on default rules. It was tried on two
placements: release 1.5's (commit 996b30b, the same tree as release 1.5)
and release 1.7's (commit c995bec, against the same commit without the
rule). Coupling is the trunks' share of their wire capacitance in
sign-off's slow-corner parasitics (``make clock-trunks``). Sign-off's
figures come from ``signoff run --only slack,electrical,clocks``, the
correlation from ``make correlation`` on those runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5, default rules (release 1.5)
     - 1.5 placement, trunk rule
     - 1.7 placement, default rules
     - 1.7 placement, trunk rule
   * - trunks
     - 681
     - 681
     - 564
     - 573
   * - trunk wire (met3, met4; met1, met2)
     - 122.5, 4.5 mm
     - 101.1, 25.3 mm
     - 127.4, 3.6 mm
     - 106.9, 28.7 mm
   * - trunk coupling
     - 11.90 of 28.98 pF (41.0%)
     - 8.55 of 26.74 pF (32.0%)
     - 12.36 of 30.19 pF (40.9%)
     - 9.03 of 28.68 pF (31.5%)
   * - setup, hold (ns)
     - +0.442, +0.097
     - +0.446, +0.072
     - +0.377, +0.058
     - +0.527, +0.101
   * - skew (ns), clock slew (ps)
     - 0.392, 105.1
     - 0.336, 104.8
     - 0.466, 107.0
     - 0.418, 107.8
   * - correlation: delay over 5%, worst
     - 0, +3.97%
     - 2, +5.71% and -5.30%
     - 0, +4.98%
     - 1, +5.08%
   * - correlation: slack over 0.3 ns (tree, global route)
     - 22, 15
     - 18, 4
     - 20, 6
     - 230, 30

The clock arrived earlier with the rule at the 500 worst setup endpoints
(own timer session on sign-off's parasitics, ``flow/end_clocks.tcl``,
compared at the endpoints in both lists): by 0.111 ns on average on release
1.5's placement (0.005 to 0.180 ns, 477 endpoints) and by 0.182 ns on
release 1.7's (0.085 to 0.269 ns, 440 endpoints). The trunks carry a
quarter less coupling and 5 to 8% less capacitance in all. The cost showed first in the
clock-tree stage. Its trial route had 3,462 tracks over 115% of capacity
against 1,488 on default rules, and six repair rounds left 6 pins over the
slew limit (up to 2.37 ns at ``load_slew20911/A``), which the routing stage
then repaired. The two delay misses on that placement are read paths from
RGN1 and RGN0 through long repeater chains, where one net of each read
+22% and -25% of sign-off's capacitance on its global route. On release
1.7's placement the rule missed the delay limit at one path (the input
``region_ready`` to ``u_ping_close.region_data[45]``, +5.08%), and the
clock-tree stage's trial route read the slack of 230 of the 500 endpoints
more than 0.3 ns under sign-off (mean -0.268 ns).

So the rule is not kept: on both placements it loses the delay correlation
that the default rules hold, and its tracks crowd the trial route that the
clock-tree stage repairs on. The specification sets no crosstalk limit and
neither the flow nor sign-off analyses crosstalk, so the quarter less
coupling is not claimed against a limit. The commit that added the rule
was reverted (plan, Clock tree).

Spare taps
----------

A change taps the frozen netlist where its signal is. The weakest driver
that a change may tap is a drive-1 register output (``sdfxtp_1``, 44.3 fF at
the stage's 0.66 ns). With 10 fF already on its net (85% of the 14,893
register outputs on release 1.5 at sign-off) and a ``buf_6`` input, it
reaches about 100 um of straight distance. Tap groups of one ``buf_6`` and
its tie cell now bring every place of the rows outside the lanes within
100 um of a spare ``buf_6`` along the channels (plan, Spare cells).

.. list-table::
   :header-rows: 1

   * - Floorplan check item
     - Release 1.5
     - Release 1.7
   * - spare tap distance (at most 100 um)
     - 270 um at (615, 16) um, 3,743 of 12,387 places over
     - 100 um at (865, 146) um, 256 ``buf_6``
   * - spare cells out of lanes
     - ``spare_g31_dfrtp_0`` 3.7 um into the lane of gap SL0-SL1,
       ``spare_g33_dfrtp_0`` and ``spare_g33_buf_1`` in the lane of gap
       RGN0-LBL_EQ
     - 1,216 cells, none in the 8 lanes
   * - spare clock hang (at most 100 um)
     - 207.2 um (g26's second flop, ``pclk``)
     - 98.1 um (``spare_g59_dfrtp_1``)
   * - spare reach (at most 600 um)
     - 430 um, ``pclk`` flops in 6 groups
     - 430 um, ``pclk`` flops in 6 groups

The tap groups took three tries. Sited by the grid distance from where the
full groups' ``buf_6`` stood, 102 groups left a place 110 um away once
detailed placement had moved the full groups by up to 19 um. Counting the
full groups one grid step farther still left 110 um, and two steps needed
125 groups; the flow carries 128. Tap groups are placed firm at the middle
of their grid cell. With 12 by 6 um kept round an anchor, legalization had
pushed the three cells of release 1.5 into lanes; a full group now keeps 25
by 10 um clear, a tap group 10 by 4 um. The tree stage now joins a spare
flop only to a leaf whose driver lies within 100 um, and one with no such
leaf of its own clock takes one of the other, which moved g26's second
flop from ``pclk`` to ``clk``.

Each new item of the floorplan check fails once in continuous integration
on a bad input: tap groups dropped from the north-west corner
(``ci-floorplan-tap-bad``), a spare cell moved into the lane of the west
strip (``ci-floorplan-lane-bad``) and a spare flop moved to the far corner
from its leaf (``ci-floorplan-hang-bad``).
