WCD interface specification
===========================

The water-column detector (``wcd``) takes range lines from the beamformer,
masks them, flags targets with a cell-averaging CFAR across beams, groups the
flagged cells of a ping into 8-connected regions and sends one record per
region when the ping ends. This page gives everything that can be seen at the
ports and registers. The testbench and the reference model are written from
it, so every rule that a test needs is stated here once.

All datapath logic runs on ``clk`` (12.82 ns). Only the APB register file runs
on ``pclk`` (40 ns), which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 78 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``beam_valid``
     - in
     - 1
     - clk
     - a beat is present
   * - ``beam_first``
     - in
     - 1
     - clk
     - the beat is beat 0 of a range line
   * - ``beam_header``
     - in
     - 1
     - clk
     - the beat is a ping header
   * - ``beam_data``
     - in
     - 64
     - clk
     - eight beams of 8-bit log magnitude, or the header fields
   * - ``mask_valid``
     - out
     - 1
     - clk
     - a masked beat is present
   * - ``mask_first``
     - out
     - 1
     - clk
     - the beat is beat 0 of a line
   * - ``mask_data``
     - out
     - 64
     - clk
     - eight masked samples
   * - ``mask_detect``
     - out
     - 8
     - clk
     - detection flag of each of the eight beams
   * - ``region_valid``
     - out
     - 1
     - clk
     - a record beat is present
   * - ``region_ready``
     - in
     - 1
     - clk
     - the recorder takes the beat
   * - ``region_data``
     - out
     - 64
     - clk
     - record beat
   * - ``region_last``
     - out
     - 1
     - clk
     - last beat of a ping's records
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - 
     - pclk
     - AMBA APB slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains, seven on ``clk`` and one on ``pclk``

Every output is driven from a flip-flop. While ``rst_n`` is low,
``mask_valid`` and ``region_valid`` are low and beats are ignored. In
functional operation ``scan_en`` and ``test_mode`` must be held at 0.

Beam stream
-----------

The beam stream has no backpressure. A beat is taken on every rising edge of
``clk`` at which ``beam_valid`` is high. ``beam_first`` and ``beam_header``
are only looked at when ``beam_valid`` is high, and must not both be high.

Beam ``b`` of a line (0 to 255) travels in beat ``b / 8``, in bits
``8*(b%8)+7`` down to ``8*(b%8)``. So beat 0 carries beams 0 to 7 with beam 0
in ``beam_data[7:0]``.

A range line is 32 beats on 32 consecutive cycles, the first marked with
``beam_first``. Lines come at most once every 128 cycles in normal operation,
whatever headers come between them. A header beat (``beam_header`` high) comes between lines and holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - minimum slant range, in lines (0 to 511)
   * - 15:9
     - ignored
   * - 31:16
     - ping number
   * - 63:32
     - ignored

A header ends the current ping and starts the next one. The lines of a ping
are numbered from 0, starting with the first line after its header. Headers
come at least four ``clk`` cycles apart.

Range gate
~~~~~~~~~~

Every sample of a line whose number is at or above the ping's minimum slant
range is replaced with 0. Lines are counted up to 511 and the count then
stays at 511, so line 511 and every later line of a ping are always zeroed
(the minimum slant range is at most 511). A ping therefore has at most 511
live lines (0 to 510). This is the maximum ping length that the record
layout is sized for.

Sidelobe mask
~~~~~~~~~~~~~

The line's peak ``P`` is the largest range-gated sample of the line. A
sample ``x`` is kept if ``x + L >= P``, where ``L`` is the sidelobe level of
the ping (``CONFIG.SIDELOBE_LEVEL``), and is replaced with 0 otherwise. The
sum is taken without overflow. The result is the masked sample, which is what
``mask_data`` carries and what the CFAR and the regions use.

CFAR
~~~~

For each beam ``i`` of a line with masked sample ``x[i]`` the reference cells
are the beams ``j`` with ``2 <= |i - j| <= 7`` that lie in the line (beam
``i +- 1`` is the guard cell). A beam lies in the line if its beat was
received, so a short line has fewer beams. ``N`` is the number of reference
cells (at most 12, fewer near the ends of a line) and ``S`` their sum of masked samples. The beam is detected
when

``16 * N * x[i] > A * S``

