WCD design plan
===============

The block is one flat level, ``wcd``, on sky130A with the sky130_fd_sc_hd
cells and nine SRAM macros, clocked at 78 MHz. Its behaviour at the ports and
registers is in the interface specification. This page describes how it is
built: the units and their interfaces, memories, clocks and resets, the
floorplan and the budgets they are sized from.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memory
   * - range gate
     - ``wcd_range_gate``
     - registers the beat, frames lines, counts lines, zeroes gated lines,
       captures the ping's settings into the header token
     -
   * - sidelobe mask
     - ``wcd_sidelobe``
     - writes the line and finds its peak, reads it back 34 cycles after each
       beat entered and zeroes beams below peak minus level
     - SL0, SL1
   * - CFAR
     - ``wcd_cfar``, ``LANES`` copies of ``wcd_cfar_lane``
     - 6 reference and 1 guard cell each side, one beat of look-ahead
     -
   * - run builder
     - ``wcd_run_builder``
     - turns each beat's flags into runs, up to four ending in one beat
     -
   * - run queue
     - ``wcd_run_queue``
     - 132 runs in four banks of 33, four writes and one read a cycle, and
       four header tokens beside them
     - flip-flops
   * - labeler
     - ``wcd_labeler``
     - 8-connected run labeling with a union-find table
     - LBL_RUN, LBL_EQ (writes)
   * - record slices
     - ``wcd_region``, four ``wcd_region_slice``
     - read-modify-write of one record word each
     - RGN0 to RGN3
   * - end of ping
     - ``wcd_ping_close``
     - flattens the table, merges records, associates, sends records
     - LBL_EQ, RGN0 to RGN3 (free cycles), ASSOC
   * - registers
     - ``wcd_apb_regs``, ``wcd_cdc``
     - APB register file on ``pclk``, configuration and status crossings,
       sticky bits and counters on ``clk``
     -

Wrappers hold every macro (``wcd_sram_256x32``, ``wcd_sram_512x32``), clock
gate (``wcd_clock_gate``, sdlclkp with test enable) and synchronizer
(``wcd_sync``, ``wcd_reset_sync``). The reset synchronizer's test-mode
bypass is an instantiated mux2 cell too: left to synthesis, it was once
mapped to an a222oi whose consensus term gave ``presetn`` a path to the
reset pins around the synchronizer. The nine SRAM wrappers are instantiated
in the top module as ``u_sl0``, ``u_sl1``, ``u_lbl_run``, ``u_lbl_eq``,
``u_rgn0`` to ``u_rgn3`` and ``u_assoc``, so the floorplan finds them by
name. A wrapper registers every read next to the macro, so read data is
available from a flip-flop in the cycle after the request.

Latency
-------

A beat taken at cycle 0 leaves on the mask stream at cycle 44.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Cumulative
   * - input register, range gate
     - 2
     - 2
   * - line write, beats 0 to 31
     - 32
     - 34
   * - read-back of the beat (macro read, data register)
     - 2
     - 36
   * - sidelobe compare
     - 1
     - 37
   * - CFAR look-ahead of one beat, two sum stages, compare
     - 4
     - 41
   * - align samples with flags, two repeater stages to the east edge
     - 3
     - 44

This leaves 4 cycles of the 48 that the specification allows. The read-back
of every input cycle happens exactly 34 cycles after the write of that
cycle. Because each input cycle holds at most one beat or one header, the
read port of the line buffer never sees two requests in one cycle, and a
header token can be kept in the line buffer like a beat (in a spare
address) so that it comes out in order with the beats.

Internal interfaces
-------------------

Settings token
~~~~~~~~~~~~~~

The range gate turns a header into a token beat whose 64-bit data is:
bits 15:0 ping number, 24:16 minimum slant range, 39:32 sidelobe level,
47:40 CFAR factor. The level and factor come from the core's settings copy
(``cfg_level``, ``cfg_alpha`` from ``wcd_cdc``). The token then follows the
beats through the sidelobe mask and the CFAR.

Run entries
~~~~~~~~~~~

The run builder hands the run queue up to four 42-bit entries a cycle
(``run_valid[3:0]``, ``run_entry0`` to ``run_entry3``, in raster order). A
token is always alone in its cycle.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bits
     - Field
   * - run
     - 15:0
     - intensity
   * - run
     - 23:16
     - last beam ``e``
   * - run
     - 31:24
     - first beam ``s``
   * - run
     - 40:32
     - line number
   * - run
     - 41
     - 0
   * - token
     - 15:0
     - ping number of the new ping
   * - token
     - 40:16
     - 0
   * - token
     - 41
     - 1

An entry carries no beam sum. The labeler forms it as
``(s + e) (e - s + 1) / 2`` from the current run's registers, in the cycle
that loads ``label_beam_sum``. A run over beams 10 to 13 gives
23 x 4 / 2 = 46, and a run over the whole line gives the largest value,
32,640. The sum used to travel in the entry, but the first global route of
the placed block showed the run queue's wiring as the largest load on the
congested channels, so its 15 bits were taken out of the 128 entries and
the head and next registers.

Run queue
~~~~~~~~~

Runs wait in a ring of 132 flip-flop entries of 41 bits in four banks of 33
rows, so the up to four runs of a cycle always land in four different banks.
Each ring position is held as a row and a bank, so the row wraps from 32 to
0 without a divide. The read index spans 256 values, and those past the last
row read 0. The two oldest runs sit in output registers, which the ring
refills one run a cycle, and the labeler pops the head (``queue_valid``,
``queue_entry``, ``queue_pop``). A run is admitted while the queue holds
fewer than 132 runs.

Tokens wait beside the ring in four token places. A place holds a group of
tokens with no run between them: the first token's ping number, the runs
dropped before it, its mark, which is the count of runs admitted before it
(modulo 256), the number of tokens in the group (at most 63) and the ping
number of its second token. A token joins the newest place while that
place has not been taken, no run has been admitted or dropped since the
last token and the count is below 63, whatever its ping number. Ping
numbers come from the headers, and only the first two tokens of a take can
open a live ping, so the numbers of later members are never needed.
Otherwise a token starts a new place, and it is refused only when all four
places are in use (``token_refused``), which legal input never does
(Rates). A token that joins the newest place in the
cycle in which that place is taken is taken with it.

A place is due once as many runs have been popped as its mark
(``token_due``). Marks never fall from one place to the next, so the due
places are always the oldest, and the labeler takes all of them at once
before the next run (``token_pop``). The queue tells it only whether one,
two or an odd number of tokens are due, formed from each place's own flags.
A taken place keeps, for its first two members, the labeler's decision
whether the ping each opens is lost, since every later member of a take
opens a lost ping. The members then leave towards the region unit one a
cycle, and the place is free after its last member. A token therefore takes
no run's place and no cycle of the ring's read port, which carries one run
a cycle.

The size follows from when runs really arrive. A run enters the queue only
once the beat with its last beam has been built, 41 cycles after that beat
was taken, and it can be loaded two cycles later. The runs of a line whose
first beat is taken in cycle ``t`` therefore enter from ``t + 41`` to
``t + 72``, at most four in a cycle and at most 128 in the line.

The walk of a line cannot end before its last run has been loaded and has
read every run of the line before that lies within its reach. The worst case
is a line whose last run spans all 256 beams over a comb of 128 one-beam
runs. That run enters at ``t + 72`` and reads the comb one run a cycle, so
the walk ends near ``t + 200``. At one line every 128 cycles the next line
enters from ``t + 169`` to ``t + 200``, all of it while that walk is still
reading. The queue must therefore hold a whole line, 128 runs. A line whose
last beat ends four runs puts them in the queue one cycle ahead of the
walk's next load, so the largest fill found is 129: a comb, then a line of
one long run and four one-beam runs in its last beat, then alternating
combs (design review, Run queue at the legal line rate, Q4).

Headers cost the walk nothing. The labeler takes the due tokens in the
cycle in which the last run of their ping retires, and loads the first run
of the next ping in that same cycle (Labeler), which is the cycle in which
that run would have loaded with no header between the lines. Several
headers between two lines are taken together, so a ping without runs costs
no cycle either. The first line of a
ping reads no line before it, so its walk is never longer than it would be
inside a ping. Headers between lines at one line every 128 cycles therefore
leave the largest fill at the figure found without them, 129 runs in the
model's search, which places one or several headers anywhere in the
gap between the worst lines. The run limit of 132 leaves three runs over
the 129 found.

