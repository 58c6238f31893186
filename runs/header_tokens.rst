Header tokens at the line rate
==============================

Release 1.9 held a whole line of runs in the run queue, but a header
between two lines still dropped runs at one line every 128 cycles. Its
specification asked the input for five more cycles for each such header,
which the requirements do not ask. This record gives the cause, the mend,
its review and tests, and the layouts that led to release 1.11.

The drop and its cause
----------------------

A header's token cost the labeler five cycles: it waited three cycles at
the queue head with no current run, so that the drop total could be summed
one byte a cycle, was taken in the fourth, and the next run loaded in the
fifth. The worst lines cost the walk exactly 128 cycles, so those cycles
were never made up. A comb and a full row in one ping, a header, and three
combs in the next ping at one line every 128 cycles gave the second ping
382 labeled runs, 2 dropped, bit 26 set and 130 regions (summary beat
``0x0002017E04820A01``), and ``RUN_DROP`` counted 2. The walk bench on the
RTL of release 1.9 (commit afa6682) dropped runs on every headed stream of
the walk comparison at 128 cycles a line: ``comb_pings_128`` 26,
``example_128`` 8, ``comb_headed`` 198, ``headers_4`` 64, ``headers_6`` 14
and ``comb_headers_2`` 527.

The mend
--------

Tokens no longer sit among the runs. They wait in a token queue of four
places beside the ring, each marked with the count of runs admitted before
it, and the ring holds runs only (132 entries of 41 bits). The labeler
takes every due token in the cycle in which its ping's last run retires,
decides each opened ping's half and loss in turn, and loads the next
ping's first run in that same cycle. Taken tokens keep their places and
leave one a cycle, the first a cycle after the take, so that they follow
the last labeled run of their ping.

The first form took one token a take and held the next run back a cycle
for each further due token. The review (design review, Header tokens
beside the run queue, T1) showed that a ping without runs then cost a cycle
that the worst lines never give back: two headers in every gap of
alternating combs dropped 25 runs in 60 lines. The second form took every
due token at once and kept a copy of each in a leave buffer of four
entries in the labeler, 76 bits each. That copy and the queue's
oldest-first fields added 14,900 um2 after synthesis, utilization rose to
46.9%, and the clock-tree stage missed hold by 1.16 ns, so the taken
tokens now stay in their places in the token queue with the labeler's
decision, and the labeler builds each leaving token's figures from the
ping that the token before it opened.

.. list-table::
   :header-rows: 1

   * - Form
     - Synthesis cells, area (um2)
     - Utilization at the floorplan
   * - release 1.9 (ring of 136 x 42, tokens in the ring)
     - 46,148, 2,832,763
     - 45.73%
   * - one token a take (8aaf523)
     - 46,404, 2,833,266
     - 45.73%
   * - every due token, leave buffer in the labeler (deafb01)
     - 47,856, 2,848,163
     - 46.88%
   * - every due token, taken tokens in their places (531cf66)
     - 46,606, 2,835,902
     - 45.96%

The tests
---------

Each was run on the RTL of release 1.9 and on the mend.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.9 RTL
     - Mend
   * - ``+test=headed`` (the two pings above)
     - BENCH FAIL, ping B 382 labeled and 2 dropped runs, 130 regions
     - BENCH PASS, 384 labeled, none dropped, 128 regions, ``RUN_DROP`` 0
   * - ``+test=fill``, pings with headers at 128 cycles a line
     - drops runs
     - BENCH PASS
   * - ``make walk-match``, 33 streams with up to 24 headers in every gap
     - drops on every headed stream (above)
     - every stream matches the model cycle by cycle, no run dropped
   * - labeler unit bench, 1 to 4 headers between every two lines
     - not run (ports changed)
     - BENCH PASS, 128.00 cycles a line, no queue drop
   * - ``make unit-bench-bad``, a queue copy that takes one token a take
     - 
     - 5, 43 and 81 runs dropped with 2, 3 and 4 headers a gap

The model's fill search finds a largest fill of 129 runs with no header,
with one header in every gap and with one in every other gap, and 98 for
combs with 2, 4 or 24 headers in every gap, four cycles apart. It finds at
most four token places in use, and the first lost header is the fifth of
five headers four cycles apart in one gap behind a worst line.

Layouts
-------

Every run used 3 threads, the outline, macros, pins and power grid of
release 1.9 and its flow settings (target density 0.58).

The first two layouts of the mend failed at their first checked stages.
Global placement had turned the block round: the CFAR and the run builder
sat at the east end of channel 2, the labeler west of the pocket, 1,000 um
from LBL_RUN, and the run queue's entries were spread along the read
mux's bit slices.

