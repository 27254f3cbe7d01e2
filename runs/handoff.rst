Hand-off of both levels
=======================

Release 1.3
-----------

The last step of ``release_1_3`` (``runs/release_1_3.rst``, commit 3819658)
gathered every item of both levels in three variants: ``frozen``, ``eco``
(the partition's invalid-mark ECO) and ``eco2`` (the throttle flag at the
top, around the ECO partitions), 313 MB each. Every item was built and the
views of all six pass their check. Those of the new variant::

    PASS views of build/handoff/eco2/mda_corr/mda_corr.lef
    PASS views of build/handoff/eco2/mda_top/mda_top.lef

The top's ``pin_order.csv`` in ``eco2`` is the one of ``eco``, line for
line. The figures, written by ``scripts/handoff_figures.py`` from the
delivered reports of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr`` frozen
     - ``mda_corr`` eco
     - ``mda_corr`` eco2
     - ``mda_top`` frozen
     - ``mda_top`` eco
     - ``mda_top`` eco2
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup func slow (ns)
     - +1.361
     - +1.361
     - +1.361
     - +1.186
     - +1.186
     - +1.186
   * - setup func typ (ns)
     - +2.436
     - +2.436
     - +2.436
     - +2.524
     - +2.524
     - +2.340
   * - setup func fast (ns)
     - +2.901
     - +2.901
     - +2.901
     - +3.073
     - +3.073
     - +2.974
   * - hold func slow (ns)
     - +0.319
     - +0.319
     - +0.319
     - +0.319
     - +0.319
     - +0.319
   * - hold func typ (ns)
     - +0.160
     - +0.160
     - +0.160
     - +0.168
     - +0.168
     - +0.168
   * - hold func fast (ns)
     - +0.072
     - +0.072
     - +0.072
     - +0.089
     - +0.089
     - +0.089
   * - setup shift slow (ns)
     - +23.004
     - +23.004
     - +23.004
     - +6.869
     - +6.869
     - +6.869
   * - setup shift typ (ns)
     - +24.152
     - +24.152
     - +24.152
     - +7.536
     - +7.536
     - +7.536
   * - setup shift fast (ns)
     - +24.818
     - +24.817
     - +24.817
     - +7.897
     - +7.897
     - +7.897
   * - hold shift slow (ns)
     - +0.319
     - +0.319
     - +0.319
     - +0.319
     - +0.319
     - +0.319
   * - hold shift typ (ns)
     - +0.160
     - +0.160
     - +0.160
     - +0.164
     - +0.164
     - +0.161
   * - hold shift fast (ns)
     - +0.072
     - +0.072
     - +0.072
     - +0.073
     - +0.073
     - +0.071
   * - IR drop VDD
     - 0.051%
     - 0.051%
     - 0.051%
     - 0.161%
     - 0.161%
     - 0.161%
   * - IR drop VSS
     - 0.043%
     - 0.043%
     - 0.043%
     - 0.118%
     - 0.118%
     - 0.118%

Release 1.2
-----------

The last step of ``release_1_2`` (``runs/release_1_2.rst``, commit e2d4573)
is ``make handoff``, which gathered every item of both levels, frozen and
after the metal-only ECO, from that run's build into ``build/handoff/frozen/``
and ``build/handoff/eco/`` (313 MB each). Every item was built and the views
of all four pass their check::

    LEF build/handoff/frozen/mda_corr/mda_corr.lef: 150 pins (148 signal), outline of 1 rectangles
    Liberty build/handoff/frozen/mda_corr/mda_corr_slow.lib (slow): 141 ports with their arcs, mean clock to output 2.443 ns
    Liberty build/handoff/frozen/mda_corr/mda_corr_fast.lib (fast): 141 ports with their arcs, mean clock to output 1.035 ns
    PASS views of build/handoff/frozen/mda_corr/mda_corr.lef
    LEF build/handoff/frozen/mda_top/mda_top.lef: 217 pins (215 signal), outline of 2 rectangles
    Liberty build/handoff/frozen/mda_top/mda_top_slow.lib (slow): 198 ports with their arcs, mean clock to output 2.667 ns
    Liberty build/handoff/frozen/mda_top/mda_top_fast.lib (fast): 198 ports with their arcs, mean clock to output 1.140 ns
    PASS views of build/handoff/frozen/mda_top/mda_top.lef
    PASS views of build/handoff/eco/mda_corr/mda_corr.lef
    PASS views of build/handoff/eco/mda_top/mda_top.lef

