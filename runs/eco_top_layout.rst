Throttle flag on the routed top
===============================

Header bit 14 becomes the throttle flag (``doc/interface.rst``, section
Throttle flag). The change lands on release 1.2's routed top, around the
ECO partitions, as a metal-only ECO wired from the top's spare cells
(``doc/spec.rst``, section Throttle flag at the top). The targets are
``make synth-eco2``, ``route-eco2`` and ``signoff-eco2``
(``tools/eco_top.mk``, with the layout script ``flow/eco/eco_metal.tcl``).
Every figure below is from ``release_1_3`` (``runs/release_1_3.rst``), whose
ECO stage gave the same report, byte for byte, as the development build
before it.

Base
----

The stage starts only from release 1.2's layouts. ``flow/eco/check_base.py``
held the rebuilt frozen partition, ECO partition and top to the digests that
``runs/release_1_2.rst`` records::

    PASS mda_corr final.def: SHA-256 equal to the record
    PASS mda_corr final.gds: not byte for byte the recorded file, only its library and structure timestamps differ (...); geometry equal
    PASS mda_corr_eco final.def: SHA-256 equal to the record
    PASS mda_corr_eco final.gds: not byte for byte the recorded file, only its library and structure timestamps differ (...); geometry equal
    PASS mda_top final.def: SHA-256 equal to the record
    PASS mda_top final.gds: not byte for byte the recorded file, only its library and structure timestamps differ (...); geometry equal
    BASE PASS

A copy of the top's DEF with one cell moved by one database unit failed the
same check (``the cells digest differs from the record``), as it must.

Cone
----

Synthesis of the tree with both changes differs from the frozen top in two
registers only. ``flow/eco/cones.py`` compared 11,462 endpoints over 1,024
random vectors and wrote the cone::

    changed: u_shift_fit.res_data[14]$_DFFE_PP0P_ D
    new register: u_shift_fit.throttled$_DFF_PP0_ sg13g2_dfrbpq_1
    mapped: 4 gates became 4 of sg13g2_sdfrbpq_1, sg13g2_inv_1, ... sg13g2_xnor2_1
    mapped cone equal at 3 cone ends over all 128 vectors of its 7 leaves
    demand: sg13g2_sdfrbpq_1 1, sg13g2_inv_1 1, sg13g2_o21ai_1 2, sg13g2_mux2_1 1

The synthesized ``sg13g2_nand2b_1`` of the held input became a
``sg13g2_mux2_1`` with a tie-high input. ``header_take``, its inverse and the
AND-OR-invert of the output term are reused from the released layout. The
stage first ran on the unmapped cone and stopped, as it must::

    ECO: no free sg13g2_nand2b_1 in the clusters nearest (1314.8, 1367.9) um (spare_11, spare_32, spare_02) for gate ... (sg13g2_nand2b_1), in the cone of u_shift_fit.res_data[14]$_DFFE_PP0P_, u_shift_fit.throttled$_DFF_PP0_

What it changed
---------------

From ``build/mda_top_eco2/eco_report.txt``:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster centre (um)
     - Takes
   * - ``spare_18_flop``
     - (1196.1, 816.3)
     - the flag register ``u_shift_fit.throttled``
   * - ``spare_18_inv_a``, ``spare_18_o21ai``
     - (1196.1, 816.3)
     - the inverted flag and the flag's next state
   * - ``spare_04_o21ai``
     - (1269.7, 711.1)
     - the next state of ``res_data[14]``
   * - ``spare_11_mux2``
     - (1254.8, 1412.7)
     - the held input (``lk_valid`` and ``lk_ready``)
   * - ``spare_23_inv_a``, ``spare_23_inv_b``
     - (1246.4, 1164.4)
     - the repeater of the held net

- **Freed gate:** ``_17183_`` (``sg13g2_inv_1``), which fed the old output
  term, stays in place, dont_touch, with its input on ``spare_04_lo_1``
  (177 um) and its output open. Its output net ``_03955_`` is removed.
- **Moved tie input:** ``spare_11_inv_a/A`` went from ``spare_11_hi_1`` to
  ``spare_11_lo_2``, so that the mux's tie-high input comes from its own
  cluster.
- **Scan:** ``spare_18_flop`` sits on chain 1 between
  ``u_shift_fit.u_multiplier.high_product[11]`` and ``high_product[10]``,
  with its shift enable from ``net8390`` (27.2 um away). Chain 1 holds 453
  flops, the others as in release 1.2. The stage wrote the chain record
  ``build/mda_top_eco2/chains.txt``, which the scan tracer holds to the
  netlist.
- **Reset:** ``RESET_B`` left the tie-high net for ``net6921``, a buffer of
  the core reset behind the ``scan_mode`` bypass, which now has seven loads.
  ``net8116``, a nearer net of the same function, was passed over because
  its wiring uses Metal5.
- **Cells:** 0 added, removed, moved or resized.

New nets, by the span of their pins: ``eco_net_1`` 8.0 um, ``eco_net_2``
25.8 um, ``eco_net_3`` 196.1 um, ``eco_net_4`` (the held net from the mux
to the repeater) 275.1 um, ``eco_net_4_inverted`` 3.8 um,
``eco_net_4_repeated`` (from the repeater to the flag's gate) 377.6 um and
``eco_net_5`` 183.2 um.

``flow/eco/rerouted.py`` compared the routed wiring of every net with the
released top::

    nets whose wiring differs from the frozen DEF: 24 (7 new, 1 removed)
    layers whose wiring changed: Metal2 (24 nets), Metal3 (22 nets), Metal4 (9 nets), Via1 (23 nets), Via2 (22 nets), Via3 (9 nets)
    held layers: Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2, unchanged

The 24 are the 23 nets of the change (``doc/spec.rst``) and one neighbour,
``net3004``, whose lower-layer wire the router moved. Metal1 did not change.
The same check with Metal3 held failed, as it must. Sign-off's frozen table
counted 24 rerouted nets against the bound of 26.

The final netlist matched the new synthesis with ``spare_18_flop`` paired to
the new register (``cones.py --renamed``), and 33 spare flops held apart.
