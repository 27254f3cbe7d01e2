Partition sign-off
==================

The routed ``mda_corr`` of ``corr_routed.rst`` was signed off with every
check (``make signoff-mda_corr``, then ``signoff run signoff/mda_corr.toml
--record``), on 8 cores. The partition has no testbench of its own and is
tested where it stands, as the four copies inside the top's testbench. Before
that, the decks were run alone (``--only decks``): LVS took 7 minutes and DRC,
with the extra rules, 10 minutes. Both passed.

First whole run
---------------

The first whole run took 13.5 minutes and failed on two items::

    FAIL  structure    5 of 6 items passed, 22 s
            fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
              pt_cfg[11], pt_cfg[12], pt_cfg[13], pt_cfg[14], pt_cfg[15]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mda_corr: run once with --record, and commit it
    SIGNOFF FAIL mda_corr (not signed off): 27 passed; failed: structure, record

Bits 15:11 of ``pt_cfg`` are reserved and 0 in the interface, so the
partition has nothing to read there. They are now listed under ``[[allow]]``
with that reason. The record was missing because no run had written
``runs/signoff.csv`` yet, and the second run wrote it.

Second whole run
----------------

The second run took 14.5 minutes and passed::

    PASS  structure    7 of 7 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  bench        10 of 10 items passed, 61 s
    PASS  crossings    2 of 2 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  slack        42 of 42 items passed, 89 s
    PASS  routing      6 of 6 items passed, 239 s
    PASS  lvs          10 of 10 items passed, 300 s
    PASS  rtl          7 of 7 items passed, 455 s
    PASS  gatesim      14 of 14 items passed, 462 s
    PASS  ir           2 of 2 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  drc          3 of 3 items passed, 863 s
    SIGNOFF PASS mda_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, worst corner (slow)
     - +1.405 ns
   * - hold WNS, worst corner (fast)
     - +0.070 ns
   * - cells in the synthesized netlist
     - 13,317
   * - standard cell area
     - 251,175 um2
   * - power at the workload
     - 11.8 mW
   * - static IR drop
     - 0.07%, against 1%
   * - ``patch_cycles`` from the workload run
     - 5,121

Hold at the SRAM's inputs
-------------------------

Worst hold slack on each group of the surface SRAM's inputs, in ns, from
this run's timing at each corner (functional mode, the shift mode gives the
same figures):

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow
     - Typical
     - Fast
   * - ``A_ADDR`` (9)
     - +0.474
     - +0.258
     - +0.135
   * - ``A_DIN`` (32)
     - +0.261
     - +0.144
     - +0.075
   * - ``A_MEN``
     - +0.463
     - +0.254
     - +0.135
   * - ``A_WEN``
     - +0.469
     - +0.258
     - +0.139
   * - ``A_REN``
     - +0.455
     - +0.247
     - +0.132

No SRAM input misses hold at any corner, so no row went into
``signoff/pending``.

Notes of the run
----------------

* The surface SRAM is a black box to DRC and LVS, since it is the kit's.
  Density was not checked.
* ``rtl`` rests 195 of 6,277 compare points (lane products) on random
  cycles, and both equivalence checks hold ``scan_en`` at 0.
* Mutants: 26 of 30 caught over all modules and 19 of 20 in control logic.
  The five survivors lie in the peak finder, one lane adder and the
  correlator's clear state, and are the testbench's next work.
* IR drop is static, fed over the eight TopMetal1 pins of each supply.
* The extraction rules are nominal, and sign-off takes max and min RC as
  their capacitance times 1.12 and 0.88.
