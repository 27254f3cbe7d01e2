Top floorplan redesign
======================

The region study of ``runs/top_floorplan_52.rst`` kept the bank column and
fenced the top's logic into placement regions. Its best run placed at 43.6%
and left 589 tracks of overflow. Its own arithmetic showed that the column
arrangement cannot reach 52%, because about 440,000 um2 of the free area lie
in channels that carry wires and hold few cells. We weighed four other
arrangements in ``doc/spec.rst`` (section Floorplan budget), and placed and
globally routed the two whose budgets came closest. The second, with the
banks under the notch, was adopted, routed and signed off. A review of its
first routed version found that the channel between its partition columns
broke the 30 um rule for channels between partitions, and the version D4
adopted in the end mirrors the west column instead.

Every run below took the top's netlist of ``release_1`` and the partition's
views of that build, and ran the flow to global routing on 4 threads. D4 is
the floorplan committed with this record (``flow/mda_top/macros.tcl``,
``pins.tcl`` and ``pre_global_route.tcl``). The other runs differ from it as
listed. Utilization is ``scripts/utilization.py`` on the placed and the
globally routed DEF, and overflow is the router's count of tracks over the
adjusted capacity.

A: the column kept, channels holding logic
------------------------------------------

The column arrangement of ``release_1`` with three changes: the west channel
widened from 73 to 119 um for the pair scheduler and the port registers of
partitions 0 and 1, the stream channel widened from 45 to 93 um for those of
partitions 2 and 3, and the blockages that kept the south strip, the stream
channel and the pin channels' mouths clear taken out. W = 2,975.04 um follows
from the east logic at 0.72.

It placed at 39.7% with +0.870 ns and routed globally at 42.0% with +0.931 ns,
and left 1,956 tracks of overflow::

    Total          1412378        276993           19.61%             9 /  5 / 1956
    Tightest area (1785.6, 57.6) (1814.4, 86.4) um: 137% of what detailed routing can fill

1,131 tracks lie in the south strip under partition 2. With the strip open,
the placer put the port registers of partitions 2 and 3 into it, right where
the 136 wires of partition 3's feed run. A can only close at about 42%
(``doc/spec.rst``), so it was not taken further.

.. image:: mda_top_placement_A.png

.. image:: mda_top_congestion_A.png

D: banks under the notch
------------------------

The four partitions stand two by two against the west edge, the north row
unmirrored and the south row mirrored about the horizontal axis, so that
every pin group faces the band between the rows. The eight banks form a
block of two half columns under the notch, with both pin channels opening
west into one logic strip between the partitions and the banks. H is set by
the two partition rows and the band, and W by the partitions, the strip and
the bank block.

The first run (W 2,886.72, H 2,226.42 um, a 40 um gap between the partition
columns and 10 um between the bank half columns) placed at 44.5% with
+0.400 ns and routed globally at 46.1% with +0.879 ns, with 709 tracks of
overflow. Most of it lay where the bank block meets the strip: 363 tracks
over the top of the north pair and 132 in the 10 um between the half
columns. The nets there were the banks' read data and addresses
(``u_bank6.rd_data``, ``g_bank[1].u_arbiter.rd_addr``) and the write bus
(``u_detector.det_bin``, ``u_bank_writer.wr_addr``). Each pin channel serves
four banks from its west end only, about 230 wires at its mouth, so the
router had spilled over the banks on Metal5 and down between the half
columns. A further 57 tracks lay in the gap between the partition columns,
where the east-edge pins of partitions 0 and 3 drop into the band.

D2 widened the gap between the half columns to 30 um for the write bus, kept
global placement off the pin channels' mouths with soft blockages, and let
Metal3 keep nothing back in the pin channels, which hold only the read
registers, hold cells and ties. W became 2,906.88 um. It placed at 42.8% and
routed globally at 45.3% with +0.708 ns. The overflow over the top of the
bank block fell from 363 to 104 tracks, but 881 tracks remained over the
adjusted capacity, now 460 in the gap between the half columns and 201 in the
gap between the partition columns::

    Total          1356279        269937           19.90%             5 /  8 / 881
    601 gcell edges exceed the adjusted capacity by 881 tracks; all have free tracks.

D3 sized both gaps from their wire counts by the channel rule, 56 um for the
84 pins of each west partition and 50 um for the write bus, with W = 2,942.88
um. It placed at 40.1% with +0.508 ns and routed globally at 42.4% with
+1.054 ns and 189 tracks over the adjusted capacity, all on edges with free
tracks::

    Total          1361992        265279           19.48%             5 /  5 / 189
    150 gcell edges exceed the adjusted capacity by 185 tracks; all have free tracks.

Detailed routing finished with no violation and no antenna fault. At the
routed stage the flow's own timing gave +1.052 ns of setup at the slow corner
and +0.077 ns of hold at the fast one.

D3's gap between the partition columns is a 56 um channel between
partitions, against the 30 um that the requirements allow. It carries the 84
east-edge pins of each west partition, and it needs 45.9 um by the channel
rule, so no width under 30 um serves those pins there. D4 mirrors the west
column about the vertical axis (partition 0 in MY, partition 3 turned by 180
degrees), so that those pins face the die's west edge. Their wires drop into
the band through a 46 um west feed channel between the partitions and the
core's edge, and the columns stand 10 um apart, their two halos. W, H, the
band and the strip are those of D3. D4 placed at 40.2% with +0.866 ns and
routed globally at 42.1% with +1.091 ns and 3 tracks over the adjusted
capacity, all on edges with free tracks::

    Total          1361824        278518           20.45%             0 /  3 /  3
    3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

