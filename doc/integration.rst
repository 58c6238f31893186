WCD integration notes
=====================

The water-column detector is delivered as one hard block, ``wcd``, with its
nine SRAMs inside. It sits between the beamformer on its west edge and the
recorder DMA on its east edge, and takes APB, clocks, resets and test from
the south. Signals stay on met1 to met4 inside the block, and the chip feeds
it at the ends of its met5 supply straps on the west and east edges. This
page gives what the chip team needs to place, feed, clock and test it.

The outline, the pin map, the clock insertion delay and slack tables and
the RC and correlation tables are generated from a routed build by
``make doc-tables``, and each names the commit of its layout. Figures in the
text that name no release come from release 1.11, the routed layout of the
45% outline built at commit 2349a48, and its sign-off (``make signoff``,
run record Token groups and the layout of release 1.11).

Release 1.4 (the layout of commit 0ca9750) keeps the outline, the pins, the
macros and the power grid of release 1.3, and adds the capture mode and 455
spare cells. Its sign-off gives setup +0.412 ns, hold +0.087 ns, 143.2 mW,
0.32% of IR drop and 108 ps of clock slew at the registers, against
+0.463 ns, +0.082 ns, 143.1 mW, 0.32% and 97 ps for release 1.3
(``runs/signoff.csv``). Release 1.5 keeps all of that again and places 960
spare cells by the reach of their repeaters (plan, Spare cells). Its
sign-off gives setup +0.442 ns, hold +0.097 ns, 144.1 mW, 0.32% and 105 ps.
Release 1.6 is release 1.5 with the metal-only change below. Release 1.7
keeps the outline, pins, macros and power grid again and adds 128
repeater-only spare groups (plan, Spare cells). Its sign-off gives setup
+0.377 ns, hold +0.058 ns, 143.3 mW, 0.32% and 107 ps. Release 1.8 is
release 1.7 with the same metal-only change. Release 1.9 keeps the outline,
pins, macros and power grid, and grows the run queue to 136 entries so that
no run is dropped at the legal line rate (interface specification, Rates).
It has the clock distribution designed from the floorplan (plan, Clock
tree) and 150 repeater-only spare groups. Its sign-off gives setup
+0.533 ns, hold +0.028 ns, 147.7 mW, 0.33% and 95 ps. Release 1.10 is
release 1.9 with the same metal-only change.

Release 1.11 keeps the outline, pins, macros and power grid, and lays out
the run queue whose header tokens wait beside a ring of 132 runs in four
token places that hold groups of tokens, so that neither a run nor, at
legal input, a header is lost (interface specification, Rates). Its
sign-off gives setup +0.464 ns, hold +0.060 ns, 148.3 mW, 0.33% and
99 ps.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/wcd/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``wcd.gds``
     - merged GDS with the cells and SRAMs
   * - abstract
     - ``wcd.lef``
     - outline, pins and obstructions (see Abstract)
   * - netlist
     - ``wcd.v``
     - final netlist without taps, decaps and fill
   * - parasitics
     - ``wcd_slow.spef``, ``wcd_typical.spef``, ``wcd_fast.spef``
     - extracted with the maximum, nominal and minimum rules
   * - timing models
     - ``wcd_slow.lib``, ``wcd_typical.lib``, ``wcd_fast.lib``
     - one corner each, written without the SDC's driving cell
   * - constraints
     - ``wcd_func.sdc``, ``wcd_shift.sdc``, ``wcd_capture.sdc``
     - every mode written flat, with the reference pin of each port budget

Outline and pins
----------------

The macros stand in three rows running west to east, with two inner channels
between them that carry the 64-bit streams across the full width. The beam
pins are at the west end of the upper inner channel, the mask pins at its
east end and the region pins at the east end of the lower inner channel. APB
with ``pclk`` and ``presetn`` leaves through the eastern gap of the south
row, and ``clk``, ``rst_n`` and scan through its western gap. The north edge
has no pins. Pin placement puts each pin where its wires are shortest, so
most buses are not in bit order, and the chip must take each pin's place
from the abstract.

.. include:: pin_map.rst

Abstract
--------

The abstract LEF blocks nwell, pwell, li1 and met1 to met5 over the whole
die. The chip therefore routes nothing over the block, not even on met5, and
reaches every pin from outside the die edge. The signal pins are met3 stubs
of 0.8 x 0.3 um on the west and east edges and met2 stubs of 0.14 x 0.485 um
on the south edge. The supply pins are the last 5 um of each met5 strap.

