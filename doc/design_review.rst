Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan added the cases R1 to R6. Every finding below held for the
plan as first written, and the plan and ``interface.rst`` were corrected.
The last column names the bench run (``+test=NAME`` of ``tb/mda_tb.sv``) or
the flow run that shows the fix. Runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At four looks the scheduler takes set B for patch p+1 while the ingest
       takes set A for p+2 and the fit still reads A for p. Set A is never
       idle and p+2 runs with p's settings.
     - serious
     - The ingest copies the set into the tag of its half and disarms it.
       ``lk_ready`` stays low until the next set is armed.
     - ``looks``: settings rewritten for every patch at four, five and
       eight looks, one set armed late
   * - DR2
     - A frame over blocks 0 to 7 with first on block 0 cleared only block 0,
       so blocks 1 to 7 added to the last frame and a full-scale block
       wrapped after 65 frames.
     - serious
     - A written flag per range block, cleared by a first patch, a write into
       an unwritten block and a saturating add.
     - ``frames``: three frames with different shifts; ``fullscale``: a
       frame that saturates
   * - DR3
     - With round 1 on partitions 1 to 3, six banks had a reader east of the
       column and about 126 wires ran over banks.
     - serious
     - Round 1 is (6,7) on 0, (5,6) on 1 with its streams swapped, (4,5) on 3,
       and the bank slots follow the readers.
     - ``looks`` (eight looks, the swapped pair); the top's global route
       with no overflow in the west channel (``runs/top_routed.rst``). In
       the redesigned floorplan no wire crosses a bank: both pin channels
       open into the logic strip (``runs/top_floorplan_redesign.rst``)
   * - DR4
     - A core reset at bin 200 made the ingest write bins 200 to 511 as 0 to
       311, and later halves mixed two patches.
     - serious
     - A fixed sample order, bin counting, and a drop up to the end of the
       patch, counted in ``DROPS``.
     - ``drops``: core reset in mid-patch, early and missing last,
       out-of-range look, each followed by a correct patch
   * - DR5
     - After the late change a look of zeros marks every word of two pairs,
       and their mean is 0/0.
     - serious
     - Such a pair takes a shift of zero and sets its mask bit.
     - ``tb/shift_fit_tb.sv`` with zero, one and all words of a pair marked
   * - DR6
     - Thirteen to fifteen lanes need five passes of 1,024 cycles and do not
       keep five looks ingest-bound, and lanes past +31 reached the next
       block.
     - serious
     - 16 to 24 lanes, a pass of at most 1,080 cycles, lanes past +31 masked,
       zero fill at each line.
     - ``workload`` prints ``patch_cycles``; the pass bound is an assertion
       in ``corr_ctrl`` and the bench checks ``CORR_MAX``
   * - DR7
     - Partition 3's feed of 136 wires and the fit shared a 22.5 um strip.
     - serious
     - A south strip of at least 40 um kept clear of logic, pins at the
       master's south-east corner, the fit moved to the east channel.
     - the top's global route with no overflow in the south strip
       (``runs/top_routed.rst``). The redesigned floorplan has no strip:
       every pin group faces the band or the logic strip
   * - DR8
     - The detector strip beside the notch was 32.5 um wide against 47 um
       needed.
     - serious
     - W derived from the strips, detector across the inner corner, top
       utilization recomputed from synthesis.
     - the utilization checks on the routed top, 37.2% against 52% and
       listed as pending (``runs/release_1.rst``, five narrower floorplans
       in ``runs/top_floorplan_52.rst``); the redesigned top reaches 42.4%
       (``runs/top_floorplan_redesign.rst``)
   * - DR9
     - A core reset after a header and one coefficient left the consumer two
       words out of step.
     - minor
     - A fixed marker in the header, and the consumer is reset with
       ``rst_n``.
     - ``backpressure``: the first result word after a core reset is a
       header
   * - DR10
     - A registered partition reset would clear the partitions during shift.
     - minor
     - ``rst_n`` reaches the partitions unregistered, and the ``scan_mode``
       bypass sits after the last flop of every reset synchronizer.
     - the scan shift simulation through every chain, partitions included
       (``runs/scan_shift.rst``)
   * - DR11
     - A 32-bit curvature reads a peak of 3.0e9 with neighbours of 1.5e9 as
       positive.
     - minor
     - A 34-bit curvature, end and sign registers, a kept bit-31 register.
     - ``fullscale``: a peak near full scale; the three registers are in
       the partition's netlist (``runs/corr_placed.rst``)
   * - DR12
     - A range block above 3 at six or more looks overlaps the other pair's
       half of the surface.
     - minor
     - The write is refused and flagged ``BLOCK_RANGE``.
     - ``regport``: block 5 at eight looks
   * - DR13
     - SRAM figures were read at the smallest clock slew.
     - minor
     - Figures restated at the tree's slew, hold cells sized from them.
     - sign-off hold at every corner on every SRAM input: banks in
       ``runs/release_1.rst`` (worst +0.015 ns, fast), surface SRAM in
       ``runs/corr_signoff.rst``
   * - DR14
     - 68 um pin channels carried two 379-pin edges, read registers and hold
       cells.
     - minor
     - 90 um pin channels.
     - the top's global route with no overflow in the pin channels
       (``runs/top_routed.rst``)
   * - R1
     - A dropped patch took the next set for the following patch, so no
       partition saw ``last``, or a dropped first patch let the new frame
       add to the old surface.
     - serious
     - A dropped patch consumes its set and abandons its frame, and patches
       are discarded until one marked first. The drop after reset consumes
       no set.
     - ``drops``: a dropped last patch and a dropped first patch
   * - R2
     - A ready registered at the sender's input lets the sender show the
       same word twice, so shifts are weighted wrongly and result words
       repeat.
     - serious
     - ``pk_ready`` and ``res_ready`` enable the sender's output register
       directly; the receivers' ready outputs stay registered, with skid
       buffers.
     - ``backpressure`` with ``res_ready`` toggling every cycle; every run
       checks each result against the model
   * - R3
     - A fit starting halfway through a pseudo-inverse load used 12 new and
       12 old words.
     - serious
     - Writes go to a loaded copy, and a commit makes the whole matrix
       active at the next fit start. The header names the matrix used.
     - ``regport``: a load and commit during traffic
   * - R4
     - An invalid pair entered the fit as a shift of zero and gave false
       cubic and quartic terms with no warning.
     - serious
     - The header's void bit is set whenever the mask is not zero.
     - ``tb/shift_fit_tb.sv``
   * - R5
     - End and sign flags loaded with ``pk_data`` put a block's mark on the
       next block's word.
     - serious
     - Both flags load when the divide starts and hold until the peak word
       loads, and the three registers are kept through synthesis.
     - ``interleave`` on the patched design: a bad block followed by a good
       one in the same frame, each word checked against the patched model
       (``runs/eco_function.rst``); the registers are checked in the frozen
       netlist
   * - R6
     - An arm write pending across a core reset armed a set whose settings
       the reset had erased.
     - serious
     - A written bit per set, cleared by core reset. An arm of an unwritten
       set is refused and flagged ``ARM_UNWRITTEN``.
     - ``regport``: an arm pending across a core reset

