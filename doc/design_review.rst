=========================================
Houlton-VENC encoder block: design review
=========================================

.. ----------------------------------------------------------------------
.. design_review.rst   review findings of venc and their cover
.. ----------------------------------------------------------------------

1 Plan review
=============

The plan was reviewed against the requirements before design work began.
Each finding was worked as a concrete case, and the specification now carries
the fix. No target was eased. The table below lists the findings with the
test or run that covers each. Bench scenarios are named by their ``test``
argument, which plays the scenario alone. The sign-off bench plays every
scenario within one of its runs, as the checks document lists.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - R1
     - A packet after macroblock 4,000 of a frame was held at the FIFO head
       until the frame left the quantizer, with the rest of the frame behind
       it, so ``in_ready`` stayed low for good. With one copy of the
       configuration, a packet released at the end of a frame also changed
       the weights of a re-encode of its last macroblock and the budget of
       its last header.
     - serious
     - Pending and active copies. The back end takes the configuration when
       it starts a frame's first slice, and a packet after a start of frame
       is held only until then (section 3.4).
     - ``test=config_midframe``: packets inside a frame, right after a start
       of frame and between frames, changing budget and matrices, every slice
       compared with the model. See also N1.
   * - R2
     - At the minimum budget with texture, every macroblock was re-encoded
       (4,292,160 cycles, 36.1 ms a frame). Texture in every fourth
       macroblock re-encoded 2,040 of them (22.6 ms).
     - serious
     - A credit of re-encode cycles, fallback passes that read only the eight
       DC words, and fallback from the start when the slice can afford
       nothing more. The worst frame is 2,373,680 of 2,376,000 cycles
       (sections 7.3 and 14.2).
     - ``test=min_budget`` (budget 12 on texture, budget 40 on the
       every-fourth pattern) and ``model/worst_frame.py``, whose longest
       1080p frame is 2,373,632 cycles.
   * - R3
     - A dense luma macroblock that fitted the budget at lane 1 still built a
       47-word staging backlog on its re-encode, was stopped again and needed
       a third pass.
     - serious
     - Each lane prices the peak staging backlog of its pass, and a lane fits
       only if its length and its backlog both fit (sections 7.2 and 7.3).
     - ``test=dense_backlog`` (re-encodes caused by backlog and by length),
       and the rate controller's assertion that a full re-encode fits.
   * - R4
     - With 31 bits left after a word and two 24-bit escape codes arriving,
       79 bits had to be held in a 64-bit accumulator.
     - serious
     - The accumulator holds 31 bits plus the longest pair code, 85 bits
       with the 54-bit code of this specification, and moves up to two words
       a cycle (sections 8.2 and 14.5).
     - ``test=long_codes`` and the packer's assertion on code length and
       words per cycle.
   * - R5
     - ``core_rst_n`` asserted while ``in_valid`` was high left ``in_ready``
       high for three ``mem_clk`` edges. On the output side a cleared pointer
       could cross before the flush flag, and a stale word was sent as a
       header.
     - serious
     - Reset request and acknowledge between domains, flush on each side
       before the internal reset, and a slice being sent completed with zero
       words (section 10). This replaces the asynchronous assertion of the
       plan (S3).
     - ``test=reset_mem``, ``test=reset_tx`` and ``test=reset_core``, each in
       mid-traffic with an access in the first cycle after the release. The
       bench fails on a beat taken or a slice started during a reset.
   * - R6
     - With ``out_ready`` low, slice A unsent and slice B at 256 words, a
       rejected 120-word pass wrapped and overwrote the header of A.
     - serious
     - No write passes the slice's first address plus its budget, and a
       slice starts only with room for 256 words (sections 8.2 and 8.3).
     - ``test=dense_backlog`` (``out_ready`` held low, then released, at the
       largest budget) and the packer's assertions on write addresses.
   * - R7
     - The commit pointer advanced by up to 256 entries at a slice close,
       which a two-flop Gray crossing handles only in single steps.
     - serious
     - A Gray count of closed slices crosses one step at a time, and the
       read side takes lengths from the headers (section 8.2).
     - ``test=random`` (random ``out_ready``), and the sign-off crossings
       check, which has not run yet.
   * - R8
     - A registered ``out_ready`` told the block of a stop one cycle late,
       so it either dropped or repeated a word.
     - serious
     - ``out_ready`` enables a two-word skid buffer in front of the output
       register (section 8.3).
     - ``test=random`` (every word checked) and ``test=workload``, in which
       the bench fails on a gap inside a slice while ``out_ready`` is high.
   * - R9
     - After an input pause of about 280 cycles, the speculative read of the
       next slice's first word hit the macro that the DCT was still writing.
     - serious
     - That read is issued only when the other bank is full (section 5).
     - ``test=reencode_backlog`` (pauses of 200 to 400 cycles in
       ``in_valid`` at slice ends) and the slice buffer's assertions.
   * - R10
     - The planned ``core_clk`` and status pins lay on slice-buffer edges,
       and no signal crosses a macro.
     - minor
     - Gaps in both macro rows at those pins (section 12.2).
     - The project's floorplan script in CI and the insertion delay of the
       first clock tree run. Neither exists yet.
   * - R11
     - A frame of 1,350 macroblocks left a half-filled bank that never
       swapped.
     - minor
     - A packet whose width is not a multiple of four is dropped and
       reported on ``stat_overflow`` (section 3.3).
     - ``test=bad_packet``: the previous configuration stays in force.
   * - R12
     - Input hold of 0.85 to 1.03 ns at the slow corner on about 290 macro
       input pins needs one or two delay cells each (1 to 2% of cell area),
       which the risk list had not counted.
     - minor
     - Counted in the hold-cell budget.
     - First routed run, hold-cell report by class. Not run yet.

