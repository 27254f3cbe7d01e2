Top outline for 52% utilization
===============================

The top was at 36.1% after placement at W = 3,093.12 um (``runs/top_floorplan.rst``),
because W came from a 150 um detector strip beside the notch and left the
east channel about 430 um wide and mostly empty. We floorplanned it again
with the narrower partition (588.0 um, ``runs/corr_outline_52.rst``), moved
the detector and bank writer across the inner corner into the top of the east
channel, and held them and the fit there with placement regions. Five
floorplans were placed and globally routed this way, and the committed
arrangement once more at the new partition width for comparison. None reaches
52%. The committed arrangement routes clean at W = 3,046.08 um and 35.3%. The
best of the new ones, attempt 5, places at W = 2,932.80 um and 43.6% with
+0.132 ns, and leaves 589 tracks of overflow.

The scripts of these attempts (placement regions, the read band and the
hook that puts repair cells into their loads' region) are not part of the
main flow, since no attempt was adopted. They stand in commit 2659a4d of
the branch ``floorplan-52``, which made every figure below.

Outline
-------

H stays at 2,207.52 um, since the bank column and the south half set it as
before. From the west edge, the margin (11.52 um), a partition halo (5), the
partition (588.0) and the west channel (66) put the column at x = 670.52 um,
and its east edge at 1,356.01 um. With P = 588.0 um:

* strip beside the notch = W / 2 - 1,372.53 um,
* east channel = W - 2,593.53 um,
* free area = 1,632.96 W - 3,877,415 um2.

The free area is the core of the L less the eight banks with their halos
(1,361,881 um2) and the four partitions with theirs (2,465,195 um2). Each
micron of W adds 1,081 um2 to the east channel and 552 um2 to the strip beside
the notch. The strip carries only the look input registers and the write bus
to the north banks (41 shared address and data wires and 4 enables, about
31 um at the channel rule of ``runs/top_floorplan.rst``), so a third of every
added micron is of little use to the logic. The south strip and the stream
channel (about 104,000 um2) count as free but are kept clear of cells.

The regions are made in ``flow/mda_top/floorplan.tcl``. The look region
covers the top of the east channel and the strip beside the notch up to the
pin edge of bank 6, so its part of the strip is (W / 2 - 1,372.53) x 249.45
um2. The fit region covers the south end of the channel. From attempt 4 on, a
read band for partitions 2 and 3 runs along partition 2's west edge. Each is
sized for its cells at the placement density of 0.80.

Attempt 1: W from the area, 2,848.32 um
---------------------------------------

With 390,000 um2 of placed cells (389,016 and 391,997 in the earlier
placements) and 3% of growth to routing, as in the partition, 52% after
routing needs 50.5% placed, a free area of 772,300 um2 and W = 2,847.4 um,
2,848.32 um on the 0.96 um grid. The strip is then 51.63 um and the east
channel 254.79 um.

The first run put only registers into the regions, since only they keep
their module's name in the netlist. The placer keeps every other cell out of
a region, so the detector's logic landed in the pin channels up to 250 um
west of its registers, and the placed WNS was -5.032 ns::

    u_detector.running_max[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.69   12.72   -5.03 (VIOLATED)

A region now also takes the unnamed logic that feeds its registers' data
pins: 4,704 cells (78,778 um2) for the look path and 4,594 (86,975 um2) for
the fit and the register port.

The second run placed at 51.9% and globally routed with 20,183 tracks of
overflow, 8,418 of them in the west channel. The register file (about 85,000
um2) and the pair scheduler found no room between the two regions, and
spread through the pin channels into the west channel, which held 64,000 um2
of cells against 30,000 at W = 3,093.12. Its paths set the WNS::

    u_reg_file.xack_rdata[12]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.88    9.61   -1.73 (VIOLATED)

The cause is the area east of the column. At this W the channel gives
265,700 um2 and the strip 51,400 um2, while the logic that belongs there
comes to about 285,000 um2: the look path (78,800), the fit and register
port (87,000), the register file (84,500) and the east share of the pair
scheduler and read router (35,000 in the earlier clean placement).

Attempt 2: W from the logic east of the column, 2,918.40 um
-----------------------------------------------------------

The register file joined the fit region, since the fit reads all 384 bits of
the active pseudo-inverse. At a density of 0.80, the 285,000 um2 east of the
column need 356,600 um2. Less about 17,000 um2 that the look region takes in
the strip, the channel must hold 340,000 um2, which is 314.4 um of usable
width over its 1,081 um. The east channel is then 324.4 um and W = 2,917.9
um, 2,918.40 um on the grid, with a strip of 86.67 um.

Placement gave 44.6% and -0.575 ns, and global routing 7,969 tracks of
overflow, now all in the south: 2,660 under the column, 1,779 in the west
channel, 792 in the fit region and 780 in the pin channel of banks 3 and 4.
The fit region spanned the channel in front of partition 2's pin group, so
the read data registers of partitions 2 and 3 were placed west of the
column, at x = 944 to 1,060 um in that pin channel and under the column.
304 nets crossed under the column between x = 900 and 1,100 um, 52 of them
``u_read_router.out_data`` bits of streams 4 to 7.

Attempt 3: a port area for partitions 2 and 3
---------------------------------------------

The port registers of partitions 2 and 3 (read data, requests, settings and
peak words) got the channel's south-east corner, in front of partition 2's
pin group, sized for their area at the placement density: 81 um wide up to
y = 254.92 um. The peak ports, which are the partitions' port registers, left
the fit region for their partitions. The ``res_`` and ``rp_`` pins moved
under the fit region's foot. The first run of this version matched no
register, because a pattern test was written the wrong way round. It was
stopped at the floorplan log, and the script now fails when a region matches
nothing.

Placement gave 44.5% and +0.239 ns, with the synchronized reset into
``u_corr3/rst_n`` as the worst path. Global routing left 4,863 tracks of
overflow::

    Total           1322034        305480           23.11%            13 /  9 / 4863

The tightest gcell, at (1310.4, 43.2) um, stood at 155% of what detailed routing can fill, and 1.1% of the die was above 100%.

The read data of partition 3 still sits under the column (y = 15 to 23 um),
and the request queues and address registers of streams 4, 5 and 7 in the
west channel (``g_stream[4].u_queue`` at x = 619 um, ``g_stream[7].u_queue``
at x = 629 um). The fit region still fences the cells of the east-west read
path between the mouth of that pin channel and partition 2. The placer's
wire model does not see that a bank blocks Metal2 to Metal4, so these cells
settle across the column and their wires go round it. 269 nets still cross
under the column.

.. image:: mda_top_placement_52.png

.. image:: mda_top_congestion_52.png

The congestion pictures (``mda_top_congestion_52.png`` for attempt 3,
``mda_top_congestion_52_w2848.png`` for the second run of attempt 1,
``mda_top_congestion_52_band.png`` for attempt 4 and the two below) use the
colours of ``runs/top_placed.rst``.

Attempt 4: a read band and the fit against the column
-----------------------------------------------------

The read path of partitions 2 and 3 got a band of its own along partition
2's west edge, from the south edge up to the mouth of the pin channel of
banks 2 and 5 (y = 802.33 um). It holds their port registers, found by
query as the registers whose data pin or output meets a partition's signal
pin, the request queues of streams 4 to 7, and the logic that feeds them,
1,473 cells of 34,809 um2. The fit region fills the rest of the channel's
width from the column and starts at the south edge, with the ``res_`` and
``rp_`` pins below it. The rows under the column got a placement blockage,
since the passage is needed for wires. The banks' read registers stayed at
the SRAM pins: after the SRAM's 7.0 ns of clock to output they have only
1.25 ns (specification, section Memories), and banks 2 and 5 also feed
partition 1 to the west.

W follows from the area east of the column. The channel offers
(W - 2,603.53) x 1,081.08 um2 inside the 5 um margins of the regions, and the
look region's part of the strip adds (W / 2 - 1,372.53) x 249.45 um2. The
logic that must sit there is the look path (78,778 um2), the fit region
(146,355), the read band (34,809) and about 35,000 um2 of free cells, mostly
the pair scheduler, which are attempt 3's cells east of the column less those
that the band now takes. At 0.80 that needs 368,700 um2, so
1,205.81 W - 3,157,002 >= 368,700 and W >= 2,923.9 um, 2,924.16 um on the grid.
The look region then starts at y = 854.97 um, above the band.

The band did its job. The read data registers of streams 4 to 7
(``u_read_router.out_data`` bits 128 to 255) moved from under the column to
x = 1,620 to 1,665 um beside partition 2, and the queues of streams 5 and 7
left the west channel. Everything else got worse: -1.553 ns and 9,552 tracks
of overflow, 3,305 of them in the pin channel of banks 3 and 4::

    u_corr3/rst_n (mda_corr)                5.58    7.13   -1.55 (VIOLATED)
    Total           1337929        354110           26.47%            18 / 11 / 9552

That pin channel held 27,358 um2 of cells, 1,141 of them buffers: 404 in the
tree of the synchronized core reset and 349 in that of ``scan_en``. Repair
adds its buffers to no region, and the placer keeps every other cell out of
a region, so the buffers whose loads all lie in the fit region (954 cells,
9,977 um2) were pushed to the nearest free rows, 671 of them into that pin
channel at the fit region's west edge. The peak ports of partitions 0 and 1,
free since attempt 3, sat in the west channel and in the same pin channel
(x = 612 to 796 um), between their partitions and the fit. The core reset
synchronizer settled beside the notch at y = 1,349 um, and the reset reached
``u_corr3`` through 17 buffers that ran from there into that pin channel,
across to the west channel and back east along the south edge.

Attempt 5: repair cells in their regions
----------------------------------------

Three changes went into this run:

- Before legalization, a hook (``flow/mda_top/region_buffers.tcl``) adds
  every buffer, inverter and tie cell whose loads all lie in one region to
  that region, up each tree until nothing changes, and an output port's
  buffer to the region of its driver. It added 1,195 cells to the fit
  region, 215 to the look region and 180 to the read band.
- The fit region takes the four peak ports and the core reset synchronizer.
  The peak ports' input registers of partitions 2 and 3 stay in the read
  band, since they are port registers.
- W is derived again. The fit region now holds 163,363 um2, and the free
  cells east of the column came to 25,759 um2 in attempt 4, so we take
  26,000. The logic east of the column is then 302,950 um2, 378,688 um2 at
  0.80, and W >= 2,932.2 um, 2,932.80 um on the grid.

The regions end at y = 755.90 um (fit) and 802.33 um (band), and the look
region starts at 864.47 um, which leaves 33,000 um2 between them for the free
cells. With its repair cells the fit region is 87% full (177,452 of 204,200
um2).

Placement gave 43.6% and +0.132 ns, the reset into ``u_corr3`` again being
the worst path, and global routing 589 tracks of overflow::

    u_corr3/rst_n (mda_corr)                5.58    5.45    0.13 (MET)
    Total           1294554        272005           21.01%             5 /  6 / 589

The tightest gcell, at (1353.6, 345.6) um, stood at 124% of what detailed routing can fill, and 0.8% of the die was above 100%.

The pin channel of banks 3 and 4 is down from 27,358 to 14,152 um2 of cells,
and the passage under the column, the banks and that pin channel are nearly
clean. Two causes remain. The pair scheduler is the one large block without a
region (about 320 registers). Their median lies at x = 638 um in the west
channel, between the four partitions that it drives, because the
placer does not see that the column blocks wires. Its counters for
partitions 2 and 3 (``duration``, ``elapsed``, ``longest``) are the most
frequent nets there, and the west channel's 314 tracks of overflow are on the
upright layers at y = 300 to 800 um. The other 197 tracks lie at the fit
region's west edge at the mouth of that pin channel (x = 1,350 to 1,450 um,
y = 200 to 400 um), where the read data of banks 3 and 4 crosses into the
fit's own wiring at 87%.

.. image:: mda_top_placement_52_w2933.png

.. image:: mda_top_congestion_52_w2933.png

The next step, not run, is a region for the pair scheduler in the free rows
between the fit and look regions, and a fit region sized for its repair
cells as well (about 7% more, 12 um more of W).

The committed arrangement at the new partition width
----------------------------------------------------

For comparison we placed the committed floorplan scripts, without regions
and with the detector in a wide strip beside the notch, at the 588.0 um
partition. W then comes from the north half as in ``runs/top_floorplan.rst``:
W / 2 = 11.52 + 5 + 588.0 + 66 + 685.49 + 5 + 150.24 + 11.52 = 1,522.77 um,
so W = 3,045.54 um, 3,046.08 um on the grid, with a strip of 150.51 um and an
east channel of 452.55 um. The placement density is the committed 0.70. The
run passed DIE_WIDTH and PLACE_DENSITY on make's command line and took the
scripts from a copy of the last commit.

It placed at 35.3% with +0.688 ns and routed globally with no overflow::

    Total           1466615        235549           16.06%             0 /  0 /  0

The tightest gcell, at (1353.6, 576.0) um, stood at 104% of what detailed routing can fill, and 0.0% of the die was above 100%.

.. image:: mda_top_placement_52_w3046.png

.. image:: mda_top_congestion_52_w3046.png


Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - W 3,093.12
     - W 2,848.32
     - W 2,918.40
     - W 2,918.40, port area
   * - strip beside the notch, east channel (um)
     - 150.51, 429.03
     - 51.63, 254.79
     - 86.67, 324.87
     - 86.67, 324.87
   * - free area (um2)
     - 1,076,568
     - 773,778
     - 888,216
     - 888,216
   * - placed cell area (um2)
     - 389,016
     - 401,842
     - 396,367
     - 394,819
   * - utilization, placed
     - 36.1%
     - 51.9%
     - 44.6%
     - 44.5%
   * - setup WNS, slow, placed
     - +0.875 ns
     - -1.731 ns
     - -0.575 ns
     - +0.239 ns
   * - worst hold, fast, placed
     - -0.236 ns
     - -0.162 ns
     - -0.173 ns
     - -0.185 ns
   * - global route overflow
     - 0
     - 20,183
     - 7,969
     - 4,863

Overflow by region, in tracks:

.. list-table::
   :header-rows: 1

   * - Region
     - W 2,848.32
     - W 2,918.40
     - W 2,918.40, port area
   * - west channel
     - 8,418
     - 1,779
     - 1,303
   * - under the column
     - 1,392
     - 2,660
     - 1,933
   * - over and beside the banks
     - 4,084
     - 1,590
     - 412
   * - pin channels, banks 3-4, 2-5, 6-1, 7-0
     - 667, 1,671, 22, 0
     - 780, 0, 0, 0
     - 406, 0, 0, 0
   * - east channel, fit region
     - 638
     - 792
     - 566
   * - east channel, between the regions
     - 7
     - 0
     - 0
   * - east channel, look region (detector area)
     - 345
     - 1
     - 0
   * - strip beside the notch
     - 795
     - 8
     - 0
   * - south strip
     - 0
     - 2
     - 0
   * - stream channel
     - 0
     - 0
     - 0
   * - elsewhere
     - 2,144
     - 357
     - 243

The regions are counted from the router's congestion report, by the centre
of each gcell. The look region and the strip are clean once the register
file has a place of its own, so moving the detector across the inner corner
works. The south half is the problem.

The last runs against attempt 3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3
     - Attempt 4
     - Attempt 5
     - Committed arrangement
   * - W (um)
     - 2,918.40
     - 2,924.16
     - 2,932.80
     - 3,046.08
   * - strip beside the notch, east channel (um)
     - 86.67, 324.87
     - 89.55, 330.63
     - 93.87, 339.27
     - 150.51, 452.55
   * - free area (um2)
     - 888,216
     - 897,622
     - 911,730
     - 1,096,712
   * - placed cell area (um2)
     - 394,819
     - 397,045
     - 397,929
     - 387,431
   * - utilization, placed
     - 44.5%
     - 44.2%
     - 43.6%
     - 35.3%
   * - setup WNS, TNS, slow, placed
     - +0.239, 0 ns
     - -1.553, -8.300 ns
     - +0.132, 0 ns
     - +0.688, 0 ns
   * - worst hold, fast, placed
     - -0.185 ns
     - -0.154 ns
     - -0.174 ns
     - -0.221 ns
   * - global route overflow
     - 4,863
     - 9,552
     - 589
     - 0

Overflow by region, counted as above, in tracks. Here the west channel is
the rows between partitions 0 and 1 and the column's halo (x = 604.52 to
665.52 um), the passage lies below the lowest bank (y < 43.02 um), a pin
channel runs between two facing banks' pin edges, and the rest of the column
with its 5 um halo counts as over and beside the banks. Attempt 3 is
recounted with these bounds, so its figures differ from the table above.

