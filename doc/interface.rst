Teesta-MDA interface
====================

Teesta-MDA takes detected sub-aperture looks from the azimuth FFT engine,
correlates adjacent looks, and returns three phase-error coefficients for
every frame. This document gives everything that is seen at the ports of
``mda_top`` and of the correlator partition ``mda_corr``, and every register.
The reference model in ``model/`` follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Logic
   * - ``clk``
     - 8.503 ns (117.6 MHz), or 7.5 ns (133.3 MHz) in the 133 MHz grade
     - ``rst_n``, active low
     - everything but the register port front end
   * - ``rp_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - ``rp_rst_n``, active low
     - register port front end

The 133 MHz grade has the same ports, registers and cycle behaviour; only
the period of ``clk`` differs. A patch at five looks then takes 5,120
cycles, 38.4 us, with a sample in every cycle.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. In scan shift (``scan_mode`` = 1) both
clocks run at 40 ns, the synchronizers are bypassed after their last flop and
every clock gate is forced on.

A core reset (``rst_n``) clears the whole core: both settings sets and their
written and armed bits, the status flags and counters, the pseudo-inverse
copies, the surfaces' written flags and every stream. The register port front
end keeps running. A register-port reset (``rp_rst_n``) clears only the front
end and touches no core state.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``lk_data``
     - in
     - 32
     - clk
     - look sample, I in 31:16 and Q in 15:0, two's complement
   * - ``lk_side``
     - in
     - 8
     - clk
     - look in 2:0, line in 3, last bin in 4, 7:5 reserved (ignored)
   * - ``lk_valid`` / ``lk_ready``
     - in / out
     - 1
     - clk
     - look stream handshake
   * - ``res_data``
     - out
     - 32
     - clk
     - result words
   * - ``res_valid`` / ``res_ready``
     - out / in
     - 1
     - clk
     - result stream handshake
   * - ``rp_clk``, ``rp_rst_n``
     - in
     - 1
     -
     - register port clock and reset
   * - ``rp_req``, ``rp_we``
     - in
     - 1
     - rp_clk
     - request and write flag
   * - ``rp_addr``
     - in
     - 16
     - rp_clk
     - byte address
   * - ``rp_wdata``
     - in
     - 32
     - rp_clk
     - write data
   * - ``rp_ack``, ``rp_rdata``
     - out
     - 1, 32
     - rp_clk
     - acknowledge and read data
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test mode and shift enable
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 25
     -
     - scan chains (see `Scan`_)

Streams
~~~~~~~

Both streams follow the usual valid/ready rule: a word moves in every
``clk`` cycle in which valid and ready are both high. A sender never lowers
valid or changes data while valid is high and ready is low. Ready may change
at any time.

``lk_ready`` is a register output and ``lk_valid``, ``lk_data`` and
``lk_side`` are registered at the pins, behind a two-word skid buffer.
``res_valid`` and ``res_data`` are register outputs. ``res_ready`` is the one
input that is not registered at its pin: it enables the ``res_`` output
register directly, within the 4.25 ns port budget. A registered ready at the
sender would repeat a word whenever ready stays high for one cycle after a
transfer.

Look input
----------

Sample order
~~~~~~~~~~~~

A patch holds two range lines of N looks, N from 4 to 8, with 512 azimuth
bins in each look line. It arrives in a fixed order: line 0 of looks 0 to
N-1, then line 1 of looks 0 to N-1, each look line in bin order 0 to 511.
``lk_side[4]`` is set on bin 511 of every look line and nowhere else. A patch
is therefore 1,024 N samples, and the next patch follows with no gap needed.

.. list-table::
   :header-rows: 1

   * - Sample index within the patch
     - ``lk_side[3]`` (line)
     - ``lk_side[2:0]`` (look)
     - ``lk_side[4]`` (last)
   * - 0 to 511
     - 0
     - 0
     - 1 at index 511
   * - 512 to 1,023
     - 0
     - 1
     - 1 at index 1,023
   * - 512 N to 512 N + 511
     - 1
     - 0
     - 1 at its last
   * - 1,024 N - 1
     - 1
     - N-1
     - 1

