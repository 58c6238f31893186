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

Release 1.7
-----------

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` at commit a50d811 from
an empty build folder built release 1.7, with the clock nets on default
rules, and gave SIGNOFF PASS (29 passed). Its ``6_eco.def`` is the same,
byte for byte, as the default-rule layout of the trial above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.5 (7d09f36)
     - Release 1.7 (a50d811)
   * - setup at ss, hold at ff
     - +0.442, +0.097 ns
     - +0.377, +0.058 ns
   * - shift setup at ss and ff, hold
     - +20.29, +22.90 ns, +0.097 ns
     - +20.25, +22.87 ns, +0.058 ns
   * - capture setup at ss and ff, hold
     - +19.67, +22.90 ns, +0.097 ns
     - +17.85, +22.41 ns, +0.058 ns
   * - cell area, power, IR drop
     - 794,727 um2, 144.1 mW, 0.32%
     - 806,536 um2, 143.3 mW, 0.32%
   * - clock latency at ss, skew, clock slew
     - 4.09 ns, 0.392 ns, 105 ps
     - 5.83 ns, 0.466 ns, 107 ps
   * - correlation: delay over 5% (worst); slack over 0.3 ns
     - 0 (+3.97%); 22, 15
     - 0 (+4.98%); 20, 6
   * - density at global placement (pocket, north edge, channel 2)
     - 69.0%, 63.8%, 60.7%
     - 69.1%, 64.1%, 60.9%

The clock report, the four-state reset check, the scan shift through all 8
chains, eqcheck (EQUIVALENT) and the hand-off views with their checks pass.
The slack prediction and the density rule still miss and stay in
``signoff/pending``. Release 1.7 has 11,809 um2 more cell area than
release 1.5, of which the tap groups are 1,922 um2. Its tree has 2,120
buffers against 2,079 and a latency 1.7 ns longer at ss; the tree was
built with the same settings from a placement that differs by the spare
cells alone, and the cause of the longer latency was not traced. Setup is
0.065 ns and hold 0.039 ns less than on release 1.5, so release 1.5
remains the base with more slack, and release 1.7 the one whose spares
every tap reaches.

Release 1.8: HEADER_LOST on release 1.7
---------------------------------------

The same patches and stage, with ``signoff/wcd_eco.toml``'s ``[frozen]``
start at release 1.7's ``6_eco.def`` and the same keep list. The change
stage now holds the change's nets to 0.88 of the slew limit (0.66 ns):
sign-off had read release 1.6's nets at up to 1.07 times the stage's
figure, and 0.95 / 1.07 is 0.888. Its reaches come from the cells' tables
at that share (plan, Spare cells), and a register with reset reaches as
its own table allows (48 fF at drive 1), which took the run queue's head
flag bit to a repeater 67 um away. The stage took 34 spare cells of 12
groups, four of them tap groups:

::

    role                   cell                     master   place (um)       distance (um)
    queue flag             spare_g59_dfrtp_0        dfrtp_1  1218.1 719.4     84
    refusal                spare_g59_nand2_0        nand2_1  1221.5 724.9     9
    token mark             spare_g18_dfrtp_1        dfrtp_1  1735.6 548.1     69
    waiting ping mark      spare_g18_dfrtp_0        dfrtp_1  1726.4 548.1     122
    closing ping mark      spare_g61_dfrtp_1        dfrtp_1  1793.5 621.5     131
    sticky bit             spare_g01_dfrtp_1        dfrtp_1  863.9 61.2       51
    held bit               spare_g26_dfrtp_1        dfrtp_1  742.0 311.4      343
    copied bit             spare_g01_dfrtp_0        dfrtp_1  853.8 66.6       107
    STATUS bit 11          spare_g02_a21oi_0        a21oi_1  348.2 34.0       140
    copy repeater 1        spare_t10_buf_0          buf_6    745.0 85.7       128
    head_bit repeater 1    spare_g64_buf_1          buf_6    1415.7 482.8     77
    summary_beat repeater 1 spare_t17_buf_0          buf_6    1684.8 425.7     41
    refusal repeater 1     spare_t112_buf_0         buf_6    1135.0 746.6     108
    refusal repeater 2     spare_g17_buf_1          buf_6    942.8 482.8      456
    status_read repeater 1 spare_t01_buf_0          buf_6    613.0 25.8       45

(an excerpt; ``build/wcd/reports/7_change_map.txt`` has every row and
connection). The stage counted 66 nets of the change and 152 neighbours
rerouted, 218 in all. Sign-off's ``frozen`` check counted 298, against a
goal of 500 derived from the stage's count (``signoff/wcd_eco.toml``),
with 0 cells added, removed, moved or resized and ports, pins, pin order,
outline, placement, base layers and clock tree kept. Against release
1.7's routes the change takes 103 um of met1 and 356 um of met3 off and
adds 549 um of met2, 1,462 um of met4 and 739 vias, since the rerouted
neighbours come out shorter. Global routing of the change's nets ended
without overflow, and detailed routing with 0 violations and 0 antenna
faults.

Slew of the change's nets, the worst pin of each of the 66, with the
stage's extraction and with sign-off's slow SPEF in the same timer:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage
     - Sign-off
   * - worst net (``u_run_builder.run_entry0[40]``, into the token bit's
       ``a21oi`` in g59)
     - 0.637 ns
     - 0.645 ns
   * - ratio over the 36 nets above 0.2 ns
     -
     - 0.960 to 1.072 times the stage

So sign-off reads every net of the change at 0.645 ns or less, under the
0.7125 ns aim (95% of the limit), and the spread on this layout is the
same as on release 1.6.

Sign-off at ss, tt and ff, release 1.7 against release 1.8:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional, ss
     - +0.377 / +0.377 ns
     - +0.313 / +0.215 ns
   * - functional, tt
     - +3.531 / +3.530 ns
     - +0.113 / +0.089 ns
   * - functional, ff
     - +4.280 / +4.279 ns
     - +0.058 / +0.044 ns
   * - shift, ss / ff
     - +20.252 / +20.250 ns, +22.870 / +22.869 ns
     - +0.313 / +0.310 ns, +0.058 / +0.057 ns
   * - capture, ss / ff
     - +17.845 / +17.842 ns, +22.405 / +22.408 ns
     - +0.313 / +0.310 ns, +0.058 / +0.057 ns

Also run on release 1.8: eqcheck against the changed RTL (EQUIVALENT),
sign-off ``equiv`` and ``rtl``, the four-state reset check on the changed
netlist, the hand-off views with their checks, and ``make eco-bench``
(BENCH FAIL on the frozen RTL with 5 failures, the same-cycle ``CLEAR``
among them, and BENCH PASS on the changed RTL): all pass. The scan check
of the changed netlist failed in the run, because its reader of the
change's map did not know the repeater groups' names; with the reader
mended (0dee1c7) it passes on the same build, all 8 chains shifting and the
change's 7 flops on no chain. ``runs/layout_45_r18_header_lost.png`` marks
the change's cells (blue) and nets (red).

What was not run
----------------

- No noise or crosstalk analysis, as for every layout; the trunk rule's
  gain in coupling is not judged against any limit.
- The bench run's same-cycle phase needs probes inside the design, so
  sign-off's ``header_lost`` run leaves it out; only ``make eco-bench``
  runs it.
- The longer clock latency of release 1.7 was not traced.
- One placer seed for each layout.
