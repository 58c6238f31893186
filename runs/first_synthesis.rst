First synthesis
===============

The whole RTL was synthesized at the slow corner with ``LANES = 8``, the
technology LEF for wire estimates and every register kept. The count by unit
comes from the hierarchical count of the same run (``make synth``, report
``synth_modules.txt`` in the build folder).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's estimate
   * - input, range gate, sidelobe mask
     - 1,316
     - 2,100
   * - CFAR, 8 lanes
     - 4,715
     - 6,000
   * - run builder
     - 2,927
     - 2,500
   * - run queue, 128 entries of 57 bits
     - 13,345 and 128 clock gates
     - 10,500
   * - labeler with its alias table
     - 14,814
     - 5,000
   * - record slices
     - 1,782
     - 4,000
   * - end of ping
     - 6,250
     - 4,000
   * - APB registers and crossings
     - 1,645
     - 2,000
   * - SRAM read registers and the macros
     - about 1,300
     -
   * - total
     - 49,255 (17,200 registers)
     - about 36,000

The block is a third over the planned 37,000 cells, and the size check's
ceiling (1.5 times 74,000) is far away. The excess sits in two units. The
labeler keeps a flat alias table of 256 labels by 8 bits in flip-flops, with
a comparator on every entry so that a union updates all of them in one
cycle. That is what makes the one-cycle union and the translation of merged
roots exact (design review finding R1), and it costs about 10,000 cells
that the plan did not foresee. The run queue holds 7,296 bits of flip-flops
and its read multiplexers, close to the plan's estimate.

Choice of LANES
---------------

The plan asks for ``LANES`` between 4 and 8, set to come nearest 37,000
cells. The CFAR is 4,715 cells at 8 lanes, so 4 lanes would save about half
of it, 2,400 cells, and leave the block at about 46,900. That is still 27%
over, because the excess is not in the CFAR. Four lanes would also halve the
mask stream's rate and add line buffering. So ``LANES`` stays at 8, and the
size item is carried by the labeler and the run queue, where it is listed as
open in the README.

Timing at synthesis
-------------------

The synthesis estimate meets 12.82 ns register to register by 0.014 ns on
its worst path (the end-of-ping merge, from ``merge_left`` into
``merge_moment`` through the 17 by 9 bit re-basing multiply). Its summary
line of -3.49 ns is the run queue's drop count into the token field of the
entries, where one gate drives 32 entries unbuffered with a 5.6 ns slew.
Placement buffers that net and the block then meets the clock (First
placement).
