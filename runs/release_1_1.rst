Release 1.1
===========

Release 1.1 is release 1.0's design on floorplan E: the partition is
1,105.92 x 540.54 um with all of its pins on the east edge, the four copies
stand in one column against the top's west edge, and the top is
W 2,815.68 x H 2,226.42 um (``doc/spec.rst``, section Floorplan;
``runs/top_floorplan_E.rst``). The RTL, constraints and port budgets are
release 1.0's.

``release_1_1`` is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 3f9e488 with an empty build folder. It rebuilt both
levels of the frozen design to GDS and ran the sign-off command on each,
with the top's supply-point check between them, then flat timing, the clock
report, the scan shift and four-state simulations and the final floorplan
checks, then the ECO on the routed partition, the sign-off of both ECO
levels, flat timing with the ECO partitions, the scan shift and four-state
simulations on the ECO netlists, and the hand-off of both levels before and
after the ECO. It started at 18:30 and took 4,371 s (73 minutes). make ended
with status 0: every step passed. The clone was made as a new user would make it,
with nothing carried over from another build, so the verdicts and figures
below, which the README's table repeats, are what ``make signoff`` gives
from a clean checkout. Commits after 3f9e488 change documents and records
only.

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
4 threads and an output folder of its own (``build/release/LEVEL``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Time
   * - ``mda_corr``
     - ``SIGNOFF PASS mda_corr: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 881 s
   * - ``mda_top``
     - ``SIGNOFF PASS mda_top: 31 passed; not applicable: frozen, rebuilt,
       faults``
     - 1,760 s
   * - ``mda_corr_eco``
     - ``SIGNOFF PASS mda_corr_eco: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 854 s
   * - ``mda_top_eco``
     - ``SIGNOFF PASS mda_top_eco: 32 passed; not applicable: rebuilt,
       faults``
     - 1,847 s

Under ``--release`` the record check ran against the figures that the run
had just recorded, and passed at every level. The mda_corr, mda_top and
mda_top_eco runs went side by side, and mda_corr_eco after mda_corr.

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
     - +1.358
     - +1.358
     - +0.966
     - +0.966
   * - hold WNS, fast
     - +0.085
     - +0.085
     - +0.092
     - +0.092
   * - removal in shift, slow / typ / fast (worst: ``rst_n`` to
       ``rd_b_data_q`` in the partition, ``rp_rst_n`` to
       ``u_rp_frontend.wdata_pin`` in the top)
     - +0.381 / +0.205 / +0.114
     - +0.381 / +0.207 / +0.114
     - +0.703 / +0.400 / +0.237
     - +0.703 / +0.400 / +0.237
   * - clock latency, skew, port skew, slow
     - 1.179, 0.096, 0.059
     - 1.179, 0.096, 0.058
     - 2.503, 0.631, 0.463
     - 2.503, 0.631, 0.463
   * - clock slew at registers, typical (ps)
     - 52
     - 52
     - 57
     - 57
   * - logic cells
     - 12,756
     - 12,795
     - 15,827; 66,851 at all levels
     - 15,827; 67,007 at all levels
   * - cell area, die area (um2)
     - 251,763, 597,794
     - 251,777, 597,794
     - 404,588, 6,268,886
     - 404,588, 6,268,886
   * - utilization (floorplan check)
     - 52.2% of 481,875 um2
     - 52.2%
     - 52.8% of 765,776 um2
     - 52.8%
   * - wire length (mm)
     - 546.9
     - 547.5
     - 1,768.9
     - 1,768.9
   * - power at the workload (mW)
     - 11.6
     - 11.6
     - 74.4, each partition at 11.6
     - 74.4
   * - static IR drop (share)
     - 0.055% (1%)
     - 0.055% (1%)
     - 0.189% (2%)
     - 0.189% (2%)
   * - patch interval at five looks (cycles)
     - 5,121
     - 5,121
     - 5,121
     - 5,121

The ECO partition differs from the frozen one only in the cone of
``u_peak.pk_mark_q``: 3 cells added and 1 removed, no cell moved, and 11
nets whose wiring differs from the frozen DEF (3 new, 1 removed), against
targets of 4 cells and 14 nets. Its outline, pins and pin order are the
frozen master's (the ``[frozen]`` table, 0 changes in each). As in release
1.0, the ECO partition's cell count comes from the patched RTL's synthesis.

Worst paths, the same before and after the ECO::

    mda_top  func slow setup  u_bank1.u_sram/B_DOUT[0] -> u_bank1.rd_data[0]$_DFF_P_                    +0.966
    mda_top  func fast hold   scan_in[8] -> u_rp_frontend.addr_pin[11]$_DFF_PP0_/SCD                     +0.092
    mda_corr func slow setup  u_surface_ram.u_macro/A_DOUT[8] -> u_surface_ram.read_data_q[8]$_DFF_PN0_   +1.358
    mda_corr func fast hold   scan_in[2] -> g_lane[9].u_lane.product_q[4]$_DFF_PN0_/SCD                  +0.085

The top's port skew on ``clk``, 0.463 ns against the 0.5 ns bound, is the
figure with the least margin. Its latest port register is
``u_bank_writer.wr_en[5]`` at 2.966 ns against a mean of 2.503 ns: the bank
writer's registers sit at the inner corner, beside the look pins, while the
tree's mean is pulled toward the far end of the bank block. In release 1.0
the port skew was 0.335 ns.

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
     - setup +0.966 / +2.952 ns, hold +0.321 / +0.092 ns, 0 failing
       endpoints at any level, pass
   * - flat timing, shift, slow / fast
     - setup +6.858 / +7.895 ns, hold +0.321 / +0.092 ns, pass
   * - flat timing with the ECO partitions
     - the same eight figures, pass
   * - clock report, slow / fast
     - 11,613 sinks of ``clk``, mean 2.468 / 1.003 ns, skew 0.630 /
       0.185 ns; partitions' registers within -0.070 to +0.030 ns of the
       top's mean; ``rp_clk`` 0.384 / 0.174 ns
   * - scan shift, partition, frozen and ECO netlists
     - 4 chains (501, 501, 501, 498), shift and reset modes pass; the cut
       chain and the reset held on fail
   * - scan shift, top with the partitions, frozen and ECO netlists
     - 25 chains, longest 501, shift and reset modes pass; the cut chain,
       the reset held on and the bypassed reset fail
   * - four-state run, both levels, frozen and ECO netlists
     - no control output unknown after reset; the floating reset fails
   * - floorplan check, partition, final
     - 52.2% (251,763 of 481,875 um2) against 52 to 54%, 9 of 9 pass
   * - floorplan check, top, final
     - 52.8% (404,588 of 765,776 um2) against 52 to 54%, 20 of 20 pass
   * - hand-off
     - every item of both levels, frozen and after the ECO; the views of
       all four pass their check (``runs/handoff.rst``)

The layout flow's own figures of this build: the top's global route left 1
track over the adjusted capacity and the partition's none, and detailed
routing ended with no violation at either level. After the run, ``make
timing-LEVEL`` on the placed databases gave +0.815 ns at the top and
+1.003 ns in the partition at the slow corner on ideal clocks.

Hold at the bank inputs
-----------------------

``scripts/sram_hold.tcl`` read the top's routed database of this build
(``build/mda_top/final.odb``, as the sign-off command's copy has an older
database schema) with the sign-off command's parasitics of each corner, the
functional constraints and each corner's libraries, the partition at its
Liberty view. Worst hold slack on each group of bank input pins over the
eight banks, in ns:

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow
     - Fast
   * - ``A_ADDR`` (72)
     - +0.579
     - +0.159
   * - ``A_DIN`` (256)
     - +0.726
     - +0.240
   * - ``A_MEN``, ``A_WEN`` (8 each)
     - +0.734, +0.738
     - +0.216, +0.220
   * - ``B_ADDR`` (72)
     - +0.759
     - +0.262
   * - ``B_MEN``, ``B_REN`` (8 each)
     - +0.924, +0.887
     - +0.316, +0.308
   * - ``A_REN``, ``B_WEN``, ``B_DIN``, byte masks
     - tied
     - tied

Every bank input holds more than the 0.1 ns that the repair aims at
(release 1.0: +0.130 ns worst, on ``A_ADDR`` at the fast corner).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0`` (D)
     - ``release_1_1`` (E)
   * - top outline, die area
     - 2,942.88 x 2,226.42 um, 6,552,087 um2
     - 2,815.68 x 2,226.42 um, 6,268,886 um2
   * - top utilization
     - 42.0%
     - 52.8%
   * - partition outline, utilization
     - 588.0 x 1,020.6 um, 52.2%
     - 1,105.92 x 540.54 um, 52.2%
   * - top verdict, ``--release``
     - SIGNOFF FAIL (die area)
     - SIGNOFF PASS
   * - setup, slow: top, partition
     - +1.117, +1.293 ns
     - +0.966, +1.358 ns
   * - hold, fast: top, partition
     - +0.103, +0.088 ns
     - +0.092, +0.085 ns
   * - IR drop: top, partition
     - 0.170%, 0.061%
     - 0.189%, 0.055%
   * - top clock latency, port skew
     - 2.262, 0.335 ns
     - 2.503, 0.463 ns
   * - top wire length
     - 1,971 mm
     - 1,769 mm
   * - time of ``make signoff``, 8 threads
     - 4,721 s
     - 4,371 s

What was not run or not judged
------------------------------

* The top's DRC ran without the kit's extra rules: the sign-off command
  turns ``decks.extra_rules`` off in a design of over 10,000 cells. Neither
  level's metal density was checked. Both are the command's own notes.
* 47 of 14,109 compare points of the top's ``rtl`` check and 196 of 6,277 of
  the partition's rest on 20,000 random cycles rather than a proof.
* The top is timed through the partition's Liberty views; flat timing covers
  the paths inside the partitions.
* The stricter antenna deck of the kit was not run on either GDS.
* The mutants check passed at every level with the same survivors as in
  release 1.0 (``runs/mutants.rst``, ``runs/mutants_eco.rst``).
* The partition's port budgets were not revised: flat timing of E was clean
  with release 1.0's budgets, first in the working build
  (``runs/top_floorplan_E.rst``) and again in this run.
