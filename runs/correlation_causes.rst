Correlation at its causes
=========================

This record follows the signed-off layout of ba1a5c7 (run record Port
budgets, the scan enable tree and the fit at 45%), which passed the
sign-off command but missed both correlation limits: after the tree 41 of
the 500 worst endpoints were over 0.3 ns from sign-off and after global
routing 45, and one path was +11.8% in delay. That record names three
causes: global routes that are not the detailed routes (global routing
ended 246 places over and the flow let up to 300 pass to the detailed
router), the fit of the unit R and C to the nominal extraction rules while
sign-off times setup on the maximum rules, and repair in the clock-tree
stage that sizes every cell. Each run below was judged at global route
first, and read further only where that looked right. Every run used 4
threads, the RTL of ba1a5c7 and the outline of run record The 45% outline
(core 2,432 x 1,520 um, die 3,781,973 um2).

Where the 246 places over came from
-----------------------------------

The congestion report of ba1a5c7's routing stage lists the places by gcell
(6.9 um). Routed again from that layout's ``4_cts`` database, 254 places
were over: 236 on vertical edges and 14 on horizontal ones, all between
x = 0 and 62 um and y = 700 and 1,000 um. That is the strip between the
west core edge and SL0 (x 10 to 46 um, y 570 to 967 um), the only way
west of the middle row from channel 1 to channel 2. Every gcell column of
the strip was over: capacities of 26, 26, 26, 18, 26, 18 and 15 tracks,
and 0 over SL0 from x = 48 um, where some nets crossed the macro's edge
gcells. The horizontal places are those crossings, not a missing
horizontal capacity of the strip.

The demand was placed there: 795 nets have a pin in that strip beside SL0.
Global placement had spread cells of the labeler (``alias_root`` registers
at x = 15 to 30 um, 1,000 um from the pocket), their repeaters
(``load_slew`` and ``rebuffer`` cells in chains up and down the strip) and
hold buffers of the beam inputs into it. A soft placement blockage over
the strips beside SL0 and LBL_RUN (the two middle-row strips; their taps
stay) removes that demand:

.. list-table::
   :header-rows: 1

   * - Run (fit, floorplan, clock-tree repair)
     - Setup at placement (ns)
     - After the tree (ns)
     - Global route, places over
     - Final global routes (ns)
   * - ba1a5c7 (nominal fit, no strip blockage, full repair)
     - -1.090
     - -0.458
     - 246
     - +0.273
   * - e0: nominal fit, no strip blockage, failing paths only
     - -1.090
     - -1.302
     - 255
     - -2.069, run stopped there
   * - e1: nominal fit, strip blockages, failing paths only
     - -1.542
     - -0.750
     - 1
     - +0.310
   * - e2: maximum-rule fit, no strip blockage, failing paths only
     - -0.206
     - +0.323
     - 4 (then allowed)
     - +0.310
   * - e3: maximum-rule fit, strip blockages, failing paths only
     - -1.189
     - -0.429
     - 0
     - -0.807, under the floor
   * - e5: as e3, full repair where a miss is left (f9d197d)
     - -1.189
     - +0.799
     - 0
     - +0.814
   * - e6: as e5 without the strip blockages
     - -0.206
     - +0.206
     - 4
     - stopped (no overflow allowed)

The fit changes the netlist, since synthesis reads the kit's unit values,
so e2 and e3 differ in more than the blockage; with and without it, the
strips decided the overflow on both netlists. The flow's allowance of 300
places goes back to 0 (``GRT_OVERFLOW_LIMIT``).

Global routes off the tracks
----------------------------

Both routing stages of ba1a5c7 warn GRT-9013: where the die is full, the
global router routes upper layers off the tracks, at the least pitch that
their rules allow, which the detailed router, confined to its tracks, does
not have. Held to the tracks (``global_route -keep_to_tracks``), the global
route of ba1a5c7's ``4_cts`` ended 887 places over, with 17% of the die
over 115% of its capacity, and that of e1's 198. Such a die does not route
on the tracks alone at this outline. The other way round, the detailed
router can take the same room (``detailed_route -spread_off_track``): on
ba1a5c7's ``5_1_grt`` it routed clean in 3 minutes, and so did every
layout after. The routing and ECO hooks now pass it to every detailed
route, so that the detailed router builds the routes that the global
router placed, in place of detours that no stage timed.

