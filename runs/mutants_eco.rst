Mutant survivors of the invalid-mark ECO
========================================

The mutants check of the patched design passed at both levels, through
``signoff/mda_corr_eco.toml`` and ``signoff/mda_top_eco.toml`` on the tree
that ``make eco-tree`` builds. It left three survivors in the partition and
five at the top. Every one of them is a mutant that also survived on the
frozen design (``mutants.rst``), at the same place and with the same change.
Only the numbers in the draw moved, by one, because the patch changed the
text of ``peak_finder``. The classes are those of ``mutants.rst``:

(a) a gap in the tests, closed by a directed case,
(b) a change that no port shows under any input that the interface allows,
(c) a change that shows only in power, or in the timing of internal reads
    while every output word stays the same.

No survivor asked for a new test. The RTL was not changed for any of them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 5 45 12

   * - Level, number
     - Mutant
     - Class
     - Reason
     - Frozen number
   * - partition 3
     - ``curvature_q == 0`` read as false
     - b
     - At an interior first maximum c is at most -1, and at either end the
       end flag already makes the offset 0. The mark takes the sign of c
       from ``curv_sign_q``, not from this compare, so it does not change
       either.
     - 3
   * - partition 5
     - ``clear_flags`` also in ``PASS_RUN``
     - b
     - The half's flags are already clear from ``CLEAR`` and are set only
       in ``MARK``, after the last pass.
     - 5
   * - partition 13
     - ``zero_offset_q`` inverted on every cycle outside ``LOAD``
     - b
     - The flag is read 1 or 11 cycles after ``LOAD``, after 0 or 10
       toggles, so it holds its true value when it is read.
     - 12
   * - top 5
     - ``lane_enable_q`` of ``u_corr0`` always 1
     - c
     - The lanes step with zero products between passes. Only power
       changes.
     - 5
   * - top 18
     - ``last_grant`` of bank 6's arbiter never reset
     - c
     - Only which reader waits one cycle at the first contested read after
       a reset changes.
     - 18
   * - top 95
     - ``last_q`` of ``u_corr0`` reloaded every cycle
     - b
     - ``pt_cfg_q`` holds the start's settings for the whole patch, so the
       reload gives the same bit.
     - 94
   * - top 103
     - detector ``max_valid`` never reset
     - b
     - The synchronized reset holds ``valid_3`` at 0 for the two edges
       after ``rst_n`` rises.
     - 102
   * - top 111
     - surface read enable of ``u_corr3`` always 1
     - c
     - The extra reads fall in cycles without a read tag, and nothing uses
       them. Only power changes.
     - 110

One frozen survivor is now caught. Top mutant 28 of the frozen design loses
bit 5 of the invalid-pair mask when a later pair writes the mask. No frozen
frame could set a mask bit. In the ECO's ``void`` run the eight-look frame
marks every word, so the mask must be 0x7F, and the mutant gives 0x5F there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Frozen design
     - After the ECO
   * - partition
     - all
     - 27 of 30 (1 proved equivalent)
     - 27 of 30 (2 proved equivalent)
   * - partition
     - control
     - 20 of 20 (2 proved equivalent, 1 set aside)
     - 20 of 20 (2 proved equivalent, 1 set aside)
   * - top
     - all
     - 27 of 30 (4 proved equivalent, 1 set aside)
     - 28 of 30 (4 proved equivalent, 1 set aside)
   * - top
     - control
     - 17 of 20 (3 proved equivalent)
     - 17 of 20 (3 proved equivalent)

The new partition mutant proved equivalent (number 12) holds
``stage_q[1]`` at 1 in the ``LOAD`` compare that loads ``peak_end_q``. The
check took 681 s in the partition and 1,097 s at the top, with 4 jobs each
and both runs side by side.

The mark itself
---------------

Neither draw took a mutant in the new mark logic. We therefore built the
bench by hand (Verilator, from ``build/eco/tree``) with three changes to the
line that loads ``pk_mark_q`` and ran the new cases on each:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
   * - mark from the sign of c alone (``~curv_sign_q``)
     - ``ends``, ``interleave``, ``void``
   * - mark loaded in every cycle instead of with ``pk_load``
     - ``interleave``
   * - mark from the end flag alone (``peak_end_q``)
     - none of the eleven runs
