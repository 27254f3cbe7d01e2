Scan shift through every chain
==============================

We shift a pseudo-random pattern through every chain of the layout's
netlist and check that each chain gives it back on its ``scan_out`` after
exactly its own length, with no unknown bit. ``make scan-shift-mda_corr``
runs it on the partition, and ``make scan-shift-mda_top`` on the top with the
partition's netlist linked under its four instances (25 chains). Both take
the newest netlist of each level (``final.v``, else ``placed.v``) and copy it
to ``build/scan/LEVEL`` first. Both pass on the netlists below.

Chain lengths are not taken from the stitch. ``scripts/scan_shift.py``
follows each ``scan_in`` bit through buffers to the ``SCD`` pin of a scan
flop, then from that flop's ``Q`` to the next, until it reaches a
``scan_out`` bit, across the partition boundary at the top. It fails on a
broken or forked chain, an inversion, a chain over 600 flops, a chain that
ends on a synchronizer's first stage (``meta`` of ``sync_2ff``, ``stage1``
of ``reset_sync``), flops of two clocks on one chain, a shift enable that
does not come from ``scan_en``, and any flop on no chain. It compares each
length with the stitch's own report where that log exists.

The tracer also evaluates every flop's ``RESET_B`` from the ports, with
``scan_mode`` = 1, flop outputs and SRAM outputs unknown. With ``rst_n``
and ``rp_rst_n`` high the reset must be exactly 1 at every flop on a chain.
This is the static form of DR10, since a reset that passes through a flop
would be unknown here. With ``rst_n`` low the result tells the testbench
which flops the pulse run must see cleared.

What DR10 asks
--------------

DR10 is about flops in the reset path. During shift every flop on a chain,
the reset synchronizers' own stages included, carries the shifted pattern.
If any partition's reset came from a flop, or if the ``scan_mode`` bypass
sat ahead of the synchronizer's last flop, that flop would shift zeros into
the reset and clear the partitions in mid-shift. So the main run holds
``rst_n`` and ``rp_rst_n`` high, as the tester does, and checks that every
chain survives while the synchronizers' last stages shift zeros. At the top
the bench counts the cycles in which ``u_core_reset.stage2`` and
``u_port_reset.stage2`` hold 0, and fails if either never does.

Asserting ``rst_n`` in shift does not keep the partitions shifting, and it
must not. In ``scan_mode`` the bypass hands the ``rst_n`` pin straight to
every core flop, which is what lets a tester drive the reset. The second run
therefore pulses ``rst_n`` low for two cycles after the chains are full and
expects exactly the flops that the tracer found on that reset to read 0,
every other flop (those without a reset, and the ``rp_clk`` chain) to keep
its bit, and shifting to resume on the first edge after the release.

Both runs use 40 ns clocks, in phase on ``clk`` and ``rp_clk``, with
``scan_mode`` = ``scan_en`` = 1 and the functional inputs held low. The
netlist starts unknown, so each ``scan_out`` must stay unknown for exactly
its chain length and then match the reference model for another twice the
longest chain. The simulation runs the kit's cell models with their delays
and timing checks off, so it checks the order and connection of the chains,
not their timing.

Partition
---------

The partition was run on its routed netlist (``build/mda_corr/final.v``) and
again on the placed one. Both give the same chains.

.. list-table:: Partition chains
   :header-rows: 1

   * - Chain
     - Flops traced
     - Stitch report
     - Flops on ``rst_n``
     - Last flop
   * - 0
     - 501
     - 501
     - 501
     - ``u_surface_ram.read_data_q[0]``
   * - 1
     - 501
     - 501
     - 501
     - ``g_lane[0].u_lane.sum_q[30]``
   * - 2
     - 501
     - 501
     - 501
     - ``g_lane[0].u_lane.sum_q[12]``
   * - 3
     - 498
     - 498
     - 498
     - ``g_lane[0].u_lane.product_q[12]``

All 2,001 flops are on a chain, every one of them is cleared by the
partition's ``rst_n`` pin and by nothing that a flop drives, and no chain
ends on a synchronizer (the partition has none).

.. list-table:: Partition results
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - trace, routed and placed netlists
     - pass, 4 chains, longest 501
     - 2 s
   * - shift, resets high
     - pass, every output unknown for exactly its length, then 1,010 to
       1,013 bits each, none wrong
     - 1 s
   * - shift with ``rst_n`` pulsed at cycle 510
     - pass, 971 ones cleared in the reference, all of them read 0
     - 1 s
   * - whole target with its bad cases
     - pass
     - 11 s