A ping without runs makes the next ping lost whenever the ping before it
closes (End of ping), because the next ping then finds its half busy.
Tokens wait while the walk of their ping's last line goes on, up to about
130 cycles after that line's last run has entered the queue, and headers
come at least four cycles apart, so one gap puts at most 33 tokens in a
place, all of one group. With no run at the queue head, due tokens also
wait while two or more taken tokens are still to leave. They would leave no
earlier if taken at once, and the tokens that come meanwhile join their
place instead of starting places of their own. The search over the worst
line patterns with headers anywhere in the gaps finds at most two places
in use, 25 tokens held at once, and 33 in one place where a
line comes 128 cycles late (``model/token_bound.py``). The count of 63 and
the four places leave about twice that.

The ring takes 5,412 flip-flops and 132 clock gates, and the token places
435 flip-flops and twelve clock gates. An entry's flops are clocked by its
own gate, so they spread with the ring: a ring of 144 entries, laid out
once, placed each entry's flops over 834 um (449 um at 128 entries), and
its gates' trees came out 0.5 to 0.8 ns late on the extracted wires.

Labeler
~~~~~~~

The labeler keeps the runs of the previous line in LBL_RUN (start, end and
label, 25 bits, two halves of 128 entries by line parity) and a flat alias
table in flip-flops: for each of the 256 labels of the live ping, the live
root it belongs to. A label read from LBL_RUN is translated through the alias
table before it is compared, so a label that an earlier union of the same or
the previous walk has merged away always yields its live root (design review
finding R1). A union points the larger root at the smaller one. It updates
every alias entry that pointed at the larger root in the same cycle, and
writes ``eq[larger] = smaller`` to LBL_EQ for the close. A new label writes
``eq[label] = label``.

The walk of line ``l`` against line ``l - 1`` has a current run ``C`` and the
next unread previous run ``P``. In each cycle:

1. ``P`` is consumed if it starts no later than ``C.end + 1`` (or no current
   run is left). If it touches ``C``, its root is folded into ``C``'s group,
   keeping the smaller root and recording the union.
2. ``C`` retires in the same cycle if the previous run after the one just
   consumed starts after ``C.end + 1`` (or none is left). A retired run takes
   its group's root as label, or a new label if it touched nothing, and is
   written to LBL_RUN. The next current run starts with the root of the last
   consumed previous run if that run touches it.

A walk of ``m`` previous and ``n`` current runs therefore takes between
``max(m, n)`` and ``m + n`` cycles, 129 for the worst comb. The end of a
line's runs is seen from the line number of the run at the head of the
queue, so it costs no cycle, and the cycle of the last retirement of a walk
may already consume the first previous run of the next walk.

The due tokens are taken in the cycle in which the current run retires, or
with no current run as soon as fewer than two taken tokens are still to
leave. The oldest place takes the ping's counts as they stand after that
retirement. Each token opens a ping whose half is the other half of the
ping before, and which is lost if that half is held by the close, by the
region unit, by a ping that a token still to leave ends, or by an earlier
token of the same take. Only the first two tokens of a take can open a live
ping: the third opens the first one's half, which that ping or an earlier
one holds, and so on. The ping's half and counts switch to the last token's
ping at the same edge, the half by the parity of the tokens taken. The
first run of that ping loads in the same cycle, or is dropped if the ping
is lost, so the tokens cost no cycle. The tokens then leave one a cycle,
the first a cycle after the take, so that it reaches the region unit after
the last labeled run of its ping. Each carries the ping that the token
before it opened, and the drop total is summed as it leaves. Each token
that opened a lost ping pulses ``OVERRUN`` as it leaves.

The labeler broadcasts each retired run to the slices: ``label_valid``,
``label_new`` (the run created its label), ``label_id[8:0]`` (bit 8 is the
ping half), ``label_line``, ``label_start``, ``label_end``,
``label_intensity``, ``label_beam_sum``, and passes each token on with the
ending ping's figures (ping number, labels used, labeled runs, dropped runs,
the two drop flags, whether the ending ping was lost).

Record slices
~~~~~~~~~~~~~

Slice ``k`` keeps word ``Wk`` of every record in RGNk: it reads the word on
port 1, adds the run's contribution and writes it on port 0 two cycles later.
Writes in flight are forwarded to a read of the same label, including a write
in the same cycle as the read. A run with ``label_new`` writes a fresh word.

.. list-table::
   :header-rows: 1

   * - Slice
     - Fields
     - Run contribution
   * - 0
     - ``area``, ``line_last``
     - length, line
   * - 1
     - ``intensity``, ``beam_min``
     - intensity, start
   * - 2
     - ``beam_moment``, ``beam_max``
     - beam sum, end
   * - 3
     - ``range_moment``, ``line_first``
     - length x (line - ``line_first``), line when new

The slices give the close engine one read and one write port of each RGN
macro in every cycle that the live ping leaves free, the same cycle for all
four.

End of ping
~~~~~~~~~~~

When a token has left the slices, the ping before it is queued for closing.
At most one ping closes while one more waits. The close engine works in
passes over the closing half:

1. flatten: for each label in ascending order, read its parent from LBL_EQ,
   and for a non-root read the parent's already flattened root and write it
   back. Each root's label is written to the upper bits of entry ``k`` for
   region ``k``.
2. merge: for each non-root label in ascending order, add its record into its
   root's record. The range moment is re-based:
   ``R_root + R_label + area_label * (line_first_label - line_first_root)``.
3. summary: for each region, read its record and write a 32-bit summary
   (``beam_min``, ``beam_max``, ``line_first / 2``, ``line_last / 2``) to
   ASSOC in the ping's half.
4. associate and send, eight regions at a time: load eight summaries, read
   the previous ping's summaries two a cycle on both ASSOC ports, and then
   send the eight regions' beats.

The summary beat is sent first, before pass 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Unit
     - Ports used
   * - ``u_sl0``, ``u_sl1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - sidelobe mask, beams 0 to 3 and 4 to 7 of each beat
     - write 0, read 1
   * - ``u_lbl_run``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - labeler, previous and current line
     - write 0, read 1
   * - ``u_lbl_eq``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - union-find table (labeler writes, close reads and writes)
     - write 0, read 1
   * - ``u_rgn0`` to ``u_rgn3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - one record word each
     - write 0, read 1
   * - ``u_assoc``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - summaries of the previous and current ping
     - both ports

The macros return read data after the falling edge, so about 5 ns of the
cycle is left after a read at the slow corner. Every read is registered next
to the macro before any logic. Their timing views are typical only, so every
figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

``clk`` runs every unit and the macros. ``pclk`` runs only the APB register
file. Configuration moves from ``pclk`` to ``clk`` by a request and
acknowledge handshake (two-flop synchronizers on both toggles) with the data
held stable in the ``pclk`` domain. The core copy has no reset and is loaded
only when a request arrives, from a load enable that changes only at clock
edges. Status moves back the same way as a snapshot. Both sides restart a
transfer after either reset.

Scan and clock gating are built in. There are eight chains, seven on ``clk``
and one on ``pclk``. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1,
every clock gate is open through its test enable, and the reset
synchronizers are bypassed. In ``func`` both are 0 by case analysis. In
``capture`` ``test_mode`` stays 1 and ``scan_en`` is 0, so the functional
paths are timed at the tester's 50 ns with the resets still bypassed and
the clock gates following their enables. The tester pulses ``clk`` at the
start of the capture cycle and ``pclk`` half a period later, which gives
the paths between the domains 25 ns both ways (integration notes, Scan
and test).

Clock tree
~~~~~~~~~~

The clocks are distributed from the floorplan. Each clock runs from its
port along the channels to a root, from the root over a repeated tree to
taps at the regions of its sinks, and the tree builder builds only the
leaves below the taps and below the clock gates. The clock-tree stage
finds the ports, macros, channels, sinks and gates by query
(``flow/cts_distribution.tcl``), and ``flow/cts_plan.py`` lays out the
taps, the root and the repeaters from what it finds.

The channels are the free rectangles between the macros and the core's
edges: the four full-width bands (south edge, channels 1 and 2, north
edge), the pocket, and the upright channels between the macros and along
the west and east edges, 16 rectangles in all. ``clk`` enters at 789 um on
the south edge, at the foot of the channel between RGN2 and RGN3, and
``pclk`` at 1,597 um.

