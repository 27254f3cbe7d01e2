The 133 MHz grade
=================

The grade is release 1.3's function at 7.5 ns, in the same outlines, pins
and supply points (``doc/spec.rst``, section The 133 MHz grade). This
record covers the runs that designed it, up to the commit that release 1.4
builds. The release run itself is in ``runs/release_1_4.rst``.

Release 1.3 at 7.5 ns
---------------------

Release 1.3's routed databases were rebuilt from its checkout (both DEFs
matched ``runs/release_1_2.rst``'s digests) and timed with the grade's
constraints by ``make retime-mda_corr RETIME_SDC_LEVEL=mda_corr_133`` and
``make retime-mda_top RETIME_SDC_LEVEL=mda_top_133``, on the flow's own
extraction. Only the bank reads were under +0.3 ns::

    mda_top   func  setup SRAM reads          20   +0.189  u_bank2.u_sram/B_DOUT[1] -> u_bank2.rd_data[1]
    mda_corr  func  setup SRAM reads           0   +0.390  u_surface_ram.u_macro/A_DOUT[8] -> read_data_q[8]
    mda_corr  func  setup surface and peak     0   +0.373  u_peak.left_q[2] -> u_peak.curvature_q[31]
    mda_top   func  setup other                0   +0.333  u_detector.q_square[0] -> u_detector.power[31]

The specification gives every class and the plan that follows from it.

Builds
------

Each build ran both levels to GDS with the grade's configurations
(``flow/mda_corr_133``, ``flow/mda_top_133``) and the sign-off command on
each. Figures are sign-off's unless marked as the flow's.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Partition setup / hold (ns)
     - Top setup / hold (ns)
     - Top utilization
   * - ``grade_133_a``
     - 7.5 ns constraints, SRAM clock lead 0.8 ns, SRAM hold margin
       0.30 ns, spare sites 3 um inside the routed reach
     - +0.568 / +0.096
     - +0.390 / +0.088
     - 53.96%
   * - ``grade_133_b``
     - partition budgets revised from ``grade_133_a``'s flat timing, bank
       clocks also led from their first read register (review G1)
     - +0.290 / +0.098
     - +0.256 / +0.084
     - 53.5%
   * - ``grade_133_c``
     - ``pt_done`` late and ``rst_n`` early budgets widened
     - +0.511 / +0.064
     - +0.619 / +0.063
     - 53.6%
   * - ``grade_133_d``
     - the ports that meet a register at the partition's pin take half
       the period
     - +0.306 / +0.093
     - +0.446 / +0.039
     - 53.6%

``grade_133_a`` failed only the record check at both levels, and at the
top the levels check, because the partition's run had no record yet. Its
top needed a change before placement could finish. The spare site search
reached 149 um of cover with 34 clusters and left the farthest register at
145.0 um, a hair over the 145 um that the flow held back from the routed
check's 150 um. The grade's flow holds 3 um back instead; legalization had
moved release 1.3's farthest register by 2.6 um, and the grade's routed
tops came to 148.8, 144.6, 147.6 and 143.3 um.

The review of the plan (``doc/design_review.rst``, G1 to G8) found that
the bank reads had gained only 0.2 ns from the larger lead, since some read
registers hang on near leaves. ``grade_133_b`` led the bank clocks from
the earliest read register as well. Its flow timing put the bank reads at
+0.502 ns, but sign-off's worst path moved to the read router's round
select (``part_round[0]`` to ``out_data[25]``, +0.256 ns), a long net of
repeaters that the flow's extraction priced at +0.655 ns.

Flat timing of ``grade_133_b`` passed in every mode and corner, but the
new check of the partition's arrivals against its budgets
(``make check-budgets-133``) failed on two ports::

    FAIL func slow late pt_done: 1.757 ns against 1.20 ns (-0.557), at u_corr3/pt_done
    FAIL func fast early rst_n: 0.437 ns against 0.85 ns (-0.413), at u_corr2/rst_n

The top's path from ``pt_done`` had moved from 0.929 to 1.757 ns between
the two builds, and its reset tree had moved the early edge of ``rst_n``.
Both budgets were widened (``pt_done`` to 2.5 ns late, ``rst_n`` to 0.2 ns
early), which costs nothing inside the partition, where ``pt_done`` leaves
a register at the pin and the removal of ``rst_n`` kept +1.03 ns at the
fast corner. ``grade_133_c`` signed off at both levels and passed flat
timing, but the budget check failed again, now at ``pk_data``::

    FAIL func slow late pk_data: 1.696 ns against 1.20 ns (-0.496), at u_corr3/pk_data[2]

