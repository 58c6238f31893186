Spare cells by reach (releases 1.5 and 1.6)
===========================================

The metal-only change HEADER_LOST on release 1.4 failed one check of the
sign-off: slew of 0.812 to 0.837 ns, against 0.75 ns, at six pins of three
wires that ran 468 to 540 um between spare groups into the south edge
channel (run record HEADER_LOST as a metal-only change). The spare groups
had been shared out by logic area, so the south edge channel, where the
register file and the crossing unit sit, had one group and one ``pclk``
spare flop, and the strongest repeater of a group was an ``inv_2``. Release
1.5 places the spares by the reach of a stronger repeater, and release 1.6
is the same change on release 1.5.

Why the stage read the wires under sign-off
-------------------------------------------

The change stage had read the three wires at 0.75 ns or less. We timed the
change's layout of release 1.4 (built at 4fa7e64) twice with the layout
tool's timer, once with the stage's slow extraction and once with sign-off's
slow SPEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed
     - Stage: ground, coupling, slew
     - Sign-off: ground, coupling, slew
   * - ``refusal_repeated_1`` (spacing four times)
     - 546 um
     - 73.9 fF, 16.8 fF, 0.690 ns
     - 82.2 fF, 27.4 fF, 0.825 ns
   * - ``refusal_repeated_2`` (four times)
     - 557 um
     - 78.4 fF, 15.1 fF, 0.709 ns
     - 86.8 fF, 25.6 fF, 0.841 ns
   * - ``held_repeated_2`` (six times)
     - 632 um
     - 83.4 fF, 10.3 fF, 0.691 ns
     - 86.0 fF, 25.2 fF, 0.817 ns
   * - ``head_bit_repeated_2`` (usual spacing)
     - 287 um
     - 40.7 fF, 21.2 fF, 0.494 ns
     - 39.5 fF, 22.5 fF, 0.491 ns

On the widely spaced wires the stage's extraction found about half of
sign-off's coupling and 17 to 20% less load in all, while on the change's
nets at the usual spacing the two agree within 1% above 0.2 ns of slew
(the change's bit 40 net read 0.227 against 0.224 ns; a 7.6 um net at 0.12
ns read 8% under). So the wider spacing bought nothing at sign-off, and the
stage trusted it. Release 1.6 drops it, and the stage now holds every net
of the change to 95% of the slew limit with its own extraction (0.7125
ns), as the ECO stage does, and fails otherwise.

Reach of the repeaters
----------------------

With the same SPEF and the spare ``inv_2`` of the three wires swapped for
larger cells, the timer read:

.. list-table::
   :header-rows: 1

   * - Driver
     - ``refusal_repeated_1``
     - ``refusal_repeated_2``
     - ``held_repeated_2``
   * - ``inv_2`` (as built)
     - 0.825 ns
     - 0.841 ns
     - 0.817 ns
   * - ``inv_4``
     - 0.513 ns
     - 0.497 ns
     - 0.488 ns
   * - ``inv_6``
     - 0.401 ns
     - 0.364 ns
     - 0.370 ns
   * - ``inv_8``
     - 0.352 ns
     - 0.285 ns
     - 0.312 ns

The ``inv_2``'s table at the net's whole load (about 0.115 pF) gives 0.83
ns, so at these lengths a cell's table predicts sign-off's slew closely.
The plan (Spare cells) takes the reach of each repeater from its table at
95% of the limit and 0.2 fF for each routed micron, and chooses two
``buf_6`` for every group: 232 fF, about 1,130 um by the table, of which
the change stage uses 600 um of straight distance (about 720 um routed).

Siting the groups
-----------------

The placement stage now places the groups by three steps (plan, Spare
cells): groups of their own for the register file and the crossing unit,
each with its first flop on ``pclk``, and for the west and east edge
interfaces; then groups until every place in the rows outside the lanes
lies within 300 um of a group along the channels, so that neighbouring
groups are at most 600 um apart; then the rest by logic area, where the
logic is densest. The tries on the way:

.. list-table::
   :header-rows: 1

   * - Groups, link
     - Outcome
     - Kept
   * - link 450 um
     - 55 groups for the reach alone, on release 1.4's placement
     - no
   * - 42 groups, link 600 um (39 for reach, 3 by area)
     - the change stage found no chain from the run queue's head entry to
       the labeler's mark: the pocket held 5 groups
     - no
   * - 56 groups (16 by area)
     - the token decode, an ``and2_1``, lay 136 um from its nearest group
       and read 0.918 ns with the change's gates on it; the pclk copy ran
       500 um from g01 to g02 straight from its flop (1.835 ns); the
       sticky bit ran 350 um to the held bit (0.880 ns)
     - no
   * - 64 groups (25 by area)
     - the decode has a group 18 um away; passes with the stage changes
       below
     - yes

