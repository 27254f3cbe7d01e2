Release 1.4
===========

Release 1.4 adds the 133 MHz grade, ``mda_top_133`` with four copies of
``mda_corr_133`` at 7.5 ns (``doc/spec.rst``, section The 133 MHz grade;
``runs/grade_133.rst``), to release 1.3's five 117.6 MHz levels, which do
not change.

``release_1_4`` is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit d3606b4 with an empty build folder and the locked
originals beside it. It rebuilt the five 117.6 MHz levels, the partition's
ECO and the throttle flag as release 1.3 did, then both grade levels to GDS
with their sign-off and checks, and last the hand-off of all four
variants. It started at 23:24 and took 9,182 s (153 minutes); make ended
with status 0, so every step passed. Commit 40c1fce after it adds the
partitions' views to the top's synthesis stamp (below). The other commits
after d3606b4 change documents, records and the grade's routed picture.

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

The lock check passed at all seven levels. ``--record`` wrote the figures
of all seven runs to ``runs/signoff.csv``: the rows of the five 117.6 MHz
levels and of ``mda_corr_133`` came out unchanged, and those of
``mda_top_133`` changed (below).

``signoff run --release`` then ran on the same build folder, each level with
an output folder of its own (``build/release/LEVEL``), started as soon as
the level's own sign-off report existed, with at most two side by side
with the rest of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Threads, time
   * - ``mda_corr``
     - ``SIGNOFF PASS mda_corr: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 3, 977 s
   * - ``mda_top``
     - ``SIGNOFF PASS mda_top: 31 passed; not applicable: frozen, rebuilt,
       faults``
     - 3, 1,836 s
   * - ``mda_corr_eco``
     - ``SIGNOFF PASS mda_corr_eco: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 3, 1,003 s
   * - ``mda_top_eco``
     - ``SIGNOFF PASS mda_top_eco: 32 passed; not applicable: rebuilt,
       faults``
     - 3, 1,568 s
   * - ``mda_top_eco2``
     - ``SIGNOFF PASS mda_top_eco2: 32 passed; not applicable: rebuilt,
       faults``
     - 3, 1,790 s
   * - ``mda_corr_133``
     - ``SIGNOFF PASS mda_corr_133: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``
     - 3, 1,018 s
   * - ``mda_top_133``
     - ``SIGNOFF PASS mda_top_133: 31 passed; not applicable: frozen,
       rebuilt, faults``
     - 6, 1,130 s

A release run over 10,000 cells leaves the kit's extra DRC rules out by the
command's own rule, so the four top GDS files were judged with them by
``make signoff`` alone: 0 markers at each (``mda_top`` 1,644 s,
``mda_top_eco`` 1,541 s, ``mda_top_eco2`` 1,366 s, ``mda_top_133``
1,582 s, 8 threads). The partitions' own runs judge them by default.

The 117.6 MHz levels
--------------------

``flow/eco/check_base.py`` held the rebuilt ``mda_corr``, ``mda_corr_eco``
and ``mda_top`` to ``runs/release_1_2.rst``'s digests before the throttle
flag was laid out::

    PASS mda_top final.def: SHA-256 equal to the record
    PASS mda_top final.gds: not byte for byte the recorded file, only its library and structure timestamps differ (written 2026-12-22 23:38:34, recorded 2026-12-22 00:23:35); geometry equal
    BASE PASS

with the same two lines for each partition, and failed, as it must, on the
top's DEF with one cell moved. Every figure of the five
sign-off reports, of flat timing (func setup +1.185, +1.185 and +1.162 ns
for the frozen levels, the ECO partitions and both changes), of the clock
report and of the scan, four-state, floorplan and spare checks is release
1.3's (``runs/release_1_3.rst``).

The 133 MHz grade
-----------------

