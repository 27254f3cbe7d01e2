Level targets from a clean checkout
===================================

Every target of the README's table was tried for both levels as a new user
would run it: a fresh clone of commit 05afc0d with an empty build folder, one
make call a target, with ``THREADS=4``. The partition's targets ran first and
the top's after them, so a target found the earlier stages of its level built
by the target before it. Commit 4266a71 then gave the top a new floorplan and
its view constraints, so the top's targets were run again there, in fresh
clones with empty build folders, once as committed and once with the fix.

Top targets without the partition
---------------------------------

The first call, ``make place-mda_top`` on the empty build folder, stopped at
once::

    cat: .../build/mda_corr/views/mda_corr.lef: No such file or directory
    make[1]: *** [Makefile:147: build/mda_top/floorplan.hash] Error 1

The top reads the partition's LEF and Liberty views from synthesis on, and
no rule made them, so every top target needed a ``views-mda_corr`` by hand
first. Synthesis of the top, tried alone, stopped the same way on
``mda_corr_slow.lib``.

The Makefile now has a rule for the views and the GDS of a partition that lie
in the partition's own build folder. Where one is missing, the partition's
``views`` or ``gds`` target builds it in ``build/mda_corr``, with ``B`` and
``LEVEL_BUILD`` set for the partition, so that a ``B`` given for the top does
not carry over. The views are an order-only prerequisite of the top's
synthesis, so a top target does not rebuild a partition that already has
views. After a partition change, ``make views-mda_corr`` still has to be run
before the top. With ``CORR_VIEWS`` pointing anywhere else (an ECO's views,
another build, or ``none`` as in CI) the rule does nothing.

A stop in the top's synthesis on the partition's ``KEEP_REGISTERS`` did not
occur. The partition's config.mk
exports ``KEEP_REGISTERS``, so ``level_make`` unsets it. A dry run of the
top's synthesis gave ``SYNTH_KEEP_REGISTERS=""`` with the default level, with
``LEVEL=mda_corr`` on the command line, and with ``KEEP_REGISTERS`` set in the
environment. Only a ``KEEP_REGISTERS=...`` on make's own command line reaches
the top, because make passes command-line variables to every sub-make.

At 05afc0d
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Command
     - Result
     - Time
   * - place, top, empty build
     - ``make place-mda_top``
     - failed, no partition views (above)
     - 0 s
   * - synth, partition
     - ``make synth-mda_corr``
     - pass
     - 8 s
   * - floorplan, partition
     - ``make floorplan-mda_corr``
     - pass
     - 9 s
   * - place, partition
     - ``make place-mda_corr``
     - pass
     - 18 s
   * - check-floorplan, partition
     - ``make check-floorplan-mda_corr``
     - pass, 9 of 9
     - 2 s
   * - cts, partition
     - ``make cts-mda_corr``
     - pass
     - 18 s
   * - route, partition
     - ``make route-mda_corr``
     - pass
     - 21 s
   * - gds, partition
     - ``make gds-mda_corr``
     - pass
     - 13 s
   * - views, partition
     - ``make views-mda_corr``
     - pass, LEF and three Liberty views
     - 8 s
   * - check-final, partition
     - ``make check-final-mda_corr``
     - pass, 9 of 9, utilization 52.1%
     - 3 s
   * - scan-shift, partition
     - ``make scan-shift-mda_corr``
     - pass, and the bad netlists fail
     - 20 s
   * - xprop, partition
     - ``make xprop-mda_corr``
     - pass, and the floating reset fails
     - 6 s
   * - signoff, partition
     - ``make signoff-mda_corr SIGNOFF_FLAGS="--only slack,electrical"``
     - SIGNOFF PARTIAL, slack and electrical pass
     - 149 s
   * - synth, top
     - ``make synth-mda_top``
     - pass
     - 10 s
   * - floorplan, top
     - ``make floorplan-mda_top``
     - pass
     - 29 s
   * - place, top
     - ``make place-mda_top``
     - pass
     - 72 s
   * - check-floorplan, top
     - ``make check-floorplan-mda_top``
     - fails 1 of 20, utilization 35.5% (known miss)
     - 4 s
   * - cts, top
     - ``make cts-mda_top``
     - pass
     - 42 s
   * - route, top
     - ``make route-mda_top``
     - pass
     - 93 s
   * - gds, top
     - ``make gds-mda_top``
     - pass, four copies of the partition in the GDS
     - 60 s
   * - views, top
     - ``make views-mda_top``
     - failed, ``constraints/mda_top.views.sdc`` is not in the commit
     - 2 s
   * - check-final, top
     - ``make check-final-mda_top``
     - fails 1 of 20, utilization 37.2% (known miss)
     - 7 s
   * - scan-shift, top
     - ``make scan-shift-mda_top``
     - pass, 25 chains, and the bad netlists fail
     - 102 s
   * - xprop, top
     - ``make xprop-mda_top``
     - pass, and the floating reset fails
     - 5 s
   * - signoff, top
     - ``make signoff-mda_top SIGNOFF_FLAGS="--only slack,electrical"``
     - SIGNOFF PARTIAL, slack and electrical pass
     - 204 s
   * - flat-timing
     - ``make flat-timing``
     - pass in both modes at both corners, hold +0.015 ns (func, fast)
     - 54 s
   * - clock-report
     - ``make clock-report``
     - pass, but the partition's latency in its own view is unknown
     - 19 s