Note that a chip grid whose met5 straps run across the blocks cannot cross
this one. Its straps must end at the west and east edges and land on the
supply pins there.

Power
-----

Cell rails are on met1, vertical straps on met4 in the logic areas
(1.6 um wide, 27.14 um pitch), and horizontal straps on met5 across the whole
core and the macros (1.6 um wide, 27.2 um pitch) out to the die edge. Each
SRAM has its own met4 ring on ``vccd1`` and ``vssd1``, which the met5 straps
cross and join. ``VDD`` and ``VSS`` are the only supplies, at 1.8 V, and the
block has no power domains.

The supply pins are the ends of the met5 straps on the west and east edges
(table Supply pins above), and there are no others. Sign-off feeds each net
at all of them with an ideal supply.

Power at the workload run of the testbench (typical corner, ``clk`` at
12.82 ns and ``pclk`` at 40 ns, parasitics extracted):

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - SRAMs, with the specification's 6 mW added for each
     - 89.0
   * - sequential cells
     - 30.7
   * - clock tree and gates
     - 26.7
   * - combinational cells
     - 1.9
   * - total, leakage included
     - 148.3

That is 82 mA at 1.8 V. Static IR drop at that power, with every strap end
held at the supply:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the 2% budget
     - Place
   * - ``VDD``
     - 5.96 mV (0.33%)
     - 17%
     - on LBL_EQ, at (1226.1, 1283.2) um
   * - ``VSS``
     - 5.88 mV (0.33%)
     - 16%
     - on LBL_EQ, at (1226.1, 1283.2) um

The 2% per rail is the specification's limit for the whole path from the
chip's supply to any cell, and the drops of the chip's grid and of the block
add. The block uses 0.33% of it, so the chip has 1.67% (30.0 mV) for its
package, pads and grid up to the block's supply pins, measured at the worst
pin. The block's own share assumes that both edges are fed. With one edge
fed the drop in the middle of the block would grow, and that case was not
analysed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty given to the block
   * - ``clk``
     - 12.82 ns (78 MHz)
     - 50 ns
     - 0.38 ns setup, 0.05 ns hold
   * - ``pclk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 50 ns, from the same source as ``clk``
     - 0.38 ns setup, 0.05 ns hold

Each clock port drives its own tree. The first table below gives the
insertion delay from the port to the registers in functional mode: the mean
that sign-off reports, the earliest and latest register from the flow's
clock report of the same layout (without derates), and the largest offset
from that mean among the registers behind the ports. The second gives the
worst slack of every mode and corner at sign-off.

.. include:: clock_tables.rst

Both resets are active low. Each clears its own domain only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Functional mode
     - Shift mode
   * - ``rst_n``
     - ``clk``, the whole core
     - asserts asynchronously, released through a two-flop synchronizer
     - reaches every register directly, while both clocks are stopped
   * - ``presetn``
     - ``pclk``, the APB register file
     - asserts asynchronously, released through a two-flop synchronizer
     - reaches every register directly, while both clocks are stopped

Either reset may assert and release at any time relative to either clock.
Each must stay low for at least the length that the interface specification
gives (Resets, Minimum length), alone or with the other. The block times each
reset port to every register within one ``clk`` period (12.82 ns) in
functional mode and within 50 ns in shift and capture modes, with no hold
check. What each reset does, and what an access right after it sees, is in
the interface specification (Resets).

Port budgets
------------

The external delays below are what the SDC and the sign-off configuration
give the block. They count from the mean clock arrival at the block's
registers, which is the sign-off mean of table Clock insertion delay at each
corner and which the hand-off SDC names as a reference pin, so the insertion
delay is not part of them. The chip must balance its clock tree to that
arrival, or take the difference out of the neighbours' share. Every
input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with
20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, max / min (ns)
     - Shift mode, max / min (ns)
   * - ``beam_valid``, ``beam_first``, ``beam_header``, ``beam_data``
     - ``clk``
     - input 5.8 / 0.0
     - input 10.0 / 0.0
   * - ``mask_valid``, ``mask_first``, ``mask_data``, ``mask_detect``
     - ``clk``
     - output 5.1 / 0.0
     - output 10.0 / 0.0
   * - ``region_ready``
     - ``clk``
     - input 5.1 / 0.0
     - input 10.0 / 0.0
   * - ``region_valid``, ``region_data``, ``region_last``
     - ``clk``
     - output 5.1 / 0.0
     - output 10.0 / 0.0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - input 20.0 / 0.0
     - input 10.0 / 0.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - output 20.0 / 0.0
     - output 10.0 / 0.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.0 / 0.0 each way
     - 10.0 / 0.0 each way
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 2.0 / 0.0 each way
     - 10.0 / 0.0 each way
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1
   * - ``rst_n``, ``presetn``
     -
     - 12.82 ns to every register, no hold
     - 50 ns to every register, no hold

