Teesta-MDA specification
========================

Teesta-MDA estimates the residual phase error of a SAR image by map drift.
The azimuth FFT engine sends sub-aperture looks. We detect them into eight
look banks, cross-correlate adjacent looks in four correlator partitions, find
the sub-bin shift of each pair in up to eight range blocks, and fit the shifts
to quadratic, cubic and quartic phase coefficients. The block is built in
IHP SG13G2 and runs at 117.6 MHz at the slow corner (1.08 V, 125 C).

There are two levels. The top ``mda_top`` holds the ingest, the detector,
the eight look banks, the read path, the pair scheduler, the fit and the
register port. The partition ``mda_corr`` is hardened once and placed four
times (``u_corr0`` to ``u_corr3``). Everything seen at the ports and registers
is specified in ``interface.rst``. This document explains how the block works
and derives its sizes and margins.

Data flow
---------

A patch is two range lines of N looks (N from 4 to 8), 512 azimuth bins a
look line, one sample a cycle. The ingest checks the sideband against its own
bin count, the detector turns each I/Q sample into an 8-bit power value, and
the bank writer packs four values into a word of the look's bank. Each bank
half holds one patch, so the ingest fills one half while the partitions read
the other.

When a half is full and the other one has been released, the pair scheduler
swaps the halves and starts the pairs of the full half on the partitions.
Each partition reads its two looks, one 32-bit word per look every four
cycles, and correlates them over 64 lags with ``LANES`` lag lanes. The lane
sums go into the partition's correlation surface, a single-port SRAM of 8
range blocks by 64 lags. After the last patch of a frame each partition
finds the peak of every written range block, with a parabolic sub-bin
offset, and sends one peak word for it. The top averages the shifts of each
pair, multiplies them by a preloaded 3 x 8 pseudo-inverse and returns a
header and three coefficients.

.. list-table:: Pipeline
   :header-rows: 1

   * - Step
     - Unit
     - Level
     - Notes
   * - Ingest
     - ``ingest``
     - top
     - pin registers and skid buffer, framing, drops, set taking
   * - Detect
     - ``detector``
     - top
     - I*I + Q*Q in three stages, block normalization to 8 bits
   * - Bank write
     - ``bank_writer``, ``look_bank``
     - top
     - four bytes a word, tag kept with the half
   * - Schedule
     - ``pair_scheduler``
     - top
     - half swap, pair mapping, rounds, frame end
   * - Read
     - ``bank_arbiter``, ``read_router``
     - top
     - round robin per bank, request queues of four per stream
   * - Correlate
     - ``read_prefetch``, ``lag_window``, ``lag_lane``, ``corr_ctrl``
     - partition
     - ``LANES`` lags per pass, one byte a cycle
   * - Surface
     - ``surface_ctrl``, ``surface_ram``
     - partition
     - written flags, saturating add
   * - Peak
     - ``peak_finder``
     - partition
     - 34-bit curvature, sequential divider
   * - Fit
     - ``shift_fit``
     - top
     - pair means, invalid-pair mask, matrix product

Pair mapping
~~~~~~~~~~~~

Pair j is look j against look j+1. With four or five looks one round covers
every pair. With six to eight looks a second round runs pairs 4 to 6 on
partitions 3, 1 and 0, and those partitions split their surface into two
halves of four range blocks. Partition 1 takes look 6 on its ``a`` stream and
look 5 on ``b`` in round 1, with the swap bit set, so that every result is
for look k against look k+1. This keeps every bank at two readers at most:

.. list-table::
   :header-rows: 1

   * - Bank
     - Readers
   * - 0
     - partition 0 (a, round 0)
   * - 1
     - partition 0 (b, round 0), partition 1 (a, round 0)
   * - 2
     - partition 1 (b, round 0), partition 2 (a, round 0)
   * - 3
     - partition 2 (b, round 0), partition 3 (a, round 0)
   * - 4
     - partition 3 (b in round 0, a in round 1)
   * - 5
     - partition 1 (b, round 1), partition 3 (b, round 1)
   * - 6
     - partition 0 (a, round 1), partition 1 (a, round 1)
   * - 7
     - partition 0 (b, round 1)

Settings
~~~~~~~~

Per-patch settings are held in two sets, A and B, following the dual
configuration register groups of "一种低功耗高效率CNN加速器设计和实现"
(A low-power, high-efficiency CNN accelerator design and implementation),
section 2. Software writes a set and then arms it. At each patch start the
ingest takes the set in turn with the patch's first sample, once the set is
armed and the half to be filled has been released, copies it into the tag of
the half it fills and disarms it. The tag then travels with the half to the scheduler and the
partitions, so a set is free again one patch ahead and the units that work on
different patches never read the same set. The rules for refused writes,
drops and frames are in ``interface.rst``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Drives
   * - ``clk``
     - 8.503 ns
     - 40 ns
     - every core register, all twelve SRAMs, the four partitions
   * - ``rp_clk``
     - 20 ns, asynchronous
     - 40 ns
     - the register port front end

There are no generated clocks. The register front end reaches the register
file through a four-phase level handshake. The request level and the
acknowledge level each cross through a two-stage synchronizer, and the
address, write data and read data are held stable while their level is high,
so they cross as qualified data. ``rst_n`` and ``rp_rst_n`` are asserted
asynchronously and released through two-stage synchronizers, one in each
domain. The synchronized core reset goes to the partitions' ``rst_n`` pins
with no register on the way and is timed there for recovery and removal.

The two modes are ``func`` and ``shift``. In ``shift`` both ``scan_mode`` and
``scan_en`` are 1, both clock ports run at 40 ns from the tester, the reset
synchronizers are bypassed after their last flop, and every clock gate is
forced on through its test enable. Uncertainty is 250 ps for setup and 50 ps
for hold in both modes, with 5% on-chip variation on cells and nets.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``look_bank``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - port A writes, port B reads
   * - ``surface_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1 a partition
     - read-modify-write

SRAM timing at the clock tree's slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the kit's slow Liberty, the bank's clock to output is 6.56 ns at an
8 ps clock slew and no load, 6.64 ns at a 107 ps slew and 34 fF, and 6.69 ns
at 192 ps and 34 fF. The tree gives 100 to 200 ps at the SRAM clock pins, so
we budget 6.62 to 6.67 ns, and 7.0 ns once the 5% late derate is applied.
That leaves about 1.25 ns of an 8.503 ns period after the 250 ps
uncertainty, so every read data bit goes straight into a register at the pin.
The surface SRAM is 0.17 ns faster (about 6.45 ns).

Input hold is large at the slow corner: 1.04 to 1.07 ns on data and byte
mask and 0.97 to 1.11 ns on the address at a 192 ps clock slew, and 0.40 ns
at the fast corner. The SRAM clock pins are therefore taken from the tree
about 0.5 ns ahead of the registers that drive them, and hold buffers in the
pin channels cover the rest. At the top each bank clock pin hangs on its
tree net through a ``sg13g2_buf_4`` of its own, placed beside the net's
driver. In release 1.1 the pins hung on the nets directly, and their long
wires loaded weak leaf drivers, so that the bank registers below them
arrived up to 0.463 ns after the tree's mean. ``A_DLY`` and ``B_DLY`` are tied high and the
BIST pins are tied off inside the wrappers.