The ingest counts bins itself. Every sample's look, line and last bit are
checked against the expected ones. A look at or above N is a mismatch.

Detection
~~~~~~~~~

Each sample gives p = I*I + Q*Q (unsigned, 32 bits). It is normalized to
8 bits as ``min(255, p >> s)``, where s is the shift of its look line.

* Line 0 of a patch whose set is marked first uses the set's detector shift.
* Every other look line uses the shift derived from the previous written
  look line of the same look (line 1 of the previous patch for line 0, line 0
  of the same patch for line 1).
* The derived shift of a look line with largest value m is 0 when m < 256,
  and otherwise ``msb(m) - 7``, where msb is the index of the leading one.
  The largest value of the line then maps to 128 to 255.

Every look line that is written updates the derived shift of its look,
including the lines of a patch that is later dropped. This never shows,
because after a drop the next written patch must be marked first.

Bank packing
~~~~~~~~~~~~

Look l is written to bank l. Bin n of line L goes to byte ``n mod 4`` (bits
``8 (n mod 4) + 7`` down to ``8 (n mod 4)``) of word ``n / 4`` at bank
address ``{half, L, n / 4}`` (bit 8 the half, bit 7 the line, bits 6:0 the
word). The ingest fills one half while the partitions read the other.

Framing, drops and settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each patch boundary the ingest takes the next set in turn (A, B, A, ...)
with the first sample of the next patch, once the set is armed and the half
to be filled has been released. Until that sample arrives the set reads as
armed. The ingest copies the set into the tag of the half it fills and
disarms it. ``lk_ready`` is low at a patch boundary until that set is armed
and the half to be filled has been released by the partitions. Since ``lk_ready``
comes from a register, up to two samples of the next patch can be taken into
the input registers before it falls. They wait there and are processed only
after the set has been taken.

A frame is a run of patches from one whose set is marked first to one whose
set is marked last (a single patch may be both). The ingest keeps a
frame-open state, which is clear after reset.

Every patch of a frame must have the frame's look count. The look-count
rule (``LOOKS_CHANGE``, section Settings sets) compares a write with the
newest accepted write marked first, whether the ingest has taken that set
or not; it does not compare the patch with the frame that is open when its
set is taken. So software must not write a set marked first with another
look count while patches of the open frame are still to come in sets not
marked first. The result of a frame whose patches differ in look count is
free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Set marked first
     - The patch is written. If a frame was open it is abandoned (flag
       ``ABANDON``). The frame is then open.
   * - Set not marked first, frame open
     - The patch is written and belongs to the open frame.
   * - Set not marked first, no frame open
     - The patch is discarded: its samples are taken at full rate and
       checked, nothing is written, and its set is consumed (flag
       ``DISCARD``, counted). The next patch uses the same half.
   * - Set marked last, patch written in full
     - The frame closes and will give one result.
   * - Mismatch in a patch (wrong look or line, early or missing last, look
       at or above N)
     - The patch is dropped: the mismatching sample and every following one
       up to and including the first sample with look N-1, line 1 and last
       set are dropped (the mismatching sample itself ends the drop if it
       has those values). Its set is consumed, the open frame is abandoned,
       and the drop is flagged and counted. The next patch uses the same
       half and must be marked first to be written. Dropped samples are
       taken at full rate.
   * - After a core reset
     - ``lk_ready`` stays low until the next set (A) is armed. The ingest
       then drops samples up to and including one with look N-1, line 1 and
       last set, where N is that set's look count. Dropped samples are
       taken at full rate. This drop is flagged and counted when set A is
       armed, and consumes no set. The ingest cannot
       tell bin 0 from any other bin, so the first patch after a reset is
       lost even when the source starts cleanly.
   * - A discarded patch that mismatches
     - It is dropped as above, and flagged and counted both as a discard
       and as a drop.

