Mutant survivors
================

The mutants check passed at both levels, but left nine survivors at the top
and five in the partition. We read the RTL around each one, looked up the
mutated logic in the check's ``mutated.v`` and repeated its runs with
``+signoff_mutant=N``. Each survivor falls into one of three classes:

(a) a gap in the tests, now closed by a directed case,
(b) a change that no port shows under any input that the interface allows,
(c) a change that shows only in power, or in the timing of internal reads
    while every output word stays the same.

Only ``tb/mda_tb.sv`` and ``tests/cases/gen_cases.py`` (with the case files
it writes) changed. The RTL, the model and the seven runs stay as they were.

New cases
---------

``fullscale`` ends with a plateau frame: five looks, nine patches into
block 6. Looks 0, 2 and 3 are constant at full scale. Looks 1 and 4 are full
scale up to bins 507 and 508 and zero above (a new bench pattern, kind 5,
with the edge bin in bits 31:16 of its parameter and the amplitude in 15:0).
Every detected byte is then 255 or 0. Pair 0's row is a plateau of
2 x 508 x 255^2 = 66,065,400 a patch from lag 28 (k = -4) to lag 32, and
pair 3's a plateau of 66,195,450 a patch from lag 29. The first maximum is
therefore at lag 28 on partition 0 and at lag 29 on partition 3, which at 16
lanes are lane 12 and lane 13 of the second pass. Pair 0's sum at lag 28 goes
from 528,523,200 to 594,588,600 in the last patch, across 2^29, and pair 3's
passes 2^26 in the second patch. Any error in those lanes moves the peak one
lag to the right. The generator asserts both peaks and both crossings.

``looks`` ends with a core reset and a frame that grows from four to eight
looks: a first patch with four looks, then a last patch with eight. Set B is
first written as a first patch with eight looks, so that the later write of
a non-first eight-look set is accepted. Line 0 of looks 4 to 7 must then use
the derived shift that the reset cleared (0). The frame before the reset
ended on look 7, so the detector's line maximum register still holds that
line's value when the reset ends.

``backpressure`` gets a one-patch frame whose result is held on ``res``,
followed by a three-patch frame into blocks 0, 1 and 2. ``res_ready`` stays
low until 30,000 cycles after the last of these patches is armed. With ``pk_ready`` held low, each partition's first row
waits in its ``pk`` register and the second in the divide stage, and the
third row's scan ends while the divide stage is still busy. The third row is
then handed over in the first idle cycle of the divide stage.

Survivors
---------

"Before" is the verdict of the earlier check with the old bench, "after" that
of ``signoff run ... --only bench,mutants`` with the new one. For the
survivors of class (b) and (c) the new bench was also run by hand on every
run, and they still pass.