The ECO partition's ``pin_order.csv`` is the frozen one's, line for line.
The spare cells of both masters lie inside their layouts and do not
appear in the views. Before and after the ECO, written by
``scripts/handoff_figures.py`` into ``build/handoff/figures.rst`` and copied
here. Slack is the worst of each mode and corner, in ns, from the sign-off
reports; the drop is the worst static drop against 1.2 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr`` frozen
     - ``mda_corr`` eco
     - ``mda_top`` frozen
     - ``mda_top`` eco
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup func slow (ns)
     - +1.361
     - +1.361
     - +1.186
     - +1.186
   * - setup func typ (ns)
     - +2.436
     - +2.436
     - +2.524
     - +2.524
   * - setup func fast (ns)
     - +2.901
     - +2.901
     - +3.073
     - +3.073
   * - hold func slow (ns)
     - +0.319
     - +0.319
     - +0.319
     - +0.319
   * - hold func typ (ns)
     - +0.160
     - +0.160
     - +0.168
     - +0.168
   * - hold func fast (ns)
     - +0.072
     - +0.072
     - +0.089
     - +0.089
   * - setup shift slow (ns)
     - +23.004
     - +23.004
     - +6.869
     - +6.869
   * - setup shift typ (ns)
     - +24.152
     - +24.152
     - +7.536
     - +7.536
   * - setup shift fast (ns)
     - +24.818
     - +24.817
     - +7.897
     - +7.897
   * - hold shift slow (ns)
     - +0.319
     - +0.319
     - +0.319
     - +0.319
   * - hold shift typ (ns)
     - +0.160
     - +0.160
     - +0.164
     - +0.164
   * - hold shift fast (ns)
     - +0.072
     - +0.072
     - +0.073
     - +0.073
   * - IR drop VDD
     - 0.051%
     - 0.051%
     - 0.161%
     - 0.161%
   * - IR drop VSS
     - 0.043%
     - 0.043%
     - 0.118%
     - 0.118%

Release 1.1
-----------

The last step of ``release_1_1`` (``runs/release_1_1.rst``, commit 3f9e488)
is ``make handoff``, which gathered every item of both levels, frozen and
after the ECO, from that run's build into ``build/handoff/frozen/`` and
``build/handoff/eco/`` (311 MB each). Every item was built and the views of
all four pass their check::

    LEF build/handoff/frozen/mda_corr/mda_corr.lef: 150 pins (148 signal), outline of 1 rectangles
    Liberty build/handoff/frozen/mda_corr/mda_corr_slow.lib (slow): 141 ports with their arcs, mean clock to output 2.228 ns
    Liberty build/handoff/frozen/mda_corr/mda_corr_fast.lib (fast): 141 ports with their arcs, mean clock to output 0.947 ns
    PASS views of build/handoff/frozen/mda_corr/mda_corr.lef
    LEF build/handoff/frozen/mda_top/mda_top.lef: 217 pins (215 signal), outline of 2 rectangles
    Liberty build/handoff/frozen/mda_top/mda_top_slow.lib (slow): 198 ports with their arcs, mean clock to output 2.916 ns
    Liberty build/handoff/frozen/mda_top/mda_top_fast.lib (fast): 198 ports with their arcs, mean clock to output 1.258 ns
    PASS views of build/handoff/frozen/mda_top/mda_top.lef
    PASS views of build/handoff/eco/mda_corr/mda_corr.lef
    PASS views of build/handoff/eco/mda_top/mda_top.lef