2 Review of the revised architecture
====================================

The revised architecture was reviewed in the same way. The table below lists
the cases.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - S1
     - A packet sent between frames was missed or half taken. After a
       ``mem_clk`` reset, a packet after the next start of frame could hang
       the input.
     - serious
     - Pending, frame and active copies. A start of frame copies the pending
       configuration into the frame copy, the back end takes the frame copy
       when it starts the frame's first slice, and packets are never held
       (section 3.4).
     - ``test=config_midframe`` (packet between frames after a pause);
       ``test=reset_mem`` (a packet right after the first start of frame
       that follows the reset).
   * - S2
     - A re-encode restored the staging backlog after committed words had
       drained, so rejected words drained past the end of the committed
       macroblock.
     - serious
     - Staging entries carry their own addresses. Committed words drain to
       them, and only the rejected pass's words are discarded (section 8.2).
     - ``test=reencode_backlog``.
   * - S3
     - A reset of one domain changed a running neighbour's port register
       asynchronously.
     - serious
     - Reset request and acknowledge handshake (section 10).
     - ``test=reset_mem``, ``test=reset_tx`` and ``test=reset_core``.
   * - S4
     - The packer accumulator overflowed on two successive 65-bit codes.
     - none
     - Does not apply. The longest pair code is 54 bits (section 6.4), so
       two words a cycle always leave at most 31 bits.
     - ``test=long_codes`` and the packer's assertion.
   * - S5
     - A credit of 400 re-encodes covers one macroblock in twenty, not the
       one in ten that the requirements ask for.
     - serious
     - The credit is counted in cycles, and each macroblock committed
       without a fallback pass adds 15 (section 7.3).
     - ``test=credit`` and ``model/worst_frame.py``, which re-encodes 816
       of 8,160 macroblocks with a miss in every tenth.

3 Found during design
=====================

