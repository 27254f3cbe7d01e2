Top placement and its global route
==================================

The top was placed on the outline of ``runs/top_floorplan.rst``, with the
partition as a hard macro read through the views of its routed database.
The floorplan is in ``runs/mda_top_floorplan.png``, the placement in
``runs/mda_top_placement.png``. We then ran the global router once, only to
read congestion in the channels that the design review names: the west
channel (DR3), the south strip (DR7) and the pin channels (DR14).

Placement
---------

The flow swaps every flop for its scan twin after the floorplan and
stitches the chains after global placement: eight chains on ``clk`` (445 to
452 flops) and one on ``rp_clk`` (117). No chain ends on a synchronizer's
first stage. The placed design holds 21,799 cells of 389,016 um2, against
16,958 cells out of synthesis, mostly from port buffers, tie cells split per
bank pin and repair buffers.

The fit, the register port and the result registers settle at the south end
of the east channel without a fence, next to the ``res_`` and ``rp_`` pins:

.. list-table::
   :header-rows: 1

   * - Module
     - Flops
     - y, 10th to 90th percentile (um)
   * - ``u_shift_fit``
     - 707
     - 45 to 454
   * - ``u_rp_frontend``
     - 122
     - 140 to 476
   * - ``u_reg_file``
     - 887
     - 552 to 911
   * - ``u_detector``
     - 431
     - 1,009 to 1,569, across the inner corner
   * - ``u_ingest``
     - 240
     - 994 to 1,588, beside the look pins

Four settings of the flow were decided by placing and routing the same
floorplan with one setting changed at a time:

.. list-table::
   :header-rows: 1

   * - Variant
     - Global route overflow
     - Wire demand (tracks)
   * - as kept
     - 0
     - 240,789
   * - stock adjustments of the shared hook (Metal2 0.65, Metal3 0.5)
     - 593, 581 of them in the west channel
     - 243,230
   * - chains stitched before global placement
     - 6, beside the bank column
     - 242,120
   * - placement density 0.60
     - 2, in the west channel
     - 250,275
   * - the macro placer's own 40 um halos
     - 0
     - 271,497

The stock adjustments keep half of Metal2 and Metal3 for pin access, which
suits the partitions' dense logic but not the top's sparse rows and long
buses. The macro placer's halos kept cells 40 um off every macro, so the pin
channels emptied and the cells were packed at 70% into the remaining rows,
for 13% more wire. Halos are made by the floorplan script alone.

Timing
------

Placed, at the slow corner, with scan flops, 5% derates and the uncertainty
in, and with ideal clocks:

::

  setup worst slack, slow: 0.875 ns
  setup TNS, slow: 0.000 ns
  hold worst slack, fast: -0.236 ns
  hold worst slack, slow: -0.582 ns

The worst setup path is the detector's sum of squares, from
``u_detector.q_square[1]`` to ``u_detector.power[31]`` (7.02 ns through 40
cells, slack 0.875 ns). Next come the bank read registers behind the SRAMs'
clock to output (slack 0.91 ns). Every path under the 8.5 ns bound between
``clk`` and ``rp_clk`` keeps at least 3.97 ns, and recovery from the
synchronized core reset 2.87 ns. No RTL path needs cutting. The hold misses
are into the banks' data inputs, worst ``u_bank2.u_sram/A_DIN[24]`` at
-0.24 ns at the fast corner. They are left to the tree, which takes the SRAM
clocks early, and to hold cells in the pin channels.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Demand
     - Usage
     - Overflow
   * - Metal2
     - 250,747
     - 55,316
     - 22.1%
     - 0
   * - Metal3
     - 292,516
     - 64,227
     - 22.0%
     - 0
   * - Metal4
     - 296,711
     - 65,903
     - 22.2%
     - 0
   * - Metal5
     - 601,674
     - 55,343
     - 9.2%
     - 0

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
   * - west channel
     - 0
   * - south strip
     - 0
   * - pin channels 1 to 4
     - 0, 0, 0, 0
   * - stream channel, detector strip, east channel
     - 0

The router's tightest area, 29 um square at (677, 1310), lies in the west
channel where it meets the middle north pin channel, at 101% of what
detailed routing can fill. ``runs/mda_top_congestion.png`` shows the demand
of each gcell against its tracks, from the router's guides: blue up to 20%,
then cyan, green, olive, yellow (to 90%), orange (to 100%) and red above.
Partitions are dark grey, and banks light grey unless Metal5 over them
carries more than 20%. The thin red lines along the column's edges are
gcells that the picture counts whole although a bank covers part of them.

Early sign-off
--------------

``signoff run signoff/mda_top.toml --early build/mda_top/placed.def`` gave
SIGNOFF PARTIAL: lock, sdc (23 items), constrained (19) and exceptions (3)
passed in both modes, and placement is not applicable (the kit needs no
taps). The run pointed the configuration at a design file written for it,
since the top's ``design.json`` is not yet in the project. A first run had
failed sdc because the test ports carried functional delays without a
budget. They now have a quarter of their clock's period, as in shift.

What failed or was not run
--------------------------

- ``scripts/check_floorplan.py`` fails the top on utilization (38.3%) and on
  keep-outs, since it puts 20 um halos on the partitions' pin edges. It
  cannot yet read an L-shaped die or a pin side on the notch.
- The chains were checked for synchronizer ends by hand: the stitch script
  takes one pattern, and the two kinds of first stage need two.
- The floorplan script's own checks were seen to fail on a bad input: at
  H = 2,184.84 um it stops with "the south strip is 44.14 um, under 52.0 um".
- Hold, clock tree, detailed routing and IR drop were not run. The supply is
  fed at the 142 points where the TopMetal2 straps meet the die's edges.