The ECO partition's ``pin_order.csv`` is the frozen one's, line for line.
Before and after the ECO, written by ``scripts/handoff_figures.py`` into
``build/handoff/figures.rst`` and copied here. Slack is the worst of each
mode and corner, in ns, from the sign-off reports; the drop is the worst
static drop against 1.2 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr`` frozen
     - ``mda_corr`` eco
     - ``mda_top`` frozen
     - ``mda_top`` eco
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup func slow (ns)
     - +1.358
     - +1.358
     - +0.966
     - +0.966
   * - setup func typ (ns)
     - +2.481
     - +2.479
     - +2.375
     - +2.375
   * - setup func fast (ns)
     - +2.921
     - +2.921
     - +2.971
     - +2.971
   * - hold func slow (ns)
     - +0.288
     - +0.288
     - +0.320
     - +0.320
   * - hold func typ (ns)
     - +0.166
     - +0.167
     - +0.182
     - +0.182
   * - hold func fast (ns)
     - +0.085
     - +0.085
     - +0.092
     - +0.092
   * - setup shift slow (ns)
     - +23.050
     - +23.050
     - +6.858
     - +6.858
   * - setup shift typ (ns)
     - +24.146
     - +24.144
     - +7.531
     - +7.531
   * - setup shift fast (ns)
     - +24.779
     - +24.779
     - +7.895
     - +7.895
   * - hold shift slow (ns)
     - +0.288
     - +0.288
     - +0.320
     - +0.320
   * - hold shift typ (ns)
     - +0.166
     - +0.167
     - +0.182
     - +0.182
   * - hold shift fast (ns)
     - +0.085
     - +0.085
     - +0.092
     - +0.092
   * - IR drop VDD
     - 0.055%
     - 0.055%
     - 0.188%
     - 0.188%
   * - IR drop VSS
     - 0.048%
     - 0.048%
     - 0.123%
     - 0.123%

Release 1.0
-----------

The last step of ``release_1_0`` (``runs/release_1_0.rst``, commit 060545b)
is ``make handoff``, which gathered every item of both levels, frozen and
after the ECO, from that run's build into ``build/handoff/frozen/`` and
``build/handoff/eco/`` (322 MB each). Every item was built and the views of
all four pass their check::

    LEF build/handoff/frozen/mda_corr/mda_corr.lef: 150 pins (148 signal), outline of 1 rectangles
    Liberty build/handoff/frozen/mda_corr/mda_corr_slow.lib (slow): 141 ports with their arcs, mean clock to output 2.357 ns
    Liberty build/handoff/frozen/mda_corr/mda_corr_typ.lib (typ): 141 ports with their arcs, mean clock to output 1.490 ns
    Liberty build/handoff/frozen/mda_corr/mda_corr_fast.lib (fast): 141 ports with their arcs, mean clock to output 0.997 ns
    PASS views of build/handoff/frozen/mda_corr/mda_corr.lef
    Liberty build/handoff/eco/mda_corr/mda_corr_slow.lib (slow): 141 ports with their arcs, mean clock to output 2.360 ns
    Liberty build/handoff/eco/mda_corr/mda_corr_fast.lib (fast): 141 ports with their arcs, mean clock to output 0.998 ns
    PASS views of build/handoff/eco/mda_corr/mda_corr.lef
    LEF build/handoff/frozen/mda_top/mda_top.lef: 217 pins (215 signal), outline of 2 rectangles
    Liberty build/handoff/frozen/mda_top/mda_top_slow.lib (slow): 198 ports with their arcs, mean clock to output 2.743 ns
    Liberty build/handoff/frozen/mda_top/mda_top_typ.lib (typ): 198 ports with their arcs, mean clock to output 1.769 ns
    Liberty build/handoff/frozen/mda_top/mda_top_fast.lib (fast): 198 ports with their arcs, mean clock to output 1.161 ns
    PASS views of build/handoff/frozen/mda_top/mda_top.lef
    PASS views of build/handoff/eco/mda_top/mda_top.lef

Each Liberty view is written in a layout session of its own with one
corner's libraries loaded, so the fast view carries fast delays (0.997 ns of
mean clock to output in the partition against 2.357 ns slow).

The ECO keeps the ports. The pin order files of each level (edge, layer,
order and position of every pin) and the partition's port budgets are byte
for byte the same before and after it. The top's outline in both::

    mda_top: outline (0, 0) (0, 2226.42) (1471.44, 2226.42) (1471.44, 1113.21) (2942.88, 1113.21) (2942.88, 0)

