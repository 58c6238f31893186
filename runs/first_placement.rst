First placement
===============

The whole netlist was placed on the planned floorplan: three rows of SRAMs
west to east, SL0 and SL1 in the middle row with LBL_RUN at its east end,
beam pins at the west end of channel 1, mask pins at the east end of channel
1 and region pins at the east end of channel 2. Every flop is swapped to its
scan twin after the floorplan, and the eight chains are stitched by location
after global placement (seven of 2,421 flops on ``clk``, one of 253 on
``pclk``).

.. image:: 3_place.png

Outline
-------

The plan's outline of 2,360 by 1,475 um was sized for 540,000 um2 of cells.
The RTL gives 713,387 um2 after the scan swap, so that outline is 58.7% full
and the placer refuses it. At 45% (2,480 by 1,550 um) the block placed, but
the timing-driven repair inside global placement added 14% of cell area, and
after global placement the pocket reached 62.5% and both edge channels
60.5%, over the plan's 60%. We then sized the core for 44% (2,500 by
1,563 um). Every region now stays under 60% after global placement, and the
worst slack came out positive.

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Utilization
     - Densest region after global placement
     - WNS / TNS at placement (ns)
     - Route trial WNS (ns)
   * - 2,480 x 1,550
     - 45.8%
     - pocket 62.5%
     - -0.181 / -0.888
     - -1.241
   * - 2,525 x 1,578
     - 41.9%
     - pocket 57.0%
     - -1.351 / -35.8
     - -1.886
   * - 2,500 x 1,563
     - 43.9%
     - pocket 59.6%
     - +0.010 / 0.000
     - -0.780

The 41.9% run is a reminder that a single placement moves slack by a
nanosecond on this block, so the figures of one run are not a trend.

Density and congestion
----------------------

Density by region of the current run, cells over row area after repair with
taps included (report ``place_density.txt``); the floorplan check judges the
same regions after global placement, before taps and repair, where the
densest is the pocket at 59.6%:

.. list-table::
   :header-rows: 1

   * - Region
     - Density after repair
   * - north edge channel
     - 61.2%
   * - channel 1
     - 59.4%
   * - pocket
     - 61.9%
   * - channel 2
     - 58.7%
   * - south edge channel
     - 60.1%
   * - gaps between macros
     - 46.6 to 48.6%
   * - west and east strips
     - 63.3 and 64.8%

.. image:: 3_place_density.png

.. image:: 3_place_congestion.png

The global route trial of the placement stage reduces met1 by 45%, met2 by
35% and met3 and met4 by 10%, and leaves 12,889 tracks of overflow, mostly on
met1 across the pocket and the channels. The trial is pessimistic on purpose,
so it shows where the routing is tight rather than whether it closes. The
channels between macros carry the streams as planned (design review
findings R6 and R7).

What failed or went unchecked
-----------------------------

- The route trial shows slew violations of up to 2.8 ns on nets that the
  placement repair left for the clock-tree stage, ``test_mode`` among them.
- Hold is not judged before the clock tree.
- Slack at and near the SRAMs rests on their typical-only view.
