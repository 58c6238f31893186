Design review
=============

The plan was reviewed before design work with only the requirements and
the plan, and a second reading of the plan added five more cases. Each
finding below has the failing case, its severity, what the design does
about it and the test or run that covers it. A bench run is named by its
plusarg (``+test=NAME``), and its result is in the README's table of
results.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The previous line holds runs labeled 3, 4, 1, 4, 2, with label 4 a
       plume with two legs. A walk that reads a label already merged away
       writes a second union over the first, and one plume leaves as two
       records.
     - Every label read from the line store is translated through a flat
       alias table of live roots, which a union updates in the same cycle
       (plan, Labeler). The algorithm was built in the model and compared
       with a flood fill first.
     - model check of labeling against flood fill; bench run ``shapes``
   * - R2
     - serious
     - Alternating lines of 128 one-beam runs at one line per 128 cycles.
       A walk that takes one run from either line per cycle needs 256
       cycles a line and the queue overflows.
     - The walk consumes a previous run and retires a current run in the
       same cycle, and successive walks overlap by one cycle, so the comb
       costs 128 cycles a line. The run queue has four banks of 32. A search
       of the reference model then found a repeated three-line pattern
       (01001, 10100, 11010 over every five beams) that cost 153.3 cycles a
       line, and on the RTL the queue filled and 9,392 of 52,564 runs were
       dropped. The cause was a cycle that retires a run without reading
       one, which left the read side idle. Now the head run reads the next
       previous run's root in that cycle, unless the last consumed run also
       touches it, so no cycle holds a second union. The pattern costs 103.7
       cycles a line on the RTL, and the search's worst over its families of
       periodic lines is 128.0 (interface, Rates). Non-periodic lines are
       shown by runs only. The change was reviewed against the requirements
       and the plan with the model first; the review found the model slower
       than the RTL by a cycle at walk changes, and the model now makes the
       RTL's decisions, checked run by run.
     - bench runs ``comb`` and ``triples`` (no run dropped, ``make
       bench-extra``); ``make walk-match`` (model against RTL, every read
       and retirement of 19 streams); ``make unit-bench``; model search for
       the worst lines
   * - R3
     - serious
     - A plume over 40 beams and 300 lines needs 129 bits with absolute
       moments, more than one 128-bit record.
     - The record is laid out word by word for 511 live lines, moments are
       count-weighted and the range moment is relative to the region's
       first line, re-based at the merge. Fields that can overflow saturate
       with a flag (interface, Records).
     - bench run ``largest``
   * - R4
     - serious
     - A dense ping opens while the previous ping closes, and the close and
       the labeler collide on the ports of LBL_EQ and RGN0 to RGN3.
     - The live ping has priority on every shared port and the close uses
       the free cycles. A ping that would reuse a half still closing is
       lost and counted (interface, Ping halves and overrun).
     - bench run ``dense``
   * - R5
     - serious
     - A header right after the last beat of a line switches settings and
       the ping half early, so the last line is processed with the next
       ping's settings.
     - The header becomes a token that travels in order with the beats and
       runs and carries the ping's captured settings.
     - bench run ``header``
   * - R6
     - serious
     - The run queue alone is about 0.25 mm2 of scan flops, and the first
       area estimate did not fit the pocket between the macros.
     - Cell area is estimated with scan flops and the outline is sized from
       it. No region is over 60% dense at placement.
     - density map of the first placement (runs/)
   * - R7
     - moderate
     - Channel 1 west of the SL0 to SL1 gap carried 164 nets against about
       146 tracks.
     - Inner channels grow with the corrected outline, beam pins sit at the
       west end of an inner channel, and each slice gets only its own
       fields.
     - global-route congestion map of the first placement (runs/)
   * - R8
     - moderate
     - The read address of each macro is split over three sides, and a
       macro placed flush with the core edge put live pins on it.
     - The floorplan takes pin sides from the LEF by query, keeps every
       side with live pins off the core edge and leaves strips of at least
       14 um.
     - floorplan check in CI, seen to fail on a moved macro
   * - R9
     - moderate
     - ``presetn`` falls just before the core loads a new setting, so the
       core loads a mix of new and reset bits.
     - The core copy has no reset and loads only on a transfer, from a load
       enable that changes only at clock edges. The receiver keeps its last
       complete value.
     - bench runs ``cdc`` and ``resets``
   * - R10
     - moderate
     - A 20-beat line followed at once by a good line: with both line
       buffers on one port, read-back and write collide.
     - Lines are written on port 0 and read back on port 1, in two address
       halves.
     - bench run ``framing``
   * - R11
     - moderate
     - The limits set the cell ceiling at twice the planned 37,000.
     - Not changed. The ceiling allows for synthesis settings, and the size
       is held by the count by unit at the first synthesis.
     - cell count by unit at the first synthesis (runs/)
   * - R12
     - minor
     - A combinational APB read path has -0.38 ns of slack at every corner.
     - ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops
       loaded in the setup phase.
     - bench run ``apb``; sign-off setup on the APB outputs

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Lines with 128 one-beam runs alternate with empty lines until all 256
       labels of a ping are used. The next new run needs a 257th label,
       which the plan did not define.
     - The run gets no label and no record, is left out of the line store
       and counts in ``LABEL_FULL``. The label counter never wraps into the
       other half.
     - bench run ``dense``
   * - S2
     - serious
     - The sidelobe unit takes the old level at the header, then a
       configuration transfer lands and the CFAR takes the new factor, so
       one ping mixes two settings.
     - The complete setting is captured once when the header is taken and
       travels with the token.
     - bench run ``header``
   * - S3
     - serious
     - ``rst_n`` falls just before the edge at which the core copy loads,
       and an asynchronously reset load enable tears the copy. After power
       up, a header before any transfer applies random settings.
     - The load enable changes only at clock edges, a full transfer starts
       by itself after either reset, and the core uses the defaults until
       the first transfer after its reset completes.
     - bench run ``cdc``
   * - S4
     - serious
     - An APB setup phase in the first ``pclk`` cycle after ``presetn`` ends
       meets the register file still in reset, and the bus hangs or the
       write is lost.
     - ``apb_pready`` resets to 0 and the response flops load whenever
       ``apb_psel`` is high and ``apb_pready`` is low, so the access waits
       and then completes.
     - bench run ``resets``
   * - S5
     - serious
     - Previous runs at beams 0, 2 to 254 and current runs at 1, 3 to 255
       take 129 cycles, and at one line per 128 cycles the queue overflows
       after about 64 lines.
     - Successive walks overlap by one cycle, and a line's end is seen from
       the next entry without a marker cycle.
     - bench run ``comb`` (at least 64 lines); model figures

