Integration notes
=================

Teesta-MDA is delivered as one hardened block, ``mda_top``, which holds four
copies of the hardened correlator partition ``mda_corr`` (``u_corr0`` to
``u_corr3``) and eight look banks. The chip sees only ``mda_top``. The
partition's views and budgets are delivered too, because the chip's flat
timing reads them and because the ECO changes the partition alone. Ports and
registers are specified in ``interface.rst``. This page covers what chip
integration needs beyond it.

Every figure below names its run, so that a later run can replace it.
``release_1_1`` is the release run, one ``make signoff`` from an empty build
folder at the release commit (``runs/release_1_1.rst``). Its figures are read
from its final DEFs, from the pin order files written from them, and from its
sign-off outputs and clock report.

Hand-off files
--------------

``make handoff`` gathers both levels of the frozen design, of the
partition's ECO and of the top's change around it into
``build/handoff/VARIANT/LEVEL/`` (``frozen``, ``eco`` or ``eco2``,
``mda_corr`` or ``mda_top``), and the 133 MHz grade's two levels into
``build/handoff/grade133/mda_corr_133/`` and ``mda_top_133/``. The ``eco2``
variant's partition is the ECO partition. It copies or writes every item afresh on each run and fails
for each one whose source is missing, so a folder is complete only when the
target passes. ``runs/handoff.rst`` records its runs.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Source
   * - ``LEVEL.odb``, ``LEVEL.def``, ``LEVEL.gds``
     - routed database, its DEF and the GDS (the top's with the partitions
       merged)
     - the level's build folder
   * - ``LEVEL.v``
     - routed netlist
     - the level's build folder
   * - ``LEVEL.lef``
     - abstract: pins, outline and blockages
     - written from the database
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - timing model, one corner to a session
     - written from the database and ``constraints/LEVEL.views.sdc``
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the level's own nets
     - sign-off's files, see below
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, as signed off
     - ``constraints/``
   * - ``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``
     - worst paths of each mode and corner
     - sign-off
   * - ``ir/VDD.log``, ``ir/VSS.log``, ``ir/*.voltage.csv``
     - static IR drop report and the voltage at every instance
     - sign-off
   * - ``pin_order.csv``, ``pin_order.txt``
     - edge, layer, order and position of every pin, and the outline
     - ``scripts/pin_order.py`` on the DEF
   * - ``port_budgets.csv`` (partition only)
     - input and output delay of every port in each mode
     - ``scripts/port_budgets.py`` on the partition's sign-off configuration
   * - ``views.txt``
     - the LEF and Liberty views checked against the DEF
     - ``scripts/check_views.py``

Sign-off extracts each level once, with the PDK's OpenRCX rules, and writes
one SPEF per corner with the capacitance unit scaled to 1.12 (slow), 1.0
(typical) and 0.88 (fast). Resistance is not scaled. The top's SPEF holds the
top's nets only. For flat timing, each partition copy's SPEF is read with
``-path u_corrN``, as ``scripts/flat_timing.tcl`` does.

The SDC files set every port delay against the mean clock arrival at the
level's registers, which they take from the sign-off command's SDC procedure
(``at_mean_arrival``), so they are read where that command is installed.

Outline
-------

The block is an L, a rectangle without its north-east quarter, where the
corner-turn buffer of the azimuth FFT engine sits. In ``release_1_1`` the
outline is W 2,815.68 x H 2,226.42 um, and the notch is x > 1,407.84 um and
y > 1,113.21 um. The outline may still change before tape-out, so take the
current one from ``pin_order.txt``, whose first lines give the DEF's corners
and the two rectangles of the L.

The LEF has ``SIZE`` of the bounding box. Its blockages cover the L on every
layer from GatPoly to TopMetal2 and leave the notch free, and its OVERLAP
layer carries the L, so a placer can abut the neighbour in the notch.

The partition is a 1,105.92 x 540.54 um rectangle. The four copies stand in
one column against the west edge, every one unmirrored, and the eight banks
form a block under the notch. In ``release_1_1`` the copies are placed as
follows (lower left corner in um):

.. list-table::
   :header-rows: 1

   * - Copy
     - Position
     - Orientation
   * - ``u_corr0``
     - 16.52, 1,669.50
     - N
   * - ``u_corr1``
     - 16.52, 1,118.88
     - N
   * - ``u_corr2``
     - 16.52, 568.26
     - N
   * - ``u_corr3``
     - 16.52, 17.64
     - N

Pins
----

``pin_order.csv`` lists every pin once, with its edge (named by the side it
faces and its coordinate, such as ``east x=1407.84``), its layer, its order
along the edge from the west or south end, and its position. Supply pins are
listed as straps. Bus bits run in ascending order along the edge, except
the test ports, which run from east to west: ``scan_mode``, ``scan_en``,
``scan_in[0]`` to ``scan_in[24]``, then ``scan_out[0]`` to ``scan_out[24]``.
The top's pins in ``release_1_1``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Span (um)
   * - notch, facing east (x = 1,407.84)
     - Metal3
     - ``clk``, ``rst_n``, ``lk_valid``, ``lk_ready``, ``lk_side[7:0]``,
       ``lk_data[31:0]``
     - y 1,133.37 to 1,205.61
   * - south (y = 0), under partition 3
     - Metal2
     - ``scan_out[24:0]``, ``scan_in[24:0]``, ``scan_en``, ``scan_mode``
     - x 984.48 to 1,082.40
   * - south (y = 0), under the logic strip
     - Metal2
     - ``res_valid``, ``res_ready``, ``res_data[31:0]``, ``rp_clk``,
       ``rp_rst_n``, ``rp_req``, ``rp_we``, ``rp_ack``, ``rp_addr[15:0]``,
       ``rp_wdata[31:0]``, ``rp_rdata[31:0]``
     - x 1,157.28 to 1,383.84

The pins on the notch stand 0.21 um inside the edge, one spacing, because
pins on the edge itself left the router with violations there
(``runs/top_routed.rst``). No pin lies on the west, north or outer east
edge.

The partition's pins form one group on its east edge, centred on it, so
every copy's group faces the logic strip. The copies stand on the top's
Metal3 track grid, so each partition pin lies on a track of the top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Span (um)
   * - east (x = 1,105.92)
     - Metal3
     - ``rd_a_data``, ``rd_a_valid``, ``rd_a_req``, ``rd_a_addr``
     - y 138.60 to 207.48
   * - east
     - Metal3
     - the same for ``rd_b``
     - y 217.56 to 286.44
   * - east
     - Metal3
     - ``pk_valid``, ``pk_ready``, ``pk_data[31:0]``, ``pt_done``,
       ``pt_start``, ``pt_cfg[15:0]``, ``rst_n``, ``clk``, ``scan_mode``,
       ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - y 296.52 to 402.36

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function
     - Shift
     - Latency at the registers (``release_1_1``, slow / fast)
   * - ``clk``
     - the chip's core clock, on the notch edge
     - 8.503 ns (117.6 MHz)
     - 40 ns
     - 2.503 / 0.986 ns mean, skew 0.630 / 0.185 ns
   * - ``rp_clk``
     - the register port master, on the south edge
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - 0.384 / 0.174 ns mean, 117 registers

``clk`` drives every core register, the eight banks and the four
partitions, whose own trees add about 1.2 ns at the slow corner
(``runs/clocks.rst``). There are no generated clocks. The Liberty views give
each clock pin's insertion delay (``max_clock_tree_path`` and
``min_clock_tree_path``), and their clock-to-output arcs count from the
clock pin, tree included.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain, so they need no timing relation
to a clock. The SDC still bounds the raw reset wires at 8.5 ns, and the top's
views carry that bound as a setup arc on each reset. The
consumer of ``res`` must be reset with ``rst_n``. After a core reset the
first result word is a header, and the first patch that the source sends is
lost (``interface.rst``). Inside the block, the synchronized core reset
reaches the partitions' ``rst_n`` pins with no register on the way and is
timed there for recovery and removal.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port
registers, and applies to both directions of its interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget inside the block
   * - ``lk_``
     - ``clk``
     - 3.4 ns
   * - ``res_``
     - ``clk``
     - 4.25 ns
   * - ``rp_``
     - ``rp_clk``
     - 9 ns
   * - scan ports
     - the chain's clock
     - 25% of the period (chain 8 on ``rp_clk``, the others on ``clk``)

Every port is registered at the pin except ``res_ready``, which enables the
result output register directly, so that no word is sent twice. Ports are
timed with an ``sg13g2_buf_4`` driver and a 10 fF load. The views are
written without the driver, so the chip adds its own.

Partition budgets
-----------------

The partition's budgets started at 40% of the period and were revised once
from flat timing of both routed levels (``runs/flat_timing.rst``).
``port_budgets.csv`` is written from the partition's sign-off configuration,
so it always matches what sign-off holds the partition to. The functional
mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay outside the partition, min / max (ns)
   * - ``pt_start``, ``pt_cfg``
     - in
     - 0.0 / 2.0
   * - ``rd_a_valid``, ``rd_a_data``
     - in
     - 0.0 / 2.4
   * - ``rd_b_valid``, ``rd_b_data``
     - in
     - 0.0 / 2.2
   * - ``pk_ready``
     - in
     - 0.1 / 3.5
   * - ``rst_n``
     - in
     - 0.6 / 3.9
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - 0.0 / 4.5
   * - ``pt_done``
     - out
     - 0.05 / 1.7
   * - ``rd_a_req``, ``rd_a_addr``
     - out
     - 0.0 / 1.0
   * - ``rd_b_req``, ``rd_b_addr``
     - out
     - 0.0 / 1.1
   * - ``pk_valid``, ``pk_data``
     - out
     - 0.0 / 2.0
   * - ``scan_out``
     - out
     - 0.0 / 3.6

In shift every port has 10 ns (25% of 40 ns), except ``rst_n`` (13.8 ns),
the scan inputs (12.2 ns) and the scan outputs (11.4 ns), which cross the
die.

Scan
----

``scan_mode`` = 1 puts the block in test mode. The reset synchronizers are
then bypassed after their last flop and every clock gate is forced on. Shift
runs with ``scan_en`` = 1 at 40 ns on both clock ports. Every flop except the
SRAM contents is on one of 25 chains, whose ports are on the south edge
under partition 3 (lengths from the scan stitch of ``release_1_1``, the same
as in ``runs/scan_shift.rst``).

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Logic
     - Clock
     - Flops a chain
   * - 6:0
     - top
     - ``clk``
     - 452
   * - 7
     - top
     - ``clk``
     - 445
   * - 8
     - top, register port front end
     - ``rp_clk``
     - 117
   * - 12:9, 16:13, 20:17, 24:21
     - partitions 0, 1, 2 and 3
     - ``clk``
     - 501, 501, 501, 498

Power
-----

The supplies are ``VDD`` and ``VSS`` at 1.2 V nominal. The top's supply
pins are its TopMetal2 straps, 10 um wide, in ``VDD`` and ``VSS`` pairs at
a 60 um pitch, running east to west across the die. In ``release_1_1`` there
are 37 straps of each supply, centred at y = 18.21 + 60 k um for ``VSS`` and
y = 48.21 + 60 k um for ``VDD`` (k from 0 to 36). Every strap starts at the
west edge. Those of the north half end at the notch's east-facing edge, and
those of the south half at the outer east edge. The chip feeds them at both
ends. The straps that end at the notch stop 2 um inside its edge.
``signoff/mda_top.power.toml`` lists every feed point that sign-off uses,
written from the routed DEF by ``scripts/power_sources.py``. Under them the
top has TopMetal1 straps outside the partitions (2.2 um at 75.6 um), Metal5
straps over the banks, and Metal1 rails. Each partition's supply pins are its
own TopMetal1 straps, which the top joins from TopMetal2.

The static drop limit of 3% per rail is shared out as 2% for the top and 1%
for a partition, because the drops of the two levels add. Sign-off took the
top's strap ends as ideal sources, so whatever the chip grid drops before
them comes on top of these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - Share
     - ``VDD`` / ``VSS`` (``release_1_1``)
   * - ``mda_top``
     - TopMetal2 strap ends at the die edge
     - 2%
     - 0.189% / 0.124%
   * - ``mda_corr``
     - its TopMetal1 straps
     - 1%
     - 0.055% / 0.048%

Keep-outs
---------

The notch is free on every layer for the neighbour. The rest of the L is
blocked on every layer up to TopMetal2, so no chip wire may cross the block.
The chip's own TopMetal2 must meet the block's straps at the die edge to
feed them. Halos and channels inside the block are its own concern and are
listed in ``spec.rst``.

The ECO
-------

The invalid-mark ECO changes the partition master alone. Its outline, pins
and pin order are kept (the ``pin_order.csv`` of the ECO partition is
identical to the frozen one), and the top keeps its frozen netlist and DEF.
Only the top's GDS is merged again with the new partition. At the ports only
the meaning of bits changes. Bit 31 of ``pk_data`` now marks an invalid pair
where it was always 0. The fit leaves marked words out of each pair's mean,
so the coefficients on ``res`` can differ, and the header word can now carry
a set invalid-pair mask and void bit, which the frozen design never gave in
practice. ``interface.rst`` gives both words with examples.

From release 1.2 the ECO is metal-only. It is wired from spare cells that
the partition master already holds, ties off the gate it frees, and changes
only Metal1 to Metal4 and Via1 to Via3. Metal5, TopMetal1 and their vias, all
cells and the fill are those of the frozen master, so a die whose base layers
are already made takes the change on new lower-metal masks alone.

Later metal-only changes
------------------------

Both levels carry spare clusters in their base layers (``spec.rst``, section
Spare cells). A later change to either level is made the same way as the
invalid-mark ECO:

1. Write the RTL change as a patch in ``eco/`` and check it with
   ``make test-eco``.
2. ``make route-eco`` synthesizes the patched copy, finds the changed
   registers' cones against the frozen netlist
   (``build/mda_corr_eco/eco/cone.txt``), takes each cone gate from the
   nearest cluster that holds free spares of every cell in the cone, moves
   the changed registers' inputs, ties off the gates that then drive
   nothing, and routes only the touched nets on ``ECO_LAYERS``
   (``tools/eco.mk``). It fails if a cell was added, moved, resized or
   removed, or if a held layer (``ECO_HELD_LAYERS``) changed.
3. ``make views-eco``, ``gds-top-eco`` and ``signoff-eco`` rebuild the
   views, merge the top's GDS and sign off both levels, whose ``[frozen]``
   tables keep the base layers and the held layers.

The partition's stage takes each cone gate as the same cell from one
cluster, and handles changes in front of existing registers only.

The top takes a metal-only change by ``flow/eco/eco_metal.tcl``, which
release 1.3's throttle flag used (``tools/eco_top.mk``,
``spec.rst``, section Throttle flag at the top):

1. Write the change as a patch that applies after the earlier ones, list it
   in ``ECO2_PATCHES`` (``eco/eco.mk``) and check it with
   ``make test-eco2``.
2. ``make route-eco2`` first holds the rebuilt frozen partition, ECO
   partition and top to the digests in ``runs/release_1_2.rst`` and stops
   on any difference. It synthesizes the patched top, maps the cones of the
   changed and new registers onto the clusters' cells, and takes each
   element from the three clusters nearest its place. A new register takes
   a spare flop, whose reset moves to the nearest core reset net with room
   and which joins the nearest scan chain of its clock ahead of a chain
   flop; the new chain record is ``build/mda_top_eco2/chains.txt``. Long
   new nets get two spare inverters near their middle. Only touched nets
   are routed again, on Metal2 to Metal4. The stage fails if a cell is
   added, moved, resized or removed, if a net that it would route has
   wiring on a held layer, or if a held layer changed.
3. ``make signoff-eco2`` signs off ``mda_top_eco2``, and
   ``check-final-eco2``, ``scan-shift-eco2``, ``scan-free-spare-eco2``,
   ``xprop-eco2`` and ``flat-timing-eco2`` run the project's own checks on
   it.

After release 1.3 the flag register is ``spare_18_flop`` on chain 1, which
holds 453 flops. Header bit 14 is the only change at the ports
(``interface.rst``, section Throttle flag), and the top's pins, pin order
and outline are those of release 1.2, so the hand-off's ``eco2`` variant
differs from ``eco`` in the top's GDS, netlist, DEF, parasitics and timing
models.

The 133 MHz grade
-----------------

Release 1.4 adds a faster grade of the same block, ``mda_top_133`` with
four copies of ``mda_corr_133``, for 7.5 ns on ``clk``. It drops into the
same slot. Its top has the released top's outline, pins, pin order and
supply points, which ``make check-footprint-133`` holds against release
1.3's routed top, and its partition has the same outline. The chip takes
one grade or the other.

What differs between the grades:

.. list-table::
   :header-rows: 1

   * - Item
     - 117.6 MHz
     - 133 MHz grade
   * - ``clk`` period
     - 8.503 ns
     - 7.5 ns
   * - Bound on crossings and reset inputs
     - 8.5 ns
     - 7.5 ns, in both modes
   * - Scan ports in functional mode
     - a quarter of 8.503 ns
     - a quarter of 7.5 ns
   * - Function
     - release 1.3, both late changes as metal-only ECOs
     - release 1.3, both late changes in the RTL
   * - Hand-off folder
     - ``build/handoff/frozen``, ``eco``, ``eco2``
     - ``build/handoff/grade133``
   * - File names of the views
     - ``mda_top.lef``, ``mda_top_slow.lib`` and so on
     - ``mda_top_133.lef``, ``mda_top_133_slow.lib`` and so on
   * - Clock gates
     - one in each partition, on the lag lanes
     - 6 in each partition and 16 in the top's own logic (release 1.5)
   * - Power at the workload, typical corner
     - 74.5 mW, 11.6 mW a partition
     - 54.0 mW, 8.4 mW a partition (release 1.5)

The look input keeps 3.4 ns, the results 4.25 ns and the register port
9 ns each way, and ``rp_clk`` stays at 20 ns. The grade's layout, GDS and
views keep the cell names ``mda_top`` and ``mda_corr``, because the
benches, the patches and the chip's netlist name those modules. Two
libraries with the same cell name must not be read together, so a chip
flow reads the views of one grade only.

Release 1.5 gates the clocks of the grade's idle register groups
(``spec.rst``, section Power). Nothing changes at the ports, and every gate
is forced on while ``scan_mode`` is 1, as the lanes' gate always was, so
the test program is the same. The gates sit inside the levels, so the
views and the clock pins are those of any other build, and the top's tree
balances the gated branches like the rest. The figures above count each
partition at its own run's power on the same workload. The gates add a
level to the top's tree, so its clock latency at the slow corner rose from
2.11 to 2.55 ns and the top view's mean clock to output from 2.68 to
3.03 ns (1.94 and 1.30 ns at the typical and fast corners); every output
still meets its budget at the top's sign-off.

The SRAMs' clocks lead their registers by 0.8 ns in the grade, where the
117.6 MHz levels have 0.5 ns, and the top's tree also counts the lead from
each bank's earliest read register. The partition's budgets were revised
once from the grade's own flat timing, and the ports that meet a register
at the partition's pin then took half the period (``spec.rst``, section
The 133 MHz grade), so the grade's ``port_budgets.csv`` differs from the
117.6 MHz one. ``make check-budgets-133`` holds the arrivals of flat timing
to it.