Hold margin at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's hold tables make the requirement grow as the data edge sharpens.
As the data edge goes from 192 ps to 8 ps, the address requirement rises
from 0.30 to 0.39 ns at the fast corner (107 ps clock edge) and from 0.85 to
1.02 ns at the slow corner (192 ps clock edge), and the data and control
pins swing by about the same amount. Hold is repaired behind the tree on
estimated wires, whose edges at the SRAM pins are slower than the routed
ones, so the routed requirement can end up to that swing above the one that
was repaired: 0.09 ns at the fast corner and 0.17 ns at the slow one. The
SRAM model is also less certain than the cells'. Its fast tables are for
a die at -55 C where the cells' are for -40 C, both macros share one set of
address and control tables, and its checks get none of the 5% on-chip
variation that the cells' delays get. We add 5% of the largest requirement
for that, 0.02 ns at the fast corner and 0.05 ns at the slow one. The repair
holds one margin at every corner, so we take the slow corner's sum, and
every SRAM input is repaired 0.22 ns beyond the flow's general hold margin
of 0.1 ns. The margin is a setting of the repair step only, and the
sign-off constraints do not change. A rebuild with it lost up to 0.19 ns at
the fast corner between the estimate and the routed layout, and every SRAM
input kept +0.206 ns or more (``runs/sram_hold.rst``).

The repair can also be misled on the data side. It prices each wire from
placement, and where a launching register sits far from its bank the
estimate can carry much more capacitance than the routed wire. In release
1.2 the read address register of bank 0, bit 0
(``g_bank[0].u_arbiter.rd_addr[0]``), was placed about 1.1 mm from the bank,
some 400 um further than in release 1.1. Its output was estimated at 223 fF
and routed at 119 fF, so the repair saw ``B_ADDR[0]`` at +0.373 ns, above
its 0.32 ns target, and added no delay cell. The pin signed off at
+0.089 ns at the fast corner, where release 1.1 had +0.425 ns with a
0.25 ns delay cell on the same path. Sign-off scales wire capacitance by
0.88 at the fast corner, which the estimate does not, and that accounts for
0.02 ns of the loss. The bank clock taps are not the cause: their sharper
edge lowered the requirement at that pin from 0.40 to 0.32 ns. Note that
release 1.1's worst figure (+0.159 ns) was at ``A_ADDR[4]`` of bank 1, so
the two releases' worst pins differ. Setup at these pins has 5.58 ns or more
to spare at the slow corner, so a next base raises the SRAM margin to
0.30 ns, the smallest round value that brings this pin to 0.1 ns. At the
tree stage 159 SRAM inputs lie between +0.32 and +0.40 ns, which would cost
up to about 2,400 um2 of delay cells, or 0.3 points of the top's
utilization. The figures are from a timing run on ``release_1_2``'s
sign-off netlist and parasitics and on the flow's own stage databases. No
layout was run with the new margin, and the base of release 1.3 stays as
release 1.2 made it.

Budgets
-------

Cycles per pass and per patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass streams both lines of both looks, 2 x 512 bytes of each, at one byte
a cycle: 1,024 cycles. The rest of the pass is the first read's latency (8
cycles at most, see below), the window fill at each of the two line starts,
and the surface update (one read and one write for each lane). The pass is
bounded at 1,080 cycles, which leaves 56 cycles for all of that. At 16 lanes
the update takes about 2 x 16 + 4 = 36 cycles.

A patch needs ceil(64 / ``LANES``) passes, and the patch load takes
1,024 N cycles at one sample a cycle.

.. list-table:: Cycles per patch at 16 lanes
   :header-rows: 1

   * - Looks
     - Load
     - Correlation
     - Rate set by
   * - 4
     - 4,096
     - 4 x 1,080 = 4,320 at most
     - correlation
   * - 5
     - 5,120
     - 4,320 at most, 4,920 at a frame end
     - ingest
   * - 8
     - 8,192
     - 2 rounds, 8,640 at most
     - correlation

At a frame end the peak scan adds about 75 cycles for each written range
block (64 reads, the divide and the word), 600 cycles for eight blocks, which
still leaves five looks ingest-bound. Five looks stay ingest-bound only with
16 to 24 lanes: 13 to 15 lanes need five passes, and 5 x 1,080 exceeds 5,120.

Prefetch depth
~~~~~~~~~~~~~~

