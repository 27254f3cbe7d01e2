First whole sign-off of both levels
===================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from an empty
build folder at commit ef89a90 and ran the sign-off command on each, then
flat timing, the clock report, the scan shift and four-state simulations,
and the final floorplan checks. It took 35.5 minutes on 8 threads. The
``--record`` flag wrote the figures of both levels to ``runs/signoff.csv``,
since the partition's outline and budgets had moved them, so the record
check of this run is N/A by design.

Verdicts
--------

::

    SIGNOFF PASS mda_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mda_corr``
     - ``mda_top``
   * - setup WNS, func, slow (ns)
     - +1.298
     - +0.979
   * - setup WNS, func, fast (ns)
     - +2.889
     - +3.043
   * - hold WNS, func, slow (ns)
     - +0.260
     - +0.179
   * - hold WNS, func, fast (ns)
     - +0.082
     - +0.015
   * - setup WNS, shift, slow (ns)
     - +23.34
     - +6.94
   * - clock latency, skew, port skew (ns)
     - 1.211, 0.151, 0.119
     - 2.621, 0.409, 0.332
   * - clock slew at registers, typical (ps)
     - 49
     - 56
   * - cells placed (logic cells)
     - 15,102 (12,756)
     - 23,638 (15,837), 66,861 at all levels
   * - cell area (um2)
     - 251,606
     - 408,385
   * - power at the workload (mW)
     - 11.7
     - 76.2, each partition counted at 11.7
   * - static IR drop
     - 0.061% (1% allowed)
     - 0.191% (2% allowed)
   * - router violations
     - 0
     - 0
   * - patch interval at five looks (cycles)
     - 5,121
     - 5,121

Notes printed by the command, kept here because they say what was not
judged: the top's DRC ran without the kit's extra rules (``decks.extra_rules``
is false over 10,000 cells) and neither level's density was checked; 47 of
14,109 compare points of the top's ``rtl`` check and 193 of 6,277 of the
partition's rest on 20,000 random cycles rather than a proof; the top is timed
through the partition's Liberty views, so its slack leaves out paths inside
the partitions, which flat timing covers.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func slow / fast
     - setup +0.981 / +3.034 ns, hold +0.179 / +0.015 ns, pass
   * - flat timing, shift slow / fast
     - pass
   * - scan shift, partition
     - 4 chains (501, 501, 501, 498), pass; the bad netlists fail
   * - scan shift, top with the partitions
     - 25 chains, longest 501, pass; the bad netlists fail
   * - four-state run, both levels
     - no control output unknown after reset; the floating reset fails
   * - floorplan check, partition, final
     - utilization 52.1% (251,606 of 482,808 um2), 10 of 10 pass
   * - floorplan check, top, final
     - utilization 37.2% (408,385 of 1,096,712 um2) against 52%, 19 of
       20 pass; listed in ``signoff/pending``

The hold slack of the top at the fast corner (+0.015 ns in both the top's
own run and flat) is the thinnest margin of the design. The worst paths are
the bank data inputs, which the tree clocks 0.43 to 0.56 ns early on
purpose.

Hold at the bank inputs
-----------------------

``scripts/sram_hold.tcl`` read the top's sign-off layout and parasitics of
this run and gives the worst hold slack on each group of bank input pins
(eight banks; the surface SRAMs are inside the partitions, whose own figures
are in ``runs/corr_signoff.rst``). Pins tied in the wrapper have no path.

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow (ns)
     - Fast (ns)
   * - ``A_ADDR`` (72)
     - +0.349
     - +0.103
   * - ``A_DIN`` (256)
     - +0.269
     - +0.090
   * - ``A_MEN``, ``A_WEN`` (8 each)
     - +0.391, +0.396
     - +0.113, +0.116
   * - ``B_ADDR`` (72)
     - +0.179
     - +0.015
   * - ``B_MEN``, ``B_REN`` (8 each)
     - +0.422, +0.415
     - +0.123, +0.123
   * - ``A_REN``, ``B_WEN``, ``B_DIN``, byte masks
     - tied
     - tied

Global route of the top
-----------------------

The global router's final congestion report shows no overflow on any layer
(17.5% of the resources used). Its count against the capacity that detailed
routing can fill leaves one track on one gcell edge, at (633.6, 1,281.6) um
in the west channel beside partition 0's pin group, where the tightest gcell
stands at 107%. Detailed routing closed it with no violation.