At 4266a71
----------

As committed, the top's targets stop wherever the partition has not been
built to the stage they need: ``gds-mda_top`` after ``views-mda_corr`` found
no rule for ``build/mda_corr/final.gds``. With the fix each top target builds
what it needs of the partition. The sign-off command's slack check and flat
timing fail at this commit, before and after the fix, on hold in shift mode
from ``rst_n`` into the core reset synchronizer (``runs/sram_hold.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Command
     - Result
     - Time
   * - views, partition, empty build
     - ``make views-mda_corr``
     - pass
     - 72 s
   * - route, top
     - ``make route-mda_top``
     - pass
     - 168 s
   * - gds, top
     - ``make gds-mda_top``
     - failed, no rule for the partition's GDS
     - 1 s
   * - views, top
     - ``make views-mda_top``
     - pass
     - 11 s
   * - check-floorplan, top
     - ``make check-floorplan-mda_top``
     - fails 1 of 20, utilization 40.1% (known miss)
     - 3 s
   * - check-final, top
     - ``make check-final-mda_top``
     - fails 1 of 20, utilization 42.2% (known miss)
     - 6 s
   * - signoff, partition
     - ``make signoff-mda_corr SIGNOFF_FLAGS="--only slack,electrical"``
     - SIGNOFF PARTIAL, slack and electrical pass
     - 87 s
   * - signoff, top
     - ``make signoff-mda_top SIGNOFF_FLAGS="--only slack,electrical"``
     - SIGNOFF FAIL, slack (shift hold, -0.112 ns)
     - 217 s
   * - flat-timing
     - ``make flat-timing``
     - failed, shift hold at both corners (-0.140 ns slow)
     - 30 s
   * - place, top, empty build, with the fix
     - ``make place-mda_top``
     - pass, the partition built through its views first
     - 154 s
   * - gds, top, with the fix
     - ``make gds-mda_top``
     - pass, the partition's GDS built first
     - 180 s
   * - views, top, with the fix
     - ``make views-mda_top``
     - pass
     - 15 s
   * - check-final, both levels, with the fix
     - ``make check-final-mda_top``, ``make check-final-mda_corr``
     - top fails 1 of 20 (utilization 41.8%), partition passes
     - 9 s

What failed or went unchecked
-----------------------------

At 05afc0d ``views-mda_top`` failed because that commit has no
``constraints/mda_top.views.sdc``. 4266a71 adds it, and the target passes
there. The floorplan checks of the top fail only on its utilization, which
stands in ``signoff/pending``. The clock report reads the partition's latency from a
whole sign-off run of the partition, and the partial run above does not give
that figure, so the report prints it as unknown. Whole sign-off runs were not
made, nor ``make test`` and ``make signoff``. The clones with the fix also
carried the shared clock tree hook and the SRAM hold margin
(``runs/sram_hold.rst``), so their times include the extra hold repair.