The partition asks for a word from its output port register. The request
reaches the top's input register in one cycle and the queue and arbiter in
the next. Round robin between two readers delays a grant by one cycle at
most. Grant to sample is then four cycles (grant and bank address at edge 0,
SRAM at edge 1, read register at the bank pins at edge 2, the top's output
port register at edge 3, the partition's input register at edge 4), against
the five allowed. The round trip is therefore at most 2 + 1 + 5 = 8 cycles,
which is two words of one look at one word per four cycles. Four words of
prefetch a look cover 16 cycles, twice the worst round trip, and let the
partition keep a request in flight for every free word. The partition never
has more requests outstanding than free words, so the top needs no grant
back and its queues of four can never overflow.

Result rate
~~~~~~~~~~~

The bench measures the mean interval between patch starts at five looks in
steady state and prints it as ``FIGURE patch_cycles N``. The goal is one
patch every 5,120 cycles within 1%.

Size
----

The plan estimated 16,000 cells a partition at 16 lanes and 13,000 in the
top, 77,000 in all. The first synthesis of the partition gave 13,175 cells
at 16 lanes (12,577 without buffers, 2,001 flops), 18% under the estimate.
Trial syntheses gave 15,585 cells at 20 lanes and 17,662 at 24.

We keep 16 lanes and correct the planned partition size to about 13,200
cells. Twenty lanes would come nearest 16,000 cells, but ceil(64 / 20) is
still four passes, so the extra 2,400 cells would correlate nothing that 16
lanes do not, and the longest pass would rise from 1,066 to 1,078 of its
1,080 cycles. Twenty-four lanes need three passes, but their surface update
(48 accesses) and six-word window fill break the 1,080-cycle pass bound. The
counts and the outline derived from them are in ``runs/corr_outline.rst``.

The partition's outline is 1,105.92 x 540.54 um (core 1,086.72 x 525.42 um).
It follows from 52% utilization of the core less the surface SRAM and its
halo after routing. The first routed partition showed that the clock tree and
repairs add about 3% to the placed cell area, not the 15% first assumed, so
the size is taken from the routed cell area (``runs/corr_outline_52.rst``).
Releases up to 1.0 used an outline of 588.0 x 1,020.6 um with its pins at
one corner. The present one is set by the top's column of partitions
(section Floorplan budget).

Floorplan
---------

The top is a rectangle W by H without its north-east quarter (x above W/2,
y above H/2), where another team's corner-turn buffer sits. The four
partitions stand in one column against the west edge, the eight banks form a
block under the notch, and all of the top's logic lies in one strip between
the two. The outline is W 2,815.68 x H 2,226.42 um.

Partition 0 is at the top of the column and partition 3 at the bottom. Every
copy stands unmirrored with its pin group on its east edge, so the four
groups face the strip in the same order. The copies stand 550.62 um apart, on
the top's Metal3 track grid, so that the router reaches every partition pin
on a track, and only plain channels of 10.08 um lie between them. H is the
column's height: the four partitions with their halos take 2,202.48 um of the
core's 2,203.74 um.

The bank block stands against the east and south edges, under the notch. It
is two half columns of two facing pairs, 10 um apart (two halos), so that
each 95 um pin channel holds four bank edges and opens west into the strip.
The south channel holds banks 3 and 2 (west half column) and 4 and 5 (east),
which partitions 1, 2 and 3 read, and the north channel banks 6 and 1 (west)
and 7 and 0 (east), which partitions 0 and 1 read. Banks 2, 3, 1 and 6, each
read by two partitions, take the west half column, nearer the strip. Bank 5,
also read by two, sits in the east half column with bank 4. The write bus
comes down the strip from the bank writer and enters each pin channel at its
mouth, so no gap is kept between the half columns.

Look input pins are on the notch's east-facing edge, 20 um above the inner
corner of the L, where the detector and bank writer are placed. The ``res_``
and ``rp_`` pins are on the south edge below the strip, where the fit, the
register file and the register port are placed. The test ports are on the
south edge under the east end of partition 3.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Width
     - Carries
   * - logic strip
     - 268.88 um north of the inner corner, 285.74 um south of it
     - every cell of the top but those in the pin channels, the 148 pins of
       each partition and the write bus
   * - pin channels
     - 95 um between the bank edges, 55 um between the pin-edge halos
     - four 379-pin bank edges, about 230 wires at the west mouth, with the
       read registers, hold cells and ties
   * - between partitions, between the bank half columns
     - 10.08 and 10 um
     - nothing: plain channels of two halos

The partition has its 148 signal pins in one group on its east edge, centred
on it, on Metal3 four tracks (1.68 um) apart: stream a from the south, then
stream b, then the peak, control, clock, reset and scan pins, with 8.4 um
between groups. The group spans 264 um of the 540.54 um edge. The surface
SRAM stands unrotated in the north-west corner of the partition's core, with
its pins facing the correlator logic below it. Partitions route on Metal1 to
Metal5. Their grid joins the Metal1 rails to TopMetal1 straps (2.2 um wide at
a 75.6 um pitch) through via stacks, with Metal5 straps only over the surface
SRAM, and their supply pins are the TopMetal1 straps. The top routes signals on Metal1 to Metal5, has
TopMetal1 straps outside the partitions and TopMetal2 straps across the die,
and joins each partition from TopMetal2. A bank blocks Metal1 to Metal4, so
signals cross it only on Metal5, east to west. The global router keeps
nothing back on Metal3 in the pin channels and the 20 um mouth in front of
each, where the channels' wires turn into the strip.

Utilization is standard-cell area over the core area less the notch and
every SRAM and partition footprint with its halo. Halos are 20 um at SRAM
pin edges and 5 um elsewhere. The partition's free area is 481,875 um2 and
the top's 765,776 um2, as the floorplan check measures them.

Floorplan budget
~~~~~~~~~~~~~~~~

The budget counts the top's cells by module from the routed top of
``release_1``, 408,385 um2 in all. Registers keep their module's name, and
every other cell is counted with the registers that it feeds.

.. list-table:: Top cell area by module (release_1, routed)
   :header-rows: 1

   * - Module
     - Area (um2)
     - Placed by its data flow
   * - register file
     - 84,638
     - beside the fit, which reads all 384 bits of the active pseudo-inverse
   * - fit
     - 83,415
     - near the ``res_`` pins
   * - read router
     - 61,965
     - between the bank mouths and the partitions' pins
   * - detector, ingest, bank writer
     - 80,460
     - near the look pins
   * - bank wrappers (read registers, ties)
     - 33,788
     - at the bank pins
   * - pair scheduler
     - 30,418
     - where it reaches all four partitions
   * - bank arbiters and request queues
     - 13,735
     - between the queues' partitions and the banks
   * - register port front end
     - 10,462
     - near the ``rp_`` pins
   * - tree, resets and the rest
     - 9,504
     - spread

The bound comes first. In ``release_1_0`` the top's cells took 407,142 um2,
so 52% allows at most 782,965 um2 of free area. The partitions with their
halos (4 x 598 x 1,030.6 um in release 1.0), the banks with theirs
(8 x 695.49 x 244.77 um) and release 1.0's core margins of 11.52 and
11.34 um then leave an L whose bounding box is about 6,300,000 um2, or
1,575,000 um2 a quadrant. That is the die-area goal. Every arrangement of
these macros reaches 52% at about that outline, so what decides is whether
its free area can hold the cells. In ``release_1`` 90% of all 100 um windows
of the top were under 0.71 cell density, so a logic area closes at 0.72 on
average. The cells then need 565,500 um2, and the channels without cells,
with the share of the others that passing wires take, may come to at most
about 217,000 um2.

Releases up to 1.0 missed this. Their arrangement D stood the partitions two
by two against the west edge with a band between the rows, a west feed
channel for the west column's edge pins and a 50 um gap between the bank
half columns for the write bus. Those three held about 355,000 um2 with few
cells, and D reached 42.0% at W 2,942.88 um, 6,552,087 um2
(``runs/top_floorplan_redesign.rst``, ``runs/release_1_0.rst``). The column
arrangement before it and a variant A of it with logic in its channels were
placed at 43.6% and 42.0%. Two arrangements of another kind were then
weighed, E and F.

**E: one column of wide partitions.** A partition of the same area at
another aspect ratio, with every pin on its east edge, stacks four high
against the west edge, and every pin group faces the strip. The band and the
west feed channel disappear. Because the write bus now reaches both pin
channels from the strip, the bank half columns close up to a plain channel,
and the bank block fits under the notch (2 x 695.49 um in W/2 = 1,407.84
um). H is set by the column and W by the utilization wanted, 53%, which keeps
a margin over 52% for the top's tree and repairs.

The partition's height, 540.54 um (143 rows), is the largest that four
copies with halos and track-grid spacing fit into the top's core height. Its
width, 1,105.92 um, puts the routed cell area of ``release_1_0``
(252,047 um2) at 52.3% of its free area. The die area is 597,794 um2,
under the partition's goal of 601,100. The 148 pins take 264 um of the
540.54 um edge at four tracks apart.

.. list-table:: Budget of E at W 2,815.68 x H 2,226.42 um
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Wires
     - Cells by data flow (um2)
     - Density
   * - pin channels
     - 2 x 55 x 1,390.98 = 153,000
     - about 230 wires at each mouth, on 95 um of Metal3 and Metal5
       (350 tracks)
     - bank wrappers, arbiters, queues: 47,500
     - 0.31
   * - logic strip, north of the inner corner
     - 268.88 x 1,113.21 = 299,300
     - about 510 nets cross the inner corner's line, on 1,120 upright
       tracks
     - look path, ports and queues of partitions 0 and 1, part of the
       scheduler and register file
     - 0.59 over the strip
   * - logic strip, south
     - 285.74 x 1,090.53 = 311,600
     - the banks' mouths, the streams of all four partitions, the ``res_``
       and ``rp_`` buses
     - fit, register file, register port, read router, scheduler, ports
       of partitions 2 and 3: 359,600 with the north
     - 0.59 over the strip

No region is kept clear of cells, and the strip's cells come to 0.59 on
average. At that average about 46,000 um2 of what the data flow puts south
must sit north of the inner corner to keep the south strip under 0.72, which
the placer is free to do. The strip's wires and cells share its tracks. In
the routed top of ``release_1_0``, 100 um windows of the strip at 0.6 to 0.8
cell density used 21% of their upright tracks and 15% of their crosswise
ones for nets with a pin in the window, and 14% and 7% for nets passing
through (``scripts/track_share.py``, over the raw tracks, 4.17 upright and
4.76 crosswise a micron). The script measures that release's two rows of
partitions and fails on a top of floorplan E, so it is run from release
1.0's checkout. At the inner corner of E the strip has
268.88 x 4.17 = 1,120 upright tracks, and the 510 nets crossing it take 46%
of them. With 21% for the cells' own nets that is 67%, under the 70 to 85%
that the router's layer adjustments leave on Metal2 and Metal4. The strip
therefore closes on paper with its cells under the passing wires.

**F: the banks split between two quadrants.** Four banks in one half column
(695.49 x 979 um with halos) fit in any quadrant, so no quadrant needs two
banks abreast. The partitions, 2.46 million um2 with halos, then need more
than one and a half quadrants, so each of the three quadrants holds banks or
partitions across most of its width, and the strips left between them are
100 to 200 um wide. A bank's pins face one long edge, and a partition's one
edge. With the banks against the west edge of the north-west quarter and the
east edge of the south-east quarter, the partition of the south-east quarter
stands between its banks and the strip. With the banks anywhere else in
those quarters, either their pin channels or a partition's pins face the
die's edge or another macro. The read buses would then cross the banks on
Metal5 alone, 8 x 64 wires over 695 um. F was not placed.

E was placed and globally routed on the top's netlist of ``release_1_0``
with the partition's placed abstract. It reached 52.8% after global routing
with 34 tracks over the adjusted capacity, 31 of them at the mouth of the
north pin channel, and +0.933 ns at the slow corner. With Metal3 kept free
at the mouths it routed clean at 52.9% (``runs/top_floorplan_E.rst``), and
it was adopted. Release 1.1, with the copies on the track grid, routed at
52.8% and signed off at both levels (``runs/release_1_1.rst``).

Static IR drop
~~~~~~~~~~~~~~

The requirement allows 3% per rail. The two levels' drops add, so the top is
given 2%, fed at its TopMetal2 straps where they meet the die edge, and each
partition 1%, fed at its own supply pins.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late change
can be made in metal alone. The spares stand in clusters, and every cluster
of a level holds the same cells.

.. list-table:: Spare cluster, both levels
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held
   * - ``sg13g2_sdfrbpq_1``, the scan flop of the design's registers
     - 1
     - ``D``, ``SCD`` and ``SCE`` low, ``RESET_B`` high
   * - ``sg13g2_inv_1``
     - 2
     - high
   * - ``sg13g2_nand2_1``, ``sg13g2_nand3_1``
     - 1 each
     - high
   * - ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - low
   * - ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - low
   * - ``sg13g2_tiehi``
     - 1
     - drives the reset and the first seven gate inputs
   * - ``sg13g2_tielo``
     - 2
     - drive the other 16 inputs

The cluster covers the invalid-mark change (an inverter, an OR-AND-invert
and a three-input NAND) with an inverter over, and leaves a NAND, a NOR, an
AND-OR-invert, a mux and an XNOR for the next change. Inputs go to tie cells
and never to the rails, because a rail connection can only be cut in the
base layers. Each tie cell drives eight inputs at most, the kit's fanout
limit. Outputs are left open.

Cluster sites follow the registers. After global placement a set cover over
the registers' positions picks each site at a register, choosing next the
one that brings the most registers within reach, and each site then moves
to the register that shortens the longest distance in its group. In the
partition the first site is the mark register ``pk_mark_q`` beside the peak
port, the reach is 140 um and at most 19 clusters are allowed. The other
sites fall where registers are dense: along the lag lanes and the window,
the surface control, the read prefetch and the peak finder. At the top the
search starts at 130 um and allows 34 clusters, and the reach grows in
0.5 um steps until the cover fits. The sites fall along the logic strip, by
module as in the floorplan budget, and along the two pin channels beside
the banks' own registers (``runs/mda_top_spares.png``). At either level the flow stops if a register then lies more
than 145 um from its site, 5 um inside the final limit, for the drift of
legalization. The layout's own check, ``make check-spares-LEVEL``
(``scripts/spare_reach.py``), then measures the distance from every register
to the middle of its nearest cluster on the routed layout. It must be
150 um or less, and the spares must be 1 to 2% of the level's standard
cells, counted without fill, tap and antenna cells.

Spares stay as they are through the flow. The gates and tie cells are
dont_touch from the moment they are placed, so repair neither sizes nor
removes them. The flop becomes dont_touch only once the tree is built,
because the tree builder stops on a clock pin of a dont_touch cell. It joins
the tree as a sink on ``clk``, or on
``rp_clk`` where its site is an ``rp_clk`` register, and never behind a
clock gate. Its scan and data inputs stay tied low, so a later change never
touches the tree. The floorplan check and the scan tracer accept a flop off
the chains only while it is held that way, and fail it once its output
drives anything.

A spare flop taken into use joins the chain of its clock domain nearest to
it: its ``SCD`` takes the output of the chain's flop before it, the next
flop's ``SCD`` takes its ``Q``, its ``SCE`` moves to the chain's
``scan_en`` net, and its ``RESET_B`` leaves the tie-high net for a nearby
reset net with room under the fanout limit. All of this is metal, the chain
grows by one, and full scan holds. The ECO stage for a later change
(``flow/eco/eco_metal.tcl``) does this and writes the chain record anew,
and the floorplan check and the scan tracer accept a spare flop on a chain
only once its data input has left the tie net.

A gate that a metal-only change frees stays in place with its inputs moved
to a nearby tie net and its output open, and becomes a spare. The spares
taken by a change free their own tie inputs, so a tie net of their cluster
has room for the freed gate's inputs, and a tie-high net serves as well as
a tie-low one.

The clock trees of both levels are balanced, with no skew on purpose, and
their leaves are ``sg13g2_buf_4`` cells driving up to eight sinks. Left to
choose once the spares were in, the tree builder took ``buf_2`` leaves of
four sinks: the partition's latency rose to 1.7 ns, the top's tree grew to
match it, and the top came to 54.1% utilization. With ``buf_4`` leaves the
latency is 1.34 ns in the partition and 2.12 ns at the top (slow corner).

.. list-table:: Spares and utilization (``release_1_2``, routed)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells (share)
     - Spare area
     - Farthest register
     - Utilization with spares
     - Without
   * - ``mda_corr``
     - 17
     - 221 (1.43% of 15,413)
     - 2,899 um2
     - 141.9 um
     - 52.8%
     - 52.2%
   * - ``mda_top``
     - 34
     - 442 (1.93% of 22,885)
     - 5,799 um2
     - 145.1 um
     - 53.4%
     - 52.7%

Utilization without spares takes the spares' area off the routed cell
area. Both levels stay within the floorplan check's 52 to 54% and the
outlines do not change, so the die-area goals hold (partition 597,794 um2
against 601,100, top 6,268,886 um2 against 6,300,000, the L's bounding box).
The cell counts in the README leave the spares out.

Test
----

Full scan covers every flop except the SRAMs' contents. Each clock domain
has its own chains of at most 600 flops, and no chain ends on a
synchronizer's first stage. Clock gates use the kit's scan-enabled gate, and
SRAMs, clock gates and synchronizers are instantiated through wrappers.

The 133 MHz grade
-----------------

The grade is the same product at 7.5 ns (133.3 MHz): the function of
release 1.3, with both late changes written into its RTL, in the same
outlines, pins and supply points. Its levels are ``mda_corr_133`` and
``mda_top_133``. The 117.6 MHz levels and their builds stay as they are.
The neighbours' delays at the top's ports do not change with the grade,
so the look input keeps 3.4 ns, the results 4.25 ns and the register port
9 ns each way. Crossings and the reset inputs are bounded by one core
period, 7.5 ns, in both modes. The kit's SRAM documents give no minimum
cycle time, only a one-cycle access and the Liberty's 0.4 ns minimum clock
pulse width.

At 7.5 ns the SRAMs leave little of the cycle. The bank's clock to output
is 6.56 to 6.86 ns over its slow load and slew tables and the surface
SRAM's 6.38 to 6.69 ns, so a read has about 0.6 ns of wire, setup and
uncertainty left before the derate.

Release 1.3 at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~

Before any new layout, release 1.3's routed databases were timed with the
grade's constraints (``make retime-mda_corr RETIME_SDC_LEVEL=mda_corr_133``
and the same for the top, on the flow's own extraction, with release 1.3's
partition views at the top). The table gives, for each class, the worst
setup path at the slow corner and the number of path ends under +0.3 ns.
Hold does not depend on the period, and its worst figures are those of
release 1.3.

.. list-table:: Setup at the slow corner, release 1.3 at 7.5 ns
   :header-rows: 1

   * - Class
     - Level
     - Under +0.3 ns
     - Worst (ns)
     - Worst path
   * - SRAM reads
     - top
     - 20
     - +0.189
     - ``u_bank2.u_sram/B_DOUT[1]`` to ``u_bank2.rd_data[1]``
   * - SRAM reads
     - partition
     - 0
     - +0.390
     - ``u_surface_ram.u_macro/A_DOUT[8]`` to ``read_data_q[8]``
   * - Bank-to-partition read buses
     - top
     - 0
     - +1.441
     - ``u_pair_scheduler.part_round[0]`` to ``u_read_router.out_data[60]``
   * - Bank-to-partition read buses
     - partition
     - 0
     - +3.979
     - ``rd_a_data[22]`` to ``rd_a_data_q[22]``
   * - Look input and results ports
     - top
     - 0
     - +0.707
     - ``res_ready`` to ``u_shift_fit.res_data[31]``
   * - Lanes' one-cycle accumulate
     - partition
     - 0
     - +0.424
     - ``u_surface_ctrl.lane_shift_q`` to ``g_lane[14].u_lane.sum_q[31]``
   * - Fit multiplier and divider
     - top
     - 0
     - +0.372
     - ``u_shift_fit.op_coefficient[10]`` to ``u_multiplier.high_product[22]``
   * - Surface update and peak finder
     - partition
     - 0
     - +0.373
     - ``u_peak.left_q[2]`` to ``u_peak.curvature_q[31]``
   * - Detector and other logic
     - top
     - 0
     - +0.333
     - ``u_detector.q_square[0]`` to ``u_detector.power[31]``
   * - Crossings and resets
     - top
     - 0
     - +0.754
     - ``u_core_reset.stage2`` to ``u_corr0/rst_n`` (recovery)
   * - SRAM inputs
     - top
     - 0
     - +2.438
     - ``u_bank_writer.wr_addr[2]`` to ``u_bank5.u_sram/A_ADDR[2]``
   * - SRAM inputs
     - partition
     - 0
     - +5.241
     - ``u_surface_ctrl.ram_enable_q`` to ``A_MEN``
   * - Scan shift
     - top
     - 0
     - +5.979
     - ``u_reg_file.xack_rdata[23]`` to ``u_rp_frontend.rp_rdata[23]``

Only the bank reads fall under +0.3 ns. The surface reads and four logic
classes lie within 0.45 ns, and every port, bus and crossing keeps more
than 0.7 ns. The read buses count the read router's own output registers,
whose round select is their tightest hop, and the wires from those
registers to the partitions, which keep +5.074 ns. At the fast corner the worst hold is +0.081 ns (scan shift at
the top's reset synchronizer) and the worst SRAM input +0.104 ns
(``B_ADDR[0]`` of bank 0, +0.089 ns in sign-off).

Plan
~~~~

Each class is fixed at its cause, and no RTL stage is added.

* **SRAM reads.** The SRAM clock pins lead the registers around them by
  0.8 ns instead of 0.5 ns, at both levels (``SRAM_CLOCK_LEAD``). Every read
  gains 0.3 ns at the slow corner, which brings the bank reads to about
  +0.5 ns. At the top the lead also counts from the earliest register that
  captures each bank's read (``SRAM_LEAD_READS``), since read registers on
  near leaves can be clocked well before the mean of the registers that
  drive the bank. The lead costs the same 0.3 ns at the SRAM inputs' setup,
  where the worst pin keeps about +2.1 ns at the top (a bank's write
  address) and +4.9 ns in the partition. Capture registers clocked later
  would cost hold at their next stage and on their scan hops, and so area,
  for the same gain. The read registers already stand at the pins.
* **Read buses.** The wires to the partitions keep 5 ns and the router's
  round select 1.4 ns, so they need no repeater plan on Metal5 and no
  stage. Grant to sample stays four cycles of the five that the prefetch
  depth allows.
* **Logic classes.** The lanes, the fit, the peak finder and the detector
  are synthesized and repaired against 7.5 ns. Release 1.3 was built against
  8.503 ns, and its repair stopped once those paths met that period.
* **Ports, crossings and resets.** The neighbours' delays stay in
  nanoseconds, and every such path keeps more than 0.7 ns at 7.5 ns. The
  bound of one core period falls from 8.5 ns to 7.5 ns.
* **Clock tree.** It stays balanced, with no skew on purpose and buf_4
  leaves, as in release 1.3. Its latency is whatever the placement gives,
  and the top's tree balances against the partitions' views as before.
* **Scan shift.** It runs at 40 ns as before. The chains, their lengths and
  their hold repair do not change.

SRAM input margin
~~~~~~~~~~~~~~~~~

The grade is the next base, so the SRAM inputs are repaired 0.30 ns beyond
the flow's hold margin, up from 0.22 ns (section Hold margin at the SRAM
inputs). The larger clock lead is a fixed set of tree stages, so it shrinks
at the fast corner, where it gives about 0.12 ns more hold than the 0.5 ns
lead did, not 0.3 ns. The repair adds delay cells for the rest. The
lead's price is at the SRAM inputs' setup, given above.

Partition budgets
~~~~~~~~~~~~~~~~~

The top's wires and registers behind the partition's ports are alike in
both grades, and the period alone does not change their arrivals. The
budgets at 7.5 ns therefore started from the figures that flat timing gave
the 117.6 MHz grade (``runs/flat_timing.rst``), in nanoseconds from the mean
clock arrival. They were revised once from flat timing of the grade's first
two routed levels, to the latest arrival over the four copies at the slow
corner plus 0.25 ns and the earliest at the fast corner less 0.1 ns
(``runs/grade_133.rst``). The read bus of partition 0's ``b`` stream
arrived at 3.48 ns, well over its starting budget of 2.2 ns. In the
grade's top the output register ``u_read_router.out_data[56]`` drives
155 fF with three loads, and reaches ``u_corr0/rd_b_data[24]`` through two
``sg13g2_inv_1`` repeaters of 0.87 and 0.84 ns, which the repair left small
because that path still had 3 ns of slack. Inside the partition those
inputs go straight into registers at the pins, so the larger budget costs
nothing there.

The revised budgets did not hold at the next build of the top. Its path
from ``pt_done`` moved from 0.93 to 1.76 ns, and then its path from
``pk_data`` from 0.92 to 1.70 ns, while flat timing kept several
nanoseconds on both. The top's repair never sees these budgets, and a
budget that follows one build's arrival within 0.25 ns cannot follow the
next. The ports that meet a register at the partition's pin therefore
take half the period, 3.75 ns, which still leaves the partition 3.5 ns
from the pin to that register or from it to the pin. ``rst_n`` and the scan
ports cross the die and are tight inside the partition, so they keep the
measured figures. ``make check-budgets-133`` holds every arrival of flat
timing to these budgets.

.. list-table:: Functional budgets at 7.5 ns (late, early)
   :header-rows: 1

   * - Ports
     - Start
     - Revised
     - Final
   * - ``pt_start``, ``pt_cfg`` in
     - 2.0, 0.0
     - 1.4, 0.0
     - 3.75, 0.0
   * - ``pt_done`` out
     - 1.7, 0.05
     - 1.2, 0.0
     - 3.75, 0.0
   * - ``rd_a_valid``, ``rd_a_data`` in
     - 2.4, 0.0
     - 2.7, 0.0
     - 3.75, 0.0
   * - ``rd_a_req``, ``rd_a_addr`` out
     - 1.0, 0.0
     - 1.0, 0.0
     - 3.75, 0.0
   * - ``rd_b_valid``, ``rd_b_data`` in
     - 2.2, 0.0
     - 3.8, 0.0
     - 3.75, 0.0
   * - ``rd_b_req``, ``rd_b_addr`` out
     - 1.1, 0.0
     - 1.9, 0.0
     - 3.75, 0.0
   * - ``pk_ready`` in
     - 3.5, 0.1
     - 1.9, 0.05
     - 3.75, 0.05
   * - ``pk_valid``, ``pk_data`` out
     - 2.0, 0.0
     - 1.2, 0.0
     - 3.75, 0.0
   * - ``rst_n`` in
     - 3.9, 0.6
     - 4.3, 0.85
     - 4.3, 0.2
   * - scan inputs
     - 4.5, 0.0
     - 5.0, 0.0
     - 5.0, 0.0
   * - ``scan_out``
     - 3.6, 0.0
     - 3.5, 0.0
     - 3.5, 0.0

In shift the functional ports keep a quarter of the 40 ns period. The
top's scan and reset nets cross the die and reach the partition after 11 to
14 ns, which moved by 0.4 ns between builds too, so ``rst_n`` and the scan
ports take half the shift period, 20 ns, where the partition keeps over
15 ns inside.

Spares
~~~~~~

The spare clusters follow release 1.2's rules, at most 19 in the partition
and, in release 1.4, 34 at the top. Release 1.4's partition got 16 and its
top 34. The top's registers needed 149 um of cover reach from 34 sites, and
the farthest came out at 145.0 um at placement in the first build. Its
sites are held 3 um inside the routed check's 150 um rather than 5 um,
since legalization moved the released top's farthest register by 2.6 um.
In ``release_1_4`` the routed top's farthest register is 146.7 um from its
cluster.

With the clock gates of release 1.5 the top's registers place differently,
and 34 sites leave one 149.8 um away whatever reach the greedy cover
starts from. The top therefore gets a 35th cluster, and its sites are then
exchanged one at a time while that shortens the longest distance
(``SPARE_SWAP``), which brings the farthest register to 146.1 um at
placement. The spare share is 1.95%, inside the 2% bound. The partition
gets 17 clusters.

Power
-----

Release 1.4's grade draws 84.85 mW at the top and 13.23 mW in each partition
on the ``workload`` run (5,121 cycles a patch, as the bench's look source
idles one cycle before each patch; 402.1 us at 7.5 ns, typical
corner, run ``release_1_4``). The top's figure counts each partition at its
own run's power, so the top's own share is 84.85 - 4 x 13.23 = 31.94 mW.
Release 1.5 cuts both by gating the clocks of register groups that load in
a small share of that run. Its goals are at most 12.0 mW in the partition,
at most 76.3 mW at the top and at most 27.1 mW for the top's own share,
on the same run, corner and period.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's, and the split by class and unit comes
from ``power/instances.tsv`` and the final netlist
(``scripts/power_breakdown.py``). A cell counts as clock tree when it
buffers the clock between the port and a clock pin, and as an enable
multiplexer when it sits in a register's hold loop.

.. list-table:: Release 1.4's grade by class, mW
   :header-rows: 1

   * - Class
     - ``mda_corr_133``
     - ``mda_top_133`` (own)
   * - Flops
     - 9.33
     - 20.83
   * - Clock tree
     - 3.57
     - 8.13
   * - Clock gates
     - 0.005
     - 0
   * - Enable multiplexers
     - 0.02
     - 0.09
   * - Other logic
     - 0.30
     - 1.19
   * - SRAMs
     - 0.004
     - 1.70
   * - Total
     - 13.23
     - 31.94

Sign-off's own split of the same runs, in mW, is internal 10.95 and 26.04,
switching 2.27 and 5.90, leakage 0.003 and 0.007, clock 3.57 and 8.13,
sequential 9.33 and 20.83, combinational 0.32 and 1.27, and macros 0.004
and 54.61 (the partition, then the top with its four partitions and eight
banks).

Flops and the clock tree are nine tenths of both levels, and almost all of
a flop's power is its clock pin, whether it loads or not. The pseudo-inverse
registers of the register file show it best: 768 flops that load once a
frame draw 4.3 mW, 5.6 uW each at 133 MHz. In the partition a flop of the
peak finder, idle for 99.8% of the run, draws 5.0 uW. Combinational logic
is 0.3 and 1.2 mW, so operand isolation has little to win. The SRAMs'
Liberty gives no energy to a clock edge with the enable low, and their
enables are already per access.

.. list-table:: Release 1.4's top by unit, mW
   :header-rows: 1

   * - Unit
     - Flops
     - Power
   * - Clock tree
     - 
     - 8.13
   * - ``u_reg_file``
     - 882
     - 4.93
   * - ``u_shift_fit``
     - 708
     - 3.81
   * - ``u_read_router``
     - 648
     - 3.47
   * - ``u_detector``
     - 381
     - 2.43
   * - ``u_pair_scheduler``
     - 300
     - 1.63
   * - ``u_ingest``
     - 214
     - 1.41
   * - Banks with their SRAMs, arbiters, writer
     - 475
     - 4.49
   * - Other
     - 153
     - 1.64

In the partition the lanes draw 2.72 mW behind their gate, the peak finder
2.26 mW, the window 1.28 mW, each reader 0.83 mW and the port registers
0.54 mW, with 3.57 mW of clock tree.

Load share of the register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/register_duty.py`` elaborates the RTL, counts for every register
group the clock edges at which its enable is true on the ``workload`` run
at 7.5 ns, and writes ``runs/register_duty_rel14.tsv`` (1,017 groups,
11,783 flop bits, release 1.4's tree). The groups that matter here are
below, with one partition's share. Shares near 100% mark registers that
load on every edge today.

.. list-table:: Register groups, load share on the workload
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Enable
     - Share
   * - ``u_reg_file``
     - ``pinv_loaded``, ``set_a``, ``set_b`` and their flags
     - 419
     - register write
     - 0.05%
   * - ``u_reg_file``
     - ``pinv_active``
     - 384
     - commit at a fit start
     - 0.002%
   * - ``u_reg_file``
     - ``cmd_*``, ``xack_rdata``
     - 70
     - request, execute
     - 1.35%
   * - ``u_shift_fit``
     - pair sums and counts, divider, multiplier, operands, accumulator,
       ``res_data``, ``frames``
     - 411
     - peak word added, fit running
     - 0.01 to 0.6%, operands and products every edge
   * - ``u_shift_fit``
     - ``in_word``, ``entry0``, ``entry1`` of the four peak ports
     - 232
     - every edge, buffer load
     - 100%, 0.01%
   * - ``u_read_router``
     - request queue entries
     - 256
     - push
     - 15.2%
   * - ``u_read_router``
     - ``out_data``
     - 256
     - return valid
     - 15.2%
   * - ``u_read_router``
     - ``stream_addr``
     - 64
     - every edge
     - 100%
   * - ``u_bank0`` to ``u_bank7``
     - ``rd_data``
     - 256
     - every edge
     - 100%
   * - ``u_pair_scheduler``
     - ``pt_cfg`` and the other port registers
     - 300
     - mixed
     - 22.5%
   * - ``u_detector``, ``u_ingest``
     - datapath
     - 603
     - sample accepted
     - 62%, 83%
   * - ``u_peak`` (partition)
     - row values
     - 135
     - scan value valid
     - 0.2 to 1.0%
   * - ``u_peak`` (partition)
     - divide stage, divider, peak word
     - 310
     - peak held to word loaded
     - 0.01 to 0.16%
   * - ``u_read_a``, ``u_read_b`` (partition)
     - prefetch entries
     - 2 x 128
     - word in the input register
     - 15.3%, 15.0%
   * - ``u_window`` (partition)
     - window bytes
     - 152
     - fill or shift step
     - 61%
   * - partition ports
     - ``rd_a_data_q``, ``rd_b_data_q``
     - 64
     - every edge
     - 100%

The workload is ingest-bound, so the ingest, the detector and the lanes are
busy through it, while the settings, the pseudo-inverse, the fit, the peak
finder and the peak ports wait for a frame end or a register access.

Plan
~~~~

A gate is the ``clock_gate`` wrapper around the kit's scan-enabled gate,
one for each group, with one enable made of registers of the same clock.
Every register behind it keeps its own load condition, so a later
metal-only change can still give one register its own, and the gate only
stops the edges at which none of its registers loads. Each gate is forced
on by ``scan_mode`` through its test enable, as the lanes' gate is. The
saving below counts 5.6 uW a flop at the top and 5.0 uW in the partition
for each edge that the gate stops, and about 1 uW more for the leaf of the
tree behind it. A gate costs 30.8 um2 and about 5 uW.

.. list-table:: Clock gates of release 1.5
   :header-rows: 1

   * - Gate
     - Group
     - Bits
     - Enable
     - Saving, mW
   * - ``u_reg_file.u_write_gate``
     - settings sets and flags, ``pinv_loaded``
     - 419
     - ``write``
     - 2.8
   * - ``u_reg_file.u_commit_gate``
     - ``pinv_active``
     - 384
     - ``fit_start && commit_pending``
     - 2.6
   * - ``u_reg_file.u_access_gate``
     - command, ``xack_rdata``
     - 70
     - ``request || exec``
     - 0.4
   * - ``u_shift_fit.u_fit_gate``
     - sums, divider, multiplier, operands, accumulator, ``res_data``,
       ``frames``
     - 411
     - ``add_valid || state != Idle``
     - 2.6
   * - ``u_pk_port.u_word_gate`` (4)
     - ``in_word``, ``entry0``, ``entry1``
     - 4 x 58
     - ``pk_valid || in_valid || occupancy != 0``
     - 1.5
   * - ``u_queue.u_entry_gate`` (8)
     - queue entries
     - 8 x 32
     - ``push``
     - 1.4
   * - ``u_peak.u_value_gate``
     - row values
     - 135
     - ``value_valid``
     - 0.8
   * - ``u_peak.u_divide_gate``
     - divide stage, divider, peak word
     - 310
     - ``holding_q || stage_q != IDLE``
     - 1.8
   * - ``u_read_a/b.u_entry_gate`` (2)
     - prefetch entries
     - 2 x 128
     - ``in_valid``
     - 1.3
   * - ``u_window.u_window_gate``
     - window bytes
     - 152
     - ``active_q``
     - 0.3

The top's gates save about 11.3 mW, for an own share of about 20.6 mW
against the goal of 27.1 mW. The partition's save about 4.3 mW, for about
8.9 mW against 12.0 mW, and the top then comes to about 56 mW against
76.3 mW. The registers that loaded on every edge (the fit's operands and
products, ``in_word``) now load on every gated edge, which the function
allows because nothing reads them between a fit's end and the next word.
The 21 new gates add about 650 um2 themselves, and they move no flop in or
out of a chain. The tree adds more, since each gate drives leaves of its
own that an ungated group would share with its neighbours. In the first
build the top's cells grew by 2,937 um2 to 53.9% of the core (137 more tree
buffers, 32 more hold cells and a 35th spare cluster), 627 um2 under the
window's top, and the partition's stayed at 52.9%.

Release 1.5 measured 8.44 mW in the partition, 54.02 mW at the top and
20.26 mW for the top's own share (``runs/release_1_5.rst``), below these
estimates, since the gates stopped more of the tree than the 1 uW a flop
counted here.

Some levers are left out on purpose.

* ``u_read_router.out_data`` (256 bits, 15%) and ``u_pair_scheduler.pt_cfg``
  launch the partition's two thinnest early budgets (``rd_a_data`` +0.046 ns
  and ``pt_cfg`` +0.034 ns at the fast corner), and ``out_data[197]`` holds
  the top's worst hold (+0.067 ns). A gate would move their launch earlier,
  which the top's hold repair would pass while the budget check failed. The
  saving would be about 1.2 mW, which the goals do not need.