Each build of the top moves its paths from the partition's registered
outputs by up to 0.8 ns, because they have several nanoseconds of slack
and its repair never sees the budgets. ``grade_133_d`` gives every port
that meets a register at the partition's pin half the period, 3.75 ns,
and keeps the measured figures for ``rst_n`` and the scan ports
(``doc/spec.rst``, section Partition budgets). Its first budget check
failed once more, in shift, where the scan input of ``u_corr0`` arrived at
12.798 ns against 12.7 ns::

    FAIL shift slow late scan_in: 12.798 ns against 12.70 ns (-0.098), at u_corr0/scan_in[0]

The scan ports and ``rst_n`` then took half the shift period, 20 ns. The
shift budgets are read by sign-off alone, not by the layout, so the
partition's layout stayed as it was and only its sign-off ran again.

Checks of grade_133_d
---------------------

``runs/mda_top_133_routed.png`` is the grade's routed top
(``make picture-routed-mda_top_133``), with the partitions' column on the
west, the eight banks under the notch and the logic strip between them, as
in release 1.3.

Flat timing across both levels, from the two sign-off runs
(``make flat-timing-133``)::

    flat func slow: setup WNS 0.446 ns, TNS 0.000 ns, hold WNS 0.302 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat func fast: setup WNS 2.075 ns, TNS 0.000 ns, hold WNS 0.078 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat shift slow: setup WNS 5.788 ns, TNS 0.000 ns, hold WNS 0.222 ns, TNS 0.000 ns, 0 unconstrained endpoints
    flat shift fast: setup WNS 6.870 ns, TNS 0.000 ns, hold WNS 0.044 ns, TNS 0.000 ns, 0 unconstrained endpoints

The partition's tightest budgets after the change (``make
check-budgets-133``, which ends in ``BUDGETS PASS``)::

    pass func slow late rst_n: 4.121 ns against 4.30 ns (+0.179), at u_corr3/rst_n
    pass func slow late scan_out: 3.357 ns against 3.50 ns (+0.143), at u_corr0/scan_out[0]
    pass func fast early rst_n: 0.667 ns against 0.20 ns (+0.467), at u_corr2/rst_n

The clock report at the slow corner (``make clock-report-133``)::

    clock slow clk, top     registers:  3643 sinks, 2.250 to 2.655 ns, mean 2.347 ns, skew 0.405 ns
    clock slow clk, u_corr0: 0.920 ns at its pin (u_corr0/clkbuf_0_clk/A), 1.394 ns inside, against 1.410 ns in its own view, -0.033 ns from the top's mean

The other checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-footprint-133``
     - ``FOOTPRINT PASS``: outline, 217 pins, pin order (44 on the notch
       edge, 171 on the south edge), 74 VDD and 74 VSS supply points, LEF
       macro and pins; the self-test fails its moved and missing pins
   * - ``check-final-mda_corr_133``, ``check-final-mda_top_133``
     - utilization 52.9% and 53.6%; 4 chains of 498 to 501 flops and 9
       chains of 117 to 452, spare flops off the chains
   * - ``check-spares-mda_corr_133``, ``check-spares-mda_top_133``
     - share 1.35% and 1.92%, farthest register 143.8 and 143.3 um
   * - ``scan-shift-133-LEVEL``, ``xprop-133-LEVEL``
     - 25 chains at the top, longest 501, every bit shifted; four-state
       runs pass; every bad netlist fails
   * - ``sram-hold-mda_corr_133``, ``sram-hold-mda_top_133``
     - below

SRAM inputs
-----------

