Noise cures on the routed layout
================================

Release 1.2 (commit ff61d72, run record Extraction, synthesis model and
routing margin) passed the sign-off command, but its slack after the tree
was over 0.3 ns from sign-off at 42 of the 500 worst endpoints and after
global routing at 57. Most of them were SRAM write pins (``din0``), whose
estimate read up to 0.84 ns better than sign-off. We built commit 32759ce
(the flow of ff61d72 with only the ECO report's count changed) again from
an empty build folder on another machine, which gave the stage figures and
the correlation of ff61d72 to the last digit, and read those paths point
by point against sign-off. Every run used 4 threads and the RTL,
netlist and floorplan of ff61d72.

The write pins
--------------

On ``u_rgn2.u_macro/din0[5]`` the path from ``u_region.u_slice2`` reads
1.876 ns of slack on the global routes and 1.206 ns at sign-off. Up to the
last repeater ahead of the SRAM the two agree within 0.06 ns. The routed
layout then has two cells that the global-route database does not:

.. list-table::
   :header-rows: 1

   * - Point
     - Global route (ns)
     - Sign-off (ns)
   * - ``load_slew25288/X`` (buf_6)
     - 15.115
     - 15.025
   * - ``wire25358`` (clkbuf_1), added by the ECO stage
     - not there
     - +0.249
   * - ``load_slew25441`` (buf_2), added by the ECO stage
     - not there
     - +0.278
   * - arrival at ``din0[5]``
     - 15.159
     - 15.601
   * - clock at ``clk0`` (capture)
     - 17.306
     - 17.086
   * - slack
     - 1.876
     - 1.206

The rest of the error (0.22 ns) is the capture clock, whose trunk nets read
heavier on global routes than routed (run record Outliers after the clock
tree). The two cells came from the router's repair in the ECO stage, which
reported::

    [INFO RCX-0932] Switching neighbours could flip 68 net(s) into blocks. 92 pins get a buffer close by, and the nets of other such pins are repaired.
    [INFO RSZ-9970] Found 45 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
    [INFO RSZ-0038] Inserted 45 buffers in 45 nets.

The layout tool's repair buffers nets into the SRAMs and reset nets that
switching neighbours could flip. It does so at every stage, on estimated
neighbours before routing (21 nets at placement, 16 in the tree stage, 7
in the routing stage) and on the routed wires in the ECO stage. No limit
of the specification asks for it, and sign-off has no crosstalk check. The
ECO stage comes after the last stage that predicts slack, so its 45
buffers, each on an SRAM write net, are seen by sign-off only. 32 of the
42 ends over 0.3 ns after the tree were such write pins.

Fix
---

The ECO stage's repair now runs with these cures turned off (the ECO hook
in tools/, whose README gives the setting). The stages before it keep
them. We tried three extents on the routed layout of ff61d72, each judged
with sign-off's slack and electrical checks and the correlation:

.. list-table::
   :header-rows: 1

   * - Cures turned off
     - Tree / global route / ECO setup (ns)
     - Sign-off setup, hold (ns)
     - Delay, paths over 5% (worst)
     - After the tree, ends over 0.3 ns (mean)
     - After global routing, ends over 0.3 ns (mean)
   * - nowhere (ff61d72)
     - +0.448 / +0.415 / +0.406
     - +0.455, +0.082
     - 0 (+4.69%)
     - 42 (-0.028)
     - 57 (-0.040)
   * - in the ECO stage
     - +0.448 / +0.415 / +0.442
     - +0.463, +0.082
     - 0 (+4.69%)
     - 12 (-0.063)
     - 24 (-0.076)
   * - from routing on
     - +0.448 / +0.415 / not read
     - +0.490, +0.088
     - 1 (-6.6%)
     - 16 (-0.067)
     - 26 (-0.080)
   * - from placement on
     - -0.383 / +0.325 / not read
     - +0.478, +0.089
     - 0 (+4.65%)
     - 34 (-0.077)
     - 26 (-0.082)

With the cures off from placement on, the timing-driven placement read
-1.011 ns instead of -0.102, and the tree stage ended at -0.383 ns. With
them off from routing on, one path from RGN0's read port read 6.6% short in
delay. Turned off in the ECO stage alone, the router's repair changed 6
cells where it had changed 160, and every layout stage before it is the
same as on ff61d72, so we kept that one.

The endpoints that remain
-------------------------

The ends still over 0.3 ns after global routing on that layout fall in
these groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Error (ns)
   * - ``u_ping_close.merge_moment``
     - 10
     - -0.39 to -0.34
   * - ``u_sidelobe.peak_stage_max1`` and ``threshold``
     - 7
     - -0.33 to -0.31
   * - RGN1 address pins
     - 3
     - +0.34 to +0.41
   * - ``u_cdc.alpha_copy[3]``, ``mask_detect[4]``, RGN0's ``din0[21]`` and
       ``csb0``
     - 4
     - -0.55 to +0.30