The change script now takes the token decode through the tap procedure,
which repeats a tap beyond its driver's reach, and sends the sticky bit and
the ``pclk`` copy through repeater chains. The copy's wire is repeated
second, after the held bit's, so that it gets the ``buf_6`` beside the copy
flop. A tighter reach for the frozen drivers (their tables at 95% of the
limit, a fifth more wire) found no chain for the ``STATUS`` read select,
whose driver already carries a long wire, so the stage keeps its earlier
reach for frozen drivers and relies on its own slew check, which the run
passed with 0.708 ns at worst (the fill's top bit into the refusal gate).

Release 1.5
-----------

Only the spare cells' list and sites changed in the flow; the RTL, the
constraints and every other setting are those of release 1.4. The
placement stage reported:

::

    spares: 5 groups at the register file, crossing unit and edges, 34 by reach, 25 by logic area;
        every row within 280 um of a group along the channels
    960 spare cells, 1.58% of the 60607 logic cells at global placement

and the floorplan check:

::

    PASS  spare reach    longest link 430 um along the channels (spare_g01 to spare_g22, at most 600);
                         6 pclk spare flops in 6 groups (spare_g01, spare_g02, spare_g16, spare_g22, spare_g26, spare_g36)
    FAIL  placement density   north edge channel 63.8%, pocket 69.0%, channel 2 60.7% over 60%

The check fails on a copy of the layout with five of the six ``pclk``
groups and one group at the west end of channel 2 taken out (``make
ci-floorplan-reach-bad``: a link of 870 um, ``pclk`` flops in one group),
as CI requires.

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` from an empty build
folder ended ``SIGNOFF PASS wcd: 29 passed`` (frozen, rebuilt, levels,
faults and record not applicable), as release 1.4 did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (ee2adb3)
     - Release 1.4 (0ca9750)
     - Release 1.5
   * - setup at ss, hold at ff
     - +0.463 ns, +0.082 ns
     - +0.412 ns, +0.087 ns
     - +0.442 ns, +0.097 ns
   * - shift, capture setup at ss
     - shift not listed here, no capture mode
     - +19.9 ns, +19.7 ns
     - +20.3 ns, +19.7 ns
   * - cell area, power
     - 794,112 um2, 143.1 mW
     - 788,708 um2, 143.2 mW
     - 794,727 um2, 144.1 mW
   * - IR drop, clock slew at the registers
     - 0.32%, 97 ps
     - 0.32%, 108 ps
     - 0.32%, 105 ps
   * - delay correlation (500 paths, limit 5%)
     - 0 over, worst +4.7%
     - 2 over, worst +5.8%
     - 0 over, worst +3.97%
   * - slack prediction over 0.3 ns (after the tree, after global routing)
     - 12 and 24 of 500
     - 18 and 3
     - 22 and 15
   * - density at global placement (pocket, north edge channel, channel 2)
     - 68.3%, 62.9%, 60.1%
     - 68.6%, 63.1%, 60.4%
     - 69.0%, 63.8%, 60.7%

The clock report, the four-state reset check, the scan shift through all 8
chains, eqcheck (EQUIVALENT) and the hand-off views and their checks pass
on release 1.5. The delay limit of the correlation holds at every one of
the 500 paths, so no new miss needs tracing; the two paths traced on
release 1.4 are within it. The slack prediction and the density rule still
miss and stay in ``signoff/pending``. Release 1.5 has 505 more spare
cells (4,489 um2) and 6,019 um2 more cell area in all than release 1.4,
and its pocket is 0.4 points denser at global placement.

Release 1.6: HEADER_LOST on release 1.5
---------------------------------------

The same patches and stage, with ``signoff/wcd_eco.toml``'s ``[frozen]``
start at release 1.5's ``6_eco.def`` and the same keep list. The stage
took 35 spare cells of 10 groups (plan, Spare cells, The first change):

::

    role                   cell                     master   place (um)       distance (um)
    queue flag             spare_g60_dfrtp_0        dfrtp_1  1226.4 790.2     18
    refusal                spare_g60_nand2_0        nand2_1  1227.0 798.3     9
    token mark             spare_g18_dfrtp_1        dfrtp_1  1728.2 542.6     71
    closing ping mark      spare_g45_dfrtp_0        dfrtp_1  1863.5 629.7     170
    sticky bit             spare_g01_dfrtp_1        dfrtp_1  846.4 66.6       39
    held bit               spare_g26_dfrtp_0        dfrtp_1  740.6 314.2      347
    copied bit             spare_g01_dfrtp_0        dfrtp_1  834.4 63.9       87
    STATUS bit 11          spare_g02_a21oi_0        a21oi_1  348.2 34.0       140
    copy repeater 1        spare_g01_buf_1          buf_6    833.8 66.6       3
    refusal repeater 1     spare_g47_buf_1          buf_6    1127.2 850.0     152
    refusal repeater 2     spare_g17_buf_0          buf_6    946.5 482.8      548

(an excerpt; ``build/wcd/reports/7_change_map.txt`` has every row and
connection). The stage counted 65 nets of the change and 128 neighbours
rerouted; sign-off's ``frozen`` check counted 259 against the plan's goal
of 400, with 0 cells added, removed, moved or resized and ports, pins, pin
order, outline, placement, base layers and clock tree kept. The change
adds 842, 1,570, 1,974 and 1,611 um of wire on met1 to met4 and 650 vias.
Global routing of the change's nets ended without overflow, and detailed
routing with 0 violations and 0 antenna faults.

Sign-off at ss, tt and ff, release 1.5 against release 1.6:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional, ss
     - +0.442 / +0.442 ns
     - +0.462 / +0.212 ns
   * - functional, tt
     - +3.556 / +3.557 ns
     - +0.176 / +0.087 ns
   * - functional, ff
     - +4.314 / +4.315 ns
     - +0.097 / +0.043 ns
   * - shift, ss / ff
     - +20.293 / +20.299 ns, +22.904 / +22.905 ns
     - +0.462 / +0.461 ns, +0.097 / +0.097 ns
   * - capture, ss / ff
     - +19.670 / +19.676 ns, +22.904 / +22.905 ns
     - +0.462 / +0.461 ns, +0.097 / +0.097 ns

The change's worst hold is the removal check of the sticky bit's
``RESET_B``, which taps the core reset near its synchronizer: +0.043 ns at
ff. Its setup paths are far from the block's worst.

Slew: sign-off's ``electrical`` check passes at every corner and mode. We
timed the change's 54 nets with the stage's extraction and with sign-off's
slow SPEF. Above 0.2 ns sign-off read 0.97 to 1.07 times the stage's
figure, and 0.95 to 1.09 over all. The worst at sign-off is the closing
ping's mark, from its flop in g45 to the ``buf_6`` of g56, 239 um of wire
on a ``dfrtp_1``: 0.749 ns at sign-off, where the stage read 0.699 ns. So
the 95% that the stage holds does not cover the spread of single nets,
which calls for about 92% and a shorter reach for a spare flop's first
step; neither was run, and the change passes with 1 ps on that net.

``runs/layout_45_r16_header_lost.png`` marks the change's cells (blue) and
nets (red).

Also run on release 1.6: eqcheck against the changed RTL (EQUIVALENT),
sign-off ``equiv`` and ``rtl``, the four-state reset check on the changed
netlist (``scan_out`` left out as before), the scan shift through all 8
chains, and the hand-off views with their checks: all pass. ``make
eco-bench`` gives BENCH FAIL on the frozen RTL (5 failures, the same-cycle
``CLEAR`` among them) and BENCH PASS on the changed RTL.

On release 1.6 the ``buf_6`` hops at the usual spacing read, at sign-off:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed
     - Load at sign-off
     - Slew at sign-off
   * - ``refusal_repeated_1`` (g47 to g17)
     - 600 um
     - 133.7 fF
     - 0.438 ns
   * - ``copy_repeated_1`` (g01 to g02)
     - 588 um
     - 132.7 fF
     - 0.435 ns
   * - ``refusal_repeated_2`` (g17 to g01)
     - 582 um
     - 121.6 fF
     - 0.407 ns
   * - ``head_bit_repeated_1``, ``held_repeated_1``, ``status_load_repeated_1``
     - 376 to 387 um
     - 80.1 to 88.9 fF
     - 0.266 to 0.298 ns

That is 0.21 to 0.24 fF for each routed micron, a little over the plan's
0.2 from the widely spaced wires; the ``buf_6`` keeps 0.3 ns in hand at
600 um. The plan was reviewed after this layout (design review, Spare
cells by reach), and its findings P1 to P7 stand there with what covers
them; P1, the distance from a tap to its group, is open.

What was not run
----------------

- The bench run's same-cycle phase needs probes inside the design, which
  sign-off's bench may not have, so sign-off's ``header_lost`` run leaves
  it out; only ``make eco-bench`` runs it.
- No noise or crosstalk analysis, as for every layout.
- One placer seed; the layout was not tried with other seeds.