where ``A`` is the CFAR factor of the ping (``CONFIG.CFAR_ALPHA``, an
unsigned number in units of 1/16). A sample of 0 is never detected.
``mask_detect[k]`` of a beat is the flag of beam ``8*beat + k``.

Mask stream
~~~~~~~~~~~

Every beat of an accepted line leaves on the mask stream exactly 44 cycles
after it entered. The recorder takes the mask beat at the 44th rising ``clk``
edge after the edge that took the beat. ``mask_first`` marks beat 0. A line
of 32 beats therefore leaves in 32 consecutive cycles, and the latency from a
line's first beat in to its first mask beat out is 44 cycles. The mask stream
has no backpressure and never stalls or shifts, whatever happens on the region
stream or in the labeler.

Headers do not appear on the mask stream. ``mask_data`` and ``mask_detect``
are 0 whenever ``mask_valid`` is low.

Framing errors
~~~~~~~~~~~~~~

Every error sets its sticky bit in ``STATUS`` and counts in its counter. None
of them stalls or shifts the mask stream.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Bit
   * - ``beam_valid`` low while a line has fewer than 32 beats
     - the line ends short. The beats received so far are the whole line.
     - ``SHORT_LINE``
   * - a header or a ``beam_first`` beat while a line has fewer than 32 beats
     - the open line ends short, then the new beat is taken as usual
     - ``SHORT_LINE``
   * - a beat without ``beam_first`` or ``beam_header`` outside a line
       (a 33rd beat, or a beat after a gap)
     - the beat is ignored
     - ``STRAY_BEAT``
   * - a line that starts fewer than 35 cycles after the start of the
       accepted line two before it
     - the whole line is ignored (no mask beats, no runs) and does not count
       as a line of the ping. An ignored line that ends short also counts in
       ``SHORT_LINE``.
     - ``LINE_RATE``
   * - a line before the first header after ``rst_n``
     - the line leaves with every sample 0 and no flags, and belongs to no ping
     - ``NO_HEADER``

A short line is masked and detected over the beams it has. Note that legal
input (one line every 128 cycles) never reaches the ``LINE_RATE`` case. The
rule exists because a line is held in one half of the line buffer until it has
been read back 34 cycles after its start, and the line two later writes the
same half.

Settings and the header token
-----------------------------

A ping is processed with one set of settings. When a header is taken, the
block captures the ping's complete setting: the minimum slant range and ping
number from the header, and ``SIDELOBE_LEVEL`` and ``CFAR_ALPHA`` from the
core's copy of ``CONFIG``. The captured set travels down the pipeline as a
token in order with the beats and, later, the runs. Each unit takes its
values from the token as it passes. So every line after a header, up to the
next header, is masked, detected and labeled with that header's settings and
belongs to that ping, and a ``CONFIG`` write never splits a ping. A ``CONFIG``
value that reaches the core after a header has been taken applies from the
next header on.

The setting is taken from the core's copy one clk cycle after the header
beat. After ``rst_n`` ends, the core uses the default ``CONFIG`` values until
the first configuration transfer after the reset has arrived (see Resets).

Regions
-------

Runs
~~~~

A run is a maximal sequence of detected beams in one line. For run ``r`` of
line ``l`` with first beam ``s`` and last beam ``e``:

- its length is ``e - s + 1``;
- its intensity is the sum of the masked samples of its beams;
- its beam sum is the sum of its beam numbers ``s + ... + e``.

Runs of a line are ordered by ``s``. Runs are processed in raster order:
line by line, and within a line by ``s``. A line of 256 beams holds at most
128 runs.

Labels and regions
~~~~~~~~~~~~~~~~~~

Two runs touch when they lie in consecutive lines of the same ping and their
beam intervals overlap or meet at a corner, that is
``s1 <= e2 + 1`` and ``s2 <= e1 + 1`` (8-connectivity).

Each ping owns 256 labels, numbered from 0 in the order they are given out.
In raster order, a run that touches one or more labeled runs of the line
before joins their region, and a run that touches none gets the next free
label. A region is a set of labeled runs joined by touching. Its label is
the smallest label among its runs, which is the label of its first run in
raster order.

A run that needs a new label when all 256 labels of the ping are in use gets
no label and no record. It is left out as if its beams had not been
detected, so runs of the next line cannot join a region through it. The
label counter never wraps and never spills into the other ping's labels. The
run counts in ``LABEL_FULL`` and in the ping's dropped runs.