.. list-table:: Clock sinks (release 1.9; the RTL at this commit has 140 gates on ``clk`` with 5,744 registers behind them)
   :header-rows: 1

   * - Clock
     - Registers on the port
     - Clock gates (registers behind them)
     - SRAM clock pins
   * - ``clk``
     - 9,266
     - 136 (5,728)
     - 18
   * - ``pclk``
     - 237
     - 1 (5)
     - 0

Taps
  The registers of one clock in one channel are cut in halves or more
  along the longer side until each part holds at most 400 registers within
  250 um. A part of 50 registers or fewer is kept whole whatever its span,
  or a few stragglers at a channel's end would each get a tap, so a few
  taps reach further (up to 763 um on this floorplan). The clock gates are first moved to the centre of their
  registers, since synthesis leaves them up to 400 um away, and are
  grouped in the same way, at most 24 to a group. Each SRAM clock pin has
  a tap of its own, so that the macros are balanced against the registers.
  A tap is a ``clkbuf_8`` at the centre of its sinks, or a ``clkinv_4``
  where the way to it has an odd number of inverters. ``clk`` has 116 taps
  and ``pclk`` 9 on release 1.9.

Root
  The root is the free place through which the longest way from the port
  to a tap, along the channels, is shortest. Among places within 1% of
  that, the one whose taps lie at the least different distances is taken,
  which leaves least to balance. For ``clk`` this is the west end of the
  pocket, with 3,070 um along the channels from the port to the farthest
  tap. The trunk runs from the port up the channel between RGN2 and RGN3
  and along channel 1 into the pocket.

Tree
  The taps join the tree farthest first, each by the shortest way from
  the root that the tree allows and as far down it as that way permits,
  so that the taps along a channel share its run. The repeaters are
  ``clkinv_16``. A driver's load counts its wire and every input on it,
  as micrometres of wire of the same capacitance (a ``clkinv_16`` input
  is 190 um, a tap's 50 um). The longest branch at a branch point carries
  the run on, and every other branch longer than 150 um starts with a
  repeater there. A run gets a new repeater where its driver would carry
  more than 600 um. The trunk from the port counts its wire alone, and a
  branch point has no limit on the repeaters that it feeds, so some
  drivers carry more: the trunk's about 160 fF, and the busiest branch
  point four repeaters and a tap, 190 fF and 0.21 ns of slew at ss.

Leaves
  The tree builder builds below each tap and each clock gate, with
  ``clkbuf_2`` to ``clkbuf_16``, a slew aim of 0.16 ns and a skew bound
  of 0.20 ns, and leaves the distribution as it is. The spare flops join
  leaf nets once the tree is built (Spare cells, Ties and clocks).

Balance
  The balanced points are the taps without clock gates below them, and
  every clock gate, since the gates' own trees differ with the count and
  spread of their registers. A point's latency is the latest arrival at
  the registers and SRAM clock pins below it at the slow corner, spare
  flops left out. Early points get ``clkbuf_2`` pads between them and
  their leaves, towards the latest point of their clock, first on the
  placement estimate in the clock-tree stage, and again on the extracted
  wires of the routed layout in the ECO stage. The estimate prices the
  distribution's long runs at about 0.6 of their routed capacitance, and
  the trial global route at 1.6 times their resistance, so neither can
  set the final balance. Pads go behind the tap so that the run that
  feeds it, which other taps share, keeps its load.

``pclk`` gets the same treatment at its own size: its root lies on the
south edge near its registers, and its taps on the south and west edges
and in channel 1. Each clock is balanced to its own latest point, so
``pclk`` arrives about 1.3 ns before ``clk`` at ss. The shift mode times
the two together, and the paths between them take delay cells there.

Every clock net routes on the default rules. We built and measured a rule
of twice the usual spacing on the trunks of the tree builder's trees and
did not keep it (run record Clock trunks and spare taps). It lost the
delay correlation on both placements it was tried on, and its tracks
crowded the trial route of the clock-tree stage.

Sizes and bounds
^^^^^^^^^^^^^^^^

A ``clkinv_16`` at the slow corner, from its Liberty tables at an input
slew of 0.12 ns, takes 0.080 ns at 5 fF, 0.131 ns at 60 fF, 0.177 ns at
120 fF and 0.239 ns at 200 fF, about 0.075 ns plus 0.80 ns/pF. Routed
trunk wire carries 0.24 fF/um, with 0.32 ohm/um and about 26 ohm of vias
at each pin (fit of the clock nets of release 1.7 to its slow-corner
extraction; Wire estimates). A plain run of 410 um, the most that the
600 um bound leaves beside the next repeater's input, carries 99 fF of
wire and 38 fF of input. That is 0.20 ns of cell at the 0.15 ns of slew
that such a run delivers, and 0.02 ns of wire (182 ohm into half the wire
and the next input), 0.22 ns a stage or 0.54 ns/mm.

Latency
  On the longest way, 3,070 um, the branch points add repeaters, and the
  plan puts 12 there where a plain run would have 8. The port's driver
  takes 0.16 ns into the first repeater, and 12 stages 2.6 ns. Behind the
  farthest tap, the tap (``clkbuf_8``, 0.26 ns into a pad or a leaf root),
  the leaf root (``clkbuf_16`` with eight leaf buffers, 0.34 ns) and a
  leaf (``clkbuf_16`` with 12 to 14 registers, 0.35 ns) take 0.95 ns, so
  the latest register is clocked 3.7 ns after the port at ss, and the
  balance brings every other point to it. We bound the latest arrival at
  3.8 ns. At ff the same cells take 0.39 to 0.45 of their ss delay at
  the slews there, so the bound is 1.6 ns. ``pclk``'s longest way is
  1,820 um with 6 repeaters, 2.4 ns at ss, bounded at 2.5 and 1.1 ns.

Skew
  The skew is the spread of a clock's arrival over all its registers and
  SRAM clock pins, without the SDC's derates. Hold sets it at ff. The
  shortest register-to-register path is a clock-to-output of ``sdfxtp_1``
  (0.21 ns at ff into 5 fF) straight into a scan flop, whose hold
  requirement at ff is -0.04 ns. With the 0.05 ns of hold uncertainty,
  such a path stays positive up to 0.20 ns of skew, and the hold repair
  takes the paths that the derates' spread then leaves short. At ss the
  skew counts against setup. The clock-tree stage repairs setup to a
  margin of 0.30 ns, which the skew of the worst paths' ends must not
  spend, and we bound it at 0.35 ns, since the worst paths' two ends
  rarely sit at the spread's extremes.

Slew
  The leaves aim at 0.16 ns at ss, which keeps the clock pins under the
  150 ps that sign-off allows at the typical corner with about 35 ps for
  routing. A plain run's driver carries 120 fF beside the next input,
  0.15 ns at ss, and the trunk and the busiest branch points up to
  0.21 ns.

.. list-table:: Clock bounds
   :header-rows: 1

   * - Clock
     - Corner
     - Latency, ns
     - Skew, ns
   * - ``clk``
     - slow
     - 3.8
     - 0.35
   * - ``clk``
     - fast
     - 1.6
     - 0.20
   * - ``pclk``
     - slow
     - 2.5
     - 0.35
   * - ``pclk``
     - fast
     - 1.1
     - 0.20

``make clock-report`` reads both on the routed and extracted layout at
each corner (the latest arrival, and the spread) and fails where a figure
is over its bound. Release 1.7's tree fails it at both corners (run record
Clock distribution from the floorplan).

``make clock-power``, part of ``make signoff``, gives the power of the
clock network. It takes the network's instances from the clock report,
which traces them from the clock ports in functional mode
(``clock_instances_func.txt``), and their power from sign-off's table of
each instance, at the typical corner with the activity of the sustained
workload. Sign-off adds 6 mW for each SRAM on top of the table. The
switching power of the nets that the tree drives is counted with the tree,
so it includes the clock pins' capacitance. The internal power of the
registers' and SRAMs' clock pins stays in their own rows of the table and is
not separated.

.. list-table:: Clock power
   :header-rows: 1

   * - Part
     - Release 1.7: cells, area (um2), power (mW)
     - Designed-tree layout (42b9adc)
   * - tree buffers and inverters
     - 2,122, 33,671, 21.14
     - 2,914, 51,834, 26.44
   * - clock gates
     - 129, 2,441, 0.27
     - 129, 2,905, 0.27
   * - clock network, share of the block
     - 2,251, 36,112, 21.41 (14.9%)
     - 3,043, 54,739, 26.71 (18.0%)
   * - registers, whole
     - 15,021, 404,046, 30.69
     - 15,021, 404,043, 30.71
   * - SRAMs, whole, with 54 mW assumed
     - 9, 88.98
     - 9, 88.98
   * - block
     - 143.33
     - 148.61