Clock nets
----------

The routing and ECO hooks also route clock nets first
(``detailed_route -first_nets`` with every clock net), so that they give
way last and keep the layers of their global routes; the clock nets had
already lost the tree's non-default rule before routing (GRT-0183). The
wire capacitance of each clock net on e1's final global routes against the
layout tool's extraction of the routed result (maximum rules), routed
without and with these options:

.. list-table::
   :header-rows: 1

   * - Detailed routing of e1's ``5_1_grt``
     - Clock nets
     - Extracted over estimate, mean
     - Spread (sd)
     - Nets over 50 fF, mean
   * - plain
     - 1,897
     - +13.7%
     - 11.0%
     - +8.7%
   * - ``-first_nets`` and ``-spread_off_track``
     - 1,897
     - +13.5%
     - 10.9%
     - +8.6%

The routes already agreed in shape; the offset was that of the nominal fit
against the maximum rules. On e5, with the maximum-rule fit, the estimate of
the 1,315 clock nets over 20 fF reads +7.5% over sign-off's parasitics on
average (spread 16.5%), and of the 291 trunks above the leaf nets -5.2%
(spread 8.8%, worst -29.8% on a net of 35 fF). On ba1a5c7 the trunks had
read up to 33% under.

The fit on sign-off's rules
---------------------------

The unit values were fitted again on ba1a5c7's routed layout with the
maximum rules (``make fit-rc FIT_RULES=max``): capacitance of met1 to met4
0.161, 0.149, 0.175 and 0.140 fF/um, and resistance 1.43, 1.16, 0.95 and
0.64 ohm/um, against 0.149, 0.128, 0.160, 0.133 fF/um and 1.13, 0.84, 0.72,
0.54 ohm/um of the nominal fit. fit-rc and the correlation now default to
the maximum rules. On this fit the placement read -0.206 ns without and
-1.189 ns with the strip blockages, where the nominal fit read -1.090 ns,
and the pocket reached 64.9% and 65.8% at global placement, where the
nominal fit gave 70.0%: the heavier estimate did not crowd the placement.

On e5 the mean slack offsets came out with the other sign (-0.077 ns after
the tree, -0.102 ns after global routing), which the rules alone do not
explain. The routed layout of e5, timed in the layout tool:

.. list-table::
   :header-rows: 1

   * - Parasitics of e5's routed layout
     - Total wire capacitance
     - Worst setup (ns)
     - Against sign-off at the 500 ends, median
   * - the layout tool's extraction, maximum rules
     - 948.4 pF
     - +0.887
     - -0.108 ns (10% -0.219, 90% -0.005)
   * - sign-off's own extraction (its SPEF)
     - 905.3 pF
     - +1.065
     - -0.001 ns
   * - sign-off
     -
     - +1.066
     -

The layout tool's timer on sign-off's parasitics reads sign-off's slack;
its own extraction with the same rules reads 4.8% more capacitance. The
estimate against that extraction was within +0.009 ns on average. So the
remaining offset is between the two extractions, not in the estimate, and
the fit should take sign-off's parasitics. ``make fit-rc FIT_SPEF=...`` now
does, and the correlation takes sign-off's slow-corner SPEF as the
extracted side of its delay check (``CORRELATION_SPEF``).

Refitted so on e5 (commit 40ad053), the values moved: met1 and met2
resistance +7% and +10%, met4 -7%, met4 capacitance +8%, met2 +4%, met1 and
met3 -1%; the placement estimate +3% in horizontal resistance, -4% in
horizontal capacitance and +2% vertically. Applied, it changed the
netlist, whose placement crowded channel 2 above RGN3 and the south edge
channel at RGN3's west end:

.. list-table::
   :header-rows: 1

   * - Run on the refitted values
     - Global route, places over
     - Where
   * - e7 (40ad053)
     - 2
     - south edge channel, x 883 um
   * - e8: the side edge with RGN3's write-port control pins 0.9 um into
       its gcell, as the top edges, in place of 5.5 um
     - 2
     - south edge channel, x 883 to 904 um
   * - e9: and the south edge channel's mouths beside the two south gaps
       kept free of cells
     - 1
     - channel 2 above RGN3 (23 nets on 22 tracks, through 300 rounds)
   * - e9 with spreading rounds: cells within 10 um of the place get a site
       of room each side and the die is routed again (c7e0688)
     - 0
     -
   * - e7b: the floorplan of d5eb33b, its spreading rounds and the values
       refitted on sign-off's parasitics of that layout
     - 7 (2 before spreading, then 8, 7, 7)
     - south edge channel and channel 2 at RGN3

The last layout failed sign-off's slew limit at four pins (0.988 ns at an
antenna buffer in the same channel), and its correlation was far worse:
to clear the edge, the global router led one repeater net
(``load_slew24154``) round the place, 0.381 pF on its global route against
0.109 pF in sign-off's parasitics, so that 27 paths were over 5% in delay
and 67 endpoints over 0.3 ns after the tree and after global routing. The
pin-edge rule, the mouths and the refitted values were taken back
(d5eb33b), and the layout of f9d197d, whose global route ended with no
place over, is the one signed off. The routing stage keeps the spreading
rounds only as a fallback where its two usual routes leave a place over.
The values refitted on the rebuilt layout of d5eb33b are those refitted on
e5 (the two layouts are the same), and applied with that floorplan (e7b)
their global route ended 2 places over, and 8, 7 and 7 after the spreading
rounds, which are therefore no cure. The same values applied to the
layout stages alone, with the netlist of d5eb33b kept (e10, synthesis not
run again), changed the placement (-0.849 ns where d5eb33b placed at
-1.189 ns), and the clock-tree stage's trial route stayed congested: 82 to
112 pins over a limit after each of its six rounds, and the stage ended at
-1.266 ns of setup with 55 ends missing hold by up to 0.329 ns, so it was
stopped there. The unit values stay fitted to the layout tool's extraction
with the maximum rules, and the fit to sign-off's OpenRCX parasitics stays
open.

The delay check timed another edge
----------------------------------

On e5 against sign-off's parasitics the one path over 5% in delay ran from
the input ``region_ready`` to ``u_ping_close.region_data[49]``: -10.3%. The
estimate took the same pins with the other edge at the end, whose setup
time is 0.37 ns longer, while the two slacks were 0.07 ns apart. The check
now times the estimate through each pin with its own transition and to the
end with its own (0e46bcd): the worst path on e5 then reads -3.6%.

Repair after the tree
---------------------

The clock-tree stage now passes the hook's ``-few_cells`` to its setup
repair, as the routing and ECO stages do, so that it changes only the cells
of failing paths (RSZ-9969 names it). Alone it was too weak there: on e3 a
CFAR lane's product missed by 1.353 ns after the tree, changes of a few
cells took it to -0.393 ns, the stage ended at -0.429 ns, and the routing
stage read -1.230 ns before its repair and -0.807 ns after, under its floor
of -0.25 ns. The stage now repairs in full only where a miss is left, as on
e5, which ended the tree at +0.799 ns; global routing read +0.861 ns before
repair and +0.814 ns after, and the ECO changed no cell on e5 (four on
ba1a5c7). Hold repair in the tree stage keeps its margin at every end: with
``-hold_missed_only`` there (e4) twelve ends missed hold by up to 0.057 ns
on the stage's last routes. ``tools/README.rst`` now says one thing about
``-few_cells``.

A placement target of 5% overflow in place of 10% (e4) left the pocket at
65.9% and was dropped.

The run queue's read select
---------------------------