The overflow over the top of the bank block (86 tracks in D3) and in the gap
(66) went with it: the west partitions' streams now enter the band from its
west end, and the band's mean demand rose from 46% to 72%. Detailed routing
finished with no violation, at +1.129 ns of setup at the slow corner. D4 is
the adopted floorplan.

.. image:: mda_top_placement_D4.png

.. image:: mda_top_congestion_D4.png

The congestion pictures use the colours of ``runs/top_placed.rst``. Those of
D, D2 and D3 are ``mda_top_congestion_D.png``, ``mda_top_congestion_D2.png``
and ``mda_top_congestion_D3.png``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - D
     - D2
     - D3
     - D4 (adopted)
   * - W x H (um)
     - 2,975.04 x 2,207.52
     - 2,886.72 x 2,226.42
     - 2,906.88 x 2,226.42
     - 2,942.88 x 2,226.42
     - 2,942.88 x 2,226.42
   * - die area (um2)
     - 6,567,460
     - 6,427,051
     - 6,471,936
     - 6,552,087
     - 6,552,087
   * - utilization, placed
     - 39.7%
     - 44.5%
     - 42.8%
     - 40.1%
     - 40.2%
   * - utilization, global route
     - 42.0%
     - 46.1%
     - 45.3%
     - 42.4%
     - 42.1%
   * - setup WNS, slow, placed
     - +0.870 ns
     - +0.400 ns
     - +0.628 ns
     - +0.508 ns
     - +0.866 ns
   * - setup WNS, slow, global route
     - +0.931 ns
     - +0.879 ns
     - +0.708 ns
     - +1.054 ns
     - +1.091 ns
   * - worst hold, fast, placed
     - -0.199 ns
     - -0.214 ns
     - -0.195 ns
     - -0.202 ns
     - -0.206 ns
   * - global route overflow (tracks)
     - 1,956
     - 709
     - 881
     - 189
     - 3

Overflow of D by region, from ``flow/mda_top/congestion_map.py`` (the
router's overflowing gcells counted by their centres):

.. list-table::
   :header-rows: 1

   * - Region
     - D
     - D2
     - D3
     - D4
   * - band
     - 1
     - 16
     - 0
     - 1
   * - gap between the partition columns (D4: west feed channel)
     - 57
     - 201
     - 66
     - 0
   * - logic strip, north and south
     - 0, 47
     - 0, 31
     - 0, 13
     - 0, 2
   * - pin channels, south and north
     - 0, 0
     - 8, 2
     - 0, 0
     - 0, 0
   * - gap between the bank half columns
     - 132
     - 460
     - 0
     - 0
   * - over and above the bank block
     - 363
     - 104
     - 86
     - 0

Cells by region in D3's global route (cell area over row area): the south
strip 0.66, the north strip 0.42, the band 0.42, the pin channels and the
rows beside the banks 0.22, the gap between the partition columns 0.11 and
the gap between the half columns 0.09.

52% is missed with every arrangement. D4 is 9.9 points below it and 4.9
points above ``release_1``, and its die is 6,552,087 um2 against the goal of
6,280,000. The figures of the release build are in ``runs/release_1_0.rst``.

Sign-off of D3
--------------

The routed D3 went through the sign-off command with every check that does
not rest on the bench (layout, timing, structure, crossings, levels, goals,
DRC and LVS), from a configuration that pointed at its scratch build. The
first run failed three checks:

- ``ir``: the supply points of ``signoff/mda_top.toml`` were those of the old
  outline and lay on no strap. They are now written from the routed DEF by
  ``scripts/power_sources.py`` into ``signoff/mda_top.power.toml``.
- ``slack``: removal in shift from ``rst_n`` into the core reset
  synchronizer, -0.115 ns at the slow corner::

      fail removal/shift/slow_1p08V_125C: -0.11496 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_PN0_/RESET_B

  In shift the synchronizers are bypassed, and the functional SDC holds this
  path false for hold, so the repair never saw it. A step after the repair
  (``flow/common/reset_removal.tcl``) now adds delay cells until each of the
  synchronizers' reset pins has 0.1 ns to spare, two cells here.
- ``goals``: the die area, as expected (``signoff/pending``).

The second run passed everything but the die area::

    PASS  slack        48 of 48 items passed, 386 s
    PASS  ir           2 of 2 items passed, 434 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  lvs          11 of 11 items passed, 1461 s
    figures: ... setup_slack_ns=1.0597 hold_slack_ns=0.073859 ...

Flat timing of D3 with the partitions of ``release_1`` (``make flat-timing``
on that sign-off's netlist and parasitics) is clean in both modes at both
corners, with func setup +1.057 ns at the slow corner and hold +0.070 ns at
the fast one.

D4 went through the same checks without DRC and LVS, with the reset removal
step and the supply points in place: every check passed but the die area::

    PASS  slack        48 of 48 items passed, 311 s
    PASS  ir           2 of 2 items passed, 352 s
    FAIL  goals        0 of 2 items passed, 0 s
            fail die_area_um2: 6.5521e+06 (at most 6.28e+06)

What failed or was not run
--------------------------

- B and C were weighed in the budget and not placed.
- The top's netlist in these runs is that of ``release_1``. The repair step
  of the clock tree stage already used the common repair hook with its SRAM
  hold margin.
- A, D and D2 were taken only to global routing.
- The function checks (bench, coverage, mutants, gate-level simulation,
  equivalence and the RTL check) were not run on the scratch builds of D3
  and D4, nor DRC and LVS on D4; all of them run in the release build
  (``runs/release_1_0.rst``).