.. list-table::
   :header-rows: 1
   :widths: 6 28 5 45 8 8

   * - Level, number
     - Mutant
     - Class
     - Reason, or the test that catches it
     - Before
     - After
   * - top 5
     - ``lane_enable_q`` of ``u_corr0`` always 1
     - c
     - The lane clock then runs between passes. The broadcast register is 0
       in every cycle without a step, so every product is 0, and the chain
       shifts only in preload and write-back, so each extra edge reloads the
       same sums. Only power changes.
     - survived
     - survived
   * - top 10
     - ``sum_q[26]`` of lane 13 of ``u_corr3`` read as 0 in the adder
     - a
     - ``fullscale``, plateau frame: pair 3's sum at lag 29 passes 2^26.
       Frame 1 words 1 to 3 differ (``00004c00`` for ``00005400``).
     - survived
     - caught
   * - top 18
     - ``last_grant`` of bank 6's arbiter never reset
     - c
     - After a core reset the first contested read of bank 6 (partitions 0
       and 1 in round 1) goes to the other reader first. Each reader still
       gets its words in request order, so only which partition waits one
       cycle changes, and ``CORR_MAX`` has only its stated bound.
     - survived
     - survived
   * - top 28
     - ``invalid_mask[5]`` lost when a later pair writes the mask
     - b
     - Bit 31 of every peak word is 0 in this version, and the last patch of
       a frame writes a row for every pair of the frame, so every pair has at
       least one word and the mask is always 0. It can first be nonzero once
       the invalid mark lands.
     - survived
     - survived
   * - top 91
     - ``max_valid`` set for every sample but bin 511
     - a
     - ``looks``, reset and growing frame: the mutant writes the line maximum
       from before the reset into look 7's derived shift at the first sample
       after it. Frame 0 of epoch 1 words 1 to 3 differ.
     - survived
     - caught
   * - top 94
     - ``last_q`` of ``u_corr0`` reloaded every cycle
     - b
     - The scheduler loads a partition's ``pt_cfg`` only with that
       partition's own ``pt_start``, while it is idle, so ``pt_cfg_q`` holds
       the start's settings for the whole patch and the reload gives the same
       bit.
     - survived
     - survived
   * - top 102
     - detector ``max_valid`` never reset
     - b
     - The synchronized reset stays asserted for two ``clk`` edges after
       ``rst_n`` rises, and at each of them ``max_valid`` loads a value gated by
       ``valid_3``, which the reset holds at 0.
     - survived
     - survived
   * - top 110
     - surface read enable of ``u_corr3`` always 1
     - c
     - The macro then also reads during write-back (write-through) and the
       read register holds the written word, but only in cycles without a
       read tag, when nothing uses it. Only power changes.
     - survived
     - survived
   * - top 111
     - ``holding_q`` of ``u_corr0`` cleared in every cycle without a scan
       value
     - a
     - ``backpressure``, three rows behind a stalled result: the third row's
       hold is lost before the divide stage is free, the row is never handed
       over and the run hangs (watchdog at cycle 248,043).
     - survived
     - caught
   * - partition 3
     - ``curvature_q == 0`` read as false
     - b
     - At an interior first maximum ym < y0 and yp <= y0, so c is at most
       -1 and never 0. At either end the end flag already makes the offset 0.
     - survived
     - survived
   * - partition 5
     - ``clear_flags`` also in ``PASS_RUN``
     - b
     - In a first patch the half's flags are already clear from ``CLEAR``,
       and no flag is set before ``MARK``, which follows the last
       ``PASS_RUN``. Clearing them again changes nothing.
     - survived
     - survived
   * - partition 12
     - ``zero_offset_q`` inverted on every cycle outside ``LOAD``
     - b
     - The flag is read only in the ``DIVIDE`` cycle that loads ``shift_q``,
       1 cycle after ``LOAD`` for an end peak and 11 cycles after it for an
       interior one (10 quotient bits). It has then toggled 0 or 10 times and
       holds its true value.
     - survived
     - survived
   * - partition 28
     - carry from bit 15 lost at bit 29 in lane 12's adder
     - a
     - ``fullscale``, plateau frame: pair 0's sum at lag 28 crosses 2^29.
       Frame 1 words 1 to 3 differ.
     - survived
     - caught
   * - partition 98
     - ``left_q`` loaded in idle cycles without a handover instead of at it
     - a
     - ``backpressure``, three rows behind a stalled result: the third row
       takes the second row's left neighbour. Frame 8 words 1 to 3 differ
       (``00010280`` for ``0000e820``).
     - survived
     - caught

The description of top survivor 111 reads as if only a row start cleared the
hold, and at that time the hold is always clear. The mutated netlist shows
that it is the path for every cycle without a scan value, so the hold lasts
one cycle. Normally the divide stage is idle when lag 63 arrives and takes
the row in that cycle, which is why no earlier run saw it.

Partition survivor 12 is described as inverted in ``LOAD``, but the mutated
netlist inverts the hold path, so the flag toggles in every other state. The
divide takes exactly 10 cycles, an even count, so the word is right in every
run.

Results
-------

The top's check now reads::

    PASS  mutants      2 of 2 items passed, 750 s
    90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
    85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

against 26 of 30 and 15 of 20 before. The partition's check, run through
the top's bench, reads::

    PASS  mutants      2 of 2 items passed, 423 s
    90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - top
     - all
     - 26 of 30
     - 27 of 30
   * - top
     - control
     - 15 of 20
     - 17 of 20
   * - partition
     - all
     - 26 of 30
     - 27 of 30
   * - partition
     - control
     - 19 of 20
     - 20 of 20

Run times of ``make bench-verilator`` (4 build threads, one run at a time):

.. list-table::
   :header-rows: 1

   * - Run
     - Before, ms
     - After, ms
   * - workload
     - 719
     - 912
   * - looks
     - 1,133
     - 1,361
   * - frames
     - 767
     - 590
   * - fullscale
     - 3,805
     - 5,277
   * - drops
     - 1,004
     - 1,382
   * - regport
     - 620
     - 762
   * - backpressure
     - 1,035
     - 1,939
   * - total
     - 9,083
     - 12,223

Runs without a new case moved by up to 0.4 s between the two measurements,
which is load on the machine. ``make bench-sim`` passes every run, in
38.7 s for all seven (``fullscale`` 17.2 s). The signoff check's own bench
took 31 s for its eleven items at the top.

Not checked
-----------

* The power of survivors 5 and 110 was not measured.
* The fit's unit bench (``tests/cases/shift_fit.txt``) has frames in which
  every word of a pair is marked, which is where survivor 28 would show, but
  that bench is not one of the check's runs and was not run on the mutant.
* Gate-level simulation and coverage were not rerun with the new cases.
