Flat timing across both levels, trial on the placed top
=======================================================

Sign-off times each level alone, and the top reads the partition through its
Liberty view, so nothing there checks that the partition's port budgets match
what the top really delivers. ``make flat-timing`` links the top's netlist
with the partition's netlist under all four instances, reads the top's SPEF
and the partition's SPEF once for each of ``u_corr0`` to ``u_corr3``, and
times the top's own SDC of each mode. The partitions get their clock and
constraints from the top's clock definitions. Every mode and corner runs in a
session of its own with one corner loaded, the slow corner with the max RC
SPEF and the fast corner with the min RC one, and the SDC's 5% derates.

The run fails on negative setup or hold slack (recovery and removal
included), on any unconstrained endpoint, on any driver with a load but no
parasitics, and on a missing input. It copies its inputs into
``build/flat/inputs`` first, since either level may write them again
meanwhile, and lists where each came from and its date.

This run is a trial. The partition is routed and signed off, but the top is
only placed. Its parasitics are a placement estimate and its clocks are
ideal, because the top has no tree yet and its clock port drives 3,629 cells
straight. The rerun on the routed top needs no options::

    make flat-timing                        # routed top, sign-off's final.v and SPEFs
    make flat-timing FLAT_TOP_STAGE=placed  # this trial

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - ``mda_top``
     - ``build/mda_top/placed.v``
     - placement estimate from ``build/mda_top/placed.def`` (``build/flat/top_placed.spef``), the same at both corners
   * - ``mda_corr``, four times
     - ``build/signoff/mda_corr/layout/final.v``
     - ``build/signoff/mda_corr/parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``

The layout tool wrote the estimate's SPEF with capacitances a million times
too large and resistances a million times too small for the units in its
header (0.1356 pF of wire on ``_00001_`` came out as 135647 pF). OpenROAD
writes the same estimate with the right units, so it writes this file. Every
loaded driver was annotated.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Failing hold endpoints (top, each partition)
   * - func
     - slow
     - +0.642
     - 0
     - -0.582
     - -64.88
     - 116, 32
   * - func
     - fast
     - +3.101
     - 0
     - -0.236
     - -30.95
     - 128, 38
   * - shift
     - slow
     - +21.94
     - 0
     - -0.582
     - -64.88
     - 116, 32
   * - shift
     - fast
     - +26.54
     - 0
     - -0.236
     - -30.94
     - 128, 38

Each session took 3 s and the whole target 18 s on 4 threads. There were no
unconstrained endpoints and no unannotated drivers with a load. The target
fails, as it must, on hold.

Every hold miss is an SRAM's data input. At the top they are the banks'
``A_DIN`` pins (worst ``u_bank2.u_sram/A_DIN[24]``, -0.58 ns at the slow
corner, against an SRAM hold time of 0.87 ns). In each partition they are the
32 ``A_DIN`` pins of ``u_surface_ram.u_macro``. Both are expected here. The
SRAM clocks are taken 0.5 ns early by the clock tree, and the hold buffers
come with the top's tree and repair, so ideal clocks take that lead away.
With a tree built on a scratch copy of the placed top, which was used only to
test the scripts, the partitions had no hold miss at all.

The worst setup path in ``func`` is the partition reset, from the top's
core reset synchronizer to ``u_corr1/u_read_b.entry_q[1][14]`` (recovery,
+0.64 ns). It arrives at ``u_corr1/rst_n`` 4.67 ns after the clock, which is
over the partition's 3.40 ns budget::

    u_corr1/u_read_b.entry_q[1][14]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    7.94    7.30    0.64 (MET)

Partition ports
---------------

Each port is measured at the partition's own cell on it, the first loads of
an input and the driver of an output. The late figure of an input is its
latest arrival, and that of an output is the part of the period that the top
takes after the pin, setup time included. The early figures are the
earliest arrival of an input and, for an output, the hold that the top asks
for. All count from the mean clock arrival at the partition's registers, so
they read as the ``-max`` and ``-min`` delays of the partition's own SDC,
whose budgets are 3.4012 ns and 0.0 ns on every port in ``func``.