Correlation, surface and peak
------------------------------

Pairs and partitions
~~~~~~~~~~~~~~~~~~~~

N looks give N-1 pairs, pair j being look j against look j+1.

.. list-table::
   :header-rows: 1

   * - Looks
     - Round 0 (partitions 0, 1, 2, 3)
     - Round 1
   * - 4
     - pairs 0, 1, 2, partition 3 idle
     - none
   * - 5
     - pairs 0 to 3
     - none
   * - 6
     - pairs 0 to 3
     - pair 4 on partition 3
   * - 7
     - pairs 0 to 3
     - pair 4 on partition 3, pair 5 on partition 1
   * - 8
     - pairs 0 to 3
     - pair 4 on partition 3, pair 5 on partition 1, pair 6 on partition 0

In round 1 partition 1 reads look 6 on its ``a`` stream and look 5 on ``b``,
with the swap bit set. With six or more looks a partition's surface is split
into two halves of four range blocks (round 0 in the lower half, round 1 in
the upper), and the range block must be 0 to 3.

Correlation
~~~~~~~~~~~

For a pair (j, j+1) with detected bytes a(n) of look j and b(n) of look j+1,
each patch gives, for every lag k from -32 to +31,

  C(k) = sum over lines 0 and 1, sum over n = 0 to 511, of a(n) * b(n + k)

with b(m) = 0 outside 0 to 511. C(k) is at most 1,024 * 255 * 255 and fits
in 32 bits.

Surface
~~~~~~~

Each partition keeps a surface of 8 rows of 64 lags, 32-bit unsigned, at
address ``{row, k + 32}``. The row is the range block, or 4 plus the range
block in the upper half. Every row has a written flag.

* The first patch of a frame clears the written flags of its half (all eight
  rows when the surface is not split).
* A patch into a row whose flag is clear writes C(k). A patch into a written
  row adds C(k) with saturation at 2^32 - 1. The flag is set when the patch
  ends.
* After the last patch of a frame the partition scans every written row of
  that half, in ascending order, and sends one peak word for each.

Peak
~~~~

In a row with values y(l), l = k + 32 from 0 to 63, the peak is the smallest
l holding the largest value. With y0 = y(l), ym = y(l-1) and yp = y(l+1):

* The end flag is set when l is 0 or 63, and the offset is then 0.
* Otherwise c = ym - 2 y0 + yp, a 34-bit signed value. When c is 0 the
  offset is 0. Otherwise the offset is ``(ym - yp) * 1024 / (2 c)``, the
  quotient truncated toward zero. Its magnitude is at most 512, which is
  reached when yp equals y0.
* The shift is ``(l - 32) * 1024 + offset``, a signed 16-bit value in bins
  with 10 fractional bits.

Peak word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - invalid mark
   * - 30:28
     - pair j (0 to 6)
   * - 27:25
     - range block (0 to 7, or 0 to 3 when split)
   * - 24:16
     - 0
   * - 15:0
     - shift, signed, 10 fractional bits

In the frozen design bit 31 is 0 in every word. A peak at l = 63 of pair 1
in range block 3 with a shift of exactly 31 bins gives 0x16007C00, and the
fit counts it.

After the invalid-mark ECO bit 31 is set when the end flag is set or when c
is not negative (c >= 0), and the fit leaves the word out. The same peak then
gives 0x96007C00. A row of zeros of pair 0 in range block 7 gives
0x8E008000, since its peak is at l = 0 with c = 0. Inside the lag range c is
always negative, so the end flag alone decides bit 31 in practice.

Fit and result words
--------------------

When every pair of a frame has ended its last patch, the fit takes the peak
words received for the frame. For each pair j below N-1 it counts the words
with bit 31 clear, and sums their shifts. The pair shift s(j) is the sum
divided by the count, truncated toward zero. A pair with no such word has
s(j) = 0 and sets bit j of the invalid-pair mask. Pairs from N-1 to 7 have
s(j) = 0 and a clear mask bit.

