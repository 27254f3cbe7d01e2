Top clock tree, routing and GDS
===============================

These runs took ``mda_top`` from its placement through the clock tree,
timing repair, antenna diodes at the partitions' edges, global and detailed
routing, fill and the merged GDS (``make gds-mda_top``). From the tree to the
checked GDS the flow takes about two minutes on 8 threads, and a rerun from
the floorplan about four. The partitions are the routed ``mda_corr`` through
its views of 06:29, and its own GDS is merged in.

.. image:: mda_top_routed.png

Clock tree
----------

The tree for ``clk`` is built with clusters of at most 8 sinks, a buffer
distance of 160 um and a skew bound of 150 ps. The banks' port clocks are
taken off the net before the tree (``flow/mda_top/sram_clock_off.tcl``), so
the tree has 3,613 sinks: the top's registers and the four partitions' clock
pins. The partitions' views carry their insertion delay
(``max_clock_tree_path``), and the tree builder balances their pins against
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``rp_clk``
   * - buffers and inverters
     - 938
     - 25
   * - levels
     - 21 to 30
     - 6
   * - latency at the top's registers, slow corner, flow estimate
     - 2.67 ns mean
     - 0.48 ns
   * - clock slew at a register, typical (sign-off)
     - 54 ps at most
     -
   * - port registers from their mean arrival (sign-off)
     - 343 ps
     -

The 3 mm die makes the tree deep. The clock port sits at the inner corner of
the L, and the far corners of partitions 0 and 3 lie about 2,600 um of wire
from it.

Partitions
~~~~~~~~~~

Each partition's clock pin is reached 1.52 to 1.55 ns after the clock at the
slow corner. With the partition's own insertion delay of 1.17 ns its
registers see the clock at 2.69 to 2.72 ns, against a mean of 2.67 ns at the
top's 3,609 registers::

    clock tree: u_corr0/clk at 1.544 ns, mean of 3609 top registers 2.673 ns
    clock tree: u_corr3/clk at 1.518 ns, mean of 3609 top registers 2.673 ns

So the two levels' registers stand within 0.05 ns of each other, and the
port paths between them keep the budgets that the partition was closed
against.

Bank clocks
~~~~~~~~~~~

After the tree, ``flow/mda_top/post_cts.tcl`` finds for each bank port (A
writes, B reads) the registers that drive its address, data, mask and
enables, and hangs that port's clock pin on the tree net of the right sense,
with room for one more load, whose arrival is nearest 0.5 ns ahead of their
mean. A net high in the tree can lie far from the bank, so a pin that lands
more than 0.1 ns late is tried again on an earlier net, and one that lands
early gets ``sg13g2_buf_2`` cells in front of it. All sixteen port clocks
came out 0.43 to 0.56 ns ahead of their launching registers, five of them
with one or two buffers::

    clock tree: u_bank4.u_sram/A_CLK on clknet_24_7_0_clk with 2 buffers, at 2.231 ns, launch mean 2.735 ns, lead 0.503 ns
    clock tree: u_bank7.u_sram/B_CLK on clknet_27_10_0_clk with 0 buffers, at 2.360 ns, launch mean 2.918 ns, lead 0.559 ns

Without the second try, the first tree left seven ports at 0.28 to 0.39 ns.

Repair
~~~~~~

Timing is repaired in the same hook with the SDC read again against the
tree, and hold with a margin of 0.1 ns at both corners. The tree step added
228 repair buffers and 206 hold buffers, and global routing 79 and 117 more.
Of the 323 hold buffers, 169 stand in the pin channels and 149 east of the
column. The repair's buffering against crosstalk stayed on, since it
touched only five nets (``tools/top_routed_log.rst``).

Antenna diodes at the partitions' edges
---------------------------------------

The hook before global routing (``flow/mda_top/pre_global_route.tcl``)
puts an ``sg13g2_antennanp`` beside each partition input and beside each
gate that a partition output drives, 540 in all, then legalizes only the
diodes and locks them.

