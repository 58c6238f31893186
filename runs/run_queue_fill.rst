Run queue at the legal line rate
================================

At one line every 128 cycles, a comb of 128 one-beam runs, a full row and
the comb again dropped the four runs of the last comb's last beat (releases
1.7 and 1.8). This record gives the cause, the mend and its tests, the
layouts tried for it, the metal-only change HEADER_LOST carried over to the
new layout, and the sign-off of releases 1.9 and 1.10.

The drop and its cause
----------------------

A run enters the queue once the beat with its last beam has been built. The
full row's one run therefore enters at its line's last beat and then reads
the comb's 128 runs one a cycle, while the next comb's 128 runs all enter
the queue. The queue held 128 entries and took runs below 124, so it
dropped the last beat's four. The model, played with each run entering in
its own cycle, gives the same figures as the RTL:

.. list-table::
   :header-rows: 1

   * - Stream at one line every 128 cycles
     - Queue of 128, runs below 124
     - Queue of 136, runs below 132
   * - comb, full row, comb
     - 253 labeled, 4 dropped, region of 508 cells
     - 257 labeled, none dropped, region of 512 cells
   * - 24 lines, full row and comb in turn
     - 29 of 1,548 dropped
     - none dropped
   * - largest fill, any stream found (model, no limit)
     - 129
     - 129

The rate search had measured cycles a line with the whole stream queued
from the start, so it never saw a walk whose work begins only after its
line's last beat.

The mend and its tests
----------------------

The ring grew to 136 entries in four banks of 34 rows, with runs taken
below 132 entries and tokens below 136 (plan, Run queue). The largest fill
found is 129: the comb and full row in turn fill 128, and a comb followed by
a line whose last beat ends four runs fills 129. A design review of the
first form, a ring of 144, found that each header costs the labeler five
cycles, which the worst lines never make up, so the specification now adds
five cycles to the line spacing for each header between two lines (design
review, Run queue at the legal line rate, Q1). Each new test was seen to
fail where it should:

.. list-table::
   :header-rows: 1

   * - Test
     - On the queue of 128 (runs below 124)
     - On the queue of 136
   * - ``fill`` run of the testbench (``make bench-extra``): the three
       lines, 24 lines in turn, the four-run line and pings with headers
       at 133 cycles
     - BENCH FAIL: 253 and 1,519 labeled runs, ``RUN_DROP`` 33
     - BENCH PASS, 9 summaries, every run labeled, model peak 129
   * - the same pings with headers at 128 cycles
     - not run
     - 15 runs dropped in the model and in the RTL
   * - queue unit bench (``make unit-bench``): limit steps, 12 laps across
       the row wrap
     - fails on a copy cut to 32 rows (514,913 mismatches)
     - passes, peak 136
   * - labeler unit bench: comb and full row in turn, headed pings
     - 639 runs dropped
     - passes, peak 128 and 98
   * - walk comparison (``make walk-match``): ``comb_full_128`` and
       ``comb_pings_133``
     - 74 runs dropped, 7,319 trace entries differ
     - all 21 streams match the model
   * - rate search (``model/worst_lines.py``)
     - fails at a limit of 128 (44 runs over)
     - 129 at most, 0 runs over 132
   * - k-induction of the ring against an abstract queue (bits 0, 20 and
       41; not in the project)
     - not run
     - passes

The ring of 144 laid out
------------------------

The first form of the mend, 144 entries, added 23,206 um2 of cells at the
floorplan. It could not be laid out as the flow stood, and each fix met the
next obstacle:

.. list-table::
   :header-rows: 1

   * - Layout (threads)
     - Result
   * - 144 entries, target density 0.55 (4)
     - placement refused: the cells fill 56.8% of the placer's free area
   * - 0.58 (4)
     - global routing 16 gcell edges over, 31 after three spreading
       rounds, across channel 2 at RGN3's north-west and SL1's south-east
       corners (room for 19 to 22 tracks against 28 beside them)
   * - 0.58, spreading over 20 um with two sites (4)
     - 90 over
   * - 0.58, routability-driven placement (3)
     - 31 over
   * - 0.58, soft lanes at both corners (3)
     - 2 over
   * - 0.62 (3)
     - none over; but the flops of one entry spread over 834 um of
       half-perimeter (449 um at 128 entries), the queue's clock gates came
       out at 3.68 to 4.51 ns on the extracted wires against 3.34 to 3.70
       ns on the estimate, setup +0.078 ns, and 4 pins over the slew limit
       (``scan_en`` at the queue's gates, two output ports)

At 136 entries (0.58, 3 threads, 150 spare tap groups, since that placement
needs 141) global routing ends with none over, and an entry's flops spread
over 505 um.

Two ECO-stage fixes
-------------------

On the 136-entry placement the ECO stage still missed in two places, each
fixed in the stage for every layout:

* The clock taps on the extracted wires read 3.717 to 4.158 ns. The latest
  ones were clock gates that the tree stage had padded, being early on the
  placement estimate (up to 5 pads each), and the stage padded every other
  tap up to them. The target of each clock is now its latest tap less the
  pads that it could lose, 3.842 ns here, and a tap over it loses pads. The
  taps end at 3.739 to 3.938 ns, and the clock report reads 3.750 ns and
  0.210 ns of skew at ss, within the plan's bounds.
* A ``buf_1`` port buffer drove 87 um of wire and the port's 20 fF at 0.79
  ns. Port buffers are kept from optimization once the tree is built, which
  barred repair from sizing them. The stage now sizes up a kept port
  buffer over the slew limit, one drive at a time (one buffer here).

The clock's outcome rests on the placement: a 128-entry queue of the same
code at 0.55 and three threads put part of the queue in the gap between
LBL_EQ and RGN1, and its taps read 4.01 to 4.39 ns. The flow therefore
fixes the thread count at three, the count of release 1.9.

HEADER_LOST on the new layout
-----------------------------

HEADER_LOST touches the register file, the crossing unit and the close,
which stay as frozen, so it is again a metal-only change, now on release
1.9. Its layout script found each net by the structure of release 1.7's
netlist, and synthesis of the new queue built several of them differently.
Each stop of the change stage, and what followed:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix, kept for every layout
   * - ``_063642_/A4 is not connected``
     - the token register's load is now an ``o32a``
     - the token's take is the D net of ``u_labeler.token_valid``
   * - ``_036396_/A is not connected``
     - ``CLEAR`` reaches the sticky bits through an ``o21a``
     - ``CLEAR`` is the inverter after the crossing unit's nand2 of
       ``cfg_taken`` and ``clear_copy``
   * - ``0 matches for the STATUS read select``
     - the read multiplexer's word decode is spread over the bits, and no
       net holds the ``STATUS`` read alone
     - the change decodes word 4 from the address ports, the ready flop's
       setup phase and ``apb_pwrite`` (14 spare gates)
   * - no chain of spare repeaters reaches ``occupancy[3]``
     - the fill's bit 3 flop (``sdfrtp_1``) drives nine pins already
     - the full queue is taken from the queue's own compare of its fill
       with 136 (a nand2 of bit 7 and an or4 of bits 3 to 6), and the
       changed RTL says ``occupancy >= ENTRIES``
   * - 19, then 2 nets over 0.66 ns
     - gates of one decode chosen in far groups and joined directly, and a
       ``buf_6`` step of 446 um at 0.671 ns
     - gates that lie apart are joined through spare repeaters, and a
       ``buf_6`` step is held to 400 um
   * - setup -0.159 ns, then a net at 0.69 to 0.92 ns
     - summary bit 27's flop and the nand3 before it lie 120 um from the
       nearest group, and that gate's output reaches little wire
     - the mark clears the nand3's one buffered input through a nor2 of
       its complement, so the nand3 gives 1, and its output stays in place

The stage then ends with 78 spare cells used, 0 cells added, removed, moved
or resized, 143 nets with new pins, 395 nets rerouted by its own count, no
net over its 0.66 ns share (the worst, a reset leaf, at 0.644 ns), setup
+0.467 ns and hold +0.028 ns. The change bench fails on the frozen RTL (5
failures) and passes on the changed RTL.

Sign-off of releases 1.9 and 1.10
---------------------------------

Both come from one build: ``make signoff NUM_CORES=3 SIGNOFF_ARGS=--record``
from an empty build folder, started at b86cc9d, with the change stage built
at 64bb3c8 (``make change NUM_CORES=3``), whose changes only that stage
reads. The build's sign-off of ``wcd`` passed without its lock comparison,
which was not applicable in that checkout. It was run again with it
(SIGNOFF PASS, 29 passed, the same figures). The first
sign-off of ``wcd_eco`` failed two checks: its configuration named release
1.8's spare for the held bit (``spare_g26_dfrtp_1``, now
``spare_g01_dfrtp_1``), and its synthesized changed RTL dated from before
the change's last edit of the full-queue compare, which left the next
state of the queue flag and the sticky bit different. With both mended it
passed (SIGNOFF PASS, 30 passed). A picture run at the flow's earlier
default of four threads rebuilt synthesis, the floorplan and placement in
the middle of the build, which rebuilt them at three. The netlist and the
final DEF came out with the hashes that the sign-off had read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (a50d811)
     - Release 1.9
     - Release 1.10
   * - setup at ss, hold at ff (sign-off)
     - +0.377, +0.058 ns
     - +0.533, +0.028 ns
     - +0.532, +0.028 ns
   * - ``clk`` latency at ss, sign-off's mean, and skew
     - 5.83 ns, 0.47 ns
     - 3.71 ns, 0.25 ns
     - 3.72 ns, 0.25 ns
   * - clock report, ``clk`` latest and skew at ss, at ff
     - 5.859 and 0.377 ns, 2.104 and 0.126 ns
     - 3.750 and 0.210 ns, 1.485 and 0.191 ns
     - same tree
   * - clock slew at registers (typical)
     - 107 ps
     - 95 ps
     - 96 ps
   * - power (clock network)
     - 143.3 mW (21.4 mW)
     - 147.7 mW (25.6 mW)
     - 147.7 mW (25.6 mW)
   * - static IR drop
     - 0.32%
     - 0.33%
     - 0.33%
   * - cells (sign-off's count), cell area
     - 45,422, 806,536 um2
     - 46,139, 839,255 um2
     - none added, moved or resized
   * - utilization, densest parts at placement
     - 44.9%; pocket 69.1%, north edge channel 64.1%
     - 45.7%; pocket 72.3%, north edge channel 69.0%
     - same placement
   * - delay correlation, over 5% of 500
     - 0 (worst +4.98%)
     - 3 (worst -6.32%)
     - not run
   * - slack prediction, over 0.3 ns of 500 (tree, global route)
     - 20, 6
     - 25, 29
     - not run
   * - metal-only change: spare cells, nets rerouted (goal 500)
     - release 1.8: 34, 298
     - 
     - 78, 489

The clock report, the four-state reset check, scan through 8 chains, the
equivalence of the final netlist and the hand-off views with their checks
pass on release 1.9. On release 1.10 the change bench fails on the frozen
RTL and passes on the changed one, the changed layout is proved equal to
the changed RTL, and the four-state reset check, scan through 8 chains and
the hand-off views with their checks pass on it. Release 1.9 misses
three own checks, each in ``signoff/pending``: the delay correlation at 3
of 500 paths and the slack prediction at 25 and 29, the density rule at
placement, and the utilization band. The same three mutants survive as on
release 1.7 (runs/, Mutants).

The pictures are ``runs/layout_45_r19.png`` (the layout with its spare
groups), ``runs/layout_45_r19_clock.png`` (its clock distribution) and
``runs/layout_45_r110_header_lost.png`` (the change's nets and cells).