The cases in the table below were found while the interface was specified
and at the first synthesis and placement.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - N1
     - A packet right after a start of frame was held until the back end
       took that frame's configuration, which it did only when the frame's
       first slice was in the slice buffer. The slice's samples were behind
       the packet, so the input stopped for good.
     - serious
     - A frame copy of the configuration between the pending and active
       copies. Packets are never held, and only a start of frame waits, and
       only while the current frame's copy is untaken after its first slice
       is complete (section 3.4).
     - ``test=config_midframe`` sends a packet right after a start of frame
       and passes.

   * - N2
     - The rate controller could not see the written bank's first-slice flag
       before the bank swap, so it cancelled the seamless start of every
       frame's first slice and restarted it, 5 cycles a frame. The workload
       measured 263.16 cycles a macroblock against the goal of 263.
     - minor
     - The slice buffer shows the written bank's first-slice flag with its
       full flag, and the configuration is taken in the decision cycle
       (section 7.1).
     - ``test=workload`` prints ``mb_cycles`` 263.00.
   * - N3
     - The slice-buffer macros' read data (6.81 ns clock-to-output at the slow
       corner) passed bank and macro selection before the quantizer's
       registers, and the placed design missed ``core_clk`` by 0.53 ns.
     - serious
     - A register with no logic in front of it beside each macro's read
       pins, and speculative reads of the next pass's first two words, so
       the pass stays at 263 cycles (sections 5 and 7.1).
     - Placement run after the fix; all twelve bench runs.

4 Review of the one-lane rate control
=====================================

The rate control with one trial lane (sections 7 and 14) was reviewed before
the RTL change, by working concrete cases through the changed rules. The
table below lists the cases that failed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - L1
     - A slice at a budget of 128 words closes on a macroblock of 2,977 bits
       whose last 58 pair codes are 47 bits long. Then 22 words wait, and the
       padded word and the header make 24. The next macroblock's first pass
       (2,889 bits, 60 pair codes of 44 bits) fits by length, peaks at 47
       words and is rejected. Its re-encode one stride coarser is 2,142 bits
       with 47 pair codes of 40 bits. By section 7.2 the 24 committed words
       drain during the rejected pass, so the re-encode peaks at 13 words and
       is committed. By section 7.3 it starts from the same point as the
       first pass, peaks at 36 words and falls back. A model and an RTL
       written from the two sections differ in this slice and in the next
       step.
     - serious
     - Section 7.3 says that a rejected pass leaves the committed code
       length, accumulator bits and DC predictors as they were before the
       macroblock, while the committed staging words keep draining through
       it. A re-encode or a fallback pass therefore starts with ``a``
       committed, ``s`` zero and ``c`` as the rejected pass left it, and
       section 7.2 states that ``c`` is not restored. The two-lane sentence
       says that lane 0 of a re-encode starts with no more committed words
       than the lane that fitted, and the peak never rises when the starting
       backlog falls, so case 5 still arises only with one lane.
     - ``test=reencode_fit`` with this case, every slice compared with the
       model.
   * - L2
     - Budget 72 words, ``q_min`` and ``q_start`` 0, stride 1. Macroblock 0
       has a DC of 2,000 in every block and no other coefficient, and is
       committed at q = 0 in 336 bits. Macroblock 1 has a DC of 2,000 and
       every AC coefficient at 1, and its room is 1,764 bits. Its first pass
       is 1,774 bits. At q = 1 the AC levels stay at 1 and three DC
       differences grow from 0 to -1,000, so the re-encode is 1,834 bits. It
       misses by 70 bits and writes two words further than the first pass,
       against the statement in section 7.3 that a second rejected pass
       writes no further. The budget bound still holds, so no slice is
       damaged, but 263 cycles of credit are spent for nothing.
     - minor
     - Section 7.3 replaces the clause with a statement that no pass,
       rejected or committed, writes at or past the slice's first address
       plus its budget. It adds that a coarser step can lengthen a
       macroblock, because its DC differences to predictors from a finer
       step grow, so a one-lane re-encode can miss by more than its first
       pass.
     - ``test=reencode_miss`` with this case, and the packer's assertions
       on write addresses.
   * - L3
     - Section 14.2 gives 2,373,632 cycles as the longest priced 1080p
       frame, from a pattern that fits lane 1, which the one-lane block does
       not have, and the worst-frame script still prices two lanes. With one
       lane, texture in every macroblock at 256 words makes 400 re-encodes
       that all miss, and 8,160 x 278 + 400 x 263 = 2,373,680 cycles, which
       is the bound itself.
     - minor
     - Section 14.2 names this pattern and its figure (2,373,680 cycles,
       2,320 under the frame) as the longest priced frame, and cites the
       worst-frame script run with one lane.
     - ``test=credit_out`` (re-encodes that miss until the credit is spent,
       then fallback only), and the worst-frame script with one lane.
   * - L4
     - In case L1 the rejected first pass is priced at 47 words, and a
       one-lane re-encode of a dense macroblock can also be priced above 32
       words, while the staging buffer holds 32. Sections 7.2 and 8.2 do not
       say what becomes of a word that finds the buffer full.
     - minor
     - Section 8.2 states that a word that arrives while the staging buffer
       holds 32 words is dropped. The buffer fills only in a pass whose
       priced peak is above 30, and such a pass is rejected, so only its own
       words are lost. Committed words are ahead of them and drain as usual.
     - ``test=reencode_miss`` with a re-encode priced above 32 words and
       the fallback pass after it, compared with the model.
   * - L5
     - Section 2 has the re-encode made at the next coarser step, which
       reads as 9 at q = 8, while section 7.3 gives min(q + stride,
       ``q_max``), which is 10 at the reset stride of 2.
     - minor
     - Section 2 says one stride coarser, min(q + stride, ``q_max``).
     - ``test=reencode_fit`` at strides 1, 2 and 3, including stride 3 at
       ``q_max`` - 1 (re-encode at ``q_max``).
   * - L6
     - Section 2 cites section 14.9 for the lane count nearest the planned
       size, and that section does not exist. Section 1 still gives the cell
       count with two lanes.
     - minor
     - Section 2 cites section 1, and section 1 gives the cell count of the
       one-lane build.
     - Sign-off size check on the one-lane synthesis.