* The banks' ``rd_data`` (256 bits) and the partition's ``rd_a_data_q`` and
  ``rd_b_data_q`` load on every edge and would need a read strobe as their
  enable. The banks' register launches the long hop across the die, and the
  partition's capture registers would take the strobe from a port, the
  tightest place for a gate's enable. About 1.3 mW is left here.
* ``stream_addr`` (64 bits) would take its enable from the partitions'
  request ports, for about 0.3 mW.
* The detector and the ingest are busy for 62% and 83% of the run, and the
  window's gate already stops its idle edges. The lanes keep their gate.
* The SRAM clocks gain nothing from a gate, and operand isolation has at
  most the 1.5 mW of combinational power to work on.
* Spare flops stay on an ungated clock, ``clk`` or ``rp_clk`` as their
  site's register (section Spare cells), never behind a gate.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

A gate's enable must settle a tree's depth before the edge at its flops,
since the gate sits above its group's leaves. Every enable is a register of
the same clock or a short function of registers, and none comes straight
from a top port. The two that cross a boundary are ``pk_valid`` at the
peak ports (the partition's output register) and the scan value valid,
which stays inside the partition. The tree builder balances the gated
branches against the ungated ones, so the gated flops keep the hold and
scan hops of a plain leaf, and the latch of the gate holds its enable while
the clock is high. The partition's budgets are checked again against flat
arrivals with the new tree (``make check-budgets-133``).

With the gates the partition's tree reaches its registers 0.038 ns later
at the slow corner (1.448 ns) and 0.042 ns later at the fast corner, and
its skew is 0.087 ns. The budgets at 7.5 ns stay as section Partition
budgets gives them, since every flat arrival of the first gated build
keeps its margin: ``pt_cfg`` +0.065 ns and ``rd_a_data`` +0.068 ns early
(+0.034 and +0.046 ns in release 1.4, before the gates), ``rd_a_valid``
+0.046 ns early, and ``rst_n`` +0.355 ns and ``scan_out`` +0.341 ns late.

Late changes
------------

Invalid mark in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After closure, systems asked each partition to mark a pair invalid when its
peak lies at either end of the lag range or when c is not negative. The mark
is bit 31 of the peak word, and the fit already leaves out every word with
bit 31 set, so the top does not change.

In the frozen partition bit 31 is a register (``pk_mark_q``) whose input is
tied low, and every peak word leaves with bit 31 clear. The partition also
registers the end flag (``peak_end_q``) and the sign of c (``curv_sign_q``).
Both are loaded when the divide starts and held until the peak word register
loads, so they always belong to the word being loaded, and an assertion in
``peak_finder`` checks this. Synthesis keeps the three registers.

The ECO loads ``pk_mark_q`` with ``peak_end_q | ~curv_sign_q`` on the same
enable as the rest of the word, and removes the tied ``mark`` input of
``peak_finder``. The RTL, model and bench changes stand as a patch in
``eco/``, which make applies to a copy of the sources (``eco/README.rst``).

The change lands on the routed partition master as a metal-only ECO. Its
cone in the patched synthesis is a three-input NAND, an OR-AND-invert and an
inverter, and these are taken from the spare cluster beside the mark
register (``spare_00``). The AND gate that held bit 31 low stays in place
with its inputs moved to one of the cluster's tie nets and its output open. No
cell is added, moved, resized or removed, and the fill stays where it was.
Only the nets whose pins change are routed again: the three nets between
the spares and the register, the four signals they read, the register's old
input, the two inputs of the tied-off gate and up to three tie nets, 13 at
most. ``signoff/mda_corr_eco.toml`` allows three more for neighbours that
the router moves aside. The end flag and curvature sign registers stand
about 310 um (Manhattan) from the mark register, so the NAND's inputs are
the longest of the new wires.

The ECO routes on Metal2 to Metal4, with Via1 to Via3 and the pin access on
Metal1, and holds Metal5, TopMetal1 and their vias (Via4, TopVia1), so that
the change costs the masks of Metal1 to Metal4 and Via1 to Via3 alone. Every
net that the ECO does not route again is marked dont_touch for the detailed
route. The router can still give a neighbour's lower-layer wire a jog (one
net on Metal2 in a trial), so the ECO stage compares every net's wiring
with the frozen DEF and fails on a change to a held layer, and the sign-off
command's frozen table checks the held layers and the base layers again. An antenna violation on a new wire would be mended in metal by the
router, since a diode is a base-layer change. The top around the ECO
partitions keeps its netlist and DEF byte for byte.

