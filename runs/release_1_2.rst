Release 1.2
===========

Release 1.2 is release 1.1's design with spare cells in the base layers of
both levels, and with the invalid-mark change landed on the partition as a
metal-only ECO wired from those spares (``doc/spec.rst``, sections Spare
cells and Late change). The RTL, constraints, floorplans and port budgets are
release 1.1's. The clock trees are balanced with ``buf_4`` leaves at both
levels, and each bank clock hangs on the top's tree through a buffer of its
own, which took the top's port skew from 0.463 to 0.267 ns.

``release_1_2`` is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit e2d4573 with an empty build folder. It rebuilt both
levels of the frozen design to GDS and ran the sign-off command on each,
with the top's supply-point check between them, then flat timing, the clock
report, the scan shift and four-state simulations, the final floorplan
checks and the spare checks, then the metal-only ECO on the routed
partition, the sign-off of both ECO levels, the ECO partition's spare check,
flat timing with the ECO partitions, the scan shift and four-state
simulations on the ECO netlists, and the hand-off of both levels before and
after the ECO. It started at 00:07 and took 4,420 s (74 minutes). make
ended with status 0: every step passed. The clone was made as a new user
would make it, with nothing carried over from another build, so the verdicts and
figures below, which the README's table repeats, are what ``make signoff``
gives from a clean checkout. Commits after e2d4573 change documents,
records and the picture script of the spares only.

A first release run of 9fbf80a, the same design with release 1.1's tree
settings, passed every step but one: the top's final floorplan check found
54.1% utilization against 52 to 54%. Its tree builder had taken ``buf_2``
leaves of four sinks once the spares were in, 900 leaves at the top, and
1.7 ns of latency in the partition, which the top's tree then matched.
e2d4573 builds balanced trees with ``buf_4`` leaves of up to eight sinks
(``doc/design_review.rst``, S2), and this run is the release.

The ``--record`` flag wrote the figures of all four sign-off runs to
``runs/signoff.csv``, so the record check of this run is N/A by design.

Verdicts
--------