Runs are queued between the CFAR and the labeler. The queue holds 132 runs,
and a header's token waits beside it in one of four token places, each of
which holds a group of tokens with no run between them, so that a token
takes no run's place (see Requests that meet). A run that finds the queue
full is dropped in the same way and counts in ``RUN_DROP`` and in the
ping's dropped runs. Lines at the legal rate never fill the queue, whatever
headers come between them (see Rates).

Records
~~~~~~~

Each region has a 128-bit record of four 32-bit words. Sums that can exceed
their field saturate at the field's largest value and set their flag. The
flag is set exactly when the true sum is larger than the field's largest
value. Moments are count-weighted, so the centroid is
``beam_moment / area`` in beams and ``line_first + range_moment / area`` in
lines.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Value
   * - W0
     - 16:0
     - ``area``
     - number of cells (exact: at most 256 x 511)
   * - W0
     - 25:17
     - ``line_last``
     - largest line number
   * - W0
     - 31:26
     - 
     - 0
   * - W1
     - 22:0
     - ``intensity``
     - sum of the run intensities, saturating
   * - W1
     - 23
     - ``intensity_sat``
     - ``intensity`` saturated
   * - W1
     - 31:24
     - ``beam_min``
     - smallest beam
   * - W2
     - 22:0
     - ``beam_moment``
     - sum of the run beam sums, saturating
   * - W2
     - 23
     - ``beam_moment_sat``
     - ``beam_moment`` saturated
   * - W2
     - 31:24
     - ``beam_max``
     - largest beam
   * - W3
     - 21:0
     - ``range_moment``
     - sum over the cells of ``line - line_first``, saturating
   * - W3
     - 22
     - ``range_moment_sat``
     - ``range_moment`` saturated
   * - W3
     - 31:23
     - ``line_first``
     - smallest line number

For example, a plume over beams 100 to 139 and lines 200 to 499 has an area
of 12,000, a beam moment of 1,434,000 and a range moment of 1,794,000, and
none of its fields saturates. A region that fills all 511 live lines of a
ping saturates the intensity (if its mean sample is above 64), the beam
moment and the range moment.

Association
~~~~~~~~~~~

Each region is compared with the regions of the ping closed just before it.
Two regions overlap when their beam ranges overlap
(``beam_min1 <= beam_max2`` and ``beam_min2 <= beam_max1``) and their line
ranges overlap at a resolution of two lines (the same test on
``line_first / 2`` and ``line_last / 2``, rounded down). The association of a
region is the smallest region number of the previous ping that it overlaps,
or none. A ping whose predecessor was lost to an overrun, or the first ping
after ``rst_n``, associates with nothing.

Region stream
-------------

A ping ends when the next header's token has passed the labeler and the
record slices. Its records are then merged, associated and sent. So the
records of the last ping before a pause leave only once the next header
arrives.

The region stream is a valid/ready stream. A beat moves at a rising edge of
``clk`` where both ``region_valid`` and ``region_ready`` are high. Once
``region_valid`` is high, it stays high and ``region_data`` and
``region_last`` hold their values until the beat moves.

Each ping sends one summary beat and then three beats for each region, in
ascending region number. Regions are numbered from 0 in the order of their
labels. ``region_last`` marks the last beat of the ping, which is the summary
beat for a ping without regions.

.. list-table:: Summary beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ping number, from the ping's header
   * - 24:16
     - number of regions (0 to 256)
   * - 25
     - a run of the ping was dropped because its labels were used up
   * - 26
     - a run of the ping was dropped because the run queue was full
   * - 27
     - a later header's token was refused, so this ping also holds that
       header's lines (``HEADER_LOST``, with the metal-only change only, 0
       without it)
   * - 31:28
     - pings lost to an overrun right before this ping, that is between the
       previous ping that sent a summary and this one (saturating at 15)
   * - 47:32
     - labeled runs of the ping (saturating)
   * - 63:48
     - dropped runs of the ping (saturating)