As an example, take a pair whose look b lies 45 bins after look a in range
block 3. The correlation still rises at k = +31, so the peak is at l = 63 and
the shift is 31 bins (0x7C00). For pair 1 the frozen design sends 0x16007C00,
which the fit averages like any other word. After the ECO the word is
0x96007C00, and the fit leaves it out. If it was the pair's only word in the
frame, the pair takes a shift of 0 and its bit in the invalid-pair mask, and
the header's void bit is set.

Note that c can never be positive. The peak is the first maximum of its row,
so inside the lag range ym < y0 and yp <= y0, which gives c <= ym - y0 < 0.
At l = 0 the partition takes ym as 0, and c = yp - 2 y0 is 0 only when the
row is all zeros, where the end flag is set as well. The sign term therefore
never marks a word that the end flag leaves clear. It is kept because it is
the rule that was asked for, and the bench covers c = 0 with a look of zeros.

Throttle flag at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The second change sets header bit 14, 0 until then, when the top held the
look input since the previous header was loaded. It tells the FFT engine's
controller which frames came late because the estimator throttled the look
stream. ``doc/interface.rst`` defines the window at the ports. The change
lands on release 1.2's routed top around the ECO partitions, by metal alone,
and the partitions do not change.

In the RTL, ``mda_top`` forms ``look_held = lk_valid & ~lk_ready`` and
``shift_fit`` holds it in a new register, ``throttled``::

  throttled <= look_held | (throttled & ~header_take)
  header_take = take && state == Header