The coefficients are

  c(r) = sum over j = 0 to 7 of P(r, j) * s(j),   r = 0, 1, 2

with P the active pseudo-inverse (signed 16-bit, 12 fractional bits). The
exact sum has 22 fractional bits. Each result word is that sum shifted right
by 6 (arithmetic) and saturated to a signed 32-bit value, so it has 16
fractional bits. c(0) is the quadratic, c(1) the cubic and c(2) the quartic
coefficient.

A frame leaves as four words on ``res``: the header, then c(0), c(1), c(2).

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:24
     - marker 0xA5
   * - 23:16
     - frame count modulo 256 (0 for the first frame after reset)
   * - 15
     - void: set when the mask is not zero, since a shift of zero for a
       missing pair biases every coefficient
   * - 14
     - throttle flag (see below); 0 before release 1.3's change at the top
   * - 13:12
     - identity of the pseudo-inverse used (count of applied commits,
       modulo 4)
   * - 11:7
     - 0
   * - 6:0
     - invalid-pair mask

The consumer of ``res`` is reset with ``rst_n``. After a core reset the first
result word is always a header. ``FRAMES`` and the header's frame count
advance when c(2) is loaded into the output register. While a frame's words
wait on ``res``, the fit holds ``pk_ready`` low, so a long stall holds the next
frame's peak words in the partitions and, behind them, the ingest.

Throttle flag
~~~~~~~~~~~~~

Release 1.3 changes the top by metal alone so that header bit 14 tells the
FFT engine's controller which frames came late because the estimator
throttled the look stream. All terms below are at the ports, with signals
sampled at rising edges of ``clk``.

- A *held cycle* is a rising edge of ``clk`` at which ``lk_valid`` is 1 and
  ``lk_ready`` is 0. ``lk_data`` and ``lk_side`` do not matter.
- The *load edge* of a header is the rising edge after which ``res_valid``
  is 1 and ``res_data`` holds that header for the first time. Under
  back-pressure the header then stays on ``res`` until ``res_ready`` takes it;
  those later cycles are not load edges.
- The *window* of a header runs from the load edge of the previous header,
  that edge included, up to the header's own load edge, that edge excluded.
  A held cycle at a header's own load edge therefore counts for the next
  header, and so do held cycles while a loaded header waits on ``res``.
- For the first header after a core reset, the window starts at the third
  rising edge of ``clk`` after ``rst_n`` rises, which is the first edge at
  which the core is out of reset (the reset synchronizer has two stages).
  Held cycles before that edge, in reset or in the two edges of the
  synchronizer, do not count.
- Bit 14 of a header is 1 if its window holds at least one held cycle, and
  0 otherwise.

After a core reset ``lk_ready`` stays low until the first settings set is
armed, so a source that raises ``lk_valid`` early sets the flag of the first
header. A core reset in mid-frame clears the flag with the rest of the core,
and the window of the first header after it starts as above. A register-port
reset (``rp_rst_n`` alone) does not touch the flag. In shift and capture
modes the flag is an ordinary scan register.

Register port
-------------

Protocol
~~~~~~~~

