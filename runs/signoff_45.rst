Port budgets, the scan enable tree and the fit at 45%
=====================================================

This record follows the layout of the labeler change (commit da61af6, run
record Correlation and the labeler change at 45%), which ended in SIGNOFF
FAIL on setup (-0.140 ns at three endpoints from the input
``region_ready``), on two pins at 0.97 ns of slew, and on the record. It
gives the causes of both misses, the flow changes that remove them, the fit
of the unit R and C on the 45% layout and the rebuild with it, a change to
the correlation check, and the sign-off of the result. Every run used 4
threads and the outline of run record The 45% outline (core 2,432 x
1,520 um).

Why the flow read +0.048 ns where sign-off read -0.140 ns
---------------------------------------------------------

The SDCs count the port budgets from the mean clock arrival at the
registers (``at_mean_arrival``), which picks a reference register by the
clock arrivals that the timer shows when the SDC is read. Every layout stage
read its SDCs before its wires were estimated or extracted, and sign-off
reads its SDC after its SPEF. So the flow's reference register was chosen
on a clock tree without wires, and it was not sign-off's. The same routed
database (``6_eco`` of da61af6) and sign-off's own SPEF,
timed in the layout tool in both orders:

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - SDC read before the SPEF (the stages' order)
     - +0.223
     - +0.106
   * - SDC read after the SPEF
     - -0.144
     - +0.106
   * - the same, each corner in a mode of its own
     - -0.144
     - +0.106
   * - sign-off
     - -0.140
     - +0.106

With several corners loaded the helper picks the register that is nearest
the mean at both corners, which could differ from sign-off's choice at one
corner; the third row shows that it made no difference here, so the modes
stay as they were. The remaining 4 ps on the failing path were not traced.

Why the ECO read the two slew pins under the limit
--------------------------------------------------

Both pins (``load_slew24717/X`` and ``antbuf24771/A``) are on one net of
``scan_en``'s buffer tree, 650 um long from y = 665 to an antenna repeater
of the routing stage at the south edge. ``scan_en`` is held by case analysis
in both modes, and the layout tool gives a constant net no transition, so
it read 0.12 ns there at the slow corner, while sign-off's timer reads 0.966
and 0.954 ns. With the cases lifted, the layout tool reads 0.966 and
0.954 ns on sign-off's SPEF, the same as sign-off. The stages before the ECO
repair such nets with the cases lifted (``repair_case_nets``), but the ECO's
repair of the router's own replaced the rounds that did, so nothing looked
at them after the antenna repeater went in. Both parasitic readings of the
net agree within 6% (0.205 pF and 818 ohm in the flow's extraction, 0.216 pF
and 843 ohm in sign-off's).

The changes (commit b7b4f00)
----------------------------

- Each stage reads its SDCs again once its wires are estimated or extracted:
  the clock-tree stage after the tree's placement estimate and again on its
  trial global route, the routing stage on its first global routes, the
  finishing stage and the ECO after reading their SPEF, and the ECO again
  after its repair. The hand-off views and the correlation read the SDC
  after their parasitics too, so the hand-off SDC's reference pins are the
  layout's.
- The ECO counts limit violations with the cases lifted. Where the router's
  repair leaves such violations, its own rounds (with ``repair_case_nets``)
  follow it, at most two.
- The finishing stage reports limits with the cases lifted.

The ECO alone, run on the finished layout of da61af6 with these changes,
read setup +0.307 ns after the router's repair, found the 2 pins on
``scan_en``'s tree and mended them in one round (2 cells, 3 nets rerouted).

The rebuilt layout of b7b4f00 from an empty folder, ``signoff run
signoff/wcd.toml --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Figure
     - da61af6
     - b7b4f00
   * - setup, func ss (sign-off)
     - -0.140 ns
     - +0.332 ns
   * - hold, func ff (sign-off)
     - +0.106 ns
     - +0.052 ns
   * - slew pins over 0.75 ns (sign-off)
     - 2
     - 0
   * - setup read by the ECO at its end
     - +0.169 ns
     - +0.208 ns
   * - global route, places over
     - 6
     - 6
   * - delay correlation, paths over 5%
     - 2 (worst +9.0%)
     - 0 (worst +4.9%)
   * - slack after the tree, endpoints over 0.3 ns
     - 264 (mean +0.138)
     - 68 (mean +0.110)
   * - slack after global routing, endpoints over 0.3 ns
     - 32 (mean -0.024)
     - 41 (mean +0.063)

The ECO's reading is now the pessimistic one (+0.208 against +0.332 ns).

The unit R and C fitted on this layout (commit 4ccf33d)
-------------------------------------------------------

``make fit-rc`` on the routed layout of b7b4f00 (stage ``6_eco``, nominal
rules), against the values in use until then, which came from earlier
layouts:

.. list-table::
   :header-rows: 1

   * - Wire
     - R before (ohm/um)
     - R fitted
     - C before (fF/um)
     - C fitted
   * - met1
     - 1.013
     - 1.130
     - 0.154
     - 0.149
   * - met2
     - 0.859
     - 0.844
     - 0.136
     - 0.128
   * - met3
     - 0.592
     - 0.718
     - 0.167
     - 0.160
   * - met4
     - 0.157
     - 0.537
     - 0.144
     - 0.133
   * - placement estimate, horizontal
     - 1.288
     - 1.431
     - 0.211
     - 0.239
   * - placement estimate, vertical
     - 1.157
     - 1.276
     - 0.176
     - 0.197

The fit's total capacitance is 861.5 pF against 882.2 pF extracted (mean
error -1.3% on the 12,034 nets over 20 fF). The earlier fit on the 45%
layout of release 1.0, with met4 at 0.430 ohm/um, had stopped the
clock-tree stage on slews along the trial route's detours. That stage has
been judged on hold only since da61af6, and the rebuild passed it.

Rebuilt with the fitted values from an empty folder (4ccf33d):

.. list-table::
   :header-rows: 1

   * - Figure
     - b7b4f00
     - 4ccf33d
   * - setup after the tree (own)
     - +0.145 ns
     - +0.631 ns
   * - global route, places over
     - 6
     - 180 (the detailed router ended with 0 DRC)
   * - setup after global routing (own)
     - +0.290 ns
     - +0.873 ns
   * - setup, func ss (sign-off)
     - +0.332 ns
     - +0.786 ns
   * - hold, func ff (sign-off)
     - +0.052 ns
     - +0.069 ns
   * - slew pins over 0.75 ns (sign-off)
     - 0
     - 1 (``_050099_/A1``, 0.751 ns)
   * - slack after the tree, endpoints over 0.3 ns
     - 68 (mean +0.110)
     - 14 (mean +0.030)
   * - slack after global routing, endpoints over 0.3 ns
     - 41 (mean +0.063)
     - 17 (mean +0.035)
   * - delay correlation, paths over 5%
     - 0 (worst +4.9%)
     - 2 (worst -12.1%)

The slack after the tree and after global routing moved to within 0.03 and
0.04 ns of sign-off on average. The one slew pin is on ``net2345``, a
0.27 pF net from an inv_8: the ECO's extraction reads 0.264 pF and 0.72 ns
of slew there, sign-off 0.273 pF and 0.751 ns. The ECO now holds nets to 95%
of the limit (``ECO_SLEW_SHARE = 0.95``), and since its setup reading is
now under sign-off's it aims at zero setup slack (``ECO_SETUP_MARGIN =
0``), the sign-off's margin (commit 55f4105).

