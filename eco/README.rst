Late changes
============

Two changes stand here as patches, each applied by make to a copy of the
sources so that the frozen design still rebuilds from the tracked files.

Invalid mark
------------

The partition marks a peak word invalid by setting its bit 31 when the peak
lies at either end of the lag range or when the curvature c around it is not
negative. The fit already leaves such words out. The frozen sources stay as
they are, so that make still rebuilds the frozen design, and every change
for the ECO is in ``invalid_mark.patch``, which make applies to a copy.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/corr/peak_finder.sv``
     - ``pk_mark_q`` loads ``peak_end_q | ~curv_sign_q`` with ``pk_load``,
       and the ``mark`` input is gone
   * - ``rtl/corr/mda_corr.sv``
     - the ``mark`` tie of ``u_peak`` is gone
   * - ``model/mda_model.py``
     - the same mark in bit 31 of every peak word
   * - ``tb/mda_tb.sv``
     - ``+cases=DIR`` names the folder of the case files (default
       ``tests/cases``)
   * - ``tests/cases/gen_cases.py``
     - four new runs (``ends``, ``flat``, ``interleave``, ``void``), and the
       pair taken from bits 30:28 alone where a case reads its words

The new runs cover a peak at each end of the lag range and at lags 1 and 62
next to them, rows of zeros (c = 0), marked and good words in turn on each
partition of a four-look frame while its peak words wait behind a held
result, frames in which every word is marked, and a five-look frame in which
one pair is marked in every block. The generator asserts each word's mark,
and that a fit which ignored the marks would give other result words.

Applying it
~~~~~~~~~~~

``make eco-tree`` copies the tracked files of ``rtl/``, ``tb/``, ``model/``
and ``tests/``, and ``doc/spec.rst``, into a new folder beside
``build/eco/tree``, applies the patch there with ``patch -p1`` and
regenerates the cases with the patched generator. Only then does the new
folder replace the tree. The target fails if any hunk is rejected or applies
only with an offset or fuzz, and the old tree then loses its stamp, so that
``make test-eco`` fails too until the patch applies. The stamp is a hash of
the patch and the copied files, so the tree is rebuilt only when one of them
changes.

``make test-eco`` builds the tree and runs the function checks of both
levels on it, through ``signoff/mda_corr_eco.toml`` and
``signoff/mda_top_eco.toml``, whose design files (``designs/*_eco.json``)
point into the tree. Each bench run there gets ``+cases`` with the tree's
case folder, since the bench runs from the repository root.

To change the patch, edit a copy of the tree and write the patch again from
the committed files, one file at a time::

  cp -r build/eco/tree build/eco/edit
  diff -u --label a/rtl/corr/peak_finder.sv --label b/rtl/corr/peak_finder.sv \
    rtl/corr/peak_finder.sv build/eco/edit/rtl/corr/peak_finder.sv

Throttle flag
-------------

Header bit 14 becomes the throttle flag, 1 when the top held the look input
since the previous header was loaded (``doc/interface.rst``, section
Throttle flag). ``throttle_flag.patch`` applies on top of
``invalid_mark.patch``, so the product after both changes is one tree.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/top/mda_top.sv``
     - ``look_held = lk_valid & ~lk_ready`` into the fit
   * - ``rtl/top/shift_fit.sv``
     - the ``throttled`` register, set by a held cycle and restarted by
       each header load, in header bit 14
   * - ``model/mda_model.py``
     - ``header_word`` takes the flag
   * - ``tb/mda_tb.sv``
     - a port monitor that predicts the flag of every header from the
       window's definition, the flag given by a case file, and commands for
       offers that wait for ``lk_ready``, a header held on ``res``, an
       edge test that loads a header at a planned edge, and a core reset
       with the offer withdrawn
   * - ``tb/shift_fit_tb.sv``
     - ``look_held`` driven, with its own monitor and timed frames whose
       held pulses fall one edge before, at and after the load edge and
       while the header waits
   * - ``tests/cases/gen_cases.py``
     - the ``throttle`` run, the flag of every header whose flag follows
       from the case, and a ``U`` line for the others

The ``throttle`` run holds the look input one edge before, at and one edge
after a header's load edge and while the header waits on ``res``, around
register-port resets, through core resets with the offer kept and
withdrawn, and in frames where the look input is never held. The generator
asserts the flag of each header and that seven wrong rules (the load edge
counted for its own header, held cycles counted one edge late, cycles in
reset counted, no restart at a header load or at a core reset, a restart at
a register-port reset) would give other header words. Every existing run
offers its first patch before the first settings set is armed, so the first
header after each core reset is flagged there too.

``make eco2-tree`` builds ``build/eco2/tree`` from both patches, as
``eco-tree`` does for the first, and ``make test-eco2`` runs the function
checks of ``signoff/mda_top_eco2.toml`` and the fit's unit bench on it.

Clock gating of the 133 MHz grade
---------------------------------

``clock_gating.patch`` holds the grade's power change alone, on top of both
released changes. It touches the RTL and nothing else, so the grade is
judged by the released bench and cases, and the 117.6 MHz levels keep
building from the frozen sources and the two released patches. A separate
patch, rather than a tree of the grade's own, lets a reader see the change
in one place and makes it fail loudly if either released change moves under
it.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/top/reg_file.sv``
     - gates for the settings sets and ``pinv_loaded`` (``write``), for
       ``pinv_active`` (commit at a fit start) and for the command and
       ``xack_rdata`` (``request || exec``)
   * - ``rtl/top/shift_fit.sv``
     - one gate for the sums, divider, multiplier, operands, accumulator,
       ``res_data`` and ``frames`` (``add_valid || state != Idle``)
   * - ``rtl/top/pk_port.sv``
     - a gate for the word registers (``pk_valid || in_valid || occupancy
       != 0``)
   * - ``rtl/top/request_queue.sv``, ``rtl/top/read_router.sv``
     - a gate for each queue's entries (``push``)
   * - ``rtl/corr/peak_finder.sv``
     - a gate for the row values (``value_valid``) and one for the divide
       stage, its divider and the peak word (``holding_q || stage_q !=
       IDLE``)
   * - ``rtl/corr/read_prefetch.sv``
     - a gate for the prefetch entries (``in_valid``)
   * - ``rtl/corr/lag_window.sv``
     - a gate for the window bytes (``active_q``)
   * - ``rtl/top/mda_top.sv``, ``rtl/corr/mda_corr.sv``
     - ``scan_mode`` to every unit with a gate

``make gating-tree`` builds ``build/gating/tree`` from all three patches, as
``eco2-tree`` does, and fails if the gating patch names a file under
``tb/``, ``tests/`` or ``model/``. The grade's design files
(``designs/*_133.json``) point into that tree.
