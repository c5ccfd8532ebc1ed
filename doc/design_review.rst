Design review
=============

The plan was reviewed by working concrete cases through it step by step, and
the cases S1 to S5 came from a later reading of the plan. The second
release's plan (the second trace trigger and the per-priority drop counters)
and the tier-2 request order were reviewed the same way, which gave D1 to D6
and the case T1 that held. A reading of the second release's egress and link
reset paths gave A1 and A2, and a later reading of the link resets and the
tier-2 port gave A3 to A5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A cell dropped for a bad CRC did not enter the link FIFO, and its
       credit was not returned. After 128 CRC errors the link stopped with its clock
       running, and nothing restarted it. A link reset by host command cleared
       the count of the prototype but not that of the emulator, which then
       overran the FIFO or stopped.
     - serious
     - Credits count the cells taken off the wire, good or bad, a bad one from
       the next good idle word. Any link reset starts a restart in which both
       sides count from zero.
     - ``make test-top``: crc_errors. ``make test-top-full``: r1_link_reset.
       ``make test-link``: traffic and link reset phases.
   * - R2
     - A lost link clock flushed both sides of the link FIFO. With 110 whole
       cells queued, 40 complete one-cell frames passed their CRC and reached
       no port and no counter.
     - serious
     - Only the receiver is reset. The FIFO commits whole cells only and keeps
       them, and the core drains the FIFO before the link leaves reset.
     - ``make test-top-full``: r2_clock_stop. ``make test-link``: clock stop
       phase.
   * - R3
     - The Ethernet PLL lost lock after cells 1 to 4 of a 10-cell frame had
       been written. The scheduler then wrote cells 5 to 10, and the MAC sent
       them as a frame with a good FCS. A core reset in mid-frame could join
       an old head to a new frame.
     - serious
     - A bridge commits its write pointer only at the last beat of a frame and
       falls back to the committed value on a new first beat or a reset of
       either side. A lane whose bridge stops being ready frees the rest of
       the frame and counts it dropped. A commanded Ethernet reset waits for
       every MAC to finish the frame on the wire.
     - ``make test-bridge``: rollback, Ethernet reset, Ethernet clock loss and
       core reset. ``make test-egress``: bridge not ready in mid-frame.
       ``make test-top-full``: r3_ethernet_reset, core_reset.
   * - R4
     - Frame F1 of a source waited behind 20 frames on port 1 when the host
       moved the source to port 2. F2 of the same context then left first on
       the idle port. Quota charged at one port was released at another.
     - serious
     - A source table keeps the stored port and the count of queued frames of
       each source. A new map entry takes effect only at a count of zero, and
       quota is charged to the stored port.
     - ``make test-egress``: port map change with frames counted.
       ``make test-top-full``: r4_port_map.
   * - R5
     - The timeout scanner read the context and stamp of a partial frame from
       its head cell row. With a double-bit error there and the link lost, the
       frame was not retired, its slots leaked and it outlived 10 ms.
     - serious
     - A partial-frame table holds the context and stamp of each head slot
       apart from the cell rows.
     - ``make test-cellbuf``: timeout phase. ``make test-top-full``:
       r5_head_ecc_timeout (double-bit error in the head's header row, link
       stopped, frame retired, every slot back), r5_ecc_double,
       r5_ecc_single and r10_timeout_cap (eight heads with double-bit
       errors among 2,048 partial frames).
   * - R6
     - With the lookahead queue nearly empty, cell X1 missed and waited for
       its fill. X2 of the same context, four clocks later, found the way
       filling and waited for the same fill data. Both read the tier-2 copy,
       so X2 failed its sequence check and a good frame was dropped.
     - serious
     - An operation on a context that an earlier operation has not yet
       written back waits for that write-back and reads the written state.
       State reads start at least four clocks apart, so the write-back is in
       the data macro before the next state read.
     - ``make model``: pipeline_no_spacing must fail. ``make test-context``
       and ``make test-top-full``: case context_r6_back_to_back.
       ``make test-top``: r6_back_to_back.
   * - R7
     - A cell entered the lookahead queue in the first clock of its slot for a
       context not in tier 1. The prefetcher and the lookup both read the tags
       before either wrote the filling state, and both started fills. The
       context was left in two ways, or a fresh update was overwritten by the
       older tier-2 copy.
     - serious
     - One allocation stage serves both units, a tag read waits while the tags
       of its set are written, and a filling context counts as a hit.
     - ``make model``: pipeline_no_interlock, message_two_allocators and
       message_filling_miss must fail. ``make test-context`` and
       ``make test-top-full``: cases context_r7_prefetch_tag_write,
       context_r7_prefetch_and_demand and context_filling_hit.
       ``make test-top-full``: r7_first_clock.
   * - R8
     - Five contexts of one set, four in the lookahead queue of link A and one
       in that of link B, made each prefetch evict the one before, which was
       then fetched again. That is up to four tier-2 accesses per operation,
       150 M/s against 105 M/s.
     - serious
     - A prefetch takes only an invalid or unpinned way, and only while two
       ways of its set stay free. Each lookahead cell is prefetched at most
       once, and only a demand miss may evict a soft-pinned way.
     - ``make test-top``: r8_set_collision, at most two accesses per cell.
       ``make test-context``: five_in_one_set. ``make rates``: rate_all_miss,
       74.73 M SRAM accesses/s and 5.98 per cell over all 65,536 contexts.
   * - R9
     - A one-cell frame takes 84 byte times on the wire, so the eight ports
       carry 11.9 M frames/s against 12.5 M/s of intake. Egress read at the
       intake rate only, and a 100 us Ethernet outage left 1,250 cells queued
       for good.
     - serious
     - The budget is stated in wire time per frame, with the arithmetic
       against the 8 Gb/s of the requirements. Egress reads through two lanes
       at twice the intake rate.
     - ``make test-egress``: backlog drain. ``make test-top-full``:
       r3_ethernet_reset. ``make rates``: rate_full and rate_egress, frames
       of two or more cells at 12.5 M cells/s with no gap on the wire, and
       rate_one_cell, 4.77 percent of one-cell frames counted as buffer full.
   * - R10
     - Retires had no priority over cells, the threshold register had no cap,
       and the 10 ms bound left out the 64 us tick.
     - minor
     - Retires go first, the threshold is capped at 146 ticks, and the bound
       of 9.613 ms includes the tick.
     - ``make test-egress-control``: TIMEOUT default and clamp.
       ``make test-top``: host_reset reads back the clamp.
       ``make test-top-full``: r10_timeout_cap (2,048 partial frames at the
       cap with link B at full offer across the sweep), r10_timeout_default,
       r10_timeout_write and r10_retire_burst (2,048 retires of tier-2
       contexts at once, one per operation slot). ``make test-context``:
       retire_burst.
   * - R11
     - Tier-2 initialization was listed as operations, one write per four
       clocks (5.24 ms), against 1.31 ms elsewhere.
     - minor
     - One initialization write per core clock.
     - ``make test-context``: init. ``make test-top``: init_time.
   * - R12
     - A 150 MHz CRC drop pulse through a two-flop synchronizer into the
       50 MHz core clock is seen about one time in three.
     - minor
     - A Gray-coded drop count crosses instead.
     - ``make test-link``: exact ``CRC_DROPS``. ``make test-top``:
       crc_errors.
   * - R13
     - DP16KD has no 36-bit port, so the 36-bit arrays did not fit the block
       RAM shapes that the plan gave them.
     - minor
     - The 36-bit arrays use PDPW16KD with one read and one write port.
     - ``make check-bram``: block RAMs per macro instance, tier-1 data 12
       and tags 3 PDPW16KD.
   * - S1
     - With the R4 fix, a frame stopped counting to its source when the lane
       had written it into the bridge. F1 of a source could still wait in the
       bridge of port 1 when the count reached zero, the new map entry took
       effect, and F2 left first on port 2.
     - serious
     - A frame stays counted to its source until the MAC has sent it or an
       Ethernet reset has discarded it.
     - ``make test-egress``: port map change with frames counted.
       ``make test-top-full``: r4_port_map.
   * - S2
     - A Gray-coded write pointer that jumps by a whole frame or cell at its
       commit changes several bits at once. The other clock can sample it in
       the middle of the jump and see a value that did not exist. The MAC could
       then read past a frame, or the core read a cell not yet written.
     - serious
     - Only Gray counts that step by one cross clocks: whole cells from the
       link FIFO and committed frames to the MAC. The reads of the MAC are
       bounded by the end-of-frame mark, not by a beat pointer.
     - ``make test-link`` and ``make test-bridge``, with drifting clocks.
       ``make check-crossings``: every crossing and its bound on the routed
       delays, and no logic on a Gray bus or synchronizer input.
   * - S3
     - A cell whose start word is corrupted is not recognized by the
       receiver, and its credit is lost for good. An idle word corrupted into
       a cell start counts as a slot, which grants an extra credit and lets
       the emulator overrun the FIFO.
     - serious
     - Idle words carry the sent count of the emulator. The receiver takes
       its wire count from each good idle word and counts the missing cells in
       ``LOST_CELLS``. A slot with a bad CRC is credited only by the next good
       idle word, because in the reverse case a credit for the spurious slot
       let the emulator send a cell into a full FIFO, which refused it
       uncounted.
     - ``make test-link``: traffic phase, exact ``LOST_CELLS`` and credit
       count equal to cells sent. ``make test-top-full``: both_links, with
       corrupted idle words, and link_idle_as_start, the reverse case, with
       idle words turned into cell starts in traffic and with the FIFO full.
   * - S4
     - A forwarded-clock loss shorter than 1.3 us is not flagged. If it slips
       the word boundary, all later slots fail their CRC while their credits are
       still returned, and the link stays out of use without a flag or a
       retrain.
     - serious
     - A run of bad slots or unknown words, or of training words, while in
       service is a link fault that resets the link like a clock loss.
     - ``make test-link``: training run and bad slots phases.
       ``make test-top-full``: link_short_stop, stops of 0.3 and 1.0 us in
       mid-traffic that slip the word boundary or one lane, and
       link_stop_unslipped, the same stops with no slip, which are no fault.
   * - S5
     - After a host link reset the receiver ended the restart on the first
       training pattern it saw. Training pairs also appear in ordinary gaps,
       so the restart could finish before the emulator had seen a restart
       word, and the two counts stayed apart.
     - serious
     - The restart ends only on a restart acknowledge word after alignment,
       and the emulator does not send an acknowledge in an ordinary gap.
     - ``make test-link``: link reset, clock stop, training run and bad slots
       phases. ``make test-top-full``: r1_link_reset, r2_clock_stop and
       core_reset, where the emulator model flags a count word before its
       acknowledge.
   * - D1
     - A trigger compared as records were offered fired on records that the
       ring never holds and never on loss markers. With TRIGGER0 on the cell
       records of one context and POST 16, a match during the 2,048-clock
       clear sweep fired and was discarded, and the ring stopped 16 records
       after the sweep without the firing record.
     - serious
     - A record is compared only while the ring would write it. A firing
       flag travels with it through the capture queue, and the POST count
       and the status row start when it is written, or at the loss marker
       that counts it (TRACE_STATUS[16]). Loss markers are compared at the
       ring write, and trigger 0 is taken first when both match.
     - ``make test-top-full``: trace_sweep_match (a match in the sweep and
       with capture off fires nothing), trace_lost_trigger (the firing record
       lost to a full queue, the stop at the marker's row, a trigger on loss
       markers), trace_trigger1 and trace_sequence. ``make test-trace``:
       the trace unit alone against a reference model of the trigger rules,
       with the same cases, the clear sweep, wrap at POST 2,047 and the loss
       marker counts.
   * - D2
     - A backlog after an Ethernet outage carrying uncorrectable rows, with a
       link restarting on 682 open frames, raises one drop event per clock
       for about 2,728 clocks. The drop-event merge then had no slot for the
       host, so the queues overflowed or a host read waited far past the
       register port's 8 clocks.
     - serious
     - A host access takes the first merge slot. A lane starts a last row
       only while its drop queue has room, and the frame engine and quota
       queues are sized from their bound of two events per operation. Every
       queue's bound and the 25-clock merge limit are checked in every run.
     - ``make test-top-full``: counter_burst, in the runs counters_burst and
       counters_burst_56, with host reads of the counters as fast as the host
       bridge sends them and every reply timed at the core's register port. ``make test-drop-counters``: every source
       at its highest rate with host accesses.
   * - D3
     - With each bridge holding 100 priority-7 frames at an Ethernet reset,
       port 0 later sent a priority-0 frame whose sent report was popped
       before the pending flushed reports. Priority 7 then read 99 and
       priority 0 read 1, while the per-reason sums still agreed, and the
       FRAME_SENT record named the wrong source.
     - serious
     - Each bridge's sent and flushed reports are popped in the order the
       bridge made them, and the per-bridge lists carry each frame's context.
       FRAME_SENT and the Ethernet-reset DROP record name the frame's context.
     - ``make test-top-full``: counter_ethernet_order, every per-priority
       counter and every FRAME_SENT and egress DROP record exact.
       ``make test-egress``: sent and flushed reports in the bridge's order.
   * - D4
     - A drop event raised before a host write to its counter could land
       after the write, through its queue.
     - minor
     - Writes and events are ordered by their merge slot, and the interface
       document gives the window in which the order is free.
     - ``make test-top-full``: counter_write, a write during a drop burst.
   * - D5
     - A write of the sequence mode bit while trigger 0 had armed trigger 1
       could leave capture with no trigger able to stop it.
     - minor
     - A write of ``TRACE_CONTROL[4]`` takes effect at the next clear.
     - ``make test-top-full``: trace_mode_write, trace_clear_armed.
       ``make test-trace``: a mode write while trigger 1 is armed, a mode
       write without a clear, and a clear while armed and while counting.
   * - D6
     - Prefetched ways evicted before use cost five clocks per operation
       under the read-after-write rule of tier 2, not four.
     - minor
     - Intake falls to 10 M operations per second with nothing dropped, and
       the partial-frame bound in the specification counts five clocks per
       retire (9.654 ms).
     - ``make test-top-full``: d6_prefetch_evicted, in the run
       prefetch_evicted, sends 16,000 cells of 64 contexts of one tier-1 set
       and 64 contexts of other sets on both links. It evicted 22 prefetched
       ways before use (21 with seed 2), each refilled on demand, 20 of them
       with a spill at both the prefetch and the demand fill. Over the
       stretches from each prefetch to the evicted cell's operation it took
       4.68 core clocks per operation (4.75 with seed 2) against five, with
       nothing dropped and every frame exact. The evictions came singly, at
       1.2 tier-2 accesses per operation, so no fill waited for the clock
       after a write in a stretch, and back-to-back evictions at the port's
       full rate are not reached. r8_set_collision reports the core clocks
       per operation and fails above five.
   * - A1
     - Egress kept each port's sent and flushed reports as at most four runs.
       Three Ethernet resets before the first flushed run was popped, for
       example while the drop-counter merge kept the flushed pops waiting,
       needed a fifth run, and only a simulation check saw it. On the device
       the report was lost or misplaced, so a per-priority counter, a
       FRAME_SENT or a DROP record went wrong.
     - major
     - The core holds a bridge's flushed report that would start a third run
       (a second with a flushed run newest) through ``egress_flush_hold``,
       so a port never holds more than four runs (specification, Per-bridge
       report order). The store check stays an assertion in every run.
     - ``make test-top-full``: counter_ethernet_runs, six Ethernet resets over
       24-frame backlogs with the merge busy, every counter and record exact,
       most runs held reported. ``make test-egress`` and ``make test-bridge``:
       the store at four runs and the held flush. Planted: a store one run
       smaller (``make test-top-runs-plants``) and a hold for five runs
       (CI's planted bugs).
   * - A2
     - A link reset by ``CONTROL`` or by a link fault while the forwarded
       clock ran discarded the slot that the receiver was taking in without
       a count, and a cell committed just before a clock stopped for good
       stayed hidden in the link FIFO, so finished cells could vanish from
       every counter.
     - major
     - During a link hold the decoder keeps running and counts each slot
       that ends out of service. A receiver whose clock stops takes the
       hold when the clock returns and resolves its open slot and a hidden
       commit then. Every finished slot ends accepted, dropped for its CRC
       or in ``LOST_CELLS`` (specification, Cell accounting), except the
       open cells of a clock that never returns. A frame of which the core
       holds earlier cells is retired by timeout, and a frame that one of
       them starts is lost with no count.
     - The identity of Cell accounting checked at every quiet point of every
       top-level run that touches a link. ``make test-top-full``: the
       link_phases tests per reset kind and cell phase; smoke_link_phases in
       CI. Planted: the out-of-service count removed
       (``make test-top-accounting-plants``) and the link unit mutants.
   * - A3
     - The core took a link clock as stopped after four equal samples of its
       toggle and then wrote off the receiver's open cells and set its reset
       chains through asynchronous pins. With edge jitter at exactly three
       link clocks per core clock, equal samples come with the clock running
       (295 write-offs in 200 us at 10 ps).
     - serious
     - No asynchronous action of the core reaches the receiver. Both reset
       chains take their requests on link clock edges, and a stopped
       receiver takes them and resolves its open cells when its clock
       returns. The stop detector, the write-off and the direct sets are
       removed, and the crossing list has no stopped-clock exemption.
     - ``make test-top-full``: link_clock_jitter (exact 3:1 with 10 ps and
       30 ps jitter through a 64 us hold, cell accounting at every quiet
       point). Boundary check link_reset_edge in every run, its plant
       caught. ``make check-crossings``.
   * - A4
     - A link clock that stopped in service and returned 1.29 to 1.38 us
       after its last edge met the write-off, which came about 1.35 us after
       that edge, while it ran. A cut-off slot was then counted as lost.
     - serious
     - As A3. The hold and the open cells wait for the returning clock's
       own edges, whatever the length of the stop.
     - ``make test-top-full``: link_clock_return (gaps of 1.25 to 1.39 us
       at three phases against the core clock, cell accounting and no
       count jump).
   * - A5
     - The macro model has no reset, so a tier-2 read made just before a
       core reset was answered inside the reset or during the
       initialization. The answer decremented the reads in flight below
       zero, and no fill was ever sent again.
     - major
     - The core takes a tier-2 answer only after its initialization, which
       makes no read and lasts far longer than the read latency.
     - ``make test-egress-core``: core resets of 1 to 6 clocks, each with a
       read in flight, then the initialization and checked traffic.
   * - T1
     - The tier-2 order rule (no read in the clock after a write, fill before
       spill) was checked at the all-miss rate, for a fill queued behind a
       spill of its own context, and for the one-tier invariant.
     - held
     - None needed. At the all-miss rate the wait falls in an idle slot, and
       a backlog drains at 93.75 M SRAM cycles per second against 105 M.
     - ``make rates``: rate_all_miss. ``make test-top-full``:
       spill_refill_race. ``make model``: the message model with the fill
       first and the rule, and its two variants. The tier-2 macro model
       stops on a read after a write in every run.
