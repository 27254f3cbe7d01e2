Release 1.5
===========

Release 1.5 cuts the power of the 133 MHz grade. Both grade levels,
``mda_corr_133`` and ``mda_top_133``, now gate the clocks of register groups
that load in a small share of the workload (``doc/spec.rst``, section Power;
``eco/clock_gating.patch``). The five 117.6 MHz levels do not change.

``release_1_5`` is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 83af523 with an empty build folder and the locked
originals beside it. It rebuilt the five 117.6 MHz levels, the partition's
ECO and the throttle flag as release 1.4 did, then both grade levels from
the gating tree to GDS with their sign-off and checks, and last the hand-off
of all four variants. It started at 04:59 and took 11,474 s (191 minutes); make ended
with status 0, so every step passed. The commits after 83af523 change
documents, records and tools/README.rst only.

Verdicts
--------

::

    SIGNOFF PASS mda_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mda_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mda_top_eco2: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mda_corr_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mda_top_133: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check passed at all seven levels. ``--record`` wrote the figures of
all seven runs to ``runs/signoff.csv``: the rows of the five 117.6 MHz
levels came out unchanged, and those of both grade levels changed (below).

``signoff run --release`` then ran on the same build folder, each level with
an output folder of its own (``build/release/LEVEL``), started as soon as
the level's own sign-off report existed, with at most two side by side with
the rest of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Threads, time
   * - ``mda_corr``
     - ``SIGNOFF PASS mda_corr: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 3, 1,214 s
   * - ``mda_top``
     - ``SIGNOFF PASS mda_top: 31 passed; not applicable: frozen, rebuilt,
       faults``
     - 3, 2,430 s
   * - ``mda_corr_eco``
     - ``SIGNOFF PASS mda_corr_eco: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 3, 1,259 s
   * - ``mda_top_eco``
     - ``SIGNOFF PASS mda_top_eco: 32 passed; not applicable: rebuilt,
       faults``
     - 3, 2,092 s
   * - ``mda_top_eco2``
     - ``SIGNOFF PASS mda_top_eco2: 32 passed; not applicable: rebuilt,
       faults``
     - 3, 2,306 s
   * - ``mda_corr_133``
     - ``SIGNOFF PASS mda_corr_133: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``
     - 3, 1,330 s
   * - ``mda_top_133``
     - ``SIGNOFF PASS mda_top_133: 31 passed; not applicable: frozen,
       rebuilt, faults``
     - 6, 1,283 s

A release run over 10,000 cells leaves the kit's extra DRC rules out by the
command's own rule, so the four top GDS files were judged with them by
``make signoff`` alone: 0 markers at each (``mda_top`` 1,913 s,
``mda_top_eco`` 1,849 s, ``mda_top_eco2`` 1,749 s, ``mda_top_133``
2,045 s, 8 threads). The partitions' own runs judge them by
default.

The 117.6 MHz levels
--------------------

``flow/eco/check_base.py`` held the rebuilt ``mda_corr``, ``mda_corr_eco``
and ``mda_top`` to ``runs/release_1_2.rst``'s digests before the throttle
flag was laid out, and passed (``BASE PASS``). Every figure of the five
sign-off reports, of flat timing, of the clock report and of the scan,
four-state, floorplan and spare checks is release 1.4's
(``runs/release_1_4.rst``).

Power of the grade
------------------

Power is sign-off's, on the ``workload`` run with the same cases and
plusargs as release 1.4, at 7.5 ns and the typical corner, with each
partition counted at its own run's figure. The top's own share is the top's
``power_mw`` less four times the partition's, from the same release run.

.. list-table::
   :header-rows: 1

   * - mW
     - Goal
     - ``release_1_4``
     - ``release_1_5``
     - Change
   * - ``mda_corr_133``
     - at most 12.0
     - 13.23
     - 8.44
     - -36.2%
   * - ``mda_top_133``
     - at most 76.3
     - 84.85
     - 54.02
     - -36.3%
   * - The top's own share
     - at most 27.1
     - 31.94
     - 20.26
     - -36.6%