.. list-table:: Region beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 1
     - 7:0
     - region number
   * - 1
     - 15:8
     - associated region number of the previous ping (0 without association)
   * - 1
     - 16
     - association found
   * - 1
     - 31:17
     - 0
   * - 1
     - 47:32
     - ping number
   * - 1
     - 63:48
     - 0
   * - 2
     - 31:0
     - W0
   * - 2
     - 63:32
     - W1
   * - 3
     - 31:0
     - W2
   * - 3
     - 63:32
     - W3

Ping halves and overrun
~~~~~~~~~~~~~~~~~~~~~~~

The labels and records of a ping live in one of two halves of the label and
record memories, taken in turn from ping to ping. The first ping after
``rst_n`` takes half 0, and every header whose token reaches the labeler
switches the half, a lost ping's too. When ping N ends, its half is closed
while ping N+1 fills the other half, and the live ping has priority on every
shared memory port. The closing half is busy until the last beat of ping N's
records has been sent.

Whether a half is free is decided when the labeler takes the header's
token, which is after the mask pipeline and the run queue, and not when the
header beat is taken. With no run behind them, tokens that are due wait to
be taken while two or more taken tokens are still to leave the labeler. A half is busy from the moment its ping's token leaves
the labeler until its last record beat has moved. When ping N+2 starts while
ping N's half is still busy, ping N+2 is lost: all
of its runs are dropped, it sends no summary and no records, and it counts
in ``OVERRUN`` and in the lost-ping field of the next ping that sends a
summary. A lost ping counts in ``OVERRUN`` as its token leaves the
labeler, one token a cycle, so the losses of one take of many headers are
counted over as many cycles, and a ``CLEAR`` among them clears only those
already counted. The ping after a lost ping associates with
nothing. Holding ``region_ready`` low therefore loses every later ping once
the close in progress waits on the stream, and never stalls the mask stream.

Close time
~~~~~~~~~~

With ``region_ready`` high and no live runs competing for the memories, the
close of a ping with ``n`` labels, ``R`` regions and ``Rp`` regions in the
previous ping takes at most

``2n + 2(n - R) + R + ceil(R/8) * (8 + ceil(Rp/2) + 24) + 28``

cycles, counted from the cycle in which the next header's token leaves the
labeler to the cycle in which the ping's last record beat moves. If the close
of the ping before is still running, the count starts at the cycle in which
that close's last record beat moves. For ``n = R = Rp = 256`` this is 5,916
cycles, or about 46 lines at the fastest line rate. Cycles in which the live
ping uses a shared port add one cycle each.

Rates
-----

The labeler walks the runs of each line against the runs of the line before.
It holds one current run, loaded from the queue head in the cycle that frees
it. In each cycle the current run reads at most one run of the line before,
joins it if the two touch, and retires once the next run of the line before
starts beyond its reach (its end plus one). A run that has nothing left to
read retires in its first cycle. Three rules let reads overlap:

* When a cycle retires a run without reading, the run loaded in that cycle
  reads the next run of the line before in the same cycle. This holds as well
  when the run is loaded into an idle labeler. The read is held back when the
  run read last also touches the new run, because joining the two roots would
  need a second union in one cycle.
* The first run of a line reads the first run of the line before in its load
  cycle, whatever the ending walk does in that cycle. Only runs that retired
  before that cycle can be read this way.
* A walk ends when the first run of the next line is loaded. Runs of the line
  before that lie beyond the last run of the line are never read and cost
  nothing.

A walk of ``n`` runs therefore takes at least ``n`` cycles, and every run
takes one cycle for each run of the line before that it reads, less one for a
read made in its load cycle. For example, a line of 100 one-beam runs followed
by a line of one run at beam 0 takes one cycle for the second walk. The
reference model makes the same decisions in the same cycles, which a
comparison of the two on the same arrivals checks run by run.

.. list-table:: Labeler cycles a line and largest queue fill at one line every 128 cycles
   :header-rows: 1

   * - Lines
     - Runs a line
     - Cycles a line
     - Largest fill (entries)
   * - Alternating combs of one-beam runs, offset by one beam
     - 128
     - 128.0
     - 98
   * - One-beam runs in columns (the same comb in every line)
     - 128
     - 128.0
     - 98
   * - A comb of one-beam runs and a full row in turn
     - 128 and 1
     - 128.0
     - 128
   * - Cycle of three lines of the five-beam tiles 01001, 10100, 11010
     - about 103
     - 102.7
     - 73
   * - Random dense lines
     - about 64
     - about 70
     - about 45