.. list-table::
   :header-rows: 1

   * - Region
     - Attempt 3
     - Attempt 4
     - Attempt 5
     - Committed arrangement
   * - west channel
     - 1,542
     - 2,179
     - 314
     - 0
   * - under the column
     - 2,079
     - 1,021
     - 0
     - 0
   * - over and beside the banks
     - 297
     - 2,329
     - 59
     - 0
   * - pin channels, banks 3-4, 2-5, 6-1, 7-0
     - 603, 1, 0, 0
     - 3,305, 3, 1, 0
     - 19, 0, 0, 0
     - 0, 0, 0, 0
   * - fit region
     - 291
     - 709
     - 197
     - no region
   * - port area (attempt 3), read band
     - 3
     - 2
     - 0
     - no region
   * - east channel outside the regions
     - 43
     - 0
     - 0
     - 0
   * - strip beside the notch, south strip, stream channel
     - 0
     - 3
     - 0
     - 0
   * - elsewhere
     - 4
     - 0
     - 0
     - 0

The 52% target is missed, and this arrangement cannot reach it. At 52% the
placed cells (397,929 um2) need a free area of 765,250 um2, so W = 2,843.1
um, and the east channel with the look region's part of the strip then
offers 271,200 um2 for 302,950 um2 of logic that must sit east of the column.
Even packed solid, that logic needs W = 2,869.4 um, which is 49.2%. The
rest of the free area lies where cells do not belong: the south strip and the
stream channel, the pin channels, the west channel and the strip beside the
notch above the look region.

