Release 1.0
===========

``release_1_0`` is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 060545b with an empty build folder. It rebuilt both
levels of the frozen design to GDS and ran the sign-off command on each, then
the top's supply-point check, flat timing, the clock report, the scan shift
and four-state simulations and the final floorplan checks, then the ECO on
the routed partition, the sign-off of both ECO levels, flat timing with the
ECO partitions, and the hand-off of both levels before and after the ECO. It
started at 13:57 and took 4,721 s (79 minutes). make ended with status 2,
because one step failed: ``check-final-mda_top`` on the top's utilization,
which is listed in ``signoff/pending``. Every other step passed.

The ``--record`` flag wrote the figures of all four sign-off runs to
``runs/signoff.csv``, so the record check of this run is N/A by design.

Verdicts
--------

::

    SIGNOFF PASS mda_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mda_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mda_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN mda_top_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The open goal at the top, frozen and with the ECO partitions, is
``die_area_um2``::

    fail die_area_um2: 6.5521e+06 (at most 6.28e+06) [open: 6,552,087 um2 at W 2,942.88 x H 2,226.42 um (run D4) ...

``signoff run --release`` then ran on the same build folder, each level with
4 threads and an output folder of its own:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Time
   * - ``mda_corr``
     - ``SIGNOFF PASS mda_corr: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 839 s
   * - ``mda_top``
     - ``SIGNOFF FAIL mda_top (not signed off): 30 passed; failed: goals;
       not applicable: frozen, rebuilt, faults``: the die-area goal, which
       ``--release`` does not let a pending row hold open; the record check
       passed (16 of 16 figures)
     - 1,793 s
   * - ``mda_corr_eco``
     - ``SIGNOFF PASS mda_corr_eco: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 830 s
   * - ``mda_top_eco``
     - ``SIGNOFF FAIL mda_top_eco (not signed off): 31 passed; failed:
       goals; not applicable: rebuilt, faults``: the die-area goal alone;
       ``[frozen]`` and the record check passed
     - 1,578 s

Figures
-------

From the four sign-off reports (``build/signoff/LEVEL/report.json``). Slack
is the worst over both modes, in ns; the top is timed through the
partition's Liberty views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr``
     - ``mda_corr_eco``
     - ``mda_top``
     - ``mda_top_eco``
   * - setup WNS, slow
     - +1.293
     - +1.293
     - +1.117
     - +1.117
   * - hold WNS, fast
     - +0.088
     - +0.088
     - +0.103
     - +0.103
   * - removal in shift, slow / typ / fast (worst: ``rst_n`` to
       ``u_read_a.entry_q`` in the partition, ``rp_rst_n`` to
       ``u_rp_frontend.req_pin`` in the top)
     - +0.316 / +0.171 / +0.097
     - +0.316 / +0.171 / +0.097
     - +0.443 / +0.245 / +0.143
     - +0.443 / +0.245 / +0.143
   * - clock latency, skew, port skew, slow
     - 1.212, 0.153, 0.119
     - 1.212, 0.153, 0.119
     - 2.262, 0.483, 0.335
     - 2.262, 0.483, 0.335
   * - clock slew at registers, typical (ps)
     - 50
     - 50
     - 54
     - 54
   * - logic cells (placed cells)
     - 12,756 (15,120)
     - 12,795 (15,122)
     - 15,863 (23,564); 66,887 at all levels
     - 15,863 (23,564); 67,043 at all levels
   * - cell area, die area (um2)
     - 252,047, 600,113
     - 252,062, 600,113
     - 407,142, 6,552,087
     - 407,142, 6,552,087
   * - wire length (mm)
     - 562.7
     - 563.6
     - 1,971.0
     - 1,971.0
   * - power at the workload (mW)
     - 11.7
     - 11.7
     - 75.1, each partition at 11.7
     - 75.1
   * - static IR drop (share)
     - 0.061% (1%)
     - 0.061% (1%)
     - 0.170% (2%)
     - 0.170% (2%)
   * - ECO cells added, removed, resized, moved
     -
     - 3, 1, 0, 0
     -
     - 0, 0, 0, 0
   * - patch interval at five looks (cycles)
     - 5,121
     - 5,121
     - 5,121
     - 5,121

The ECO partition's layout differs from the frozen one's only in the cone of
``u_peak.pk_mark_q``: 3 cells added and 1 removed, 11 nets whose wiring
differs from the frozen DEF (3 new, 1 removed), no cell moved. Its cell
counts are taken from its synthesized netlist, the patched RTL's synthesis
(13,385 cells against 13,358, and 12,795 logic cells against 12,756), not
from the layout; so the ECO top's count at all levels is 4 x 39 higher,
although the top is the frozen top's layout byte for byte.

Worst paths, from the hand-off copies of the sign-off reports
(``build/handoff/VARIANT/LEVEL/timing``), the same before and after the ECO::

    mda_top  func slow setup  u_bank2.u_sram -> u_bank2.rd_data[1]$_DFF_P_                    +1.1166
    mda_top  func fast hold   rp_wdata[12] (input) -> u_rp_frontend.wdata_pin[12]$_DFF_PP0_    +0.1026
    mda_corr func slow setup  u_peak.right_q[2]$_DFFE_PN0P_ -> u_peak.curvature_q[31]$_DFFE_PN0P_  +1.2933
    mda_corr func fast hold   rd_a_data[15] (input) -> rd_a_data_q[15]$_DFF_PN0_              +0.0880

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - supply points of the top
     - ``signoff/mda_top.power.toml`` is the one written from this build's DEF,
       pass
   * - flat timing, func, slow / fast
     - setup +1.115 / +2.900 ns, hold +0.274 / +0.060 ns, 0 failing
       endpoints at any level, pass
   * - flat timing, shift, slow / fast
     - setup +7.135 / +7.981 ns, hold +0.274 / +0.060 ns, pass
   * - flat timing with the ECO partitions
     - the same eight figures, pass
   * - clock report, slow / fast
     - 11,613 sinks of ``clk``, mean 2.259 / 0.937 ns, skew 0.485 /
       0.135 ns; partitions' registers within -0.021 to +0.033 ns of the
       top's mean; ``rp_clk`` 0.335 / 0.152 ns
   * - scan shift, partition
     - 4 chains (501, 501, 501, 498), shift and reset modes pass; the cut
       chain and the reset held on fail
   * - scan shift, top with the partitions
     - 25 chains, longest 501, shift and reset modes pass; the cut chain,
       the reset held on and the bypassed reset fail
   * - four-state run, both levels
     - no control output unknown after reset; the floating reset fails
   * - floorplan check, partition, final
     - 52.2% (252,047 of 482,808 um2), 9 of 9 pass
   * - floorplan check, top, final
     - 42.0% (407,142 of 969,471 um2) against 50 to 54%, 19 of 20 pass;
       listed in ``signoff/pending``
   * - hand-off
     - every item of both levels, frozen and after the ECO; the views of
       all four pass their check (``runs/handoff.rst``)

Hold at the bank inputs
-----------------------

``scripts/sram_hold.tcl`` read the top's sign-off layout and parasitics of
this run after it ended, with the constraints of the functional mode and
each corner's libraries (the partition at its Liberty view). Worst hold
slack on each group of bank input pins over the eight banks, in ns; pins
tied in the wrapper have no path. The surface SRAMs inside the partitions
are in the partition's own run, whose worst hold is +0.088 ns.

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow
     - Fast
   * - ``A_ADDR`` (72)
     - +0.499
     - +0.130
   * - ``A_DIN`` (256)
     - +0.735
     - +0.274
   * - ``A_MEN``, ``A_WEN`` (8 each)
     - +0.789, +0.792
     - +0.274, +0.274
   * - ``B_ADDR`` (72)
     - +0.463
     - +0.149
   * - ``B_MEN``, ``B_REN`` (8 each)
     - +0.810, +0.820
     - +0.242, +0.249
   * - ``A_REN``, ``B_WEN``, ``B_DIN``, byte masks
     - tied
     - tied

Against ``release_1`` (+0.015 ns on ``B_ADDR`` at the fast corner), every
bank input now holds more than the 0.1 ns that the repair aims at, from the
SRAM hold margin of the specification.

Scan and four-state runs on the ECO netlists
--------------------------------------------

After the release run, in its folder, with 4 threads (53 s)::

    for t in scan-shift-mda_corr scan-shift-mda_top xprop-mda_corr xprop-mda_top; do
      make $t SCAN_NETLIST_mda_corr=build/mda_corr_eco/final.v \
        SCAN_NETLIST_mda_top=build/mda_top_eco/final.v SCAN_DIR=build/scan_eco
    done

The ECO partition's netlist differs from the frozen one (19 lines of the
diff), and the top's is the frozen one. Every run passed and every bad
netlist failed as it must: the partition's 4 chains (501, 501, 501, 498) and
the top's 25 chains (longest 501) shift in shift and reset modes, and no
control output is unknown after reset at either level::

    scan shift of mda_corr passed, and every bad netlist failed as it must
    scan shift of mda_top passed, and every bad netlist failed as it must
    four-state run of mda_corr passed, and the floating reset failed as it must
    four-state run of mda_top passed, and the floating reset failed as it must

What was not run or not judged
------------------------------

* The top's DRC ran without the kit's extra rules: the sign-off command
  turns ``decks.extra_rules`` off in a design of over 10,000 cells. Neither
  level's metal density was checked. Both are the command's own notes.
* 46 of 14,109 compare points of the top's ``rtl`` check and 193 of 6,277 of
  the partition's rest on 20,000 random cycles rather than a proof.
* The top is timed through the partition's Liberty views; flat timing covers
  the paths inside the partitions.
* ``make signoff`` runs the scan shift and four-state simulations on the
  frozen netlists only. They were run on the ECO netlists after the release
  run ended, by hand in the same folder (below), not by ``make signoff``.
* The stricter antenna deck of the kit was not run on either GDS.
* The mutants check passed at every level with the survivors listed in
  ``runs/mutants.rst`` and ``runs/mutants_eco.rst``; no new survivor
  appeared.