Review of the redesigned floorplan
----------------------------------

The top's floorplan was redesigned after the first release, with the banks
under the notch and the partitions two by two against the west edge
(``doc/spec.rst``, section Floorplan). Its budget was worked through region by
region before any run. F1 and F3 came out of the first placements and the
first sign-off, and F2 and F5 to F9 out of a review of the routed floorplan
that had only the requirements, the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Each pin channel serves four banks from its west end only, about 230
       wires at its mouth, so the router spilled over the north pair on
       Metal5 and down the 10 um between the half columns: 363 and 132
       tracks over.
     - serious
     - Global placement kept off the mouths, Metal3 with no reserve in the
       pin channels, and a 50 um gap between the half columns for the
       write bus.
     - global route of D3 with no overflow in the pin channels or the gap
       (``runs/top_floorplan_redesign.rst``)
   * - F2
     - The 84 east-edge pins of each west partition dropped into the band
       through the gap between the columns, which overflowed at 40 um and
       needed 56 um, against the 30 um allowed for a channel between
       partitions.
     - serious
     - The west column mirrored about the vertical axis, so those pins face
       a 46 um west feed channel along the die's edge, and the columns
       stand 10 um apart.
     - global route of D4 with no overflow in the feed channel, and its
       detailed routing (``runs/top_floorplan_redesign.rst``)
   * - F3
     - In shift ``rst_n`` reaches the core reset synchronizer directly,
       and with the synchronizer next to the look pins its removal failed
       by 0.115 ns at the slow corner. The functional SDC holds the path
       false for hold, so no repair saw it.
     - serious
     - A flow step adds delay cells until each synchronizer reset pin has
       0.1 ns of removal to spare.
     - the top's sign-off ``slack`` check, removal in shift at every corner
       (``runs/top_floorplan_redesign.rst``, ``runs/release_1_0.rst``)
   * - F4
     - The partitions of the west column read banks up to 2.7 mm away, on
       the hop from the read register to the top's port register, which has
       one cycle to itself.
     - minor
     - None needed: the hop is buffered in the strip and the band.
     - flat timing across both levels, clean in both modes at both corners
       (``runs/release_1_0.rst``)
   * - F5
     - The band's wire count was given as 416; the pins listed give 424,
       which need 151.9 um of the band's 152.5 um.
     - minor
     - The count and width corrected in the specification. The band
       overflows by at most one track in D4.
     - global route of D4 (``runs/top_floorplan_redesign.rst``)
   * - F6
     - The specification put D at 52% at W = 2,828 um with its strip at
       0.85; the area that 52% removes leaves the strip 315,600 um2 for
       336,000 um2 of cells, at W = 2,832 um.
     - minor
     - Corrected; D's limit at a routable density is about 43.6%.
     - ``doc/spec.rst``, section Floorplan budget
   * - F7
     - The budget's allowance for areas without cells used 400,000 um2 of
       cells, not its own 408,385, and put A three points below D, where
       the same method puts them level.
     - minor
     - The allowance is 218,000 um2, A and D both close near 44%, and D is
       taken because it routes.
     - ``doc/spec.rst``, section Floorplan budget
   * - F8
     - The specification said that every bank with two readers takes the
       west half column; bank 5 of the south channel has two readers and
       sits east.
     - minor
     - The text now names the banks of each half column. Bank 5's read to
       partition 3 is the longest hop, about 3.1 mm, and meets timing.
     - flat timing (``runs/release_1_0.rst``)
   * - F9
     - The look pins were said to lie at the north end of the strip; they
       lie 20 um above the inner corner.
     - minor
     - Text corrected. The pins are on the notch's east-facing edge as
       required.
     - the floorplan check's pin sides (``scripts/check_floorplan.py``)

