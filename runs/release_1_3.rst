Release 1.3
===========

Release 1.3 is release 1.2's design with a second late change, the
throttle flag in header bit 14, landed on the routed top by metal alone
(``doc/spec.rst``, section Throttle flag at the top; ``runs/eco_top_layout.rst``).
The base layers of both levels, the partition's invalid-mark ECO and every
figure of the four earlier levels are release 1.2's. The top's sign-off
configurations now judge the kit's extra DRC rules.

``release_1_3`` is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 3819658 with an empty build folder. It rebuilt both
levels of the frozen design to GDS and ran the sign-off command on each,
then the project's checks of the frozen levels, the partition's metal-only
ECO with the sign-off of both ECO levels and their checks, then the
throttle flag on the routed top with its base check, its sign-off and its
checks, and the hand-off of all three variants. It started at 04:21 and
took 7,438 s (124 minutes). make ended with status 0: every step passed. Commits after
3819658 change documents, records and the picture script of the change
only.

The ``--record`` flag wrote the figures of all five sign-off runs to
``runs/signoff.csv``, so the record check of this run is N/A by design.

Verdicts
--------

::

    SIGNOFF PASS mda_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mda_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mda_top_eco2: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` then ran on the same build folder, each level with
an output folder of its own (``build/release/LEVEL``), side by side with the
rest of ``make signoff`` once its inputs were complete:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Threads, time
   * - ``mda_corr``
     - ``SIGNOFF PASS mda_corr: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 3, 976 s
   * - ``mda_top``
     - ``SIGNOFF PASS mda_top: 31 passed; not applicable: frozen, rebuilt,
       faults``
     - 3, 2,259 s
   * - ``mda_corr_eco``
     - ``SIGNOFF PASS mda_corr_eco: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 2, 1,729 s
   * - ``mda_top_eco``
     - ``SIGNOFF PASS mda_top_eco: 32 passed; not applicable: rebuilt,
       faults``
     - 4, 1,566 s
   * - ``mda_top_eco2``
     - ``SIGNOFF PASS mda_top_eco2: 32 passed; not applicable: rebuilt,
       faults``
     - 8, 979 s

Under ``--release`` the record check ran against the figures that the run
had just recorded. A release run over 10,000 cells leaves the kit's extra
DRC rules out by the command's own rule, so the three top GDS files were
judged with them by ``make signoff`` alone.

The kit's extra DRC rules
-------------------------

Before the change, the sign-off command's drc check with
``decks.extra_rules = true`` ran once on release 1.2's top GDS (the
``release_1_2`` build, in a configuration copied from ``signoff/mda_top.toml``
with that one key changed, ``--only drc``, 4 threads)::

    PASS  drc          3 of 3 items passed, 1737 s
            note: black boxes, not checked inside: mda_corr (passed in build/signoff/mda_corr/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found in release 1.2's base, so release 1.3 starts from it.
In ``release_1_3`` every top configuration judged the extra rules:

.. list-table::
   :header-rows: 1

   * - Level
     - drc, extra rules included
     - Time (8 threads)
   * - ``mda_top``
     - pass, 3 of 3 items, 0 markers in the six parts of the extra rules
     - 1,558 s
   * - ``mda_top_eco``
     - pass, 3 of 3 items, 0 markers
     - 1,965 s
   * - ``mda_top_eco2``
     - pass, 3 of 3 items, 0 markers
     - 1,803 s
   * - ``mda_corr``, ``mda_corr_eco``
     - pass, 0 markers (their own runs, extra rules on by default)
     - 559 s, 712 s

Each partition's own run judges the extra rules on its GDS, which the top
reads as a black box.

Figures
-------

From the five sign-off reports (``build/signoff/LEVEL/report.json``). Slack
is the worst over both modes, in ns. The top is timed through the
partition's Liberty views. The four earlier levels give release 1.2's
figures exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr``
     - ``mda_corr_eco``
     - ``mda_top``
     - ``mda_top_eco``
     - ``mda_top_eco2``
   * - setup WNS, slow
     - +1.361
     - +1.361
     - +1.186
     - +1.186
     - +1.186
   * - hold WNS, fast
     - +0.072
     - +0.072
     - +0.073
     - +0.073
     - +0.071
   * - clock latency, skew, port skew, slow
     - 1.339, 0.075, 0.038
     - 1.339, 0.075, 0.038
     - 2.115, 0.371, 0.267
     - 2.115, 0.371, 0.267
     - 2.116, 0.369, 0.266
   * - logic cells (synthesized netlist, no spares)
     - 12,756
     - 12,795
     - 15,869; 66,893 at all levels
     - 15,869; 67,049 at all levels
     - 16,165; 67,345 at all levels
   * - placed cells, spares included
     - 15,417
     - 15,417
     - 23,440
     - 23,440
     - 23,440
   * - cell area, die area (um2)
     - 254,424, 597,794
     - 254,424, 597,794
     - 409,017, 6,268,886
     - 409,017, 6,268,886
     - 409,017, 6,268,886
   * - wire length (mm)
     - 552.8
     - 553.5
     - 1,749.0
     - 1,749.0
     - 1,750.8
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 12
     - 
     - 0, 0, 0, 0; 0
     - 0, 0, 0, 0; 24
   * - power at the workload (mW)
     - 11.6
     - 11.6
     - 74.5
     - 74.5
     - 74.5
   * - static IR drop (share)
     - 0.051%
     - 0.051%
     - 0.161%
     - 0.161%
     - 0.161%
   * - patch interval at five looks (cycles)
     - 5,121
     - 5,121
     - 5,121
     - 5,121
     - 5,121
   * - mutants caught, all / control
     - 90% / 100%
     - 90% / 100%
     - 90% / 85%
     - 93% / 85%
     - 93% / 85%

The top after the throttle flag keeps every cell in its place, so its
placed cells, cell area and utilization (53.4%) are release 1.2's, and its
wire length grew by 1.8 mm. Its worst hold at the fast corner, +0.071 ns in
shift, is the removal check of ``u_core_reset.stage2`` from ``rst_n``,
1.4 ps below release 1.2's. The 296 more logic cells are those of the new
synthesis, which the layout does not use: the change itself is seven spare
cells.

Base of the change
------------------

``flow/eco/check_base.py`` held this run's rebuilt ``mda_corr``,
``mda_corr_eco`` and ``mda_top`` to the digests in ``runs/release_1_2.rst``
before the top's ECO stage started:

::

    PASS mda_corr final.def: SHA-256 equal to the record
    PASS mda_corr final.gds: not byte for byte the recorded file, only its library and structure timestamps differ (written 2026-12-22 04:21:50, recorded 2026-12-22 00:08:45); geometry equal
    PASS mda_corr_eco final.def: SHA-256 equal to the record
    PASS mda_corr_eco final.gds: not byte for byte the recorded file, only its library and structure timestamps differ (written 2026-12-22 05:01:59, recorded 2026-12-22 00:44:31); geometry equal
    PASS mda_top final.def: SHA-256 equal to the record
    PASS mda_top final.gds: not byte for byte the recorded file, only its library and structure timestamps differ (written 2026-12-22 04:34:01, recorded 2026-12-22 00:23:35); geometry equal
    BASE PASS

The same check failed, as it must, on a copy of the top's DEF with one cell
moved by one database unit.

The throttle flag
-----------------

The ECO stage first ran on the unmapped cone and stopped, as it must, on
the synthesized ``sg13g2_nand2b_1`` that no cluster holds. On the mapped
cone it took seven spares and changed no cell:

.. list-table::
   :header-rows: 1

   * - Spare
     - Takes
   * - ``spare_18_flop``
     - the flag register ``u_shift_fit.throttled``
   * - ``spare_18_inv_a``, ``spare_18_o21ai``
     - the inverted flag and the flag's next state
   * - ``spare_04_o21ai``
     - the next state of ``res_data[14]``
   * - ``spare_11_mux2``
     - the held input, from ``lk_valid`` and ``lk_ready``
   * - ``spare_23_inv_a``, ``spare_23_inv_b``
     - the repeater of the 650 um held net

- **Freed gate:** ``_17183_`` (``sg13g2_inv_1``), tied off on
  ``spare_04_lo_1`` and kept as dont_touch; its output net ``_03955_`` is
  removed.
- **Moved tie input:** ``spare_11_inv_a/A``, from ``spare_11_hi_1`` to
  ``spare_11_lo_2``.
- **Chain:** ``spare_18_flop`` joined chain 1 of ``clk`` between
  ``u_shift_fit.u_multiplier.high_product[11]`` and ``high_product[10]``,
  with its shift enable from ``net8390``. Chain 1 holds 453 flops, under
  the 501 of the partitions' chains.
- **Reset:** ``net6921``, a buffer of the core reset, now with seven loads.
- **Nets:** 24 differ from the released top (7 new, 1 removed), 23 of the
  change and one neighbour that the router moved, against the bound of 26.
  They changed Metal2 (24 nets), Metal3 (22), Metal4 (9), Via1 (23), Via2
  (22) and Via3 (9). Metal1, Metal5, Via4, TopMetal1, TopVia1, TopMetal2
  and TopVia2 are unchanged; the same check with Metal3 held failed, as it
  must.
- **Final netlist:** equal to the new synthesis over 11,465 endpoints, with
  ``spare_18_flop`` paired to the new register and 33 spare flops held
  apart.

The report and the final DEF are byte for byte those of the development
build of the same commit. ``runs/eco_top_layout.rst`` gives the cone, the
new nets' lengths and the places, and ``runs/mda_top_eco2_change.png`` draws
the taken spares (red) and the rerouted wiring by layer in the logic strip.


Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - supply points of the top
     - ``signoff/mda_top.power.toml`` is the one written from this build's
       DEF, pass
   * - flat timing, frozen, func, slow / fast
     - setup +1.185 / +3.034 ns, hold +0.301 / +0.074 ns, pass
   * - flat timing, frozen, shift, slow / fast
     - setup +6.869 / +7.897 ns, hold +0.301 / +0.074 ns, pass
   * - flat timing with the ECO partitions
     - func: setup +1.185 / +3.034 ns, hold +0.319 / +0.074 ns; shift:
       setup +6.869 / +7.897 ns, hold +0.319 / +0.074 ns, pass
   * - flat timing with both changes
     - func: setup +1.162 / +2.936 ns, hold +0.300 / +0.054 ns; shift:
       setup +6.869 / +7.897 ns, hold +0.300 / +0.054 ns, 0 failing
       endpoints at any level, pass. The worst setup path is now
       ``res_ready`` into ``u_shift_fit.res_data[14]`` through the change's
       OR-AND-invert (``doc/design_review.rst``, T6); the worst hold is the
       ``res_data[27]`` output, as before the change
   * - scan shift, top with the partitions, after the throttle flag
     - 25 chains, longest 501, chain 1 at 453 with ``spare_18_flop``,
       checked against the ECO stage's chain record; shift and reset modes
       pass; the cut chain, the reset held on and the bypassed reset fail
   * - free spare stitched into a chain (bad case)
     - the scan tracer (``chain 4: holds the spare spare_00_flop, whose data
       input is still tied``) and the floorplan check both fail, as they
       must
   * - four-state run, top after the throttle flag
     - no control output unknown after reset; the floating reset fails
   * - floorplan check, top after the throttle flag
     - 53.4%, 20 of 20 pass; 9 chains, 3,727 flops, 33 held spare flops off
       the chains
   * - spare checks
     - partition and top as in release 1.2 (17 clusters, 221 cells, 1.43%,
       141.9 um; 34 clusters, 442 cells, 1.93%, 145.1 um); after the
       throttle flag content, share, inputs and reach pass
   * - frozen levels, ECO partition, top with the ECO partitions
     - every project check as in release 1.2 (``runs/release_1_2.rst``),
       with the same figures
   * - hand-off
     - every item of both levels, frozen, after the partition's ECO and
       after the throttle flag, 313 MB each; the views of all six pass
       their check

What was not run or not judged
------------------------------

* ``--release`` leaves out the kit's extra DRC rules over 10,000 cells, so
  at the tops they were judged only by the runs of ``make signoff``. Neither
  level's metal density was checked. Both are the command's own notes.
* The top is timed through the partition's Liberty views; flat timing covers
  the paths inside the partitions.
* Bank 0's ``B_ADDR[0]`` hold is +0.089 ns at the fast corner, as in
  release 1.2, under the 0.1 ns that the bank-input repair aims at. The
  specification's section on the banks gives the cause; the base did not
  change for it.
* The throttle flag's timing at the port paths is that of the sign-off run
  and flat timing; the estimates of the review (``doc/design_review.rst``)
  came from its own extraction of a trial layout.
* The kit's stricter antenna deck, with the changes that ``signoff help
  closing`` gives, was run by hand with KLayout on this run's GDS of the
  top after the throttle flag (815 s): 0 items in its 31 categories. It was
  not run on the other GDS files of this release, which are release 1.2's
  in geometry, where it found none (``runs/release_1_2.rst``).