Slack is the worst over both modes, in ns, from the two sign-off reports.
The top is timed through the partition's Liberty views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr_133``
     - ``mda_top_133``
   * - setup WNS, slow
     - +0.306 (``scan_en`` into ``u_surface_ctrl.lane_shift_q``, func)
     - +0.458 (bank 6's ``B_DOUT[0]`` into ``u_bank6.rd_data[0]``)
   * - hold WNS, fast
     - +0.093 (``u_peak.previous_q[24]`` into a lane's scan input)
     - +0.067 (``scan_in[0]`` into ``u_read_router.out_data[197]``)
   * - removal, fast, func / shift
     - +0.309 / +0.109 (``rst_n``)
     - +0.309 / +0.236
   * - clock latency, skew, port skew, slow
     - 1.410, 0.068, 0.039
     - 2.109, 0.465, 0.359
   * - logic cells (synthesized netlist, no spares)
     - 12,877
     - 15,956; 67,464 in all
   * - placed cells, spares included
     - 15,463
     - 23,597
   * - cell area, die area (um2)
     - 254,943, 597,794
     - 409,955, 6,268,886
   * - utilization, spares included
     - 52.9%
     - 53.5%
   * - wire length (mm)
     - 549.5
     - 1,763.3
   * - power at the workload (mW)
     - 13.2 (11.6 at 117.6 MHz)
     - 84.9 (74.5 at 117.6 MHz)
   * - static IR drop, VDD / VSS
     - 0.070% / 0.048%
     - 0.230% / 0.152%
   * - patch interval at five looks
     - 5,121 cycles
     - 5,121 cycles, 38,408 ns
   * - mutants caught, all / control
     - 90% / 100%
     - 93% / 85%

The partition is the one of ``grade_133_d`` (``runs/grade_133.rst``): its
DEF is byte for byte the development build's, and its recorded figures did
not change. The top is not. In the development build the top was
synthesized once, during the first build, because the synthesis stamp did
not count the partition's slow view, which synthesis maps the top against.
The partitions of builds b to d changed that view but not the stamp, so
``grade_133_d`` laid out a netlist of 16,968 cells mapped against a
partition of the first build. From an empty folder the top is mapped against the final
partition: 16,983 cells, and a layout whose figures differ from those in
``runs/grade_133.rst``. These two counts are sign-off's ``synth_cells``,
every cell of the synthesized netlist; the table above gives its
``logic_cells``, the same netlist without buffers and ties (15,956 in this
run).

.. list-table::
   :header-rows: 1

   * - ``mda_top_133``
     - ``grade_133_d``
     - ``release_1_4``
   * - setup / hold WNS (ns)
     - +0.446 / +0.039
     - +0.458 / +0.067
   * - worst hold
     - ``rst_n`` into ``u_core_reset.stage1``, shift
     - ``scan_in[0]`` into ``u_read_router.out_data[197]``
   * - port skew (ns)
     - 0.308
     - 0.359
   * - utilization
     - 53.6%
     - 53.5%
   * - static IR drop
     - 0.196%
     - 0.230%
   * - farthest register from a spare cluster (um)
     - 143.3
     - 146.7
   * - worst SRAM input hold, fast (ns)
     - +0.218 (``A_DIN``)
     - +0.253 (bank 0's ``B_ADDR``)

Commit 40c1fce adds the partitions' LEF and slow view to the stamp, so a
partition rebuilt in place now maps the top again. From an empty folder
every stage runs whatever the stamps hold, so the change cannot alter a
release build. A fresh clone of 40c1fce ran ``make synth-mda_top_133`` and
gave a netlist byte for byte this run's. With a comment appended to the
partition's slow view, the same target then reported ``synth.hash: inputs
changed`` and mapped the top again.

Project checks of the grade
---------------------------

Flat timing across both levels (``make flat-timing-133``)::

    flat func slow: setup WNS 0.458 ns, TNS 0.000 ns, hold WNS 0.247 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat func fast: setup WNS 2.085 ns, TNS 0.000 ns, hold WNS 0.067 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat shift slow: setup WNS 6.414 ns, TNS 0.000 ns, hold WNS 0.247 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat shift fast: setup WNS 7.080 ns, TNS 0.000 ns, hold WNS 0.067 ns, TNS 0.000 ns, 0 unconstrained endpoints

Every partition endpoint passes at every level. The budget check ends in
``BUDGETS PASS``, and fails with every budget cut to 0.1 ns. Its tightest
arrivals::

    pass func slow late rst_n: 3.958 ns against 4.30 ns (+0.342), at u_corr3/rst_n
    pass func slow late scan_out: 3.057 ns against 3.50 ns (+0.443), at u_corr0/scan_out[0]
    pass func fast early pt_cfg: 0.034 ns against 0.00 ns (+0.034), at u_corr2/pt_cfg[5]
    pass func fast early rd_a_data: 0.046 ns against 0.00 ns (+0.046), at u_corr2/rd_a_data[25]

The clock report at the slow corner (``make clock-report-133``)::

    clock slow clk, top     registers:  3644 sinks, 2.000 to 2.470 ns, mean 2.109 ns, skew 0.470 ns
    clock slow clk, u_corr0: 0.745 ns at its pin (u_corr0/clkbuf_0_clk/A), 1.394 ns inside, against 1.410 ns in its own view, +0.030 ns from the top's mean
    clock slow clk, u_bank2.u_sram/B_CLK                 1.345 ns,  10 launching registers at 2.425 ns mean, lead 1.081 ns
    clock slow clk, u_corr0/u_surface_ram.u_macro/A_CLK  1.295 ns,  44 launching registers at 2.139 ns mean, lead 0.844 ns

The banks' write ports lead their launching registers by 0.835 to
0.903 ns and the read ports by 0.585 to 1.081 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-footprint-133``
     - ``FOOTPRINT PASS``: outline, 217 pins, pin order (44 on the notch
       edge, 171 on the south edge), 74 VDD and 74 VSS supply points, LEF
       macro and pins; its self-test fails the moved and the missing pin
   * - ``sram-hold-LEVEL``
     - worst hold at the fast corner of each pin group with a path: top
       ``A_ADDR`` +0.388, ``A_DIN`` +0.292, ``A_MEN`` +0.433, ``A_WEN``
       +0.435, ``B_ADDR`` +0.253, ``B_MEN`` +0.358, ``B_REN`` +0.347;
       partition ``A_ADDR`` +0.291, ``A_DIN`` +0.345, ``A_MEN`` +0.369,
       ``A_WEN`` +0.361, ``A_REN`` +0.467. The byte masks and the unused
       port inputs are tied and have no path
   * - ``check-final-LEVEL``
     - 9 and 20 items pass; 4 chains (498, 501, 501, 501) in the
       partition; 9 chains at the top (446 to 452, and 117 on ``rp_clk``),
       with 16 and 34 spare flops off the chains
   * - ``check-spares-LEVEL``
     - partition 16 clusters, 1.35%, farthest register 143.8 um; top 34
       clusters, 442 cells, 1.92%, 146.7 um; each fails with its reach
       cut 0.1 um below the farthest register
   * - ``scan-shift-133-LEVEL``
     - 4 chains in the partition and 25 at the top, longest 501, shift and
       reset modes pass; the cut chain, the reset held on and, at the top,
       the bypassed reset fail
   * - ``xprop-133-LEVEL``
     - no control output unknown after reset; the floating reset fails
   * - hand-off
     - every item of ``grade133``, 313 MB, and of the three 117.6 MHz
       variants; the views of all pass their check. Each corner's view was
       written in a session of its own: the top's mean clock to output is
       2.678, 1.726 and 1.140 ns at the slow, typical and fast corners

``runs/mda_top_133_routed.png`` is this run's routed top (``make
picture-routed-mda_top_133``).

The kit's stricter antenna deck, with the changes that the sign-off
command's notes give, was run with KLayout on this run's top GDS of the
grade (955 s): 0 items in its 31 categories. It found 0 items on
``grade_133_d``'s top as well (1,119 s).

Base for later changes
----------------------

A later metal-only change to the grade starts from these files of this run.
``flow/eco/check_base.py --write`` made the table, and ``--check`` reads it
back: this run's four files pass, and ``grade_133_d``'s top fails on its
DEF and on its GDS geometry.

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
     - 16,375,013 bytes
     - ``015034431754412cb5f531cf9b39b03c07a3401fade47fb1e63f1d899c294a7c``
   * - ``mda_corr_133``
     - ``final.def``
     - cells
     - 38,415 cells
     - ``413e641da482606b2c09738676015a2d9a074ad3e374349b042f80d1609c74fc``
   * - ``mda_corr_133``
     - ``final.def``
     - wiring
     - 15,423 nets, 2 special
     - ``a4591e2a55bcc79801fb6b31bd1f5555e46419ded6cf9e9e52bdc57efb4e92ab``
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
     - 17,455,816 bytes, written 2026-12-23 01:14:39
     - ``a618e396fafd08667efdde764069b39ad1498fe797fed9b181fdc219d08f5c67``
   * - ``mda_corr_133``
     - ``final.gds``
     - geometry
     - 294,334 elements in 212 structures
     - ``dcbbb891bb58bc7f040c2ffbfd1dec9bc3e9980ccefa1952a8342b89a9ed8daf``
   * - ``mda_top_133``
     - ``final.def``
     - file
     - 28,616,034 bytes
     - ``952177c3680cf87641aa8045fd5af713a6b72b8590a85e1aed5a912830d1642b``
   * - ``mda_top_133``
     - ``final.def``
     - cells
     - 57,813 cells
     - ``280c4dfdfcb151d09d0b78302784438fb381ab4de2338a79bb9cc8a6a0cdf088``
   * - ``mda_top_133``
     - ``final.def``
     - wiring
     - 23,565 nets, 2 special
     - ``6a112f52cca03481822bd01cdc314595401ef9b2667ae0b2edfafdab8ba05309``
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
     - 46,927,678 bytes, written 2026-12-23 01:26:20
     - ``56ab560b6932d791e478ce1295d7d73ad667fda3482bb2302dff9853317da5bf``
   * - ``mda_top_133``
     - ``final.gds``
     - geometry
     - 780,324 elements in 359 structures
     - ``79e1e13f4c0cff25da07461af5fa8488941046684b01663b4cf6d0452e23f2a3``

What was not run or not judged
------------------------------

* ``--release`` leaves the extra DRC rules out over 10,000 cells, so at the
  tops they were judged by ``make signoff`` alone. No level's metal density
  was checked, which is the command's own note.
* The top is timed through the partition's Liberty views; flat timing covers
  the paths inside the partitions. The typical corner was timed only by the
  sign-off command.
* The early arrivals of ``pt_cfg`` and ``rd_a_data`` at the fast corner
  keep +0.034 and +0.046 ns over the partition's early budget of 0 ns. A
  later top build that moves them earlier would break the budget that the
  partition's hold sign-off assumes; flat timing covers this layout.
* The stricter antenna deck ran on the grade's top GDS only. The other top
  GDS files of this release are release 1.3's in geometry, where it found
  none (``runs/release_1_3.rst``, ``runs/release_1_2.rst``).
* The 117.6 MHz top's bank 0 ``B_ADDR[0]`` hold stays +0.089 ns, as in
  release 1.3; that base did not change.