Ordinary operation was worked at a budget of 64 words, where macroblocks of
520, 480 and 600 bits at q = 8 leave 416 bits for a fourth whose first pass of
450 bits misses, and found sound, since a 380-bit re-encode at q = 10 is
committed (1,980 bits, 1,315 cycles for the slice, next step 10) and a 420-bit
one falls back (1,686 bits, 1,330 cycles, next step 10).

The cycle budget was recomputed and found sound, with 263 x 8,160 + 15 x 8,160
+ 105,200 = 2,373,680 cycles holding for re-encodes that miss (541 cycles for
such a macroblock, and 263 R <= K + 15 (N - F) with R = 400 and F = 8,160),
the reciprocal of min(q + stride, ``q_max``) known from the start of the first
pass and selected in loop cycle 7 for its first use in cycle 9, and the step
after a re-encode from q = 8 at stride 2 being 9 to 11 after a commit and 10
after a fallback.

5 Review of the hand-off
========================

The hand-off of release 1.2 left four gaps for the camera-head integrator
and the test engineer, each already listed in its integration notes or its
mutant record. The table below lists them with the test or run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - In scan capture (``scan_mode`` high, ``scan_en`` low) the clock
       multiplexers put all three domains on ``scan_clk``, so the Gray
       pointers, the reset and flush flags into the synchronizers' first
       stages and both sides of the two-port FIFOs become single-clock
       paths. No mode timed them, and a hold miss there fails patterns on
       the tester.
     - serious
     - Mode ``capture`` with its own constraints, timed at every corner,
       with hold repair before routing and in the routed ECO. The capture
       protocol is given in the scan document, section 5, and the
       integration notes, section 7.
     - Sign-off timing of mode ``capture``; ``test=capture`` runs a frame
       on ``scan_clk`` alone.
   * - H2
     - Each timing model gave one clock-to-output per output, the latest of
       its corner, so the parent's output hold was optimistic by the spread
       between the earliest and latest path. The model writer's tables also
       read the clock-to-output about 30 ps late at the fast corner.
     - minor
     - An early and a late model for each mode and corner, read as the min
       and max library, with measured clock-to-output tables (integration
       notes, section 9).
     - ``make views-check`` compares the parent's fast-corner hold through
       the models with the flat hold at every port within 10 ps. It fails
       on the release 1.2 models. It does not fail on a copy whose early
       arcs are the late ones, because the spread is at most 2 ps.
   * - H3
     - The LEF gave no antenna figures, so the parent's antenna check did
       not see the gate area behind an input or the diffusion behind an
       output.
     - minor
     - ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``, ``ANTENNAPARTIALMETALAREA``
       and ``ANTENNAPARTIALCUTAREA`` on every signal pin, measured on the
       routed database.
     - ``make views-check`` reads every figure back; it fails on a copy of
       the LEF with one ``ANTENNAGATEAREA`` removed.
   * - H4
     - Five mutants survived the release draw, each with a reason from
       reading the RTL and none proven: ``scan_clk`` stuck at a clock
       multiplexer (6), ``col_slice_last`` not reset (0), ``tail[2]`` cut
       from the decide compare (20), the single-port read enable high
       during a write (13), and ``copy_pending`` as the load condition of
       ``col_slice_first`` (91).
     - minor
     - No design change. The single-port wrapper states what its read data
       does during a write and asserts it (specification, section 5).
     - ``test=capture`` kills 6. ``make formal`` proves 0, 20 and 91
       unchanged at their unit's outputs, and 13 at every cycle that the
       quantizer uses (mutant record, section 5).