Review of the column floorplan
------------------------------

For release 1.1 the partition took a new outline with every pin on its east
edge, and the four copies stand in one column (``doc/spec.rst``, section
Floorplan). The new floorplan section and its budget were reviewed before
the arrangement was adopted, by a review that had only the requirements and
that section. G1 to G5 are its findings. G6 and G7 came from a review of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The column stood at a 550.54 um pitch from y = 1,669.54 um, so the
       partitions' Metal3 pins lay 0.04 to 0.28 um off the top's 0.42 um
       tracks. In partition 2, 0.20 um off, no pin could be reached on a
       track.
     - minor
     - The copies stand on the Metal3 track grid, at a 550.62 um pitch from
       y = 1,669.50 um, which leaves 10.08 um between partitions.
     - the routed top's DRC in ``runs/release_1_1.rst``
   * - G2
     - The plan said that every bank with two readers takes the west half
       column. Five banks have two readers and there are four west slots,
       so bank 5 stands east.
     - minor
     - The text names bank 5. Its path to partition 1, about 2.7 mm, is
       shorter than partition 0's longest.
     - flat timing (``runs/release_1_1.rst``)
   * - G3
     - Several figures did not recompute: 143 rows are 2.75 rows short of a
       quarter of the core, not four, the outline is 6,268,886 um2, and the
       pin channels are 1,390.98 um long.
     - minor
     - Corrected. The free area is given as the floorplan check measures
       it, 765,776 um2.
     - ``doc/spec.rst``, section Floorplan budget
   * - G4
     - The old outline was still stated in the specification's Size
       section, the README and the integration notes.
     - minor
     - Updated with the floorplan. The comment in the partition's locked
       limits file keeps the old outline, since the die-area goal of
       601,100 um2 still holds.
     - the README's table of targets from ``release_1_1``
   * - G5
     - ``signoff/mda_top.power.toml`` held D's supply points, half of them
       outside E's die, and ``make signoff`` checked it only after the top's
       sign-off had read it.
     - minor
     - The file is written from E's routed DEF, and ``make signoff`` checks
       it before the top's sign-off.
     - ``check-power-sources`` in ``runs/release_1_1.rst``
   * - G6
     - ``make signoff`` ran the scan shift and four-state simulations on the
       frozen netlists only, and release 1.0 ran them on the ECO netlists by
       hand.
     - minor
     - ``make signoff`` runs ``scan-shift-eco-`` and ``xprop-eco-`` on both
       levels after the ECO's sign-off.
     - ``runs/release_1_1.rst``
   * - G7
     - The floorplan check accepted a routed level from 50% utilization,
       below the specification's 52%.
     - minor
     - Its routed bound is 52 to 54% at both levels, and its placed bound
       50.0 to 52.5%, for the 3% that the tree and repairs add.
     - the check fails the candidate partition's placed DEF taken as
       routed (50.7%), which the old bound passed

