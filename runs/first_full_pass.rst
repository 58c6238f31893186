First full pass
===============

The whole flow ran from synthesis to GDS, through scan stitching, the clock
tree, global and detailed routing, the finishing stage and one scripted ECO
round, and the full sign-off ran on the result in both modes at every
corner. It is the first time every check ran on the real design.

.. image:: 6_eco.png

Outline
-------

On the planned core of 2,500 by 1,563 um (44%) the block places within the
clock, but global routing does not close: 7.2% of the die is over what the
detailed router can fill, and one cut across the east half needs 2,107 nets
where 1,711 tracks exist. Counting the nets that cross vertical cut lines of
the placed design gives the run queue as the largest named owner on the
east side (434 of 1,571 nets at x = 1,800 um), the rest being buffers and
gates whose module synthesis no longer names. A core of 2,800 by 1,750 um
still left two gcells full over the top pins of RGN3, so the routed layout
was made on 3,000 by 1,875 um, where global routing uses 18 to 30% of each
layer:

::

    make final NUM_CORES=8 CORE_WIDTH=3000 CORE_HEIGHT=1875 \
        "GRT_ADJUST=met1 0.05 met2 0 met3-met4 0"

That outline is 21.3% utilized, and the floorplan check fails it against the
45% of the specification. It is a layout for running every check, not the
block's outline.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Overflow
     - DRC
   * - after the clock tree
     - +0.589
     - +0.100
     -
     -
   * - global route, before repair
     - +0.162
     - -0.027
     - 0
     -
   * - global route, after repair
     - +0.757
     - +0.051
     - 0
     -
   * - detailed route and finish
     - +0.857
     - +0.028
     -
     - 0, no antenna violation
   * - ECO round (2 cells, 4 nets)
     - +0.874
     - +0.036
     -
     - 0
   * - sign-off, extracted
     - +0.934
     - +0.034
     -
     - 0

Shift mode has over 22 ns of setup slack and the same hold slack. The clock
tree of ``clk`` has 4.04 to 5.00 ns of insertion at the slow corner and
0.96 ns of skew counted over every sink, the SRAM clock pins and the gated
branches included. Sign-off counts 0.50 ns over the registers and 0.24 ns
at the port registers, within its limits.

Sign-off
--------

::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed, 1697 s
    PASS  lvs          11 of 11 items passed, 1044 s
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed, 670 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wcd: run once with --record, and commit it
    SIGNOFF FAIL wcd (not signed off): 29 passed; failed: record

Every other check passed: lock, design, size, bench, coverage, mutants,
gatesim, structure, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. The record check failed only because no
figures had been recorded. The run was repeated with ``--record`` on the same
layout, gave the same figures, and ended:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is not a sign-off of the block. The layout is on the enlarged core, the
project's floorplan check fails it on utilization (21.3% against 45%), and
the correlation tables are not written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.934 ns
   * - hold slack, fast corner
     - +0.034 ns
   * - power, workload run
     - 145 mW (89 mW of it the macros' 6 mW each and their Liberty)
   * - static IR drop
     - 6.9 mV, 0.38% (limit 2%)
   * - clock slew at the registers, typical
     - 103 ps (limit 150 ps)
   * - placed cells
     - 68,813
   * - wire length
     - 4.51 m

Notes the sign-off printed: slack through the SRAMs, their power and the IR
drop rest on their typical-only views and are estimates; 33 of 52,299
compare points of the RTL check rest on random cycles (the merge's
``merge_moment`` bits behind the re-basing multiply); equivalence compares
functional mode only, and the scan chains are checked by the scan shift
check; DRC did not check density.

Surviving mutants
-----------------

Sign-off catches 27 of 30 mutants over all modules and 20 of 20 in control
logic. The three survivors were each traced to why no port shows them:

- ``u_sidelobe`` peak search, bit 0 of beam 1 stuck at 0 in
  ``gate_data[7:0] > gate_data[15:8]``: the mutated compare picks the same
  maximum in every case (where the two beams are equal both sides hold the
  same value), so it is equivalent, though its proof timed out.
- ``u_region.busy_in1`` without reset: during reset it reloads
  ``label_valid``, which the core reset holds at 0, and the core reset lasts
  two more clock edges than the pin, so the value is clean before the close
  engine leaves reset.
- ``u_assoc`` port-0 read register also loading on writes: the macro drives
  unknown data after a write, but that register is read only two cycles
  after a compare read, and summary writes and compares never overlap.

What failed or went unchecked
-----------------------------

- The planned outline does not route. The block is not signed off on it.
- The delay and slack correlation tables and the RC fit are not done.
- Clock-pin slew is reported by the clock report without a limit of its own,
  because the SDC sets none; sign-off holds the register pins to 150 ps.
