Hold margin at the SRAM inputs
==============================

The first whole sign-off left +0.015 ns of hold at the fast corner on
``B_ADDR`` of bank 2, the thinnest margin of the design (``release_1.rst``).
This run gives every SRAM input a hold repair margin of 0.22 ns, derived in
the specification (Memories, hold margin at the SRAM inputs), and compares
both levels routed before and after on commit 4266a71, whose top has the
banks under the notch. Each build was made in a fresh clone with 4 threads.
The cause was traced on a rebuild of 05afc0d, whose layout is the release's.

Figures come from the flow's own extraction of the routed layout, except the
sign-off and flat lines near the end. The level figures are from
``build/LEVEL/final_timing.rpt``. The SRAM figures are from
``scripts/sram_hold.tcl``, run in the layout tool on ``build/LEVEL/final.odb``
with the flow's ``6_final.spef`` and each corner's libraries in turn. Given
the partition's parasitics with the top's database, the script stops on
23,422 loaded drivers without parasitics, as it must.

Cause
-----

The repair behind the tree aims at 0.1 ns of hold slack at every endpoint,
timed on estimated wires. At the SRAM inputs the routed slack came out well
below that, because the SRAM's own hold requirement rose once the layout was
routed. On the 05afc0d rebuild, port B of bank 2 had +0.102 ns at the fast
corner on the estimate and +0.023 ns routed, while the library's hold figure
on the worst path went from 0.27 to 0.37 ns. The routed edges at the SRAM
pins are sharper than the estimated ones (median address slew at the bank
pins 0.09 ns estimated and 0.07 ns routed at the fast corner, 0.20 and
0.17 ns at the slow one), and the kit's tables ask for more hold on a
sharper edge.

Fix
---