No legal pattern is known that costs more than 128 cycles a line. A search of
the reference model finds 128.0 as the worst over two families of patterns in
which every run touches the line before, so that no run needs a new label:
every cycle of two lines tiled with periods of 2 to 7 beams and of three
lines with periods of 2 to 5 beams, and a local search over cycles of two to
six lines with tiles of 4 to 12 beams. The cost is taken over the third
repetition of the cycle with the whole stream queued from the start. The
search covers no line that is not a tile, no cycle longer than six lines and
no pattern in which runs take new labels. Random and mixed lines at one line
every 128 cycles have dropped no run in the unit bench and the walk
comparison, but the bound is not proven for them.

Cycles a line alone do not bound the queue, because a run enters the queue
only once the beat with its last beam has been built, 41 cycles after that
beat. A full row over a comb reads the comb's 128 runs after the row's last
beat, and the whole next line enters the queue meanwhile. The search
therefore also plays a ping of 24 lines of each pattern at one line every
128 cycles with each run entering in its own cycle, over the same two
families with no condition on touching (new labels and the 256-label limit
included) and in a local search on the fill. The largest fill it finds is
128 entries, for the comb and full row in turn, which the model's queue
confirms. A comb followed by a line whose last beat ends four runs fills
129. A header's token costs the walk no cycle, because the labeler takes it
in the cycle in which its ping's last run retires and loads the next ping's
first run in that cycle. With one or several headers anywhere between the
lines the search finds the same 129 (and 98 for combs with 2, 4 or 24
headers between every two lines). The run limit of 132 leaves three runs
over the largest fill found. The fill search covers tiled lines only.
Headers with no line between them are taken together, so a ping without
runs costs no cycle either, but it makes the next ping lost whenever the
ping before it closes (Ping halves and overrun).

Header tokens wait beside the queue in four places, and the tokens of one
gap share a place, up to 63 of them. They wait for the walk of the line
before them, up to about 130 cycles after its last run entered the queue,
so at four cycles apart one gap brings at most 33. The model's search over
the worst line patterns, with headers anywhere in the gaps, finds at most
25 tokens held at once in two places at one line every 128 cycles, and at
most 33 in one place where a line comes 128 cycles late. Legal input
therefore loses no header: every header ends its ping and starts the next,
and a ping that finds its half busy is lost and counted as Ping halves and
overrun says. Five headers four cycles apart after a full row over a comb
give ping A's summary, an empty summary for the first ping without lines,
and four lost pings, with ``OVERRUN`` at 4 and 4 in the lost-ping field of
the next summary sent.

At 128.0 cycles a line the worst patterns found keep up with one line every
128 cycles with no margin, and the queue settles without a drop. A run that
finds the queue full is dropped and counted. The mask stream needs 32
cycles a line (``LANES = 8``).

APB registers
-------------

The APB port follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. In
normal operation every transfer completes without wait states: the response
is loaded in the setup phase and ``apb_pready`` is high in the first access
cycle. The response flops load in any cycle in which ``apb_psel`` is high and
``apb_pready`` is low, whatever ``apb_penable`` is, so a transfer that meets
the register file in reset waits and then completes. A write takes effect at
the edge that completes the transfer. Addresses are byte addresses of 32-bit
registers, and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57434401
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00003030
     - 7:0 ``SIDELOBE_LEVEL``, 15:8 ``CFAR_ALPHA`` (1/16 units), 31:16 reserved (read 0)
   * - 0x008
     - ``CONTROL``
     - WO
     - 0
     - 0 ``CLEAR``: write 1 to clear the core's sticky bits and counters.
       ``PING`` is kept. A read returns 0.
   * - 0x00C
     - ``XFER``
     - RO
     - 0x00000001
     - 0 configuration transfer pending, 1 clear pending
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - 7:0 sticky error bits, 8 close busy (either half busy, see Ping
       halves and overrun), 9 core in reset, 10 snapshot valid,
       11 ``HEADER_LOST`` sticky bit (with the metal-only change)
   * - 0x014
     - ``PING``
     - RO
     - 0
     - 15:0 ping number of the last header, 31:16 pings whose records have
       been sent, wrapping
   * - 0x020 + 4 k
     - ``COUNT[k]``
     - RO
     - 0
     - 15:0 counter of error ``k`` (saturating), 31:16 read 0

