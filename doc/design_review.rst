.. ----------------------------------------------------------------------------
.. design_review.rst    Review findings on the plan and their cover
.. ----------------------------------------------------------------------------

============================
Bufflehead-RSZ Design Review
============================

1 Findings
==========

The plan was reviewed before design work against the requirements, by working
concrete cases through it and recomputing its budgets. Findings DR-01 to DR-11
come from that review, DR-12 and DR-13 from a later reading of the plan, and
DR-14 to DR-27 from a review of the plan as refined. Each of these was fixed
in the Bufflehead-RSZ Specification, and no target was relaxed. DR-28 records
a place where the RTL departs from the refined plan and is left open. DR-29 to
DR-33 come from the survivors of the mutation check (Run record: mutant
survivors, section 2). DR-34 and DR-35 come from the closure runs after RTL
freeze, the half-load power and the hold cells. DR-36 to DR-43 come from a
review of the plan as changed by DR-34, made against the requirements and the
changed plan alone. DR-44 to DR-51 come from a review, made in the same way,
of the plan as changed for the power of release 1.1 (macro gates on the
descriptor SRAMs, gate opening cycles, larger sink clusters, the bus scope by
connectivity and the block power targets), and DR-52 from the power
baseline of the release layout, which the RTL change of release 1.1 answers.
DR-53 to DR-67 come from a review, made in the same way, of the plan as
changed for release 1.2: the idle states of ``pixel_input`` and the gaps
within a request sequence (the answer to DR-37 and DR-38), the spare cells of
the base layout and the metal-only change method. DR-68 to DR-75 come from a
review, made in the same way against the requirements and the job of the
second grade, of the plan of the 1.6 GHz speed grade: its path classes, the
margins, the bus hold window and the power cost (specification, section
17). DR-76 to DR-90 come from a review, made in the same way against the
requirements and the derivative's targets, of the plan of the compact
derivative: the area budget and outline, the floorplan and the centre's
congestion, the tree and the bus hold window, the hold ECO's guard, the scan
order and the power cost (specification, section 18). DR-91 to DR-96 come
from a review, made in the same way against the requirements and the job of
the wide derivative, of its plan: the descriptor and word format, packing and
read cadence, crossbar, floorplan and the centre's tracks, IR drop under the
larger macros and the power cost (specification, section 19). DR-97 to DR-111
come from a review, made in the same way against the requirements and the job
of release 1.6, of the plan of the 1.475 GHz grade's full-layer revision: the
fold of the release 1.2 change and the digests, the clock tree design, the
hold need by cause, the flow changes and the power cost (specification,
section 20). DR-112 to DR-121 come from a review, made in the same way
against the requirements and the job of release 1.7, of the plan of the
1.6 GHz grade's revision: the timing sessions' reference register and its
effect on the released layouts, the tree and the bus stage clocks, the bus
entry's hold need by cause, the floorplan and the power cost (specification,
section 21). DR-122 to DR-136 come from a reading of the hand-off set of
release 1.8 as a chip team's integration engineer would read it: the front
page, the integration notes, the manifests and the 1.6 GHz grade's
constraint and Liberty views, with timing sessions on those views
(specification, section 22). DR-137 comes from the bench run that enters
shift mode with requests in flight. The findings are listed below with their
failing case, severity, fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 28 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - After power-up from a random state, a unit whose gate enable starts at
       0 gets no clock edge during reset, and its synchronous reset never
       acts. The output FIFO can keep a credit count of 0 with pointers 3 and
       0, send three undefined beats, and hang once the banks fill.
     - All clock-gate enables are forced to 1 while the domain's synchronized
       reset is asserted.
     - Bench run ``test=resets``, which resets both domains at the minimum
       length from an unknown state, and the sign-off gate-level simulation,
       which runs every bench run on the synthesized and the routed netlist
       from three random start states and from all ones (run 8).
   * - DR-02
     - serious
     - A frame one row too long leaves the next request without its
       ``pix_tuser``. That frame is dropped as an error, and each later
       descriptor is paired with the frame before its own. An early
       ``pix_tlast`` in row 200 of 256 arrives after 6,336 output beats have
       left, and the request cannot end without output.
     - Beats with no frame open and no ``pix_tuser`` are dropped and counted.
       Missing rows read as zero, and a request that is not discarded emits
       its full output with one ``ten_tlast``. A frame without its first
       ``pix_tuser`` is dropped whole, and its descriptor pairs with the next
       frame.
     - Model test ``test_stream_error_then_good_requests`` (long frame, short
       frame, early ``pix_tlast``, missing ``pix_tuser``, stray beats). Bench
       run ``test=errors``.
   * - DR-03
     - serious
     - ``rst_n`` after descriptor beat 3, with the source holding beat 4,
       built each later descriptor from beats 4 to 8 of one and 1 to 3 of the
       next. A reset with ``ten_tready`` low dropped ``ten_tvalid`` in the
       middle of a handshake and left a tensor without ``ten_tlast``. The
       outputs were not 0 in the edges before the synchronized reset.
     - ``desc_last`` marks beat 7, and a cut or misframed descriptor is
       counted and queued to be discarded. The stream and descriptor partners
       share ``rst_n``. The output rule counts from the third ``clk`` edge
       after ``rst_n`` falls.
     - Bench run ``test=resets`` (core reset after beat 3 with beat 4 held,
       core reset with a beat waiting for ``ten_tready``). Stream protocol
       checks on ``pix_*`` and ``ten_*`` in all bench runs.
   * - DR-04
     - serious
     - ``rst_n`` in the middle of a 16-beat write-back burst dropped beats 4
       to 15, although the bus owner was not reset. A single-beat burst with
       both stages gated by ``wbk_in_valid`` left stale data in stage 2 when
       ``wbk_out_valid`` rose.
     - The bus registers have no reset. The valid bits are not gated and are
       flushed by the neighbour holding ``wbk_in_valid`` at 0. Stage 1 data is
       gated by ``wbk_in_valid`` and stage 2 data by the registered stage 1
       valid.
     - Pass-through scoreboard in all bench runs, with single-beat bursts.
       Bench run ``test=resets`` (core reset during a burst).
   * - DR-05
     - serious
     - An upscale from an ROI at column or row 0 starts at a negative
       position (step 0.5 gives -0.25). With unsigned positions, floor,
       truncation and wrap-around gave 107.00, 79.75 and 0 for the same
       pixel, and an odd step needed a 17th fraction bit for its half step.
     - Positions are two's complement with 17 fraction bits from
       p(0) = (step - 1)/2. The tap index is the floor, the phase is the top
       six fraction bits, and clamping follows the floor.
     - Model tests ``test_positions_from_negative_start``,
       ``test_positions_640_to_224``, ``test_upscale_from_origin``,
       ``test_roi_touching_frame_edges`` and
       ``test_640_to_224_matches_reference``. Bench run ``test=edges``.
   * - DR-06
     - serious
     - The kit's SRAM models OR a write into the old word. Row 8 written over
       row 0 read 0x2FF for 0x0FF, and a first write read X wherever it wrote
       0. Descriptor 65 would be corrupted the same way.
     - The project has overwrite models of both macros under their module
       names, used in all RTL and netlist simulations. The kit's models are
       not compiled.
     - Bench runs ``test=workload`` (256 source rows) and ``test=apb``
       (72 descriptors).
   * - DR-07
     - serious
     - The throughput case did not fix the frame. A 256x256 ROI in a 640x480
       frame needs 38,400 input beats, far over 17,000, and a mixed run
       reports its slowest request.
     - The sustained run uses identical 256x256 frames taken whole, with the
       source valid and the sink ready on all cycles. The specification
       states the general bound.
     - Bench run ``test=workload``, which prints ``FIGURE request_cycles``
       against the limit of 17,000 (16,384 measured). Bench run
       ``test=large``, which times a 640x480 to 224x224 request alone against
       its bound of 53,760 cycles plus 300 (53,980 measured).
   * - DR-08
     - serious
     - At 250 x 125 um the units planned below the north band need about 104%
       local utilization before scan and repair growth, while the band above
       the array holds about 11%.
     - Regions are budgeted per unit from the first synthesis at no more than
       65% local utilization. The west and east units extend into the north
       band.
     - Run record: first placements at SS, in which the cell area per region
       was 54 to 60% with every unit in its planned region. The flow now
       routes the block with no router violation.
   * - DR-09
     - serious
     - Two descriptor macros facing each other put all 512 read pins in the
       same 12.3 um of one channel. Registering them there needs a 25 um
       channel, and the write pins need hold buffers in the next stretch.
     - Both descriptor macros are stacked against the east edge in R0, with
       their pins facing the logic. No two macros' read pins share a channel.
     - The placements of DR-08, and detailed routing of the present layout
       (``make route``), which ends with every net routed and no violation.
   * - DR-10
     - serious
     - Unit gates beside the clock root with enables from the sequencer leave
       about 209 ps for the enable path at SS. An east unit's enable travels
       about 315 um and misses by up to 85 ps.
     - Unit gates sit at the root of each unit's subtree. Their enables are
       computed two cycles early and registered again beside the gate.
     - The final stage of the flow reports setup at every clock-gate enable
       at SS with the built tree and extracted parasitics. All are met, the
       unit gates by 164 ps or more. No run record holds it yet.
   * - DR-11
     - minor
     - Sizing the outline before the scan swap misses 0.073 um2 per flop, and
       60% becomes about 63% at the first placement.
     - The outline is sized with the flops counted as scan flops.
     - The floorplan check in CI, which reports the starting utilization of
       the placed design.
   * - DR-12
     - serious
     - Under the plan's rule a malformed descriptor (``desc_last`` on beat 6,
       for example) was dropped without consuming its frame. Its frame went to
       the next descriptor, and each later descriptor was paired with the
       frame before its own.
     - A malformed descriptor is queued to be discarded and consumes one
       frame, like a descriptor that fails its checks.
     - Model test ``test_malformed_descriptor_consumes_frame``. Bench run
       ``test=errors``.
   * - DR-13
     - serious
     - A row whose ``pix_tlast`` comes one beat early or late shifts the beats
       of all later rows. The rest of the frame is read from the wrong
       columns, and the frame ends at the wrong beat.
     - ``pix_tlast`` ends a row. Missing pixels of a short row read as zero,
       and extra beats of a long row are dropped up to and including its
       ``pix_tlast``.
     - Model tests ``test_stream_error_then_good_requests`` (early and
       missing ``pix_tlast``) and ``test_frame_error_counted_once``. Bench run
       ``test=errors``.
   * - DR-14
     - serious
     - With 6-bit pointers the queue aliases when full. A discarded request
       retired at once (v = h) while the horizontal stage still drops a
       1920x1080 frame lets the host send 64 descriptors. Then wr = h + 64
       aliases to h, no load is possible, the level is 64 and ``desc_ready``
       stays 0. Pause with 64 descriptors accepted deadlocks the same way.
     - Pointers have 7 bits, a wrap bit above the address. A load needs
       h != wr or v != h, and the queue is full at wr - v = 64.
     - Bench run ``test=apb`` (64 descriptors queued while paused, then
       resumed).
   * - DR-15
     - serious
     - A descriptor could enter a full queue. At level 63, descriptor A
       commits in cycle t, and beat 0 of B is accepted at t+1 on the
       registered ``entry_available`` of cycle t. B's first half is written at
       t+4 to wr = v and overwrites the oldest waiting descriptor.
     - An entry is reserved at beat 0, and beat 0 is accepted only on the
       next-state count of committed and assembling entries.
     - Bench run ``test=apb`` (queue filled to 64).
   * - DR-16
     - serious
     - The horizontal window deadlocks when the output does not cover the
       ROI. With ``roi_width`` 256 (32 beats), ``out_width`` 16 and step 1.0,
       the last pair needs beats 1 to 3, beats 1 to 8 fill the eight entries,
       and the first beat of the next row waits behind beat 9.
     - The refined plan pushed only the needed beats of each row. The RTL
       instead marks the last beat of each row (``beat_row_end``). When the
       last pair of a row issues, the window frees all beats of that row and
       drops its later beats as they arrive. DR-28 gives the cost.
     - Bench run ``test=large`` (``roi_width`` 256, ``out_width`` 16, step
       1.0 across, timed at 4,110 cycles against a limit of 4,396).
   * - DR-17
     - serious
     - Credits were lost when two returns fell in one cycle, as with
       ``out_width`` 3 at two lanes, where a held pixel and a sent beat
       return together.
     - The output unit keeps a count of pending returns and returns at most
       one credit per cycle.
     - Bench run ``test=edges`` (odd output widths such as 5, 11 and 33).
   * - DR-18
     - serious
     - The sequencer's unit gate closed while credits were out. After the
       last request retired with an empty queue and beats held by
       ``ten_tready`` = 0, returns arrived on a stopped clock and were lost.
       Two requests later no credit was left.
     - The credit counter and the pulse receivers run on the ungated clock,
       or their gate stays open while credits are out (credits other than 16
       count as busy).
     - Bench runs ``test=random`` (sink busy at random) and ``test=resets``
       (a beat waiting for ``ten_tready``).
   * - DR-19
     - serious
     - Some inputs had no wake source. A descriptor beat at a closed gate was
       lost, event pulses into a gated APB core side were lost, and
       ``params_valid`` in the load cycle met a closed colour-matrix gate. A
       ``wake_out`` register on the gated clock added two cycles per unit.
     - Enable and ``wake_out`` registers are on the ungated clock. The
       descriptor port inputs and the APB core side are ungated, and the
       parameter registers are gated by an enable that covers each transfer.
     - Bench runs ``test=idle`` (a request after 4,000 idle cycles) and
       ``test=apb`` (counters and interrupts).
   * - DR-20
     - serious
     - The last pixel of a request took the next request's offset. The active
       parameters were freed when ``request_end`` passed stage 1, but the
       offset was read in stage 2. With offset 0 for request k and 100.0 for
       k+1, the last pixel of k was off by 100.
     - The offset and format travel with each pixel to the sum stage.
     - Bench runs ``test=random`` and ``test=edges`` (back-to-back requests
       with different matrices and offsets).
   * - DR-21
     - serious
     - Unsigned samples were multiplied as signed. v = 1023 at phase 0 read
       as -1 and gave 0 instead of 1023, and each v of 512 or more was wrong.
     - Samples enter the multipliers zero-extended, as 9-bit signed operands
       horizontally and 11-bit signed operands vertically and in the matrix.
     - All bench runs with random pixels, and ``test=edges`` (saturation
       cases).
   * - DR-22
     - serious
     - A discarded frame depended on stale, unknown or zero fields. A
       malformed descriptor that ends before beat 4 leaves its first half
       stale, or X after reset. ``frame_width`` 0 gives no beats per row.
       Dropping up to ``pix_tlast`` can swallow the next frame's
       ``pix_tuser`` beat and shift all later pairings.
     - A discarded request ignores its fields and consumes its frame from its
       ``pix_tuser`` beat up to the next one. ``pix_tuser`` takes precedence
       over all other stream rules.
     - Model tests ``test_discarded_frame_runs_to_next_tuser``,
       ``test_rejected_descriptor_consumes_frame`` and
       ``test_malformed_descriptor_consumes_frame``. Bench run
       ``test=errors`` (zero sizes, ``desc_last`` before beat 4).
   * - DR-23
     - minor
     - The plan dropped a malformed descriptor without queueing it, while its
       refinement queued it to be discarded. A nine-beat descriptor consumed
       no frame under one rule and two under the other.
     - The specification keeps the rule that a malformed descriptor is queued
       to be discarded (section 5.2).
     - Model test ``test_malformed_descriptor_consumes_frame`` (nine beats).
       Bench run ``test=errors``.
   * - DR-24
     - minor
     - Widths were not stated. ``out_height`` 8191 at step 8 needs a 35-bit
       vertical position, and n = 65,523 wraps in 16 bits. The horizontal
       position needs 30 bits. ``roi_x`` 8000 with ``roi_width`` 500 wraps in
       13 bits and passes the check.
     - The widths are stated in the specification (section 4.6), with the
       ROI sums in 14 bits.
     - Bench run ``test=edges`` (ROI at column 8175 of an 8191-wide frame).
       Bench run ``test=large`` (``out_height`` 8191 at step 8, and
       ``out_width`` 512 at step 8). Bench run ``test=errors`` (ROI sums of
       8,500 in both axes, which wrap in 13 bits).
   * - DR-25
     - minor
     - At LANES = 1 the line-buffer writes lost pixels, because a word holds
       two pixels and the macro has no write mask.
     - At LANES = 1 the horizontal filter holds the even pixel and writes the
       word with the odd one, or with zero at the end of a row.
     - A LANES = 1 run of the top-level testbench is planned.
   * - DR-26
     - minor
     - v_oldest stayed at t0 of the row just read while the reader waited for
       the next row. For steps of 5 or more, t3(j+1) - t0(j) is at least 8,
       and the row could never be written.
     - v_oldest moves to t0 of row j+1 when the last read of row j issues.
     - Bench runs ``test=edges`` (step 8, such as 256x64 to 32x8) and
       ``test=random``.
   * - DR-27
     - minor
     - An IRQ_STATUS bit set by an event and cleared by a W1C write in the
       same cycle had no stated outcome.
     - The set wins.
     - Bench run ``test=apb``, which moves a completion across a W1C write
       of its IRQ_STATUS bit in 48 steps of one ``clk`` cycle.
   * - DR-28
     - minor
     - ``pixel_input`` and the sequencer push and number every ROI beat of
       each needed row, not only the beats that the first and last output
       pixels need (the refined plan's needed-beat range). A step of 1/8 into
       the left 64 columns of a 2048-pixel ROI took 8,102 cycles for 16 rows,
       where its pair commands need 4,096.
     - None yet. The output stays bit exact, the window cannot deadlock
       (DR-16), and requests that read their whole ROI, the sustained case
       among them, are not affected. The weakness is stated in the
       specification (section 9.3).
     - Bench runs ``test=large`` and ``test=limits``, which print the cycles
       of that request without a limit (``make bench-limits``).
   * - DR-29
     - minor
     - The APB side of the crossings could leave reset one ``pclk`` edge
       early after ``rst_n`` rises, and no run saw it. A descriptor rejected
       in the first ``clk`` cycles after the release then set ``irq`` and
       DESCRIPTORS_REJECTED at the third ``pclk`` edge. The interface gave no
       earliest edge for a core event on the APB side.
     - The interface states that ``irq``, STATUS, IRQ_STATUS and the counters
       show no core event before the fourth ``pclk`` edge after ``rst_n``
       rises (Bufflehead-RSZ Interface Specification, section 5).
     - Bench runs ``test=resets`` and ``test=resets,seed=2,pclk_ns=9.95``,
       which release ``rst_n`` at five phases of ``pclk`` with a one-beat
       rejected descriptor waiting.
   * - DR-30
     - minor
     - ``ten_tdata``, ``ten_tkeep`` and ``ten_tlast`` were undefined in every
       cycle without a beat, so a write into an output FIFO entry that
       reached the output register while ``ten_tvalid`` was 0 could not be
       judged. A write and a read of one entry in the same cycle were left
       unstated.
     - While ``ten_tvalid`` is 0 the outputs hold the last beat, or the
       values a core reset left (Bufflehead-RSZ Interface Specification,
       section 1). A same-cycle write
       and read of one entry cannot happen outside reset, because it needs 17
       beats against 16 credits.
     - Output hold check in the sink of every bench run. An entry clocked on
       the falling edge still differs only in a reset cycle and stays a
       survivor.
   * - DR-31
     - minor
     - The colour matrix partial-sum gate held open loads the partial sums in
       every cycle.
     - None. The sum stage reads them only with ``partial_valid``, when they
       equal the gated ones, or in reset, when nothing reaches a FIFO entry.
       No output can differ.
     - Run record: mutant survivors, section 2.3.
   * - DR-32
     - minor
     - The horizontal ``wake_out`` inverted keeps the line buffer clocked
       while idle and drops its look-ahead wake from the writer.
     - None. ``v_wake`` is 1 from the horizontal load of a request to its last
       read command, which covers every write. The effect is power alone.
     - Run record: mutant survivors, section 2.4.
   * - DR-33
     - minor
     - Bit 0 of the pixel FIFO count forced to 0 in the room flag changes the
       flag only at a count of 5.
     - None. Every push needs room, so the count stays at 4 or below, which
       the ``fifo_overflow`` assertion checks in every run.
     - Run record: mutant survivors, section 2.5.
   * - DR-34
     - major
     - In the half-load run (one 256x256 to 128x128 frame every 32,768
       cycles, descriptors queued ahead) the cells drew 66.1 % of full-load
       power against the 60 % limit. A queued request was loaded and walked
       as soon as the one before it was walked, so 25 unit and stage gates
       stayed open through each gap while the request waited for its frame.
     - A request is loaded only once its frame's first beat is offered, the
       vertical wake follows reads, and the descriptor queue sleeps with
       entries waiting. The Bufflehead-RSZ Specification, section 8.1, gives
       when each gate opens and closes.
     - ``make gate-timing`` on the RTL and both netlists, and the power
       measurement of runs 10 and 16 (Run record: half-load power).
   * - DR-35
     - minor
     - The routed layout held 8,001 hold buffers, a tenth of its cells, 3,501
       of them at the input ports and 2,100 at the SRAM inputs. An input
       port needed about 52 ps of delay at FF, 20 ps of it derate over the
       199 ps clock insertion.
     - SLVT clock buffers cut the insertion by a fifth, hold repair uses the
       kit's delay cells, and a hold ECO on the routed database fixes the
       last misses.
     - Runs 9, 12, 15 and 16 (Run record: hold cells, clock tree and the hold
       ECO).
   * - DR-36
     - major
     - A reset of the APB domain alone while the core sleeps would leave the
       core-side event counters at their old count, the queue level word
       cleared with entries waiting, and a pause written in a gap unseen, if
       those registers sat behind closed gates. The plan did not say which
       clock they use.
     - None in the RTL. The level word and the pause synchronizer run on the
       ungated clock and ``core_cross_reset`` holds the counter gates open.
       The specification, section 8, now states it.
     - Bench runs ``test=resets`` and ``test=resets,seed=2,pclk_ns=9.95``:
       an APB reset in mid-traffic, after which the counters restart from 0,
       and an APB reset alone while the core sleeps with three descriptors
       queued, after which STATUS reads a level of 3 and the requests
       complete.
   * - DR-37
     - minor
     - After a discarded request, ``frame_offered`` stays set until the
       discarded request's own frame opens, so the next request loads early
       and keeps the horizontal side awake until its frame arrives.
     - Fixed in release 1.2 by a change of ``pixel_input`` made as a metal-only
       ECO (Bufflehead-RSZ Specification, sections 6.2, 8 and 16). The flag
       stays clear while a frame command is on its way or held, and the unit
       sleeps inside a discarded frame once the source pauses. The review
       also found the second cause, the discarded frame held open until the
       next ``pix_tuser`` beat.
     - Bench run ``test=discard_gap`` with ``make gate-timing`` at the release
       level, which holds every gate to the closing cycles of a
       discarded-frame gap after three kinds of discarded request. The
       release 1.1 RTL fails it (sequencer, ``pixel_input``, filter and line
       buffer gates open to cycle 300), the release 1.2 RTL passes. The
       fault ``dr37_restored`` of the ECO's sign-off configuration puts the
       release 1.1 logic back and must fail the check.
   * - DR-38
     - minor
     - ``h_wake`` stays asserted while a frame is offered before its
       descriptor, or while CONTROL.pause is 1 with a request queued, so the
       horizontal side stays awake with nothing to load.
     - As written the case opens no gate, because ``h_wake`` needs a queued
       entry and pause at 0. The weakness is a ``pix_tuser`` beat held in the
       skid buffer with no frame command, which kept ``pixel_input``, the
       filter and the line buffer awake. Release 1.2 makes that state idle
       (Bufflehead-RSZ Specification, section 8).
     - Bench run ``test=held_beat`` with ``make gate-timing`` at the release
       level. The two cases as written pass on both releases and stay as
       cover. The held beats after a discarded frame and after a frame cut
       short fail on the release 1.1 RTL and pass on release 1.2. The fault
       ``dr38_restored`` must fail the check.
   * - DR-39
     - minor
     - The retirement of a discarded request, which has no read, has a
       margin of one cycle in the queue's wake.
     - None. The assertion ``retire_clocked`` requires the queue's gate to
       pass every retirement.
     - The assertion in every bench run on the RTL, with rejected and
       discarded requests in ``test=errors`` and ``test=resets``.
   * - DR-40
     - minor
     - The opening cycles after a gap in section 8.1 count from the offered
       beat, while the flag that starts them is registered. Counted from
       the plan's text, ``pix_tready`` rises in cycle 12 rather than 11.
     - None. The figure is measured: ``pix_tready`` rises 11 to 21 cycles
       after an offer in the half-load and idle runs.
     - ``make gate-timing`` (READY line of its report). Since release 1.1 the
       same check also holds every gate to its opening cycle (DR-44).
   * - DR-41
     - minor
     - Read literally, the read issue rule allows a read only every second
       cycle, which would take the 2x upscale to 32,768 cycles.
     - The specification, section 8, now says that reads issue back to back
       while ``v_wake`` stays asserted.
     - Bench run ``test=limits`` (22,810 cycles for the 2x upscale).
   * - DR-42
     - minor
     - The request times of sections 9.2 and 9.3 predated the change to the
       request start.
     - Measured again at commit ab0b745. Each timed request takes two cycles
       more, within its limit.
     - Bench runs ``test=large`` and ``test=limits``.
   * - DR-43
     - minor
     - The interface did not give the outcome of horizontal and vertical
       loads meeting on the queue's read port in one cycle.
     - The Bufflehead-RSZ Interface Specification lists it: both are served
       and the order is free.
     - Bench run ``test=load_meet`` offers the next frame at 24 offsets so that
       the two loads meet on the read port (``FIGURE load_meets``, at least 1
       or the gate check fails), with the outputs checked against the model.
       ``test=errors`` and ``test=apb`` also reach it.
   * - DR-44
     - major
     - The opening cycles first given for the read side (crossbar to tensor
       output, 7 to 11) were two cycles later than the wake chain allows.
       Each unit there opens one cycle after the one before, so a design that
       follows the chain from the line buffer's cycle 4 opens the crossbar in
       cycle 5 and would fail the check.
     - The table gives 5 to 9 on the read side. They are lower bounds, and
       the RTL opens two cycles later.
     - ``make gate-timing`` on the RTL and both netlists, half-load and idle
       runs. The check was seen to fail with one opening cycle set a cycle
       too late.
   * - DR-45
     - minor
     - The horizontal side's opening cycles (sequencer 1, ``pixel_input`` 2,
       horizontal filter 3) are one cycle earlier than the wake chain as
       written reaches, so a gate one cycle early would pass.
     - None. They are the cycles that the RTL reaches with a request queued
       (half-load run), and the specification says so.
     - ``make gate-timing``, half-load run.
   * - DR-46
     - major
     - The sustained target (44.75 mW) is met by 0.06 mW from the macro gates
       alone, and the clock tree's share was not quantified.
     - A trial layout of the changed RTL and tree was measured before the
       release run: idle 2.17 mW and sustained 43.55 mW of block power, with
       the tree at 810 buffers against 1,239 and its buffers drawing 6.48 mW
       against 7.75 mW at full load.
     - The power run of the release 1.1 sign-off (``make power-ratios``),
       which judges both targets.
   * - DR-47
     - minor
     - The idle limit was written as 3.40 mW, above one third of the
       baseline.
     - The baseline was measured with the new scope (10.256 mW), and the
       limit is written as 3.418 mW. The script computes it from the
       baseline.
     - ``make power-ratios``.
   * - DR-48
     - major
     - A one-beat descriptor in a gap is written two edges after it is
       accepted. If the queue's unit gate were woken through the generic
       chain it would open a cycle late, the macro would miss the write and
       a stale entry would run as a request.
     - None in the RTL. ``descriptor_port`` asserts ``wake_out`` one edge
       after it accepts a beat, so the queue's gate is open for every write.
       The specification states it, and an assertion in the queue checks it.
     - Bench run ``test=short_descriptor``: descriptors cut after 1, 2, 4 and
       7 beats, each alone in a gap over a queue whose every entry holds a
       stale valid request, then a one-beat descriptor followed by a full
       one and two one-beat descriptors back to back, with the assertion
       ``write_clocked`` in every run.
   * - DR-49
     - minor
     - A descriptor accepted just before the last output beat is written in
       the first gap cycle, which the macro gates' closing cycle of 0 does
       not allow. ``descriptor_port`` had the same exposure.
     - The specification counts a descriptor as in flight until its queue
       write, so no gap starts before it.
     - Bench run ``test=late_descriptor`` sweeps a descriptor's last beat to 1
       and 2 cycles before the last output beat (the run fails unless it
       reaches both), and the gate monitor counts a descriptor as in flight
       from its first offered beat to its queue write.
   * - DR-50
     - minor
     - The reset rule forces every gate enable to 1 in reset, which
       contradicts the macro gates without a reset term.
     - The specification names the descriptor queue's load and macro gates
       as the exceptions.
     - Four-state simulation (``make xcheck``), no control output unknown
       after reset.
   * - DR-51
     - minor
     - The gate check runs only in gaps, so a gate left open after a
       discarded request, which sends no last output beat, is not checked.
     - None. The gate monitor also starts a gap at the release of both
       resets, and the specification now says so. Gaps after a discarded
       request stay unchecked.
     - The gate monitor also checks the gaps after a discarded request. Bench
       runs ``test=discard_idle`` and ``test=discard_gap`` leave the source
       quiet for 300 cycles after each of three discarded requests. Release
       1.1 fails these checks (DR-37), release 1.2 passes them.
   * - DR-52
     - major
     - The release 1.0 layout clocked both descriptor SRAMs on every edge, and
       the kit's SRAM view charges each edge: 7.935 mW of clock-pin power in
       every window, 77 % of the idle block power (Run record: power
       baseline).
     - Each descriptor SRAM has a macro gate enabled by its chip enable
       (Bufflehead-RSZ Specification, section 6.1). The review of DR-44 to
       DR-51 covered this change.
     - The twelve bench runs, ``make gate-timing`` and the power run of the
       release 1.1 sign-off (Run record: release 1.1 power).
   * - DR-53
     - serious
     - A discarded frame is open with the ``pixel_input`` gate closed, and the
       source offers the ``pix_tuser`` beat that ends it in cycle m. With the
       two enable registers of section 8 (E, then the register beside the
       gate), the gate first passes edge m+3. Read as edge m+2, "taken at the
       second edge after it is first offered" needs ``pix_tready`` at 1 in
       cycle m+1 and a capture at m+2, which the gate does not pass. The beat
       is handshaken but not captured, the discarded frame then consumes the
       next request's frame, and every later request is paired with the frame
       after its own.
     - The RTL holds ``pix_tready`` as a register of the unit's gated clock,
       so it rises only at an edge that the gate passes, and the assertion
       ``ready_clocked`` requires the gate to pass every edge at which it is
       1. The Bufflehead-RSZ Specification, section 8, now states it.
     - Assertion ``ready_clocked`` in every bench run on the patched RTL, and
       bench run ``test=discard_resume``, which pauses the source inside
       discarded frames and resumes with the ``pix_tuser`` beat after each
       of 0 to 8 idle cycles, with the following requests checked against
       the model.
   * - DR-54
     - major
     - ``make gate-timing`` runs on the idle run (no request) and the
       half-load run (the sustained request at half the rate). As section 12
       defines them, neither holds a rejected descriptor, a frame ended by
       ``pix_tuser`` or a pause, so no gap of section 8.1 "Gaps within a
       request sequence" is ever checked. The main case of DR-38, the next
       frame offered after a normal frame end with no descriptor queued or
       with CONTROL.pause at 1, is in no gap kind. The gap after ``ten_tlast``
       ends at once because a beat is already offered, and the held-beat gap
       needs a beat that ended an open frame.
     - Section 8.1 now also starts a held-beat gap at a beat offered outside
       an open frame while its request cannot be loaded. At the release level
       ``make gate-timing`` runs the release 1.2 runs beside the idle and
       half-load runs. The monitor does not fail when a gap kind is never
       reached.
     - ``make gate-timing`` at the release level (``LEVEL=eco``) on the RTL and
       both netlists with the runs ``test=discard_gap``, ``test=held_beat``,
       ``test=discard_idle``, ``test=short_descriptor``,
       ``test=late_descriptor`` and ``test=load_meet``.
   * - DR-55
     - major
     - Section 8 asserts ``h_wake`` from the cycle after ``frame_offered``,
       and the flag is set while a beat waits in the skid buffer with no frame
       command. In a held-beat gap the flag stays set for the whole gap, so
       ``h_wake`` holds the sequencer, ``pixel_input`` and the horizontal
       filter open against their closing cycles (3, 3 and 4), and DR-38 stays
       as it was.
     - The RTL asserts ``h_wake`` on the flag only while an entry can be
       loaded and pause is 0. Section 8 now says so.
     - Bench run ``test=held_beat`` with ``make gate-timing`` (frames held
       with no descriptor and with CONTROL.pause at 1).
   * - DR-56
     - major
     - Changed roots and cut points are found with 16,384 random vectors. A
       change of the writer rule of section 6.3 from G - v_oldest < 8 to < 7
       differs only where the 16-bit difference is 7, with a probability of
       2^-16 per vector, so the root is missed with a probability of
       (1 - 2^-16)^16384 = e^-0.25 = 78%. A node that differs from a routed
       net only there is cut onto that net in the same way. The proof of
       step 5 then fails, and the method has no way to add the root.
     - None to the detection. Section 16.2 now states that a missed root
       cannot pass, because the patched database and the ECO's final netlist
       are proved equal to the new synthesized netlist and the final netlist
       is compared with the patched RTL.
     - ``make eco-patch-check`` (equivalence of the patched base) and the
       equiv and rtl checks of the ECO's sign-off run.
   * - DR-57
     - major
     - Section 16 matches registers by name and gives no rule for a register
       that the patched RTL adds or drops. Every spare flop is a sink of the
       ungated clock and no spare clock gate exists, so a register added in a
       gated unit (``pixel_input``, the sequencer) is built on an ungated flop
       and loads its next state at edges that its unit gate blocks. The root
       simulation and an equivalence check with registers matched by name
       compare next-state functions only and do not see the clock.
     - The method covers next-state and enable logic only. A change that adds,
       drops or renames a register, or changes a clock pin, stops the patch
       script, and section 16.2 now says so. A register added in a gated unit
       is outside what this release's spares can build.
     - The patch script's own test ``test_renamed_register_refused``. The
       release 1.2 change adds no register.
   * - DR-58
     - major
     - Step 4 counts a cell as dead when its outputs reach no live load. A
       flop that the change leaves without functional loads still drives the
       scan input of the next flop. If scan pins are not live loads, as in the
       pass-through scope of section 12, its output is disconnected, which
       breaks its chain, and tying all its inputs low ties its clock pin,
       which changes the frozen clock tree.
     - None in the method. Every input of a register, clock gate or macro
       is a live load, scan and clock pins included, so only combinational
       cells can be dead. Section 16.2 now says so.
     - ``make scan-shift`` on the ECO's final netlist and the frozen clock tree
       in the ECO's sign-off run.
   * - DR-59
     - major
     - Step 3 keeps a hold buffer chain in front of a changed register and
       rewires the chain's input. Hold repair places one chain in front of a
       group of loads, so a chain that also feeds an unchanged register
       changes that register too, and the proof of step 5 fails. Where the new
       cone adds a short path to a register without a chain, the only mend is
       a spare ``BUFx2`` (one per cluster) or a detour, because no spare is a
       delay cell and dead cells are reused only for spare masters. The base
       needed 6,016 hold cells for 16,108 flops and has 7.4 ps of hold slack
       at FF.
     - None. The patch script simulates every root of the patched netlist
       against the new netlist, so a chain that feeds an unchanged register
       stops it. The release 1.2 patch rewires no hold chain.
     - The patch script's self-check, ``make eco-patch-check`` and hold at FF in
       the ECO's sign-off run.
   * - DR-60
     - major
     - The ECO's equivalence is judged against the synthesized netlist of the
       patched RTL, and the patched RTL is checked by simulation only. No proof
       connects the patched RTL to a netlist, so a fault of that synthesis is
       carried into the layout and passes the ECO's equivalence.
     - None needed. The ECO's sign-off configuration names the patched RTL as
       its design, so its rtl check compares the final netlist with the
       patched RTL.
     - The rtl check of the ECO's sign-off run.
   * - DR-61
     - minor
     - Section 15.6 places every point outside the keep-outs within about
       18 um of a grid cluster. With the grid points at the centres of a
       10 x 5 division, as the half diagonal implies, the columns at x = 64.5
       and 90.3 um fall under the halos of the west line-buffer pair (x 45.0
       to 65.7 and 75.7 to 96.4 um) in the three lower rows. The pin channel
       between them has no grid cluster, and its point (70.7, 12.9) um is
       32 um from the nearest one at (38.7, 12.9) um. The 13 points removed
       agree with the 56 clusters (37 + 19).
     - Section 15.6 now gives the farther points of the pin channels, up to
       about 32 um from a grid cluster.
     - The spare inventory (``spares.tsv``). The release 1.2 patch uses
       clusters within about 15 um of the pins it drives.
   * - DR-62
     - minor
     - The Bufflehead-RSZ Interface Specification, section 3.1, says that after
       a gap ``pix_tready`` rises 11 cycles after the first offered beat. After
       a discarded-frame gap the offered beat wakes ``pixel_input`` directly
       and is taken within three edges, so the statement is false there.
     - The Bufflehead-RSZ Interface Specification, section 3.1, now restricts
       the 11 cycles to gaps after a last output beat or a reset and gives
       the case of a pause inside a discarded frame.
     - Bench runs ``test=discard_gap`` and ``test=discard_resume``.
   * - DR-63
     - minor
     - Three cases of the gap rules of section 8.1. After two rejected
       descriptors, a second frame made only of the ``pix_tuser`` beat that
       ended the first has its last beat taken before its request loads, so
       its gap starts before the load, and the queue read, the sequencer and
       the frame command then open gates inside it, which the monitor fails.
       An APB reset alone inside a held-beat gap held by CONTROL.pause returns
       pause to 0 and the request loads, while the gap ends only at an APB
       write. A pause of the source inside a discarded frame before its last
       beat, and the rest of a discarded-frame gap after a descriptor beat
       has ended it, are not checked.
     - Section 8.1 now starts a discarded-frame gap at the later of its last
       beat and the edge at which ``pixel_input`` takes the request's frame
       command, and ends a held-beat gap also at a reset. The gate monitor
       follows both rules and stops the run if it cannot see the load. A
       pause of the source inside a discarded frame before its last beat, and
       the rest of a gap after a descriptor beat has ended it, stay
       unchecked.
     - Bench run ``test=gap_rules`` in ``make gate-timing`` at the release
       level, whose first step starts its gap at the frame command, 13 cycles
       after the beat, and whose third step ends a paused gap with an APB
       reset alone. The check fails with the ``pixel_input`` closing cycle set
       to 2.
   * - DR-64
     - minor
     - The rebuilt base is held to the digest of the final DEF of run 24,
       which was built with ``make THREADS=8 final``. The plan pins neither the
       thread count nor the tool versions for the rebuild, so a step whose
       result depends on them changes the DEF and the ECO cannot be built.
     - ``make signoff`` builds at eight threads, and the run record of
       release 1.2 gives the thread count and the tool versions beside the
       digest.
     - ``make check-base`` in ``make signoff``, which fails the build when the
       digest differs.
   * - DR-65
     - minor
     - The router may move another net's wire in the ECO stage, which only
       reports it. A clock net moved this way changes the insertion and skew
       of a tree that the frozen table keeps, and a moved bus wire eats into
       the 288 ps of the bus entry.
     - None. The ECO stage reports every net whose wire changed. In the
       release 1.2 change the router changed the 33 patched nets and no
       other.
     - The ECO stage's net report and the frozen check's ``nets_rerouted``, and
       sign-off timing at both corners.
   * - DR-66
     - minor
     - Step 4 ties the inputs of dead cells low, but the ECO stage inserts no
       tie cells, and the two tie cells of each cluster already carry 16
       inputs each (31 gate inputs and the flop's data input). The plan names
       no tie for a dead cell away from a used cluster.
     - Dead cells' inputs go to the nearest spare tie-low net. A tie output
       is static, so they are not counted against the tie fanout, and the
       spare check lists them apart.
     - ``make check-spares`` on the ECO (one dead cell tied).
   * - DR-67
     - minor
     - Section 6.2 says that a request waiting for its frame holds no unit
       awake. A request loaded on a beat without ``pix_tuser``, which rule 2
       then drops, waits with its frame command held in ``pixel_input``. That
       is neither idle state of section 8, so ``pixel_input`` and the
       horizontal context stay awake until the frame arrives.
     - None. Power only, and listed as a known weakness.
     - None.

   * - DR-68
     - major
     - The 1.6 GHz plan expected about 60 ps of data delay at FF on a bus
       entry bit against a need of 51.7 ps, which is below the 10 ps margin
       of the hold ECO, so the ECO would add a second delay cell to every
       bit. A heavier single cell at about 80 ps would give equal margin at
       both corners.
     - Measured on run 35: the worst bits need about 48 ps and the
       ``HB4xp67`` at the pin with the RVT port buffer gives 56.8 ps. The
       ``HB4xp67`` is the kit's largest delay cell. 480 of 513 bits carry one
       delay cell, and 33 bits that routed at +6.6 to +10 ps take a second,
       smaller cell from the hold ECO. Listed as a partial miss of a bus
       entry without chains (specification, section 17.4).
     - Delay cells per bit on the final netlist (Run record: 1.6 GHz speed
       grade, section 2), ``make GRADE=1600 path-classes``.
   * - DR-69
     - major
     - The plan keeps the 1.475 GHz clock tree settings, and the trial's
       stage 1 registers were clocked 20 ps after the reference at FF and
       9 ps before it at SS, a subtree whose wire delay does not shrink at FF.
       The tree builder's 30 ps skew bound is larger than the margin left.
     - ``make path-classes`` reports the offset of both bus stages from the
       mean at each corner. On run 35 stage 1 is within 9 ps of the mean at
       SS and 7 ps at FF, and the late arrival of the reference register
       that the budgets count from is within 6 ps of the mean at both
       corners. Most of the hold need is the reference's spread between its
       early and late arrival, 25.9 ps at FF. No subtree of the bus's own was
       built, and the tree's corner tracking stays a weakness of the grade.
     - Bus stage offsets of every grade build, ``make GRADE=1600
       path-classes``.
   * - DR-70
     - major
     - The valid bit has no hold window of its own. It keeps a fast buffer
       for the stage 1 gate and takes its delay cell at the register input,
       which raises the register's hold time.
     - Measured on run 35: the valid register holds +15.7 ps at FF with its
       ``HB4xp67``, and the gate's enable path keeps its fast buffer.
     - Hold report of ``wbk_in_valid`` in the run record, gate enables in
       ``make GRADE=1600 path-classes``.
   * - DR-71
     - major
     - The grade measures 48.110 mW of sustained block power, over the
       44.752 mW of sections 1.1 and 12, which section 17 did not replace.
       The cost of each margin source was not given.
     - Section 17 gives the grade's targets (3.418 and 52.64 mW) and section
       17.6 its cost against the 1.475 GHz grade. The power check takes the
       grade's limits as options.
     - ``make GRADE=1600 power-ratios``. The same check with the 1.475 GHz
       limit of 44.752 mW fails on the grade's figures (Run record: 1.6 GHz
       speed grade, section 3).
   * - DR-72
     - minor
     - The plan kept only nets from repair, while repair also resizes and
       removes cells, and nets kept from repair cannot take a cell from the
       hold ECO. Section 7.4 gave the ECO a 3 ps margin and section 17.4 a
       10 ps one.
     - The port buffers and the delay cells are kept whole, and every net
       from pin to register. The hold ECO releases the net of each endpoint
       that it mends, at 10 ps everywhere, and section 7.4 now says so.
     - Delay cells per bit on the final netlist. No check of the masters
       stage by stage was written.
   * - DR-73
     - minor
     - A chip needs more than the outline and pins to take either grade: the
       external budgets shrink by 18 to 28 ps, the grade's tree is rebuilt,
       and four engines draw 16 mW more at sustained load.
     - The Bufflehead-RSZ Integration Notes give each grade's budgets,
       timing, power and abstract comparison, and which grade a chip at each
       clock takes.
     - ``make GRADE=1600 compare-lef``, the views read-back of the grade,
       and ``make GRADE=1600 chip-timing`` on run 89's folder (release
       1.8): the grade's models in the small top at 678 ps with the
       1.475 GHz budgets meet every interface, setup +45.2 ps and hold
       +9.5 ps at worst (Integration Notes, section 16.6). Closed.
   * - DR-74
     - minor
     - The trial's figures disagree: the bus entry class reads -0.2 ps while
       the sign-off command read +8.9 ps, and hold reads +9.7 ps while the
       removal of ``rst_n`` missed by 14 ps.
     - Section 17.3 states that the classes are on the flow's extraction and
       the sign-off figures on its own, and that the +9.7 ps is the
       functional mode's hold. The removal miss is the shift mode's, fixed
       by keeping the port buffers.
     - Sign-off run of the grade, ``slack`` and ``electrical``.
   * - DR-75
     - minor
     - Statements of section 17 without a figure or at odds with other
       sections: the class table without a launch column, the bus exit
       margin, the gate setup, the hold window table, the crossings bound,
       the grade's RTL, the base behind the cost figures, the IR figure, the
       delay of the cell pair, and 147 ps of delay cells on the descriptor
       port's setup path.
     - Section 17 rewritten with the launch and capture columns, measured
       terms of one bus bit, the crossings bound of the functional mode, the
       IR figures of run 35 and the base of run 25. The descriptor port
       keeps its hold cells and 23 ps of setup, and is not changed.
     - Sign-off run of the grade.
   * - DR-76
     - major
     - The hold ECO's setup guard kept 15 ps after the cell, below the
       layout's worst setup slack, left out the late derate on the cell and
       chose every pin on the timing before any cell. A pin at +125 ps taking
       an ``HB4xp67`` would end at +15 ps, and two cells on one path could
       each pass on their own.
     - The guard keeps the larger of 15 ps and the layout's worst setup
       slack before the ECO, counts the cell's delay with the 5% late
       derate, and places each cell before it chooses the next, so that
       later endpoints see the earlier cells. The report gives the worst
       setup slack before and after.
     - The ECO run on run 42's routed database with its margin raised from
       10 to 13 ps: 109 cells, all kept, and the final stage read +19.1 ps
       of setup at SS before and after, with hold at +13.0 ps at FF
       (Run record: compact derivative, section 3).
   * - DR-77
     - major
     - The hold ECO traces its endpoints in the shift mode's constraints
       only, so an endpoint that misses hold only in the functional mode,
       such as a bus entry bit on its 0 ps input bound, would go unmended.
     - None needed. The shift mode's constraints hold every functional hold
       path as well, with the same 0 ps lower bound on every port, and add
       the scan paths (section 7.4). In run 41 the ECO found and mended 237
       bus entry bits in that mode.
     - Run 41's ECO report, and the sign-off command's hold checks of both
       modes at FF on every release run.
   * - DR-78
     - major
     - Spare flops placed between their nearest flops would lose the rules of
       section 14.1 (after the APB flops, no synchronizer neighbour), break
       chain balance, and split a clock gate's run in two.
     - The nearest pair only gives the starting position; the rules of
       section 14.1 still choose the position, the spares are counted in the
       stripes before the chains are cut, and a link inside one gate's run
       counts 20 um longer, so spares go between two gates' runs where one
       is near.
     - The spare check (``make GRADE=compact check-spares``), which holds
       every spare flop's chain neighbours and the chain lengths, and the
       scan shift simulation through all 32 chains.
   * - DR-79
     - note
     - The order of the gate runs in a stripe and the place of the APB flops
       are not stated.
     - Section 18.4 states it: the APB flops lead each chain, with one
       lockup latch after them, and the gate runs follow in the order in
       which the stripe's path meets them, the ungated flops forming one run.
     - The floorplan check of the chains, and ``crossings`` in the sign-off
       command.
   * - DR-80
     - major
     - The power limits equal the 1.475 GHz grade's own figures and the plan
       gave none for the derivative. Run 42 drew 2.468 mW idle, 0.030 mW over
       its limit, and 44.099 mW sustained, 0.017 mW under. Run 44 drew
       2.450 mW and 44.544 mW, with 0.41 mW more in the clock tree alone.
     - A stage on the routed layout swaps SLVT logic cells to LVT wherever
       setup keeps 10 ps, and the tree's buffers below its root are BUFx4
       and BUFx8 (section 18.7). Larger sink clusters and a second swap to
       RVT were tried and not kept. Run 53 draws 2.331 mW idle and
       44.112 mW sustained, and section 18.8 gives both ratios and the gated
       share of the release run.
     - Power runs of runs 40 to 53 (Run record: compact derivative, section
       3) and of the release run (``make GRADE=compact power-ratios``).
   * - DR-81
     - minor
     - With fewer cells and more SLVT clock buffers, an SLVT share above
       34.38% in the 1.475 GHz grade would put the derivative over 35%.
     - None needed: the 1.475 GHz grade holds 10.2% and run 42 12.3%.
     - ``make GRADE=compact vt-share`` in the release run.
   * - DR-82
     - major
     - The grid's current density rises with the smaller core, so a drop
       above about 2.4% in the 1.475 GHz grade would pass 3% here, and the
       plan argued the wrong way.
     - Section 18.4 corrected. The 1.475 GHz grade drops 1.08% on VDD and
       0.71% on VSS, so the derivative has room. Measured on run 42 by the
       sign-off command.
     - ``ir`` in the sign-off command on every release run.
   * - DR-83
     - minor
     - The filter channel's 24 um include its two 2 um halos, so 20 um of
       rows hold about 75% of the crossbar and vertical filter, not 90%.
     - Section 18.4 corrected. The rest stands in the north band above the
       channel, and the SRAM read and crossbar class keeps +34 ps in run 42.
     - Path classes of runs 42 and 44.
   * - DR-84
     - minor
     - The bus stage regions take 8 um of the west band and of the east
       region, so the rest of each would run denser than planned.
     - None needed: the regions are inclusive, so other cells may stand in
       them, and they hold 20 to 24% of their rows with the bus registers.
       Section 18.4 states it.
     - Region utilization after placement in runs 42 and 44.
   * - DR-85
     - minor
     - The stage 2 region lies over the read pins of the descriptor macros,
       where M4 is full.
     - None: the trial and every run routed with no violation there. The
       map shows the M4 column at those pins in the 1.475 GHz grade too.
     - Congestion maps of runs 25, 40 and 42, router violations of every run.
   * - DR-86
     - minor
     - Linear scaling put 17 descriptor data pins in front of the lower
       descriptor macro's halo and seven south pins into bank 0's halo.
     - The pin table is mapped piecewise, with anchors at the macros that
       stand against the edge, so a pin keeps its stretch between macros.
       Five pins lay inside bank 0's halo in release 1.2 already and stay
       there.
     - ``make GRADE=compact pin-table`` and the abstract comparison by side
       and order.
   * - DR-87
     - note
     - The trial's +21.3 ps disagrees with its bus entry class at +11.7 ps.
     - The +21.3 ps is the flow's final report, in a session with both
       corners loaded. The path classes time one corner a session, as the
       sign-off command does, and read the same bus entry register 9.6 ps
       lower. Section 18.3 says so and defines the margin column.
     - Path classes and sign-off of the release run.
   * - DR-88
     - note
     - The bus entry hold budget borrows the 1.6 GHz grade's reference
       spread, and the register range at SS (33.4 ps) is above the tree's
       30 ps skew target.
     - Section 18.5 gives the derivative's own reference arrivals from its
       views and the terms of its worst bit. The 30 ps is the tree builder's
       target, not a limit of the sign-off command, whose clock and port
       skew checks pass.
     - Views of the release run and ``clocks`` in the sign-off command.
   * - DR-89
     - note
     - The die is 1.965 to 1, only the core is 2 to 1, and the 1.475 GHz
       grade's start is 60.0%, not 59.9%.
     - The outline keeps the 1.475 GHz grade's rule, a 2:1 core in a
       2.16 um margin (section 15.2). The 59.9% is section 15.2's figure
       for the present netlist with its own cell count.
     - Floorplan check of the release run.
   * - DR-90
     - note
     - One spare grid column fell inside the stage 2 region.
     - None needed. The region is inclusive, so the spares stand at their
       centres beside the stage 2 registers, and the 10 by 5 grid still has
       one column there (x = 204.6 um). Their flops' chain neighbours follow
       the rules of section 14.1 like any other spare's.
     - Spare inventory of the final stage and the spare check.
   * - DR-91
     - minor
     - Section 19.4 packs each word in the bank's own write register, but
       section 19.10 had packed words run from the west band. Read that
       way, the layout needs a 120-bit packing register that no table
       counts and 60 more M6 tracks over the first bank columns.
     - Section 19.10 now gives the 60-bit pair bus along the row. The RTL
       loads the two halves of each bank's write register through a gate
       each.
     - The trial's global route and its M6 usage over the bank row
       (Run record: wide derivative).
   * - DR-92
     - minor
     - The hold register shared the capture register's gate, which opens on
       every read of the bank, so each hold flop needed a recirculating
       selection (480 in all, about 63 um2) and was clocked twice as often
       as it loads.
     - Fixed in the RTL. The hold register has a gate of its own that opens
       on a macro read. The first synthesis fell from 69,366 to 68,213
       cells.
     - Area budget at the first synthesis and the sustained power run.
   * - DR-93
     - minor
     - Beside the bank row only 32 to 41 um of width remain for the west
       band and the east region, so at least 1,000 um2 of the pixel input
       and horizontal filter move into the north band, with the start of the
       write data and the west hot spot. The frame was stated on the plan's
       core, which the floorplan check would read at about 57%.
     - Section 19.10 names the first synthesis's core, and the run record
       gives the trial's regions and densities on it.
     - Trial placement with the congestion map, and the floorplan check.
   * - DR-94
     - minor
     - Section 19.2 changes ``out_width`` to bits [42:32] with a limit of
       1024, but the interface notes kept the grades' field, so a bench
       written from them would expect a 600-pixel descriptor to be rejected.
     - The interface notes, section 3.2, give the derivative's field and
       check.
     - The derivative's bench (widths 513 to 1024 accepted, 0, 1025 and 2047
       rejected).
   * - DR-95
     - note
     - The crossbar's longest wire grows by 25 to 50 um (about 20 ps at SS)
       with one row of eight banks, and the read command to the outer banks
       gains the 8-bit tag compare, with no budget for either.
     - The budget is taken from the trial's path classes. The fallback is a
       register stage after the crossbar, which makes the credit loop 23
       cycles and the 1024 x 1024 request 753,664 cycles.
     - Path classes of the trial at SS (Run record: wide derivative).
   * - DR-96
     - note
     - Slips in section 19.9: chains of about 534 flops with the spare flops,
       13.4 um2 of tree cells and 448 new write pins needing hold cells.
     - Corrected in section 19.9.
     - Scan shift run of the derivative.
   * - DR-97
     - serious
     - Once ``rtl/`` holds the change, a rebuild of release 1.2's base and
       metal-only change from today's sources would start from the wrong RTL.
     - Release 1.2 rebuilds from its own commit. Make takes the release
       commit into a work tree, rebuilds its synthesis netlist for the
       equivalence proof and its base layout, held to its digest, for the
       abstract comparison. The Bufflehead-RSZ Release Notes, section 4.3,
       give the commands.
     - ``make release12-equivalence`` and ``make compare-lef``.
   * - DR-98
     - serious
     - A patch applied again to sources that already hold it stops the build
       or, taken as reversed, removes the change, and the bench then drops
       the release 1.2 runs silently.
     - ``eco/rtl.patch`` is removed in the commit of the fold, and every
       grade synthesizes ``rtl/files.f``. The testbench patch is locked and
       is applied to a fresh copy of ``tb/``, which never holds it.
     - The synthesis netlist compared byte for byte with release 1.2's, the
       three layouts' digests, the release 1.2 runs in the sign-off's second
       bench.
   * - DR-99
     - serious
     - The best tree read 257.2 ps on placement parasitics, about 240 ps
       routed, above the target of 231.2 ps.
     - Confirmed: the shortest routed tree was 248.2 ps (run 63), and it
       cost 2.7 mW of sustained power. The target is listed as missed with
       its best figure.
     - ``make revision-targets``, open item ``revision-insertion``.
   * - DR-100
     - minor
     - A skew bound of 30 ps lets the register range exceed release 1.2's
       23.5 and 23.2 ps.
     - Bounds of 20 and 25 ps lengthened the tree by 65 ps at the clock
       stage. The range is listed as missed with its figure.
     - ``make revision-targets``, open item ``revision-spread``.
   * - DR-101
     - serious
     - A shorter tree removes at most one delay cell per port path, so it
       cannot take 1,582 cells out.
     - Most of the cut comes from elsewhere: one delay cell per bus entry
       bit, hold repaired to 8 ps, and the SRAM clocks one buffer ahead of
       the registers, which took 167 cells off the SRAM inputs (run 71,
       3,661 cells).
     - ``make revision-targets``, delay cells of the final DEF.
   * - DR-102
     - serious
     - A shorter tree clocks the block earlier, so a chip balanced to
       release 1.2 sees other insertion at its ports.
     - The release tree's depth is release 1.2's, within about 7 ps at SS.
       The integration notes give the insertion at each corner from the
       views, and the Liberty model carries it.
     - ``make views`` (model read-back at SS, TT and FF).
   * - DR-103
     - serious
     - A gate copy stands beside its registers, away from the enable
       register, on the late enable path.
     - Gate copies are not used in the release tree. Every gate enable is
       timed in the flow's gate report and by sign-off's gating check.
     - Sign-off slack, gating checks at SS.
   * - DR-104
     - serious
     - The copies and the larger trunk cells run in every cycle and can cost
       more power than the buffers that they replace.
     - Confirmed by the power runs: 1.5 to 2.2 mW more in the sustained
       window (runs 63 and 69). Neither is used.
     - Power runs of runs 63, 67, 68, 69 and 71 (Run record: release 1.6,
       1.475 GHz grade revision).
   * - DR-105
     - serious
     - Threshold recovery may leave a path at +10 ps, the setup target, so
       that a small loss after it fails the target.
     - The recovery floor is 15 ps, and the hold ECO after it keeps a guard
       of 15 ps on the paths that it delays.
     - Sign-off setup at SS against the target of +10 ps.
   * - DR-106
     - minor
     - Gate copies without the test enable break the chains, and chains
       ordered before the copies hop between copies.
     - No copies in the release tree.
     - ``make scan-shift`` through the 32 chains.
   * - DR-107
     - minor
     - Gate copies have no counterpart in the RTL for the equivalence proof.
     - No copies in the release tree.
     - ``make equivalence`` in CI.
   * - DR-108
     - minor
     - Clusters driven by a copy may exceed the clock slew limit.
     - No copies. Sign-off holds the clock pin slew at TT to 60 ps.
     - Sign-off clocks check.
   * - DR-109
     - minor
     - SRAM clock pins have no bound of their own, and a late SRAM clock adds
       hold need at some 1,100 SRAM inputs.
     - The SRAMs are clocked ahead of the registers on purpose (2 to 22 ps
       at SS), so their inputs need less hold. The SRAM figures rest on
       typical-only views and are estimates.
     - SRAM offsets in the flow's clock report and ``make clock-segments``.
   * - DR-110
     - minor
     - Routing every clock net above the leaves on M6 and M7 puts via stacks
       through the centre, where the crossbar and the bus need those layers.
     - Tried in run 65: the router already took the long trunk wires to M6
       and M7, and nothing changed. The rule is not kept.
     - Global route overflow of the release run.
   * - DR-111
     - minor
     - The plan's buffer counts mix bases (862, 967, 530) and stages.
     - The run record gives the tree's cells on the routed layout of each
       run, by master.
     - ``make clock-segments`` (buffers and gates by level and master).
   * - DR-112
     - serious
     - Clocking bus stage 1 earlier takes the same time off the setup of
       ``wbk_in_valid`` into the stage 1 gate's enable, which the plan gave
       33 ps before the move. A 23 to 24 ps lead at SS would leave 9 to 10 ps,
       below the target and the 15 ps recovery floor.
     - Measured with the move in place: the enable keeps 33.8 ps of setup at
       SS (run 79), because the valid register that drives it is on the free
       clock and its delay cell stands at the register, not ahead of the
       enable.
     - ``make GRADE=1600 path-classes`` (class gate enables) on every run, and
       sign-off's setup at SS on the release run.
   * - DR-113
     - major
     - The stage 1 lead at SS was an estimate. At 44 ps, the mean delay of a
       trunk buffer, stage 1 would stand 44 ps before the mean, beyond the
       31.25 ps allowed for registers on port paths.
     - The moved buffer is the fanout-one ``BUFx12`` right ahead of the gate.
       Measured on run 79: stage 1 at -16.9 ps mean and -22.7 ps at its
       earliest at SS, -3.9 ps at FF.
     - Bus stage offsets of ``make GRADE=1600 path-classes`` and
       ``clock-segments``, and sign-off's port skew check on the release run.
   * - DR-114
     - major
     - The tree that the plan keeps misses the register arrival range of
       release 1.3 (36.6 and 27.2 ps on run 76 against 28.4 and 18.9 ps) before
       the stage 1 lead, which can only widen it.
     - The SRAM clock lead was found to make the line buffer's registers late
       and is not taken. Without it the range is 35.3 and 24.0 ps over all
       registers and 26.4 and 24.0 ps without the led stage 1 (run 79). The
       target stays as stated, and a miss is listed with both figures.
     - ``make GRADE=1600 revision-targets`` (range rows) and
       ``clock-segments`` on the release run.
   * - DR-115
     - major
     - The reference register made the flow 1.0 ps more pessimistic on hold,
       so reading it after the parasitics alone does not close the gap, which
       is mostly extraction (+2.9 ps). An 8 ps repair target then leaves
       about 5.1 ps at sign-off.
     - The flow's extraction keeps the platform's via resistances, because
       the kit's LEF gives none and sign-off's own values are not the
       project's to copy. The gap is measured and split on every layout
       (``make flow-signoff``), and sign-off's own hold is the figure held to
       the 5 ps target. The release 1.6 layout read +6.4 ps at sign-off with
       the same 8 ps repair.
     - ``make flow-signoff`` on each released layout, and sign-off's hold on
       the release run.
   * - DR-116
     - major
     - Per-bit sizing at the tree uses a gain with a spread of 9 ps per cell,
       and a bit that routes short gets a second cell from the ECO, against
       the target of none.
     - The gains were measured per cell on run 77 and the sizing uses their
       mean less 3 ps, with the target 8 ps above the ECO's margin, and the
       stage 1 gate moves before the sizing. On runs 78 to 80 the ECO placed
       no cell on a bus entry bit.
     - Delay cells per bus entry bit in ``make GRADE=1600 revision-targets``,
       and the hold ECO report of every run.
   * - DR-117
     - major
     - Reading the constraints after the parasitics moves the compact and
       wide layouts. Their views can change even where a DEF does not, and
       a chip can no longer rebuild their released layout from head.
     - Both derivatives are signed off again from a clean checkout at their
       release targets, with new digests, and their releases stay buildable
       from their own commits. The 1.475 GHz views were written again at head
       and compared with release 1.6's.
     - ``make GRADE=compact signoff-compact``, ``make signoff-wide`` and the
       view comparison in the Run record: release 1.7.
   * - DR-118
     - major
     - The 2 % sustained power cut (0.96 mW) has no budget. Threshold
       recovery removes leakage only, and the tree keeps the buffer list that
       drew more power in the 1.475 GHz grade.
     - Measured on each candidate: 48.10 to 48.22 mW with release 1.3's
       buffer list and 47.55 mW with ``BUFx4`` and ``BUFx8``, whose setup
       failed. The target is listed as missed with these attempts. The limits
       stay as the job states them (2.648 and 47.148 mW).
     - The power script on runs 78 to 81 and on the release run.
   * - DR-119
     - minor
     - The segment table of release 1.3's tree does not add up to the mean
       arrival, and the derates imply other arrivals than the offsets.
     - Each segment is the mean over the registers that pass it, and not
       every register passes every segment, so the segments are not meant to
       add up. The derates are 5 % of each register's own insertion without
       derate (181.8 and 194.8 ps), and the parts of the hold need add up to
       it.
     - ``make clock-segments`` (segment counts per row and the hold need
       table).
   * - DR-120
     - minor
     - Design repair takes the shift mode's hold cells off the pause
       synchronizer's input, and the ECO puts a chain of delay cells back.
     - The functional mode does not time that crossing for hold, so repair
       in that mode may use the cells. The ECO's chain restores hold in the
       shift mode (three ``HB4xp67`` for a 93 ps deficit on run 79), and
       its setup stays 419 ps.
     - The hold ECO report and sign-off's shift-mode hold on the release run.
   * - DR-121
     - minor
     - Per-bit delay cells change the capacitance that each bus entry pin
       shows, which the equal abstract does not cover.
     - The abstract comparison covers geometry. Each pin's capacitance is in
       the Liberty views of the release run, from which the chip times the
       neighbour's drive, and the kit has no antenna rules.
     - ``make GRADE=1600 compare-lef`` and the Liberty views of the release
       run.
   * - DR-122
     - serious
     - A chip that holds the block as an instance cannot read the model's
       port bounds: every bound names a block port with ``get_ports`` and a
       block clock, so a top with instance ``u_rsz0`` and clock
       ``core_clk`` drops all 68 bounds with warnings only.
     - The bounds file takes the instance path and the chip's clock names
       and then sets each bound through the instance's pins. The integration
       constraints say that they time the block as the top design and that
       a chip takes their budgets instead.
     - ``make views`` times the model with the bounds on the instance's
       pins at every corner (model_instance checks of runs 87, 89, 91 and
       93), and a session with a wrong pin name failed the same check.
   * - DR-123
     - serious
     - The shift constraints time every ``scan_in`` bit from the ``clk``
       reference register. The eight chains that start on ``pclk``
       registers read +96 to +105 ps of hold at FF, but -2.4 to -11.8 ps
       when the chip advances each clock pin by its own insertion, as the
       functional mode asks.
     - Open. The integration notes state that the shift mode needs ``clk``
       and ``pclk`` in phase at the block's pins, and give the figures for a
       chip that cannot. Timing those bits from the ``pclk`` reference
       changes the constraints, which release 1.8 does not.
     - A timing session on run 85's views with the ``pclk`` reference.
   * - DR-124
     - minor
     - The notes speak of committed manifests that did not exist, so
       ``views-check`` failed.
     - The manifests of the four layouts are committed from the release
       runs.
     - ``make GRADE=... views-check`` on the release runs' folders.
   * - DR-125
     - minor
     - The manifest check needs the final DEF, which is not a view, so it
       cannot check delivered files, and its guard leaves out the bench and
       design files.
     - The check runs on delivered views alone when no DEF is given, and
       says so. The guard covers the bench, the tests and the design files.
     - ``tests/test_view_manifest.py``.
   * - DR-126
     - minor
     - A 678 ps chip that takes the 1.6 GHz grade has no constraints for it,
       and the notes claimed 53 ps more budget where the 1.475 GHz budgets
       leave 25 to 35 ps.
     - ``make chip-timing`` writes the constraints at the chip's period and
       times the layout and its models under them. The notes give each
       interface's margin.
     - ``make GRADE=1600 chip-timing`` on run 89's folder (DR-73).
   * - DR-127
     - minor
     - The 1.6 GHz grade's constraints view named the 678 ps file as its
       source.
     - The view names its constraints of record.
     - The views of run 89.
   * - DR-128
     - minor
     - The constraint views carry no ``set_units``, so a chip whose first
       library is in ns and pF misreads them.
     - Not changed. The title line of each file and the integration notes
       state ps and fF.
     - None.
   * - DR-129
     - minor
     - The GDS view references the SRAM masters without defining them,
       which the notes called empty cells.
     - The notes name the masters that the chip merges. The SRAM layouts
       stay outside the view, as the kit gives none.
     - None beyond the GDS merge of each release run.
   * - DR-130
     - minor
     - The IR drop percentages are of 0.70 V and the notes gave the limit at
       0.63 V. The block took the whole 3 % and left the chip no share.
     - The notes give each drop in mV and the block's share of the chip's
       budget.
     - The ir check of each release run.
   * - DR-131
     - minor
     - The power reports' total includes the bus, and they give no window
       or period. Four-copy figures left out the bus, and block power was
       not marked as an estimate.
     - The notes define each report field and window, add the bus to the
       four-copy figures, and mark block power as an estimate (SRAMs from
       typical-only views).
     - None.
   * - DR-132
     - minor
     - Two figures were called the mean ``clk`` insertion at SS for one
       layout (274.6 and 295.5 ps).
     - The notes name the two measures apart and say which one a chip
       balances to.
     - None.
   * - DR-133
     - minor
     - The Liberty area is not the block's footprint, and the kit views that
       the netlist, SPEF and constraints need are not named.
     - The notes say what the area holds and list the kit views with their
       library names.
     - None.
   * - DR-134
     - note
     - The constraint views are Tcl programs that set global variables, the
       model has no checks on ``scan_en``, ``scan_mode`` and the resets'
       hold, and section 1 of the notes paired two derivatives with another
       release's digests.
     - The notes list the variables and the pins without checks, and give
       the release of each digest.
     - None.
   * - DR-135
     - note
     - No view named the reference register, so a chip that times the
       netlist at another derate cannot find it.
     - Each constraints view names the register of each clock and corner.
     - The views of runs 87, 89, 91 and 93.
   * - DR-136
     - note
     - The IR analysis takes the requirements' macro powers, while the
       1.6 GHz grade's power report gives 1.72 to 1.74 mW per bank.
     - The notes say which powers the analysis takes.
     - None.
   * - DR-137
     - minor
     - A simulation that leaves shift mode before it applies the resets runs
       two to three ``clk`` edges on scan data until the core reset reaches
       the units, and an assertion can fail there (``row_flags`` in
       ``pixel_input``, in Verilator, with the resets asserted in the cycle
       that ``scan_en`` fell).
     - None in the RTL, whose assertions are off while ``scan_en`` is 1. The
       Integration Notes, section 8, ask for both resets low before
       ``scan_mode`` falls.
     - Bench run ``test=shift_entry``, which leaves shift mode that way.