Review of the changes after the first full pass
-----------------------------------------------

The 42-bit run entry, with the beam sum formed in the labeler, and the place
of SL1 100 um east of SL0 changed the plan after the first full pass. Both
were reviewed the same way, with only the requirements and the plan, and
the cases below were found. The cases worked that close include single-beam
runs at beams 0 and 255, the full-width run (32,640), a run across a beat,
the token's ping and drop fields inside 42 bits, the 14 um tap rule and the
live pins facing the gap.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - minor
     - The beam-sum multiply was the worst setup path at the slow corner of
       the 36.1% layout (+0.413 ns from ``cur_start`` to
       ``label_beam_sum[13]``), though the region slice adds the sum three
       registers later. On the 42% layout the write data into RGN2 is worse
       (+0.110 ns).
     - None after the freeze while it meets. Registering ``s+e`` and
       ``e-s+1`` at load, or forming the product in the slice's read and
       data stages, takes it off the cycle without a change of latency.
     - sign-off ``slack``
   * - C2
     - moderate
     - The multiply rests on random cycles in sign-off's RTL check
       (``label_beam_sum[14:6]``, 9 of its 42 such points), so it is not
       proved.
     - The equivalence checker now proves the final netlist equal to the
       RTL, registers unpaired and the SRAMs compared at their pins, so the
       multiply needs no proof of its own. A copy of that netlist with the
       D inputs of ``label_beam_sum[10]`` and ``[11]`` exchanged fails it.
     - ``make equiv EQUIV_STAGE=6_eco`` in ``make signoff``, ``make
       equiv-bad``; labeler unit bench (every retired run compared), bench
       runs ``largest`` and ``shapes``
   * - C3
     - moderate
     - The run queue and labeler (292,937 um2 before the scan swap) do not
       fit the pocket at any gap: at 45% it holds about 193,000 um2 at the
       60% limit, and about half of their cells still sit in the channels
       and gaps of the routed layout.
     - Open after four attempts. At the 45% outline the cells need 0.617
       of the free area at global placement, where the 60% rule allows
       0.610. A region that held the two units to the pocket overflowed at
       its edges, because the repair buffers of its nets belong to no
       group. A cap on the placer's density with lanes that take cells
       passed the rule at 59.8% but left the route trial 21 edges over. A
       seed placement of the CFAR beside the read-back left it 391 over. On
       the signed-off layout (commit ba1a5c7, unit R and C fitted on the
       45% layout) the pocket reaches 70.0% and the north edge channel
       67.2%, against 63.1% and 60.6% with the earlier values. The fitted
       placement estimate prices wires about 12% heavier, so the
       timing-driven placement reads -1.09 ns where it read +0.71 ns and
       grows its cells by 17.2% instead of 15.2%; placed again with the
       earlier estimate, the same netlist reaches 63.2% and 62.1%. On the
       layout of d5eb33b (unit R and C fitted to the maximum rules, the
       middle row's edge strips kept for wires) the pocket reaches 65.8%,
       the north edge channel 63.0%, channel 1 62.1% and the south edge
       channel 60.3%: relieved by 4.2 points in the pocket, still over.
       On the layout of ff61d72 (synthesis at high effort, 17,600 um2 less
       at global placement, the south edge channel at RGN3's west end kept
       free) the pocket reaches 68.3%, the north edge channel 62.9% and
       channel 2 60.1%. The placer raises its target density to what the
       cells need and then for routing room, and the pocket fills to that
       target, so area alone moves it little. Two more settings of global
       placement were tried on that floorplan. With none of its own repairs
       kept (and a target of 0.56, the least it takes) every part passed,
       the pocket at 59.1%, but setup after the placement's repair read
       -9.87 ns. Keeping only its last repair pass gave setup +0.226 ns
       there and a pocket of 65.0%, the north edge channel 62.1% and
       channel 1 61.7%. Neither was kept.
     - floorplan check (density by region); run records The 45% outline,
       Density at the 45% outline, Correlation at its causes, Cell area at
       the 45% outline, Extraction, synthesis model and routing margin and
       Noise cures on the routed layout
   * - C4
     - minor
     - The plan sends the read-back of SL0 and SL1 to the CFAR in channel 2,
       but the CFAR and the sidelobe output registers are placed in channel
       1, so the 64-bit read-back climbs through the SL0 to SL1 gap, or at
       45% runs under SL1 where the last overflow is.
     - Open. The CFAR sits at the east end of channel 2 (its registers at
       x = 1,445 to 2,417 um on the final layout), so the read-back still
       crosses under SL1.
       With inner channels of 105 um that crossing routes, but the CFAR is
       not placed as planned. A seed placement of the CFAR beside the
       read-back gained 1.4 ns at placement, but its streams then crossed
       the closed cuts and the route trial ended 391 edges over.
     - run records The 45% outline and Density at the 45% outline
   * - C5
     - minor
     - The floorplan check held every gap to 60 um, which overflowed
       between SL0 and SL1.
     - The check holds the SL0 to SL1 gap to 99 um, and its bad-input run
       moves SL1 40 um west.
     - CI ``ci-floorplan-check``, ``ci-floorplan-bad``

Capture mode and spare cells
----------------------------

The capture mode and the spare cells changed the plan after release 1.3.
The changed parts (the plan's scan paragraph and Spare cells, the
integration notes' Scan and test and the capture constraints) were reviewed
the same way, with only the requirements and the plan. No failing case was
found in the capture mode beyond T5. The cases worked include both
directions between the domains against the 25 ns between the pulses, the
clock gates while ``scan_en`` falls, the reset bypass and the spares'
count, area and sharing.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - The interface specification gives every error a 16-bit saturating
       counter in ``COUNT[k]``. A counter for the first metal-only change's
       error, with its held word and ``pclk`` copy, takes about 48 flops,
       16 of them on ``pclk``, where the spares have 70 flops and one on
       ``pclk``.
     - The change is a sticky bit with no counter of its own, and the
       specification will say so with the change. A counter would need new
       RTL and placement.
     - plan, Spare cells; the change's own sign-off (not yet run)
   * - T2
     - minor
     - The estimate of the first change put the ping's mark only into the
       next token's run-queue entry, which no port shows. To reach the
       summary beat (bit 27) it must be taken at the labeler's pop and held
       until the ping closes.
     - The estimate counts that part (1 or 2 flops, 3 gates), for about 6
       flops and 14 gates in all.
     - plan, Spare cells; the change's bench run (not yet run)
   * - T3
     - minor
     - Five of the pocket's eleven groups have their flops on leaves that
       the run queue's clock gates drive, so a flag set in a cycle that
       writes no entry is never captured there, and moving such a clock pin
       to an ungated leaf over 20 um away breaks the clock slew limit
       (167.6 ps at typical on commit ab5cb0e).
     - Flops that must see every cycle come from a group on an ungated leaf,
       each within 430 um of a gated one, and the plan forbids the long
       clock move.
     - sign-off ``clocks`` on the change's layout (not yet run)
   * - T4
     - minor
     - The plan put every spare group outside the lanes that soft blockages
       keep free in the gaps, but on commit 1b1773e 4 cells of the group in
       the gap between LBL_EQ and RGN1 lie in that lane.
     - Each group's footprint keeps 12 um and 6 um clear of every soft
       blockage, and the placement stage fails where a part has no room
       for its groups outside the lanes (commit 0ca9750).
     - placement stage; a one-off reading of the placed DEF against the
       blockages, which found 4 cells in the lane on 1b1773e and none on
       0ca9750 (run record Capture mode and spare cells)
   * - T5
     - minor
     - ``pclk`` is high from 25 to 50 ns of the capture cycle. If the first
       unload pulse followed at once, ``pclk`` would stay high into it and
       chain 7 would lose a shift.
     - The procedure keeps at least one tester period with both clocks low
       between capture and unload.
     - integration notes, Scan and test; ``make check-scan`` (shift only)

The HEADER_LOST change
----------------------

The first metal-only change (HEADER_LOST, plan Spare cells) was reviewed
before its layout work the same way, with the requirements, the plan, the
specification's text and the RTL change. The cases worked were a token at
128 entries in the cycle in which the labeler frees one (refused, since the
fill is taken at the start of the cycle), a lost token while the previous
ping closes, with and without an overrun of the marked ping and with a
second loss before the next token, a reset of either domain with the bit
set or a snapshot in flight, a ``STATUS`` read in the cycle the bit sets
and in the cycle a snapshot arrives, and ``CLEAR`` in the cycle of the
loss. All of them behave as the specification says. The findings below
came from the review and from the bench run, which was written from the
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - minor
     - ``CLEAR`` in the cycle of a loss clears the sticky bit, but the
       specification's row spoke of a "counted event", and HEADER_LOST has
       no counter. The mark in the summary beat is not touched by ``CLEAR``.
     - The row names every error event and says that bit 27 stays.
     - interface specification, Requests that meet; ``+test=header_lost``
       in ``make eco-bench``, whose last phase times ``CLEAR`` into the
       cycle of a lost header token, confirms the meeting by probe and
       checks ``STATUS``, the counters and bit 27 of the marked ping. The
       sign-off's run has no probes and leaves that phase out.
   * - H2
     - minor
     - The close takes the mark from the labeler's token register three
       cycles after the take. The labeler takes a token at most every fourth
       cycle, so the register still holds it, with no cycle to spare. A
       shorter token wait or a longer region delay would move the mark to
       the wrong ping without any other symptom.
     - The RTL says so where the close reads the mark. Carrying the mark
       through the region's three token stages would take three more spare
       flops in the pocket.
     - ``+test=header_lost``, whose four reserve tokens are taken exactly
       four cycles apart and whose marked summary is checked; the change's
       sign-off ``equiv`` and ``rtl``
   * - H3
     - minor
     - The specification said that pings and summaries before the lost
       header are unchanged, yet the ping before it carries the mark and
       the lost ping's lines.
     - "Pings that ended before the lost header are unchanged."
     - interface specification, Requests that meet
   * - H4
     - minor
     - The run builder counts lines from 0 again at the lost header, while
       the labeler keeps its walk, so the lost ping's lines join the marked
       ping under their own line numbers. At line 0 they continue the
       marked ping's line 0, whose run store can then wrap, and at line 511
       the next line wraps to 0. This is the behaviour of the frozen design,
       which the change only makes visible.
     - The specification calls a marked ping's regions and counts suspect
       and says why. A metal-only change cannot mend the labeler.
     - interface specification, APB registers (HEADER_LOST); listed in the
       README as a weakness
   * - H5
     - minor
     - The plan said the change marks the ping that the token would have
       started, while the specification and the RTL mark the ping that
       holds its lines, and the plan's estimate (about 6 flops, one
       multiplexer each for 3 or 4 groups) is short of the change's 7 flops,
       6 of them with a load enable.
     - The plan describes the change as built and derives its cells and
       nets from the patch.
     - plan, Spare cells
   * - H6
     - minor
     - The plan's rule for ungated spare flops named only the refusal flag,
       but every flop of the change samples a one-cycle event (the refusal,
       the take, the close, ``status_load``, ``status_take``).
     - The change stage takes every flop from an ungated leaf of its clock
       and fails where none is left.
     - change stage (its mapping table); sign-off ``clocks`` on the change's
       layout
   * - H7
     - minor
     - The four tokens that fill the queue's reserve reach the labeler four
       cycles apart, so the pings between them usually meet a busy half and
       are lost to an overrun, the marked ping among them. A test that
       follows the specification alone almost never sees bit 27.
     - The specification says so. The bench run holds an earlier summary on
       ``region_ready`` so that the marked ping's half frees in time, a
       window of 8 cycles found on the RTL.
     - ``+test=header_lost``
   * - H8
     - serious
     - Found in the layout work, not in the review. The crossing unit and the
       register file sit in the south edge channel, whose group g27 holds the
       one ``pclk`` spare flop. The nearest group to it is g32, in the gap
       between RGN2 and RGN3, 540 um away, and the nearest group to g32 on
       the way from the pocket is g23, 474 um away. A spare ``inv_2`` holds
       the 0.75 ns slew limit over about 450 to 550 um of routed wire, so the
       refusal's wire into g32 and the held bit's wire into g27 exceed it
       (0.812 to 0.837 ns at sign-off).
     - None in metal alone on release 1.4: wider spacing, other layers,
       and chains through every group on the way were tried, and two
       inverters side by side make a net with two drivers, which
       equivalence rejects. Release 1.5 places the groups by the reach of
       two ``buf_6`` in each: no place in the rows outside the lanes is
       more than 300 um from a group along the channels, the register file
       and the crossing unit have groups of their own whose first flop is
       on ``pclk``, and 64 groups in all. The same change on it is release
       1.6.
     - floorplan check ``spare reach`` (longest link 430 um of at most
       600, ``pclk`` flops in 6 groups; fails on
       ``tests/cases/floorplan/spare_reach.edits``); sign-off
       ``electrical`` on release 1.6 in ``make signoff`` at 7d09f36
       (passes, 0.749 ns at worst by the timer on sign-off's SPEF); run
       record Spare cells by reach

Spare cells by reach
--------------------

The spare plan of release 1.5 (plan, Spare cells) changed the plan again
and was reviewed the same way, with the requirements, the architecture and
the plan alone, after its layout was built. The review recomputed the
reach table from the cells' tables (98 and 232 fF, 0.47 ns at 720 um
behind a ``buf_6``, about 1,030 um of routed reach once the wire's
resistance is counted), the counts and areas, the first change's mapping
and the spanning-tree argument with the lanes taken out, and found them to
close. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The siting bounds the distance between groups, not from a tap to
       its nearest group. A frozen ``and2_1`` reaches about 130 um of
       straight distance, an ``a21oi_1`` about 23 um. The north edge
       channel has 6 groups over 2,432 um, so a cell midway lies about
       200 um from either, and an ``and2_1`` tapped there would drive
       about 63 fF, 0.96 ns of slew. The count of 64 was fitted to the
       first change's token decode.
     - Fixed on release 1.7. A change taps only registers and gates of
       drive 2 or more other than NOR, AOI and OAI. Beside the 64 full
       groups, 128 tap groups of one ``buf_6`` and its tie cell bring every
       place in the rows outside the lanes within 100 um of a spare
       ``buf_6`` along the channels (plan, Spare cells, Taps and Siting).
       The change stage's slew check fails a tap that it cannot repeat.
     - floorplan check ``spare tap distance`` (worst 100 um of at most 100
       on release 1.7; fails on ``tests/cases/floorplan/spare_taps.edits``);
       change stage's slew check
   * - P2
     - minor
     - The 0.2 fF for each micron came from wires at four to six times the
       spacing. At the usual spacing the ``buf_6`` hops of release 1.6
       read 0.21 to 0.24 fF for each routed micron at sign-off, which
       takes the ``inv_2``'s 460 um of routed reach to about 390 um, under
       the stage's 380 um of straight distance with a fifth more wire.
     - Fixed. The change stage takes each repeater's reach at its share of
       the slew limit (0.66 ns) and the usual spacing (0.24 fF for each
       routed micron), which gives the ``inv_2`` 300 um of straight
       distance (plan, Spare cells, Reach of a repeater).
     - run record Spare cells by reach; change stage's slew check
   * - P3
     - minor
     - A group may sit 30 um from its chosen place, so two covering
       radii of 300 um give links up to 670 um, not 600.
     - The floorplan check measures the links on the placed layout and
       fails over 600 um (430 um on release 1.5). The grid is 4-connected,
       so its distances are Manhattan lengths.
     - floorplan check ``spare reach``
   * - P4
     - minor
     - The floorplan check does not test that no group lies in a lane,
       which is how T4 happened.
     - Fixed. The floorplan check fails on any spare cell that overlaps a
       lane. On release 1.5 it found three cells of g31 and g33 in lanes,
       up to 3.7 um deep. This row had said that the picture of release 1.5
       showed none, which was read from the picture, not checked, and was
       wrong. Full groups now keep 25 by 10 um round their anchor
       clear of the lanes and tap groups 10 by 4 um (plan, Spare cells,
       Siting).
     - floorplan check ``spare cells out of lanes`` (1,216 cells, none in
       the 8 lanes on release 1.7; fails on
       ``tests/cases/floorplan/spare_in_lane.edits``)
   * - P5
     - minor
     - Step 1 named two edge groups and counted five.
     - The plan names the three interfaces (beams, masked samples, region
       records), one group each.
     - plan, Spare cells
   * - P6
     - minor
     - A spare flop joins the nearest leaf when no ungated leaf lies
       within 20 um, with no bound on that distance; a 168 um hang once
       gave 167.6 ps of clock slew.
     - Fixed. The tree stage joins a spare flop only to a leaf whose driver
       lies within 100 um of its clock pin, of the other clock where its
       own has none, and fails where none is found (plan, Spare cells, Ties
       and clocks). The longest hang is 98.1 um on release 1.7, against
       207.2 um on release 1.5.
     - floorplan check ``spare clock hang`` (fails on
       ``tests/cases/floorplan/spare_hang.edits``); sign-off ``clocks``
   * - P7
     - minor
     - The goal of 400 rerouted nets was not derived with a margin.
     - The plan derives it: 193 by the stage, about 235 by sign-off's
       ratio, with the router's spread on release 1.4 (618 against 747)
       taken as 1.7 times. Sign-off counted 259. For release 1.8 the goal
       is 500: 218 by the stage, about 292 at release 1.6's ratio of 1.34,
       and 1.7 times that. Sign-off counted 298.
     - sign-off ``goals`` on releases 1.6 and 1.8 (run record Clock trunks
       and spare taps)
   * - P8
     - minor
     - The tap groups that fix P1 bring the spares to 1,216 cells, 2.68% of
       the 45,422 synthesized cells, over the usual 2%.
     - None. The plan gives the cost: the tap groups take 0.56% of the
       cells and 0.3% of the cell area, and a tap distance of 100 um over
       about 1.4 mm2 of rows takes that many groups.
     - plan, Spare cells

The findings are followed up in the plan (Spare cells) and in the run
record of release 1.7, Clock trunks and spare taps.

Clock distribution from the floorplan
-------------------------------------

The designed distribution (plan, Clock tree) was reviewed with the
requirements, the architecture, the plan, its stage scripts and the
layout that an earlier form of them built (taps balanced on their latest
register only, the first draft of the bounds). That layout was timed in
every mode at ss, tt and ff on its own extraction, the clock report and
the bounds check were run on it, the sizes were recomputed from the
Liberty tables, and the planner was run on a changed floorplan. The
findings:

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - The layout missed the draft's skew bounds: ``clk`` 0.474 ns at ss
       and 0.236 ns at ff. The pads balanced each tap on its latest
       register, and below a tap of clock gates each gate's tree is built
       on its own, so the 15 gates below one tap came out between 3.199
       and 3.479 ns. At ff a scan hop from
       ``u_run_queue.g_entry[52].entry_data[10]`` to
       ``u_labeler.alias_root[632]/SCD`` held by +0.058 ns with no delay
       cell.
     - Fixed on the designed-tree layout (42b9adc). Every clock gate is
       balanced on its own and the spare flops are left out of the
       latency. The skew bounds were derived again with the hold
       requirement from the tables (0.20 ns at ff). That layout reads
       0.313 ns at ss and 0.175 ns at ff. The bounds are checked on the
       routed layout only, and the tree stage does not check them.
     - ``make clock-report`` (``skew_clk_slow_ns``, ``skew_clk_fast_ns``);
       ``make ci-clock-bounds-bad``
   * - D2
     - serious
     - The latency missed the draft's bounds (3.683 ns for ``clk`` at ss
       against 3.3). The distribution's drivers carry more than the 120 fF
       that the draft derived: 51 of 106 ``clkinv_16`` carry over 120 fF.
       The trunk places a repeater every 600 um of wire and leaves out the
       next repeater's 38 fF, and a branch point has no limit on its
       branches (``clkdist_clk_6`` drives four ``clkinv_16`` and a tap,
       190.5 fF, 0.206 ns of slew).
     - The bound was derived again from the stage delay at the fitted
       0.24 fF/um and the repeaters that the plan puts on the longest way
       (3.8 ns at ss, 1.6 ns at ff), and that layout reads 3.693 ns at ss
       and 1.447 ns at ff. The trunk's count and the branch points are not
       changed, and the plan says so. Counting the trunk's input and
       limiting a branch point's inputs is open.
     - ``make clock-report`` (``latency_clk_slow_ns``)
   * - D3
     - serious
     - A later block with a divided or selected clock would get no tree
       below the divider or the mux. The stage takes clocks with a port
       as their source, finds sinks on the port's net alone, and gives the
       tree builder only the taps' and the gates' nets.
     - Open. This block has no divided or selected clock. A block that
       has one fails sign-off's ``clocks`` check, which wants a built tree
       at every clock pin, so the miss cannot pass unseen; the stage itself
       does not fail on it.
     - sign-off ``clocks`` (``tree``)
   * - D4
     - minor
     - The clock gates moved to the centre of their registers are still
       far from them. Each run-queue entry's 42 registers span 433 um
       (median) and up to 706 um, and the gates' trees reach 434 ps of
       slew at a tree pin at ss (109 of 129 over 200 ps).
     - Open. The registers' own slew is within the aim (sign-off's worst
       clock pin 99 ps at tt). Splitting a gate by region is a change of
       the netlist.
     - clock report ``slew_max_tree_slow_ns``
   * - D5
     - minor
     - The planner keeps a part of an eighth of the sink bound whole,
       whatever its span, so 7 taps exceed 250 um (``clktap_clk_68``
       gathers 46 registers over 763 um).
     - The plan says so. Applying the span to small parts is open.
     - the planner's list of taps in the stage log
   * - D6
     - minor
     - On another outline a 14 um strip beside a macro can lose its only
       column of the planner's 10 um grid, and the planner then sites its
       taps at the strip's ends, up to 235 um from their registers,
       without a warning.
     - Open. Every channel of this floorplan is 35 um wide or more.
     - none
   * - D7
     - minor
     - Padding every point to the latest takes 553 ``clkbuf_2``, up to 12
       in series (2.1 ns at ss behind one tap), and the 5% derate prices
       such a chain at about 0.1 ns on each side of every path that
       leaves it.
     - Open. The layout has 971 pads. Sign-off's slack counts the
       derate on them. Moving the balance up into the distribution is a
       later design.
     - sign-off ``slack``; ``make clock-power``
   * - D8
     - minor
     - Each clock is balanced to its own latest point, but shift times
       ``clk`` and ``pclk`` together. ``pclk`` arrives 1.26 ns before
       ``clk`` at ss, and one crossing's hold in shift at ff holds only by
       a delay cell of 0.296 ns.
     - Noted in the plan: the paths between the clocks take delay cells
       in shift. Sign-off's hold in shift passes.
     - sign-off ``slack`` (``hold/shift``)
   * - D9
     - minor
     - Several derivations of the draft did not follow: 120 fF holds only
       at 0.20 fF/um, the latency estimate was 0.66 ns low, the fast bound
       assumed cells 2.2 times faster at ff, the skew bound at ff left out
       the derate, and ``pclk``'s bounds were not derived.
     - Fixed in the plan: the stage delay at the fitted 0.24 fF/um, the
       latency from 12 stages and the leaves' cells, the ff ratio from the
       tables at the slews there, the ff skew from the hold requirement,
       and ``pclk``'s own way and bounds.
     - plan, Clock tree, Sizes and bounds
   * - D10
     - note
     - The repeater's table, the 410 um spacing (0.50 to 0.58 ns/mm) and
       the leaves' slew aim follow. A comment of the stage script gave
       1.9 ns/pF, and the draft put the pads ahead of the taps.
     - Both texts corrected.
     - none
   * - D11
     - note
     - No failing case at the SRAM clock pins: they arrive inside the
       registers' range at ss and ff, hold into a macro at ff is
       +0.193 ns at worst and setup +0.574 ns.
     - none
     - sign-off ``slack`` (estimates, typical views only)
   * - D12
     - note
     - No failing case at the clock gates or in capture. The gating checks
       keep +3.868 ns of setup at ss and +0.854 ns of hold at ff, and the
       paths between ``clk`` and ``pclk`` in capture +20.10 ns and
       +25.25 ns. ``scan_en`` is constant by case analysis in every mode,
       so its settling before the first shift or capture pulse is timed
       nowhere.
     - Open: the integration notes do not yet give ``scan_en``'s settling
       time.
     - none
   * - D13
     - note
     - The spare flops keep within their hang bound (56.8 um of 100), and
       no spare is later than the registers of its tap.
     - none
     - floorplan check ``spare clock hang``