Before and after the ECO, written by ``scripts/handoff_figures.py`` into
``build/handoff/figures.rst`` and copied here. Slack is the worst of each
mode and corner, in ns, from the sign-off reports; the drop is the worst
static drop against 1.2 V. The top is OPEN on its die-area goal only, before
and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr`` frozen
     - ``mda_corr`` eco
     - ``mda_top`` frozen
     - ``mda_top`` eco
   * - verdict
     - PASS
     - PASS
     - OPEN
     - OPEN
   * - setup func slow (ns)
     - +1.293
     - +1.293
     - +1.117
     - +1.117
   * - setup func typ (ns)
     - +2.447
     - +2.446
     - +2.326
     - +2.326
   * - setup func fast (ns)
     - +2.889
     - +2.889
     - +2.921
     - +2.921
   * - hold func slow (ns)
     - +0.302
     - +0.302
     - +0.290
     - +0.290
   * - hold func typ (ns)
     - +0.169
     - +0.169
     - +0.185
     - +0.185
   * - hold func fast (ns)
     - +0.088
     - +0.088
     - +0.103
     - +0.103
   * - setup shift slow (ns)
     - +23.327
     - +23.327
     - +7.135
     - +7.135
   * - setup shift typ (ns)
     - +24.332
     - +24.332
     - +7.681
     - +7.681
   * - setup shift fast (ns)
     - +24.918
     - +24.918
     - +7.981
     - +7.981
   * - hold shift slow (ns)
     - +0.302
     - +0.302
     - +0.290
     - +0.290
   * - hold shift typ (ns)
     - +0.169
     - +0.169
     - +0.185
     - +0.185
   * - hold shift fast (ns)
     - +0.088
     - +0.088
     - +0.103
     - +0.103
   * - IR drop VDD
     - 0.061%
     - 0.061%
     - 0.146%
     - 0.146%
   * - IR drop VSS
     - 0.049%
     - 0.049%
     - 0.170%
     - 0.170%

Worst paths and drops, from the hand-off's copies of the sign-off reports,
the same before and after the ECO::

    mda_top  func slow setup  u_bank2.u_sram -> u_bank2.rd_data[1]$_DFF_P_                         +1.1166
    mda_top  func fast hold   rp_wdata[12] (input) -> u_rp_frontend.wdata_pin[12]$_DFF_PP0_         +0.1026
    mda_corr func slow setup  u_peak.right_q[2]$_DFFE_PN0P_ -> u_peak.curvature_q[31]$_DFFE_PN0P_  +1.2933
    mda_corr func fast hold   rd_a_data[15] (input) -> rd_a_data_q[15]$_DFF_PN0_                   +0.0880

    mda_top   VDD  Worstcase IR drop: 1.75e-03 V   Percentage drop  : 0.15 %
    mda_top   VSS  Worstcase IR drop: 2.04e-03 V   Percentage drop  : 0.17 %
    mda_corr  VDD  Worstcase IR drop: 7.36e-04 V   Percentage drop  : 0.06 %
    mda_corr  VSS  Worstcase IR drop: 5.89e-04 V   Percentage drop  : 0.05 %

The sections below record the first run of the target, on the ``release_1``
build, where the target and its checks were first tried.

First hand-off, from ``release_1``
----------------------------------

``make handoff THREADS=2`` gathered both levels of the frozen design from the
``release_1`` build (``runs/release_1.rst``, commit ef89a90) into
``build/handoff/frozen/``, and tried the same for the ECO. It ran on the
working tree of cdbd853 with the new views SDC of the top and the scripts
below, in about three and a half minutes. Every frozen item was built, and
the views of both levels pass their check. The ECO's items fail where their
sources do not exist yet, which is what the target must do (see the end).

The top's LEF blocked the notch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first LEF of the top, written by ``make views-mda_top`` as the partition's
is, had its blockages over the whole bounding box on every layer, the notch
included, and no OVERLAP shape. A chip placer would have kept the corner-turn
buffer out of the notch that is there for it. The abstract writer only knows
the die's bounding box. ``scripts/check_views.py`` held that LEF to the DEF::

    FAIL LEF blocks Metal4 outside the DEF outline
    FAIL LEF blocks Metal5 outside the DEF outline
    FAIL LEF blocks TopMetal1 outside the DEF outline
    FAIL LEF blocks TopMetal2 outside the DEF outline
    FAIL LEF has no OVERLAP shape equal to the 2-rectangle outline

