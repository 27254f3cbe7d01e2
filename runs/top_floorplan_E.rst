Floorplan E: one column of wide partitions
==========================================

Arrangement D of release 1.0 routed at 42.0%, because its band, west feed
channel and gap between the bank half columns held about 355,000 um2 of the
free area with few cells (``doc/spec.rst``, section Floorplan budget). E
gives the partition a new outline, 1,105.92 x 540.54 um with all 148 pins on
its east edge, and stands the four copies in one column against the west
edge, so that every pin group faces the logic strip. The top is
W 2,815.68 x H 2,226.42 um, 6,268,886 um2, against the goal of 6,300,000.

Every run below was made in one build folder with ``FLOORPLAN=E`` at commit
0860303 or just before it, on 4 to 8 threads. The partition and the top took
their netlists of ``release_1_0`` (synthesis does not depend on the
floorplan), and the top's first placement read the partition's placed
abstract with release 1.0's timing views. Utilization is the floorplan
check's (``scripts/check_floorplan.py``).

Partition
---------

The partition placed at 50.7% with +1.003 ns at the slow corner on ideal
clocks (release 1.0's placed partition: 50.6% and +1.021 ns). Routed, it
came to 52.2% of its 481,875 um2 and passed every check of the sign-off
command but the record, whose wire length was 2.8% under release 1.0's::

    PASS  slack        42 of 42 items passed, 67 s
    PASS  ir           2 of 2 items passed, 402 s
    PASS  drc          3 of 3 items passed, 606 s
    FAIL  record       14 of 15 items passed, 0 s
            fail wire_length_um: 5.4693e+05, recorded as 5.6275e+05 (within 1.13e+04)

Setup slack was +1.358 ns and hold slack +0.085 ns. The ECO stage on this
master added 3 cells, removed 1, moved none and rerouted 11 nets, as on
release 1.0's, and its sign-off also failed the record only.

Top: placement and global route
-------------------------------

The top placed at 50.5% with +0.802 ns (release 1.0: +0.589 ns) and routed
globally at 52.8% with +0.933 ns and hold +0.090 ns at the fast corner. The
router left 34 tracks over the adjusted capacity::

    Total          1181256        247065           20.92%             7 /  0 / 34
    Tightest area (1123.2, 720.0) (1152.0, 748.8) um: 107% of what detailed routing can fill

By region (``flow/mda_top/congestion_map.py``), 31 of them lay in the south
strip, at x 1,411 to 1,418 um and y 835 to 878 um: the 5 um halo west of the
bank block, in front of the north pin channel. The nets there were the read
data of banks 0, 1, 6 and 7 and the arbiters' addresses
(``u_bank0.rd_data[11]``, ``g_bank[1].u_arbiter.rd_addr[0]``) turning out of
the channel into the strip on Metal3, where the layer adjustment kept 30% of
the tracks back for pin access that the halo does not need.

.. image:: mda_top_placement_E.png

.. image:: mda_top_congestion_E.png

Fix and routed result
---------------------

The global router now keeps nothing back on Metal3 in the 20 um mouth in
front of each pin channel, as in the channels themselves
(``flow/mda_top/pre_global_route.tcl``). The overflow fell to 7 tracks, and
detailed routing ended with no violations::

    Total          1181180        248875           21.07%             2 /  2 /  7

The routed top came to 52.9% of 765,776 um2. Its sign-off passed 28 checks,
among them slack (+0.939 ns setup, +0.082 ns hold), IR drop (0.157%), the
clocks (port skew 0.458 ns against 0.5 ns), LVS and DRC. It failed three,
none of them on the layout: ``levels``, because the partition's own run had
failed its record, ``goals``, which asked for the die-area pending row to be
removed since the goal was met, and ``record``, on figures that the new
floorplan moves (die and core area, wire length, setup slack, and power,
which without the partition's passing run left out the partitions' 11.7 mW
each). Flat timing of both levels passed in both modes at both corners
(func: +0.939 ns setup, +0.271 ns hold at the slow corner, +0.090 ns hold at
the fast corner), so the partition's port budgets of release 1.0 were kept.

The review of the plan then found that the column, at a pitch of
550.54 um, left the partitions' Metal3 pins 0.04 to 0.28 um off the top's
tracks (``doc/design_review.rst``, G1). The router had reached them without
a violation, but the copies now stand on the track grid at a 550.62 um
pitch. That version, E as adopted at commit 3f9e488, was first built by the
release run (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - D (``release_1_0``)
     - E, global route
     - E, routed
   * - outline, um
     - 2,942.88 x 2,226.42
     - 2,815.68 x 2,226.42
     - 2,815.68 x 2,226.42
   * - die area, um2
     - 6,552,087
     - 6,268,886
     - 6,268,886
   * - utilization
     - 42.0%
     - 52.8%
     - 52.9%
   * - tracks over capacity
     - 3 (D4)
     - 34
     - 7, then 0 violations
   * - setup, slow corner
     - +1.117 ns
     - +0.933 ns
     - +0.939 ns
   * - hold, fast corner
     - +0.103 ns
     - +0.090 ns
     - +0.082 ns

Not run here: the top's sign-off with the partition's run passing, the ECO
top's sign-off, the scan and four-state runs and the hand-off. The release
run covers them.