The merge and peak paths run through 30 to 40 cells and many short nets,
and each of these reads a little heavier on global routes than routed.
RGN1's address paths run through a few long repeater nets that read up to
27% lighter. The global-route estimate of the routed layout against
sign-off's parasitics shows the same by net size:

.. list-table::
   :header-rows: 1

   * - Net capacitance at sign-off (pF)
     - Nets
     - Estimate over sign-off, summed C
     - Summed R
   * - under 0.002
     - 26,200
     - 1.226
     - 0.988
   * - 0.002 to 0.005
     - 17,819
     - 1.102
     - 0.959
   * - 0.005 to 0.01
     - 8,230
     - 1.072
     - 0.941
   * - 0.01 to 0.02
     - 5,640
     - 1.041
     - 0.965
   * - 0.02 to 0.05
     - 6,926
     - 1.007
     - 0.999
   * - 0.05 to 0.1
     - 3,536
     - 0.968
     - 0.992
   * - over 0.1
     - 1,574
     - 0.927
     - 0.968

A unit value per layer scales every net alike, so it cannot take out an
error that falls with net size. Where that error comes from in the
global routes was not traced.

Global placement and density
----------------------------

The density rule (design review C3) was tried twice more on the floorplan
of ff61d72, at placement only. The placer's timing-driven mode repairs the
netlist twice on the way, and on ff61d72 that added 99,165 and then
2,102 um2 of cells (``GPL-0107``).

.. list-table::
   :header-rows: 1

   * - Repairs kept in global placement
     - Cell area at its end (um2)
     - Parts over 60%
     - Setup after the placement's repair (ns)
   * - both (ff61d72)
     - 726,634
     - pocket 68.3%, north edge channel 62.9%, channel 2 60.1%
     - -0.102
   * - none (target raised to 0.56, the least it takes)
     - 637,025
     - none, the pocket at 59.1%
     - -9.865
   * - the last one only (target 0.56)
     - 719,475
     - pocket 65.0%, north edge channel 62.1%, channel 1 61.7%
     - +0.226

Without its repairs the placer timed unbuffered wires and placed for them,
and the repair after it could not mend that. Neither setting was kept.

Release 1.3
-----------

Commit ee2adb3 (the layout of ff61d72 with the cures turned off in the ECO
stage) was built from an empty build folder and checked with ``make
signoff NUM_CORES=4 SIGNOFF_ARGS=--record``. Every stage up to the
finishing stage gave the figures of ff61d72. The sign-off command ended
``SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. Of the own checks, the clock reports, the four-state
reset check, the scan shift through all 8 chains, the equivalence of the
final netlist (``Verdict: EQUIVALENT (exit 0)``) and the hand-off views
with their checks passed, and two failed::

    delay, estimate        500   +4.693   +0.952    1.178     0  5 %     pass
    slack, clock tree      500   +0.672   -0.063    0.106    12  0.3 ns  FAIL
    slack, global route    500   -0.554   -0.076    0.113    24  0.3 ns  FAIL
    FAIL  placement density  north edge channel 62.9%, pocket 68.3%, channel 2 60.1% over 60%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ff61d72)
     - Release 1.3 (ee2adb3)
   * - cells changed by the router's repair in the ECO stage
     - 160
     - 6
   * - ECO stage's own extracted setup (ns)
     - +0.406
     - +0.442
   * - sign-off setup at ss, hold at ff (ns)
     - +0.455, +0.082
     - +0.463, +0.082
   * - shift mode setup (ns)
     - +20.1
     - +20.1
   * - cell area at sign-off (um2)
     - 794,830
     - 794,112
   * - power, IR drop
     - 143.1 mW, 0.32%
     - 143.1 mW, 0.32%
   * - clock slew at registers, typical (ps)
     - 97
     - 97
   * - delay correlation, paths over 5% (worst)
     - 0 (+4.7%)
     - 0 (+4.7%)
   * - slack after the tree, ends over 0.3 ns (mean)
     - 42 (-0.028)
     - 12 (-0.063)
   * - slack after global routing, ends over 0.3 ns (mean)
     - 57 (-0.040)
     - 24 (-0.076)

A fit on the routed layout of ee2adb3 moves no unit value by more than
2.7% (met4's resistance +2.7%, met3's -2.2%, the vertical placement
resistance +2.2%, the rest under 2%), as the third fit on ff61d72 did, so
the values of ff61d72 stand.

What failed or was not checked
------------------------------

- The slack prediction still misses at the ends above. No change of the
  unit values was tried here, since they scale every net alike.
- Crosstalk is not analysed, by the flow or by sign-off. Nets into the
  SRAMs and reset nets are cured against switching neighbours only on
  estimated wires, before routing.
- The density rule is missed as on ff61d72; this change does not touch
  placement.
- Only one placer seed was run for each layout.