The designed distribution takes a quarter more clock power than the tree
builder's own tree: its 971 pads, and the leaves below 114 taps and 129
gates, which the builder fills with ``clkbuf_16`` (run record Clock
distribution from the floorplan).

Size and floorplan
------------------

The first synthesis of the whole RTL gave 49,255 cells and 713,387 um2 of
cells after the scan swap, against the plan's 36,000 cells and 540,000 um2.
The labeler's alias table (256 labels by 8 bits, each with its own
comparator) and the run queue made up most of the difference. With the
queue's 128 entries at 42 bits instead of 57 (Run entries), synthesis gives
45,390 cells, of which the run queue takes 10,005 instead of 13,345.
``LANES`` is 8: four lanes would save about 2,400 cells of the CFAR and
still leave the block 16% over the planned size, at half the mask stream's
rate. The ring of 132 runs with its token queue (Run queue) brings
synthesis to 46,606 cells, of which the queue takes 10,648 and the labeler
15,105 (46,148, 11,182 and 14,540 with release 1.9's ring of 136).

The outline follows from that area. Utilization is the cell area after the
scan swap, before taps and repair, over the core less the 2,279,368 um2 of
macros.

The strips between the core edge and the middle row's outer macros (SL0
west, LBL_RUN east, 35 um wide and 397.5 um high) are the only ways west
and east of the middle row between the two inner channels. They hold rows,
and global placement filled the west one with labeler cells and their
repeaters, whose wires then needed more vertical tracks than the strip has
(every gcell column over, 246 places in all). A soft placement blockage over
both strips keeps them for wires. It takes about 21,500 um2 of rows (the
rows stop 6 um short of the macros) from global placement, 1.8% of the free
area, which raises the placer's own utilization from 53.6% to 54.6%, under
its target density of 0.55, and leaves the outline, the die area and the 45% utilization as they
are (run record Correlation at its causes).

RGN3's write port lies on its south and west edges, so its data, mask and
address wires reach it through the south edge channel from the
RGN2-RGN3 gap, where the core pins sit. That corner went over first on
every placement when the routing capacity was cut by 5%, and of the nets
whose global routes entered its first 300 um, 613 of 1,094 had every pin
inside it. It was filled with local logic, not crossed by wires, so turning
RGN3 or moving the core pins moved the overflow or left it. A soft placement
blockage from 60 um west of RGN3 to 240 um east of its west edge, between
the core edge and the macro, keeps global placement out of it. It takes
about 13,000 um2 of rows, which the smaller netlist of synthesis at high
effort (5,300 um2 less) leaves room for under the target density of 0.55
(run record Extraction, synthesis model and routing margin).

The run queue and labeler of this RTL bring the cells to 659,561 um2 at the
floorplan, against 637,020 at the RTL freeze (648,705 on release 1.9). The
die area holds the outline, so utilization is 46.50% (45.73% on release
1.9), over the 45% that set the outline and outside the floorplan check's
half point. The target density stays 0.58, which leaves no room for a
further soft blockage of 9,000 um2 (the lower 200 um of the east strip
beside RGN1 stopped global placement with GPL-0302). At 144 entries the cells filled 56.8%,
and at targets of 0.58 and 0.62 global routing went one or two tracks over
at up to 31 gcell edges across channel 2 at RGN3's north-west and SL1's
south-east corners, or the clock gates' trees came out late (Run queue).

Global placement starts from one clump of every unit of the data path in
the pocket and spreads it, and which side each unit leaves to turned on
small changes of the netlist: on the run queue's token change the CFAR
went to the east end of channel 2 and the labeler 1,000 um from LBL_RUN.
Between the two passes of global placement each of the sidelobe unit, the
CFAR, the run builder, the run queue, the labeler and the close is
therefore moved, as a whole, to an anchor taken from the macros: the gap
between SL0 and SL1, SL1's two ends in channel 1, a third of the way into
the pocket from its south-west corner, 150 um west of LBL_RUN, and
ASSOC's west edge. Each record slice is anchored in the inner channel
beside its macro's read port. Left free, the slice of RGN1 went to the east
end of channel 2, and its wires to RGN1 and their repeaters filled the east
strip beside LBL_RUN and RGN1, up to 107 gcell edges over.

The ring's entries share only their gated clock, and the read mux pulls
the flops of one bit of every entry together, so the spreading pass either
keeps each entry together or spreads it along the bit slices, and which it
does turned on small changes anywhere in the netlist. Spread entries give
their gates' trees long reaches, and the clock-tree stage then needed over
1,900 hold buffers and still missed hold. The spreading pass is therefore
drawn twelve times from the anchored start, and the draw whose gated
clocks span least is drawn again and kept: about 63,000 um of gated clock
net against 85,000 to 143,000 for the other draws. The entries' flops are
still spread more than an entry's own wires would ask, so each clock gate's
flops are chained together in the scan chains, and a shift path between
two gate trees is left only where one gate's flops end.

RTL freeze
~~~~~~~~~~

The RTL is frozen at 45,390 cells, with 635,886 um2 of standard cells at the
floorplan. At 45% and 1.6 to 1 that gives a core of 2,431 by 1,519 um, and
with the 10 um margin a die of 2,451 by 1,539 um. From here an RTL change
needs a reason from a report, a review or a failing test.

The flow builds that outline, 2,432.02 by 1,520.48 um on the site and row
grid (44.99%), with a die of 3,781,973 um2, inside the locked 3,782,000.

The channels are sized from the cuts where all three macro rows are closed:
west of the pocket (LBL_EQ, SL1, RGN3) and at the east end (RGN1, LBL_RUN,
ASSOC). There every wire from west to east has to pass in the two inner and
the two edge channels, on met1 and met3, about 4.4 tracks per um of channel
height. With 55 um edge channels the inner ones are 89.9 um at 45%, and
global routing overflowed by 616 gcell edges, nearly all in the inner
channels at those two cuts, while the edge channels had room. With 40 um
edge channels the inner ones are 105 um, each cut gets about 130 more
tracks where the streams run, and global routing ends with no overflow (run
record The 45% outline).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core at 45%
     - 2,432 x 1,520 um
   * - west and east strips
     - 35 um
   * - north and south edge channels
     - 40 um
   * - inner channels
     - 105 um
   * - gap between SL0 and SL1
     - 100 um
   * - gaps between macros in the outer rows
     - 156 um
   * - macro halo
     - 6 um

The pocket does not hold the run queue and labeler at the plan's 60%: at
global placement it reaches 66.4%, the north edge channel 64.2% and channel
1 61.1%, and after repair 68.7%, 68.6% and 64.9%. A region that held the two units in the
pocket and the gaps beside it overflowed at its edges, because the buffers
that repair adds to their nets join no group, so the floorplan check's
density item stays a listed miss (design review C3).

SL1 sits 100 um east of SL0 instead of a full row gap. With the full gap the
run queue and the labeler spread even further into the inner channels.
Global routing uses every track (no layer adjustment), because the detailed
router cleared layouts that the global route had left a few tracks over,
and holding back half of met1 and a third of met2 cost the block its
outline.

Every macro top edge lies 0.8 to 1.5 um above a multiple of 6.9 um, which
routed cleanly in earlier sky130 blocks. The block is flat, so no timing
across a hierarchy is needed.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a later functional change can be
made in the metal layers alone. Full groups of 15 cells, each with its own
tie cell, hold the gates and flops of a change. Tap groups of one
``buf_6`` and its tie cell put a repeater within reach of every net that a
change may tap (Taps).

.. list-table::
   :header-rows: 1

   * - Cell
     - In a full group
     - Typical use
   * - ``sky130_fd_sc_hd__dfrtp_1``
     - 2
     - a status or counter bit, with reset
   * - ``sky130_fd_sc_hd__buf_6``
     - 2
     - repeater of a long new wire, from one group to the next
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - inversion, or a repeater over a shorter step
   * - ``sky130_fd_sc_hd__nand2_1``, ``sky130_fd_sc_hd__nor2_1``
     - 2 each
     - gating, and from four NAND gates the exclusive OR of a counter bit
   * - ``sky130_fd_sc_hd__a21oi_1``, ``sky130_fd_sc_hd__a22oi_1``,
       ``sky130_fd_sc_hd__o21ai_1``
     - 1 each
     - set and clear of a sticky bit, a term of a read multiplexer
   * - ``sky130_fd_sc_hd__mux2_1``
     - 1
     - load enable of a register bit, so that a change needs no clock gate
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - low tie of every input of the group, high tie for a change