2 Checks without a finding
==========================

The reviews also recomputed the following and found no fault: the throughput
case (16,384 horizontal cycles with 616 to spare), the distance between the
written and the oldest read row at request boundaries, the read rate against
the 16 credits, the width of the matrix sum, the coefficients at phases 0 and
32, FP16 overflow and subnormals, and the separation of the banks written and
read in one cycle.

With the arithmetic stages split and the capture stages added, the credit
loop of the RTL is 22 cycles. 16 credits then allow 0.73 reads per cycle
against the 0.5 of the sustained case, so the output FIFO stays 16 deep.

The review of the compact derivative recomputed the outline and area
arithmetic (a 238.14 x 119.07 um core, 29,917 um2 of die, 70.4% at the start)
and the spare cluster count, and found no fault. Its count of the M6 tracks
over the inner bank columns puts the block's centre at about 57 to 72% of
the free tracks, the bus included.

The review of the wide derivative recomputed the following and found no
fault: the descriptor field and the position widths, packing of rows that end
zero to three pixels into a word at one and two lanes and after a core reset,
every case of read reuse that could find a stale pair (a new output row, taps
clamped to one bank, one lane, credit stalls, writes into a tapped bank), the
capture timing (about 320 of 658 ps), the M6 tracks at the centre (about 50%
with the 512-bit crossbar against 70% with whole words), one row of banks,
the macro pins, the IR estimate (about 1.2%), the power estimate (at most
about 40.6 mW sustained and 2.5 mW idle), the request cycles, the credits,
and the scan, gating and SLVT shares.