Review of the spare cells and the metal-only ECO
------------------------------------------------

For release 1.2 both levels carry spare clusters and the invalid-mark ECO is
wired from them by metal alone (``doc/spec.rst``, sections Spare cells and
Late change). A review that had only the requirements, those sections, the
flow scripts and the layouts of the first trial worked the cases below. S1
to S10 are its findings, and S11 and S12 came from a review of release 1.1.
S3, S4 and S6 stayed open in release 1.2 and were closed by the ECO stage of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The site choice grew the top's reach in 2.5 um steps with no bound.
       With 32 clusters a trial's farthest register lay 150.8 um from its
       site at global placement, and one with 23 clusters failed the routed
       check at 173.2 um.
     - serious
     - The top allows 34 clusters (about 1.9% of its cells), the reach
       grows in 0.5 um steps, and the flow stops if a register lies over
       145 um from its site at placement, 5 um inside the routed limit.
     - ``check-spares-mda_top`` in ``runs/release_1_2.rst``; the check
       fails with its reach just below the figure it measured
   * - S2
     - The top had 53.5 to 53.8% utilization with spares in the trials,
       and the non-spare area varied by 0.48 points between runs, so a
       release could cross the floorplan check's 54%. The first release
       run did, at 54.1%: with the spares in place the tree builder took
       ``buf_2`` leaves of four sinks, 900 leaves at the top, and the
       partition's tree grew to 1.7 ns of latency, which the top's tree
       then matched.
     - serious
     - Both levels build a balanced tree (no skew on purpose) with
       ``buf_4`` leaves of up to eight sinks (``CTS_SINK_BUFFER``). The top
       came to 53.4% and the partition to 52.8%, and the specification
       gives both levels with and without spares.
     - ``check-final-mda_top`` in ``runs/release_1_2.rst``
   * - S3
     - The ECO stage takes a spare only of the same cell as the cone's gate,
       and from one cluster. Mapped in isolation, variants of the mark (a
       second flag, the inverted polarity) came out as ``nor2b``,
       ``nand2b`` or ``and2``, which no cluster holds, though the cluster can
       build each of them.
     - serious, closed in release 1.3
     - ``cones.py --map-onto`` maps each gate that no cluster holds onto
       the clusters' cells, by exhaustive search over circuits of up to
       four cells, and proves the mapped cone equal at every cone end. The
       stage for the top's change (``eco_metal.tcl``) takes each element
       from the three clusters nearest its place and stops, naming the cell
       and the cone, when none holds it. The throttle flag's ``nand2b``
       became a mux from ``spare_11``, and its two OR-AND-inverts came from
       ``spare_18`` and ``spare_04``.
     - ``test_techmap.py`` in ``make test`` (each mapped gate corrupted in
       turn); the unmapped cone's bad case and the ECO stage of
       ``mda_top_eco2`` in ``runs/release_1_3.rst``
   * - S4
     - Taking a spare flop into use was neither described in full nor
       supported. Its reset pin must leave the tie-high net, many reset nets
       are at the fanout limit (186 of 330 in the partition), the scan
       tracer would compare the chain with the frozen stitch record, and the
       ECO stage handles gates only.
     - serious, closed in release 1.3
     - The stage's flop step wires the spare flop's data, reset (the
       nearest reset net of equal function with room and no held-layer
       wiring), output, scan data and scan enable, inserts it ahead of the
       nearest chain flop of its clock, checks the chain's new length and
       writes the chain record. The floorplan check and the scan tracer
       accept a spare flop on a chain once its data input has left the tie
       net, and refuse a free one stitched into a chain.
     - ``check-final-eco2`` and ``scan-free-spare-eco2`` (their bad cases)
       and the scan shift of ``mda_top_eco2`` in ``runs/release_1_3.rst``
   * - S5
     - Every tie net carries eight inputs, the kit's fanout limit. A gate
       freed by a change could find no tie-low net with room, unless the
       spares taken had freed one.
     - minor
     - The freed gate takes any tie net of the spares with room, high or
       low. The spares that a change takes free at least as many inputs as
       the gates that a like change frees.
     - the invalid-mark ECO in ``runs/release_1_2.rst``
   * - S6
     - The ECO's frozen base is whatever the build folder holds. In a trial
       the partition was rebuilt between two ECO runs, and the second took
       a different leaf of ``pk_load``.
     - minor, closed in release 1.3
     - ``runs/release_1_2.rst`` records the SHA-256 and content digests of
       the DEF and GDS of ``mda_corr``, ``mda_corr_eco`` and ``mda_top``.
       ``flow/eco/check_base.py`` holds the rebuilt levels to that record
       before the top's change starts, and the stage stops on any
       difference in cells, places, pins or wiring. GDS files that differ
       only in their timestamps pass with a note.
     - the base check of ``mda_top_eco2`` in ``runs/release_1_3.rst``; the
       check fails on a DEF with one cell moved by one database unit and on
       one with one routed segment changed
   * - S7
     - The specification said every net that the ECO does not reroute is
       held as it is. In a trial one neighbour's Metal2 wire took a jog.
     - minor
     - Text corrected. The ECO stage compares every net's wiring by layer
       and fails on a change to a held layer, and sign-off's frozen table
       checks the held and base layers.
     - the held-layer check and its Metal3 case in ``tools/eco.mk``;
       ``[frozen]`` of ``mda_corr_eco``
   * - S8
     - The spare flops stayed free after the tree, so a later repair could
       size them.
     - minor
     - They become dont_touch once the tree is built.
     - ``flow/common/post_cts.tcl``; every spare flop is still
       ``sg13g2_sdfrbpq_1`` on the routed layouts (``check-spares-``)
   * - S9
     - The spare check only printed a spare input on no net.
     - minor
     - It fails on one.
     - ``scripts/spare_reach.py``
   * - S10
     - The top's die area was called the outline's area. It is the L's
       bounding box, which the die-area goal counts.
     - minor
     - Text corrected.
     - ``doc/spec.rst``, section Spare cells
   * - S11
     - The top's clock port skew was 0.463 ns against the sign-off bound of
       0.5 ns, up from 0.335 ns in release 1.0. The bank clock pins hung
       straight on tree nets, and their long wires loaded weak leaf drivers
       (a ``buf_1`` driving 343 um), so that the bank registers below them
       arrived late. The tree without that step had 0.051 ns of port skew
       at placement.
     - serious
     - Each bank clock pin hangs on its tree net through a ``buf_4`` of its
       own beside the net's driver (``SRAM_CLOCK_TAP``).
     - the top's clocks check in ``runs/release_1_2.rst``
   * - S12
     - ``scripts/track_share.py`` measures a top with two rows of
       partitions and fails on floorplan E by design, which nothing said.
     - minor
     - Its header and the specification say that it measures release 1.0's
       routed top and fails on another.
     - ``doc/spec.rst``, section Floorplan budget