The group has an o21ai_1 next to the a21oi_1 and a22oi_1, because a repair
often needs the OR-AND form as well as the AND-OR forms.

Reach of a repeater
^^^^^^^^^^^^^^^^^^^

A change's long wires run from group to group, so the strongest repeater of
a group sets how far apart the groups may be. We take its reach from
sign-off's slew readings at the slow corner. On release 1.4 three wires of
the first change ran 546 to 632 um of routed wire between groups, and
sign-off read 109.6 to 112.3 fF on each and 0.812 to 0.841 ns of slew
behind a spare ``inv_2``. The cell's own table gives 0.83 ns at that load,
so at these lengths the driver's table at the net's whole load predicts
sign-off's slew within 2%, and the wire's resistance adds little (run
record Spare cells by reach).

The change stage holds the change's nets to 0.88 of the 0.75 ns limit,
0.66 ns (The first change, below). So each cell reaches as far as the load
at which its slow-corner table (``sky130_fd_sc_hd__ss_100C_1v60``, worst
edge at 0.3 ns of input slew) gives 0.66 ns, less the 4.6 fF of a
``buf_6`` input at the far end. At the usual spacing the ``buf_6`` hops of
release 1.6 (376 to 600 um routed) read 0.21 to 0.24 fF for each routed
micron at sign-off, pins included, and routed wires run a fifth longer than
the straight distance between their groups. We take the upper figure, so a
reach is (load - 4.6 fF) / 0.24 fF/um / 1.2 of straight distance.

.. list-table::
   :header-rows: 1

   * - Repeater
     - Load at 0.66 ns
     - Routed wire
     - Reach taken by the change stage (straight)
   * - ``buf_6``
     - 213.9 fF
     - 872 um by its table
     - 600 um
   * - ``inv_2``
     - 91.2 fF
     - 361 um
     - 300 um
   * - ``nand2_1``, inputs joined
     - 40.8 fF
     - 151 um
     - 126 um
   * - ``nor2_1``, inputs joined
     - 21.7 fF
     - 71 um
     - 59 um

Past about 700 um the wire's own resistance (1.2 ohm for each micron on
these routes) slows the far end noticeably, which the table leaves out, so
the change stage takes a ``buf_6`` no farther than 600 um of straight
distance, 720 um routed. Its table gives 0.55 ns there (177 fF), which
leaves 0.11 ns of the share for the wire's resistance. At 600 um routed the
table gives 0.47 ns, and sign-off read 0.41 to 0.44 ns on such hops. The
``inv_2`` now reaches 300 um where release 1.5 took 380 um at 0.2 fF/um
(design review P2). The ``buf_6`` is 11.3 um2 and takes 4.6 fF at its
input. Two in each group let two chains pass through the group, and as a
buffer it needs no partner to restore the polarity.

Taps
^^^^

A change taps nets of the frozen netlist, whose drivers were sized without
it. A change may tap a register output, or a buffer, inverter, AND, OR,
NAND2 or multiplexer of drive 2 or more. It never taps a NOR, AOI, OAI or
other complex gate, nor a gate of drive 1. At 0.66 ns a ``nor2_1`` holds
21.7 fF and an ``a21oi_1`` 18.4 fF, and the NOR, AOI and OAI gates of drive
2 hold only 9.3 fF (``a2111oi_2``) to 36.5 fF (``nor2_2``). A change that
needs such a signal takes it at a register or a stronger gate on its way, or
forms it again from spare gates.

.. list-table:: Load at which the slow-corner table gives 0.66 ns
   :header-rows: 1

   * - Driver
     - Load
   * - ``sdfxtp_1``, ``dfxtp_1``
     - 44.3 fF, 44.5 fF
   * - ``dfrtp_1``, ``sdfrtp_1``
     - 48.0 fF, 49.9 fF
   * - ``nand2_2``, ``mux2_2``, ``and2_2``, ``or2_2``
     - 79.5 to 82.4 fF
   * - ``buf_2``, ``inv_2``
     - 85.8 fF, 91.2 fF
   * - ``buf_4``
     - 152.0 fF

The weakest driver that a change may tap is a drive-1 register output
(``sdfxtp_1``, 44.3 fF). On sign-off's parasitics of release 1.5 the 14,893
register outputs carry 4.4 fF of wire and pins at the median, 7.3 fF at the
75th percentile and 12.4 fF at the 90th, and 85% of them carry 10 fF or
less. With 10 fF on the net and a ``buf_6`` input at the far end, 29.7 fF
is left for the new wire. That is 124 um routed, or about 100 um of
straight distance. So every place in the rows outside the lanes lies within
100 um of a spare ``buf_6`` along the channels (``SPARE_TAP``), and a tap
reaches a repeater from any register whose net carries no more than that.
Before this rule a weak frozen driver midway along the north edge channel
lay about 200 um from either group (design review P1).

The change stage reckons each frozen driver's reach the same way, from its
kind and size and the wire and pins already on its net.

.. list-table:: Load budgets of frozen drivers at 0.66 ns, by drive
   :header-rows: 1

   * - Kind
     - 1
     - 2
     - 4
     - 6, 8
   * - register with reset (``dfrtp``, ``sdfrtp``)
     - 48 fF
     - 87 fF
     - 145 fF
     -
   * - other register
     - 44 fF
     - 83 fF
     - 145 fF
     -
   * - buffer, inverter, AND, OR, NAND2, multiplexer
     - 35 fF
     - 78 fF
     - 142 fF
     - 210, 265 fF
   * - other gates
     - 18 fF
     - 32 fF
     - 55 fF
     -

A tap starts its chain of repeaters from whichever copy of the value gives
the fewest stages. That may be the net itself, a copy behind buffers or a
pair of inverters, or the output of an inverter on a copy, whose polarity a
spare inverting stage then restores. On the layout of 06b0a47, for example,
the run queue's ``occupancy[7]`` flop (``sdfrtp_1``) already drove 60 um of
wire and five pins, so it reached about 45 um, and no spare repeater lay
that close. The stage took the value at the ``inv_2`` that the flop drives
and turned it back with a spare ``nor2_1`` of g60, 90 um away, beside the
refusal gate. On release 1.7 the head flag bit's flop (``sdfrtp_1``, 43 um
of wire and four loads) lies 67 um from the nearest tap group's
``buf_6``. The budget of the weakest register (44 fF) left it a reach of
66 um, and that of the weakest register with reset (48 fF, the
``dfrtp_1``) 80 um, so registers with reset get their own row.

Siting
^^^^^^

The groups are placed by a rule that serves any later change. Distances
are measured along the channels round the macros, as the shortest path over
a 10 um grid of the rows in steps along the grid's axes, which runs round
every SRAM and its halo.

1. The register file and the crossing unit each get a group at the middle
   of their cells, whose first flop runs on ``pclk``, since status and
   control changes land there. The three interfaces of the edges (beams on
   the west edge, masked samples and region records on the east edge) get
   a group each, at the middle of the cells on their ports.
2. Every place in the rows outside the lanes that soft blockages hold for
   wires must lie within half a link of a group. The link is 600 um, so
   neighbouring groups are at most one ``buf_6`` reach apart along the
   channels. The place farthest from every group gets a new group on its
   way to the nearest one. Of five places on that way, up to half a link
   from it, the group goes to the one that would cover the most places left
   over.
3. The rest of the 64 full groups go where the logic is densest. Each goes
   to the part with the most logic area for each group it holds plus a
   half, at the logic cell there that lies farthest from every group. A
   part with no place clear of its lanes is passed over.
4. Tap groups then bring every place in the rows outside the lanes within
   100 um of a spare ``buf_6``, those of the full groups included. As in
   step 2, the place farthest from every ``buf_6`` gets a tap group on its
   way to the nearest one, at the one of five places up to 100 um along
   that way that covers the most places left over. The count is fixed
   (``SPARE_TAP_GROUPS``), the siting fails where it is too small, and
   groups beyond those needed go to the farthest places.