``scripts/power_breakdown.py`` splits each level's ``power/instances.tsv``
by class, with the classes found from the final netlist's connectivity:

.. list-table::
   :header-rows: 1

   * - mW
     - Partition, 1.4
     - Partition, 1.5
     - Top's own, 1.4
     - Top's own, 1.5
   * - Flops
     - 9.33
     - 5.61
     - 20.83
     - 11.84
   * - Clock tree
     - 3.57
     - 2.49
     - 8.13
     - 5.34
   * - Clock gates
     - 0.005 (1)
     - 0.021 (6)
     - 0 (0)
     - 0.047 (16)
   * - Enable multiplexers
     - 0.020
     - 0.022
     - 0.086
     - 0.079
   * - Other logic
     - 0.30
     - 0.29
     - 1.19
     - 1.25
   * - SRAMs
     - 0.004
     - 0.004
     - 1.70
     - 1.70
   * - Total
     - 13.23
     - 8.44
     - 31.94
     - 20.26

Sign-off's own split of the top: internal 26.04 to 16.02 mW, switching 5.90
to 4.23 mW, leakage 0.007 mW in both, clock 8.13 to 5.39 mW, sequential
20.83 to 11.84 mW, combinational 1.27 to 1.33 mW, macros 54.61 to 35.45 mW
(the partitions and the banks). The largest changes by unit are the
register file (4.93 to 0.34 mW), the fit (3.81 to 0.40 mW) and the read
router (3.47 to 2.52 mW) at the top, and the peak finder (2.26 to
0.06 mW), the readers (0.83 to 0.23 mW each) and the window (1.28 to
0.96 mW) in the partition. The plan had estimated 20.6 mW for the top's own
share and 8.9 mW for the partition: the gates stopped more tree than the
1 uW a flop that it counted.

The gates open on these shares of the workload's 53,616 edges
(``runs/gate_mutants.rst``, unmutated run):

.. list-table::
   :header-rows: 1

   * - Gate
     - Open
   * - ``u_reg_file.u_commit_gate``, ``u_write_gate``, ``u_access_gate``
     - 0.002%, 0.08%, 2.69%
   * - ``u_shift_fit.u_fit_gate``, the four ``u_word_gate``
     - 1.00%, 0.04 to 0.07%
   * - the eight ``u_queue.u_entry_gate``
     - 15.0 to 15.3%
   * - ``u_peak.u_divide_gate``, ``u_value_gate``
     - 0.22%, 0.95%
   * - ``u_read_a`` and ``u_read_b`` ``u_entry_gate``
     - 15.3%, 15.0%
   * - ``u_window.u_window_gate``, ``u_lane_gate``
     - 61.8%, 63.0%

The grade
---------

Slack is the worst over both modes, in ns, from the two sign-off reports.
The top is timed through the partition's Liberty views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr_133``
     - ``mda_top_133``
   * - setup WNS, slow
     - +0.577 (+0.306 in 1.4)
     - +0.399 (+0.458)
   * - hold WNS, fast
     - +0.070 (+0.093), ``scan_in[2]`` into
       ``u_window.window_q[11][4]``, a gated flop at the head of a chain
     - +0.085 (+0.067)
   * - worst gate enable setup, slow
     - +5.175 (``u_peak.u_divide_gate``)
     - +2.738 (``u_reg_file.u_commit_gate``)
   * - clock latency, skew, port skew, slow
     - 1.448, 0.087, 0.048
     - 2.554, 0.452, 0.294
   * - logic cells (sign-off's ``logic_cells``: the synthesized netlist
       without buffers and ties)
     - 12,943 (12,877)
     - 15,909 (15,956); 67,681 in all
   * - all synthesized cells (``synth_cells``)
     - 13,450 (13,395)
     - 16,962 (16,983)
   * - placed cells, spares included
     - 15,496 (15,463)
     - 23,839 (23,597)
   * - cell area (um2), utilization with spares
     - 254,989, 52.9% (52.9%)
     - 412,892, 53.9% (53.5%)
   * - wire length (mm)
     - 563.0 (549.5)
     - 1,781.4 (1,763.3)
   * - static IR drop
     - 0.049% / 0.045% (0.070% / 0.048%)
     - 0.122% / 0.088% (0.230% / 0.152%)
   * - patch interval at five looks
     - 5,121 cycles
     - 5,121 cycles
   * - mutants caught, all / control
     - 90% / 100%
     - 93% / 85%

