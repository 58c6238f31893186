Extraction, synthesis model and routing margin
==============================================

This record follows release 1.1 (commit d5eb33b, run record Correlation at
its causes), which passed the sign-off command with the delay limit of the
correlation met but 11 and 10 of the 500 worst endpoints over 0.3 ns in
slack after the tree and after global routing, and the density rule
missed. That record left five things: the layout tool's extraction, which
read more than sign-off's; a netlist that every refit changed; routing
that turned on a few per cent of unit R and C at RGN3; cell area; and the
endpoints of ``u_cdc`` and of the outer rows' SRAM addresses. Every run
used 4 threads, the RTL of d5eb33b and the 45% outline (core 2,432 x
1,520 um, die 3,781,973 um2).

The two extractions
-------------------

Sign-off's extraction script (``parasitics/ss_100C_1v60.tcl`` in its build
folder) reads the routed layout, sets the kit's cut resistances, selects
model 0 of ``rules.openrcx.sky130A.max.calibre`` and runs OpenRCX with its
default options. The flow's extraction used the same rules file and cut
values, so the options were tried one at a time on the signed-off layout
of d5eb33b against sign-off's SPEF of it:

.. list-table::
   :header-rows: 1

   * - Extraction of the signed-off layout
     - Wire C (pF)
     - To ground / coupling (pF)
     - Wire R
     - Setup against sign-off's SPEF, median of the 500 worst ends (ns)
   * - sign-off (OpenRCX)
     - 905.3
     - 454.1 / 451.2
     - 8.92 Mohm
     - 0
   * - layout tool, present engine (as d5eb33b)
     - 948.4 (+4.8%)
     - 540.2 / 408.3
     - -3.2%
     - -0.102
   * - the same with ``define_process_corner``, or with ``-cc_model 10
       -context_depth 5 -coupling_threshold 0.1``
     - 948.4
     - 540.2 / 408.3
     - -3.2%
     - not timed
   * - layout tool, engine of commit e6c046fa (or 164eeb49, 79f63564)
     - 909.8 (+0.5%)
     - 479.0 / 430.7
     - -2.7%
     - -0.034
   * - the same with ``-lef_res``
     - 909.8
     - 479.1 / 430.6
     - -1.9%
     - not timed

The cause is the layout tool's present extraction engine, which puts 19%
more capacitance to ground than OpenRCX on the same wires; the options of
the command change nothing. The earlier engine reads each net within 0.93
to 1.07 of sign-off's capacitance from the 10th to the 90th percentile
(1.003 at the median). Every layout session of the flow now selects it
(``tools/hooks/session.tcl``), so that the fit, the finishing and ECO
stages and the hand-off views extract what sign-off extracts. Resistance
stays 2.7% under sign-off's, and 277 of the 500 ends still differ by more
than 0.05 ns, from the per-net spread. On the same layout (commit 6397186
with the values of d5eb33b, identical to release 1.1 up to the routing
stage) the finishing stage's extracted setup moved from +0.867 to
+0.966 ns, against +1.066 ns at sign-off. On four layouts below, the worst
setup of the ECO stage's own extraction read within 0.003 to 0.065 ns
of sign-off's (+0.253 against +0.256, +0.938 against +0.924, +0.342 against
+0.407 and +0.406 against +0.455 ns), where d5eb33b read 0.199 ns under.

A netlist that a refit leaves alone
-----------------------------------

