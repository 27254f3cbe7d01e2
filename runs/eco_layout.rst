Invalid-mark ECO on the routed partition
========================================

Bit 31 of the peak word now loads ``peak_end_q | ~curv_sign_q`` under the
existing ``pk_load`` enable, where the frozen partition loaded a constant 0.
From release 1.2 the change is a metal-only ECO. It is wired from spare cells
that the routed partition master already holds, and it changes Metal1 to
Metal4 and Via1 to Via3 alone. Cells, fill, Metal5, TopMetal1 and their vias
stay as the frozen master has them, and the top went through sign-off again
around four copies of the changed partition with its own netlist and DEF
kept byte for byte. The targets are ``make synth-eco``, ``route-eco``,
``views-eco``, ``signoff-eco`` and ``flat-timing-eco`` (tools/eco.mk, with
the layout scripts in ``flow/eco``).

Metal-only ECO (release 1.2)
----------------------------

Synthesis of the patched tree and ``flow/eco/cones.py`` find the cone as
before (section How the ECO was made, below): a three-input NAND, an
OR-AND-invert and an inverter in front of ``u_peak.pk_mark_q`` D, which
reuse the layout's own ``pk_load`` and inverted end flag.

``flow/eco/eco_spares.tcl`` then runs on the frozen routed database. It
ranks the spare clusters by their distance from the changed register and
takes the nearest one that holds a free spare of every cell in the cone (a
spare is free while its inputs are on tie nets and its output is open).
Each spare leaves its tie nets and takes its gate's connections, the
register's D pin moves onto the new net, and the gate that then drives
nothing keeps its place with its inputs on the nearest tie-low net with
room under the fanout limit of 8 and its output open. The script fails if
any cell was added, moved, resized or removed. Every net whose pins changed
loses its wires and is given Metal2 to Metal4 (``set_net_routing``), every
other signal net is marked dont_touch, and the incremental global route and
the detailed route follow, with antenna violations mended by metal bridges
alone. The fill is never removed. The stock finishing step then writes the
final database, DEF, netlist and SPEF and merges the GDS.

``flow/eco/rerouted.py`` compares the routed wiring of every net in the
frozen and the ECO DEF, lists the nets and layers that differ, and fails if
a held layer (``ECO_HELD_LAYERS``: Metal5, Via4, TopMetal1, TopVia1)
changed. The make rule runs it a second time with Metal3 added to the held
layers, and that run must fail.

What it changed in ``release_1_2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/mda_corr_eco/eco_report.txt`` of the release run, with the net
lists folded::

    spare cluster used: spare_00
    spares taken into use: 3
      spare_00_inv_a sg13g2_inv_1 for _22582_
      spare_00_o21ai sg13g2_o21ai_1 for _22581_
      spare_00_nand3 sg13g2_nand3_1 for _12807_
    cells tied off: 1
      _22527_ sg13g2_and2_1
    cells added, moved or removed: 0
    nets added: 3
    nets removed: 1
    nets whose pins changed, routed anew on Metal2-Metal4: 11
    nets whose wiring differs from the frozen DEF: 12 (3 new, 1 removed)
      _00603_ _11175_ _11295_ eco_mark_net_1 eco_mark_net_2 eco_mark_net_3
      net740 output_net2040 pk_data[31] spare_00_hi_1 spare_00_lo_1
      u_peak.curv_sign_q
    layers whose wiring changed: Metal2 (12 nets), Metal3 (10 nets),
      Metal4 (3 nets), Via1 (12 nets), Via2 (10 nets), Via3 (3 nets)
    held layers: Metal5 Via4 TopMetal1 TopVia1, unchanged

``spare_00`` stands beside the mark register, 12.5 um from it. The NAND
reads ``u_peak.curv_sign_q`` and the inverted end flag (``_11295_``), whose
registers stand about 310 um away (Manhattan), so those two nets carry most
of the new wire. The tied-off AND gate's inputs went to the cluster's tie
nets, which the three spares had left. No neighbour was moved in this run;
in an earlier trial one neighbour's Metal2 wire took a jog. The held-layer
check then ran once more with Metal3 added to the held layers, and failed
as it must. The frozen base was ``build/mda_corr/final.def`` of the same
run (SHA-256 9b43a491...71d35), with its GDS ce825711...a147eab.

