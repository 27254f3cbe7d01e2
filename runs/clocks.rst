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