Every output comes from a flop, through at most a buffer. How far the
registers behind the ports lie from the mean arrival, and the slack that
sign-off measured, are in the tables under Clocks and resets.

Scan and test
-------------

Every flop is a scan flop, and every clock gate has a test enable. The flow
stitches eight chains by place after global placement, seven on ``clk`` and
one on ``pclk``, so no chain crosses clocks and none needs a lockup latch.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_out`` is
read straight from the last flop's output.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk``
     - 2,091 or 2,092
   * - 7
     - ``pclk``
     - 253

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and runs
``clk`` and ``pclk`` together at 20 MHz. A full load then takes 2,092
cycles, or 105 us. With ``test_mode`` high the reset synchronizers are
bypassed, so ``rst_n`` and ``presetn`` act on the registers directly, and the
tester changes them only with both clocks stopped. With ``scan_en`` high every
clock gate is open. In functional operation the chip must hold ``scan_en``
and ``test_mode`` at 0, because the functional constraints assume both as
constants. ``make check-scan`` shifts a pattern through every chain of the
final netlist.

A pattern is applied in three steps, all from the same 20 MHz tester clock:

#. Load. ``test_mode`` and ``scan_en`` are 1, and ``clk`` and ``pclk`` pulse
   together for 2,092 cycles.
#. Capture. With both clocks stopped, ``scan_en`` falls to 0 while
   ``test_mode`` stays 1. One capture cycle of 50 ns follows, in which
   ``clk`` rises at 0 ns and ``pclk`` at 25 ns, each high for half a
   period. A pattern may leave either pulse out, but never moves them
   closer together.
#. Unload. With both clocks stopped, ``scan_en`` rises to 1, and the next
   load shifts the captured values out. ``pclk`` is high until the end of
   the capture cycle, so at least one tester period with both clocks low
   must pass before the first load pulse. Without it, ``pclk`` would stay
   high into that pulse and chain 7 would lose a shift.

Inputs are applied and outputs strobed as in shift, counted from the pulse
of the port's own domain. ``rst_n`` and ``presetn`` stay released through
the capture cycle. The ATPG tool must model the two pulses in this order,
so that a value that ``clk`` captures can be seen by ``pclk`` in the same
cycle.

The capture mode of the constraints (``wcd_capture.sdc``) times exactly this
cycle, at both corners, and the flow repairs hold in it as in the other two
modes from the clock tree on. One pulse for both domains would be simpler
for the tester, but the two clock trees are not balanced against each other.
The ``clk`` registers are clocked after the ``pclk`` registers by the
difference of their mean arrivals (table Clock insertion delay), and a
common pulse would set that skew against the hold of every path from the APB
registers and the handshake into the core. On the layout of release 1.3
those paths would still hold, by 0.97 ns at worst, and on the two later
layouts with spare cells by 0.36 and 0.22 ns, only because the shift mode's
hold repair had already delayed them. With
``pclk`` half a period later, every path between the domains has 25 ns in
both directions and is timed with no exception. The handshake crossings
keep their synchronizer and qualified-data structure in capture, and the
sign-off configuration lists them for that mode as well.

Metal-only change (HEADER_LOST)
-------------------------------

The change adds the error HEADER_LOST in the metal layers alone: a header
token that the run queue cannot keep sets ``STATUS`` bit 11 and marks bit 27
of the summary beat of the ping that holds the lost ping's lines (interface
specification). A release without the change reads 0 in both, so software
should read them only on a release that carries it. Releases 1.6, 1.8 and
1.10 add it to releases 1.5, 1.7 and 1.9, whose run queue lost a token that
found all 136 entries in use. On release 1.9 the change uses 78 spare cells
and no new cell. Every cell, its place, the pins, the outline, the clock
tree and the base layers are those of release 1.9, so only the metal masks
and vias differ, and the hand-off views of release 1.10 (``make handoff
HANDOFF_STAGE=7_change``) replace those of release 1.9 one for one. Its
sign-off gives setup +0.532 ns and hold +0.028 ns (release 1.8: +0.377 ns
and +0.044 ns).