3 Status
========

Every finding above names its cover. The twelve testbench runs pass on the
RTL and, in the sign-off gate-level simulation, on the synthesized and the
routed netlist from random start states. ``make bench-lanes1`` runs them at
``LANES`` = 1, and the scan shift simulation passes through every chain of
the routed netlist (``make scan-shift``).

In the release run (commit 99277ca, Run record: sign-off on the routed block,
section 5) the mutation check caught 28 of 30 mutants over all modules and 16
of 20 in the control logic. The two that stay over all modules change no
defined output (DR-30 and DR-31). The pixel FIFO count mutant (DR-33) was
proved equivalent in that run, and left undecided in run 16.

In the release 1.1 run (commit b117d2a, Run record: sign-off on the routed
block, section 7) the mutation check caught 28 of 30 mutants over all
modules and 16 of 20 in the control logic, with the same survivors.

In the release 1.2 run (commit b33947b, Run record: sign-off on the routed
block, section 8) the mutation check on the patched RTL caught 28 of 30
mutants over all modules and 16 of 20 in the control logic.

In the release 1.3 runs (commit 534be8f, Run record: 1.6 GHz speed grade,
section 5) the mutation check on the release 1.2 RTL caught 28 of 30 mutants
over all modules and 16 of 20 in the control logic, in the sign-off of each
grade. DR-68 and DR-69 stay open as weaknesses of the 1.6 GHz grade: 33 bus
entry bits carry two delay cells, and the clock tree's corner tracking was
not improved.