6 Review of the spare cells and the metal-only change
=====================================================

The spare cells and the first functional change in metal only were reviewed
in the same way before any of them was built, by working cases through the
plan. The table below lists the cases, numbered S1 to S5 as in that review
and apart from the rows S1 to S5 of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Each spare flop took the clock of the nearest port registers. A
       cluster beside the DCT, about 600 um from the west edge, is nearest
       the input stream registers, so its flop, and every spare flop west of
       the middle, would have run on ``mem_clk`` beside logic on
       ``core_clk``, and the ``mem_clk`` and ``tx_clk`` trees would have
       spread over half the die.
     - serious
     - Each spare flop takes the ungated clock of the domain that most of
       its 8 nearest functional flops use (specification, section 12.5).
     - ``spares/clock`` of the floorplan check in CI. On the placement of
       release 1.4 (run rel8), 88 spare flops are on ``core_clk``, 1 on
       ``mem_clk`` and 2 on ``tx_clk``. It fails on a copy with one flop
       moved to ``tx_clk`` (checks document, section 10.1).
   * - S2
     - The change's frozen start is the base that make rebuilds. A rebuild
       with another thread count or tool build can move cells, and the
       change would then be signed off against that rebuild while its new
       metal masks do not fit the released base.
     - serious
     - The change is built only on a base whose placement and fill match a
       digest recorded from the released base.
     - ``make check-base-digest``, which ran in the change's sign-off of
       release 1.4 (runs rel8 and rel9) and runs at commit ``9b278bb``,
       outside the build. It fails on release 1.3's routed database with
       one flop moved one site (checks document, section 11.1).
   * - S3
     - The plan put every cell within 110 um of a cluster at a pitch of
       150 um, but a cell at the centre of a grid square is 150 um
       (Manhattan) from all four clusters around it, and a gate inserted
       into a net doubles that wire.
     - minor
     - The reach is derived from the doubled wire driven by the weakest
       spare at the slow corner and held to 200 um (specification, section
       12.5).
     - ``spares/reach`` and ``spares/spread`` of the floorplan check in CI:
       185.7 um to a cluster and 199.1 um to the nearest spare of each type
       on the placed and the routed database of release 1.4 (run rel8).
       Both fail with the south-west cluster removed. In the first build
       with spares ``spares/spread`` failed at 201.1 um on the routed
       database, because the later legalizations moved spares up to 44.0
       um, and the spares are now fixed once legal.
   * - S4
     - The plan counted 14 cells a cluster where its table lists 13 (12
       gates and a scan flop), and gave the spare area without saying
       whether the 53% starting utilization counts it.
     - minor
     - 12 gates, a scan flop and five ties a cluster, 91 clusters. The
       starting utilization is taken before the spares exist, and the
       placed utilization with spares is given beside it (specification,
       section 12.5).
     - ``spares/clusters`` and ``spares/cells`` of the floorplan check in
       CI, which also prints the spare area and the placed utilization
       (19,483 um2 or 1.99%, and 55.1% with spares against 53.0%, in
       release 1.4, run rel8).
   * - S5
     - The seven type bits also feed the configuration registers. Removing
       and rerouting those nets to tap them would redraw their upper layers
       and retime every base path on them.
     - minor
     - A net that only gains a load keeps its wires where the tools allow,
       and the new branches use the lowest layers that route.
     - ``frozen`` of the change's sign-off of release 1.4, whose layer list
       names the six unchanged layers (Via4 to TopMetal2), passed in run
       rel8. It runs at commit ``9b278bb``, outside the build. The
       change's run record names the masks that change (Metal1 to Metal4,
       Via1 to Via3): every support net kept all of its shapes and gained a
       branch, and Metal4 was needed because a Metal3-only route left one
       spacing fault on a base net that had to give way.
   * - C1
     - The change itself: type 0x03 outside a packet must be dropped
       without a pulse on ``stat_overflow``, in metal and via layers only,
       on the released base.
     - (change)
     - A nine-cell patch on spares of clusters 73 and 74, derived from the
       changed synthesis and proven by SAT, routed with every other wire
       held (change record, ``runs/fill-word-change.rst``).
     - The change's sign-off of release 1.4 in run rel8, which runs at
       commit ``9b278bb`` outside the build: ``equiv`` against the changed
       synthesis, ``frozen`` with no cell added, removed, moved or
       resized, the twelve bench runs of the changed copy (``test=fill``
       and ``test=fill_reset`` among them) on the RTL and both netlists,
       the fault ``fill_word_pulses`` and the fault ``base_moved_cell``,
       and every own check on the changed database. The block's own
       sign-off covers the fill word with ``test=fill``,
       ``test=fill_reset`` and the fault ``fill_word_pulses``.