::

    SIGNOFF PASS mda_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mda_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` then ran on the same build folder, each level with
an output folder of its own (``build/release/LEVEL``). The first three ran
side by side with the rest of ``make signoff`` once their inputs were
complete, and the last after it:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Threads, time
   * - ``mda_corr``
     - ``SIGNOFF PASS mda_corr: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 4, 761 s
   * - ``mda_top``
     - ``SIGNOFF PASS mda_top: 31 passed; not applicable: frozen, rebuilt,
       faults``
     - 4, 1,664 s
   * - ``mda_corr_eco``
     - ``SIGNOFF PASS mda_corr_eco: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 3, 1,159 s
   * - ``mda_top_eco``
     - ``SIGNOFF PASS mda_top_eco: 32 passed; not applicable: rebuilt,
       faults``
     - 8, 1,118 s

Under ``--release`` the record check ran against the figures that the run
had just recorded, and passed at every level.

Figures
-------

From the four sign-off reports (``build/signoff/LEVEL/report.json``). Slack
is the worst over both modes, in ns. The top is timed through the
partition's Liberty views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr``
     - ``mda_corr_eco``
     - ``mda_top``
     - ``mda_top_eco``
   * - setup WNS, slow
     - +1.361
     - +1.361
     - +1.186
     - +1.186
   * - hold WNS, fast
     - +0.072
     - +0.072
     - +0.073
     - +0.073
   * - clock latency, skew, port skew, slow
     - 1.339, 0.075, 0.038
     - 1.339, 0.075, 0.038
     - 2.115, 0.371, 0.267
     - 2.115, 0.371, 0.267
   * - clock slew at registers, typical (ps)
     - 55
     - 55
     - 58
     - 58
   * - logic cells (synthesized netlist, no spares)
     - 12,756
     - 12,795
     - 15,869; 66,893 at all levels
     - 15,869; 67,049 at all levels
   * - placed cells, spares included
     - 15,417
     - 15,417
     - 23,440
     - 23,440
   * - cell area, die area (um2)
     - 254,424, 597,794
     - 254,424, 597,794
     - 409,017, 6,268,886
     - 409,017, 6,268,886
   * - wire length (mm)
     - 552.8
     - 553.5
     - 1,749.0
     - 1,749.0
   * - power at the workload (mW)
     - 11.6
     - 11.6
     - 74.5, each partition at 11.6
     - 74.5
   * - static IR drop (share)
     - 0.051% (1%)
     - 0.051% (1%)
     - 0.161% (2%)
     - 0.161% (2%)
   * - patch interval at five looks (cycles)
     - 5,121
     - 5,121
     - 5,121
     - 5,121

The ECO partition keeps every cell of the frozen one in its place: its
placed cells and cell area are the frozen figures, and only its wire length
grew, by 0.74 mm. The ECO's logic cell count comes from the patched RTL's
synthesis, as in earlier releases.

Spare cells
-----------

From ``make check-spares-LEVEL`` (``build/LEVEL/spares.txt``) and the
floorplan check of the routed levels. Shares are of the level's standard
cells, fill, tap and antenna cells left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr``
     - ``mda_top``
   * - clusters, spare cells (share)
     - 17, 221 (1.43% of 15,413)
     - 34, 442 (1.93% of 22,885)
   * - spare area (share of the cell area)
     - 2,899 um2 (1.14%)
     - 5,799 um2 (1.43%)
   * - farthest register from its cluster
     - 141.9 um (``u_read_a.entry_q[1][28]``)
     - 145.1 um (``u_shift_fit.g_port[0].u_pk_port.entry1[9]``)
   * - utilization with spares, without
     - 52.8%, 52.2% of 481,875 um2
     - 53.4%, 52.7% of 765,776 um2
   * - spare flops held off the chains
     - 17
     - 34
   * - cluster sites at global placement
     - cover reach 140 um, farthest 137.0 um
     - cover reach 142.5 um, farthest 142.5 um

Each check also ran with its reach set 0.1 um below the figure it measured,
and failed as it must. ``make check-spares-eco`` found the three spares of
``spare_00`` in use after the ECO, and its tie-high cell holding the tied-off
gate, and every other spare free.
``runs/mda_corr_spares.png`` and ``runs/mda_top_spares.png`` draw the
clusters with their 150 um reach over the registers.

The metal-only ECO
------------------

The ECO took ``spare_00_inv_a``, ``spare_00_o21ai`` and ``spare_00_nand3``
for the cone's inverter, OR-AND-invert and three-input NAND, and tied off
``_22527_``, the AND gate that held bit 31 low, on ``spare_00_hi_1``. It added,
removed, moved and resized no cell. 12 nets differ from the frozen DEF (3 new,
1 removed), all on Metal2 to Metal4 and Via1 to Via3, and Metal5, Via4,
TopMetal1 and TopVia1 are unchanged; the same check with Metal3 held failed
as it must (``runs/eco_layout.rst``). The sign-off command's ``[frozen]``
table passed 13 of 13 items, ``base_layers`` and the four held layers
included, with 0 cells added, removed, moved and resized and 12 nets
rerouted against goals of 0 and 16.

The frozen base of the ECO was this run's partition::

    9b43a49186c7f28ea4e4dced9e12c4974a844419afb56d96b1120402d3671d35  build/mda_corr/final.def
    ce825711778e37ea1766ed6bcbfeb8b04c22e8ddf571e109a7d37fc83a147eab  build/mda_corr/final.gds

The top around the ECO partitions kept its netlist and DEF byte for byte
(``make gds-top-eco`` compares them), and its ``[frozen]`` table found 0
changes in all eight items.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - supply points of the top
     - ``signoff/mda_top.power.toml`` is the one written from this build's
       DEF, checked before the top's sign-off, pass
   * - flat timing, func, slow / fast
     - setup +1.185 / +3.034 ns, hold +0.301 / +0.074 ns, 0 failing
       endpoints at any level, pass
   * - flat timing, shift, slow / fast
     - setup +6.869 / +7.897 ns, hold +0.301 / +0.074 ns, pass
   * - flat timing with the ECO partitions
     - setup +1.185 / +3.034 ns, hold +0.319 / +0.074 ns in func, setup
       +6.869 / +7.897 ns, hold +0.319 / +0.074 ns in shift, pass
   * - clock report, slow / fast
     - 11,715 sinks of ``clk``, mean 2.160 / 0.926 ns, skew 0.370 /
       0.125 ns; each partition's registers within 0.075 to 0.080 ns
       (slow) of each other and 0.06 to 0.08 ns after the top's mean;
       ``rp_clk`` 0.010 / 0.005 ns
   * - scan shift, partition, frozen and ECO netlists
     - 4 chains (501, 501, 501, 498), 17 spare flops held off them; shift
       and reset modes pass; the cut chain and the reset held on fail
   * - scan shift, top with the partitions, frozen and ECO netlists
     - 25 chains, longest 501, 102 spare flops held off them (34 of the top
       and 17 in each partition); shift and reset modes pass; the cut chain,
       the reset held on and the bypassed reset fail
   * - four-state run, both levels, frozen and ECO netlists
     - no control output unknown after reset; the floating reset fails
   * - floorplan check, partition, final
     - 52.8% (254,424 of 481,875 um2) against 52 to 54%, 9 of 9 pass
   * - floorplan check, top, final
     - 53.4% (409,017 of 765,776 um2) against 52 to 54%, 20 of 20 pass
   * - spare checks, partition and top
     - content, share, inputs and reach pass at both levels
   * - hand-off
     - every item of both levels, frozen and after the ECO, 313 MB each; the
       views of all four pass their check, and the ECO partition's pin
       order is the frozen one's (``runs/handoff.rst``)

The layout flow's own figures of this build: the top's global route left 2
gcell edges over the adjusted capacity by 3 tracks, and detailed routing
ended with no violation at either level.

The kit's antenna deck, with the changes that ``signoff help closing`` gives
so that a gate no longer counts as protected by a driver that only a higher
metal joins, was run by hand with KLayout on this run's GDS of the partition (329 s), the top
(946 s) and the ECO partition (332 s). It found no violation in any of the
three: 0 items in each of its 31 categories.

Hold at the bank inputs
-----------------------

``scripts/sram_hold.tcl`` read the top's routed database of this build
(``build/mda_top/final.odb``) with the sign-off command's parasitics of each
corner, the functional constraints and each corner's libraries, the
partition at its Liberty view, after the run. Worst hold slack on each group
of bank input pins over the eight banks, in ns:

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow
     - Fast
   * - ``A_ADDR`` (72)
     - +0.922
     - +0.325
   * - ``A_DIN`` (256)
     - +0.727
     - +0.246
   * - ``A_MEN``, ``A_WEN`` (8 each)
     - +0.902, +0.902
     - +0.289, +0.289
   * - ``B_ADDR`` (72)
     - +0.321
     - +0.089
   * - ``B_MEN``, ``B_REN`` (8 each)
     - +0.917, +0.884
     - +0.298, +0.287
   * - ``A_REN``, ``B_WEN``, ``B_DIN``, byte masks
     - tied
     - tied

Every bank input holds. ``B_ADDR`` at the fast corner, +0.089 ns, is under
the 0.1 ns that the repair aims at (release 1.1: +0.159 ns worst, on
``A_ADDR``). Its cause was not traced.

What was not run or not judged
------------------------------

* The top's DRC ran without the kit's extra rules: the sign-off command
  turns ``decks.extra_rules`` off in a design of over 10,000 cells. Neither
  level's metal density was checked. Both are the command's own notes.
* 47 of 14,109 compare points of the top's ``rtl`` check and 193 of 6,277 of
  the partition's rest on 20,000 random cycles rather than a proof.
* The top is timed through the partition's Liberty views; flat timing covers
  the paths inside the partitions.
* The ECO stage takes spares of the same cell only, and takes no spare flop
  (``doc/design_review.rst``, S3 and S4).

Base for later changes
----------------------

A later change at either level starts from these files of this run. The
file digest is the SHA-256 of the whole file, and the content digests cover
the parsed DEF and the GDS records without their timestamps, so a rebuild
that differs only in those still matches.

.. list-table::
   :header-rows: 1

   * - Level
     - File
     - Content
     - Count
     - SHA-256
   * - ``mda_corr``
     - ``final.def``
     - file
     - 16,424,350 bytes
     - ``9b43a49186c7f28ea4e4dced9e12c4974a844419afb56d96b1120402d3671d35``
   * - ``mda_corr``
     - ``final.def``
     - cells
     - 38,261 cells
     - ``1334b3b06f49e18e49856265522b20ae3a8386e9c9ddc7f7a51ecd7da49d5f21``
   * - ``mda_corr``
     - ``final.def``
     - wiring
     - 15,367 nets, 2 special
     - ``28d1b38440a2c568f35f94973e2e842a2354dfac8f00aa255282e47f11c8c52a``
   * - ``mda_corr``
     - ``final.def``
     - pins
     - 150 pins
     - ``910364a7734d1d557290dab47cc650e4c1069d71ea69d49a9beed1fba4b83c40``
   * - ``mda_corr``
     - ``final.def``
     - floorplan
     - 139 rows
     - ``4300d221a62556d787fe0d22e4f57c262b0d47ce75deac08e99e50e0f1ac3e5d``
   * - ``mda_corr``
     - ``final.gds``
     - file
     - 17,483,822 bytes, written 2026-12-22 00:08:45
     - ``ce825711778e37ea1766ed6bcbfeb8b04c22e8ddf571e109a7d37fc83a147eab``
   * - ``mda_corr``
     - ``final.gds``
     - geometry
     - 295,080 elements in 214 structures
     - ``d51669dd4d5cbff57bf900dff8c6213d3163e0ea95ef40c7ac7c25e61ff9304e``
   * - ``mda_corr_eco``
     - ``final.def``
     - file
     - 16,428,288 bytes
     - ``e6528b672665e42897030366c152c1a6409ec644e36b2cfb99ab6cc4c745ac09``
   * - ``mda_corr_eco``
     - ``final.def``
     - cells
     - 38,261 cells
     - ``1334b3b06f49e18e49856265522b20ae3a8386e9c9ddc7f7a51ecd7da49d5f21``
   * - ``mda_corr_eco``
     - ``final.def``
     - wiring
     - 15,369 nets, 2 special
     - ``b33c00fc776f8018efd3cec90dc631b4fc2dc8b6d22fb94dd93e79f94d2d5b2b``
   * - ``mda_corr_eco``
     - ``final.def``
     - pins
     - 150 pins
     - ``910364a7734d1d557290dab47cc650e4c1069d71ea69d49a9beed1fba4b83c40``
   * - ``mda_corr_eco``
     - ``final.def``
     - floorplan
     - 139 rows
     - ``4300d221a62556d787fe0d22e4f57c262b0d47ce75deac08e99e50e0f1ac3e5d``
   * - ``mda_corr_eco``
     - ``final.gds``
     - file
     - 17,488,942 bytes, written 2026-12-22 00:44:31
     - ``d5d79553d84c9febd0b2237e2fc2cf1b83323a135d0ed0032afe99e0b1b1dbef``
   * - ``mda_corr_eco``
     - ``final.gds``
     - geometry
     - 295,159 elements in 214 structures
     - ``ca9bfd4eae58ad2eb41dd695aabb9e955ea696b21f2b2ac4ff4658afa3223df1``
   * - ``mda_top``
     - ``final.def``
     - file
     - 28,589,459 bytes
     - ``5cbe132ae4dd98f2daf622e7721b19d8954c26c0d6eb34d285040c4d1f4b4c6b``
   * - ``mda_top``
     - ``final.def``
     - cells
     - 57,804 cells
     - ``afa4258e529b04c13a6580f2a9751d076476c2225bc7ce4eabdd17988e780b43``
   * - ``mda_top``
     - ``final.def``
     - wiring
     - 23,404 nets, 2 special
     - ``d2918f12cceab3e69ff765c95b97f79a3473103e18224288600662f8c5b3c3de``
   * - ``mda_top``
     - ``final.def``
     - pins
     - 217 pins
     - ``dcc783aaf23504512687ed76f00fdd6a3617ae09fcaaddc942d8dcfaf881e64b``
   * - ``mda_top``
     - ``final.def``
     - floorplan
     - 583 rows
     - ``2d685f68cd2833810e0a9d46cc7bab7dd2e9cf243db7d7c5704dc3baa92e5242``
   * - ``mda_top``
     - ``final.gds``
     - file
     - 46,954,300 bytes, written 2026-12-22 00:23:35
     - ``2bbb550d29a56c449fb0777ad6a06b54bdfc17bbcca1fcb36cd311a10ac32716``
   * - ``mda_top``
     - ``final.gds``
     - geometry
     - 781,227 elements in 361 structures
     - ``9a43d4b98ff9c2856048dcaf970c3d274486b5d5df6ec64cbf626606d36a9c55``