Synthesis now reads a wire model of its own (``flow/kit/synthesis_rc.tcl``,
in the plan's Wire estimates and correlation), kept at the values of the
first fit to the maximum rules, and its signature no longer holds the
layout's fitted values. The netlist of release 1.1 (md5 979b45ca) came out
byte for byte the same with the values of d5eb33b and with the two refits
on it below. Synthesis at high effort (Cell area, below) then changed the
netlist once, on purpose, and its netlist (md5 c4922139) came out the same
with four sets of layout values: those of d5eb33b, the first and second
refits on its netlist (the first being the values of 7183d09), and those of
ff61d72.

Refits and routing margin
-------------------------

The first refit, on the signed-off layout with the new engine, moved met4's
resistance by -7.9%, met2's by +6.1%, met3's capacitance by -3.6% and the
placement estimate's horizontal capacitance by -4.8%. On the netlist of
d5eb33b a fit on the layout rebuilt with those values moved no value by
more than 2.4% (met1's resistance). With the release set-up below (a new
netlist and the RGN3 corner kept free), the fit on the rebuilt layout
(commit 7183d09) moved met4's resistance by +7.3%, the vertical placement
estimate by -3.5% and -3.8% and met2's capacitance by -3.0%. The block was
rebuilt with those values (commit ff61d72), and a third fit on that layout
moves no value by more than 2.7% (met4's resistance; met3's -2.4%, the
vertical placement resistance +2.1%, the rest under 2%). So the values
took two rounds on the release netlist.

Routing was judged on the clock-tree stage's database in two ways: the
flow's own global routes, and a probe that routes the same database with
every signal layer's capacity cut by 5% and counts the gcell edges over,
by part of the floorplan. The south edge channel from the RGN2-RGN3 gap to
RGN3's first 300 um was the worst part on every layout:

.. list-table::
   :header-rows: 1

   * - Layout (unit values, change)
     - Trial route after the tree, pins over a limit at the end
     - Global route, edges over
     - Probe at 5% less capacity, edges over (RGN3 corner)
   * - release 1.1 (values of d5eb33b)
     - 0
     - 0
     - 334 (60)
   * - first refit, same netlist
     - 0
     - 0
     - 437 (81)
   * - second refit, same netlist
     - 14
     - 0
     - 419 (73)
   * - fit to sign-off's SPEF of d5eb33b, same netlist (run record
       Correlation at its causes)
     - congested, 55 hold misses
     - not reached
     - 1,692 (74)
   * - second refit, core pins moved to the RGN3-ASSOC gap
     - 11
     - 5 (RGN3 corner)
     - not run
   * - second refit, RGN3 mirrored (write port toward the east gap)
     - 44
     - 3 (RGN3's east end)
     - not run
   * - second refit, placement aiming at 90% route use
     - 0
     - 0
     - 51 (15)
   * - second refit, blockage over the RGN3 corner, density target 0.56
     - 0
     - not run
     - 172 (0)
   * - release set-up (corner blockage, synthesis at high effort), values
       of d5eb33b
     - 0
     - 0
     - 158 (0)
   * - release set-up, first refit (commit 7183d09)
     - 0
     - 0
     - 288 (9)
   * - release set-up, its refit (commit ff61d72, release 1.2)
     - 0
     - 0
     - 689 (8)

The nets in that corner are mostly local: of the 1,094 nets whose global
routes enter the first 300 um of the south edge channel at RGN3 on the
second refit, 613 have every pin inside it. Turning RGN3 or moving the
core pins moved the overflow with the write port or left it in place, so
the corner is full of local logic rather than of wires that cross it. A
soft placement blockage over it removes that logic: with it, the probe
found no edge over in the corner. Placement that aims at 90% route use
(``-routability_target_rc_metric 0.9``) also gave margin everywhere, but
filled the pocket to 84.9% at global placement, and the layout ended at
+0.256 ns setup with two output pins at the slew limit, so it was not
kept.

Cell area
---------

Where the area of release 1.1 comes from, and the settings tried for it,
are in run record Cell area at the 45% outline. Global placement adds
101,803 um2 (18,216 repeaters and resized cells, nearly all for slew and
load on paths with over 1 ns of slack), and the pocket fills to the
target that the placer raises to what the cells need, so the density rule
cannot be met by area alone: every part is under 60% only if the cells
need at most about 0.61 of the free area, 703,000 um2 at the end of global
placement against 744,000. Synthesis at high effort was the one setting
that gave area back without losing setup (14,100 um2 less at global
placement on the values of d5eb33b, placement setup -0.09 ns in place of
-1.19 ns). It left global routing 118 places over in the south edge
channel at x = 800 to 1,100 um, the RGN3 corner above, so it is kept
together with that corner's blockage, whose rows it pays for.

The endpoints that remain
-------------------------

The u_cdc copies and the SRAM address pins are taken apart point by point
in run record Outliers after the clock tree. Their shared part is the
clock: the global-route estimate prices clock trunks with the unit values
fitted on signal nets, on trial routes 1.37 times as long as the routed
trunks, so trunk resistance reads 1.77 times sign-off's and clocks arrive
0.066 ns late on average (pclk 0.270 ns). Pricing the trunks apart broke
the stage's repairs, because the layout tool's repairs leave nets without
parasitics after a SPEF is read, and was not kept. The correlation now
times the clock-tree stage on the stage's own estimate, which the saved
database estimated again read 1 to 4% heavier.

Correlation by layout
---------------------

The correlation was read on each layout that reached sign-off's slack
check (``signoff run --only slack,electrical``, then ``make correlation``
on that run):

.. list-table::
   :header-rows: 1

   * - Layout
     - Delay: paths over 5%, worst
     - After the tree: ends over 0.3 ns, mean (ns)
     - After global routing: ends over 0.3 ns, mean (ns)
   * - release 1.1 (d5eb33b)
     - 0, -3.6%
     - 11, -0.077
     - 10, -0.097
   * - the same, the stage timed on its own estimate
     - 0
     - 10, -0.061
     - 10
   * - first refit, netlist of d5eb33b
     - 1, +5.2%
     - 44, -0.107
     - 43, -0.101
   * - second refit, placement at 90% route use
     - 1, -5.9%
     - 56, -0.088
     - 67, -0.053
   * - release set-up, first refit (7183d09)
     - 0, +4.4%
     - 16, -0.085
     - 2, -0.078
   * - release set-up, second refit (ff61d72, release 1.2)
     - 0, +4.7%
     - 42, -0.028
     - 57, -0.040

Fitting to sign-off's parasitics took most of the mean offset away, but
not the spread. On the release layout the ends over 0.3 ns are mostly SRAM
write pins (``din0`` of RGN1, RGN2 and RGN3, up to +0.65 ns, the estimate
optimistic), whose wires run the edge channels and are routed longer than
their global routes, and ping_close's merge registers and the sidelobe
peak registers on the pessimistic side. On 7183d09 the same parts stayed
under 0.3 ns after global routing but for two ends 0.02 ns over. The
values of 7183d09 were fitted on another layout (commit d5eb33b's
netlist), and the two rounds that the fit needs to settle on the release
netlist are the specification's method, so release 1.2 is the layout
rebuilt with the settled values, and 7183d09 is recorded here.

Release 1.2
-----------

Commit ff61d72 was built from an empty build folder and checked with
``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record``. The sign-off command
ended ``SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Of the own checks, the clock reports, the
four-state reset check, the scan shift through all 8 chains, the
equivalence of the final netlist (``Verdict: EQUIVALENT (exit 0)``) and
the hand-off views with their checks passed, and two failed as on
d5eb33b::

    slack, clock tree      500   +0.839   -0.028    0.131    42  0.3 ns  FAIL
    slack, global route    500   +0.888   -0.040    0.140    57  0.3 ns  FAIL
    FAIL  placement density  north edge channel 62.9%, pocket 68.3%, channel 2 60.1% over 60%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (d5eb33b)
     - Release 1.2 (ff61d72)
   * - synthesized cells
     - 45,297
     - 45,422
   * - cell area at global placement (um2)
     - 744,206
     - 726,634
   * - density at global placement, parts over 60%
     - pocket 65.8%, north edge 63.0%, channel 1 62.1%, south edge 60.3%
     - pocket 68.3%, north edge 62.9%, channel 2 60.1%
   * - setup at placement, after the tree, at global route, ECO (ns)
     - -1.189, +0.799, +0.814, +0.889
     - -0.102, +0.448, +0.415, +0.406
   * - trial route after the tree, pins over a limit at the end
     - 0
     - 0
   * - global route, gcell edges over
     - 0
     - 0
   * - probe at 5% less capacity, edges over (RGN3 corner)
     - 334 (60)
     - 689 (8)
   * - sign-off setup at ss, hold at ff (ns)
     - +1.066, +0.093
     - +0.455, +0.082
   * - shift mode setup (ns)
     - +20.7
     - +20.1
   * - cell area at sign-off (um2)
     - 807,827
     - 794,830
   * - power, IR drop
     - 143.5 mW, 0.33%
     - 143.1 mW, 0.32%
   * - clock slew at registers, typical (ps)
     - 104
     - 97
   * - wire capacitance at ss, sign-off (pF)
     - 905.3
     - 910.1
   * - the flow's extraction against sign-off's, worst setup (ns)
     - +0.889 against +1.066
     - +0.406 against +0.455
   * - delay correlation, paths over 5% (worst)
     - 0 (-3.6%)
     - 0 (+4.7%)
   * - slack after the tree, ends over 0.3 ns (mean)
     - 11 (-0.077)
     - 42 (-0.028)
   * - slack after global routing, ends over 0.3 ns (mean)
     - 10 (-0.097)
     - 57 (-0.040)

The new layout passes every check of the sign-off command and every own
check that d5eb33b passed, with less setup margin (0.455 ns, 3.5% of the
period) and less area. The ECO stage of ff61d72 reported 0 cells changed;
the router's own repair there added and moved 160, which the stage's report
left out until commit 6d92c27, with which the ECO stage, run again on the
same routed database, gave the same layout.

What failed or was not checked
------------------------------

- The slack prediction misses more ends than on d5eb33b (42 and 57 against
  11 and 10), with a smaller mean offset. The SRAM write pins of the edge
  channels read up to 0.65 ns optimistic: the ECO's repeaters on their
  routed nets, and the wires themselves, are not in the global routes.
- The values of 7183d09 gave 16 and 2 ends over. That layout was not signed
  off in full, and its values were fitted on another netlist.
- The density rule is missed in three parts, one more than on d5eb33b.
- The probe's count away from the RGN3 corner varies from 158 to 689 with a
  2 to 7% change of unit values, so routing margin elsewhere still turns on
  the placement. With the values of the second refit on the netlist of
  d5eb33b, the tree stage ended over a limit on three floorplans with that
  netlist and on the release set-up (50 pins, -5.29 ns), from repeater
  nets in the east edge strip beside RGN1 and in the south row.
- The clock trunks' resistance is still priced by the signal nets' fit
  (run record Outliers after the clock tree).
- Only one placer seed was run for each layout here.