The sign-off command's ``[frozen]`` table on the ECO partition passed
13 of 13 items: ports, pins, pin order, outline, placement, clock tree,
base layers (the same cells in the same places, fill included) and logic
outside ``u_peak.pk_mark_q`` with 0 changes each, and 0 changes on Metal5,
Via4, TopMetal1 and TopVia1. Its figures are 0 cells added, removed, moved
and resized and 12 nets rerouted, within the goals of 0 and 16. The
level's other checks passed as for the frozen partition, routing, antenna,
DRC and LVS included (``runs/release_1_2.rst``).

The all-layer ECO of releases 1.0 and 1.1
-----------------------------------------

The rest of this record describes the ECO as it was made before the base
layers held spares. It added three new cells and removed the gate that held
bit 31 low.

How the ECO was made
~~~~~~~~~~~~~~~~~~~~

We synthesize the patched tree (``build/eco/tree``) with the partition's own
recipe, the same script, settings and kept registers as the frozen netlist.
Synthesis does not give the same structure twice, so ``flow/eco/cones.py``
compares the two netlists by function. It simulates the next state of every
register, macro input and output port over 1,024 random vectors, with the
register outputs and input ports of both netlists driven alike. Exactly one
endpoint differs, ``u_peak.pk_mark_q`` D, and the script fails on any other.
It then takes that register's fan-in cone from the new netlist and stops at
every net whose function the frozen layout already has, so that the layout's
own ``pk_load`` (``net745``) and inverted ``peak_end_q`` (``_11295_``) are
reused. Three gates are left to copy.

``flow/eco/eco_route.tcl`` runs on the frozen database. It removes the fill,
opens an incremental global route, adds the three gates, moves the register's
D pin onto the new net and sweeps what then drives nothing (the AND gate that
held bit 31 low). The new gates start at the middle of the cells they connect
to and are legalized with every other cell locked, and the locked cells are
set back to placed afterwards. Each net whose pins changed has its wires
destroyed, the global route is closed, and the router, antenna repair, fill
and ``global_connect`` follow. The stock finishing step of the level then
writes the final database, DEF, netlist and SPEF, and merges the GDS, just as
for the frozen partition. The views are written by the same rules, one corner
to a session.

What it changed
~~~~~~~~~~~~~~~

From ``build/mda_corr_eco/eco_report.txt``, with the net lists folded::

    cells added: 3
      eco_mark_1 sg13g2_inv_1
      eco_mark_2 sg13g2_o21ai_1
      eco_mark_3 sg13g2_nand3_1
    cells removed: 1
      _22527_ sg13g2_and2_1
    cells moved (besides the new ones): 0
    nets whose pins changed, their wires destroyed: 9
    nets whose wiring differs from the frozen DEF: 11 (3 new, 1 removed)
      _11175_ _11295_ eco_mark_net_1 eco_mark_net_2 eco_mark_net_3 net1487
      net745 net747 output_net2066 pk_data[31] u_peak.curv_sign_q

The legalizer moved the new gates by 5.8 um in all, and the router cleared
its one short in the second iteration with no violation left. No antenna
violation came up, so no repair round was run. Fill changed in four rows
only. ``net1487`` is the one neighbour that the router rerouted to make way.

The new nets are long for three gates (50 to 230 um each, about 850 um of new
wire). The end flag and curvature sign registers stand about 360 um from the
mark register, which sits beside the peak port on the south-east corner, so
the cone has to cross that distance. At the changed register the slack is
+3.63 ns for setup at the slow corner and +0.10 ns for hold at the fast one
(our own session on the sign-off netlist and SPEF).