The top's cells grew by 2,937 um2, against about 650 um2 for its 16 gates:
the tree behind the gates added 137 buffers, the hold repair 32 cells, and
the 35th spare cluster 13 cells. The top keeps 627 um2 under the
utilization window's top. The top's tree is 0.445 ns deeper at the slow
corner (2.554 ns against 2.109 ns), since the gates add a level above
their leaves; its port skew fell to 0.294 ns.

Project checks of the grade
---------------------------

Flat timing across both levels (``make flat-timing-133``)::

    flat func slow: setup WNS 0.399 ns, TNS 0.000 ns, hold WNS 0.285 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat func fast: setup WNS 2.118 ns, TNS 0.000 ns, hold WNS 0.074 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat shift slow: setup WNS 6.311 ns, TNS 0.000 ns, hold WNS 0.285 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat shift fast: setup WNS 7.038 ns, TNS 0.000 ns, hold WNS 0.074 ns, TNS 0.000 ns, 0 unconstrained endpoints

Every partition endpoint passes at every level. The top's worst setup is
bank 2's read into ``u_bank2.rd_data[3]`` (+0.399 ns), and its worst hold a
scan hop from ``u_ingest.shift[2]`` into a gated register of the fit's
divider (+0.085 ns).

The partition's clock arrival moved with its new tree (1.448 ns at the
slow corner, 0.038 ns later than in release 1.4), and the budgets stay as
they were. The budget check ends in ``BUDGETS PASS``, and fails with every
budget cut to 0.1 ns. ``pt_cfg`` and ``rd_a_data``, the two thinnest early
arrivals of release 1.4 (+0.034 and +0.046 ns), now keep +0.065 and
+0.068 ns. Its tightest arrivals::

    pass func slow late rst_n: 3.945 ns against 4.30 ns (+0.355), at u_corr0/rst_n
    pass func slow late scan_out: 3.159 ns against 3.50 ns (+0.341), at u_corr0/scan_out[2]
    pass func fast early pt_cfg: 0.065 ns against 0.00 ns (+0.065), at u_corr0/pt_cfg[7]
    pass func fast early rd_a_data: 0.068 ns against 0.00 ns (+0.068), at u_corr1/rd_a_data[4]
    pass func fast early rd_a_valid: 0.046 ns against 0.00 ns (+0.046), at u_corr0/rd_a_valid

The clock report at the slow corner (``make clock-report-133``)::

    clock slow clk, top     registers:  3644 sinks, 2.400 to 2.850 ns, mean 2.555 ns, skew 0.450 ns
    clock slow clk, u_corr0 registers:  2018 sinks, 2.455 to 2.540 ns, mean 2.492 ns, skew 0.085 ns
    clock slow clk, u_corr0: 1.050 ns at its pin (u_corr0/clkbuf_0_clk/A), 1.442 ns inside, against 1.448 ns in its own view, -0.062 ns from the top's mean

