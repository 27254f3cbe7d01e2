Sign-off of the routed top
==========================

The routed top of ``runs/top_routed.rst`` went through the timing and layout
groups first, each with its own output folder, and then through a whole run
(``make signoff-mda_top``, 8 cores). The configuration gives every tool four
times its usual time (``patience = 4``) and leaves out the kit's extra DRC
rules, as at a release of a design over 10,000 cells.

Groups
------

::

    signoff run signoff/mda_top.toml --only timing --out build/signoff/mda_top_timing
    PASS  parasitics   3 of 3 items passed, 86 s
    PASS  electrical   19 of 19 items passed, 86 s
    PASS  slack        48 of 48 items passed, 87 s
    PASS  corners      12 of 12 items passed, 87 s
    PASS  exceptions   3 of 3 items passed, 183 s
    PASS  constrained  19 of 19 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 184 s
    PASS  sdc          23 of 23 items passed, 184 s
    SIGNOFF PARTIAL mda_top (not signed off): 8 passed

    signoff run signoff/mda_top.toml --only layout --out build/signoff/mda_top_layout
    PASS  placement    3 of 3 items passed, 14 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  macros       11 of 11 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 36 s
    PASS  power        4 of 4 items passed, 117 s
    PASS  ir           2 of 2 items passed, 184 s
    PASS  routing      6 of 6 items passed, 216 s
    SIGNOFF PARTIAL mda_top (not signed off): 7 passed

The timing group took 3 minutes and the layout group 3.6. The first timing
run and its fixes are in ``runs/top_routed.rst``.

Whole run
---------

The whole run took 23 minutes. Every group that the two above hold passed
again, and so did lock, design, size, bench, equiv, crossings, coverage, rtl,
mutants, goals, drc, lvs and levels::

    PASS  lvs          11 of 11 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1221 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1293 s
    PASS  mutants      2 of 2 items passed, 1343 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL mda_top (not signed off): 28 passed; failed: gatesim, structure, record; not applicable: frozen, rebuilt, faults

The partitions and the banks are black boxes to drc and lvs, and levels
found the partition's own whole run passing on the GDS that the top merges.
Three checks failed::

    FAIL  structure    5 of 6 items passed, 41 s
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": lk_side[5], lk_side[6], lk_side[7], rp_wdata[21], rp_wdata[22] and 9 more
    FAIL  gatesim      8 of 14 items passed, 466 s
            fail final/test=workload: fails from seed1: BENCH FAIL 3 errors, after: test workload: 41 commands, 4 expected frame lines
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mda_top: run once with --record, and commit it

``lk_side[7:5]`` are reserved sideband bits, and no register field lies
above bit 20, so synthesis drops the pin registers of ``rp_wdata[31:21]``.
Both now have an ``[[allow]]`` entry with that reason, and
``--only structure`` passes with the 14 inputs listed.

The final netlist fails six of the seven bench runs, each from the seed1
start alone, and always in frame 0::

    ERROR 175327000 frame 0 word 1: got fffda2b8, expected 00021016
    ERROR 175327000 frame 0 word 2: got 000128a8, expected 00005076
    ERROR 175327000 frame 0 word 3: got 00000624, expected fffffff7

The same runs pass from seeds 2 and 3 and from all ones, and every run of the
synthesized netlist passes. The first reading of the mutants' survivors
pointed at ``u_detector.max_valid``, but that register has a reset, and the
survivor only meant that removing it changed nothing.

A probe copy of the simulation then found the cause in the partition. The
synchronized core reset can start low at power-up and so give no falling
edge. Most flops still see the low level at every clock edge, but the lag
lanes run on the gated lane clock, whose enable was reset low, so the lanes
saw neither an edge of reset nor a clock edge, and their sums kept their
start-up values into the first pass. Upstream of the partitions every signal
matched the RTL, and the first peak word of partition 0 differed. The RTL
failed the same way from six of 24 random starts, and the synthesized
netlist from four. Which netlist fails from which seed depends only on the
random values that its synchronizer flops draw.

The fix resets the lane clock enable high, so that the lane clock runs in
reset (commit 0ae64cf). The next whole run passed gatesim from every start
(``runs/release_1.rst``).

The record check needs a row of ``runs/signoff.csv`` written by a run with
``--record``. That waits for a run that passes.

What was not run
----------------

The kit's extra DRC rules and its density rules were not run. Flat timing
and the clock report across both levels were run on the routed top later
(``runs/flat_timing.rst``, ``runs/release_1.rst``).