A full group sits at a logic cell within 30 um of the place chosen for it,
at least 10 um inside its part, and keeps 25 by 10 um round that cell clear
of the lanes, since its rows are about 25 um wide. A tap group keeps 10 by
4 um clear, its own footprint. On commit 1b1773e, 4 cells of a group had landed
in the lane of the gap between LBL_EQ and RGN1 (design review T4). With
12 by 6 um kept clear, legalization still pushed three cells of two groups
into lanes on release 1.5: ``spare_g31_dfrtp_0`` 3.7 um into the lane of
the gap between SL0 and SL1, and ``spare_g33_dfrtp_0`` and
``spare_g33_buf_1`` into the lane of the gap between RGN0 and LBL_EQ
(design review P4). With 25 by 10 um the gap between SL0 and SL1 gets no
full group on release 1.7, only tap groups.

A tap group is placed firm at the middle of its grid cell, on free sites,
so that detailed placement moves the logic round it. Left free, a tap
group's ``buf_6`` had crossed a grid line and left a place 110 um from the
nearest ``buf_6``. Detailed placement still moves the cells of a full group
by up to 19 um, so step 4 counts their ``buf_6`` two grid steps (20 um)
farther than they stand. With one step, a place was left 110 um away after
legalization. The placement stage measures the distance again on the
legalized cells and fails over 100 um.

Step 2 takes 34 groups on top of the 5 of step 1. A link of 450 um took 55
on release 1.4's placement, and the ``inv_2``'s reach would allow less than
that, so the ``buf_6`` saves at least 20 groups. Step 3 serves dense logic,
where a change is most likely to land. On release 1.5, with 56 full groups
the first change's token decode lay 136 um from its nearest group, and with
64 the pocket holds 18 groups and the decode has one 18 um away. Step 4
needs 125 tap groups on release 1.7, and the block carries 128.

.. list-table::
   :header-rows: 1

   * - Rule
     - Groups
     - Cells
     - Area
   * - register file, crossing unit, edge interfaces, and reach
     - 39
     - 585
     - 4,978 um2
   * - dense logic
     - 25
     - 375
     - 3,190 um2
   * - taps (``buf_6`` and tie cell)
     - 128
     - 256
     - 1,922 um2
   * - in all
     - 192
     - 1,216, 2.68% of the 45,422 synthesized cells
     - 10,090 um2, 1.59% of the 635,886 um2 of cells at the floorplan

That is more than the usual 2% of the cells. The full groups alone take
2.1%, since steps 1 and 2 need 585 cells (1.3%) to keep the groups within
a ``buf_6`` reach of each other, where release 1.4's 35 groups of 13 had
455 cells with 3,679 um2. The tap groups add 0.56%, because a tap distance
of 100 um over about 1.4 mm2 of rows takes some 125 of them. Each is
15.0 um2, an eighth of a full group, which would serve the same distance,
so the tap groups cost only 0.3% of the cell area. Global placement's own
repair adds about 15,000 buffers and inverters, which need no spares, so
the placement stage counts the spares as 2.01% of the 60,607 logic cells
that it sees.

.. list-table:: Groups by part on release 1.7
   :header-rows: 1

   * - Part
     - Full groups
     - Tap groups
   * - pocket
     - 18
     - 17
   * - channel 1, channel 2
     - 11 each
     - 21, 20
   * - north edge channel, south edge channel
     - 6 each
     - 16, 18
   * - gaps RGN0-LBL_EQ, LBL_EQ-RGN1, RGN2-RGN3 and RGN3-ASSOC
     - 2 each
     - 6, 5, 5, 6
   * - gap SL0-SL1
     - none
     - 5
   * - west strips, east strips
     - 2 each
     - 4, 5

Ties and clocks
^^^^^^^^^^^^^^^

The groups are added after the scan stitch, so no spare flop is on a chain,
and before the layout for the density rule is written, which counts them.
Every input of a group is tied low by its tie cell, the flops' ``RESET_B``
included, so each flop is held in reset with Q low. A flop takes the clock
that the nearest eight scan flops run on (the first flop takes the clock
with the most of them, the second the other clock where both are found),
except in the groups of the register file and the crossing unit, whose
first flop takes ``pclk``.

A spare flop's clock pin is left on a clock tree, so that a change that
uses the flop moves only data and reset wires and needs no new clock
route. It stays off the tree while the tree is built (Clock tree) and then
joins a leaf net of its clock whose driver lies within 100 um of the flop's
clock pin (``SPARE_CLOCK_HANG``). Of those leaves it takes the leaf of the
nearest flop that no clock gate drives if that flop lies within 20 um, or
else the leaf of the nearest flop. On release 1.5 the 15,031 clock pins of
the tree's own flops, clock gates and SRAMs lie 20.6 um from their leaf
driver at the median, 98.6 um at the 99th percentile and 197.6 um at most,
so a spare hangs no farther than 99 in 100 of them. Where no leaf of its
own clock has its driver that close, the flop takes a leaf of the other
clock, since the change stage picks its flops by clock. The tree stage
fails where no leaf is found.

.. list-table:: Distance from a spare flop's clock pin to its leaf driver
   :header-rows: 1

   * - Layout
     - Longest
   * - release 1.5, joined without the bound
     - 207.2 um (``spare_g26_dfrtp_1``, ``pclk``), the next 86.4 um
   * - release 1.7, within 100 um
     - 98.1 um (``spare_g59_dfrtp_1`` from ``clkbuf_leaf_732_clk``)

On release 1.7 the second flop of g26 finds no ``pclk`` leaf within the
bound and joins a ``clk`` leaf whose driver is 42 um away, so 5 groups
hold a ``pclk`` flop after the tree stage. A spare flop behind a gate
changes only while that gate is open, so a flop that must see every cycle
(the refusal flag of the first change, say) comes from a group on an
ungated leaf. A gated spare's clock pin must not be moved in metal to a
leaf more than 20 um away, since such wires broke the clock slew limit
(below).

Two other ways were tried. Taken in as sinks of the tree builder, the 70
flops spread over the die grew the tree from 1,705 to 2,209 buffers and
took the ECO stage's setup slack from +0.442 to +0.365 ns (commit c804fe5
against 39b0638), because the builder reached out to every group. Joined
always to the nearest ungated leaf, 15 flops hung up to 168 um from their
leaf's other sinks, and the clock pins reached 167.6 ps of slew at the
typical corner against sign-off's 150 ps (commit ab5cb0e). A tied clock
pin was not chosen, since the change would then need a new clock wire to a
leaf.

The spare gates, the tap groups and the tie nets are kept from
optimization from the start. The flops are kept only once they have joined
their leaves in the tree stage, which moves their clock pins. Each layout
stage fails where a group has lost a cell or changed a master, where an
input has left its tie net or a clock pin its clock, or where an output
drives anything. The floorplan check checks the ties and masters of every
full group, and the scan check finds the spare flops on no chain.

Checks
^^^^^^

Beside the ties and masters, the floorplan check measures the spares with
four items, on the placed layout and, for the clock hang, on the layout
after the tree.
``spare reach`` joins all full groups by their shortest links along the
channels (a spanning tree) and fails where the longest is over 600 um, or
where fewer than two groups hold a ``pclk`` spare flop. ``spare tap
distance`` finds the place in the rows outside the lanes that lies
farthest from a spare ``buf_6`` along the channels and fails over 100 um.
``spare cells out of lanes`` fails on any spare cell that overlaps a lane,
and ``spare clock hang`` on any spare flop whose clock pin lies more than
100 um from its leaf driver. Continuous integration sees each item fail on
a bad input, given in the last column.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.7
     - Bad input
   * - ``spare reach``
     - longest link 430 um (g01 in the gap between RGN2 and RGN3 to g22 in
       the south edge channel), ``pclk`` flops in 6 groups
     - 430 um (g09 to g22), ``pclk`` flops in 6 groups at placement
     - groups with ``pclk`` flops taken out, which leaves fewer than two
       and a link over 600 um
   * - ``spare tap distance``
     - fails, worst 270 um at (615, 16) um, 3,743 places over 100 um
     - worst 100 um at (865, 146) um to ``spare_g01_buf_0``, 256 ``buf_6``,
       12,387 places outside the 8 lanes
     - the full and tap groups of the north-west corner taken out
   * - ``spare cells out of lanes``
     - fails on the three cells of g31 and g33 (Siting)
     - 1,216 cells, none in the 8 lanes
     - a spare gate moved into the lane west of SL0
   * - ``spare clock hang``
     - fails, 207.2 um
     - 98.1 um
     - a spare flop moved far from its leaf after the tree

Release 1.4's groups have a longest link of 540 um (g32 to g27), each with
``inv_2`` as its strongest repeater, and one ``pclk`` flop.

The first change
^^^^^^^^^^^^^^^^