Bad cases
---------

Each bad netlist is a copy made by the script from the good one, and the
target fails unless both the tracer and the shift run reject it. The shift
run is given the good chain lengths, so it is judged on its own.

* A chain cut in the middle. ``SCD`` of the 251st flop of chain 1 is tied
  low. The tracer stops with
  ``chain 1: broken after 250 flops, nothing takes the shift data of
  g_lane[11].u_lane.product_q[0]``, and the shift run gives
  ``chain 1: ... first known output after 251 shifts, 1010 bits compared,
  513 wrong``.
* A registered partition reset. Every load of the partition's ``rst_n`` is
  moved to ``pt_start_q``, a port register on chain 2. The tracer reports
  all 2,001 flops as not held off in shift. In the shift run the register
  shifts its first 0 after 64 edges and clears the whole partition, so all
  four chains fail (``first known output after 64 shifts, not 501``).
* At the top only, the core reset bypass made to select
  ``u_core_reset.stage2`` in both positions, as if the bypass sat ahead of
  the last flop. The tracer reports every core flop as not held off, and in
  the shift run 24 of the 25 chains fail. Only the ``rp_clk`` chain
  survives, because its reset comes through ``u_port_reset``, which was left
  as it is.

At the top the cut falls on chain 3 at ``u_core_reset.stage2`` itself
(``first known output after 226 shifts``), and the registered partition
reset breaks the 16 partition chains and none of the top's own.

Top
---

The top was run on its placed netlist (``build/mda_top/placed.v``) with the
routed partition netlist under each of its four instances.

.. list-table:: Top chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops traced, each
     - Stitch report
     - Flops on ``rst_n``
   * - 0 to 6
     - ``clk``
     - 452
     - 452
     - 93 to 425
   * - 7
     - ``clk``
     - 445
     - 445
     - 330
   * - 8
     - ``rp_clk``
     - 117
     - 117
     - 0
   * - 9 to 24, four for each partition
     - ``clk``
     - 501, 501, 501, 498
     - the partition's
     - all

There are 11,730 flops on chains, every flop of both levels, and the longest
chain has 501. Chain 8 ends on ``u_rp_frontend.xreq_wdata[12]`` and no chain
ends on a synchronizer's first stage. Many of the top's ``clk`` flops have no
reset at all (SRAM read registers, pipeline data), which is why only part of
each of its chains is on ``rst_n``. ``u_core_reset.stage2`` sits at position
226 of chain 3 and ``u_port_reset.stage2`` at position 3 of chain 8.

.. list-table:: Top results
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - trace
     - pass, 25 chains, equal to both stitch reports
     - 7 s
   * - shift, resets high
     - pass, 1,010 to 1,394 bits a chain, none wrong.
       ``u_core_reset.stage2`` held 0 in 658 of 1,510 cycles and
       ``u_port_reset.stage2`` in 767
     - 5 s
   * - shift with ``rst_n`` pulsed at cycle 510
     - pass, 5,148 ones cleared in the reference, the ``rp_clk`` chain and
       the flops without a reset unchanged
     - 5 s
   * - whole target with its three bad cases
     - pass
     - 49 s

A fault in the stitch settings
------------------------------

Before the top's own placement, the target was tried on a netlist written
from a trial placement of the top (``build/trial_top2``), with the same chain
lengths. Its trace failed::

    FAIL chain 8: ends on the synchronizer first stage u_rp_frontend.u_ack_sync.meta$_DFF_PP0_

The cause is in ``flow/mda_top/config.mk``. ``SCAN_SYNC_FIRST`` is written
as ``*.stage1$* *_sync.meta$*``, and make expands ``$*`` to nothing, so the
stitch receives ``*.stage1 *_sync.meta``. Those patterns match no flop,
because every flop name ends in ``$_DFF_...``, and the stitch's guard never
acts. The placement above passes only because its chain 8 happens to end
elsewhere. The dollar signs need doubling (``*.stage1$$* *_sync.meta$$*``),
and the chains must be traced again after every placement until then.

Not covered
-----------

* The simulation has no delays, so shift timing and hold are left to the
  shift mode's static timing in sign-off.
* Capture is not simulated and no patterns are generated. The SRAM contents
  are not on any chain, as planned.
* One seed was run (``SCAN_SEED`` = 1).
* The top was run on its placed netlist. Its routed netlist still needs the
  same run.
