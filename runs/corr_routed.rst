Partition routed to GDS
=======================

These runs took ``mda_corr`` from its placement through the clock tree,
timing repair, global and detailed routing, fill and the GDS, and wrote its
views for the top (``make gds-mda_corr views-mda_corr``). The back end
after placement takes about 30 s on 8 threads, and the GDS merge 11 s.

.. image:: mda_corr_routed.png

Clock tree
----------

The tree for ``clk`` is built with clusters of at most 8 sinks, a buffer
distance of 160 um and a skew bound of 150 ps. It has 455 buffers and
inverters on 12 to 15 levels. The lane array's clock gate gets a subtree of
its own with 137 leaf nets, against 214 for the ungated registers, and the
two are balanced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - latency at the slow corner (flow estimate)
     - 1.18 to 1.22 ns
   * - skew between registers, derates included
     - 158 ps in the flow, 81 ps at sign-off
   * - largest clock slew at a register
     - 77 ps slow, 48 ps typical
   * - port registers from their mean arrival
     - 56 ps

The surface SRAM's clock pin is taken off the clock net before the tree is
built, so the tree builder does not balance it with the registers. After the
tree, ``flow/mda_corr/post_cts.tcl`` finds the registers that drive the
SRAM's inputs (address, data, enables), takes their mean clock arrival, and
hangs the SRAM's clock pin on the tree net of the right polarity, with room
for one more load, that arrives nearest to 0.5 ns before that mean::

    clock tree: u_surface_ram.u_macro/A_CLK on clknet_8_4_0_clk with 0 buffers,
      at 0.740 ns, launch mean 1.250 ns, lead 0.510 ns

No buffer was needed in front of the pin. The read path gains the same
0.5 ns, and the address and data give it up from several ns of setup.

Timing is then repaired with the SDC read again against the built tree, so
that the port budgets count from the registers' mean arrival. Hold is
repaired at both corners with a margin of 0.1 ns, which took 141 hold
buffers. Global routing overflowed on 49 tracks at first and on none after
two extra passes, with 19% of the routing resources used.

First routed run
----------------

The first routed layout met timing at every corner, but sign-off's
electrical check found one output without a buffer::

    FAIL  electrical   18 of 19 items passed, 44 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: pk_data[31]

``pk_data[31]`` comes straight from ``u_peak.pk_mark_q``, which is kept
dont_touch for the invalid-mark ECO, and the flow's port buffering skips a
dont_touch driver. The hook after the tree now lifts the mark for the edit,
puts a buffer behind every output port whose driver is a kept register, and
sets the mark again. The register itself is unchanged.

Results
-------

Sign-off figures, from its own extraction and one corner per session:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup WNS, func (ns)
     - +1.405
     - +2.997
     - +3.663
   * - hold WNS, func (ns)
     - +0.261
     - +0.144
     - +0.070
   * - removal, ``rst_n`` (ns)
     - +0.347
     - +0.189
     - +0.107
   * - setup WNS, shift (ns)
     - +26.73
     - +27.89
     - +28.57

The worst setup path is still the SRAM's read into
``u_surface_ram.read_data_q[14]``, and the worst hold at the slow and typical
corners is on the SRAM's data inputs. At the fast corner it is the scan
input into ``u_peak.u_divider.divisor_q[0]``.

The hold slack on every SRAM input at each corner is given with the whole
sign-off run in ``corr_signoff.rst``. At the slow corner the address needs
0.87 ns of hold here, and the SRAM's clock reaches its pin 0.40 ns before the
launching register's once derates are counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed
   * - setup WNS, slow (ns)
     - +1.018 (ideal clocks)
     - +1.405
   * - worst hold (ns)
     - -0.190 (ideal clocks)
     - +0.070
   * - cells (fill aside)
     - 14,564
     - 15,176
   * - standard cell area (um2)
     - 243,235
     - 251,175
   * - utilization as the plan defines it
     - 48.0%
     - 49.6%
   * - global route overflow
     -
     - 0
   * - router DRC markers
     -
     - 0
   * - antenna violations
     -
     - 0 (16 nets mended by 14 jumpers and 2 diodes)
   * - static IR drop (sign-off)
     -
     - 0.07% (0.79 mV), against 1%
   * - power at the workload (sign-off)
     -
     - 11.8 mW

Sign-off groups run on the routed layout, each with its own output folder::

    signoff run signoff/mda_corr.toml --only timing
    PASS  parasitics   3 of 3 items passed, 41 s
    PASS  corners      12 of 12 items passed, 41 s
    PASS  electrical   19 of 19 items passed, 41 s
    PASS  slack        42 of 42 items passed, 41 s
    PASS  exceptions   3 of 3 items passed, 83 s
    PASS  constrained  19 of 19 items passed, 83 s
    PASS  clocks       10 of 10 items passed, 83 s
    PASS  sdc          20 of 20 items passed, 83 s
    SIGNOFF PARTIAL mda_corr (not signed off): 8 passed

    signoff run signoff/mda_corr.toml --only layout
    PASS  placement    3 of 3 items passed, 12 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  macros       7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  routing      6 of 6 items passed, 126 s
    PASS  power        3 of 3 items passed, 156 s
    PASS  ir           2 of 2 items passed, 184 s
    SIGNOFF PARTIAL mda_corr (not signed off): 7 passed

The timing group took 1.5 minutes and the layout group 3.1 minutes.

Views for the top
-----------------

``make views-mda_corr`` writes them into ``build/mda_corr/views/``, each in
a session of its own of the layout tool:

.. list-table::
   :header-rows: 1

   * - File
     - Written from
   * - ``mda_corr.lef``
     - the final database, with every layer in use blocked over the die
   * - ``mda_corr_slow.lib``, ``mda_corr_typ.lib``, ``mda_corr_fast.lib``
     - the final database, the flow's extracted parasitics, and that corner's
       Liberty alone, with ``constraints/mda_corr.views.sdc``

The views' SDC is the functional one without driving cells, because the
timing model would count the driver of ``clk`` into every arc. A placed-stage
abstract (``make views-placed-mda_corr``) was written first for the top's
placement. Its outline, pins and blockages equal the routed one's, and only
its antenna areas are missing.

Checks seen to fail
-------------------

The hook after the tree stops on a design whose SRAM clock pin is still on
the clock net. Run on the placed database, which has not been through the
hook before the tree, it stopped as it must::

    Error: u_surface_ram.u_macro/A_CLK is already on clk

What was not run
----------------

The final timing of the flow reads one nominal extraction at both corners.
Sign-off's own figures above come from its max and min RC. No ECO stage was
needed, since the routed layout meets setup and hold at every corner. The
function group and the decks are covered by the whole run in
``corr_signoff.rst``. The views were not checked against a run of the top.