The delay check timed another path
----------------------------------

The two paths over 5% both start at ``region_ready`` and end in
``u_ping_close.region_data``. The check timed the estimate from the
extracted path's startpoint to its endpoint and took the worst path between
them, which on ``region_data[26]`` ran through ``_035525_`` and
``_035530_`` where the extracted path runs through ``_035522_`` and
``_035577_``: another path, with another delay. The estimate now times each
extracted path through its own pins (commit ec8e253). On the same layout
(4ccf33d), the 2 paths over 5% (worst -12.1%) became 0 (worst -4.3%, the
same two endpoints now at -4.3% and -4.1%). ``make correlation-bad``, with
every unit capacitance scaled by 1.5, still has to fail the delay check.

What a second fit would move
----------------------------

``make fit-rc`` on the rebuilt layout of 4ccf33d, not applied:

.. list-table::
   :header-rows: 1

   * - Wire
     - R applied (ohm/um)
     - R second fit
     - Change
     - C applied (fF/um)
     - C second fit
     - Change
   * - met1
     - 1.130
     - 1.145
     - +1.3%
     - 0.149
     - 0.158
     - +6.0%
   * - met2
     - 0.844
     - 0.971
     - +15.1%
     - 0.128
     - 0.139
     - +8.4%
   * - met3
     - 0.718
     - 0.675
     - -5.9%
     - 0.160
     - 0.158
     - -0.8%
   * - met4
     - 0.537
     - 0.531
     - -1.1%
     - 0.133
     - 0.130
     - -1.8%
   * - placement estimate, horizontal
     - 1.431
     - 1.400
     - -2.2%
     - 0.239
     - 0.236
     - -1.0%
   * - placement estimate, vertical
     - 1.276
     - 1.276
     - 0.0%
     - 0.197
     - 0.202
     - +2.6%