The port is a four-phase level handshake on ``rp_clk``. The master holds
``rp_addr``, ``rp_we`` and ``rp_wdata`` stable while ``rp_req`` is high.
``rp_ack`` rises when the access is done, with ``rp_rdata`` valid for a read,
and falls after ``rp_req`` falls. A new request may start once ``rp_ack`` is
low. Addresses are byte addresses of 32-bit registers, and bits 1:0 must be
0. Registers have no read side effects.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Access while the core is in reset
     - No acknowledge until the core leaves reset. The access is then
       executed on the reset state and acknowledged.
   * - Core reset during an access
     - The access is executed either before the reset (and its effect is
       then cleared by it) or after the reset ends. The order is free; the
       acknowledge comes once.
   * - Register-port reset during an access
     - ``rp_ack`` falls at once. The access is executed in full or not at
       all; the order is free. The master drops ``rp_req`` with its reset;
       a request held high through the reset is executed again. The next
       access after the reset is executed normally.
   * - First access after either reset ends
     - Executed normally.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x4D44 in 31:16, version 0x01 in 15:8, ``LANES`` in 7:0
   * - 0x004
     - ``STATUS``
     - R, W1C
     - sticky flags, below
   * - 0x008
     - ``DROPS``
     - R, W clears
     - patches dropped in 15:0, patches discarded in 31:16, each saturating
   * - 0x00C
     - ``ARM``
     - R, W
     - read: bit 0 set A armed, bit 1 set B armed, bit 4 next set (0 A,
       1 B). Write: a 1 in bit 0 or 1 arms that set
   * - 0x010
     - ``SET_A``
     - R, W
     - settings of set A, below
   * - 0x014
     - ``SET_B``
     - R, W
     - settings of set B
   * - 0x018
     - ``FRAMES``
     - R
     - frames fitted since reset
   * - 0x01C
     - ``CORR_MAX``
     - R
     - longest correlation of one pair, over patches not marked last, since
       reset: cycles from the top's ``pt_start`` register to its ``pt_done``
       register, in 15:0, saturating
   * - 0x020
     - ``PINV_CTRL``
     - R, W
     - write 1 to bit 0 to commit the loaded matrix. Read: bit 0 commit
       pending, bits 5:4 identity of the active matrix
   * - 0x100 to 0x15C
     - ``PINV``
     - R, W
     - loaded pseudo-inverse, P(r, j) at 0x100 + 4 (8 r + j), signed in
       15:0, read back sign-extended

Any other address, and any address with bits 1:0 not zero, reads 0, and a
write to it is ignored and flags ``BAD_ADDR``. Writes to the read-only
registers and to reserved bits are ignored without a flag. On a write
acknowledge ``rp_rdata`` holds the register's value from before the write.

Settings sets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - look count N, 4 to 8
   * - 6:4
     - range block, 0 to 7 (0 to 3 at six or more looks)
   * - 8
     - first patch of a frame
   * - 9
     - last patch of a frame
   * - 20:16
     - detector shift for line 0 of a first patch, 0 to 24
   * - others
     - 0, read as 0

A set holds its values after the ingest takes it, so software may re-arm it
unchanged. A write to a set is ignored and flagged in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Flag
   * - The set is armed
     - ``SET_BUSY``
   * - N outside 4 to 8, or a detector shift above 24
     - ``BAD_SETTING``
   * - Range block above 3 with N of 6 or more
     - ``BLOCK_RANGE``
   * - Not marked first, and N differs from the look count of the newest
       accepted write marked first (after reset, until a write marked first
       is accepted, every write not marked first is refused)
     - ``LOOKS_CHANGE``

A write that meets several of these cases sets every flag that applies.
An arm of a set that has not been written since the core reset (a refused
write does not count) is ignored and flags ``ARM_UNWRITTEN``. An arm of a set that is already armed changes
nothing.

.. list-table:: Requests that meet in one cycle
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Arm of a set and the ingest taking it
     - The set ends disarmed, and the arm changes nothing
   * - Write to a set and the ingest taking it
     - The write is refused with ``SET_BUSY``
   * - Commit and a fit start with nothing pending
     - The commit waits for the next fit
   * - ``PINV`` write or commit and a fit start while a commit is pending
     - The write or commit is refused with ``PINV_BUSY``, and the pending
       commit applies to the fit that starts
   * - ``STATUS`` clear and an event on the same bit
     - The flag stays set
   * - ``DROPS`` write and a drop or discard
     - The counter reads 1

Pseudo-inverse
~~~~~~~~~~~~~~

Software writes the 24 ``PINV`` words into the loaded copy and then commits
it. A commit stays pending until the next fit starts, and the whole matrix
then becomes active at once for that fit. Column 7 is never used, since
there is no pair 7. The header names the matrix that
each fit used. While a commit is pending, writes to ``PINV`` and further
commits are ignored and flag ``PINV_BUSY``. After reset the active matrix is
zero with identity 0.

