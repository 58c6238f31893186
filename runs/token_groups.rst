Token groups and the layout of release 1.11
===========================================

The token queue of four places kept every run at one line per 128 cycles,
but it lost headers at legal input. Five or more headers four cycles apart
in the gap behind a worst line found all four places in use, and the fifth
was refused with no count: a comb, a full row and eight headers gave
``OVERRUN`` 3 where the halves rule loses seven pings. This record gives
the mend, its review and tests, and the layouts of the present RTL, which
led to release 1.11.

Groups of tokens
----------------

Tokens wait for the walk of the line before them, up to about 130 cycles,
and places stayed in use until the taken tokens left, so a 96-cycle gap
could bring 24 headers. A place now holds a group: a token joins the
newest place while no run has come since the last token, the place has not
been taken and it holds fewer than 63. The labeler takes every due place at
once. Only the first two tokens of a take can open a live ping, since the
third opens the first one's half, so each place keeps the decision for its
first two members and every later member leaves as a lost ping. The
members leave one a cycle, each as one event towards the region unit and
the close, whose RTL is unchanged, and each lost ping pulses ``OVERRUN`` as
it leaves. With no run at the queue head, due tokens wait while two or more
taken tokens are still to leave, so that the tokens that come meanwhile
join their place (commits df5d4b3 to 818e39c).

The first form joined a token only with the next ping number. Ping numbers
come from the headers, and the review (design review, Token places with
groups, G1) refused the fifth to eighth of eight headers all numbered 200
behind a worst line, and 74 to 101 headers in random streams of 400 lines.
A token now joins whatever its number, and a place keeps its first two
numbers (6e6ae94). That also took the 16-bit compare off a path from the
run builder into the labeler (G3).

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesis cells
     - Registers
   * - four single tokens (4e53de4)
     - 46,606
     - 15,248
   * - groups, next number to join (818e39c)
     - 46,867
     - 15,302
   * - groups, any number (6e6ae94)
     - 47,453
     - 15,350

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Four single tokens (4e53de4)
     - Groups (6e6ae94)
   * - ``+test=header_burst`` (five and eight headers behind a full row)
     - BENCH FAIL, 7 failures: ``OVERRUN`` 3 then 6 (expected 4 then 11), three lost pings in each next summary
     - BENCH PASS, ``OVERRUN`` 4 then 11, four and seven lost pings in the next summaries, ping A 129 runs in one region, an empty summary for ping A+1
   * - labeler unit bench, 5, 8, 24 and 40 headers behind the worst lines,
       with one ping number and random numbers
     - not run (ports changed)
     - BENCH PASS, no refusal, no queue drop, 4, 7, 23 and 37 pings lost
   * - queue unit bench, directed case of G1
     - not run (ports changed)
     - BENCH PASS, eight headers in one place, none refused
   * - ``make unit-bench-bad``: places of one token; joins only with the
       next number
     -
     - both refuse headers and fail
   * - ``make walk-match``
     - 33 streams match (the burst streams did not exist)
     - every one of 42 streams, with bursts of 5, 8 and 24 headers and longer ones, with one, consecutive and mixed ping numbers, matches the model cycle by cycle, no run dropped, no header refused

Layouts
-------

Every layout used 3 threads, the outline and macros of release 1.9 and a
target density of 0.58. Each ran from the floorplan to detailed routing in
about 8 minutes. The figures of the ring are the median half-perimeter of
an entry's flops and the sum of the half-perimeters of the nets that clock
gates drive (gated clock span).

On the RTL of 4e53de4 and the flow of 796ad87 global routing had stopped 8
gcell edges over in the south edge channel at RGN3's east end. The nets
there were the register file's read data and write data between the APB
pins and the register file at the west end of channel 2, the region read
data of RGN2 and RGN3 on their way east to the close, and the close's own
logic. A soft blockage over that end of the channel pushed the cells west
and the overflow with them (526 gcell edges over under RGN3).

The ring's placement turned on small changes. The same netlist placed with
other seeds of the spreading pass gave median entry half-perimeters from
440 to 928 um, and every change of floorplan or netlist drew anew. Spread
entries gave their gates' trees long reaches: 1,163, 637 and 190 hold
buffers and ends still 0.49 ns short. Laying the entries out on a grid
before the spreading pass and the placer's options for registers did not
keep them together. The spreading pass is therefore drawn several times
from the anchored start, and the draw whose gated clocks span least is
kept (Placement in the flow). Six draws were not always enough: on one
netlist every draw spread the ring (87,061 um at best), and that layout
went 7,121 gcell edges over. Twelve gave a draw near 63,000 um on each
netlist tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gated clock span, entry half-perimeter
     - Global routing
   * - 4e53de4, flow of 796ad87
     -
     - 62,757 um, 455 um
     - 8 gcell edges over, south edge channel at RGN3's east end
   * - same, soft blockage at RGN3's east end
     - blockage
     - 442 um (seed 10)
     - 526 over, south edge channel under RGN3
   * - same, APB in the gap between RGN2 and RGN3, six draws
     - pins swapped
     - 76,945 um
     - 0, detailed routing 0 DRC
   * - 818e39c, pins swapped, six draws
     - new RTL
     - 63,271 um, 432 um
     - 107 over, east strip beside RGN1
   * - 818e39c, record slices anchored
     - slices
     - 62,599 um
     - 1 over, east strip beside RGN1
   * - 818e39c, twelve draws
     - draws
     - 62,859 um
     - 1 over, RGN2's south-east corner
   * - 6e6ae94, slices anchored, six draws
     - new RTL
     - 87,061 um
     - 7,121 over
   * - 6e6ae94, slices anchored, twelve draws
     - draws
     - 63,390 um
     - 8 over, RGN2's south-east corner
   * - 6e6ae94, slices, twelve draws, APB in the eastern gap again
     - pins back
     - 62,654 um
     - 0, detailed routing 0 DRC
   * - 6e6ae94, slices, strip beside RGN1 blocked, density 0.59
     - blockage
     - 96,071 um
     - clock tree, hold -0.84 ns