The clock tree hook, now ``flow/common/post_cts.tcl`` for both levels, raises
the hold uncertainty of every SRAM clock pin by ``SRAM_HOLD_MARGIN`` (0.22 ns,
set in each level's config.mk) for the repair, with ``set_clock_uncertainty
-hold`` on the pin, and takes it off again with ``unset_clock_uncertainty
-hold`` once the repair is done. An uncertainty on a pin replaces the
clock's own there, so the hook reads the clock's value from the check at the
SRAM's ``ADDR[0]`` pin and sets the sum. It stops if the check there does
not move by exactly the margin, or does not return to the clock's value
after the repair. The sign-off SDCs are unchanged, and the SDC that the tree
stage saves holds only the clock's own uncertainties.

The commands were first tried on the top's tree database, at the fast
corner. With 0.15 ns on ``u_bank0.u_sram/B_CLK`` the check at ``B_ADDR[0]``
went from +0.51 to +0.41 ns, so the pin's value replaces the clock's 0.05 ns
rather than adding to it. The worst register endpoint elsewhere kept its
+0.31 ns, and after the unset the check was back at +0.51 ns. With 0.27 ns
on ``B_CLK`` the check showed 0.27 ns of uncertainty, and put on ``A_CLK`` by
mistake the same value left it at 0.05 ns, which the hook's guard rejects.

The shared hook was checked against the two files it replaces with no
margin set. Rebuilt to the tree stage, each level's DEF came out the same
line for line, and so did the stage timing reports: the partition and the
top at 05afc0d (14,978 and 22,901 components), and the top again at 4266a71
(22,722 components).

Hold at each SRAM
-----------------

Worst hold slack over the inputs of each SRAM port that have a path (the
tied pins have none), with the pin group it falls on, at 4266a71.

.. list-table::
   :header-rows: 1

   * - SRAM, port
     - Before, slow (ns)
     - Before, fast (ns)
     - After, slow (ns)
     - After, fast (ns)
   * - bank 0, A
     - +0.188 ``DIN``
     - +0.083 ``DIN``
     - +0.698 ``DIN``
     - +0.284 ``DIN``
   * - bank 0, B
     - +0.363 ``ADDR``
     - +0.151 ``ADDR``
     - +0.537 ``ADDR``
     - +0.206 ``ADDR``
   * - bank 1, A
     - +0.491 ``MEN``
     - +0.160 ``MEN``
     - +0.693 ``ADDR``
     - +0.269 ``ADDR``
   * - bank 1, B
     - +0.340 ``ADDR``
     - +0.108 ``ADDR``
     - +0.878 ``ADDR``
     - +0.355 ``ADDR``
   * - bank 2, A
     - +0.327 ``DIN``
     - +0.136 ``DIN``
     - +0.716 ``DIN``
     - +0.277 ``DIN``
   * - bank 2, B
     - +0.561 ``ADDR``
     - +0.244 ``ADDR``
     - +0.908 ``ADDR``
     - +0.349 ``ADDR``
   * - bank 3, A
     - +0.327 ``DIN``
     - +0.136 ``DIN``
     - +0.716 ``DIN``
     - +0.277 ``DIN``
   * - bank 3, B
     - +0.356 ``ADDR``
     - +0.159 ``ADDR``
     - +0.720 ``ADDR``
     - +0.260 ``ADDR``
   * - bank 4, A
     - +0.279 ``DIN``
     - +0.129 ``DIN``
     - +0.749 ``DIN``
     - +0.298 ``DIN``
   * - bank 4, B
     - +0.981 ``ADDR``
     - +0.373 ``ADDR``
     - +0.765 ``ADDR``
     - +0.297 ``ADDR``
   * - bank 5, A
     - +0.279 ``DIN``
     - +0.128 ``DIN``
     - +0.764 ``DIN``
     - +0.305 ``DIN``
   * - bank 5, B
     - +0.926 ``ADDR``
     - +0.363 ``ADDR``
     - +1.352 ``ADDR``
     - +0.536 ``ADDR``
   * - bank 6, A
     - +0.474 ``MEN``
     - +0.152 ``MEN``
     - +0.693 ``ADDR``
     - +0.269 ``ADDR``
   * - bank 6, B
     - +0.400 ``ADDR``
     - +0.133 ``ADDR``
     - +0.844 ``ADDR``
     - +0.317 ``ADDR``
   * - bank 7, A
     - +0.187 ``DIN``
     - +0.082 ``DIN``
     - +0.699 ``DIN``
     - +0.284 ``DIN``
   * - bank 7, B
     - +0.734 ``ADDR``
     - +0.285 ``ADDR``
     - +0.902 ``ADDR``
     - +0.351 ``ADDR``
   * - surface SRAM (each partition), A
     - +0.250 ``DIN``
     - +0.096 ``DIN``
     - +0.603 ``ADDR``
     - +0.224 ``ADDR``

Over all eight banks the fast corner's worst went from +0.082 ns
(``A_DIN``) to +0.206 ns (``B_ADDR``), and the slow corner's from +0.187 to
+0.537 ns. The repair aimed at +0.32 ns (0.1 ns and the margin) at every
SRAM input, and the fast corner bound it: the estimate left every port at
+0.32 to +0.62 ns there. Routing then took up to 0.19 ns at the fast corner
(bank 0, port B, from +0.394 to +0.206 ns), more than the 0.11 ns of the
fast corner's part of the derivation, so the wires' own estimate error adds
to the swing of the tables at these pins. The slow corner lost up to 0.36 ns
at the same port but had been repaired well past its target.

Levels
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - setup WNS, slow (ns)
     - +1.298
     - +1.290
     - +1.034
     - +1.116
   * - hold WNS, slow (ns)
     - +0.250
     - +0.311
     - +0.187
     - +0.268
   * - hold WNS, fast (ns)
     - +0.096
     - +0.096
     - +0.049
     - +0.077
   * - hold buffers added behind the tree
     - 127
     - 167
     - 167
     - 215
   * - cell area (um2), utilization
     - 251,606, 52.1%
     - 252,047, 52.2%
     - 409,519, 42.2%
     - 405,660, 41.8%
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - gcell edges over the adjusted capacity after global routing
     - 0
     - 0
     - 106
     - 3

The partition is the same at both commits, and its before figures are those
of the 05afc0d rebuild. In the top the thinnest fast hold moves off the SRAMs
to the look input registers (``u_ingest.pin_data``, +0.08 ns) and the result
outputs (+0.17 ns), whose ports are timed against the registers' mean clock
arrival. In the partition it stays on a register path at +0.096 ns.

Sign-off and flat timing
------------------------

The sign-off command ran only its slack and electrical checks on both
layouts of each level (``make signoff-LEVEL SIGNOFF_FLAGS="--only
slack,electrical"``), with its own extraction, and flat timing ran in both
modes at both corners.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Before
     - After
   * - partition, hold WNS, fast
     - +0.082
     - +0.088
   * - top, setup WNS, func, slow
     - +0.996
     - +0.442
   * - top, hold WNS, func, fast
     - +0.067 (bank 7 ``A_DIN``)
     - +0.083 (register file)
   * - top, hold WNS, shift, slow
     - -0.112 (``rst_n`` to ``u_core_reset``)
     - -0.004 (``rst_n`` to ``u_core_reset``)
   * - top, hold WNS, shift, fast
     - -0.095 (``rst_n`` to ``u_core_reset``)
     - -0.045 (``rst_n`` to ``u_core_reset``)
   * - flat, hold WNS, func, fast
     - +0.032
     - +0.083
   * - flat, hold WNS, shift, fast
     - -0.080
     - -0.053

The partition passes both checks before and after. The top fails the slack
check at 4266a71 both before and after, on the removal of the raw core reset
at the two flops of its synchronizer in shift mode. That path is no SRAM
input. The repair behind the tree times the functional SDC only, where hold
from ``rst_n`` is a false path, so no step of this flow repairs it, and it
is left open here.

The top's worst setup in sign-off fell from +0.996 to +0.442 ns, on a path
inside the fit (``u_pk_port.pk_ready`` of port 2 to ``fit_pair``) that the
flow's own extraction puts at +1.116 ns. Its wires are long and driven by
one-size cells, with edges of 1.2 to 1.8 ns, so the 10 to 15% more
capacitance that sign-off extracts costs 0.65 ns there. It meets, but it is
now the top's worst setup path and wants buffering.

Runs that failed or went unchecked
----------------------------------

A first build with the margin was discarded: the test copy of the
configuration had lost its routing section while the margin lines were put
in, so that build was routed without the pre-route hook. It is not used
above. No whole sign-off run was made on the new layouts, so DRC, LVS, IR
drop and the function checks were not repeated, and the typical corner was
not looked at beyond the sign-off command's slack check. Every SRAM figure
here rests on the kit's slow and fast SRAM Liberty.