The second fit's own capacitance error on the rebuilt layout is +1.9% on
average (sd 12.7%) over its 11,975 nets above 20 fF, against -1.3%
(sd 19.3%) for the first fit on its layout. The largest moves are met2's
resistance (+15%) and the capacitance of met1 and met2 (+6% and +8%), which
carry 58% of the wire. met4, which the first fit raised from 0.157 to
0.537 ohm/um, moves by 1%.

The fitted values reach synthesis
---------------------------------

Synthesis reads the kit set-up's unit R and C for its wire loads, so the
fit changed the netlist too. ``make signoff NUM_CORES=4
SIGNOFF_ARGS=--record`` of commit 92c4c3a from an empty folder passed
slack (+0.786 ns at ss), electrical (no pin over 0.75 ns of slew, after the
ECO mended the three over 0.712 ns) and every physical check, but failed
``crossings``: ``presetn`` reached the reset pins of the 64 other
``pclk``-domain registers and of one clock gate without passing the reset
synchronizer. The netlist of the new synthesis maps the synchronizer's
test-mode bypass (``test_mode ? presetn : stage2``) to an a222oi with the
consensus term ``presetn & stage2``. With ``test_mode`` at 0 the term
changes nothing, since ``presetn`` low also clears ``stage2``, but it is a
path from the asynchronous input to every reset pin besides the
synchronizer, which the check rightly refuses. The synthesis of the
unfitted kit had mapped the bypass to a mux2i, with no such term.

The bypass is now an instantiated ``sky130_fd_sc_hd__mux2_1``
(``u_bypass`` in each of the three reset synchronizers), which synthesis
keeps as it keeps the clock gates, with a behavioural model for the own
benches (commit e26fcb1). The four-state reset check passed on the changed
RTL.

The first build of that RTL stopped at the finishing stage, whose checked
run still judged setup: the finished layout was 0.033 ns short at two ends
before the ECO. Setup is now left to the ECO stage there, as limits already
were (commit ba1a5c7). The layout differs from that of 92c4c3a, since the
netlist changed: global routing ended 246 places over (the limit is 300),
the tree stage read -0.458 ns and global routing +0.273 ns, and the
detailed router finished with 0 DRC. The ECO's router repair took setup
from -0.033 to +0.007 ns and 29 pins under 95% of the slew limit, and its
own round then mended 33 pins on the nets behind ports under case analysis
(4 cells, 7 nets), ending at +0.003 ns in its own reading.