7 Review of the 148.5 MHz grade
===============================

The grade of section 16 of the specification was reviewed before its RTL was
written, by timing the frame at 60 Hz and working the slice-buffer reads and
the outline through the plan. The table below lists the findings, numbered G1
to G5 as in that review, and the row T1 for the two-cycle reads that the
grade's RTL added.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade kept the reset credit of 105,200. After ``core_rst_n``
       alone in a 1080p60 stream, 1,836 slices fitted at their first pass
       and earned credit, and the last 204 slices then re-encoded every
       macroblock in full, missed, and took a fallback pass. The frame took
       about 2,536,500 of its 2,475,000 cycles and held the input off for
       about 206,000 cycles against 147,360.
     - serious
     - At 60 Hz the configured credit is at most 28,000, set by a
       configuration packet before the first start of frame after power-up
       and after every ``core_rst_n``. The reset configuration is stated as
       not safe at 60 Hz. The reset value and legal range of the credit are
       those of release 1.4 (specification, section 16.4; integration
       notes, section 11.4).
     - ``model/worst_frame.py --grade 148`` (worst-frame record): the
       pattern of the last 204 slices fails at the reset credit (2,537,533
       cycles, input held off 206,425 cycles) and fits at 28,000. The model
       self-test runs ``--check-credit`` at both credits and expects the
       reset credit to fail.
   * - G2
     - At a credit of 28,000 a frame can re-encode far fewer macroblocks
       than at 50 Hz, so the one-in-ten frame of section 14.2 would send
       macroblocks as fallback passes in a frame that had time for them.
       The input sets the pace at this clock ratio, and a quantizer that is
       ahead cannot bank its waits.
     - serious
     - No RTL change. The specification and the README give the grade's
       re-encode room at the limit beside that of 1080p50.
     - The worst-frame record: at most 571 re-encodes a frame at the limit
       (7.0% of 8,160 macroblocks), against 865 (10.6%) at the reset
       credit.
   * - G3
     - The worst-frame script counted pass cycles only, and its longest
       pattern spent the credit at the start of the frame. That pattern fits
       at the grade's ratio even at the largest legal credit, while the
       pattern of G1 does not fit at the reset credit.
     - serious
     - The script times the input FIFO, the bank fill of 1,024 beats in
       1,141 cycles and the restart at each slice start, and adds patterns
       that earn credit and spend it late, up to four failed re-encodes and
       fallback passes a slice. The limit is the largest credit whose worst
       pattern leaves 5% of the frame's slack (7,368 cycles) to spare,
       28,568, rounded down to 28,000 (specification, section 16.4).
     - The worst-frame record with every pattern at both credits, and the
       self-test's check that exits 1 at the reset credit.
   * - G4
     - The kept and read-ahead words alone add 448 scan flops, about 1% of
       the outline of release 1.4, so the grade in that outline would start
       above 53% and fail the floorplan check.
     - serious
     - The grade's outline is sized at 53% from its own synthesized cells
       and the six macros, with the pin edges and order and the macro
       arrangement of release 1.4 found by the same queries.
     - ``make grade-check-floorplan`` in CI and in the grade's own checks.
       In run g148-1 the outline is 2,098.08 x 1,398.60 um (release 1.4:
       2,075.52 x 1,383.48 um), 53.0% at the floorplan and 56.0% placed
       with the spares, and every item of the check passes.
   * - G5
     - At 6.734 ns a bank fills in about 1,141 cycles, and the bench expects
       1,052 within 3 cycles a slice and exact frame times, so no run that
       times passes can pass at the grade's ratio. A full-load activity taken
       at the period of release 1.4 would show a core that never waits.
     - minor
     - Runs that time passes carry ``+period_ns=8.417``, the others run at
       6.734 ns, and the reset scenarios that are not run at the grade's
       ratio are listed. The power report takes the full-load and idle
       activity from runs at 6.734 ns, and the full-load run's pass-timing
       failure is reported with only its activity used (specification,
       section 16.5).
     - ``bench`` of the grade's sign-off (nine runs at 8.417 ns, ``reencode``
       and ``random`` at 6.734 ns, ``capture`` at 40 ns), and the grade's
       power report (checks document, section 12).
   * - T1
     - A slice-buffer read captured in the next cycle has about -0.39 ns of
       slack at 6.734 ns before any wire, and the trial of the released RTL
       at that period failed on 112 capture endpoints (-0.813 ns after the
       tree, run trial148).
     - (design)
     - Reads in two-cycle slots with the layout of section 16.2 and a
       multicycle path of 2 for setup and 1 for hold on the paths from the
       four macros' clock pins to their capture registers only.
     - ``formal/venc_148_slots.sby`` in ``make formal`` and CI: no macro is
       read in two consecutive cycles, and a capture register loads only in
       the second cycle after its macro's read, proven by k-induction. The
       proof fails on a rate controller whose second read-ahead slot moves
       one cycle earlier. ``tests/venc_148/run.sh`` checks every word that
       enters the quantizer against the layout.