The first change, HEADER_LOST, counts a header token that the run queue
refuses as an error, shows it as a sticky bit in ``STATUS`` (bit 11) and
marks the summary beat (bit 27) of the ping that holds the lost ping's
lines, which is the ping before it (interface specification, Requests that
meet). On the present RTL a token is refused only when all four token
places are in use and the newest is closed, and the next token that starts
a place carries the mark to the ping that it ends; releases 1.6 to 1.10
refused a token that found all run-queue entries in use. The error has no counter. The
specification gives every framing error a 16-bit saturating counter in
``COUNT[k]``, and one for this error, with its held word and ``pclk`` copy,
would take about 48 flops, 16 of them on ``pclk`` (design review T1). The
change is written as patches of the RTL, the bench and the model, and the
layout stage maps its gates onto spares found by query. The table gives
the change as built on release 1.5, which is release 1.6. The same change
on release 1.7 is release 1.8, whose mapping is in the run record Clock
trunks and spare taps.

.. list-table::
   :header-rows: 1

   * - Part of the change
     - Flops
     - Gates
     - Group
   * - refusal flag, held until the next token is taken, and the token's
       bit 40
     - 1 on ``clk``
     - mux2 load, a21oi and inverter for bit 40, nand2 for the refusal
     - g60, pocket
   * - labeler's mark, loaded with the token
     - 1 on ``clk``
     - mux2 load
     - g18, channel 2
   * - waiting ping's mark, read from the labeler's token register
     - 1 on ``clk``
     - a22oi and inverter as load
     - g18
   * - closing ping's mark
     - 1 on ``clk``
     - mux2 load
     - g45, channel 2
   * - summary beat bit 27
     - none
     - a21oi and inverter into the bit's flop
     - g18
   * - sticky bit, set by the refusal, cleared by ``CLEAR`` and ``rst_n``
     - 1 on ``clk``
     - inverter in, two nor2
     - g01, register file
   * - held bit beside the status word (no reset, like the word)
     - 1 on ``clk``, ``RESET_B`` on the group's high tie
     - mux2 load
     - g26, gap between RGN2 and RGN3
   * - ``pclk`` copy, reset by ``presetn``
     - 1 on ``pclk``
     - mux2 load
     - g01
   * - ``STATUS`` bit 11
     - none
     - a21oi and inverter into the read flop
     - g02, crossing unit
   * - repeaters of long wires
     - none
     - 8 ``buf_6``, and a NAND gate with joined inputs and an inverter
     - g01, g17, g26, g47, g48, g56

On release 1.6 that is 7 flops (6 on ``clk``, every one from an ungated leaf, and one
``pclk`` spare) and 35 cells of 10 groups, the high tie of g26 for the held
bit's ``RESET_B`` among them. Each new gate's inputs come from
nets of the frozen netlist found from registers that keep their names: the
token decode, the fill's top bit, the load enables of the neighbouring
token fields, the summary beat select, ``CLEAR`` as it clears the other
sticky bits, the snapshot's load and take, and the ``STATUS`` read select.
Where the copy of such a net nearest to the new gate is farther than its
driver reaches, or a new wire leaves its group, spare repeaters take it in
steps, each within the reach of its driver. A spare flop's ``RESET_B``
leaves the group's tie for the nearest leaf of its domain's reset tree.
The two gates that feed a bit's flop (summary bit 27, ``STATUS`` bit 11) OR
the mark into the flop's old data, which is 0 whenever the summary beat or
the ``STATUS`` read loads.

On release 1.9 the change is release 1.10. Synthesis of the queue of 136
entries built the nets around the change differently, so the script finds
them by function rather than by a gate's pin: the token's take at the D
net of the labeler's ``token_valid``, the load and hold enables of the
waiting and closing ping's registers by the nets that they share with
their neighbours, ``CLEAR`` after the crossing unit's nand2 of
``cfg_taken`` and ``clear_copy``, and the full queue at the queue's own
compare of its fill with 136. No net of release 1.9 holds the ``STATUS``
read alone, so 14 spare gates decode word 4 from the address ports, the
ready flop's setup phase and ``apb_pwrite``. The flop of summary bit 27 and
the nand3 before it lie 120 um from the nearest group, so the mark clears
that nand3's buffered input, through a nor2 of its complement, instead of
passing its output. That is 78 spare cells and 143 nets with new pins
(run record Run queue at the legal line rate).