The signed-off layout (commit ba1a5c7)
-------------------------------------

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` of commit ba1a5c7 from
an empty build folder:

::

    PASS  crossings    6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a ``--record`` run, which wrote
``runs/signoff.csv``. The own checks: clock reports, four-state reset,
scan shift through all eight chains, equivalence of the final netlist with
the RTL (EQUIVALENT) and the hand-off views with their checks passed; the
correlation and the floorplan check's density item failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 92c4c3a (bypass left to synthesis)
     - ba1a5c7 (signed off)
   * - sign-off
     - FAIL (crossings)
     - PASS
   * - setup, func ss
     - +0.787 ns
     - +0.077 ns
   * - hold, func ff
     - +0.069 ns
     - +0.098 ns
   * - synthesized cells
     - 45,260
     - 45,166
   * - cell area
     - 797,506 um2
     - 798,670 um2
   * - global route, places over
     - 180
     - 246
   * - IR drop, worst rail
     - 0.33%
     - 0.34% (6.19 mV on VSS)
   * - power
     - 142.9 mW
     - 142.6 mW
   * - delay correlation, paths over 5%
     - 0 (worst -4.3%)
     - 1 (+11.8%)
   * - slack after the tree, endpoints over 0.3 ns
     - 14 (mean +0.031)
     - 41 (mean +0.046)
   * - slack after global routing, endpoints over 0.3 ns
     - 17 (mean +0.035)
     - 45 (mean +0.104)
   * - densest regions at global placement
     - pocket 65.1%, north edge 62.3%
     - pocket 70.0%, north edge 67.2%, east strips 61.0%, channel 1 60.1%

The one mux2 cell per reset synchronizer changed the placement as a whole,
and this layout is the more crowded of the two: its global route ends 246
places over against 180, nearly all of them in the strip between the west
die edge and the west macros (x of 41 to 62 um, y of 600 to 1,000 um),
where the gcells have no horizontal capacity, and every correlation and
density figure is worse. The one path over 5% in delay ends at
``u_rgn0.u_macro/din0[10]``: the net from the repeater ``load_slew26418``
reads 0.402 pF on its global route and 0.070 pF extracted, so its global
route is far longer than its detailed route. The slack misses are of the
same kind, with the difference the other way: on the worst one after global routing of the fitted
layout (``u_rgn1.u_macro/addr0[2]``) the nets of a chain of seven
repeaters read 10 to 70% more capacitance extracted than on their global
routes, and one trunk of the clock tree (``clknet_2_2_0_clk``) 0.312 pF
against 0.208 pF, which moved the capture clock by 0.17 ns. Over all 1,538
clock nets above 20 fF the estimate reads 3% under extraction on average,
with the trunks up to 33% under.

Why the fitted values crowd the placement
-----------------------------------------

The density of the pocket at global placement rose from 63.1% (b7b4f00) to
65.1% (92c4c3a) and 70.0% (ba1a5c7). The placement stage of ba1a5c7 was run
once more by hand on the same floorplan and netlist, with only the
placement estimate (``set_wire_rc -signal``) set back to the values before
the fit:

.. list-table::
   :header-rows: 1

   * - Placement estimate
     - Setup at placement (ns)
     - Route trial (ns)
     - Timing-driven growth of cell area
     - Pocket
     - North edge channel
   * - fitted (ba1a5c7)
     - -1.090
     - -2.342
     - +17.2%
     - 70.0%
     - 67.2%
   * - before the fit
     - +0.706
     - -0.726
     - +15.2%
     - 63.2%
     - 62.1%

The fitted estimate prices signal wires about 12% heavier (0.239 against
0.211 fF/um horizontally), as the routed nets are. The timing-driven
placement then sees paths that miss and grows their cells by two points
more, and the pocket fills. The density rule and the placement's timing
pull against each other here; less logic on the pocket's critical paths
(the run queue and labeler) is where to relieve it.

Worst paths of the signed-off layout, by mode and corner (sign-off's
reports; the group is ``clk`` unless given):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ns)
     - From
     - To
   * - func, ss
     - setup
     - +0.077
     - ``u_run_queue.read_pointer[3]``
     - ``u_run_queue.head_entry[1]``
   * - func, ss
     - hold
     - +0.375 (removal)
     - ``u_apb_reset.stage2``
     - ``u_apb_regs.config_alpha[2]``
   * - func, tt
     - setup
     - +3.521
     - ``u_rgn0.u_macro``
     - ``u_rgn0.p0_rdata[17]``
   * - func, tt
     - hold
     - +0.189 (removal)
     - ``u_apb_reset.stage2``
     - ``u_apb_regs.apb_prdata[10]``
   * - func, ff
     - setup
     - +4.289
     - ``u_rgn0.u_macro``
     - ``u_rgn0.p0_rdata[3]``
   * - func, ff
     - hold
     - +0.098
     - ``u_run_queue.g_entry[87].entry_data[41]``
     - ``u_run_queue.g_entry[119].entry_data[14]``
   * - shift, ss
     - setup
     - +20.220
     - ``u_rgn0.u_macro``
     - ``u_rgn0.p0_rdata[17]``
   * - shift, ss
     - hold
     - +0.520
     - ``u_labeler.run_p0_wdata[26]``
     - ``u_lbl_run.u_macro``
   * - shift, tt
     - setup
     - +22.111
     - ``u_rgn0.u_macro``
     - ``u_rgn0.p0_rdata[17]``
   * - shift, tt
     - hold
     - +0.191
     - ``u_run_queue.g_entry[87].entry_data[41]``
     - ``u_run_queue.g_entry[119].entry_data[14]``
   * - shift, ff
     - setup
     - +22.879
     - ``u_rgn0.u_macro``
     - ``u_rgn0.p0_rdata[3]``
   * - shift, ff
     - hold
     - +0.098
     - ``u_run_queue.g_entry[87].entry_data[41]``
     - ``u_run_queue.g_entry[119].entry_data[14]``

What to try next on them:

- The setup path is the run queue's read-pointer decode into the head
  entry, the same logic that the ECO's slew repair cost 0.64 ns on release
  1.0. A one-hot copy of the read pointer, or a registered decode one cycle
  ahead, would take the 128-way select off the cycle.
- The hold ends at ff are scan links inside the run queue: a flop's output
  straight into the scan input of a flop of another entry, whose clock
  gates sit on different branches of the tree. A scan order that keeps
  each chain segment under one clock gate removes that skew; tried by
  clock-gate grouping, it cut the hold buffers but lengthened the chains
  (run record Correlation and the labeler change at 45%).
- The SRAM read paths at tt and ff and in shift are estimates on typical
  views, with margins of 3.5 ns and more.
- The unit values are fitted to extraction with the nominal rules, while
  sign-off times setup at ss on the maximum rules, which give this layout
  9% more wire capacitance (931.7 pF at ss against 853.3 pF at tt). That
  bias has the sign of the mean slack offsets (+0.046 and +0.104 ns). A fit
  to the maximum rules on this layout (``FIT_RULES=max``, not applied)
  gives capacitance 5 to 16% and resistance 20 to 37% over the applied
  values, and a placement estimate 9 to 13% heavier, which by the trace
  above would crowd the pocket further; the delay check would then have to
  read the same rules.
- For the correlation, the remaining misses are global routes that differ
  from detailed routes in crowded channels. Fewer nets across the closed
  cuts (the labeler's cells held east of the west cut) is the fix at the
  cause; a global route whose layer adjustments match the detailed
  router's use would bring the two closer, at the cost of more reported
  overflow.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - What changed
     - Stage reached
     - Setup (ns)
     - Hold, ff (ns)
     - GR over
     - DRC
   * - da61af6
     - start
     - full sign-off, FAIL
     - -0.140
     - +0.106
     - 6
     - 0
   * - da61af6, ECO alone
     - SDCs after parasitics, case nets in the ECO
     - ECO
     - +0.307 (ECO's reading)
     - +0.095 (ECO's reading)
     - 6
     - 0
   * - b7b4f00
     - the same, whole flow
     - slack and electrical sign-off, pass
     - +0.332
     - +0.052
     - 6
     - 0
   * - 4ccf33d
     - units fitted on b7b4f00
     - slack and electrical sign-off, one slew pin
     - +0.786
     - +0.069
     - 180
     - 0
   * - 92c4c3a
     - ECO at 95% of the slew limit, zero setup margin
     - full sign-off, FAIL (crossings)
     - +0.787
     - +0.069
     - 180
     - 0
   * - e26fcb1
     - reset bypass as a mux2 cell
     - finishing stage, stopped on setup before the ECO
     - -0.033 (stage)
     - +0.099 (stage)
     - 246
     - 0
   * - ba1a5c7
     - finishing stage leaves setup to the ECO
     - full sign-off, PASS
     - +0.077
     - +0.098
     - 246
     - 0
