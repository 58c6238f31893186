Capture mode and spare cells
============================

Release 1.3 (commit ee2adb3, run record Noise cures on the routed layout)
timed the shift mode of scan test but no capture cycle, and it had no spare
cells, so a late functional change would have needed a new placement. This
record covers the capture mode, the spare cells and the sign-off of the
layouts that have both, at commits 1b1773e and 0ca9750. Every run used 4
threads, the
frozen RTL of release 1.3 and the 45% outline (core 2,432 x 1,520 um, die
3,781,973 um2).

Capture mode
------------

The tester pulses ``clk`` at the start of the capture cycle and ``pclk``
25 ns later, and the capture SDC gives the two clocks those waveforms at
the tester's 50 ns, with ``test_mode`` at 1 and ``scan_en`` at 0 (integration
notes, Scan and test). The paths between the domains then have 25 ns both
ways and need no exception.

We first timed the signed-off layout of release 1.3 with the capture SDC
(``signoff run --only corners,slack,clocks,sdc,constrained,exceptions,crossings,electrical``
at commit efea032, on the build of ee2adb3). Slack passed in capture at
every corner (setup +19.017 ns at ss, hold +0.082 ns at ff), but crossings
failed::

    fail unlisted/capture: 190 crossings with no [[crossing]] entry: u_cdc.cfg_ack (clk) to
        u_cdc.u_cfg_ack_sync.stage1 (pclk), u_cdc.cfg_held[7] (pclk) to u_cdc.level_copy[7] (clk), ...

Sign-off treats the two clocks as unrelated in capture too, so the
handshake's synchronizer and qualified-data entries now name the capture
mode as well, and the reset bypass's entry names shift and capture. With
that the crossings check passed on the same layout. Every stage from the
clock tree on loads the capture mode at both corners and repairs hold and
slew in it. Built from empty at
efea032, the flow gave every stage figure of release 1.3 to the last digit
(ECO stage +0.442 ns, 6 cells changed), so on that netlist capture asked
for no repair.

The placement stage at first repaired slew with the functional constraints
alone, because its session reads them before global placement, and the
layout tool drops whatever a session has read when it names its first
mode. Reading all three modes before global placement changed the
placement (route trial -0.655 ns against -0.074 ns on the netlist of
1b1773e), so global placement was kept on the functional mode. Since commit
0ca9750 the session names the functional mode before it reads anything,
and the shift and capture modes join after global placement, each in a
scene at the slow corner, for the repair. Global placement is then the
same to the last cell (45,300 placed cells compared), and the route trial
reads -0.049 ns.

A common capture pulse for both domains would have been simpler for the
tester. We timed it on the hand-off netlist and fast SPEF, with the capture
SDC's ``pclk`` waveform set equal to ``clk``'s. The worst path from
``pclk`` to ``clk`` then held by 0.97 ns at ff on the layout of efea032,
by 0.36 ns on that of 1b1773e and by 0.22 ns on that of 0ca9750
(``u_cdc.cfg_held`` into ``u_cdc.clear_copy`` and ``u_cdc.level_copy``),
held only by the delay that the shift mode's hold repair had put on those
paths. Sign-off's mean clock arrival on 0ca9750 is 1.503 ns on ``clk`` and
0.885 ns on ``pclk`` at ff (4.168 and 2.378 ns at ss), so the margin
follows the two trees, which nothing balances against each other.

Worst paths in capture mode on the layout of 0ca9750, from sign-off's
reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Slack (ns)
     - Path
   * - setup
     - ss
     - +19.660
     - ``u_cdc.status_held[66]`` (``clk``) to ``u_cdc.status_copy[66]``
       (``pclk``), in the 25 ns between the pulses
   * - setup
     - ff
     - +22.818
     - ``u_rgn1.u_macro/dout0`` (falling edge) to ``u_rgn1.p0_rdata[10]``
   * - hold
     - ss
     - +0.459
     - ``u_sidelobe.delay_first[16]`` to ``u_sidelobe.delay_first[17]``
   * - hold
     - ff
     - +0.087
     - ``u_region.u_slice0.update_base[10]`` to
       ``u_region.u_slice0.older_word[9]`` (scan link into ``SCD``)

Hold in capture equals hold in the functional and shift modes at both
corners. At ff its worst path is a scan link, which sign-off times into the
scan flops' ``SCD`` pins in every mode.

Spare cells
-----------