The seven flops of the change are on no scan chain, so their logic is not
covered by scan. On release 1.10 they are ``spare_g20_dfrtp_0`` (refusal
flag), ``spare_g18_dfrtp_1``, ``spare_g18_dfrtp_0`` and
``spare_g38_dfrtp_0`` (the marks), ``spare_g02_dfrtp_1`` (sticky bit),
``spare_g01_dfrtp_1`` (held bit) and ``spare_g02_dfrtp_0`` (``pclk``
copy); on release 1.8 they are ``spare_g59_dfrtp_0`` (refusal
flag), ``spare_g18_dfrtp_1``, ``spare_g18_dfrtp_0`` and
``spare_g61_dfrtp_1`` (the marks), ``spare_g01_dfrtp_1`` (sticky bit),
``spare_g26_dfrtp_1`` (held bit) and ``spare_g01_dfrtp_0`` (``pclk``
copy); on release 1.6 ``spare_g60_dfrtp_0``, ``spare_g18_dfrtp_1``,
``spare_g18_dfrtp_0``, ``spare_g45_dfrtp_0``, ``spare_g01_dfrtp_1``,
``spare_g26_dfrtp_0`` and ``spare_g01_dfrtp_0``.

The first attempt, on release 1.4, was not released: three of its new
wires across the gaps between spare groups exceeded the 0.75 ns slew limit
(run record HEADER_LOST as a metal-only change).

On the present RTL a token is lost where the token queue refuses it, and
the next token that starts a place carries the mark to the ping that it
ends (interface specification, Requests that meet). The queue refuses a
token only when all four token places are in use and the newest is closed.
Legal input never does that, whatever the ping numbers, so bit 11 set means
that the beam stream broke its rules (lines closer than 128 cycles or
headers closer than four). The change there is
patches of the RTL, the bench and the model (``eco/``) with 14 flops on
``clk`` and ``pclk``: the refusal flag, one mark for each of the four token
places, the labeler's mark, three stages beside the region unit's token
delay, the waiting and closing ping's marks, and the sticky bit, held bit
and ``pclk`` copy of the releases above. Like theirs, its flops will be on
no scan chain. Its bench run and sign-off's bench pass on the changed RTL.
On release 1.11 the change stage maps it onto 96 spare cells, and the
changed layout's netlist is proved equal to the changed RTL, and its
sign-off passes every check but the goal on rerouted nets: it reroutes
1,126 nets against the goal of 500. No release carries it yet, so its spare
flops and views are not given here.

What rests on estimates
-----------------------

The SRAMs come with a typical-corner Liberty only. The block times them at
every corner from that view, with twice the cells' derate (0.90 early, 1.10
late), so every slack through a macro is an estimate. So are the SRAMs'
power, which adds the specification's assumed 6 mW to each macro, the IR
drop, which follows from that power, and the three hand-off timing models,
which contain the macros' arcs. The models were written but not checked
against flat timing in a top.

The flow reads copies of the SRAM views with two changes. Their Liberty asks
for 0.04 ns of slew at the address and mask pins, which no cell of the
library meets, so the copy drops that limit and the SDC's design-wide
0.75 ns holds there instead. Their LEF gives no antenna figures, so the copy
gives every input 0.06 um2 of gate area for the router's antenna repair. A
chip-level check that reads the kit's own SRAM views will report the slew
limit at those pins.

Layer RC and correlation
------------------------

The flow times wires before detailed routing from unit values fitted to
extraction of the routed block, which is described in the design plan (Wire
estimates and correlation). The tables below are the values in use and the
correlation of the routed layout. The sign-off command passes, but the
slack correlation is one of the two targets not met (the density at
placement is the other), so not every target of the specification is.

.. include:: rc_tables.rst

Regenerating the tables
-----------------------

The generated tables are written from the build folder. On a new layout,
run the sign-off, the clock report and the correlation first, and then

::

    make doc-tables DOC_COMMIT=<commit of the layout>

``DOC_SIGNOFF`` names the folder of the sign-off run when it is not the
default ``build/signoff/wcd``. ``make doc-tables-bad`` shows the scripts
refusing a pin without a place, a correlation row cut short, a missing
correlation summary, a clock report line cut short, a sign-off report
without one mean arrival, one cut short and one of another layout.