In the east strip beside RGN1 the overflow was vertical: 301 repeaters and
202 rebuffers stood in the strip, on the wires between RGN1 and record
slice 1, which had gone to the east end of channel 2. Each slice is now
anchored in the inner channel beside its macro's read port. A soft
blockage of the strip did not leave room for the target density of 0.58
(GPL-0302), even over its lower 200 um. With APB in the western gap the
overflow moved to where the south edge channel under RGN2 meets that gap,
which also carries RGN2's and RGN3's read data to the close, so APB went
back to the eastern gap.

Release 1.11
------------

Release 1.11 is the layout of commit 2349a48, built by ``make signoff
NUM_CORES=3 SIGNOFF_ARGS=--record`` from an empty build folder. The
spreading pass kept draw 12 of twelve (62,654 um of gated clock span), the
clock-tree stage met hold after two rounds, global routing ended with no
overflow and detailed routing with no DRC.

The first run of the sign-off command failed one check:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1977 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
           equivalent, 1 set aside)
   SIGNOFF FAIL wcd (not signed off): 28 passed; failed: mutants

Two of the five survivors were new, in the token places: the second
member's stored decision of place 3 with its age bit inverted, and the
flag of a take of exactly two places stuck at 0 for adjacent places. The
``header`` bench run now ends with two takes after a lost ping in which a
second token opens a live ping, the second from place 3 and the first from
two single-token places due together; the latter needs runs dropped by a
full queue, so it uses lines faster than the rule. Each mutant, applied by
hand to a copy of the RTL, fails the run, and neither the design nor the
draw changed. The second run, at fc3bebf on the same build, passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1820 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The project's own checks on the same build (``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - fails two of the plan's bounds: ``clk`` skew 0.356 ns at ss (0.35),
       ``pclk`` latency 2.868 ns at ss (2.5)
   * - correlation
     - fails: delay 5 of 500 over (worst -7.601%), slack 15 and 22 of 500
       over after the tree and after global routing
   * - floorplan check
     - fails utilization (46.5%) and placement density (pocket 69.5%), both
       listed misses; spare taps 100 um, spare clock hang 93.5 um
   * - four-state reset, scan shift, equivalence of the final netlist,
       hand-off views
     - pass
   * - ``make eco-bench``
     - pass (fails on the RTL without the change, as it must)

.. code-block:: text

   check                count    worst     mean mean_abs  over  limit   verdict
   delay, estimate        500   -7.601   +0.741    1.071     5  5 %     FAIL
   slack, clock tree      500   -2.093   -0.030    0.099    15  0.3 ns  FAIL
   slack, global route    500   -0.666   -0.046    0.114    22  0.3 ns  FAIL

The five paths over the delay limit are the read data of RGN0's port 0 into
its registers beside the macro (-7.60% and +5.25%) and three paths of the
close from ``merge_y_root`` to ``result_word`` (+5.67% to +6.19%), whose
estimate is 0.6 ns slower than the extraction. They were not traced to
their nets, and the layer values were not fitted to this layout. The
``pclk`` latency comes from the register file and the crossing unit at the
west end of channel 2, about 1,300 um from the APB pins.

HEADER_LOST on release 1.11
---------------------------

The change's patches were written again for the token places: a refused
token sets a flag, each place keeps a mark loaded with its first token, and
the next token that starts a place carries the mark to the ping that it
ends; the region unit delays the mark beside its token delay, since tokens
now leave one a cycle. ``make eco-bench`` fails on the RTL without the
change (bit 11 reads 0, bit 27 missing) and passes on the changed RTL. Its
bench run refuses tokens with lines sent back to back and a header after
each, so that four headers each start a place behind a full row's walk
over a comb.

The change stage maps it onto 96 spare cells of release 1.11, finding the
tapped nets by function, and the changed layout's netlist is proved equal
to the changed RTL. Its sign-off run, at 2c26e9a, failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2043 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 1126 (at most 500)
   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL wcd_eco (not signed off): 28 passed; failed: mutants,
   goals, record

The mutants that survived are the two of the token places that the
``header`` run of fc3bebf catches, which that commit's bench did not yet
have. The record failed because the figures of release 1.10 were still
recorded. A second run at 4202a52, on the same change stage, with the
goal listed as pending and the figures recorded:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2228 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 1126 (at most 500) [open: ...]
   SIGNOFF OPEN wcd_eco (not signed off): 29 passed; open: goals

The change gives 164 nets new pins and rerouted 1,126 by sign-off's count
(904 by the stage's), against 489 on release 1.10. Five of its 14 flops and
20 of its gates sit in the crowded pocket of the run queue, where its
chains of spare repeaters cross the queue's wiring. It was not mapped
again, so it is not a release.