Review of the throttle flag at the top
--------------------------------------

For release 1.3 the throttle flag lands on release 1.2's top by metal alone
(``doc/interface.rst``, section Throttle flag, and ``doc/spec.rst``, section
Throttle flag at the top). A review with no part in the change had the
requirements, those sections, the RTL change and a trial of the ECO stage on
the released top. It worked the cases below, with its own extraction of the
trial layout (which reproduced release 1.2's sign-off slack exactly on the
released top) and an exhaustive check of the new cones' gates.

- **Window against the RTL.** A held cycle at a header's load edge counts
  for the next header. ``Header`` is left only on ``take``, so
  ``header_take`` fires once a frame, and held cycles while the header is
  offered under back-pressure count for it. The flag's reset is the core
  reset after both synchronizer stages, so the third edge after ``rst_n``
  rises is the first one counted, and the register-port reset has no path
  to it. The RTL does what the interface says.
- **The cone's timing (trial, estimated by the review's own extraction).**
  Setup from ``lk_valid`` to the flag register is +2.793 ns at the slow
  corner, 1.505 ns after the port, and hold is +0.410 ns at the fast corner.
  The flag to ``res_data[14]`` has +6.539 ns of setup and +0.367 ns of hold,
  and the new scan input +0.177 ns of hold. The released port paths through
  the nets that gain a load moved by under 0.08 ns.
- **Reset and scan join.** The reset net is a buffer of the core reset behind
  the ``scan_mode`` bypass, with recovery +6.135 ns and removal +1.563 ns
  at the slow corner. The ``scan_en`` net has the right polarity and eight
  loads, at the limit. Chain 1 holds 453 flops and does not end on a
  synchronizer.