.. list-table::
   :header-rows: 1

   * - Run
     - CFAR, labeler, queue (median x, y in um)
     - Ring entry half-perimeter, median
     - Stage reached
   * - release 1.9 (b86cc9d)
     - 625, 1055; 1779, 976; 1374, 759
     - 489 um
     - sign-off
   * - one token a take (8aaf523)
     - turned round
     - about 1,000 um
     - routing, 113 gcell edges over
   * - leave buffer (deafb01)
     - turned round
     - 997 um
     - clock tree, 6,034 hold buffers, hold -1.16 ns
   * - taken tokens in their places (531cf66)
     - 1671, 539; 850, 1028; 1689, 985
     - 1,045 um
     - clock tree, hold -0.18 ns, setup -0.55 ns
   * - units anchored (287ae95, 4afd10a)
     - 649, 1061; 1826, 804; 1406, 860
     - 1,045 um
     - clock tree, 4,882 hold buffers, hold -0.65 ns, setup -6.2 ns
   * - entries handed out as blocks (aaaf5c1)
     - anchored
     - 107 um
     - clock tree; placement wire length 6.0 m against 3.3 m
   * - gate groups chained together (7903f03)
     - anchored
     - 1,045 um
     - clock tree, setup +0.695 ns, hold -0.069 ns at three ends
   * - hold rounds on the updated routes (4e0c565)
     - anchored
     - 1,045 um
     - routing: clock-tree stage passed (setup +0.695 ns, hold +0.086 ns),
       global routing 342 to 378 gcell edges over in channel 1 and the
       north edge channel above the queue, stopped
   * - entries placed as clusters (13d9ec8)
     - anchored
     - 70 um
     - routing: setup -0.828 ns after the tree, global routing 5,043 edges
       over in channel 2, stopped
   * - queue held to the pocket by a region (35c951b to a722c24)
     - anchored
     - 600 um
     - placement: the rest of the block at 74.6% in both inner channels,
       slack -0.315 ns, a place 160 um from the nearest spare, stopped
   * - the run queue anchored too, a third of the way into the pocket
       from its south-west corner (796ad87)
     - 649, 1055; 1803, 987; 1388, 772
     - 455 um
     - routing: clock-tree stage passed (setup +0.566 ns, hold +0.100 ns),
       global routing 8 gcell edges over in the south edge channel just
       west of the APB pins, stopped
   * - the same with the close anchored at ASSOC's north-west corner
     - anchored
     - not read
     - routing, 86 gcell edges over, stopped
   * - the same with the register file and the crossing unit anchored at
       the APB pins, at the foot of the south row or in channel 2
     - anchored; both units still went west
     - not read
     - routing, 112 and 22 gcell edges over, stopped

Both causes come from global placement. Its first pass puts every unit of
the data path in one clump in the pocket for both netlists, and its
spreading pass then pushes each unit out to some side. Run with the same
flow, the RTL of release 1.9 places as release 1.9 did, and with its ring
cut to 33 rows it spreads its entries (median half-perimeter 957 um) as the
mend does, so the outcome turns on small changes of the netlist. The
units are now moved, each as a whole, to anchors taken from the macros
before the spreading pass (plan and ``flow/place_regions.tcl``, Unit
anchors).

The ring's entries stay spread. Each entry's 41 flops share only their
gated clock, and the read mux's bit slices pull them apart. Handing the
ring's flop places out again as blocks of 41 made every entry compact but
nearly doubled the placement's wire length, so it was dropped. The hold
misses came from the scan chains: cut by position alone, they ran through
the spread entries from gate to gate, and every such shift path met the
skew of two gate trees. The stitch now chains each gate's flops together
in curve order, at the curve position of their centroid, which took the
clock-tree stage from setup -6.2 ns and hold -0.65 ns to setup +0.695 ns
and three ends up to 0.069 ns short of hold, after the route update that
follows the stage's last hold repair. Those are taken by repeating that
repair while any end misses, for at most three rounds (-0.450, -0.069 and
-0.022 ns before the three rounds, then none). The stage still inserts
about 4,300 hold buffers, against 2,265 on release 1.9, most of them on
shift paths between the spread entries and their gate trees.

Where it stands
---------------

No layout of the mend reached detailed routing. The flow is left at the
best state found (796ad87): the units and the run queue anchored, each
gate's flops chained together and the hold rounds. The ring's entries then
come out together again (median half-perimeter 455 um), the clock-tree
stage passes with setup +0.566 ns and hold +0.100 ns, and global routing
stops 8 gcell edges over, one or two tracks each, in the 40 um south edge
channel just west of the APB pins, where the APB wires run west to the
crossing unit. Anchoring the crossing unit and the register file at the
pins did not hold them there, other anchors moved the overflow elsewhere,
and a region for the two units at the pins, filled to 58% or to 45%,
stopped global placement, which then asked for a target density above
0.58 (GPL-0302). Release 1.9
(b86cc9d), with the run queue of 136 entries and the token wait of five
cycles, stays the last signed-off layout, and its figures in the README
and the integration notes are of that RTL.

What was not tried: a placement that keeps the ring's entries together
without fixing them as clusters (release 1.9 had them at a median
half-perimeter of 489 um by chance of the netlist), routing the ring's
data nets on rules of their own, and a larger outline, which the locked
die area does not allow. The reroute experiments on release 1.9's
clock-tree database with double spacing on the queue's read select nets
(global route clean there, the queue's read paths from -6.39% to -3.54% in
delay against extraction) overflowed on the mend's layout and were taken
out again.