Sticky error bits and their counters:

.. list-table::
   :header-rows: 1

   * - k
     - Name
     - Counted event
   * - 0
     - ``SHORT_LINE``
     - a line ended with fewer than 32 beats
   * - 1
     - ``STRAY_BEAT``
     - a beat outside a line was ignored
   * - 2
     - ``LINE_RATE``
     - a line was ignored for its rate
   * - 3
     - ``NO_HEADER``
     - a line came before the first header
   * - 4
     - ``RUN_DROP``
     - a run found the run queue full
   * - 5
     - ``LABEL_FULL``
     - a run found no free label
   * - 6
     - ``OVERRUN``
     - a ping was lost because its half was busy
   * - 7
     - ``REGION_STALL``
     - a region beat waited 1,024 cycles or more for ``region_ready``
       (counted once per beat)

``apb_pslverr`` is high for an address outside the map and for a write to a
read-only register. Such a write changes nothing, and such a read returns 0.

``HEADER_LOST`` (``STATUS`` bit 11, summary bit 27) comes with the
metal-only change (integration notes, Metal-only change). Without the
change both read 0. With it, bit 11 is a sticky error bit without a
counter. It is set when the token queue refuses a header token (see
Requests that meet), is cleared by ``CLEAR`` and by ``rst_n`` like the
other sticky bits, and reads 0 while no snapshot is valid. No ``COUNT``
register belongs to it, and address 0x040 stays outside the map.

Bit 27 marks the summary of the ping that holds the refused header's
lines. That is the ping of the last header accepted before the refusal,
and the next header accepted ends it, so the mark travels with that next
header. For example, with ping 0x1004 open, its token in the newest of
four places in use and one of its runs queued behind that token, headers
0x1005 to 0x100C are refused, and the summary of ping 0x1004 carries bit 27
once the next accepted header ends it. The newest place stays closed until
a token starts a new place, so the next header accepted always starts one
and always carries the mark. A ping lost to an overrun takes its mark with
it, and ``rst_n`` drops a mark that still waits for the next header.

A marked ping holds the lines of the pings whose headers were refused, and
its regions and counts should be taken as suspect. The run builder starts
counting lines from 0 again at every header, refused or not, so such lines
carry line numbers of their own ping, and regions of the two pings can join
or split where the numbers meet. Runs dropped after a refused header count
in the marked ping. ``PING`` shows the number of the last header taken,
refused or not.

The core's status (``STATUS`` bits 7:0, 8 and 11, ``PING``, ``COUNT``) is read
from a snapshot that the core refreshes continuously. A read returns the last
complete snapshot, which is at most 20 ``pclk`` cycles old when the read's
response is loaded. While no snapshot is valid (``STATUS`` bit 10 low) these
registers read as their reset values. ``STATUS`` bit 9 shows the core reset as
seen in the ``pclk`` domain. It is set as soon as ``rst_n`` falls and stays
set until the second rising ``pclk`` edge after ``rst_n`` rises, and a read
whose response is loaded at that edge still shows it set.

A ``CONFIG`` write is sent to the core by a transfer, which ``XFER`` bit 0
shows as pending. A write during a transfer is sent by the next transfer, so
the core always ends with the last value written. ``CLEAR`` is sent the same
way and clears the sticky bits and counters once, in the cycle the transfer
arrives. Events in that same cycle are lost. A pending ``CONFIG`` and
``CLEAR`` travel in one transfer.