We now cut each blockage back to the two rectangles of the L read from the
DEF's ``DIEAREA``, and add them as the OVERLAP layer
(``scripts/lef_outline.py``, run by the LEF rule of the Makefile and by the
hand-off). The partition's rectangular LEF is left as written. OpenROAD reads
the new LEF as one block of 3,046.08 x 2,207.52 um with 217 pins and 24
blockage shapes. After the fix::

    LEF build/handoff/frozen/mda_top/mda_top.lef: 217 pins (215 signal), outline of 2 rectangles
    Liberty build/handoff/frozen/mda_top/mda_top_slow.lib (slow): 198 ports with their arcs, mean clock to output 3.126 ns
    Liberty build/handoff/frozen/mda_top/mda_top_typ.lib (typ): 198 ports with their arcs, mean clock to output 2.030 ns
    Liberty build/handoff/frozen/mda_top/mda_top_fast.lib (fast): 198 ports with their arcs, mean clock to output 1.372 ns
    PASS views of build/handoff/frozen/mda_top/mda_top.lef

The check also holds every pin's shape and direction to the DEF and every
port's arcs to its clock: setup and hold for an input, clock to output for an
output, on ``rp_clk`` for the register port and chain 8 and on ``clk``
otherwise. ``scan_en`` reaches flops of both clocks and has arcs to both. The
resets have setup arcs only, from their 8.5 ns bound. ``scan_mode`` (held by
case analysis) and the 14 inputs that the sign-off configuration lists as
unread have none. The 198 timed ports are the 215 signal pins less the two
clocks, ``scan_mode`` and those 14.

The timing model warns once a corner that it leaves out exceptions with
``-to``. Those are the bounds on the crossing between ``rp_clk`` and ``clk``,
which lie inside the block and touch no port arc.

The hand-off's partition views, written from ``build/mda_corr/final.odb``,
are byte for byte the views that the top was signed off with, and the top's
views are the same files that ``make views-mda_top`` writes in a scratch
build folder. The LEF of the top is 0.12 MB and each Liberty view 0.65 MB.

Frozen figures
~~~~~~~~~~~~~~

The reports are sign-off's from ``release_1``. The hand-off holds each
report to its database: the SHA-256 of the delivered DEF and GDS must be
among the inputs that the sign-off report lists, or the figures fail. Worst
paths, as the reports give them::

    mda_top func slow setup    Startpoint: scan_en (input port clocked by clk)
                               Endpoint: u_corr3 (rising edge-triggered flip-flop clocked by clk)
                               0.9791   slack (MET)
    mda_top func fast hold     Startpoint: g_bank[2].u_arbiter.rd_addr[6]$_DFFE_PP_
                               Endpoint: u_bank2.u_sram (rising edge-triggered flip-flop clocked by clk)
                               0.0149   slack (MET)
    mda_corr func slow setup   Startpoint: u_peak.right_q[2]$_DFFE_PN0P_
                               Endpoint: u_peak.curvature_q[31]$_DFFE_PN0P_
                               1.2980   slack (MET)
    mda_corr func fast hold    Startpoint: u_surface_ctrl.ram_write_data_q[3]$_DFFE_PN0P_
                               Endpoint: u_surface_ram.u_macro (rising edge-triggered flip-flop clocked by clk)
                               0.0821   slack (MET)

And from the IR reports::

    mda_top   VDD  Worstcase IR drop: 2.29e-03 V   Percentage drop  : 0.19 %
    mda_top   VSS  Worstcase IR drop: 2.14e-03 V   Percentage drop  : 0.18 %
    mda_corr  VDD  Worstcase IR drop: 7.34e-04 V   Percentage drop  : 0.06 %
    mda_corr  VSS  Worstcase IR drop: 5.90e-04 V   Percentage drop  : 0.05 %

Before and after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/handoff_figures.py`` writes this table into
``build/handoff/figures.rst`` at the end of every ``make handoff``, with
"not yet in" wherever a variant's sign-off report is missing. Once the ECO's
sign-off runs have passed, the ECO columns are filled by running the target
again and copying its table here. Slack is the worst of each mode and
corner, in ns. The drop is the worst static drop against 1.2 V.

