Top outline from the first synthesis
====================================

The first synthesis of ``mda_top``, with the partitions as black boxes, set
the top's outline. The netlist was counted by ``scripts/count_cells.py``
against the slow views.

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - Area (um2)
   * - all cells, macros included
     - 16,958
     - 3,850,874
   * - without buffers
     - 15,813
     - 3,840,739
   * - buffers
     - 1,145
     - 10,135
   * - flops
     - 3,726
     - 182,538
   * - standard cells without buffers
     - 15,801
     - 290,827

The specification's estimate (section Size) was 13,000 cells, so the top
comes out 30% over it, within the ceiling of 26,000. Every flop grows by
14.51 um2 when it is swapped for its scan twin, which gives 355,047 um2 of
cells after scan.

Channels from wire counts
-------------------------

At the top's global routing settings a 7.2 um gcell offers 10.5 tracks on
Metal2 and 12.75 on Metal4 (3.2 a micron upright), and 12.0 on Metal3 and
14.5 on Metal5 (3.7 a micron across). Each channel below keeps a fifth of
its tracks spare and loses one gcell at each macro edge it runs along.

.. list-table::
   :header-rows: 1

   * - Channel
     - Wires at its busiest point
     - Width (um)
   * - pin channels, between facing banks
     - two 379-pin edges, read registers, hold and tie cells
     - 90, as specified
   * - west channel, beside partitions 0 and 1
     - 136 below the middle north pair: partition 1's look a stream (42),
       partition 0's two streams from the top pair (84), scan, clock, reset
     - 66
   * - south strip, under partitions 2 and 3
     - 136, partition 3's streams, peak and control wires
     - 52, kept clear of cells
   * - stream channel, between partitions 2 and 3
     - 84, partition 3's streams rising to its west-edge pins
     - 45, kept clear of cells
   * - channel between partitions 0 and 1
     - partition 0's peak and control pins only
     - 30

The west channel follows from 136 x 1.2 / 3.2 + 2 x 7.2 = 65.4 um, the
south strip from 136 x 1.2 / 3.7 + 7.2 = 51.3 um and the stream channel from
84 x 1.2 / 3.2 + 2 x 5 = 41.5 um, each rounded up.

Height
------

The bank column is four pairs of 219.77 um banks facing across 90 um
channels, with 5 um halos between pairs and at both ends: 2,158.16 um. With
core margins of 11.34 um (three rows) it needs a die of 2,180.84 um. The
south half needs more: a partition of 1,020.6 um with its 5 um halo on the
52 um strip, all under the notch, is 1,100.28 um including both margins.
Rounded up to whole rows on each half, H is 2,207.52 um. The column stands
against the north edge, so the spare 22.7 um open a passage under it from
partition 1 to the fit.

Width
-----

W is set by the north half. From the west edge: margin 11.52 um,
partition halo 5, partition 611.52, west channel 66, bank 685.49, halo 5,
then the detector strip, then the margin again, up to W / 2.

The detector strip holds the ingest, the detector and the bank writer.
Synthesized with those modules kept apart, they come to 64,716 um2 with 687
flops, and 74,985 um2 after scan. With 15% for the tree and repairs, at 52%
and over the 1,103.76 um of the north half, the strip must be 150.24 um
wide. So W / 2 = 1,546.29 um, and W = 3,093.12 um on the 0.96 um grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 3,093.12 x 2,207.52 um, less the quarter above x = 1,546.56 and
       y = 1,103.76
   * - bank column
     - x 694.04 to 1,379.53, y 43.02 to 2,191.18
   * - detector strip, north half
     - 150.51 um
   * - east channel, south half
     - 429.03 um
   * - estimate in the specification
     - 3,100 x 2,185 um

Utilization
-----------

By the specification's rule (section Floorplan) the free area is the L's
core (5,000,603 um2) less the eight banks with their halos (1,361,881 um2)
and the four partitions with theirs (2,562,154 um2), 1,076,568 um2. The
cells after scan fill 33.0% of it, and the placed cells 36.1%. The target
of 52% is missed: H comes from the column and the strip under the
partitions, and W from the west half, so the east channel is far wider than
its logic needs.

We also placed and routed the top at the W that would give 52% after the
tree, 2,915.52 um. The detector strip then shrinks to 61.7 um, the
detector and bank writer spill into the top pin channel and along the north
edge, and their buses run down the west channel.

.. list-table::
   :header-rows: 1

   * - W (um)
     - Strip (um)
     - Utilization, placed
     - Global route overflow
     - West channel
   * - 2,915.52
     - 61.71
     - 49.8%
     - 3,291
     - 3,027 on 976 gcell edges
   * - 3,093.12
     - 150.51
     - 36.1%
     - 0
     - 0

The strip's width therefore stands, and the utilization figure is left open
(``scripts/check_floorplan.py`` reads 38.3%, counting 20 um halos at the
partitions' pin edges).

What was not run
----------------

The 15% growth is an estimate until the tree is built. The strip's area
comes from a synthesis that kept three modules apart, 1% off the flat
netlist's total. The partition's views are those of its routed database at
the time of this run.