Status flags
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``SET_BUSY``
     - a write to an armed set
   * - 1
     - ``BAD_SETTING``
     - a look count or detector shift out of range
   * - 2
     - ``BLOCK_RANGE``
     - a range block above 3 at six or more looks
   * - 3
     - ``LOOKS_CHANGE``
     - a settings write refused by the look-count rule
   * - 4
     - ``ARM_UNWRITTEN``
     - an arm of a set not written since reset
   * - 5
     - ``PINV_BUSY``
     - a pseudo-inverse write or commit while a commit is pending
   * - 6
     - ``BAD_ADDR``
     - a write to an unmapped address
   * - 8
     - ``DROP``
     - a patch dropped, or the drop after reset
   * - 9
     - ``DISCARD``
     - a patch discarded while no frame was open
   * - 10
     - ``ABANDON``
     - an open frame abandoned by a drop or a new first patch

A register access's own flags are set before its acknowledge, and the drop
after reset is flagged and counted before the acknowledge of the arm of set
A. A flag or count of the look stream (``DROP``, ``DISCARD``, ``ABANDON``
and the ``DROPS`` counters) changes within eight ``clk`` cycles of the edge
that transfers the sample that causes it or, for a sample that waits at a
patch boundary, of the take of its patch's set. A read in that window may
see either value.

Correlator partition ports
--------------------------

The four partitions are copies of one master. All ports are on ``clk``, and
every one except ``rst_n``, ``pk_ready`` and the scan ports is registered on
both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the synchronized core reset
   * - ``pt_start``
     - in
     - 1
     - one-cycle pulse: start one pair on one patch; only while idle
   * - ``pt_cfg``
     - in
     - 16
     - settings with ``pt_start``, below
   * - ``pt_done``
     - out
     - 1
     - one-cycle pulse: pair finished, look halves released, and for a
       last patch every peak word sent
   * - ``rd_a_req``, ``rd_a_addr``
     - out
     - 1, 8
     - read one word of look a: line in bit 7, word in 6:0
   * - ``rd_a_valid``, ``rd_a_data``
     - in
     - 1, 32
     - returned words of look a, in request order
   * - ``rd_b_req``, ``rd_b_addr``, ``rd_b_valid``, ``rd_b_data``
     -
     -
     - the same for look b
   * - ``pk_valid``, ``pk_data``
     - out
     - 1, 32
     - peak words
   * - ``pk_ready``
     - in
     - 1
     - peak word accepted; enables the ``pk`` output register directly
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - test mode and shift enable
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 4
     - the partition's scan chains

.. list-table::
   :header-rows: 1

   * - ``pt_cfg`` bits
     - Field
   * - 2:0
     - range block
   * - 3
     - first patch of a frame
   * - 4
     - last patch of a frame
   * - 5
     - swap: stream b carries look j and stream a look j+1
   * - 6
     - surface half (round)
   * - 9:7
     - pair j
   * - 10
     - split surface (six or more looks)
   * - 15:11
     - 0

A partition never has more read requests outstanding on a stream than it
has free words in that stream's prefetch buffer (four), so the top keeps a
queue of four requests for each stream and gives no grant back. Without
contention a word reaches the partition's input register four cycles after
its bank grant.

Scan
----

Every flop except the SRAM contents is on a chain, and each clock domain
has its own chains of at most 600 flops.

.. list-table::
   :header-rows: 1

   * - ``scan_in``/``scan_out`` bits
     - Chain
   * - 7:0
     - top, ``clk`` domain
   * - 8
     - top, ``rp_clk`` domain
   * - 12:9
     - partition 0 (its bits 3:0)
   * - 16:13
     - partition 1
   * - 20:17
     - partition 2
   * - 24:21
     - partition 3

Test mode is entered with ``scan_mode`` = 1 and shift with ``scan_en`` = 1.