The nets that the change reroutes are its own and the neighbours that the
detailed router moves to make way. The change's own nets are those that
gain or lose a pin, new ones and those of the frozen netlist (the taps,
the reset leaves, the old data of the two bits' flops, bit 40 and the tie
nets of the groups taken), 65 by the stage's count. The router moved
128 neighbours at the usual spacing on release 1.5, by the stage's own
count, 193 nets in all. Sign-off's frozen check counted 1.21 times the
stage's figure on release 1.4 (747 against 618), so the estimate is about
235. The router's spread between trials on release 1.4 was wider still
(155 and 558 neighbours by the stage's count), so the change's sign-off
goal allows 1.7 times the estimate, 400. Sign-off counted 259, 1.34 times
the stage. On release 1.7 the stage counts 66 nets of the change and 152
neighbours, 218 in all, about 292 at that ratio, so the goal of release
1.8 is 500; sign-off counted 298 (run record Clock trunks and spare taps).
On release 1.9, with its STATUS decode, the stage counts 143 nets of the
change and 395 in all, and sign-off counted 489, 1.24 times the stage and
just under the same goal.

The change stage holds the change's nets to 0.88 of the slew limit
(0.66 ns) with its own extraction and fails on any net over that share
(``nets_over_slew_share``). On release 1.4 the three long wires got four
and six times the usual spacing, and the stage's extraction read them at
0.69 to 0.71 ns where sign-off read 0.81 to 0.84 ns, so the wider spacing
is gone and the ``buf_6`` carries the long wires. At the usual spacing
sign-off still read the change's nets of release 1.6 at up to 1.07 times
the stage's own figure. For sign-off's reading to stay within the 95% that
the ECO stage holds, the stage's share is 0.95 / 1.07 = 0.888, taken as
0.88.

Wire estimates and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage before detailed routing times its wires from estimates. The
placement stage uses the placement, with ``set_wire_rc`` values for
horizontal and vertical signal wires. The clock-tree stage routes the design
globally once the tree is built and repairs and reports on those routes, as
the routing stage does on its own, with ``set_layer_rc`` values for each
layer and cut. So the estimate that each of these stages reports is the one
its repair works from, and the detours of the crowded channel ends are seen
before routing.
These unit values are fitted to extraction of the routed block. The fit is
written to ``flow/kit/layer_rc_fitted.tcl`` by ``make fit-rc``, and the kit
set-up copies it into the kit and fails where it is missing.

The fit extracts the routed layout with the maximum rules, on which
sign-off times setup at the slow corner; fitted to the nominal rules, the
estimate came out about 9% light in wire capacitance against sign-off (run
record Port budgets, the scan enable tree and the fit at 45%). Sign-off
extracts with OpenRCX, the maximum rules file, the kit's cut resistances and
the default options. The layout tool's extraction takes the same rules and
cut values, but its present engine read 948.4 pF of wire capacitance on the
signed-off layout of d5eb33b where sign-off read 905.3 pF: 19% more
capacitance to ground and 10% less coupling, and setup 0.10 ns worse at the
median of the 500 worst endpoints. An earlier engine of the same tool,
which the tool set-up selects for every session (tools/README.rst), reads
909.8 pF on that layout, each net within 0.93 to 1.07 of sign-off's figure
from the 10th to the 90th percentile, and setup 0.03 ns worse at the
median. Wire resistance reads 2.7% under sign-off's with either engine,
and the coupling and context options made no difference. So the fit, the
extracted timing of the finishing and ECO stages and the hand-off views
read nearly the parasitics that sign-off reads, and the delay check of the
correlation still takes sign-off's own SPEF. ``make fit-rc FIT_SPEF=FILE``
can fit to such a SPEF directly.

Synthesis has a wire model of its own (``flow/kit/synthesis_rc.tcl``),
because it places no cell and needs only a fair load for each unit of
length, and because a netlist that changes with every refit of the
layout's values gives a new placement each time. Its values are those of
the first fit to the maximum rules (on the routed layout of ba1a5c7), with
which release 1.1 signed off. They read about 5% more wire capacitance than
sign-off's extraction, a margin that synthesis spends on sizing. They change
only when the netlist is meant to change, and then this paragraph is
brought up to date. Synthesis gives the same netlist, byte for byte, with
the layout values of d5eb33b, of both refits on its layout and of the
current fit (run record Extraction, synthesis model and routing margin).

The global-route
estimate is linear in each layer's values, so the fit runs it once per layer
with a unit value on that layer alone, which gives every net's length on
each layer as the estimate sees it. A least-squares fit of each net's
extracted capacitance and summed resistance against these lengths then
gives the unit values. Two more runs of the placement estimate, with unit
values on horizontal and then vertical wires, give the signal wires of the
placement estimate the same way. Cuts keep the technology LEF's resistance,
because ``set_layer_rc -via`` also sets the resistance that extraction
reads, and li1 and met5, which carry no signal routing, keep values from the
LEF and the rules' table. Because the lengths are the estimate's own, the
values take in the detours, extra cuts and layer changes of detailed
routing (the router puts 15% of the wire on met4 where the global routes
put 10%). They are a model of this block's routing rather than the layers'
physical values, so met4 comes out at 0.63 ohm/um against 0.16 from its
sheet resistance, and they are fitted again when the routing changes much.
The values in the table below were fitted with the maximum rules on the
routed layout of commit 7183d09, whose own values had been fitted on the
signed-off layout of d5eb33b, and the block was rebuilt with them (commit
ff61d72, release 1.2). A fit on that layout moves no value by more than
2.7% (met4's resistance), so the values took two rounds to settle on the
current netlist (run record Extraction, synthesis model and routing
margin).

The SDCs count the port budgets from the mean clock arrival at the
registers, which is measured on the parasitics at hand when an SDC is
read. Sign-off reads its SDC after its SPEF, so each stage reads its SDCs
again once its wires are estimated or extracted; read before them, the
reference register was another, and one layout read +0.223 ns of worst
setup slack on sign-off's own SPEF, where sign-off read -0.140 ns.

Slew is repaired to 75% of the limit on the trial and final global routes,
so that the repeaters are in place and timed before routing, and the ECO
repairs what is left, on every net priced exactly, to 95% of the limit,
since its extraction reads some nets about 4% under sign-off's. It aims at
zero setup slack, the sign-off's margin. The timer gives a net that is
constant under case analysis no transition, so the nets behind
``scan_en`` and ``test_mode`` are repaired, and counted by the ECO, with
the cases lifted. The clock-tree stage is judged on hold only, because its
trial route ends with congestion at 45%; the full routes of its limit
rounds also move clock wires, so it repairs hold once more on its last
routes. The finishing stage leaves
setup and limits to the ECO, which repairs and is judged on them.

Setup repair on estimated and extracted wires changes only the cells of
failing paths, so that an end that meets after the tree keeps the cells
that sign-off times; the clock-tree stage repairs in full only where that
leaves a miss. Global routing in the routing stage must end with no gcell
edge over: where a place stays over after the usual routes, the cells round
it are given room and the die is routed again, up to three times. Where the
die is full the global router puts upper-layer wires between the tracks,
and the detailed router is given the same room, and routes clock nets first
so that they keep the layers of their global routes.

.. list-table::
   :header-rows: 1

   * - Wire
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - met1
     - 1.498
     - 0.161
   * - met2
     - 1.228
     - 0.149
   * - met3
     - 0.913
     - 0.166
   * - met4
     - 0.635
     - 0.138
   * - placement estimate, horizontal
     - 1.692
     - 0.246
   * - placement estimate, vertical
     - 1.452
     - 0.208
   * - clock wires, horizontal
     - 0.250
     - 0.256
   * - clock wires, vertical
     - 0.338
     - 0.204

Clock wires in the placement estimate have values of their own, fitted by
``make fit-rc-clock`` on release 1.7's routed layout against sign-off's
slow-corner extraction of the 2,251 nets of the clock network (681 trunks,
whose every load is a tree cell, and 1,570 leaf nets). Before, they took
the met3 and met4 values, which price these nets 29% light in capacitance
(47.3 pF against 66.9 pF) and two to four times heavy in wire resistance
per micron, since the layer values take in the vias of the many short
signal nets. The
vias at each pin of a clock net (26 ohm) make up most of a leaf net's
summed resistance, so the fit gives them a term of their own and the
estimate takes only the wire's share. With the fitted values the clock
nets come to 71.4 pF, the trunks within 1% of their extracted total and the
leaf nets 14% over. The trunks take 16% more capacitance per micron than
the leaf nets, but the estimate has one value for every clock wire.

The layout tool's own placement estimate does not read these values. It
prices clock trunks by the layers that they will be routed on and leaf nets
by the signal values (tools/README.rst), so release 1.7's placement
estimate came out the same, byte for byte, before and after. The slack
after the tree and after global routing is taken from global-route
estimates, which price every net, clock nets too, by the layer values.
There the trunks of release 1.7 read 10% light in capacitance and 66% heavy
in resistance. We timed both stages again with other clock parasitics in
those estimates:

.. list-table:: Clock nets in the stages' estimates, release 1.7, endpoints over 0.3 ns
   :header-rows: 1

   * - Clock nets
     - After the tree
     - After global routing
   * - the layer values, as the stages ran
     - 20
     - 6
   * - sign-off's own parasitics
     - 17
     - 2
   * - trunks and leaf nets scaled to their extracted totals
     - 20
     - 16
   * - capacitance scaled alone
     - 27
     - 15
   * - resistance scaled alone
     - 18
     - 6

Exact clock parasitics would leave 2 endpoints over after global routing,
while unit values that only get the totals right leave 16, so it is the
net-by-net spread of the clock nets' capacitance (17% at one standard
deviation in the global-route estimates) rather than their totals that
moves the prediction. Even exact clock parasitics leave 17 endpoints over
after the tree, so most of those misses come from elsewhere.

The correlation (``make correlation``, also run by ``make signoff``) holds
the estimates to extraction and to sign-off on the 500 worst setup
endpoints of functional mode at the slow corner. The endpoints are taken
from the routed layout (``6_eco``) timed on sign-off's own slow-corner
parasitics of it, setup and output checks only. For each of their paths,
the data path delay (from the launching clock edge at the start register's
clock pin to the data arrival) is timed once on those parasitics and once
on the global-route estimate of the same database with the fitted values,
which is what the routing stage's repair sees, through the same pins with
the same transitions. Each timing reads the
SDC after its parasitics, as the stages and sign-off do. The two must agree
within 5% of the extracted delay. For the same endpoints, the slack after
the clock tree (``4_cts``, the stage's own estimate of its trial global
route, which it keeps for this, propagated clocks) and after
global routing (``5_1_grt``, global-route estimate) must each be within
0.3 ns of the sign-off slack in functional mode at ss_100C_1v60, as the
sign-off run reports it. The tables go to the build's reports
(``correlation_delay.csv``, ``correlation_slack.csv`` and the summary
``correlation.txt``). A limit missed, or a table or endpoint that is missing
or cannot be read, fails the target. ``make correlation-bad`` runs the same
check with every unit capacitance scaled by 1.5 and passes only when the
delay check fails.

What the ECO stage adds is seen by sign-off and by no stage that predicts
slack, so it adds only what a limit asks for. The layout tool's repair also
buffers nets into the SRAMs and reset nets that switching neighbours could
flip. No limit asks for that, and sign-off has no crosstalk check, so the
ECO stage turns it off. The stages before it keep it on estimated wires.
On the routed layout of ff61d72 it had put 45 buffers on SRAM write nets,
which cost those paths up to 0.44 ns after the last prediction (run record
Noise cures on the routed layout).

Hand-off views
--------------

``make handoff`` writes the views of the final layout, and ``make
check-handoff`` checks each against the layout it came from. The abstract is
written with a bloat factor of 40, which leaves one open window around each
pin on met1 to met4 and covers all other metal of those layers. The Liberty
model of each corner must give every port the slack that flat timing of the
routed netlist with that corner's SPEF gives, within 10 ps plus 1% of the
path from its input delay or launching clock edge to the port. Both views
read the same constraints with no driving cell and the same 20 fF output
load, so the input arcs are read at the first slew index with no
interpolation. Clock-to-output is interpolated along the load axis, where
the table's slope changes by well under 1% between points. The fixed 10 ps
covers the port nets, whose resistance and capacitance the model folds into
its arcs at the table's loads, and the rounding of the tables. The model
keeps the 5% derate in its setup and hold arcs but not in clock-to-output,
so a top must apply its own late derate to those arcs. Paths between clk and
pclk ports are untimed in both views and not compared.