Bit 14 of the header word is ``throttled``, so the flag of a header counts
the held cycles up to the edge before its load edge, and a held cycle at
the load edge itself starts the next window. The core reset clears the
register. The RTL, model, bench and case changes stand as
``eco/throttle_flag.patch``, which applies on top of the invalid-mark patch
(``eco/README.rst``).

Synthesis of the patched top changes two registers and nothing else: the new
``u_shift_fit.throttled`` and the header bit's output register
``u_shift_fit.res_data[14]``. The flag's next state is an OR-AND-invert of
the inverted flag, ``header_take`` and a NAND of ``lk_valid`` with the
inverted ``lk_ready`` (``sg13g2_nand2b_1``). The output register's input is
a second OR-AND-invert of the inverted flag, the inverted ``header_take``
and the AND-OR-invert that already formed the coefficient bit and the hold
term. ``header_take``, its inverse and that AND-OR-invert are nets of the
released layout, which the change reads as they are.

No cluster holds a ``nand2b``, so the ECO stage maps each gate that the
clusters lack onto their cells, here a ``sg13g2_mux2_1`` that selects
``lk_ready`` when ``lk_valid`` is high and a tie-high input otherwise. The
cone then needs a flop, an inverter, two OR-AND-inverts and the mux. Each
element takes a free spare from one of the three clusters nearest the place
that its nets pull it to, and existing nets pull three times as hard as new
ones, so that the released paths gain short branches and the new nets take
the distance:

