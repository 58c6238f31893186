Outliers after the clock tree
=============================

The signed-off layout of d5eb33b misses the correlation limit after the
tree at 11 of the 500 worst endpoints. Five of them sit in u_cdc and read
up to 0.59 ns worse after the tree than at sign-off, and two SRAM address
pins of the outer rows read up to 0.51 ns better. We timed each of these
endpoints on that build's ``4_cts`` database as the correlation does (trial
global route, fitted unit values, propagated clocks, the SDC read after the
wires) and on its ``6_eco`` database with sign-off's slow-corner parasitics,
which reads within 5 ps of sign-off's own table, and put the two paths side
by side point by point.

The paths against sign-off
--------------------------

The worst path into every alpha_copy register starts at ``cfg_take``, a
register on clk at the south edge whose enable runs through 16 cells to the
copy registers 940 um north. It is a path within clk. The crossing from
pclk into the same registers (from ``cfg_held[15]``, bounded by the
12.82 ns maximum delay) reads 5.85 ns after the tree and 6.14 ns at
sign-off, against the same bound in both, so the constraint is read alike
and is not the path of the table.

For ``u_cdc.alpha_copy[7]`` the two paths differ as follows (times in ns).

.. list-table::
   :header-rows: 1

   * - Point
     - After the tree
     - Sign-off
     - Difference
   * - clk at ``cfg_take/CLK`` (launch)
     - 4.938
     - 4.703
     - +0.235
   * - of that, the wire from ``clkbuf_4_10_0_clk`` to ``clkbuf_5_15_0_clk``
     - 0.159
     - 0.053
     - +0.106
   * - ``cfg_take/CLK`` to ``_057051_/X`` (the enable tree)
     - 5.397
     - 5.237
     - +0.160
   * - ``hold30219`` and ``hold30220``
     - 2.480
     - 2.465
     - +0.015
   * - ``hold30221`` (load 25.3 fF against 6.6 fF)
     - 1.443
     - 1.264
     - +0.180
   * - ``hold31443`` (input slew 0.300 ns against 0.143 ns)
     - 0.876
     - 0.801
     - +0.075
   * - clk at ``alpha_copy[7]/CLK`` (capture)
     - 4.354
     - 4.276
     - +0.077
   * - slack
     - 1.382
     - 1.966
     - -0.584

The same split for all seven endpoints, each figure the estimate less
sign-off, is below. The slack error is the capture part less the launch
and data parts, within 5 ps of pessimism removal and setup time.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Launch clock
     - Capture clock
     - Data path
     - Slack error
   * - ``u_cdc.alpha_copy[7]``
     - +0.235
     - +0.077
     - +0.431
     - -0.584
   * - ``u_cdc.alpha_copy[2]``
     - +0.235
     - +0.078
     - +0.273
     - -0.429
   * - ``u_cdc.alpha_copy[1]``
     - +0.235
     - +0.076
     - +0.185
     - -0.340
   * - ``u_cdc.alpha_copy[3]``
     - +0.235
     - +0.078
     - +0.174
     - -0.326
   * - ``u_cdc.g_error[4].count[13]``
     - +0.064
     - -0.021
     - +0.315
     - -0.403
   * - ``u_rgn2.u_macro/addr0[6]``
     - -0.033
     - +0.147
     - -0.326
     - +0.509
   * - ``u_rgn1.u_macro/addr0[1]``
     - -0.033
     - +0.193
     - -0.084
     - +0.308

In u_cdc the data paths take the estimate's usual excess, 8 to 10 ps a
stage over these paths (signal nets under 5 fF read 15% heavy), and, on
``alpha_copy[7]`` and ``[2]``, hold-buffer nets that the trial route leads
round the row gap below the north macro row. The 22 um net from
``hold30221`` to ``hold31443`` reads 23.3 fF on the trial route, 7.2 fF on
the routing stage's global route and 4.6 fF at sign-off. The trial route
has 34 nets over twice their sign-off capacitance and more than 10 fF over
it, the routing stage's route 14.

At RGN2 the signed-off netlist is not the one that was timed after the
tree. The net from ``load_slew28344`` to ``load_slew28345`` (hpwl 430 um)
read 114 fF on the trial route, and the routing stage routed it 590 um long
round the south-west corner and put a buffer (``load_slew31903``, 0.595 ns)
into it. At RGN1 the four nets into the macro are routed within 4% of their
half-perimeters but read 16 to 26% more capacitance at sign-off than after
the tree.

Clock trunks
------------

The clock part is shared by both groups. A trunk (a clock net that reaches
no register or macro clock pin) is priced by the global-route estimate with
the unit values fitted on all nets, nearly all of them signal nets, on a
global route that is 1.37 times as long as the routed trunk (standard
deviation 0.16 over 311 trunks over 50 um). On signal nets the fit absorbs
such detours, and their resistance reads 0.96 of sign-off's. The detailed
router routes clock nets first and nearly straight, so the trunks come out
far lighter in resistance than the fit expects.