Hold at every SRAM input at the fast corner, on sign-off's parasitics
(``make sram-hold-mda_corr_133 sram-hold-mda_top_133``), worst of each pin
group over every SRAM of the level:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Count
     - Worst hold (ns)
   * - partition
     - ``A_ADDR``
     - 9
     - +0.291
   * - partition
     - ``A_DIN``
     - 32
     - +0.345
   * - partition
     - ``A_BM``
     - 32
     - no path
   * - partition
     - ``A_MEN``
     - 1
     - +0.369
   * - partition
     - ``A_WEN``
     - 1
     - +0.361
   * - partition
     - ``A_REN``
     - 1
     - +0.467
   * - top
     - ``A_ADDR``
     - 72
     - +0.378
   * - top
     - ``A_DIN``
     - 256
     - +0.218
   * - top
     - ``A_BM``
     - 256
     - no path
   * - top
     - ``A_MEN``
     - 8
     - +0.378
   * - top
     - ``A_WEN``
     - 8
     - +0.380
   * - top
     - ``A_REN``
     - 8
     - no path
   * - top
     - ``B_ADDR``
     - 72
     - +0.354
   * - top
     - ``B_DIN``
     - 256
     - no path
   * - top
     - ``B_BM``
     - 256
     - no path
   * - top
     - ``B_MEN``
     - 8
     - +0.384
   * - top
     - ``B_WEN``
     - 8
     - no path
   * - top
     - ``B_REN``
     - 8
     - +0.374

Every input with a path keeps +0.21 ns or more, and bank 0's ``B_ADDR[0]``,
+0.089 ns in release 1.3, is no longer the worst pin. The pins with no
path are tied in the wrappers: the byte masks, the read enable of the
banks' write port and the write inputs of their read port.

Trial of make signoff
---------------------

``rel14_trial`` was one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
a fresh clone of commit a8603d9 with an empty build folder, started at
19:24. It was stopped at 21:20, when it reached the grade's sign-off,
because a8603d9 still held ``grade_133_c``'s partition budgets. Every step
before that passed, and commits after a8603d9 change only the grade's
partition constraints and documents, so these results stand for the
117.6 MHz levels of 04ed8d9::

    SIGNOFF PASS mda_corr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mda_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS mda_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS mda_top_eco2: 31 passed; not applicable: rebuilt, faults, record

The lock check was not applicable at ``mda_corr`` and ``mda_top``, because
the originals of the locked files were not beside the clone when those two
ran; it passed at the three ECO levels. The base check found the rebuilt
``mda_corr``, ``mda_corr_eco`` and ``mda_top`` equal to
``runs/release_1_2.rst``'s record (DEF by SHA-256, GDS but for its
timestamps), and flat timing, scan, four-state, floorplan and spare checks
gave release 1.3's figures (func setup +1.185, +1.185 and +1.162 ns for the
frozen levels, the ECO partitions and both changes).

Not run
-------

``signoff run --release`` ran on the working build of ``grade_133_d``,
each level with an output folder of its own, and on the trial's build for
the 117.6 MHz levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Build, threads, time
   * - ``mda_corr_133``
     - ``SIGNOFF PASS mda_corr_133: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``
     - ``grade_133_d``, 3, 1,095 s
   * - ``mda_top_133``
     - ``SIGNOFF PASS mda_top_133: 31 passed; not applicable: frozen,
       rebuilt, faults``
     - ``grade_133_d``, 3, 1,842 s
   * - ``mda_corr``
     - ``SIGNOFF PASS mda_corr: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - ``rel14_trial``, 3, 1,068 s
   * - ``mda_top``
     - ``SIGNOFF PASS mda_top: 31 passed; not applicable: frozen, rebuilt,
       faults``
     - ``rel14_trial``, 3, 1,958 s
   * - ``mda_corr_eco``
     - ``SIGNOFF PASS mda_corr_eco: 31 passed; not applicable: rebuilt,
       levels, faults``
     - ``rel14_trial``, 3, 913 s
   * - ``mda_top_eco``
     - ``SIGNOFF PASS mda_top_eco: 32 passed; not applicable: rebuilt,
       faults``
     - ``rel14_trial``, 3, about 1,900 s (the time was not recorded)
   * - ``mda_top_eco2``
     - ``SIGNOFF PASS mda_top_eco2: 32 passed; not applicable: rebuilt,
       faults``
     - ``rel14_trial``, 8, 1,063 s

``--release`` leaves the extra DRC rules out over 10,000 cells by the
command's own rule; the grade's top judged them in its own run.

``--release`` ran here on the working build of ``grade_133_d``. Release
1.4's single ``make signoff`` from an empty build folder then ran at d3606b4
(``runs/release_1_4.rst``). Its partition is ``grade_133_d``'s byte for
byte, but its top is not: ``grade_133_d``'s top netlist had been mapped
against ``grade_133_a``'s partition view, which the synthesis stamp did not
count, so the top figures of this record belong to that development build
only. Neither level's metal density was
checked, and the typical corner was only timed by the sign-off command. The
review ran no layout or simulation of its own.
