Clock latency and skew across both levels
=========================================

``make clock-report`` loads the same flat design as the flat timing, one
corner a session with the ``func`` SDC and propagated clocks, and reports
for ``clk`` and ``rp_clk``:

* the latency of every register of the top and of each partition copy, its
  spread, and the skew over all of them;
* each partition's latency from its own clock pin, against the figure of its
  own sign-off at that corner, and its mean against the top's mean;
* the latency of every SRAM clock pin (each bank's ``A_CLK`` and ``B_CLK``,
  and the surface SRAM of each copy), and its lead on the registers that
  drive that port's address, data and enables.

A latency is taken midway between the early and late arrival of the rising
edge, derates included, as sign-off takes it. The report lands in
``build/flat/clocks/CORNER/clocks.rpt``.

Trial on the placed top
-----------------------

The report needs the top's tree and fails without it. On the placed top it
stops at once::

    FAIL clock report slow: clk drives 3629 cells straight from its port, so the top has no clock tree yet

So the figures below come from the partition's own sign-off and its flow,
and the flat figures wait for the top's tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - partition latency, own sign-off (mean of its registers)
     - 1.169 ns
     - 0.509 ns
   * - partition skew, own sign-off
     - 81 ps
     -
   * - surface SRAM lead on its launching registers, in the flow
     - 0.51 ns
     -

The scripts were tested on a tree built on a scratch copy of the placed top,
without the plan's early SRAM clocks or any repair, so that the routed path
of both targets had been run once. Its figures are not the design's, but two
hold whatever the top's tree looks like. Inside each copy the flat latency
from its own clock pin was 1.14 to 1.20 ns at the slow corner (0.49 to
0.53 ns fast), within 0.04 ns of the partition's own view. The surface SRAM
kept its lead flat, 0.56 ns at the slow corner and 0.22 ns at the fast one.

What was not run
----------------

* No figure of the top's own tree, of the banks' early clocks or of the skew
  between the levels exists yet.
* The ``shift`` mode is not reported, since its clocks take the same tree.

Routed run
----------

``make clock-report`` ran on both routed levels in the first whole sign-off
(``runs/release_1.rst``, commit ef89a90), with flat parasitics and one corner
to a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` at every level's registers (11,613 sinks)
     - 2.445 to 2.955 ns, mean 2.583, skew 0.510
     - 1.095 to 1.230 ns, mean 1.142, skew 0.135
   * - top registers (3,609)
     - mean 2.621, skew 0.410
     - mean 1.134, skew 0.135
   * - each partition's registers (2,001)
     - means 2.478 to 2.599, skew 0.150 to 0.155
     - means 1.118 to 1.163, skew 0.045 to 0.055
   * - partition registers against the top's mean
     - -0.144 to -0.022 ns
     - up to +0.022 ns
   * - insertion inside a partition, flat against its own view
     - 1.176 to 1.203 against 1.211 ns
     - 0.491 against 0.506 ns
   * - bank clock lead over the launching registers (16 ports)
     - 0.395 to 0.642 ns
     -
   * - surface SRAM clock lead (4 copies)
     - 0.587 to 0.593 ns
     -
   * - ``rp_clk`` (117 sinks)
     - mean 0.639, skew 0.015
     -

Partition 3 sits nearest the clock port at the inner corner, so its
registers see the clock 0.144 ns before the top's mean, which its port
budgets absorb (flat timing passes).