.. list-table:: Worst over the four copies, ``func``, late at the slow corner and early at the fast one (ns)
   :header-rows: 1

   * - Interface
     - Dir
     - Budget now (late, early)
     - Measured late
     - Worst copy
     - Measured early
     - Proposed (late, early)
   * - ``pt_``
     - in
     - 3.40, 0.0
     - 1.70
     - ``u_corr1`` (``pt_cfg[4]``)
     - 0.14
     - 2.2, 0.0
   * - ``pt_``
     - out
     - 3.40, 0.0
     - 1.59
     - ``u_corr1`` (``pt_done``)
     - 0.15
     - 2.1, 0.0
   * - ``rd_a_``
     - in
     - 3.40, 0.0
     - 1.83
     - ``u_corr1`` (``rd_a_data[26]``)
     - 0.13
     - 2.4, 0.0
   * - ``rd_a_``
     - out
     - 3.40, 0.0
     - 0.69
     - ``u_corr3`` (``rd_a_addr[5]``)
     - 0.10
     - 1.2, 0.0
   * - ``rd_b_``
     - in
     - 3.40, 0.0
     - 1.62
     - ``u_corr3`` (``rd_b_data[16]``)
     - 0.14
     - 2.2, 0.0
   * - ``rd_b_``
     - out
     - 3.40, 0.0
     - 0.77
     - ``u_corr3`` (``rd_b_addr[2]``)
     - 0.10
     - 1.3, 0.0
   * - ``pk_``
     - in (``pk_ready``)
     - 3.40, 0.0
     - 2.40
     - ``u_corr0``
     - 0.32
     - 3.0, 0.2
   * - ``pk_``
     - out
     - 3.40, 0.0
     - 1.84
     - ``u_corr0`` (``pk_data[11]``)
     - 0.10
     - 2.4, 0.0
   * - ``rst_n``
     - in
     - 3.40, 0.0
     - 4.67
     - ``u_corr1``
     - 1.20
     - 5.2, 1.05
   * - ``scan_``
     - in (``scan_en``)
     - 3.40, 0.0
     - 4.29
     - ``u_corr3``
     - 0.07
     - 4.8, 0.0
   * - ``scan_``
     - out
     - 3.40, 0.0
     - 3.36
     - ``u_corr3`` (``scan_out[0]``)
     - 0.06
     - 3.9, 0.0

A proposed late budget is the measured figure plus 0.5 ns, rounded up to
0.1 ns, and an early one the measured figure less 0.1 ns, rounded down to
0.05 ns. The 0.5 ns covers what the placed top still lacks (its tree, its
routing and its repairs), and the rerun on the routed top uses 0.25 ns
(``FLAT_MARGIN_LATE``). Each session writes its own table to
``build/flat/MODE/CORNER/boundary.rpt``, and every port of every copy to
``boundary.tsv`` beside it.

After the 0.25 ns uncertainty, the stream interfaces leave the partition 5.9
to 7.6 ns of the period, where today's budgets leave it 4.85 ns, so their
budgets can only come down. Three budgets
are too small and must go up before the partition is signed off again:

* ``rst_n`` reaches the partitions 3.30 to 4.67 ns after the clock, through
  the top's reset tree to all four partitions and the top's own flops. The
  partition was closed against 3.40 ns.
* ``scan_en`` reaches them 3.38 to 4.29 ns after the clock in ``func``. The top
  gives its ``scan_en`` port a quarter of the period (2.13 ns) and then
  buffers it to every flop.
* In ``shift`` the scan inputs arrive at 11.74 ns and ``rst_n`` at 14.87 ns,
  against the partition's 10 ns (a quarter of 40 ns), since the top's own
  ports already take 10 ns. The shift budget of ``scan_`` and ``rst_n``
  should be 40% (16 ns), which leaves 24 ns for a chain's single hop.

``pk_ready`` is the one stream input that is not registered at the
partition, and it is the latest of them (2.40 ns at ``u_corr0``). Note that
the worst copy differs by interface. ``u_corr3``, whose streams run through
the south strip, binds the read requests, and ``u_corr0`` and ``u_corr1``
bind ``pk_`` and ``pt_``.

Which checks were seen to fail
------------------------------

Each of the run's own checks was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``CORR_SIGNOFF=build/signoff/none``
     - ``FAIL missing input build/signoff/none/layout/final.v``, before any timing
   * - the partition's SPEF cut after 7,000 of its nets
     - ``FAIL flat func slow: 33172 loaded drivers without parasitics and 0 in part, over 0``
   * - the top's own placement SPEF read under ``-path u_corr0``
     - the timer stops on a net that leaves ``u_corr0`` by a port, and the session fails
   * - the ``func`` SDC without the ``res_`` output delays
     - ``FAIL flat func slow: 33 unconstrained endpoints``
   * - the placed top as it is
     - ``FAIL flat func slow: hold WNS -0.582 ns``, at every mode and corner

Utilization
-----------

