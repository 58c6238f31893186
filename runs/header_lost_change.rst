HEADER_LOST as a metal-only change
==================================

Release 1.4 is the layout of commit 0ca9750, with the capture mode and 35
groups of spare cells. This record covers the first functional change made
on it in the metal layers alone, HEADER_LOST (interface specification,
Requests that meet and APB registers), and its sign-off. The RTL, bench and
model changes are the patches in ``eco/``, and the layout change is the
stage ``7_change`` (``flow/spare_change.tcl`` with ``eco/header_lost.tcl``),
which reads release 1.4's final database. Every run used 4 threads. The
figures come from ``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` at
commit 4fa7e64 from an empty build folder, which rebuilt release 1.4's
database to the same DEF as 0ca9750's and then the change.

The patch
---------

The run queue keeps a flag that a refused token sets and the next token
taken clears, and that token carries it in bit 40 of its entry, which is 0
in every token. The labeler takes it with the token, the close reads it from
the labeler's token register when the token reaches the close three cycles
later, and the closing ping drives it into bit 27 of its summary beat. The
refusal sets a sticky bit in the crossing unit, which ``CLEAR`` and
``rst_n`` clear. A held bit beside the status word and a ``pclk`` copy beside
the register file's copy carry it to ``STATUS`` bit 11. The RTL patch adds
7 registers in about 80 lines, the bench patch the run ``header_lost``
and the ``STATUS`` bit 11 checks of every run, and the model patch the lost
token, the merged ping and its mark.

``make eco-bench`` runs ``header_lost`` with the changed bench on both RTLs::

    frozen RTL:  BENCH FAIL header_lost: region beat 25 at cycle 4119: expected last 0 data
                 0000000448020616, seen last 0 data 0000000440020616
                 BENCH FAIL header_lost: after two lost headers: STATUS 00000450, expected ...
                 HEADER_LOST 1
    changed RTL: BENCH PASS

Spare cells used
----------------

The stage takes each cell from the nearest group that has its master free,
every flop from an ungated leaf of its clock, and writes the mapping table
(``build/wcd/reports/7_change_map.txt``):

.. list-table::
   :header-rows: 1

   * - Group (part)
     - Cells used
     - Roles
   * - g11 (pocket)
     - dfrtp_1, mux2_1, a21oi_1, 2 inv_2, nand2_1
     - refusal flag and its load, token bit 40, the refusal, first repeater
   * - g25 (channel 1)
     - 2 dfrtp_1, mux2_1, a22oi_1, a21oi_1, 2 inv_2
     - labeler's and waiting ping's marks, summary bit 27
   * - g19 (channel 1)
     - dfrtp_1, mux2_1
     - closing ping's mark
   * - g24, g15 (pocket)
     - nand2_1, inv_2
     - repeaters of the head entry's bit 40 to g25
   * - g23 (channel 2)
     - inv_2
     - repeater of the refusal
   * - g32 (gap between RGN2 and RGN3)
     - 2 dfrtp_1, mux2_1, 2 nor2_1, nand2_1, 2 inv_2, conb_1 (high tie)
     - sticky and held bits, refusal in, repeaters of the held bit
   * - g27 (south edge channel)
     - dfrtp_1 on ``pclk``, mux2_1, a21oi_1, inv_2
     - ``pclk`` copy, ``STATUS`` bit 11

The table itself, with each cell's place and its distance from the cell or
point that it was taken for::

    role                   cell                     master   place (um)       distance (um)
    queue flag             spare_g11_dfrtp_0        dfrtp_1  1216.7 811.9     13
    queue flag load        spare_g11_mux2_0         mux2_1   1230.7 814.6     17
    token bit 40           spare_g11_a21oi_0        a21oi_1  1220.4 814.6     6
    token bit 40 out       spare_g11_inv_1          inv_2    1214.2 817.4     8
    refusal                spare_g11_nand2_1        nand2_1  1216.9 817.4     6
    token mark             spare_g25_dfrtp_1        dfrtp_1  1781.6 559.0     34
    token mark load        spare_g25_mux2_0         mux2_1   1785.0 561.7     6
    waiting ping mark      spare_g25_dfrtp_0        dfrtp_1  1767.8 556.2     89
    waiting ping mark load spare_g25_a22oi_0        a22oi_1  1775.1 564.4     16
    waiting ping mark out  spare_g25_inv_1          inv_2    1763.9 564.4     12
    closing ping mark      spare_g19_dfrtp_1        dfrtp_1  1806.4 656.9     154
    closing ping mark load spare_g19_mux2_0         mux2_1   1811.2 659.6     8
    summary bit 27         spare_g25_a21oi_0        a21oi_1  1775.1 561.7     143
    summary bit 27 out     spare_g25_inv_0          inv_2    1786.9 559.0     152
    sticky bit             spare_g32_dfrtp_0        dfrtp_1  843.2 262.5      232
    held bit               spare_g32_dfrtp_1        dfrtp_1  855.1 259.8      241
    refusal in             spare_g32_inv_1          inv_2    839.7 265.2      6
    sticky bit hold        spare_g32_nor2_0         nor2_1   845.7 267.9      8
    sticky bit clear       spare_g32_nor2_1         nor2_1   847.1 267.9      9
    held bit load          spare_g32_mux2_0         mux2_1   856.3 265.2      7
    copied bit             spare_g27_dfrtp_0        dfrtp_1  529.9 36.7       245
    copied bit load        spare_g27_mux2_0         mux2_1   545.8 34.0       19
    STATUS bit 11          spare_g27_a21oi_0        a21oi_1  537.3 36.7       52
    STATUS bit 11 out      spare_g27_inv_1          inv_2    523.2 36.7       38
    held repeater 1        spare_g32_nand2_1        nand2_1  842.5 265.2      18
    held repeater 2        spare_g32_inv_0          inv_2    858.1 262.5      18
    head_bit repeater 1    spare_g24_nand2_0        nand2_1  1421.2 518.2     49
    head_bit repeater 2    spare_g15_inv_0          inv_2    1527.0 583.4     171
    refusal repeater 1     spare_g11_inv_0          inv_2    1234.4 811.9     23
    refusal repeater 2     spare_g23_inv_0          inv_2    1022.4 556.2     468

The high tie of g32 (its ``conb_1``) drives the held bit's ``RESET_B``.
That is 31 cells, 7 of them flops. No cell was added, removed, moved or
resized, the fill stayed, and every cell kept its place and orientation
(stage and sign-off ``frozen``: 0 of each). The change's own nets are 31 new
and 29 of the frozen netlist (taps, reset leaves, the two bits' old data,
bit 40, tie nets). The sign-off check counted 747 nets rerouted, against
the plan's estimate of 900 (Spare cells). The detailed router moved the
others to make way. On the nets that changed, the wire by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets of the frozen layout, before (um)
     - After (um)
     - New nets (um)
   * - met1
     - 62,344
     - 63,282
     - 631
   * - met2
     - 39,038
     - 40,311
     - 796
   * - met3
     - 58,339
     - 57,723
     - 883
   * - met4
     - 35,346
     - 36,252
     - 788

.. image:: layout_45_header_lost.png

The picture marks the change's cells (blue) and its nets' wires (red). The
marks stay in channel 1 beside the close. The refusal runs from the pocket
to g23 at SL1's corner and down the gap between RGN2 and RGN3 to g32, and
the held bit on from g32 to g27 and the crossing unit at the south edge.

Timing before and after
-----------------------

Sign-off slack of release 1.4 (``wcd``) and of the change (``wcd_eco``) on
the same run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before / after (ns)
     - Hold before / after (ns)
   * - func, ss
     - +0.412 / +0.411
     - +0.459 / +0.460
   * - func, tt
     - +3.401 / +3.401
     - +0.169 / +0.169
   * - func, ff
     - +4.228 / +4.229
     - +0.087 / +0.088
   * - shift, ss
     - +19.949 / +19.950
     - +0.459 / +0.460
   * - shift, tt
     - +21.991 / +21.991
     - +0.169 / +0.169
   * - shift, ff
     - +22.818 / +22.819
     - +0.087 / +0.088
   * - capture, ss
     - +19.660 / +19.595
     - +0.459 / +0.460
   * - capture, tt
     - +21.991 / +21.991
     - +0.169 / +0.169
   * - capture, ff
     - +22.818 / +22.819
     - +0.087 / +0.088

The change's own flops have between +6.9 ns (the sticky bit, from
``CLEAR``) and +9.9 ns of setup at ss, and the two bits that it drives
+1.07 ns (summary bit 27, from ``region_ready``, whose path the change does
not touch) and +8.5 ns (``STATUS`` bit 11). Its hold paths have +0.22 ns or
more at ff, so the block's worst slacks are those of release 1.4.

The slew miss
-------------

Sign-off's ``electrical`` check fails on the change's layout at six pins of
three wires, in every mode at the slow corner:

::

    Pin                                        Limit        Slew       Slack
    spare_g32_inv_1/A                       0.750000    0.836877   -0.086877 (VIOLATED)
    spare_g23_inv_0/Y                       0.750000    0.835303   -0.085303 (VIOLATED)
    spare_g23_inv_0/A                       0.750000    0.826024   -0.076024 (VIOLATED)
    spare_g11_inv_0/Y                       0.750000    0.821338   -0.071338 (VIOLATED)
    spare_g27_mux2_0/A1                     0.750000    0.817493   -0.067493 (VIOLATED)
    spare_g32_inv_0/Y                       0.750000    0.812188   -0.062188 (VIOLATED)

These are the wires across the gaps between spare groups: from g11 to g23
and on to g32 (the refusal, 468 and 474 um between the groups), and from g32
to g27 (the held bit, 540 um). The stage's own extraction read them at 0.75
ns or less, sign-off's at up to 12% more. What was tried on the same
database:

.. list-table::
   :header-rows: 1

   * - Try
     - Worst slew at sign-off
     - Nets rerouted (stage's count)
     - Kept
   * - repeaters through the nearest groups, usual spacing
     - not run (stage 0.80 ns)
     - 215
     - no
   * - four times the spacing on the long wires, six over 500 um
     - 0.837 ns
     - 618
     - yes
   * - six and ten times the spacing
     - 0.946 ns
     - 1,077
     - no
   * - met3 and met4 only, with a length bound
     - not run (global routing overflowed, and one antenna fault was left
       after three rounds of bridges)
     -
     - no
   * - two inverters of a group side by side as one driver
     - not run: eqcheck rejected the netlist (a net with two drivers)
     -
     - no
   * - every other net held as special wiring while the change routes
     - not run: 907 nets whose wires lay over the change's pins had to be
       routed again too, and the router ended with 81,302 violations
     -
     - no

So the spares and wiring alone cannot hold the limit on these wires, and
the change's layout is not released (design review H8). The row
``wcd_eco:electrical`` in ``signoff/pending`` gave the figure until the
same change passed on spares sited by the reach of their repeaters
(release 1.6, run record Spare cells by reach).

What else was run
-----------------

- Equivalence of the changed netlist with the changed RTL: eqcheck
  EQUIVALENT (``make equiv-change``), sign-off ``equiv`` and ``rtl`` pass.
- Four-state reset check on the changed netlist (``make check-xreset-netlist
  XRESET_STAGE=7_change``): BENCH PASS, with ``scan_out`` left out, which the
  last flop of each chain drives there (it is unknown after reset on release
  1.4's netlist too). The same check fails on a copy with one reset pin tied
  high.
- Scan shift through all 8 chains of the changed netlist: BENCH PASS. The 7
  flops of the change are on no chain and are not covered by scan.
- Sign-off on the change (``signoff/wcd_eco.toml``): SIGNOFF FAIL with 29
  checks passed and ``electrical`` failed on the slew above. ``frozen``
  passed every kept item, and ``goals`` counted 0 cells added, removed,
  moved or resized and 747 nets rerouted. ``equiv``, ``rtl``, ``bench``
  (with ``header_lost``), ``coverage`` (100% of lines, 99.4% of branches),
  ``mutants`` (27 of 30 and 20 of 20, the three survivors of the frozen
  RTL), ``gatesim``, ``crossings``, ``clocks``, ``drc``, ``lvs``, ``antenna``
  and ``ir`` passed.
- Hand-off views of the changed layout, with their checks: pass.

Not run: a gate-level simulation of ``header_lost`` on the changed netlist
beyond sign-off's ``gatesim`` of every bench run, crosstalk on the new wires,
and the same-cycle ``CLEAR`` and loss case (design review H1).
