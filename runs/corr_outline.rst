Partition outline from the first synthesis
==========================================

The first synthesis of ``mda_corr`` at 16 lag lanes set the partition's
outline. The netlist was counted by ``scripts/count_cells.py`` against the
slow Liberty views.

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - Area (um2)
   * - all cells
     - 13,175
     - 284,710
   * - without buffers
     - 12,577
     - 279,502
   * - buffers
     - 598
     - 5,207
   * - flops
     - 2,001
     - 98,038
   * - surface SRAM
     - 1
     - 79,720
   * - standard cells without buffers
     - 12,576
     - 199,782

The plan's estimate was 16,000 cells, so the partition comes out 18% under it
at 16 lanes. Synthesis also met the clock by its own layout estimate, with
0.15 ns to spare. A later revision of the RTL gave 13,318 cells (200,619 um2
of standard cells without buffers), which the outline below still holds.

Derivation
----------

Buffers are left out of the base, since placement removes and rebuilds
them. Every flop grows from 48.99 to 63.50 um2 when it is swapped for its
scan twin, and the tree and repairs add about 15%.

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um2)
   * - standard cells without buffers
     - 199,782
   * - scan, 2,001 flops at 14.51 um2 more
     - 29,035
   * - after scan
     - 228,817
   * - with 15% for the tree and repairs
     - 263,140
   * - free core area at 52%
     - 506,039
   * - SRAM and halo inside the core, 421.64 x 211.34
     - 89,109
   * - core area wanted
     - 595,148

The SRAM (416.64 x 191.34 um) sits in the north-west corner of the core,
flush with both edges, so only its east halo (5 um) and its pin-edge halo
(20 um, to the south) lie inside the core.

The core keeps the planned height of about 1,005 um, so that two partitions
stack beside the bank column, and takes its width from the area. At 266 rows
of 3.78 um the core is 1,005.48 um high, and 595,148 / 1,005.48 = 591.9 um
rounds up to 1,234 sites of 0.48 um, 592.32 um. Margins of 9.6 um (20 sites)
east and west and 7.56 um (two rows) north and south give the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 592.32 x 1,005.48 um (595,566 um2), at (9.6, 7.56)
   * - die
     - 611.52 x 1,020.6 um, 1,274 Metal2 and 2,430 Metal3 tracks
   * - plan's estimate
     - 700 x 1,020 um

The die is 88.8 um narrower than the plan's estimate, which the top's
floorplan can give back to its channels.

What was not run
----------------

The outline rests on the slow views of the standard cells and of the SRAM.
The growth from the tree and repairs is the 15% estimate, and is checked
only once the clock tree is built.