None of the ECO figures are in yet. At this run the ECO partition's layout
existed but its sign-off run was still going, and the top with the ECO
partitions had its GDS but no sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr`` frozen
     - ``mda_corr`` after ECO
     - ``mda_top`` frozen
     - ``mda_top`` after ECO
   * - verdict
     - PASS
     - not yet in
     - PASS
     - not yet in
   * - setup func slow
     - +1.298
     - not yet in
     - +0.979
     - not yet in
   * - setup func typ
     - +2.442
     - not yet in
     - +2.498
     - not yet in
   * - setup func fast
     - +2.889
     - not yet in
     - +3.043
     - not yet in
   * - hold func slow
     - +0.260
     - not yet in
     - +0.179
     - not yet in
   * - hold func typ
     - +0.156
     - not yet in
     - +0.063
     - not yet in
   * - hold func fast
     - +0.082
     - not yet in
     - +0.015
     - not yet in
   * - setup shift slow
     - +23.342
     - not yet in
     - +6.937
     - not yet in
   * - setup shift typ
     - +24.342
     - not yet in
     - +7.576
     - not yet in
   * - setup shift fast
     - +24.923
     - not yet in
     - +7.920
     - not yet in
   * - hold shift slow
     - +0.260
     - not yet in
     - +0.179
     - not yet in
   * - hold shift typ
     - +0.156
     - not yet in
     - +0.063
     - not yet in
   * - hold shift fast
     - +0.082
     - not yet in
     - +0.015
     - not yet in
   * - IR drop VDD
     - 0.061%
     - not yet in
     - 0.191%
     - not yet in
   * - IR drop VSS
     - 0.049%
     - not yet in
     - 0.178%
     - not yet in

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target failed, as it must, on every ECO item without a source. For the
ECO partition these were its SPEF, timing and IR reports and its sign-off
report, because the sign-off run of ``signoff/mda_corr_eco.toml`` had not
finished. Its database, GDS, netlist, LEF, Liberty views, pin order and
budgets were gathered, and its views pass their check. Its
``pin_order.csv`` is identical to the frozen one, so its pins and their
order are kept.

``build/mda_top_eco`` held only ``final.def`` (identical to the frozen top's),
the merged ``final.gds`` and its flow folder. So the ECO top's DEF, GDS, SDC
and pin order were gathered, and its database, netlist, views, SPEF and
reports failed. The target takes every item of a level from one folder. The
ECO run must therefore place the frozen top's ``final.odb`` and ``final.v``
there too, or ``HANDOFF_BUILD_eco_mda_top`` must name a folder that holds
them with the new GDS.

Not checked here:

* The SPEF files are sign-off's single extraction with the PDK's OpenRCX
  rules, written once a corner with the capacitance scaled (1.12, 1.0, 0.88)
  and the resistance unscaled. We extracted nothing ourselves.
* The Liberty views of every corner are written with the flow's own SPEF of
  the level, as ``make views-`` has always done, not with sign-off's scaled
  files.
* The views' timing was not compared with flat timing. The top's views time
  the partitions through the partition's views.
* Antenna values in the top's LEF are the abstract writer's, and were not
  held to any rule.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each script that checks something was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - ``check_views.py``
     - the top's LEF before the fix, and the slow Liberty given as the fast
       one
     - the five lines above, and ``FAIL clock to output at fast (3.126) is
       not below slow (3.126)``
   * - ``pin_order.py``
     - the partition's DEF with ``clk`` moved to (300, 500) um
     - ``FAIL clk at (299.9, 499.5) lies on no edge of the outline``
   * - ``port_budgets.py``
     - the partition's configuration with ``rd_b_valid`` renamed
     - ``FAIL entry rd_c_valid matches no port`` and ``FAIL rd_b_valid has
       no input budget in mode func``
   * - ``handoff_figures.py``
     - the frozen partition's hand-off with the ECO partition's DEF in it
     - ``FAIL frozen mda_corr: the sign-off report was made on another DEF``
   * - ``lef_outline.py``
     - a DEF that does not exist
     - ``FAIL [Errno 2] No such file or directory``