The findings are followed up in the plan (Clock tree) and in the run
record Clock distribution from the floorplan.

Run queue at the legal line rate
--------------------------------

The review read the first form of the change, a ring of 144 entries in
four banks of 36 rows, with runs admitted below 140 entries and tokens
below 144, made after a comb, a full row and a comb at one line per 128
cycles dropped four runs at the old sizes. The change (RTL, model, plan Run queue, the specification's
queue sentences) was reviewed with the requirements, the plan (Run
entries, Run queue, Labeler), the specification (Labels and regions, Rates,
Requests that meet, ``HEADER_LOST``), the RTL and the model. We proved the
ring against an abstract queue by k-induction, ran it for 80,000 cycles
against a reference queue in the simulator, ran the queue and the labeler
RTL on the walk comparison's 19 streams and on six streams of our own,
searched the model for the largest fill at real arrival times, and took
the change and its parent through synthesis, the floorplan and global
placement. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - serious
     - Every header costs the labeler five cycles: its token waits three
       cycles at the head with no current run, is taken in the fourth, and
       the next run loads in the fifth. The worst lines cost exactly 128
       cycles, so these cycles are never made up while such lines go on,
       and the fill grows by about four entries for each header. A comb, a
       full row, three headers four cycles apart and then alternating combs
       at one line per 128 cycles need 141 entries in the model (with the
       run limit lifted), and the RTL drops 2 runs (9 with four headers).
       Alternating combs with a header every 10 lines drop 17 runs in 120
       lines on the RTL, and in the model their fill climbs from 98 to
       about 190 over 200 lines. One, two and three headers after the full
       row need 133, 137 and 141 entries, not the 129, 130 and 131 of the
       plan's "one entry each", and the plan's 12 headers behind a line do
       not fit. The specification's "Lines at the legal rate never fill the
       queue" does not hold.
     - Fixed in the labeler and the run queue. Tokens wait beside the ring
       and are taken, all due ones at once, in the cycle of their ping's
       last retirement, with the next ping's first run loaded in the same
       cycle, so headers cost the walk no cycle and the input needs no rule
       of its own (section Header tokens beside the run queue).
     - ``+test=headed`` and the ``fill`` case's pings with headers at 128
       cycles; ``comb_pings_128`` in ``make walk-match``; the labeler unit
       bench's groups of headed pings
   * - Q2
     - serious
     - The 16 entries add 1,497 cells (45,431 to 46,928, the queue 10,632
       to 11,735) and 23,206 um2 at the floorplan (637,020 to 660,226 um2).
       Utilization goes from 44.9% to 46.5%, outside the floorplan check's
       45.0 +- 0.5, and the placement stage stops: the cells take 56.8% of
       the placer's free area against its target density of 0.55, where
       the parent commit placed at 54.8%. An outline at 45% (a core of
       2,448 by 1,530 um) needs a die of about 3,826,000 um2, over the
       locked 3,782,000. The plan gives the cost of the entries but not
       what it does to the outline.
     - Partly fixed. The ring is now 136 entries in four banks of 34 (a line
       of runs and three to spare over Q4's 129), which adds 11,685 um2 at
       the floorplan. Utilization is still 45.7%, outside the check's band,
       which is a listed miss, and placement runs at a target density of
       0.58 (plan, Size and floorplan).
     - Floorplan check (``utilization``); the placement stage in CI
   * - Q3
     - moderate
     - The path from the drop count through the token's drop field into
       every entry of a bank (``err_run_drop_count`` to
       ``g_entry[*].entry_data[29]``) is the worst path of synthesis before
       and after the change, and its estimate goes from -1.99 to -3.79 ns.
       Each bank's write data now drives 36 entries instead of 32 (the last
       gate 5.09 ns against 3.62 ns in synthesis's fan-out wire model), behind
       the 15-bit drop sum. The other new logic (row wrap, the bank rows and
       the 8-bit read index) starts from registers and adds at most a gate
       level. The layout repairs such fan-outs and the parent closed, but
       the change could not be timed on a layout, since Q2 stops it at
       placement.
     - No change needed on the layout. Release 1.9, with the ring of 136,
       reads setup +0.533 ns at ss in sign-off, and the path was not
       changed.
     - Synthesis's checks report; sign-off ``slack``
   * - Q4
     - minor
     - Without headers the plan's bound of one line of 128 runs is one
       short. A comb, then a line whose last beat ends four runs (beams 0
       to 249, 251, 253 and 255), then alternating combs need 129 entries.
       That is the largest of 12,348 streams of one to three lines from a
       library of 18 line types and of 48,000 steps of a hill climb with
       delays of 0 to 16 cycles before lines, all followed by alternating
       combs. The search that the plan quotes is not in the project: the
       model's search of Rates measures cycles a line with the whole stream
       queued, not the fill at real arrival.
     - Fixed. The plan gives 129 and the run limit of 132 leaves three
       entries over it. The rate search has a family of such lines and
       finds the same 129, and the ``fill`` case carries the stream.
     - ``python3 model/worst_lines.py``, which fails if a run would pass
       the limit; ``fill`` case
   * - Q5
     - moderate
     - Besides its flag at 128 entries, the HEADER_LOST change no longer
       applies to this tree: the first hunks of its RTL and model patches
       hold the old limits in their context. Its bench case
       ``header_lost`` was built on 124 and 128. It expects 5 runs dropped
       and the fifth and sixth header lost, which the same stimulus cannot
       give at 140 and 144, so the case has to be built again, not only the
       flag's limit moved.
     - Fixed. The patches were written again for the token places, where
       a refused token sets the flag and the next token that starts a
       place carries the mark, and the bench case refuses tokens with lines
       sent back to back and a header after each.
     - ``+test=header_lost`` in ``make eco-bench``
   * - Q6
     - minor
     - The queue's unit bench (``tb/unit/wcd_run_queue_tb.sv``) still
       models limits of 124 and 128 and no make target runs it. On the new
       RTL it reports 222,682 mismatches, the first a run admitted at 124
       entries that its reference drops. The ``queue`` case was not written
       again with the model's new limit: the model now expects 6,242
       ``RUN_DROP`` and 1,020 ``LABEL_FULL`` where its files hold 6,287 and
       1,051, so the model's own check of the case fails. The testbench
       checks only invariants for that case and still passes.
     - Fixed. The unit bench models the queue's limits and row wrap (now
       132 runs with the wrap at 33, and the token queue), runs in ``make
       unit-bench``, and fails on a copy cut to 32 rows. The ``queue`` case
       was written again at the new limits.
     - ``make unit-bench``, ``make unit-bench-bad``
   * - Q7
     - note
     - No failing case in the ring. A k-induction proof (SBY, smtbmc with
       Yices, depth 4) of the RTL, with each entry's clock gate taken as the
       load enable that it implements, holds against an abstract queue for
       data bits 0, 20 and 41. It covers the row and bank of up to four
       writes across the wrap from row 35 to 0, the read index (never past
       143, so its 112 constant positions are never read), occupancy and
       ring count within 144 in 8 bits, runs admitted below 140 in beam
       order and a token below 144 from the fill at the start of the cycle,
       the drop pulse and count, and the drop count that each token
       carries. So the rows of the specification's Requests that meet on
       the run limit, several runs near it and a token at a full queue
       match the RTL. The proof does not pass on any of Q6's seeded faults.
       The walk comparison passes on all 19 streams with the new sizes.
     - None
     - ``make walk-match``. The proof was run again on the ring of 136
       with the sizes changed (bits 0, 20 and 41 pass), and it is not in
       the project.
   * - Q8
     - note
     - No failing case beyond Q1 from lost pings, the label limit, slower
       lines or the first line of a ping. A lost ping's runs are dropped
       one a cycle and the runs of a ping's first line read nothing, so
       neither line costs more than its runs. Runs past the 256th label are
       not written and shorten the next walk. Delays of 1 to 16 cycles
       before lines never raised the fill in the search, and no token met a
       fill above 140 in a search for a lost header at legal input.
     - None
     - None
   * - Q9
     - minor
     - Three texts lag the change. The specification's Rates gives only
       the 98 entries of the combs and nothing of the full row or of
       headers, while Labels and regions points there for "never fill". The
       plan's table of clock sinks gives 128 clock gates with 5,392
       registers behind them, release 1.7's figures, and the change makes
       144 gates and 672 more registers. The RTL's comment on the ring head
       describes a 36-way mux in each bank, while the code leaves one
       256-way index to synthesis.
     - Fixed. Rates gives the fills and the header rule, the plan's table
       of clock sinks gives release 1.9's 136 gates with 5,728 registers
       behind them, and the comment on the ring head is gone.
     - None

