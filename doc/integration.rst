Integration notes
=================

Teesta-MDA is delivered as one hardened block, ``mda_top``, that holds four
copies of the hardened correlator partition ``mda_corr``. This page lists
what chip integration needs beyond ``interface.rst``.

Outline and neighbours
----------------------

The block is an L: a rectangle W by H without its north-east quarter. The
corner-turn buffer of the azimuth FFT engine sits in that quarter, so the
look stream enters on the notch's east-facing edge, close to its source.
Results and the register port leave on the south edge. The current W and H,
and the utilization behind them, are recorded in ``runs/``.

The block routes signals on Metal1 to Metal5 and uses TopMetal1 and
TopMetal2 for power.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 1.2 V nominal. The block's grid is
fed at its TopMetal2 straps where they meet the die edge. The static drop
budget of 3% is shared out as 2% for the top and 1% for each partition, so
the chip grid must hold the straps' ends within the chip's own share.

Clocks and resets
-----------------

``clk`` (117.6 MHz) and ``rp_clk`` (50 MHz) are asynchronous to each other.
Both resets are asserted asynchronously and released through the block's own
synchronizers, so they need no timing relation to any clock. The consumer of
the ``res`` stream must be reset with ``rst_n``. After a core reset the first
result word is a header, and the first patch that the source sends is lost
(``interface.rst`` explains why).

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's port
registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget inside the block, both directions
   * - ``lk_``
     - ``clk``
     - 3.4 ns
   * - ``res_``
     - ``clk``
     - 4.25 ns
   * - ``rp_``
     - ``rp_clk``
     - 9 ns
   * - scan ports
     - the chain's clock, 40 ns in shift
     - 25% of the period

Every port is registered at the pin except ``res_ready``, which enables the
result output register directly so that no word is sent twice. Ports are
timed with an ``sg13g2_buf_4`` driver and a 10 fF load.

Test
----

``scan_mode`` = 1 puts the block in test mode: the reset synchronizers are
bypassed after their last flop and every clock gate is forced on. Shift runs
with ``scan_en`` = 1 at 40 ns on both clock ports. The 25 chains are listed
in ``interface.rst``. Chain lengths are in ``runs/scan_shift.rst``.

Hand-off views
--------------

The views are built from the checkout. ``make gds-mda_top`` writes the GDS
with the four partitions merged, ``make views-mda_corr`` the partition's LEF
abstract and a Liberty view for each corner (each corner in a session of its
own), and the sign-off run of each level writes its final netlist and the
SPEF of each corner under ``build/signoff/LEVEL/``. The SDC of each mode is
``constraints/LEVEL.MODE.sdc``. The top's own LEF and Liberty views need a
views SDC of the top, and they and a target that gathers every view into one
hand-off folder are not written yet.