After the final netlist was written, ``cones.py`` compared it with the new
synthesis and found no endpoint different. The same check on the frozen
layout netlist against the new synthesis fails on ``u_peak.pk_mark_q``, as it
must.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/mda_corr_eco.toml`` holds the frozen database with a ``[frozen]``
table on ports, pins, pin order, outline, placement, clock tree and logic.
Two names are excepted: ``_22527_``, the removed gate, and
``u_peak.pk_mark_q``, whose logic is the change. Its goals bound
``cells_added`` at 4 and ``nets_rerouted`` at 14. The next state needs an
AND-OR of four signals once ``pk_load`` and the inverted end flag are reused,
which takes three of the kit's gates, and one more cell is left for a buffer.
The nets with changed pins are the new gates' outputs, the four signals they
read and the removed gate's output and two inputs, 11 at most, and three more
are left for neighbours that the router moves.

The first whole run failed on the record alone::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mda_corr_eco: run once with --record, and commit it
    SIGNOFF FAIL mda_corr_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

We rebuilt the ECO once more from its scripts before the second run. The DEF,
netlist and views came out byte for byte the same, and the GDS differed only
in its time stamps. The second whole run, with ``--record``, passed::

    PASS  frozen       8 of 8 items passed, 245 s
            note: placement: frozen.except allows 1 changes
            note: logic: frozen.except allows 1 changes
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mda_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff/mda_top_eco.toml`` reads the ECO partition through its new LEF,
Liberty views and GDS, and takes its sign-off report for the levels check.
The top's GDS was merged again with the ECO partition's GDS into
``build/mda_top_eco/final.gds``, and the flow's GDS check found every
partition's own layout in place. The top's netlist and DEF are copies of the
frozen ones, and ``make gds-top-eco`` fails unless they are equal byte for
byte.

The first whole run stopped on its ``[frozen]`` table against
``build/mda_top/final.def``::

    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself

The top's DEF is the frozen one, so there is nothing for the table to
compare, and we took it out (a start from the frozen ``.odb`` cannot be read
by the checker). The second whole run, with ``--record``, failed on one goal
only::

    N/A   frozen       the configuration freezes nothing
    PASS  ir           2 of 2 items passed, 836 s
    PASS  lvs          11 of 11 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1136 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.7243e+06 (at most 6.28e+06)
    SIGNOFF FAIL mda_top_eco (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The die area is the frozen top's outline (W 3,046.08 um by H 2,207.52 um),
which the ECO does not touch. It is the miss that ``signoff/pending`` lists
as ``mda_top:goals:die_area_um2``, and that row does not cover a
configuration named ``mda_top_eco``. Every other check passed, levels
included (``build/signoff/mda_corr_eco/report.json says PASS``).

Flat timing
~~~~~~~~~~~

``make flat-timing-eco`` links the top's netlist from its ECO sign-off run
with the ECO partition's under all four instances, and reads each level's
sign-off SPEF, the partition's once for each instance::

    flat func slow: setup WNS 0.981 ns, TNS 0.000 ns, hold WNS 0.179 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat func fast: setup WNS 3.034 ns, TNS 0.000 ns, hold WNS 0.015 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat shift slow: setup WNS 6.937 ns, TNS 0.000 ns, hold WNS 0.179 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat shift fast: setup WNS 7.921 ns, TNS 0.000 ns, hold WNS 0.015 ns, TNS 0.000 ns, 0 unconstrained endpoints

All four pass with no failing endpoint in the top or any partition.

Before and after
~~~~~~~~~~~~~~~~

The frozen figures are those of ``release_1.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr`` frozen
     - ``mda_corr`` ECO
     - ``mda_top`` frozen
     - ``mda_top`` ECO
   * - setup WNS, func, slow (ns)
     - +1.298
     - +1.298
     - +0.979
     - +0.979
   * - setup WNS, func, fast (ns)
     - +2.889
     - +2.889
     - +3.043
     - +3.043
   * - hold WNS, func, slow (ns)
     - +0.260
     - +0.260
     - +0.179
     - +0.179
   * - hold WNS, func, fast (ns)
     - +0.082
     - +0.082
     - +0.015
     - +0.015
   * - flat timing, func slow / fast setup (ns)
     - \+0.981 / +3.034
     - \+0.981 / +3.034
     -
     -
   * - flat timing, func slow / fast hold (ns)
     - \+0.179 / +0.015
     - \+0.179 / +0.015
     -
     -
   * - static IR drop, VDD (share)
     - 0.061% (1%)
     - 0.061% (1%)
     - 0.191% (2%)
     - 0.191% (2%)
   * - cells placed
     - 15,102
     - 15,104
     - 23,638
     - 23,638
   * - cell area (um2)
     - 251,606
     - 251,621
     - 408,385
     - 408,385
   * - wire length (um)
     - 562,655
     - 563,480
     -
     -
   * - cells added, removed, moved
     -
     - 3, 1, 0
     -
     - 0, 0, 0
   * - nets rerouted
     -
     - 11
     -
     - 0

The worst paths of both levels are the frozen ones, so no slack moved. Power
at the workload went from 11.6985 to 11.6989 mW in the partition and stayed
at 76.2 mW at the top.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The frozen database has no spare gates beside ``peak_finder``, though the
  specification says it does. The ECO used new cells instead.
- The top is not signed off: ``mda_top_eco`` fails its die area goal with
  the frozen outline, and no pending row covers that name. (Later, at
  a3a8132, ``signoff/pending`` gained the row
  ``mda_top_eco:goals:die_area_um2``; see the end of this record.)
- The top has no ``[frozen]`` table, as explained above. Byte equality of its
  netlist and DEF with the frozen ones stands in for it. The first whole run
  of the top was stopped after the error. (Later, at a3a8132, the table came
  back with the frozen top's routed layout ahead of its fill cells as its
  start; see the end of this record.)
- The SPEF of the ECO (``build/mda_corr_eco/final.spef``) comes from the
  kit's one nominal extraction rule file, as the frozen partition's does. The
  per-corner SPEFs that flat timing reads are those of the sign-off run.
- ``cones.py`` compares functions over random vectors, not by proof. The
  proofs are sign-off's ``equiv`` and ``rtl`` checks, which passed.
- The kit's DRC density rules were not checked, as at the frozen sign-off.

In release 1.0
~~~~~~~~~~~~~~

Since these runs, ``signoff/mda_top_eco.toml`` has a ``[frozen]`` table again.
Its start is ``build/mda_top_eco/frozen_start.def``, written from the frozen
top's routed database ahead of its fill cells (``5_2_route.odb``), since
sign-off refuses a start that is the final layout itself. The table keeps
ports, netlist, clock tree, logic, placement, pins, pin order and outline;
the fill cells are the only cells added after that start. The die-area miss
of the ECO top stands in ``signoff/pending`` under its own name.

``release_1_0`` (``runs/release_1_0.rst``, commit 060545b) ran the ECO on the
release's frozen partition, which has the SRAM hold margin and so differs
from the one above. It added 3 cells, removed 1, moved none and rerouted 11
nets (3 new, 1 removed), and its verdicts were::

    SIGNOFF PASS mda_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN mda_top_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

with ``PASS frozen 8 of 8`` at the top. Flat timing with the ECO partitions
was clean in both modes at both corners, with the same worst slacks as
before the ECO (setup +1.115 ns and hold +0.060 ns in the functional mode).

In release 1.1
~~~~~~~~~~~~~~

``release_1_1`` (``runs/release_1_1.rst``, commit 3f9e488) ran the same ECO
stage on the master of floorplan E, 1,105.92 x 540.54 um with every pin on
its east edge. Nothing in the stage depends on the outline: it finds the
cone by name and places the new cells beside ``peak_finder``. It added 3
cells, removed 1, moved none and rerouted 11 nets (3 new, 1 removed),
within the ECO's own targets of 4 cells and 14 nets, and its verdicts
were::

    SIGNOFF PASS mda_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record

The partition's ``[frozen]`` table found 0 changes of ports, pins, pin order,
outline, placement, clock tree and logic outside the listed cone, and the
top's found 0 changes in all eight items. Flat timing with the ECO
partitions was clean in both modes at both corners, with the same worst
slacks as before the ECO (setup +0.966 ns and hold +0.092 ns in the
functional mode), and the scan shift and four-state runs passed on the ECO
netlists within ``make signoff``.