The fixes of Q1, Q2 and Q5 changed the plan (Run queue), the specification
(Beam stream, Rates, Labels and regions) and the queue's size again, to 136
entries, and the run record Run queue at the legal line rate gives the
layouts that led there.

Header tokens beside the run queue
----------------------------------

The review read the second form of the change: tokens in a queue of four
places beside a ring of 132 runs, each token taken in the cycle of its
ping's last retirement with the next ping's first run loaded in that
cycle, and a run held back one cycle for each further due token. It had
the requirements, the plan (Run entries, Run queue, Labeler, End of ping),
the specification (Beam stream, Labels and regions, Ping halves and
overrun, Rates, Requests that meet), the RTL and the simulator, and worked
its cases on a copy of the walk bench that also traces token takes, lost
tokens, token figures, labels, ``LBL_EQ`` writes and the queue fill, and on
top-level cases without expected outputs. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - A ping without runs cost the walk a cycle that the worst lines never
       make up, since the next run waited a cycle for each token due behind
       the first. Alternating combs at one line per 128 cycles with two
       headers in every gap, four cycles apart, drop 25 runs in 60 lines on
       the walk bench (63 with three headers), and 45 and 93 in 80 lines at
       the top level. The runs of lost pings are dropped one a cycle, which
       is what the comb costs, so lost pings do not help.
     - Fixed. The labeler takes every due token at once, decides each
       opened ping's half and loss in turn, and loads the next run in the
       same cycle. Taken tokens keep their places until they leave, one a
       cycle, with what the take decided.
     - Walk streams ``comb_headers_2``, ``comb_headers_4``,
       ``comb_headers_24`` and ``comb_full_headers_24`` in ``make
       walk-match``; the labeler unit bench's groups with one to
       four headers between every two lines; ``make unit-bench-bad`` (a
       copy that takes one token a take drops runs)
   * - T2
     - moderate
     - Tokens were lost with fewer than five headers between two lines: a
       comb, a full row, four headers, a comb and one more header lose the
       fifth, and with T1's lag three headers in every gap lost 21 tokens.
       The plan's "only five or more headers" and the specification's
       "five headers held back" did not hold.
     - Fixed. With T1 fixed no lag builds up, and tokens with no run
       between them share a place (Token places with groups), so legal
       input loses no header.
     - Fill search in ``model/worst_lines.py``, token search in
       ``model/token_bound.py``; the queue unit bench's limit steps;
       ``+test=header_burst``
   * - T3
     - serious
     - The reference model still had the release 1.9 queue: tokens among
       the runs, the three-cycle wait and the header rule, so ``make
       walk-match`` failed on ``pings_32`` with 3,660 differences, and the
       plan's and specification's figures of the fill with headers were
       placeholders.
     - Fixed. The model has the token queue and the take of the RTL, the
       header rule is gone, and the figures come from its search.
     - ``make walk-match``, ``make walk-match-bad``
   * - T4
     - minor
     - The plan gave the saving against the queue of 136 entries as about
       300 flip-flops, where 136 x 42 against 132 x 41 + 4 x 39 is 144,
       and less with the new counters.
     - Fixed. The plan gives the flip-flops of the ring and of the token
       queue.
     - None
   * - T5
     - note
     - No failing case for one header between two lines: the retirements
       are those of the same stream without the header (alternating combs
       and the comb and full row in turn, all 7,680 runs). No failing case
       either in each ping's figures (a label dropped in the take cycle,
       queue drops in the cycle before a token, a token in the first cycle
       after reset, runs before the first header), in the halves and
       losses, in the order at the region unit (the next ping's first
       label may come in the token's cycle, to the other half), or on
       ``LBL_RUN``, ``LBL_EQ`` and the alias table when a new ping's first
       run retires a cycle after the old ping's last.
     - None
     - ``+test=headed``; the labeler unit bench

The review did not run the exact summary beats of several headers between
lines at the top level, the ping lost in the cycle in which the close's
last beat moves, coverage, mutants or timing of the change.

Token places with groups
------------------------

The review read the token places that hold groups of tokens: a token joins
the newest place while no run has come since the last token, the place is
not taken and it holds fewer than 63; the labeler takes every due place at
once and holds the take, with no run behind it, while two or more taken
tokens are still to leave; tokens leave member by member, and each lost
ping pulses ``OVERRUN`` as its token leaves. At the time of the review a
token also needed the next ping number to join. It had the requirements,
the plan (Run queue, Labeler), the specification (Beam stream, Ping halves
and overrun, Labels and regions, Rates, Requests that meet), the RTL and
the simulator, and worked its cases on a bench of the whole block that
forces the run builder's outputs and checks every summary against the
specification's rules, with 25 random legal streams of 28,666 headers and
directed cases. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Tokens joined only with consecutive ping numbers, and ping numbers
       come from the headers. A comb, a full row and eight headers four
       cycles apart all numbered 200 refused the fifth to eighth headers
       at legal input, with no status, and random numbering refused 74 to
       101 headers in a stream of 400 lines.
     - Fixed. A token joins whatever its number, and a place keeps its
       first two numbers, since only the first two tokens of a take can
       open a live ping and the numbers of lost pings are never sent.
     - The queue unit bench's directed run of the case; the labeler unit
       bench's groups with one number and with random numbers; ``make
       unit-bench-bad`` (a copy that joins only the next number refuses
       headers)
   * - G2
     - moderate
     - ``make walk-match`` failed on 9 of 33 streams, because the model
       still had four single tokens and the pulses of the take.
     - Fixed in the model (walk comparison).
     - ``make walk-match``
   * - G3
     - moderate
     - A path from the run builder's token through the 16-bit number
       compare, the join and the take flags into the labeler's load, at
       +1.00 ns in synthesis, where the path is false in practice.
     - Fixed with G1, which removes the compare.
     - Synthesis and layout timing
   * - G4
     - minor
     - The path from the leaving place's select through the drop sum to
       ``token_end_drops`` has +0.23 ns in synthesis (+0.78 ns before).
     - Open; left to the layout's timing, which meets (see the README).
     - Layout timing
   * - G5
     - minor
     - A lost ping counts in ``OVERRUN`` as its token leaves, up to 63
       cycles after the take, so a ``CLEAR`` in that time splits one
       take's count (23 lost, 10 counted after a ``CLEAR`` 15 cycles
       after the take).
     - The specification (Ping halves and overrun) says when a lost ping
       counts.
     - None
   * - G6
     - minor
     - The held take moves the moment a ping's loss is decided past the
       token's arrival at the labeler.
     - The specification (Ping halves and overrun) names the take as that
       moment. In six streams of 4,909 headers the outcome was the same
       with and without the hold.
     - None
   * - G7
     - minor
     - The bound of tokens in a place and places in use held only with
       consecutive numbers, and it rests on the model's search of the
       worst line cost, not on a proof.
     - With G1 fixed the bound holds whatever the numbers. It stays a
       search (interface specification, Rates).
     - ``model/worst_lines.py``
   * - G8
     - minor
     - The specification and the plan still described four single tokens.
     - Fixed (Labels and regions, Rates, Requests that meet; plan, Run
       queue and Labeler).
     - None

The review found sound: ping numbers wrapping, pings without lines, takes
of several places, a live ping opened by the second token of a take, joins
taken in their arrival cycle, full groups of 63, drops carried between
places, resets while tokens leave, the close's interface (at most two
closes in flight, the lost-ping field saturating at 15) and the clock-gate
enables (+4.57 ns and more). It ran no layout.