The worst setup path of ba1a5c7 was the run queue's 128-way read select into
``head_entry``. On the layouts of this record it is not what limits: the
worst ends at placement are CFAR lanes' products (-1.19 ns on e5), after the
tree a CFAR lane's reference sum (+0.80 ns) and on the finished layout
``u_ping_close.merge_moment`` (+0.87 ns); the run queue's ``head_entry``
ends lie 0.04 to 0.3 ns behind the worst, and the pocket's density fell with
the fit. The reports therefore give no reason for an RTL change of the
select, and the RTL is that of ba1a5c7.

Before and after
----------------

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` of commit d5eb33b from
an empty build folder (its layout is that of e5, built again from empty with
the same netlist, placement and routes):

::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks: clock reports, four-state reset, scan shift through all
eight chains, equivalence of the final netlist with the RTL (EQUIVALENT)
and the hand-off views with their checks passed; the correlation (slack
only) and the floorplan check's density item failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ba1a5c7
     - d5eb33b
   * - sign-off
     - PASS
     - PASS
   * - setup, func ss
     - +0.077 ns
     - +1.066 ns
   * - hold, func ff
     - +0.098 ns
     - +0.093 ns
   * - shift mode, setup at ss
     - +20.2 ns
     - +20.7 ns
   * - synthesized cells
     - 45,166
     - 45,297
   * - cell area
     - 798,670 um2
     - 807,827 um2
   * - global route, places over before detailed routing
     - 246 (300 allowed)
     - 0 (none allowed)
   * - cells changed by the ECO
     - 4
     - 0
   * - IR drop, worst rail
     - 0.34%
     - 0.33% (5.95 mV on VDD)
   * - power
     - 142.6 mW
     - 143.5 mW
   * - clock slew at registers, tt
     - 106 ps
     - 104 ps
   * - clock insertion, clk at ss (mean)
     - 3.86 ns
     - 4.42 ns
   * - delay correlation, paths over 5%
     - 1 (+11.8%, layout tool's extraction)
     - 0 (worst -3.6%, sign-off's parasitics)
   * - slack after the tree, endpoints over 0.3 ns
     - 41 (mean +0.046)
     - 11 (mean -0.077)
   * - slack after global routing, endpoints over 0.3 ns
     - 45 (mean +0.104)
     - 10 (mean -0.097)
   * - densest regions at global placement
     - pocket 70.0%, north edge 67.2%
     - pocket 65.8%, north edge 63.0%, channel 1 62.1%, south edge 60.3%

Of the 17 endpoints over in either column, nine are CFAR lanes' registers,
five are the clock-domain copies of ``u_cdc`` (``alpha_copy``,
``g_error[4]``), whose slack after the tree reads up to 0.59 ns under
sign-off's, one is an SRAM data pin (``u_lbl_eq.u_macro/din0[6]``), and two
are SRAM address pins (``u_rgn1.u_macro/addr0[1]``,
``u_rgn2.u_macro/addr0[6]``) that read 0.31 and 0.51 ns over sign-off after
the tree. Both means are now pessimistic, by about the 0.1 ns that the
layout tool's extraction reads over sign-off's: the estimate follows the
extraction that it was fitted to. The clock insertion grew by 0.56 ns,
since the tree is built on the heavier unit values; skew at the port
registers stays within its limits (0.32 ns of 0.5 on ``clk``).

A second fit on this layout would move each value as follows (applied:
fitted on ba1a5c7 with the maximum rules):

.. list-table::
   :header-rows: 1

   * - Value
     - Applied
     - Layout tool's extraction, maximum rules
     - Sign-off's parasitics (OpenRCX)
   * - met1 R, C (ohm/um, fF/um)
     - 1.426, 0.161
     - +2.7%, +2.7%
     - +7.0%, -1.4%
   * - met2 R, C
     - 1.160, 0.149
     - +5.3%, +6.9%
     - +10.1%, +4.2%
   * - met3 R, C
     - 0.949, 0.175
     - -4.9%, -0.7%
     - -0.5%, -1.2%
   * - met4 R, C
     - 0.642, 0.140
     - -8.3%, -0.5%
     - -7.1%, +8.3%
   * - placement estimate, horizontal R, C
     - 1.687, 0.260
     - -0.1%, -1.9%
     - +3.2%, -4.4%
   * - placement estimate, vertical R, C
     - 1.531, 0.222
     - -2.2%, -0.4%
     - +0.3%, +2.0%
   * - total wire capacitance, fit against extraction
     -
     - 941.1 against 948.4 pF
     - 932.7 against 905.3 pF

Worst paths of the signed-off layout
------------------------------------

From sign-off's reports of d5eb33b (the group is ``clk`` unless given):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ns)
     - From
     - To
   * - func, ss
     - setup
     - +1.066
     - ``u_cfar.g_lane[1].u_lane.right_far[2]``
     - ``u_cfar.g_lane[1].u_lane.reference_sum[9]``
   * - func, ss
     - hold
     - +0.454 (removal)
     - ``u_core_reset.stage2``
     - ``u_region.u_slice3.update_valid``
   * - func, tt
     - setup
     - +3.813
     - ``u_rgn1.u_macro``
     - ``u_rgn1.p1_rdata[10]``
   * - func, tt
     - hold
     - +0.186
     - ``u_run_queue.g_entry[125].entry_data[37]``
     - ``u_run_queue.g_entry[61].entry_data[37]``
   * - func, ff
     - setup
     - +4.468
     - ``u_rgn1.u_macro``
     - ``u_rgn1.p1_rdata[10]``
   * - func, ff
     - hold
     - +0.093
     - ``u_run_queue.g_entry[125].entry_data[37]``
     - ``u_run_queue.g_entry[61].entry_data[37]``
   * - shift, ss
     - setup
     - +20.716
     - ``u_rgn1.u_macro``
     - ``u_rgn1.p1_rdata[10]``
   * - shift, ss
     - hold
     - +0.490
     - ``u_run_queue.g_entry[125].entry_data[37]``
     - ``u_run_queue.g_entry[61].entry_data[37]``
   * - shift, tt
     - setup
     - +22.403
     - ``u_rgn1.u_macro``
     - ``u_rgn1.p1_rdata[10]``
   * - shift, tt
     - hold
     - +0.186
     - ``u_run_queue.g_entry[125].entry_data[37]``
     - ``u_run_queue.g_entry[61].entry_data[37]``
   * - shift, ff
     - setup
     - +23.058
     - ``u_rgn1.u_macro``
     - ``u_rgn1.p1_rdata[10]``
   * - shift, ff
     - hold
     - +0.093
     - ``u_run_queue.g_entry[125].entry_data[37]``
     - ``u_run_queue.g_entry[61].entry_data[37]``

The worst hold path in every mode but functional at ss is a scan link of
the run queue (one entry's output to the next entry's scan input), and
setup at tt and ff and in shift mode is bound by RGN1's read port.

What to try next
----------------

- The remaining mean offset: fit to sign-off's OpenRCX parasitics, as the
  specification asks, which needs a netlist and floorplan that route with
  no overflow on those values. Channel 2 above RGN3 and the south edge
  channel at RGN3's west end took the overflow of every such netlist; a
  wider gap between RGN2 and RGN3, or RGN3's write port turned away from
  the pin gap, is where to start. A wire estimate for synthesis apart from
  the layout's unit values would stop each refit from changing the netlist.
- The ``u_cdc`` copies: their slack after the tree reads up to 0.59 ns under
  sign-off's, on paths between the two clocks' trees; compare the tree
  stage's estimate of ``pclk``'s insertion with sign-off's.
- The SRAM address pins that read over sign-off after the tree: the trial
  route's detours at the gaps of the outer rows.
- Hold: the run queue's scan links are the worst hold paths at ff; a scan
  order by clock gate would lengthen them.
- Density: the pocket's 65.8% is the labeler and the run queue; less logic
  on their paths (the alias table in an SRAM) is where to relieve it.