Two outlines are now on record. The committed arrangement at the new
partition width routes clean with +0.688 ns at 35.3%. Attempt 5 gains 8.3
points of utilization and keeps +0.132 ns, but its global route still
overflows by 589 tracks, with a clear next step (a region for the pair
scheduler, and room in the fit region for its repair cells) at about 43%.

What failed or was not run
--------------------------

- No clock tree, hold repair, detailed routing or sign-off was run on the
  top. The global route is the router run on the placed database with the
  flow's layer adjustments (``flow/common/fastroute.tcl`` and
  ``flow/mda_top/pre_global_route.tcl``).
- The region for the pair scheduler was not run. Attempt 5 was the last of
  the attempts set for this outline.
- The growth of 3% from placement to routing is the partition's figure, and
  the 26,000 um2 of free cells east of the column is attempt 4's figure.
- ``make place-mda_top`` stops in synthesis ("no register matches
  \*peak_end_q\*"), because the partition's ``KEEP_REGISTERS`` reaches the
  top's make. These runs used ``make LEVEL=mda_top place``.
- The Makefile's placement sources do not list
  ``flow/mda_top/region_buffers.tcl``, so a change to that hook alone does
  not rerun placement.
- ``scripts/check_floorplan.py`` was not run on the new placements. It
  stopped on attempt 3 at its pin group check, and puts 20 um halos on the
  partitions' pin edges.
- The early sign-off, the scan shift and the four-state runs were not
  repeated on the new top.