.. list-table::
   :header-rows: 1

   * - Nets (estimate after the tree against sign-off)
     - Count
     - R, estimate / sign-off
     - C, estimate / sign-off
   * - clock trunks
     - 639
     - 1.77
     - 0.94
   * - clock trunks over 80 fF
     - 202
     - 1.95
     - 0.93
   * - signal nets
     - 69,320
     - 0.96
     - 1.01

Over the 15,040 register and macro clock pins the clock arrives 0.066 ns
late on average (standard deviation 0.058 ns, at most 0.296 ns), the trunk
wires alone 0.157 ns late. Long branches take the most, so ``cfg_take`` at
the end of an 874 um trunk to the south-west corner reads 0.235 ns late and
its capture registers 0.077 ns. Far branches also feed the RGN1 and RGN2
clock pins, which read 0.19 and 0.15 ns late, so the address paths into
them read better than at sign-off. The pclk tree reads 0.270 ns late
against 0.063 ns for clk. The routing stage's estimate has the same bias
(trunk wires 0.154 ns late).

Two tries
---------

Timed from the placement, the trunks come to 0.96 of their routed length
(standard deviation 0.05). Unit values fitted on the 639 trunks alone
against sign-off's parasitics (met3 0.363 ohm/um and 0.255 fF/um, met4
0.352 ohm/um and 0.229 fF/um) put the trunk wires 0.014 ns late on average.
We read these trunk estimates over the global-route estimate. Timed on
d5eb33b's ``4_cts`` this way, the clock part of the 500 endpoints fell from
a standard deviation of 0.066 ns to 0.045 ns, the two address pins came to
+0.15 and -0.01 ns, and ``alpha_copy[1]`` and ``[3]`` to -0.19 and -0.18 ns.
The clock part of the 58 SRAM endpoints went from +0.12 to -0.08 ns, and
that uncovered data paths into the SRAMs that read 0.2 to 0.3 ns long, so
27 endpoints were over the limit instead of 11.

In the stage the try failed. The layout tool's repairs leave nets without
parasitics once a parasitics file has been read over the estimate. On
d5eb33b's ``4_cts``, a hold repair after such a read left 434 drivers
unannotated against 367 before it (446 when the file held the estimate's
own values for the trunks), and the same repair on estimates alone left
367. The stage then inserted 3,835 hold buffers, against 1,566, and ended
at -0.574 ns of setup with pins still over their slew limits after six
rounds, so the change was not kept.

A full global route at the end of the stage, in place of the incremental
update after the hold buffers, took the ``hold30221`` net to 7.2 fF. Over
the 500 endpoints it moved the errors by 0.098 ns (standard deviation) in
both directions, and 20 endpoints were over the limit, so that change was
not kept either.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Over 0.3 ns
     - Worst (ns)
     - Mean (ns)
     - Mean of magnitudes (ns)
     - Stage setup, hold at fast (ns)
   * - d5eb33b as signed off
     - 11
     - -0.589
     - -0.077
     - 0.111
     - +0.799, +0.100
   * - trunks from the placement, timed on d5eb33b's ``4_cts``
     - 27
     - -0.436
     - -0.090
     - 0.123
     - not run
   * - trunks from the placement in the stage
     - not timed
     -
     -
     -
     - -0.574, +0.108
   * - full global route at the end of the stage
     - 20
     - -0.458
     - -0.083
     - 0.107
     - +0.890, +0.072
   * - the check on the stage's own estimate (kept)
     - 10
     - +0.536
     - -0.061
     - 0.106
     - +0.799, +0.100

The row of the full route was timed against d5eb33b's sign-off, whose
layout was routed from the old ``4_cts``, so it is an approximation.

What the check reads
--------------------

The stage reported 0.799 ns of worst setup, and the check read 0.776 ns on
the same endpoint of the saved ``4_cts``. Estimated again from the saved
database, the same routes keep their resistance but read 1 to 4% more wire
capacitance (the ``hold30221`` net 23.3 fF against 22.4 fF in the stage),
and the 500 endpoints 0.016 ns less slack on average than the stage read
(standard deviation 0.026 ns, at most 0.134 ns). The stage now writes its
last estimate of the slow scene beside the database, and the check reads
that file. Read in a new session, the file gives the stage's slack within
3 ps on all 500 endpoints. Rerun on d5eb33b's placement, the stage wrote
the same layout, and the check came to the last row of the table above.
``alpha_copy[1]`` and ``[3]`` came under the limit, the address pins of
RGN2 and RGN1 read 0.03 and 0.01 ns more optimistic, and ``addr0[3]`` of
RGN1 went over it at +0.308 ns.

What stays open
---------------

The trunk bias of both stages needs an estimate that prices clock trunks
apart from signal nets, or repairs that keep parasitics read from a file.
The check still estimates the routing stage's ``5_1_grt`` again, which was
not compared with that stage's own reading.
The data paths into the SRAMs read 0.2 to 0.3 ns long after the tree and
rest on the estimate's excess on short nets, which is the fit's. The detour
of the RGN2 address net at the south-west corner was not seen by the trial
route. The CFAR lane endpoints were not taken further.
