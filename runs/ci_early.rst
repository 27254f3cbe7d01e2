Early sign-off of every level in CI
===================================

Run ``ci_early``, 2026-12-23, commit d841bc1. ``make test`` runs the early
sign-off (``signoff run NAME.toml --early``) of all seven signed-off levels:
``mda_corr`` on the DEF that ``ci-mda_corr`` places, as before, and the
other six on synthesized netlists through ``make test-early`` (Makefile,
two jobs at a time, each with half of ``THREADS``).

Before d841bc1 only ``mda_corr`` and ``mda_top`` had an early run in CI.
``mda_corr_133`` and ``mda_top_133`` had only the gate-mutant simulation,
and the three ECO levels only bench, coverage and mutants, so their
constraints were first read by ``make signoff``.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist judged
     - How CI builds it
   * - ``mda_top``
     - ``build/ci/mda_top/synth.v``
     - the top's recipe, no partition views (``CORR_VIEWS=none``)
   * - ``mda_top_eco``
     - ``build/ci/mda_top/synth.v``
     - the same netlist: the ECO top keeps the frozen top's netlist
       (``ECO_TOP_COPIES``)
   * - ``mda_top_eco2``
     - ``build/ci/mda_top_eco2/synth.v``
     - the top's recipe on the tree with both patches, no partition views;
       the ECO flow's own netlist is mapped against the ECO partition's
       views, which need the routed base
   * - ``mda_top_133``
     - ``build/ci/mda_top_133/synth.v``
     - the grade top's recipe on the gating tree, no partition views
   * - ``mda_corr_133``
     - ``build/ci/mda_corr_133/synth.v``
     - the grade partition's recipe on the gating tree
   * - ``mda_corr_eco``
     - ``build/ci/mda_corr_eco/synth.v``
     - the partition's recipe on the tree with the invalid-mark patch, as
       ``synth-eco`` builds it

No level is left without an early run.

Results
-------

From ``.ci/run`` in a fresh clone of d841bc1, with an empty HOME and
``THREADS`` at its default of 8. Every level ended
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed and
placement not applicable (a netlist has no taps); the lines below are the
command's own.

::

    mda_top       sdc 23 of 23, constrained 12 of 12, exceptions 3 of 3
                  figures: exceptions=13 excepted_endpoints=300 max_delays_ns=8.5
    mda_top_eco   sdc 23 of 23, constrained 12 of 12, exceptions 3 of 3
                  figures: exceptions=13 excepted_endpoints=300 max_delays_ns=8.5
    mda_top_eco2  sdc 23 of 23, constrained 12 of 12, exceptions 3 of 3
                  figures: exceptions=13 excepted_endpoints=300 max_delays_ns=8.5
    mda_top_133   sdc 23 of 23, constrained 12 of 12, exceptions 3 of 3
                  figures: exceptions=13 excepted_endpoints=300 max_delays_ns=7.5
    mda_corr_133  sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3
                  figures: timed_endpoints=8208 exceptions=3 excepted_endpoints=0
    mda_corr_eco  sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3
                  figures: timed_endpoints=8198 exceptions=3 excepted_endpoints=0

Each top's run notes that 16 partition scan pins have no driver yet and that
there is no Liberty for ``mda_corr``, so paths into and out of the partitions,
unconstrained endpoints and unclocked registers behind them are not judged
here. A whole sign-off run judges them.

``.ci/run`` passed ("CI passed") in 1,680 s. ``make test-early`` alone, from
an empty build on the same machine, took 53 s, synthesis of the five
netlists included.

Bad case
--------

In a scratch clone of the same tree, the line
``set_false_path -to [get_ports no_such_port]`` was appended to
``constraints/mda_top_133.func.sdc`` and ``make test-early`` was run. The
grade top's run ended::

    FAIL  sdc          22 of 23 items passed, 13 s
            fail read/func: constraints/mda_top_133.func.sdc:95: port 'no_such_port' not found
    SIGNOFF FAIL mda_top_133 (not signed off): 3 passed; failed: sdc; ...
    make[1]: *** [Makefile:84: ci-early-mda_top_133] Error 1
    make: *** [Makefile:82: test-early] Error 2

so a failed early run fails CI. The other five levels passed in that run.