``XFER`` reads 0 once the core has the word, but the status snapshot shown at
that moment may have left the core before the transfer arrived. So after
``CLEAR``, wait until ``XFER`` bit 1 is low and then 20 ``pclk`` cycles more
before reading the counters as cleared.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
memory port or handshake. Where a case is missing, the order is free and
each request acts as if it were alone.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB write followed by a read of the same register
     - The read returns the new value. Transfers never overlap, and the
       write takes effect at the edge that completes it, before the next
       setup phase loads its response.
   * - ``STATUS``, ``PING`` or ``COUNT`` read in the ``pclk`` cycle in which
       a snapshot arrives
     - The read returns the previous snapshot, complete. A read never sees
       parts of two snapshots.
   * - Status read whose response is loaded at the first rising ``pclk``
       edge after ``rst_n`` falls
     - The read can still return the last snapshot, with bits 9 and 10 of
       ``STATUS`` both set. Every later read during the reset returns reset
       values with bit 10 low.
   * - ``CONFIG`` write while a configuration transfer is in flight, or in
       the cycle in which one starts
     - The transfer in flight carries the older value, and the new value
       follows in the next transfer. ``XFER`` bit 0 stays set until then.
   * - ``CONFIG`` value arriving at the core while a ping is open
     - The open ping keeps its setting. The new value applies from the next
       header taken at or after the ``clk`` edge at which it arrives.
   * - ``CLEAR`` arriving in the same clk cycle as an error event
     - The event is lost, in both its sticky bit and its counter. A refused
       header so lost still marks its summary beat (bit 27), which
       ``CLEAR`` never changes.
   * - Header token of ping N+1 reaching the close while ping N still closes
     - Ping N+1 waits and its close starts in the cycle after the last record
       beat of ping N has moved. The records of two pings never interleave.
   * - Header token of ping N+2 while ping N's half is busy
     - Ping N+2 is lost (see Ping halves and overrun).
   * - Live ping and closing ping on ``LBL_EQ`` or ``RGN0`` to ``RGN3``
     - The live ping always wins. The close waits one cycle for each cycle it
       loses, and the live ping never waits, drops a run or shifts the mask
       stream because of the close.
   * - Run arriving while the run queue holds 132 entries, in a cycle in which
       the labeler takes an entry
     - The run is dropped. The limit is checked against the fill at the start
       of the cycle, before that cycle's pop.
   * - Several runs ending in one beat near the limit
     - Runs are admitted in beam order while the fill stays below 132, and
       the rest of the beat's runs are dropped and counted.
   * - Header token arriving at the token queue
     - The token joins the newest place, whatever its ping number, if the
       labeler has not yet taken that place, no run has reached the queue
       since the last token accepted, kept or dropped, and the place holds
       fewer than 63 tokens. Otherwise the newest place is closed and the
       token takes a free place. A place is in use from its first token's
       arrival until its last token has left the labeler, one token a
       cycle. A token is refused when all four places are in use and the
       newest is closed, and its ping merges with the one before. Its runs
       are never dropped for it, since tokens take no run's place. The
       places are counted at the start of the cycle, so a token is refused
       even in a cycle in which a place frees. Legal input refuses no
       token, whatever the ping numbers (Rates), and eight headers four cycles
       apart behind a full queue take one place. Lines faster than the
       rules can refuse one. For example, a full row, a comb and a full row
       are sent back to back, then four lines of a few runs each, each in
       the cycle after a header of its own, and a fifth header in the cycle
       after the last line. The labeler walks the comb and then reads its
       128 runs again for the last row, which ends about 190 cycles after
       the first of the four headers reaches the queue. So the four headers
       hold all four places, and the fifth, which follows a run, is
       refused. The refusal sets ``HEADER_LOST`` with the metal-only change
       and is counted nowhere without it.
   * - Record beat waiting on ``region_ready`` while the next ping closes
     - The close of the next ping waits, and the live pings go on. At most
       two records are buffered ahead of the stream. A ping whose half is
       still busy when its header reaches the labeler is lost.
   * - Beat taken in the same cycle as ``rst_n`` falls or in the first two
       clk cycles after it rises
     - The beat is ignored and counts nowhere.

Resets
------