The plan (Spare cells) derives 35 groups of 13 cells: two ``dfrtp_1``
flops, two each of ``inv_2``, ``nand2_1`` and ``nor2_1``, one each of
``a21oi_1``, ``a22oi_1``, ``o21ai_1`` and ``mux2_1``, and a ``conb_1``
that ties every input low. The 455 cells have 3,679 um2. They are added
after the scan stitch, so no spare flop is on a chain, and before the
layout for the density rule is written, so the density figures count them.
The groups are shared over the parts of the floorplan by their logic area
and placed at equal steps of that area along each part. Every stage checks
that each group is whole, tied and kept from optimization.

.. image:: layout_45_r14_spares.png

.. list-table::
   :header-rows: 1

   * - Part
     - Groups
     - Cells
     - Area (um2)
   * - pocket
     - 11
     - 143
     - 1,156
   * - channel 1
     - 7
     - 91
     - 736
   * - channel 2
     - 6
     - 78
     - 631
   * - north and south edge channels
     - 2 each
     - 26 each
     - 210 each
   * - each of the five gaps, the west and the east strips
     - 1
     - 13
     - 105

The spare flops' clock pins took three tries:

.. list-table::
   :header-rows: 1

   * - Spare flop clock
     - Commit
     - Result
   * - root net of its clock, a sink of the tree builder
     - c804fe5
     - 2,209 tree buffers against 1,705 without spares (39b0638), ECO
       stage setup +0.365 ns against +0.442 ns
   * - leaf net of the nearest ungated flop, joined after the tree
     - ab5cb0e
     - 1,861 tree buffers, ECO stage +0.492 ns, but 15 flops 37 to 168 um
       from their leaf's flop, and sign-off's clocks failed (below)
   * - the nearest ungated leaf within 20 um, else the nearest leaf
     - 1b1773e
     - 1,861 tree buffers, every spare flop within 14 um of its leaf's
       flop, 16 of the 70 behind a clock gate, clocks pass

The second try passed every other check of the sign-off command in a run
from empty::

    fail slew/func/tt_025C_1v80: 167.62 ps (at most 150), spare_g06_dfrtp_1/CLK; 10 of 14963 pins over
    SIGNOFF FAIL wcd (not signed off): 28 passed; failed: clocks

A one-off reading of the placed DEF of 1b1773e against its 8 soft
blockages, not part of the flow, found 4 cells of the group in the gap
between LBL_EQ and RGN1 inside that gap's lane, which the plan had meant
to keep free (design review T4). Since commit 0ca9750 each group's
footprint keeps 12 um along the rows and 6 um across them clear of every soft
blockage. That moved this one group and no other cell, and the same reading
of 0ca9750 finds no spare cell in a lane.

Sign-off accepted the spares with no entry of their own in ``structure``,
``crossings``, ``equiv`` and ``rtl``. The floorplan check counts the groups
of each part and their ties, and its bad-input run
(``ci-floorplan-spares-bad``) sees an open spare input and a missing
spare flop. The scan check finds the 70 spare flops on no chain, and the
final netlist is proved equal to the RTL.