.. list-table:: Spares of the throttle flag (planned on release 1.2's top)
   :header-rows: 1

   * - Element
     - Spare
     - Cluster centre (um)
   * - flag register
     - ``spare_18_flop``
     - (1196.1, 816.3), 207 um north of ``res_data[14]``
   * - inverted flag
     - ``spare_18_inv_a``
     - (1196.1, 816.3)
   * - flag's next state
     - ``spare_18_o21ai``
     - (1196.1, 816.3)
   * - header bit's next state
     - ``spare_04_o21ai``
     - (1269.7, 711.1)
   * - held-input mux
     - ``spare_11_mux2``
     - (1254.8, 1412.7), beside the ingest
   * - repeater of the held net
     - ``spare_23_inv_a``, ``spare_23_inv_b``
     - (1246.4, 1164.4)

The held net runs about 650 um down the logic strip from the ingest to the
fit, driven by a spare gate from one end. Every new net longer than 400 um
therefore gets two inverters of one cluster near its middle. The mux's
tie-high input comes from its own cluster, where ``spare_11_inv_a`` moves
from the tie-high net to a tie-low net with room. The inverter that fed the
old output term (``_17183_``) drives nothing after the change and stays in
place with its input on a tie net.

The longest path into the flag starts at ``lk_valid``, whose input delay is
3.4 ns: the port buffer, 130 um to the mux beside the ingest, 275 um to the
repeater, 378 um to the OR-AND-invert and the flop. At the slow corner the
estimate is under 2.5 ns after the port, against about 4.8 ns left of the
8.503 ns period, and the wires run on Metal2 to Metal4 across the strip.
The flag reaches the output register through the inverter and the second
OR-AND-invert, 389 um, and ``res_data[14]`` then leaves as before. No
path of the change is short at the fast corner: the flag loads from itself
through two gates, and the scan input takes a neighbour's output.

The flag register keeps the spare flop's clock pin, a ``clk`` tree leaf
since the flow placed it. Its reset moves from the tie-high net to the
nearest buffered core reset net with room under the fanout limit of 8 and
no wiring on a held layer. Its data input takes the OR-AND-invert, and its
output drives the inverter and, in shift, the next flop. It joins the scan
chain of ``clk`` nearest to it, ahead of the nearest chain flop whose scan
input comes from another flop: its ``SCD`` takes that flop's shift data, the
flop's ``SCD`` takes its ``Q``, and its ``SCE`` takes the nearest
``scan_en`` net with room. The chain grows from 452 to 453 flops, under the
501 of the partitions' chains, so the tester's shift length does not change,
and shift at 25 MHz has the same single-gate paths as the rest of the chain.
The ECO stage writes the chain record anew (``chains.txt``), which the scan
tracer then holds to the netlist.

Metal5, TopMetal1, TopMetal2 and their vias (Via4, TopVia1, TopVia2) are
held, and the change is routed on Metal2 to Metal4 with Via1 to Via3 and
pin access on Metal1. A net whose wiring already uses a held layer can't be
routed again on the lower layers without changing that layer, so the stage
chooses reused nets without such wiring and stops if it would have to route
one. The nets whose pins change are the seven new nets (two of them the
repeater's), the eight released nets that gain or lose a pin (``lk_valid``
and ``lk_ready`` behind their port cells, ``header_take``, its inverse, the
AND-OR-invert, the reset net, the ``scan_en`` net and the shift data of the
flop ahead), and the tie nets that the taken spares leave or that the moved
and freed inputs join, seven at most. The old output term's net is removed,
which counts as well, so 23 nets change, and three more are allowed for
neighbours that the router moves aside on the lower layers, 26 in all.

In ``release_1_3`` the stage took the spares of the table above, tied off
``_17183_`` and moved ``spare_11_inv_a``'s input, and added, removed, moved
and resized no cell. ``spare_18_flop`` took ``net6921`` as its reset and
joined chain 1 between ``u_shift_fit.u_multiplier.high_product[11]`` and
``high_product[10]``. 24 nets differ from release 1.2's top, the 23 of the
change and one neighbour, on Metal2 to Metal4 and Via1 to Via3 only, and
the held layers are unchanged (``runs/eco_top_layout.rst``). The top's
setup slack at the slow corner stayed at +1.186 ns.