In the first run the diodes were legalized with the rest of the design, and
those of partition 3 moved up to 834 um, since its pins face the south strip
and the stream channel, which placement blockages keep clear. The hook now
lifts those two blockages while the diodes alone are legalized (the largest
move is then 25.7 um) and puts the blockages back in bands with a hole for
each diode, because ``check_placement`` fails a fixed cell under a blockage.

Global route
------------

Three runs decided the floorplan's last changes. Each is the gcell edges over
the router's adjusted capacity at the end of global routing, with free raw
tracks on all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Where
   * - first tree, diodes beside their pins
     - none
     - 4 on 3 edges
     - west channel at the mouth of pin channel 1, read queues of stream 3
   * - soft blockages
     - placement kept off each pin channel's mouth into the west channel
     - 1 on 1 edge
     - mouth of the south strip beside partition 2's pin group
   * - soft blockage at that corner too
     - placement kept off the corner where the feed turns into the strip
     - 5 on 5 edges
     - west channel beside partition 0's pin group, y 1,289 to 1,303 um
   * - west channel 73 um
     - one gcell wider, taken from the detector strip
     - 0
     -

The first overflow came from logic that the placer had packed where the pin
channels open into the west channel. The soft blockages (``setSoft``) over
each mouth and 20 um around it cured that. The one track left where
partition 3's feed turns from the east channel into the south strip led to
a soft blockage on that corner too, but the bank read buses of banks 0, 1,
6 and 7 then overflowed beside partition 0's pins, a sign that the west
channel itself was full. The wire count of
the floorplan record gave 66 um for 136 wires, with no allowance for the
tree, the hold cells or the diodes at partitions 0 and 1, so the channel
grew by one gcell to 73 um. The detector strip shrank from 150.5 to 143.5 um,
and the die is unchanged.

The final run, after the notch pins moved (below), ends with 2 tracks over on
2 gcell edges at that corner, at (1,793 to 1,807, 58 to 65) um, where the
pair scheduler's ``pt_cfg`` and ``pk_ready`` of partition 2 meet the feed.
Detailed routing closed them with no violation.

.. list-table:: Final global route by region (``make congestion-mda_top``)
   :header-rows: 1

   * - Region
     - Overflow (tracks)
     - Mean demand
   * - west channel
     - 0
     - 60%
   * - pin channels 1 to 4, from the south
     - 0, 0, 0, 0
     - 71%, 39%, 54%, 22%
   * - south strip
     - 0
     - 32%
   * - stream channel
     - 0
     - 8%
   * - east channel, at the mouth of the south strip
     - 2
     - 47%
   * - detector strip
     - 0
     - 32%

``runs/mda_top_routed_congestion.png`` shows the final demand of each gcell against
its tracks, in the colours of ``runs/top_placed.rst``. Resources used were
18.2% overall, and the tightest area read 109% of what detailed routing can
fill, at the east edge of the column beside the detector.

Detailed route
--------------

The first detailed route left 44 violations, one for every pin on the
notch's east-facing edge (the router's message is in
``tools/top_routed_log.rst``). The router treats the notch as an
obstruction, and the pins touched its edge.
They now end one Metal3 spacing (0.21 um) short of it, and the rerun from the
floorplan routed with no violation. Antenna repair took 5 diodes after
global routing, and after detailed routing 150 jumpers and 4 diodes on 145
nets, then one more jumper, each round followed by another detailed route.
``check_antennas`` then found none.

GDS
---

The flow streams the top with the bank SRAM's GDS and the partition's own
``build/mda_corr/final.gds``. ``flow/mda_top/check_gds.py`` then holds the
merged GDS to the DEF and to the partition's GDS: the ``mda_corr`` cell has
the same instances (160,477) and the same shapes on every layer as the
partition's own GDS, its four copies stand where the DEF places them, and
every pin shape of the top and of the partition lies on drawn metal of its
layer. In this kit pins are on datatype 2 over drawn metal on datatype 0, so
no pin needed a copy. A copy of the merged GDS with the partition's Metal4
cleared fails it::

    FAIL  mda_corr has 0 shapes on 50/0, its own GDS 6153