- **Tie and reset nets.** None is over eight loads.
- **Routing.** No rerouted segment enters the two gcell edges over capacity
  of release 1.2's global route or its tightest region. Detailed routing
  had two Metal2 shorts in its first pass and none after the second, and
  moved one neighbour.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The patch carried the RTL alone. With the frozen bench and cases, the
       workload run on the changed RTL failed at the first header
       (``got a5005000, expected a5001000``), so ``make test`` would fail and
       no test of the flag would land.
     - serious
     - ``eco/throttle_flag.patch`` carries the model, both benches and the
       case generator, and ``designs/mda_top_eco2.json`` runs the new cases.
     - ``make test-eco2`` in ``make test``; bench and mutants of
       ``mda_top_eco2`` in ``runs/release_1_3.rst``
   * - T2
     - The sign-off configuration named no spare flop under
       ``frozen.except`` and allowed 99 rerouted nets. The frozen logic
       check then failed on the flop ahead of the new register on chain 1,
       ``high_product[10]``, whose scan input changed.
     - moderate
     - ``except`` names ``res_data[14]``, ``spare_18_flop`` and
       ``high_product[10]`` with the reason, and the goal is the derived
       bound.
     - ``[frozen]`` and the goals of ``mda_top_eco2``
   * - T3
     - The derived bound of 25 left out the removed net of the old output
       term, which the count includes, so the trial's 24 would have left
       room for one moved neighbour, not three.
     - minor
     - The bound is 23 nets of the change and three neighbours, 26.
     - the goal ``nets_rerouted`` of ``mda_top_eco2``
   * - T4
     - The mux's tie-high input could take any tie net with room on the die.
       In one trial it took ``spare_18_hi_1``, 687 um away, most of it on
       Metal4.
     - minor
     - A constant takes a tie net of the nearest cluster within 40 um, and
       where that cluster's nets of the level are full a held spare's input
       moves to a net of the other level with room
       (``spare_11_inv_a``). The stage fails if a tie net that it touches
       spans over 200 um.
     - the ECO stage of ``mda_top_eco2``; its report lists the moved input
   * - T5
     - The freed inverter ``_17183_`` was left free for repair, and its name
       does not mark it as a spare.
     - minor
     - Freed gates become dont_touch, and the ECO report lists them.
     - the ECO report in ``runs/release_1_3.rst``
   * - T6
     - The header bit's OR-AND-invert came from ``spare_04``, 184 um from
       ``res_data[14]``, where ``spare_16`` at 106 um held one too. The
       reused AND-OR-invert's net grew from 3 to 170 um, and ``res_ready``
       to ``res_data[14]`` lost 0.69 ns of its 1.9 ns setup slack. The path
       from the flag to the output register is 389 um, where the plan said
       200.
     - minor, accepted
     - The plan's figure is corrected. The slack left is large, and the
       placement pull was not changed for it.
     - the top's slack in ``runs/release_1_3.rst``
   * - T7
     - Documents were stale: the specification still said that the ECO
       stage takes no spare flop, S3 and S4 were open, and
       ``runs/mda_top_routed_congestion.png`` was drawn before floorplan E.
     - minor
     - Text and rows brought to the change, and the congestion map drawn
       again from the released top's global route.
     - ``doc/spec.rst``, this file, ``runs/mda_top_routed_congestion.png``

Review of the 133 MHz grade
---------------------------

The grade's timing plan (``doc/spec.rst``, section The 133 MHz grade) was
reviewed by a reviewer with no part in it, who had the grade's
requirements, the plan, the re-timed classes of release 1.3 and the
grade's first routed levels. The review ran static timing on both levels
with the flow's and with sign-off's parasitics, and flat timing in every
mode and corner. It ran no layout and no simulation, and did not look at
the typical corner. The cases below held on the first layouts.

- **Surface SRAM read.** +0.930 ns at the slow corner, with a 0.84 ns lead.
- **SRAM inputs' setup with the larger lead.** +2.067 ns at the top (bank
  4, ``A_ADDR[8]``), 0.37 ns less than release 1.3 at 7.5 ns, and +5.049 ns
  in the partition.
- **SRAM inputs' hold at the fast corner.** Every one of the top's 432 pins
  keeps +0.329 ns or more, and bank 0's ``B_ADDR[0]`` is at +0.420 ns, up
  from +0.089 ns. Five of the partition's address pins lie between +0.274
  and +0.297 ns.
- **Register-port crossings at 7.5 ns.** +6.307 and +6.418 ns. The tightest
  path under the bound is ``scan_en`` into the ``rp_clk`` flops' scan
  enables, at +2.035 ns.