``scripts/check_floorplan.py`` gives the partition's utilization as the plan
defines it, but it needs a targets file for every level and gives every
macro the 20 um halo on its pin edge, partitions included. The plan gives a
partition 5 um all round, and the top has no targets file yet, so
``scripts/utilization.py`` computes the figure alone. It reads the die's
outline, takes the core from the rows' margins, and subtracts the notch and
every SRAM and partition with its halo. On the partition it gives exactly
what the floorplan check gives.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Free area (um2)
     - Standard cells (um2)
     - Utilization
   * - ``mda_corr``
     - placed
     - 506,457
     - 243,235
     - 48.0%
   * - ``mda_corr``
     - routed
     - 506,457
     - 251,175
     - 49.6%
   * - ``mda_top``
     - placed, no tree
     - 1,076,568
     - 389,016
     - 36.1%

The top's core is 6,707,634 um2, of which the notch takes 1,707,031 um2 and
the eight banks and four partitions with their halos 3,924,035 um2. The
plan's estimate was about 40%, and the tree and repairs usually add 15 to
20% of cell area, which would bring the top to 41 to 43%. Against 52% this
stays the tightest budget of the top, as DR8 found.

What was not run
----------------

* The top is placed, not routed. Its parasitics are an estimate, the same at
  both corners, and its clocks are ideal, so no figure above includes clock
  skew between the levels. The proposed budgets are therefore provisional,
  and the rerun on the routed top sets the ones that go into the partition's
  SDC and its sign-off configuration.
* The typical corner was not run.
* The run reads each partition copy with the same SPEF. Mirrored copies
  (``u_corr2``, ``u_corr3``) have the same wires, so this is exact.

Routed run and the budget revision
----------------------------------

``make flat-timing`` then ran on both routed levels, from the top's whole
sign-off run (``build/signoff/mda_top``, partition 611.52 um wide, commit
ba232f5) and the partition's (``build/signoff/mda_corr``). Every mode and
corner passes. The 14 reserved input bits that the RTL never reads
(``lk_side[7:5]``, ``rp_wdata[31:21]``) come out of ``check_setup`` as
endpoints of their own; the script now leaves out input ports that drive
nothing and prints them, as sign-off's structure check allows them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.928
     - +0.232
   * - func
     - fast
     - +3.094
     - +0.075
   * - shift
     - slow
     - +7.275
     - +0.124
   * - shift
     - fast
     - +8.024
     - +0.056

The partition's budgets were then revised once from the arrivals at its
ports: the latest over the four copies at the slow corner plus 0.25 ns, and
the earliest at the fast corner less 0.1 ns (``boundary.rpt`` of each run).

.. list-table:: Functional mode, ns from the mean clock arrival
   :header-rows: 1

   * - Ports
     - Latest arrival
     - Budget before
     - Budget after (late, early)
   * - ``pt_start``, ``pt_cfg`` in
     - 1.674
     - 3.401, 0
     - 2.0, 0.0
   * - ``pt_done`` out
     - 1.441
     - 3.401, 0
     - 1.7, 0.05
   * - ``rd_a_valid``, ``rd_a_data`` in
     - 2.062
     - 3.401, 0
     - 2.4, 0.0
   * - ``rd_a_req``, ``rd_a_addr`` out
     - 0.695
     - 3.401, 0
     - 1.0, 0.0
   * - ``rd_b_valid``, ``rd_b_data`` in
     - 1.913
     - 3.401, 0
     - 2.2, 0.0
   * - ``rd_b_req``, ``rd_b_addr`` out
     - 0.788
     - 3.401, 0
     - 1.1, 0.0
   * - ``pk_ready`` in
     - 3.185
     - 3.401, 0
     - 3.5, 0.1
   * - ``pk_valid``, ``pk_data`` out
     - 1.670
     - 3.401, 0
     - 2.0, 0.0
   * - ``rst_n`` in
     - 3.625
     - 3.401, 0
     - 3.9, 0.6
   * - ``scan_mode``, ``scan_en``, ``scan_in`` in
     - 4.162
     - 3.401, 0
     - 4.5, 0.0
   * - ``scan_out`` out
     - 3.253
     - 3.401, 0
     - 3.6, 0.0

In shift mode the functional ports keep a quarter of the 40 ns period. The
reset and scan nets cross the die, so ``rst_n`` (13.525 ns) goes from 10 to
13.8 ns, the scan inputs (11.942 ns) to 12.2 ns and ``scan_out`` (11.127 ns)
to 11.4 ns. Three budgets were too small before the revision: ``rst_n``,
``scan_en`` in functional mode and the scan ports in shift. The partition
met the old ones alone, and the flat run shows the top meeting the real
arrivals, but the partition is now closed again against the new ones.