The SRAM clock pins lead their launching registers by 0.710 to 0.954 ns
(0.585 to 1.081 ns in release 1.4), the surface SRAMs by 0.710 to
0.730 ns. The gates' extra level narrowed the spread of the leads.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-footprint-133``
     - ``FOOTPRINT PASS``: outline, 217 pins, pin order, 74 VDD and 74 VSS
       supply points, LEF macro and pins; its self-test fails the moved and
       the missing pin
   * - ``sram-hold-LEVEL``
     - worst hold at the fast corner of each pin group with a path: top
       ``A_ADDR`` +0.352, ``A_DIN`` +0.269, ``A_MEN`` +0.422, ``A_WEN``
       +0.424, ``B_ADDR`` +0.343, ``B_MEN`` +0.360, ``B_REN`` +0.349;
       partition ``A_ADDR`` +0.320, ``A_DIN`` +0.330, ``A_MEN`` +0.402,
       ``A_WEN`` +0.422, ``A_REN`` +0.372. The byte masks and the unused
       port inputs are tied and have no path
   * - ``check-final-LEVEL``
     - utilization 52.9% and 53.9%; 4 chains (498, 501, 501, 501) in the
       partition; 9 chains at the top (446 to 452, and 117 on ``rp_clk``),
       with 17 and 35 spare flops off the chains
   * - ``check-spares-LEVEL``
     - partition 17 clusters, 1.43%, farthest register 135.4 um; top 35
       clusters, 1.95%, 149.9 um (``u_read_router.out_data[241]`` from
       ``spare_06``); each fails with its reach cut 0.1 um below the
       farthest register
   * - ``scan-shift-133-LEVEL``
     - 4 chains in the partition and 25 at the top, longest 501, shift and
       reset modes pass with every gate forced on by ``scan_mode``; the cut
       chain, the reset held on and, at the top, the bypassed reset fail
   * - ``xprop-133-LEVEL``
     - no control output unknown after reset; the floating reset fails
   * - hand-off
     - every item of ``grade133``, 314 MB, and of the three 117.6 MHz
       variants; the views of all pass their check. The top's mean clock to
       output is 3.029, 1.935 and 1.296 ns at the slow, typical and fast
       corners (2.678, 1.726 and 1.140 ns in release 1.4), with the gates'
       level in its tree

``runs/mda_top_133_routed.png`` is this run's routed top (``make
picture-routed-mda_top_133``).

The kit's stricter antenna deck, with the changes that the sign-off
command's notes give, was run with KLayout on this run's top GDS of the
grade, as for release 1.4 (1,066 s, 2 threads): 0 items in its 31
categories.

Development build
-----------------