Each reset asserts asynchronously and acts on its own domain only. Its
release is synchronized by two flip-flops on that domain's clock, so the
domain leaves reset at the second rising edge after the pin rises. In the
table, "fall" is the instant the pin falls and edges are counted from the
instant it rises.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - What
     - ``rst_n`` alone, ``pclk`` running
     - ``presetn`` alone, ``clk`` running
   * - Pipeline, run queue, labeler, pings and closes in progress
     - cleared at the fall. The next header starts ping 0 in half 0, and
       lines before it count as ``NO_HEADER``.
     - kept and running
   * - Beam stream
     - beats ignored from the fall up to and including the second ``clk``
       edge. A beat at the third edge is taken.
     - taken as usual
   * - ``mask_valid``, ``region_valid``
     - low from the fall. A record beat in progress is abandoned.
     - unchanged
   * - Core copy of ``CONFIG``
     - dropped. The core uses the defaults until the first transfer after
       the reset arrives.
     - kept. The default value is sent once the register file is out of
       reset and applies from the next header after it arrives.
   * - Sticky bits, counters, ``PING``
     - cleared
     - kept in the core, and shown again with the next snapshot
   * - ``CONFIG`` register
     - kept
     - 0x00003030
   * - APB port
     - answers without wait states
     - no transfer completes. An access waits with ``apb_pready`` low.
   * - ``STATUS``, ``PING``, ``COUNT`` reads
     - bit 9 set, bit 10 low and reset values, except for the one read
       described in Requests that meet
     - reset values with bit 10 low until the next snapshot
   * - ``XFER``
     - bit 0 set from the first ``pclk`` edge after the fall until the
       transfer after the reset has arrived. A pending ``CLEAR`` is still
       sent.
     - bit 0 set until the default has been sent. A ``CLEAR`` not yet sent
       is dropped, and one already in flight may or may not reach the core.
   * - Memories
     - keep their contents, which no later result depends on
     - unchanged

A configuration or status transfer that loses its partner to a reset is
abandoned and starts again when both sides are out of reset. The data word of
each transfer has no reset and is loaded only at clock edges, so the receiver
keeps its last complete value and never loads a mix of old and new bits.

After ``rst_n``, the first transfer starts when the register file sees the
core out of reset, at the second ``pclk`` edge. With no transfer in flight at
the fall, the new value reaches the core between 158 ns and 212 ns after
``rst_n`` rises (three to four ``pclk`` cycles and four ``clk`` cycles). So a
header taken at one of the first 11 ``clk`` edges uses the defaults, and one
taken from the 17th edge on uses ``CONFIG``. A transfer that ``rst_n`` cut
short is delivered first, at the sixth ``clk`` edge, and then the current
value follows. So in that case the core can briefly use the value
of the cut transfer.

A write held over ``presetn`` (its setup phase before the fall, its
completion after the release) takes effect when it completes. The default is
sent first and the written value next, so the core ends with the written
value.

Earliest access
~~~~~~~~~~~~~~~

The core takes a beat at the third rising ``clk`` edge after ``rst_n`` rises,
and a header taken there is a normal header. Status reads return reset values
with ``STATUS`` bit 10 low until the first snapshot after the reset arrives,
at most seven ``pclk`` cycles after the release, and a response loaded at
the third ``pclk`` edge or later shows bit 9 low.

The APB response flops first load at the third rising ``pclk`` edge after
``presetn`` rises. An access whose setup phase includes that edge or a later
one completes without wait states. An access whose setup phase comes earlier,
or is in progress when ``presetn`` falls, waits with ``apb_pready`` low and
shows ``apb_pready`` high from that third edge, so it completes at the
fourth.

Minimum length
~~~~~~~~~~~~~~

A reset abandons the handshakes of its domain, and the partner must see the
request or acknowledge fall before the reset domain samples them again. The
partner needs up to three of its own clock edges for that: two through its
synchronizer and one to answer. The reset domain samples again from the third
edge of its own clock after the release, because its synchronizers are held
in reset until the second.

- ``rst_n`` must be low for at least 3 ``pclk`` cycles (120 ns, about 9.4
  ``clk`` cycles). The register file drops the status acknowledge at most 3
  ``pclk`` cycles (120 ns) after the fall, and the core samples it again at
  the earliest 2 ``clk`` cycles (25.6 ns) after the release, so the pin must
  stay low for at least 94.4 ns.
- ``presetn`` must be low for at least 1 ``pclk`` cycle (40 ns). The core
  drops the configuration acknowledge at most 3 ``clk`` cycles (38.5 ns)
  after the fall, and the register file samples it again only 2 ``pclk``
  cycles (80 ns) after the release, so no handshake asks for more. We still
  ask for one cycle so that the pin is low across a ``pclk`` edge.

When both resets are asserted together each needs its own length, and they
may be released in either order.

Test mode
---------

With ``test_mode`` high, both reset synchronizers are bypassed so that the
pins ``rst_n`` and ``presetn`` act directly, and with ``scan_en`` high every
clock gate is open. The chains are stitched by the layout flow. Scan shift
runs both clocks at 20 MHz.
