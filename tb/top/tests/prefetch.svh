// Prefetched ways evicted before use

`define FIC_LOOKUP dut.core.u_context

// Frames of 64 contexts of one tier-1 set, half of them on each link, mixed with frames of 64
// contexts that each have a set of their own. Between hot cells the cold ones let a set fall to
// one pin, so the lookahead prefetches hot contexts, and the hot cells behind them then pin
// every way and make demand misses take the oldest soft-pinned way, which can be a prefetched
// one whose cell is still queued.
task automatic test_prefetch_evicted();
  int hot[64];
  int cold[64];
  int set;
  int cells_per_link;
  string plant;
  logic [31:0] value;
  longint drops_before[COUNTERS];
  longint drops_after[COUNTERS];
  longint shell_start[16];
  longint shell_end[16];
  longint cells_built;

  // probe results
  bit     measuring;
  int     prefetch_fills;
  int     evictions;
  int     evictions_soft;
  int     refills;
  int     refetched;
  int     pattern_operations;
  int     decided;
  longint entry_clock[$];
  int     entry_context[$];
  bit     entry_waited[$];
  bit     in_stretch[$];
  longint held_reads[$];
  longint accesses[$];
  bit     prefetch_spilled[int];
  int     prefetch_operation[int];
  longint prefetch_clock[int];
  string  eviction_note[int];
  bit     evicted[int];
  bit     stretch_pending[int];

  int hot_percent;
  int window;

  if (!$value$plusargs("prefetch_plant=%s", plant)) plant = "";
  if (!$value$plusargs("prefetch_hot_percent=%d", hot_percent)) hot_percent = 55;
  if (!$value$plusargs("prefetch_window=%d", window)) window = 32;
  cells_per_link = 4000 * scale;

  // pick the contexts, the plant spreading the hot ones over sets of their own
  set = $urandom_range(T1_SETS - 1);
  for (int i = 0; i < 64; i++) begin
    // upper bits 32 to 95 keep these sources above the ones that bring-up allocates
    hot[i] = plant == "spread" ? context_in_set((set + 200 + 3 * i) % T1_SETS, 32 + i)
                               : context_in_set(set, 32 + i);
    cold[i] = context_in_set((set + 1 + 7 * i) % T1_SETS, 32 + (i + 17) % 64);
    map_source(hot[i] >> 3, (hot[i] >> 3) % PORTS);
    map_source(cold[i] >> 3, (cold[i] >> 3) % PORTS);
  end
  $display("[%0t] d6_prefetch_evicted: 64 contexts of set %0d and 64 of other sets, %0d cells a link, %0d percent hot, window %0d%s",
           $time, set, cells_per_link, hot_percent, window, plant == "" ? "" : {", plant ", plant});

  // Read the counters and start the probe before any frame is queued, because the links send
  // as soon as a frame is queued and the probe numbers operations from the first entry.
  read_counters(drops_before, shell_start);

  // Follow every allocation, every operation entry and the tier-2 port on the falling edge. A
  // demand victim that is allocated and clean is a prefetched way that no operation has used,
  // because a demand compare sets the dirty bit. Its stretch runs from the operation that was
  // last to enter when the way was prefetched to the entry after that of the evicted cell, so it
  // holds the prefetch fill, the eviction and the demand fill. An interval between entries
  // counts only where an operation waited at every slot start in it.
  measuring = 1'b1;
  fork
    begin
      longint clock;
      bit     extended;
      clock = 0;
      extended = 1'b0;
      while (measuring) begin
        @(negedge dut.core_clk);
        clock++;

        // entries, and slot starts with nothing to take
        if (`FIC_LOOKUP.entry_valid) begin
          int context_number;
          context_number = int'(`FIC_LOOKUP.entry_op.context_number);
          entry_clock.push_back(clock);
          entry_context.push_back(context_number);
          entry_waited.push_back(1'b1);
          in_stretch.push_back(stretch_pending.num() != 0);
          if (stretch_pending.exists(context_number)) stretch_pending.delete(context_number);
        end else if (`FIC_LOOKUP.ready && `FIC_LOOKUP.phase == 2'd0 && !`FIC_LOOKUP.waiting_valid
                     && !`FIC_LOOKUP.cell_available && !`FIC_LOOKUP.retire_available) begin
          if (entry_waited.size() != 0) entry_waited[entry_waited.size() - 1] = 1'b0;
        end

        // prefetch allocations and the spill each one queued
        if (`FIC_LOOKUP.push_valid && !`FIC_LOOKUP.decide_demand) begin
          prefetch_fills++;
          prefetch_spilled[int'(`FIC_LOOKUP.decide_context)] = `FIC_LOOKUP.push_spill;
          prefetch_operation[int'(`FIC_LOOKUP.decide_context)] = entry_clock.size() == 0 ? 0 : entry_clock.size() - 1;
          prefetch_clock[int'(`FIC_LOOKUP.decide_context)] = clock;
        end

        // demand decisions, one per operation in entry order
        if (`FIC_LOOKUP.decide_valid && `FIC_LOOKUP.decide_demand && !`FIC_LOOKUP.decide_stall) begin
          int operation;
          int context_number;
          operation = decided;
          decided++;
          context_number = int'(`FIC_LOOKUP.decide_context);
          if (`FIC_LOOKUP.push_valid) begin
            int way;
            way = int'(`FIC_LOOKUP.decide_way);
            if (`FIC_LOOKUP.decide_snapshot[way].state != 2'd0 && !`FIC_LOOKUP.decide_snapshot[way].dirty) begin
              int victim;
              bit entered;
              victim = int'(`FIC_LOOKUP.decide_snapshot[way].tag);
              evictions++;
              if (`FIC_LOOKUP.decide_soft[way] && !`FIC_LOOKUP.decide_hard[way]) evictions_soft++;
              evicted[victim] = prefetch_spilled.exists(victim) ? prefetch_spilled[victim] : 1'b0;
              eviction_note[victim] = $sformatf("context %04h prefetched at clock %0d%s, evicted at %0d by %04h",
                                                victim, prefetch_clock.exists(victim) ? prefetch_clock[victim] : -1,
                                                evicted[victim] ? " with a spill" : "", clock, context_number);

              // open the stretch at the prefetch, unless the victim's cell entered already
              entered = 1'b0;
              for (int k = prefetch_operation.exists(victim) && prefetch_operation[victim] < operation
                           ? prefetch_operation[victim] : operation;
                   k < in_stretch.size(); k++) begin
                in_stretch[k] = 1'b1;
                if (k > operation && entry_context[k] == victim) entered = 1'b1;
              end
              if (!entered) stretch_pending[victim] = 1'b1;
            end
            if (evicted.exists(context_number)) begin
              refills++;
              if (evicted[context_number] && `FIC_LOOKUP.push_spill) pattern_operations++;
              $display("[%0t] d6_prefetch_evicted: %s, demand fill at %0d%s", $time, eviction_note[context_number],
                       clock, `FIC_LOOKUP.push_spill ? " with a spill" : "");
              evicted.delete(context_number);
            end
          end else if (evicted.exists(context_number)) begin
            refetched++;
            evicted.delete(context_number);
          end
        end

        // tier-2 accesses, and fills held for the clock after a write
        if (`FIC_LOOKUP.t2_request_valid) accesses.push_back(clock);
        if (`FIC_LOOKUP.u_tier2.init_done && `FIC_LOOKUP.u_tier2.queue_count != '0
            && !`FIC_LOOKUP.u_tier2.head.fill_sent && `FIC_LOOKUP.u_tier2.read_credit
            && `FIC_LOOKUP.u_tier2.after_write)
          held_reads.push_back(clock);

        // Planted fault: delay every state read by two clocks, which must show in the clocks per
        // operation. The register takes its own value again from the next state read on.
        if (plant == "slow") begin
          if (`FIC_LOOKUP.state_read_go) extended = 1'b0;
          @(posedge dut.core_clk);
          #1;
          if (`FIC_LOOKUP.spacing == 2'd1 && !extended) begin
            `FIC_LOOKUP.spacing = 2'd3;
            extended = 1'b1;
          end
        end
      end
    end
  join_none

  // build frames of one to five cells, a share of the cells hot
  cells_built = traffic.cells_built;
  for (int link = 0; link < LINKS; link++) begin
    int built;
    built = 0;
    while (built < cells_per_link) begin
      int context_number;
      int length;
      context_number = $urandom_range(99) < hot_percent ? hot[2 * $urandom_range(31) + link] : cold[2 * $urandom_range(31) + link];
      length = random_length(1, 5);
      traffic.add_frame(link, context_number >> 3, context_number & 7, length);
      built += (length + PAYLOAD_BYTES - 1) / PAYLOAD_BYTES;
    end
    traffic.interleave(link, window);
  end
  cells_built = traffic.cells_built - cells_built;

  start_traffic();
  drain(4_000_000.0);
  #20_000;
  measuring = 1'b0;
  #1_000;

  // clocks per operation over the stretches, and the tier-2 port in them
  begin
    longint stretch_clocks;
    int     stretch_operations;
    longint worst;
    int     stretch_accesses;
    int     stretch_held;
    int     access_index;
    int     held_index;
    stretch_clocks = 0;
    stretch_operations = 0;
    worst = 0;
    stretch_accesses = 0;
    stretch_held = 0;
    access_index = 0;
    held_index = 0;
    for (int k = 0; k + 1 < entry_clock.size(); k++) begin
      longint start;
      longint finish;
      if (!in_stretch[k] || !entry_waited[k]) continue;
      start = entry_clock[k];
      finish = entry_clock[k + 1];
      stretch_clocks += finish - start;
      stretch_operations++;
      if (finish - start > worst) worst = finish - start;
      while (access_index < accesses.size() && accesses[access_index] < start) access_index++;
      while (access_index < accesses.size() && accesses[access_index] < finish) begin
        stretch_accesses++;
        access_index++;
      end
      while (held_index < held_reads.size() && held_reads[held_index] < start) held_index++;
      while (held_index < held_reads.size() && held_reads[held_index] < finish) begin
        stretch_held++;
        held_index++;
      end
    end

    $display("[%0t] d6_prefetch_evicted: %0d operations, %0d prefetch fills", $time, entry_clock.size(),
             prefetch_fills);
    $display("[%0t] d6_prefetch_evicted: prefetched ways evicted before use: %0d (%0d soft-pinned by their cell)",
             $time, evictions, evictions_soft);
    $display("[%0t] d6_prefetch_evicted: evicted cells refilled on demand: %0d, refetched by a later cell: %0d",
             $time, refills, refetched);
    $display("[%0t] d6_prefetch_evicted: operations with a prefetch fill, a demand fill and both spills: %0d", $time,
             pattern_operations);
    if (stretch_operations != 0) begin
      real mean;
      mean = real'(stretch_clocks) / real'(stretch_operations);
      $display("[%0t] d6_prefetch_evicted: clocks per operation: %0.2f (%0d clocks, %0d operations, worst %0d)",
               $time, mean, stretch_clocks, stretch_operations, worst);
      $display("[%0t] d6_prefetch_evicted: tier-2 accesses per operation in the stretches: %0.2f, fills held after a write: %0d of %0d in the run",
               $time, real'(stretch_accesses) / real'(stretch_operations), stretch_held, held_reads.size());
      if (mean > 5.0)
        fail($sformatf("d6_prefetch_evicted: %0.2f clocks per operation over the stretches, budget 5", mean));
    end else begin
      fail("d6_prefetch_evicted: no operation waited in a stretch, so the clocks per operation were not measured");
    end
  end

  if (decided != entry_clock.size())
    fail($sformatf("d6_prefetch_evicted: %0d operations entered and %0d decided", entry_clock.size(), decided));
  if (evictions == 0) fail("d6_prefetch_evicted: no prefetched way was evicted before use");
  if (evictions_soft != evictions)
    fail($sformatf("d6_prefetch_evicted: %0d evicted ways were not soft-pinned", evictions - evictions_soft));
  if (pattern_operations == 0)
    fail("d6_prefetch_evicted: no operation needed a prefetch fill, a demand fill and both spills");
  if (stretch_pending.num() != 0)
    fail($sformatf("d6_prefetch_evicted: %0d evicted cells never reached the lookup", stretch_pending.num()));
  if (evicted.num() != 0)
    fail($sformatf("d6_prefetch_evicted: %0d evicted contexts never decided again", evicted.num()));

  // nothing dropped, every cell delivered
  read_counters(drops_after, shell_end);
  for (int counter = int'(COUNT_DROP_SEQUENCE); counter <= int'(COUNT_DROP_EGRESS_RESET); counter++)
    if (((drops_after[counter] - drops_before[counter]) & 64'hFFFF_FFFF) != 0) begin
      counter_index_t index;
      index = counter_index_t'(counter);
      fail($sformatf("d6_prefetch_evicted: %s rose by %0d", index.name(),
                     (drops_after[counter] - drops_before[counter]) & 64'hFFFF_FFFF));
    end
  for (int index = 0; index < 4; index++)
    if (((shell_end[index] - shell_start[index]) & 64'hFFFF_FFFF) != 0)
      fail($sformatf("d6_prefetch_evicted: shell counter %0d (CRC drops and lost cells) rose by %0d", index,
                     (shell_end[index] - shell_start[index]) & 64'hFFFF_FFFF));
  register_read(REG_COUNTER_BASE + 12'(4 * COUNT_STALL_CYCLES), value);
  $display("[%0t] d6_prefetch_evicted: %0d cells delivered of %0d sent, STALL_CYCLES %0d", $time,
           model.cells_delivered, cells_built, value);
  if (model.cells_delivered != cells_built)
    fail($sformatf("d6_prefetch_evicted: %0d cells delivered of %0d sent", model.cells_delivered, cells_built));
endtask

task automatic prefetch_tests(string name, inout bit found);
  case (name)
    "d6_prefetch_evicted": begin
      found = 1'b1;
      test_prefetch_evicted();
    end
    default: found = found;
  endcase
endtask

`undef FIC_LOOKUP