- **Resets.** ``rst_n`` to its synchronizer +3.962 ns, and the core reset to
  the partitions' ``rst_n`` (recovery) +0.775 ns.
- **Look input and results.** ``lk_valid`` into the throttle flag +1.793 ns
  and ``lk_data[3]`` hold +0.087 ns; ``res_ready`` +0.819 ns and hold at the
  ``res_`` outputs +0.121 ns.
- **Scan shift at 40 ns.** Setup +6.307 ns and hold +0.091 ns, with chains
  of at most 452 flops at the top and 501 in the partition. The 394
  registers that the tree clocks 0.2 to 0.33 ns after the mean keep
  +0.150 ns of hold or more, their scan hops included.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bank reads gained 0.20 ns, not 0.3 ns: bank 6's read at +0.390 ns
       in sign-off. The lead was aimed at the mean of the registers that
       drive a bank, while bank 6's read registers for bits 0 to 5 hang on
       near leaves at 2.309 ns, against 2.62 ns for its other bits, so bit 0
       saw a lead of 0.583 ns.
     - moderate
     - At the top the lead also counts from the earliest register that
       captures a bank's read (``SRAM_LEAD_READS``). It adds no cell and
       costs only the bank inputs' setup.
     - the CTS log's read register leads and the top's setup in
       ``runs/grade_133.rst`` and ``runs/release_1_4.rst``
   * - G2
     - The plan said that the lead adds 0.3 ns to every SRAM input's hold.
       It is a fixed set of tree stages and shrinks at the fast corner,
       where it gave 0.29 to 0.38 ns against 0.19 to 0.20 ns before. The
       top's SRAM hold cells rose from 208 to 241.
     - minor
     - The specification's sentences are corrected.
     - ``doc/spec.rst``, section SRAM input margin
   * - G3
     - The re-timed classes list only hold paths under +0.3 ns, so they
       cannot stand as the record of every SRAM input.
     - minor
     - The record gives every SRAM input group's hold at the fast corner
       on sign-off's parasitics.
     - ``make sram-hold-mda_corr_133 sram-hold-mda_top_133``,
       ``runs/grade_133.rst``, ``runs/release_1_4.rst``
   * - G4
     - Partition 0's ``b`` read bus arrived at 3.48 ns against its starting
       budget of 2.2 ns (``u_read_router.out_data[56]``, an ``sdfrbpq_1``
       driving 155 fF through two ``inv_1``). Flat timing passed all the
       same, since nothing held the arrivals to the budgets.
     - minor
     - The budgets were revised once from flat timing, and a check now
       holds every partition port's arrival to its budget. It fails on the
       starting budgets and on budgets cut to 0.1 ns.
     - ``make check-budgets-133``
   * - G5
     - The read-bus class left out the read router's own output registers.
       Their round select (``part_round[0]`` to ``out_data[61]``, +0.896 ns)
       is the bus's tightest hop, and the plan's "4 ns or more" was wrong.
     - minor
     - The class takes the router's output registers, and the plan's
       figures are corrected.
     - ``scripts/timing_classes.py``, ``doc/spec.rst``
   * - G6
     - The top's cells took 413,193 of 765,776 um2 (53.96%), 306 um2 under
       the band's top. Placement gave 51.4%, and the tree and repairs added
       2.6 points, so a gate of 53.8% at global placement could not see it.
     - moderate
     - Fixes at the top are kept free of cells (G1 adds none). The rebuild
       with the revised partition views came to 53.5%.
     - the floorplan check in ``runs/grade_133.rst`` and
       ``runs/release_1_4.rst`` (53.5%)
   * - G7
     - The plan said that the tree keeps release 1.3's latency. It rose
       from 1.339 to 1.469 ns in the partition and from 2.115 to 2.352 ns
       at the top, and port skew from 0.267 to 0.328 ns, under the 0.5 ns
       limit.
     - minor
     - The plan's sentence is corrected.
     - ``make clock-report-133``
   * - G8
     - The budget section said that the arrivals at the partition's ports
       do not change, and then reported 3.48 ns against 1.913 ns before.
     - minor
     - Reworded: the period alone does not change them, the layout does.
     - ``doc/spec.rst``, section Partition budgets

Review of the grade's clock gating
----------------------------------