Sign-off
--------

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` ran from an empty build
folder at commit 1b1773e and again at 0ca9750, whose repair at placement
sees every mode and whose spares keep out of the lanes::

    1b1773e  SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    0ca9750  SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
             figures: setup_slack_ns=0.411709 hold_slack_ns=0.087383 cell_area_um2=788708 power_mw=143.165

In both runs the clock reports, the four-state reset check, the scan shift
through all 8 chains, the final netlist's equivalence (EQUIVALENT) and the
hand-off views with their checks passed. The floorplan check failed on
density alone, as on release 1.3. The correlation failed on slack, as on
release 1.3, and now also on delay. On 0ca9750::

    check                count    worst     mean mean_abs  over  limit   verdict
    delay, estimate        500   +5.778   +0.976    1.093     2  5 %     FAIL
    slack, clock tree      500   +1.020   -0.069    0.108    18  0.3 ns  FAIL
    slack, global route    500   -0.438   -0.077    0.102     3  0.3 ns  FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (ee2adb3)
     - 1b1773e
     - 0ca9750
   * - sign-off verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at ss, functional (ns)
     - +0.463
     - +0.489
     - +0.412
   * - hold at ff, functional (ns)
     - +0.082
     - +0.101
     - +0.087
   * - shift mode, setup at ss and hold at ff (ns)
     - +20.098, +0.082
     - +20.308, +0.101
     - +19.949, +0.087
   * - capture mode, setup at ss and hold at ff (ns)
     - +19.017, +0.082 (capture SDC of efea032, partial run)
     - +19.489, +0.101
     - +19.660, +0.087
   * - cells after synthesis, spare cells
     - 45,422, none
     - 45,422, 455
     - 45,422, 455
   * - placed cells, cell area (sign-off)
     - 67,863, 794,112 um2
     - 66,846, 788,504 um2
     - 66,890, 788,708 um2
   * - clock tree buffers
     - 1,705
     - 1,861
     - 1,937
   * - density at global placement: north edge channel, channel 1,
       pocket, channel 2, south edge channel
     - 62.9%, 57.8%, 68.3%, 60.1%, 53.3%
     - 63.1%, 58.1%, 68.6%, 60.4%, 53.5%
     - 63.1%, 58.1%, 68.6%, 60.4%, 53.5%
   * - density at global placement: gaps, west and east strips
     - 27.8% to 46.3%, 37.1%, 31.3%
     - 28.1% to 46.5%, 37.4%, 31.6%
     - 28.1% to 46.5%, 37.4%, 31.6%
   * - overflow: placement's route trial, global route before detailed
       routing
     - 2 edges, 0
     - 2 edges, 0
     - 2 edges, 0
   * - cells changed by the ECO stage
     - 6
     - 0
     - 0
   * - delay correlation, paths over 5%
     - 0 (worst +4.693%)
     - 2 (worst -5.986%)
     - 2 (worst +5.778%)
   * - slack after the tree, endpoints over 0.3 ns (mean)
     - 12 (-0.063 ns)
     - 19 (-0.080 ns)
     - 18 (-0.069 ns)
   * - slack after global routing, endpoints over 0.3 ns (mean)
     - 24 (-0.076 ns)
     - 7 (-0.074 ns)
     - 3 (-0.077 ns)
   * - power, IR drop, clock slew at typical
     - 143.1 mW, 0.32%, 96.8 ps
     - 143.1 mW, 0.32%, 95.0 ps
     - 143.2 mW, 0.32%, 108.3 ps

The paths over the delay limit differ from layout to layout:

- On 1b1773e, ``u_rgn0.u_macro/dout0[0]`` to ``u_rgn0.p0_rdata[0]`` reads
  3.515 ns on global routes and 3.739 ns extracted (-6.0%). Almost all of
  the difference sits on two repeater nets along the north edge channel and
  down the gap between RGN0 and LBL_EQ, ``net16387`` and ``net16388``,
  whose capacitance reads 0.075 and 0.140 pF estimated and 0.097 and
  0.180 pF extracted, so the estimate is 22% light on each. On release 1.3 the same path read
  +0.16%. Why the router put 174 um of the first net on met1 was not
  traced. ``region_ready`` to ``u_ping_close.region_data[34]`` reads
  +5.5% (+2.7% on release 1.3), the pattern of long paths of short nets
  that the estimate reads heavy.
- On 0ca9750, ``u_rgn1.u_macro/dout0[4]`` to ``u_rgn1.p0_rdata[4]`` reads
  4.123 ns estimated and 3.897 ns extracted (+5.8%). Here the long net
  behind the first buffer after the SRAM reads 33% heavy, 0.122 pF
  estimated and 0.092 pF extracted. ``region_ready`` to
  ``u_ping_close.region_data[54]`` reads +5.3%.

Each layout misses the limit at a different pair of paths, in both
directions, and the spread of the 500 paths is much as before (mean +0.93%
and +0.98% against +0.95%). The estimate's error on these long nets runs
from -22% to +33%, far wider than the -7% mean for nets over 0.1 pF that
the correlation row of ``signoff/pending`` gives. No change to the flow was found that would
move exactly these nets, and a refit of the unit values moves every path
alike, so none was tried.

Because the correlation's delay limit held on release 1.3 and is missed on
both new layouts, release 1.3 stays the released layout, as the README
says. The present commits build the layout of 0ca9750, and
``runs/signoff.csv`` holds its figures. Against 1b1773e it has 0.077 ns
less setup margin, its slack after global routing is the closest to
sign-off of any layout so far, and its clock slew rose to 108.3 ps, still
under the 150 ps limit.

What was not run or not checked: ``signoff run --release``, since items
stay open; a second placer seed; a metal-only change that uses the spares;
and the common capture pulse, which was timed by STA on the hand-off views
and not by sign-off.