In the release 1.4 run of the compact derivative (commit e820110, Run
record: compact derivative, section 4) the mutation check on the release 1.2
RTL caught 28 of 30 mutants over all modules and 16 of 20 in the control
logic. DR-76 to DR-90 name their fix or the reason for none. The
derivative's start at 70.9% against the requirements' 60% stays open, and
its sustained power meets its limit by 0.004 mW (DR-80).

In the release 1.7 run of the 1.6 GHz grade (commit 3458ccd, Run record:
release 1.7, 1.6 GHz grade revision, section 5) the mutation check caught
28 of 30 mutants over all modules and 16 of 20 in the control logic. Its
layout closes DR-68 and DR-69 for that grade: every bus entry bit carries one
delay cell, and bus stage 1 is clocked before the mean at both corners. The
compact and wide derivatives, signed off again in release 1.7, carry 8 and
60 bus entry bits with two delay cells, which no target of theirs bounds.
DR-112 to DR-121 name their fix or the
reason for none.

In the release 1.8 runs (commit 20c4ac9, Run record: release 1.8, the
hand-off set, section 3) the mutation check caught 28 of 30 mutants over all
modules in the sign-off of the 1.475 GHz and 1.6 GHz grades and the compact
derivative, 27 of 30 in the wide derivative's, and 16 of 20 in the control
logic in each.
DR-122 to DR-136 name their fix or the reason for none, DR-73 is closed by
the 1.6 GHz grade's timing at 678 ps, and DR-123 stays open.

In the release 1.9 runs (commit d27a5c1, Run record: release 1.9,
assertions in shift mode, section 3) the mutation check caught 28 of 30
mutants over all modules in the sign-off of the 1.475 GHz grade and the
compact derivative, 27 of 30 in those of the 1.6 GHz grade and the wide
derivative, where mutant 29 (DR-33) survived, and 16 of 20 in the control
logic in each. DR-137 names no fix in the RTL and stays open.

Open weaknesses stay listed in their rows: DR-28 (whole-beat fetch of zoom
rows), DR-63 (two stretches of a discarded frame that the monitor does not
check) and DR-67 (a request loaded on a stray beat keeps units awake). DR-37 and
DR-38 are fixed in release 1.2, and DR-43, DR-48, DR-49 and DR-51 are
reached by the release 1.2 runs. The release 1.2 findings DR-53 to DR-67
name their fix or the reason for none.
