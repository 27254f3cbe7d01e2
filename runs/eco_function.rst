Function checks of the invalid-mark ECO
=======================================

The ECO sets bit 31 of a peak word when the peak lies at either end of the
lag range or when c is not negative. Its RTL, model and bench changes are
``eco/invalid_mark.patch``. We built the patched tree with
``make eco-tree``, which applied the patch to a copy of the tracked sources
without offset or fuzz and regenerated the cases there, and then ran the
function checks of both levels as the frozen design runs them in
``make test-function``::

  signoff run signoff/mda_corr_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco/signoff_corr
  signoff run signoff/mda_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco/signoff_top

Both passed at the first attempt. The partition run took 11 minutes and
the top run 18 minutes, side by side::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        14 of 14 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 681 s
    figures: bench_patch_cycles=5121
    SIGNOFF PARTIAL mda_corr_eco (not signed off): 5 passed; not run: gatesim, size, ...

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 1097 s
    figures: bench_patch_cycles=5121
    SIGNOFF PARTIAL mda_top_eco (not signed off): 5 passed; not run: gatesim, size, ...

PARTIAL is the verdict of every ``--only`` run. Coverage is 98.7% of lines
and 98.6% of branches in the partition, and 99.2% and 98.8% at the top. The
survivors of the mutants check are classified in ``mutants_eco.rst``.

The CI target
-------------

``make test-eco`` builds the tree and runs the same two commands with
``-j $(THREADS)`` (8) and ``--out`` under ``$(CI_OUT)``. We ran it from the
repository root with ``CI_OUT=build/eco/ci``. Its first run passed with the
same verdicts, survivors and figures as above (mutants in 258 s and 593 s),
but the tree was rebuilt under it, between the partition's run and the
top's. The tree then also held every file of ``doc/``, two of them had
changed meanwhile, and another target that depends on ``eco-tree``
remade it. The old recipe deleted the tree first and rebuilt it in place,
which leaves a window of several seconds without sources. The tree now holds
only ``doc/spec.rst`` of the documents, and the new tree replaces the old one
only once it is complete. The second run, after that change, gave::

    PASS  mutants      2 of 2 items passed, 243 s
    SIGNOFF PARTIAL mda_corr_eco (not signed off): 5 passed; not run: gatesim, size, ...
    PASS  mutants      2 of 2 items passed, 586 s
    SIGNOFF PARTIAL mda_top_eco (not signed off): 5 passed; not run: gatesim, size, ...

with every other check passed, the same mutant counts and survivors, and
``bench_patch_cycles=5121`` at both levels. make exited 0. The tree was
rebuilt once more during this run, when the specification changed, and
every check passed across the swap.

How the bench finds the ECO's cases
-----------------------------------

The sign-off command runs the bench from the repository root, where
``tests/cases`` holds the frozen cases. The patched bench therefore takes the
case folder from ``+cases`` (default ``tests/cases``), and every run in
``designs/*_eco.json`` adds ``+cases=build/eco/tree/tests/cases``. The
command names the runs ``test=NAME,cases=cases``.

New runs
--------

Each new run is a command script from the patched generator, and the bench
compares every result word with the patched model. The generator also
asserts the mark of every peak word in the frames below, and that a fit that
ignored the marks would give other words. The times are the check's own
runs at the top.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 10

   * - Run
     - Frames
     - Headers
     - Result, time
   * - ``ends``
     - 4 looks. Peaks at l = 0 and l = 63 in frames of one and two
       patches, each next to a good block, and unmarked peaks at
       l = 1 and l = 62 beside them.
     - a5009003, a5011000, a5021000
     - pass, 1.1 s
   * - ``flat``
     - 4 looks. A look of zeros gives rows of zeros (l = 0, c = 0) for pairs
       0 and 1 in one block, then a good block. Then a frame of all-zero
       looks, in which every word is marked.
     - a5001000, a5019007
     - pass, 0.7 s
   * - ``interleave``
     - 4 looks. Marked and good words in turn on partitions 0 to 2, over
       three blocks, while the words wait behind a result held on ``res``.
     - a5001000, a5011000
     - pass, 0.7 s
   * - ``void``
     - 5 looks with pair 2 marked in both blocks (mask 0x04, void set), then
       8 looks with every word of every pair marked in both rounds (mask
       0x7F, coefficients 0).
     - a5009004, a501a07f
     - pass, 1.0 s
   * - ``workload``
     - unchanged, no word marked
     - as frozen
     - pass, 1.1 s, ``FIGURE patch_cycles 5121``

The patch rate is 5,121 cycles, as on the frozen design, against the goal of
5,171. Of the seven frozen runs, only ``frames`` gives other result words,
because its third frame has peaks at both ends for pairs 0 and 1 in all
three blocks. Its header is now a5029003 (mask 0x3, void) instead of
a5021000, and the model gives the new words. The other six runs expect the
same words as before, since none of their peaks is at an end. All eleven
runs take 19 s together in the partition's check, within the 40 s allowed.

The new cases and the ``frames`` run also pass in the four-state simulator
(run from ``build/eco/tree``, 1.2 to 3.2 s each). The frozen
sources are unchanged, and ``make test-cases`` still passes on them.

.. list-table:: Frozen design and ECO
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - bench runs
     - 7
     - 11
   * - ``frames``, header of frame 2
     - a5021000
     - a5029003
   * - ``patch_cycles`` (goal at most 5,171)
     - 5,121
     - 5,121
   * - mutants caught in the partition, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - mutants caught at the top, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20

Checks seen to fail
-------------------

* The patched bench with the frozen RTL fails all four new runs and
  ``frames``. For example ``ends`` reports ``frame 0 word 0: got a5001000,
  expected a5009003``, and ``interleave`` ``frame 1 word 1: got fffae040,
  expected 00005040``.
* ``make eco-tree`` with a copy of the patch whose second hunk was moved by
  four lines stops at ``Hunk #2 succeeded at 16 (offset -4 lines).``, and
  with a copy whose context no longer matches at ``1 out of 3 hunks FAILED``.
  In both cases make exits with an error and the tree's stamp is removed.

Not run
-------

* Gate-level simulation, synthesis, equivalence, crossings and every layout
  and timing check of the patched design. The netlists and layout that they
  need come from the layout ECO (``build/mda_corr_eco``,
  ``build/mda_top_eco``), and were not part of this work.
* The fit's unit bench and the scan and four-state reset benches on the
  patched tree. None of them reads a peak word's bit 31 from the partition.
* The lock check passes the ECO configurations but reports only that the
  locked files are unchanged. Including the top's limits file in the
  partition's ECO configuration, by way of a trial, passed it as well, so
  the check does not show which limits a configuration includes.
