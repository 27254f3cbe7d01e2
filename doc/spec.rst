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
ingest takes the set in turn, copies it into the tag of the half it fills and
disarms it. The tag then travels with the half to the scheduler and the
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
pin channels cover the rest. ``A_DLY`` and ``B_DLY`` are tied high and the
BIST pins are tied off inside the wrappers.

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

The partition's outline is 588.0 x 1,020.6 um (core 568.8 x 1,005.48 um).
It follows from 52% utilization of the core less the surface SRAM and its
halo after routing. The first routed partition showed that the clock tree and
repairs add about 3% to the placed cell area, not the 15% first assumed, so
the width was taken from its routed cell area (``runs/corr_outline_52.rst``).
The top's outline is derived in ``runs/top_floorplan.rst``.

Floorplan
---------

The top is a rectangle W by H without its north-east quarter (x above W/2,
y above H/2), where another team's corner-turn buffer sits. The eight banks
form one column just west of x = W/2, running the full height, in four
facing pairs whose 90 um pin channels open east and west. The north pairs
hold banks 0, 1, 6 and 7, with 1 and 6 nearest the middle, and the south
pairs hold banks 2 to 5. From the north the column reads 0, 7, 1, 6, 5,
2, 4, 3, so that the pin channels lie between 0 and 7, 1 and 6, 5 and 2, and
4 and 3. Partition 0 sits north-west and partition 1 south-west of the
column, with a west channel between them and the column. Partitions 2 and 3
sit side by side east of the column in the south half, mirrored about the
vertical axis, so their pin groups face west. Partition 3 touches no bank:
its streams run along a south strip under partition 2, kept clear of logic,
and rise into its pins through the channel between partitions 2 and 3. Look
input pins are on the notch's east-facing edge, with the detector and bank
writer in the strip between them and the column. The fit, the register port
and the result registers sit at the south end of the east channel, with the
``res_`` and ``rp_`` pins on the south edge.

.. list-table:: Channels, sized from their wire counts
   :header-rows: 1

   * - Channel
     - Width
     - Carries
   * - west channel
     - 73 um
     - the read feeds between the bank column and partitions 0 and 1, the
       tree, hold cells and antenna diodes (one gcell over the 66 um that
       136 wires need)
   * - pin channels
     - 90 um
     - two 379-pin bank edges, the read registers and hold cells
   * - south strip
     - 52 um
     - the 136 wires of partition 3's feed
   * - between partitions 2 and 3
     - 45 um
     - the 84 stream wires that rise into partition 3
   * - strip beside the notch
     - 143.5 um
     - the look input registers, the detector and the bank writer

The master has its stream, peak and control pins in one group at its
south-east corner, on the east edge and the east end of the south edge.
Partitions route on Metal1 to Metal5 with a grid of Metal5 and TopMetal1
straps, and their supply pins are the TopMetal1 straps. The top routes
signals on Metal1 to Metal5, has TopMetal1 straps outside the partitions and
TopMetal2 straps across the die, and joins each partition from TopMetal2. A
bank blocks Metal1 to Metal4, so signals cross it only on Metal5, east to
west, and run north to south only in the channels.

Utilization is standard-cell area over the core area less the notch and
every SRAM and partition footprint with its halo, 52% at both levels. Halos
are 20 um at SRAM pin edges and 5 um elsewhere. The outlines that follow
from the first synthesis are derived in ``runs/corr_outline_52.rst`` and
``runs/top_floorplan.rst``: the partition is 588.0 x 1,020.6 um at 52.1%, and
the top W 3,046.08 x H 2,207.52 um at 37.2%. H is set by the bank column and
the south half, and W by the west partitions, the west channel, the column
and the strip beside the notch. The top misses 52%, because the logic that
must sit east of the column cannot be held at a routable density in a
narrower die (``runs/top_floorplan_52.rst``).

Static IR drop
~~~~~~~~~~~~~~

The requirement allows 3% per rail. The two levels' drops add, so the top is
given 2%, fed at its TopMetal2 straps where they meet the die edge, and each
partition 1%, fed at its own supply pins.

Test
----

Full scan covers every flop except the SRAMs' contents. Each clock domain
has its own chains of at most 600 flops, and no chain ends on a
synchronizer's first stage. Clock gates use the kit's scan-enabled gate, and
SRAMs, clock gates and synchronizers are instantiated through wrappers.

Late change
-----------

After closure, bit 31 of a peak word will mark a pair invalid when its peak
lies at either end of the lag range or when c is not negative. The fit
already skips marked words. The frozen partition keeps bit 31 as a register
with its input tied low, and registers an end flag and the sign of c. Both
are loaded when the divide starts, before the peak word register loads, and
held until then, so that bit 31 always takes its own word's marks. Synthesis
keeps the three registers, and spare gates are placed beside
``peak_finder``. The change then lands as an ECO on the partition master,
with its outline and pins kept.
