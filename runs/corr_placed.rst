Partition placed with scan, first pass
======================================

This run took ``mda_corr`` from the RTL through synthesis, the floorplan,
the scan swap, a first placement, the chain stitch, and global and detailed
placement, with the stock flow at both corners (``make ci-corr``). It then
proved the placed netlist equal to the RTL, ran the early sign-off on the
placed DEF and held the placement to the floorplan targets. The whole
sequence took 56 s on 8 threads from an empty build folder.

Faults found on the way
-----------------------

The flow's floorplan step removes logic that reaches no output before the
flops are swapped. It took ``u_peak.peak_end_q`` and ``u_peak.curv_sign_q``
out, although synthesis had kept them for the invalid-mark ECO. A hook
before the floorplan (``flow/hooks/keep_registers.tcl``) now marks every
register of ``KEEP_REGISTERS`` dont_touch, and the swap and the stitch clear
and restore that mark around their own edits. All three ECO registers are in
the placed DEF.

The first complete placement stopped at its own design check, because the
stitch had added four scan output buffers without supply connections::

    design check: scan_out_buffer_0/VDD has no supply net
    design check: scan_out_buffer_0/VSS has no supply net

The stitch now ends with ``global_connect``. The stitch also met the
``assign scan_out = 4'b0`` of the RTL as a buffer behind a tie cell for each
bit, and removes that cone before it drives the port from the chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement (all, without buffers, flops)
     - 14,564, 13,305, 2,001
   * - standard cell area
     - 243,235 um2
   * - utilization as the plan defines it
     - 48.0% of 506,457 um2 (52% wanted after the tree and repairs)
   * - setup WNS and TNS, slow corner
     - +1.018 ns, 0
   * - worst hold, fast corner (no clock tree yet)
     - -0.190 ns
   * - scan chains on ``clk``
     - 501, 501, 501, 498 flops
   * - equivalence with the RTL
     - proved, ``scan_en`` held at 0
   * - early sign-off
     - lock, sdc, constrained and exceptions pass (PARTIAL)
   * - floorplan check
     - 9 of 9 pass, and 5 of its 9 checks fail on the bad case

Timing is taken from placement parasitics with ideal clocks, the slow
corner's views, 5% derates and 0.25 ns of setup uncertainty, so it is well
inside the 5% goal (-0.43 ns). The SRAM's read path binds, as the plan
expects::

    u_surface_ram.read_data_q[14]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.91    6.90    1.02 (MET)

.. list-table::
   :header-rows: 1

   * - Path
     - Cells
     - Slack (ns)
   * - ``u_surface_ram.u_macro`` to ``u_surface_ram.read_data_q[14]``
     - 1 buffer after the SRAM's 6.73 ns
     - +1.02
   * - ``u_peak.right_q[2]`` to ``u_peak.curvature_q[32]``
     - about 21
     - +1.23
   * - ``u_surface_ctrl.lane_shift_q`` to ``g_lane[15].u_lane.sum_q[31]``
     - about 23
     - +1.34
   * - ``rst_n`` to ``u_surface_ram.read_data_q[31]`` (recovery)
     - reset tree
     - +1.88

No RTL path needs to be cut for this stage. The clock tree will move the SRAM
path, since its clock pin is to be taken about 0.5 ns ahead of the registers.

Checks seen to fail
-------------------

Each check that the flow adds was run once on a bad input:

* a constraint on a port that does not exist (``no_such_port``) stopped the
  floorplan target at the log check;
* the SDC without its output delays left 56 unconstrained endpoints, and the
  design check failed on them;
* the SRAM moved 10.002 um west, out of the core and off the manufacturing
  grid, failed the design check twice;
* the scan output buffers without supply failed it as above;
* ``tests/cases/mda_corr_bad_floorplan.def`` fails the floorplan check on
  utilization, keep-outs, macro orientation, pins and scan.

What was not run
----------------

No clock tree, routing, parasitic extraction or hold repair was run, so hold
is open and the sign-off groups of timing, layout and decks were not run.
The early sign-off does not judge scan outputs' delays or slack. The shift
mode was checked only for its constraints. The testbench was not run on any
netlist. Figures rest on the SRAM's slow and fast Liberty views.