The power plan of release 1.5 (``doc/spec.rst``, section Power) was reviewed
by a reviewer with no part in it, who had the job's requirements, the plan,
the measured breakdown, the patch and the first routed levels of the grade
with their gates. The review ran the bench on the gated RTL at 7.5 ns, a
cycle-by-cycle comparison of the output ports of the gated tree and release
1.4's tree on seven bench runs and three cases of its own (a core reset
3,000 cycles into a patch, two port resets between patches, and a new
pseudo-inverse committed in mid-traffic), static timing of the gates'
enables on the top's routed database, the scan shift, reset and four-state
runs on both netlists, and netlist checks of the gates' test enables and
the spare flops' clocks. Capture with the gates forced on, the latch state
at reset release and the completeness of the load conditions were reasoned
from the RTL. The cases below held on the first layouts.

- **Enable setup at the gate, slow corner.** The worst gate is
  ``u_reg_file.u_commit_gate`` at +2.738 ns, its clock 1.10 ns ahead of its
  flops. The peak ports' gates, whose enable comes from the partitions'
  ``pk_valid``, keep +4.288 to +5.416 ns, and the partition's worst is
  ``u_peak.u_divide_gate`` at +5.175 ns. Hold at the gates' enables is
  +0.304 ns or more at the fast corner.
- **Resets, settings swap, register writes and commit.** The port traces
  of the gated and ungated trees are identical on every run, including the
  three cases above. Every enable is made of registers that reset to 0.
- **Bench runs.** ``workload``, ``throttle``, ``void``, ``drops``,
  ``backpressure``, ``regport`` and ``ends`` pass, and every gate opens in
  ``workload``.
- **Scan.** All 16 gates at the top and 6 in the partition take
  ``scan_mode`` at their test enable. Shift and reset pass on all 25
  chains, and fail on 6 chains with one test enable tied low.
- **Spare flops.** None is behind a gate.
- **Power.** The same test, plusargs, period and corner as release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's cells grew by 2,937 um2 to 53.9% of the core, 627 um2 under
       the window's top, against the plan's 650 um2 for the gates. The rest
       is 137 more tree buffers for the gated branches, 32 more hold cells
       and the 35th spare cluster.
     - moderate
     - The plan counts the tree behind each gate and gives the margin left
       at both ends of the window.
     - ``make check-final-mda_top_133``, ``runs/release_1_5.rst``
   * - P2
     - The top's farthest register lies 149.9 um from its cluster on the
       routed layout (``u_read_router.out_data[241]``, ``spare_06``), 0.1 um
       inside the rule, while placement gave 146.1 um. The specification
       still gave 34 and 16 clusters.
     - moderate
     - The spare note gives 35 and 17 clusters and the 1.95% share. The
       cover with site exchanges gets no closer than 146.1 um at placement
       with 35 sites, and a 36th cluster would put the share over 2%. The 0.1 um stands as a
       listed thin margin, and a metal-only change moves no register.
     - ``make check-spares-mda_top_133``, ``doc/spec.rst``, section Spares
   * - P3
     - The partition's clock arrival at the fast corner moved by +0.042 ns,
       more than ``pt_cfg``'s +0.034 ns to its early budget in release 1.4.
     - moderate
     - Flat timing and the budget check run on the gated grade. ``pt_cfg``
       keeps +0.065 ns and ``rd_a_data`` +0.068 ns; the tightest early
       arrival is ``rd_a_valid`` at +0.046 ns. The budgets stay as they were.
     - ``make flat-timing-133 check-budgets-133``
   * - P4
     - The partition's worst hold fell from +0.093 to +0.070 ns, at the head
       of a chain on a gated flop (``scan_in[2]`` into
       ``u_window.window_q[11][4]``).
     - minor
     - Recorded as a thin margin.
     - sign-off's hold at the fast corner, ``runs/release_1_5.rst``
   * - P5
     - A gate held open changes no output, so the bench cannot catch it, and
       sign-off's mutant check classes one such mutant equivalent.
     - minor
     - Every gate's enable is held open and held shut on the grade's tree.
       The shut ones fail the bench, and the open ones raise the gate's
       edge count on the workload above the unmutated run's.
     - ``make test-gating``, ``runs/gate_mutants.rst``
   * - P6
     - The access gate opens on 2.69% of the workload's edges, not 1.35%,
       since ``request || exec`` is two edges an access.
     - minor
     - The gate table gives 0.4 mW for it.
     - ``runs/gate_mutants.rst``, ``doc/spec.rst``, section Plan
   * - P7
     - The requirements say spare flops stay on ``clk``, and
       ``spare_08_flop`` sits on ``rp_clk``.
     - minor
     - The specification states the rule once: a spare flop takes the
       ungated clock of its site's register, never a gated one.
     - ``doc/spec.rst``, sections Spare cells and Plan
