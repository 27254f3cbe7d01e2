Outputs after reset in four states
==================================

This run checks that no control output of a level's netlist is unknown once
its resets have been applied and released. ``make xprop-mda_corr`` and
``make xprop-mda_top`` simulate the newest netlist of the level (the top with
the partition's netlist under it) with the kit's cell and SRAM models, in
four states and without delays. Every flop and SRAM word starts unknown.

The bench runs the clocks at their functional periods (8.503 ns and 20 ns)
with ``scan_mode`` = ``scan_en`` = 0. It lets three ``clk`` cycles pass with
the resets high and fails unless some control output is still unknown then,
so that an accidental known start cannot pass. It then asserts ``rst_n`` and
``rp_rst_n`` together for ten cycles and releases them apart and off the
clock edges. From five cycles after the release every control output must be
0 or 1 on every cycle. A data output may be unknown while its valid is low,
and the bench reports which of its bits were.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
     - Data outputs, with their valid
     - Activity after the release
   * - ``mda_corr``
     - ``pt_done``, ``pk_valid``, ``rd_a_req``, ``rd_b_req``
     - ``pk_data`` (``pk_valid``), ``rd_a_addr`` (``rd_a_req``),
       ``rd_b_addr`` (``rd_b_req``), ``scan_out`` (none)
     - one pair on one patch, first and last of its frame, with read words
       returned six cycles after each request, then 400 idle cycles
   * - ``mda_top``
     - ``lk_ready``, ``res_valid``, ``rp_ack``
     - ``res_data`` (``res_valid``), ``rp_rdata`` (``rp_ack``), ``scan_out``
       (none)
     - one read of ``ID`` on the register port, then 400 idle cycles

The partition's pair is there because its flops all reset, so the unknowns
left after reset sit in the surface SRAM and reach the logic only once it is
read. The pair must end with ``pt_done`` within 8,000 cycles and send
exactly one peak word.

Partition
---------

Run on the routed netlist and again on the placed one, with the same
result. The whole target, bad case included, takes about 3 s.

::

    xprop: controls before reset xxxx
    peak word 0000eaf3 at cycle 4324
    pair done at cycle 4326, 1 peak words
    xprop: 4706 cycles checked
    control pt_done known from cycle 4, unknown in 0 checked cycles
    data scan_out unknown in 4224 checked cycles, 0 of them with its valid high, unknown bits 00000001
    XPROP PASS

.. list-table:: Partition outputs after reset
   :header-rows: 1

   * - Output
     - Unknown cycles of 4,706
   * - ``pt_done``, ``pk_valid``, ``rd_a_req``, ``rd_b_req``
     - 0
   * - ``pk_data``, ``rd_a_addr``, ``rd_b_addr``
     - 0
   * - ``scan_out[0]``
     - 4,224

Every control output is known from the cycle in which the reset is asserted,
since all 2,001 flops have an asynchronous reset. ``scan_out[0]`` is the
chain's last flop, ``u_surface_ram.read_data_q[0]``, which takes the SRAM's
output on every cycle and so stays unknown until the surface is first read.
It is a test output, unused in function.

Top
---

Run on the top's placed netlist with the routed partition under it. The
whole target, bad case included, takes about 3 s.

::

    xprop: controls before reset xxx
    ID read: rp_rdata 4d440110 at cycle 38
    xprop: 423 cycles checked
    control lk_ready known from cycle 4, unknown in 0 checked cycles
    data scan_out unknown in 423 checked cycles, 0 of them with its valid high, unknown bits 0022230f
    XPROP PASS

``lk_ready``, ``res_valid`` and ``rp_ack`` are unknown before the reset and
known from its first cycle on. The ``ID`` read is acknowledged with
``4d440110`` (version 1, 16 lanes). ``res_data`` and ``rp_rdata`` are never
unknown. ``scan_out`` bits 0 to 3, 8, 9, 13, 17 and 21 are unknown
throughout, because those chains end on registers without a reset that have
not been loaded: ``u_bank0.rd_data``, ``u_detector.q_low[11]``,
``u_rp_frontend.xreq_wdata[12]`` and each partition's
``u_surface_ram.read_data_q[0]``.

Bad case
--------

The target copies the netlist with the reset pin of one controller state
flop left unconnected, and fails unless the run fails. In the partition this
is ``u_ctrl.state_q[1]``. The controller then never leaves its unknown
state::

    control rd_a_req known from cycle -1, unknown in 8403 checked cycles
    control rd_b_req known from cycle -1, unknown in 8403 checked cycles
    ERROR no pt_done within 8000 cycles, 0 peak words
    XPROP FAIL: 6 errors

At the top the same edit on ``u_ingest.state[1]`` leaves ``lk_ready``
unknown on all 423 checked cycles (``XPROP FAIL: 1 errors``).

A floating reset shows here only where its unknown reaches a control
output. The first version of the bench left the partition idle after the
reset, and the same edit on ``u_ctrl.state_q[0]`` or on ``pt_done_q`` then
passed, because those flops load a known 0 on the first clock. With the pair
run after the reset both fail:

.. list-table::
   :header-rows: 1

   * - Floating reset
     - Idle bench
     - Bench with one pair
   * - ``u_ctrl.state_q[1]``
     - fail, ``rd_a_req`` and ``rd_b_req`` unknown
     - fail, the same, and no ``pt_done``
   * - ``u_ctrl.state_q[0]``
     - pass
     - fail, ``rd_a_req`` and ``rd_b_req`` unknown from cycle 26
   * - ``pt_done_q``
     - pass
     - fail, ``pt_done`` unknown in the cycle it should pulse (4,327)

Not covered
-----------

* No delays and no timing checks, so glitches and the reset's recovery and
  removal are left to static timing.
* At the top only the register port moves. The look stream, the fit and the
  partitions under the top stay idle here, since the functional testbench
  covers them.
* The top was run on its placed netlist. Its routed netlist still needs the
  same run.