Sign-off of the routed top
--------------------------

The first ``--only timing`` run failed on two counts::

    FAIL  electrical   18 of 19 items passed, 68 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], scan_in[6], scan_in[7], scan_in[8]
    FAIL  slack        44 of 48 items passed, 69 s
            fail hold/func/fast_1p32V_m40C: -0.016509 ns (at least 0), scan_in[4] to u_shift_fit.g_port[3].u_pk_port.entry1[6]$_DFFE_PP0P_/SCD; 2 of 11829 endpoints miss, by 0.02801 ns in all
            fail hold/shift/slow_1p08V_125C: -1.5651 ns (at least 0), u_rp_frontend.xreq_level$_DFFE_PP0P_/Q to u_reg_file.u_level_sync.meta$_DFF_PP0_/D; 39 of 8218 endpoints miss, by 54.95 ns in all

The chains are stitched after the flow buffers its ports, so the top's
chain inputs led straight to their first flops, and two of them missed hold
from the port at the fast corner. The hook after the tree now puts a buffer
on every port whose net meets a cell that is not a buffer (the nine chain
inputs and ``scan_mode``). The shift SDC timed the register port's crossing
between ``rp_clk`` and ``clk`` as synchronous, and the two trees differ by
about 2 ns. It now bounds and releases that crossing as the functional SDC
does, with the reason written above. The second run passed.

.. list-table:: Sign-off slack of the routed top, ns
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.930
     - +2.665
     - +3.138
   * - hold, func
     - +0.231
     - +0.139
     - +0.080
   * - setup, shift
     - +7.275
     - +7.758
     - +8.024
   * - hold, shift
     - +0.109
     - +0.049
     - +0.017

The worst setup path is the read of bank 7 into ``u_bank7.rd_data[30]``, and
the worst hold in ``func`` is into the banks' inputs at both corners
(``u_bank0.u_sram`` +0.231 ns slow, ``u_bank7.u_sram`` +0.080 ns fast). The
layout group passed with no router marker, no antenna violation and a static
drop of 0.19% (2.23 mV) against 2%, fed at the 142 points where the
TopMetal2 straps meet the die's edges. Power at the workload is 76.1 mW, of
which the partitions' own runs give 47.2 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed
   * - setup WNS, slow (ns)
     - +0.875 (ideal clocks)
     - +0.930
   * - worst hold (ns)
     - -0.236 (ideal clocks)
     - +0.017 (shift, fast)
   * - cells, fill aside
     - 21,799
     - 23,492
   * - standard cell area (um2)
     - 389,016
     - 408,026
   * - utilization as the plan defines it
     - 36.1%
     - 37.9%, against 52%
   * - global route overflow
     - 0
     - 2 tracks on 2 gcell edges
   * - router violations
     -
     - 0
   * - antenna violations
     -
     - 0
   * - static IR drop (sign-off)
     -
     - 0.19%, against 2%

What failed or was not run
--------------------------

- The final global route is 2 tracks over its adjusted capacity at the
  mouth of the south strip. The run before the notch pins moved had none,
  and the pins moved by 0.21 um, so this is the placer's noise on a corner
  that sits at its capacity.
- The utilization target of 52% stays missed (37.9%), as the floorplan
  record explains. ``scripts/check_floorplan.py`` fails the top on it alone.
- The strict copy of the kit's antenna deck from the closing notes was not
  run on the merged GDS, so the diodes at the partitions' edges are checked
  only by their placement.
- Flat timing and the clock report across both levels were not rerun on the
  routed top.
- The partition's outline and views are those of 06:29. A new outline needs
  only a rerun from the floorplan, since every top script reads the
  partition's size and pins from its LEF.
