Partition outline from the routed cell area
===========================================

The first outline of ``mda_corr`` (``runs/corr_outline.rst``) allowed 15%
for the clock tree and repairs. The routed partition grew far less, from
243,235 um2 of standard cells after placement to 251,175 um2 after routing,
which is 3.3%. Utilization then came out at 49.6% of the free area, against
52% wanted. We kept the height, so that two partitions still stack beside the
bank column, and the pin group at the south-east corner, and took the width
from the routed cell area.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - routed standard cells
     - 251,175 um2
   * - free area at 52%
     - 483,029 um2
   * - SRAM and halo inside the core, 421.64 x 211.34
     - 89,109 um2
   * - core area wanted
     - 572,138 um2
   * - core width at 1,005.48 um
     - 569.0 um, rounded to 1,185 sites of 0.48 um, 568.8 um
   * - die with the 9.6 um margins
     - 588.0 x 1,020.6 um

The die is 23.52 um narrower than before. The SRAM stays in the north-west
corner of the core, and the pins keep their places relative to the
south-east corner.

Results
-------

The partition was taken again from synthesis through routing, the GDS and
its views (``make place-mda_corr``, then ``gds-mda_corr`` and
``views-mda_corr``), on 4 threads. Placement took 28 s and the back end 58 s.

.. image:: mda_corr_routed_52.png

.. list-table::
   :header-rows: 1

   * - Figure
     - 611.52 um wide
     - 588.0 um wide
   * - free area (um2)
     - 506,457
     - 482,808
   * - placed cell area, utilization
     - 243,235, 48.0%
     - 243,396, 50.4%
   * - routed cell area, utilization
     - 251,175, 49.6%
     - 249,874, 51.8%
   * - setup WNS, slow, placed (ideal clocks)
     - +1.018 ns
     - +0.988 ns
   * - setup WNS at sign-off, slow, typical, fast
     - +1.405, +2.997, +3.663 ns
     - +1.392, +2.935, +3.621 ns
   * - hold WNS at sign-off, slow, typical, fast
     - +0.261, +0.144, +0.070 ns
     - +0.238, +0.137, +0.080 ns
   * - setup WNS at sign-off, shift, slow
     - +26.73 ns
     - +26.67 ns
   * - global route overflow
     - 0
     - 0
   * - router DRC markers
     - 0
     - 0
   * - static IR drop, power at the workload
     - 0.07%, 11.8 mW
     - 0.06%, 11.4 mW

The tree has 357 buffers, and hold repair at both corners added 138 hold
buffers. The SRAM's clock pin joined the tree 0.49 ns ahead of its launching
registers::

    clock tree: u_surface_ram.u_macro/A_CLK on clknet_8_7_0_clk with 0 buffers,
      at 0.806 ns, launch mean 1.296 ns, lead 0.491 ns

Global routing began with 79 tracks over on 59 gcell edges and ended with
none after three extra passes, at 20.1% of the routing resources. The
router found 13 antenna violations, which its repair cleared. The worst
setup path is still the SRAM's read into ``u_surface_ram.read_data_q``.

The sign-off timing group passed (``signoff run signoff/mda_corr.toml
--only timing``)::

    PASS  slack        42 of 42 items passed, 73 s
    figures: period_ns=8.503 setup_slack_ns=1.3917 hold_slack_ns=0.080097 timed_endpoints=14209

The layout group passed too (``--only layout``, 4.5 minutes), with no
router marker, 0.06% (0.75 mV) of static drop against the partition's 1%,
and 11.4 mW at the workload::

    PASS  routing      6 of 6 items passed, 223 s
    PASS  ir           2 of 2 items passed, 268 s

``scripts/check_floorplan.py`` passes 9 of 9 on the placed and on the final
DEF (50.4% placed, 51.8% final).

What was not run
----------------

The function, equivalence and deck (DRC and LVS) groups of sign-off were
not run on the new outline. The scan shift and four-state runs in ``runs/scan_shift.rst``
and ``runs/xprop.rst`` were made on the previous partition netlist. The top
has not been routed around the new views, so the partition's port budgets
are not yet checked against flat timing.