The grade was first built from the committed patch in a development
folder. The partition went from synthesis to sign-off without a change:
8.44 mW, setup +0.577 ns, hold +0.070 ns, the same figures as this run. The
top's placement then stopped in the spare step: its registers placed
differently with the gates, and 34 sites left one register 149.8 um away,
over the flow's 147 um, whatever reach the greedy cover started from. With
a 35th cluster and sites exchanged one at a time while that shortens the
longest distance (``SPARE_SWAP``, used by the grade's top alone), the
farthest register came to 146.1 um at placement and 149.9 um on the routed
layout. A 36th cluster would put the share over 2%. The development top's
sign-off passed every check but ``record`` (its power had changed, and the
run was not recording) and ``levels`` (the partition's run, likewise).

Base for later changes
----------------------

A later metal-only change to the grade starts from these files of this run.
``flow/eco/check_base.py --write`` made the table, and ``--check`` reads it
back: this run's four files pass, and release 1.4's grade fails on the top's
DEF wiring and GDS geometry (its partition's DEF and GDS differ too, in
cells and wiring).

.. list-table::
   :header-rows: 1

   * - Level
     - File
     - Content
     - Count
     - SHA-256
   * - ``mda_corr_133``
     - ``final.def``
     - file
     - 16,400,737 bytes
     - ``985dfe10b73ecd2103a059dd70c1f6af0ef093e992406ebad7c4097e13da145a``
   * - ``mda_corr_133``
     - ``final.def``
     - cells
     - 38,184 cells
     - ``35993cfae52c34d02035ca41bb56d5e148d3931509744d5ea7c9ebedde5bbfe5``
   * - ``mda_corr_133``
     - ``final.def``
     - wiring
     - 15,446 nets, 2 special
     - ``2101c65ca832efc48b156df8e1dd35fea296242adaa73929f41b3eb6eafea424``
   * - ``mda_corr_133``
     - ``final.def``
     - pins
     - 150 pins
     - ``910364a7734d1d557290dab47cc650e4c1069d71ea69d49a9beed1fba4b83c40``
   * - ``mda_corr_133``
     - ``final.def``
     - floorplan
     - 139 rows
     - ``4300d221a62556d787fe0d22e4f57c262b0d47ce75deac08e99e50e0f1ac3e5d``
   * - ``mda_corr_133``
     - ``final.gds``
     - file
     - 17,474,728 bytes, written 2026-12-23 07:12:10
     - ``484ac48038815e2b5fca17718636db540a7ae32b57646a0c4035f22c50591299``
   * - ``mda_corr_133``
     - ``final.gds``
     - geometry
     - 294,662 elements in 209 structures
     - ``4362dc0876e69489de7d60351364f8527f0ca7282d8fe15eeafab68e88061e93``
   * - ``mda_top_133``
     - ``final.def``
     - file
     - 28,728,033 bytes
     - ``39731e074c29c0427808e7bd617268aba689f8681c3c563e894da4303a1831ef``
   * - ``mda_top_133``
     - ``final.def``
     - cells
     - 58,229 cells
     - ``6c811a49210b26a2006e00aa30fa114cdc07265a082a8b546e2fd55544f7fbf9``
   * - ``mda_top_133``
     - ``final.def``
     - wiring
     - 23,786 nets, 2 special
     - ``53068aedfaf1fcc93e8be1718c98c5218355c6ebf84df75c22349d828c57bfb5``
   * - ``mda_top_133``
     - ``final.def``
     - pins
     - 217 pins
     - ``dcc783aaf23504512687ed76f00fdd6a3617ae09fcaaddc942d8dcfaf881e64b``
   * - ``mda_top_133``
     - ``final.def``
     - floorplan
     - 583 rows
     - ``2d685f68cd2833810e0a9d46cc7bab7dd2e9cf243db7d7c5704dc3baa92e5242``
   * - ``mda_top_133``
     - ``final.gds``
     - file
     - 47,061,558 bytes, written 2026-12-23 07:29:20
     - ``e17595e9369020a6d6d0e795a3f3daaf5f461913c6e7cbd49e9d05503128559d``
   * - ``mda_top_133``
     - ``final.gds``
     - geometry
     - 782,426 elements in 360 structures
     - ``579f687e5bf9255b7801d601ba05192b4da835b3fee52907b760ad51d54ec169``

What was not run or not judged
------------------------------

* ``--release`` leaves the extra DRC rules out over 10,000 cells, so at the
  tops they were judged by ``make signoff`` alone. No level's metal density
  was checked, which is the command's own note.
* The top is timed through the partition's Liberty views; flat timing covers
  the paths inside the partitions. The typical corner was timed only by the
  sign-off command.
* Thin margins: the top's farthest register is 149.9 um from its spare
  cluster against 150 um; the top's cells leave 627 um2 under 54%; the
  partition's hold at the fast corner is +0.070 ns; the tightest early
  budget is ``rd_a_valid`` at +0.046 ns.
* The stricter antenna deck ran on the grade's top GDS only. The other top
  GDS files of this release are release 1.4's in geometry.
* Power is sign-off's, from a run without cell delays, so glitch power is
  left out, as in release 1.4. The plan's figures per gate are estimates;
  only the level totals are measured.
* A gate held open is caught by its edge count on the workload
  (``scripts/gate_mutants.py``), not by the bench; the class of such a
  change as power only is the script's reading, not a proof.
