// Retire tests

  // planted faults, each of which one check must catch
  string retire_plant = "";
  bit    retire_plant_used;

  // row errors armed by cell header, and the flips waiting for their row write
  int          row_error_bits[int][$];
  int          row_errors_armed;
  int          row_errors_injected;
  logic [10:0] flip_queue_slot[$];
  int          flip_queue_bits[$][$];

  // First cells at the core port and retires at the frame engine. The stand-in build leaves out
  // the processes that drive and read some of these.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  bit          retire_watch;
  real         retire_core_open[int];
  real         retire_core_longest;
  real         retire_first_time;
  real         retire_last_time;
  int          retire_spacing[int];
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */

  typedef ref_cell cell_list_t[$];

  // source, priority, sequence, first and last
  function automatic int row_error_key(logic [25:0] header_fields);
    return int'(header_fields);
  endfunction

`ifndef FIC_TOP_STANDIN
  // Flip cell array bits through the block RAM model, one process per nine-bit column,
  // because a generate index in a hierarchical name must be a constant.
  localparam int CELL_COLUMNS = ROW_BITS / 9;

  logic [10:0] flip_slot;
  logic [8:0]  flip_masks[CELL_COLUMNS];
  event        flip_request;
  int          retire_beat[LINKS];

  for (genvar column = 0; column < CELL_COLUMNS; column++) begin : g_cell_flip
    always @(flip_request)
      if (flip_masks[column] != '0)
        dut.core.u_cellbuf.u_cell_array.g_row[0].g_column[column].g_dp16kd.ram.flip_bits(flip_slot,
                                                                                          flip_masks[column]);
  end

  // Sample at the falling edge, where the core's signals hold what the next rising edge takes.
  always @(negedge dut.core_clk) begin
    // flip one row written at an earlier edge
    if (flip_queue_slot.size() > 0) begin
      int bits[$];
      foreach (flip_masks[column]) flip_masks[column] = '0;
      bits = flip_queue_bits.pop_front();
      foreach (bits[i]) flip_masks[bits[i] / 9][bits[i] % 9] = 1'b1;
      flip_slot = flip_queue_slot.pop_front();
      row_errors_injected++;
      -> flip_request;
    end

    // find armed cells as their rows are written
    if (dut.core.u_cellbuf.row_write_enable) begin
      int key;
      key = row_error_key(dut.core.u_cellbuf.row_write_data[72 * 7 + 38 +: 26]);
      if (row_error_bits.exists(key)) begin
        flip_queue_slot.push_back(dut.core.u_cellbuf.row_write_slot);
        flip_queue_bits.push_back(row_error_bits[key]);
        row_error_bits.delete(key);
      end
    end

    // note when each first cell reaches the core port
    if (!dut.core.rst_n) begin
      retire_beat = '{default: 0};
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (dut.core.link_beat_valid[link] && dut.core.link_beat_ready[link]) begin
          // beat 0 holds the header, its context in bits 127 to 112 and first in bit 103
          if (retire_beat[link] == 0 && dut.core.link_beat_data[link][103])
            retire_core_open[int'(dut.core.link_beat_data[link][127:112])] = $realtime;
          retire_beat[link] = (retire_beat[link] + 1) % BEATS_PER_CELL;
        end
      end
    end

    // pass retires to the reference model
    if (retire_watch && dut.core.u_cellbuf.op_valid && dut.core.u_cellbuf.op_retire) begin
      int context_number;
      bit matched;
      context_number = int'(dut.core.u_cellbuf.op_context);
      matched = dut.core.u_cellbuf.op_state.open
             && dut.core.u_cellbuf.op_state.head == dut.core.u_cellbuf.op_retire_head
             && dut.core.u_cellbuf.op_state.stamp == dut.core.u_cellbuf.op_retire_stamp;
      if (matched && retire_plant == "lost_retire" && !retire_plant_used) begin
        retire_plant_used = 1'b1;
      end else begin
        if (matched && retire_core_open.exists(context_number)
            && $realtime - retire_core_open[context_number] > retire_core_longest)
          retire_core_longest = $realtime - retire_core_open[context_number];
        if (matched && model.frames_retired == 0) retire_first_time = $realtime;
        if (matched && model.frames_retired > 0 && $realtime - retire_last_time < 2_000.0) begin
          int clocks;
          clocks = int'(($realtime - retire_last_time) / 20.0);
          retire_spacing[clocks] = retire_spacing.exists(clocks) ? retire_spacing[clocks] + 1 : 1;
        end
        if (matched) retire_last_time = $realtime;
        model.frame_retired(context_number, matched, $realtime);
      end
    end
  end
`endif

  // free slots, or -1 where the design has no cell buffer to probe
  function automatic int retire_free_slots();
`ifndef FIC_TOP_STANDIN
    return int'(dut.core.free_slots);
`else
    return -1;
`endif
  endfunction

  // Lose one slot free on its way from egress to the free list.
  task automatic retire_plant_leak();
`ifndef FIC_TOP_STANDIN
    real start;
    start = $realtime;
    while (!dut.core.free_valid[0] && $realtime - start < 2_000_000.0) @(negedge dut.core_clk);
    force dut.core.free_valid = 2'b00;
    @(posedge dut.core_clk);
    #1;
    release dut.core.free_valid;
    $display("R5: planted fault, one slot free dropped at %0.3f ms", $realtime / 1.0e6);
`endif
  endtask

  // Arm bit errors in the row of one cell. A correctable row gets one bit in one or two lanes,
  // an uncorrectable row two bits in one lane (lane -1 picks one at random).
  function automatic void retire_arm(ref_cell entry, int kind, int lane = -1, bit two_lanes = 1'b0);
    int bits[$];
    int first_bit;
    int second_bit;
    if (lane < 0) lane = $urandom_range(7);
    first_bit = $urandom_range(71);
    second_bit = (first_bit + $urandom_range(71, 1)) % 72;
    bits.push_back(72 * lane + first_bit);
    if (kind == ROW_CORRECTABLE && two_lanes) bits.push_back(72 * ((lane + $urandom_range(7, 1)) % 8) + second_bit);
    if (kind == ROW_UNCORRECTABLE && !(retire_plant == "ecc_double" && !retire_plant_used))
      bits.push_back(72 * lane + second_bit);
    if (kind == ROW_CORRECTABLE && retire_plant == "ecc_single" && !retire_plant_used)
      bits.push_back(72 * lane + second_bit);
    if (retire_plant == "ecc_single" || retire_plant == "ecc_double") retire_plant_used = 1'b1;
    entry.row_error = kind;
    row_error_bits[row_error_key(entry.header[63:38])] = bits;
    row_errors_armed++;
  endfunction

  // first cell of a frame whose other cells never come
  function automatic ref_cell retire_partial(int link, int source, int priority_level, real hold);
    cell_list_t cells;
    traffic.add_frame(link, source, priority_level, 2 * PAYLOAD_BYTES, -1, 1);
    cells = traffic.queue[link];
    cells[$].hold_time = hold;
    return cells[$];
  endfunction

  // Merge two lists of cells by hold time, keeping each list's order.
  function automatic cell_list_t retire_merge(cell_list_t early, cell_list_t late);
    cell_list_t merged;
    while (early.size() > 0 || late.size() > 0) begin
      if (late.size() == 0 || (early.size() > 0 && early[0].hold_time <= late[0].hold_time))
        merged.push_back(early.pop_front());
      else
        merged.push_back(late.pop_front());
    end
    return merged;
  endfunction

  // Write TIMEOUT, tell the reference model, and check the value read back.
  task automatic retire_timeout_write(int ticks);
    logic [31:0] value;
    real issued;
    int told;
    issued = $realtime;
    told = (retire_plant == "early") ? ticks + 3 : ticks;
    if (retire_plant != "skip_write") register_write(REG_TIMEOUT, 32'(ticks));
    model.timeout_write(told, issued, $realtime);
    register_read(REG_TIMEOUT, value);
    if (retire_plant != "skip_write" && value != 32'(ticks > TIMEOUT_MAX_TICKS ? TIMEOUT_MAX_TICKS : ticks))
      fail($sformatf("TIMEOUT written %0d reads back %0d", ticks, value));
  endtask

  task automatic retire_start(string name);
    retire_watch = 1'b1;
    retire_plant_used = 1'b0;
    retire_core_open.delete();
    retire_core_longest = 0.0;
    retire_spacing.delete();
    row_errors_armed = 0;
    row_errors_injected = 0;
    row_error_bits.delete();

    // a row error armed for a cell that is never sent, or a slot lost in the first free
    if (retire_plant == "unsent_row") begin
      row_error_bits[-1] = '{0};
      row_errors_armed++;
    end
    if (retire_plant == "leak") fork retire_plant_leak(); join_none
`ifdef FIC_TOP_STANDIN
    fail($sformatf("%s needs the prototype's cell buffer", name));
`else
    if (retire_free_slots() != SLOTS) fail($sformatf("%s starts with %0d free slots", name, retire_free_slots()));
`endif
  endtask

  // wait for every partial frame to be retired, reporting each millisecond
  task automatic retire_wait(string name, real limit);
    real start;
    real report;
    start = $realtime;
    report = $realtime;
    while (model.open_frames() > 0 && $realtime - start < limit) begin
      #10_000;
      if ($realtime - report >= 1_000_000.0) begin
        report = $realtime;
        $display("R10: %s at %0.3f ms, %0d partial frames open, %0d retired, %0d free slots", name,
                 $realtime / 1.0e6, model.open_frames(), model.frames_retired, retire_free_slots());
      end
    end
    void'(model.frames_overdue($realtime));
  endtask

  // The free list must hold every slot once the frames have left.
  task automatic retire_check_slots(string name);
    real start;
    start = $realtime;
    while (retire_free_slots() != SLOTS && $realtime - start < 200_000.0) #1000;
    if (retire_free_slots() != SLOTS)
      fail($sformatf("%s: free list holds %0d of %0d slots", name, retire_free_slots(), SLOTS));
    if (row_errors_injected != row_errors_armed)
      fail($sformatf("%s: %0d row errors armed, %0d injected", name, row_errors_armed, row_errors_injected));
    if (model.retires_unmatched > 0)
      fail($sformatf("%s: %0d retires named a frame that was no longer open", name, model.retires_unmatched));
  endtask

  // Check the longest life against the 10 ms of the requirements, and against the bound of the
  // threshold measured from the core port.
  task automatic retire_check_life(string name, int threshold);
    real bound;
    real longest_pins;
    real longest_core;
    bound = real'(threshold + 1) * TIMEOUT_TICK_NS + TIMEOUT_SWEEP_NS + TIMEOUT_RETIRE_NS;
    longest_pins = model.life_longest;
    longest_core = retire_core_longest;
    if (retire_plant == "life") begin
      longest_pins += 10.0e6;
      longest_core += 10.0e6;
    end
    $display("R10: %s, %0d partial frames retired at threshold %0d, life %0.3f to %0.3f ms from the pins, longest %0.3f ms from the core port, bound %0.3f ms",
             name, model.frames_retired, threshold, model.life_shortest / 1.0e6, longest_pins / 1.0e6,
             longest_core / 1.0e6, bound / 1.0e6);
    if (longest_pins >= 10.0e6)
      fail($sformatf("%s: a partial frame lived %0.3f ms, limit 10 ms", name, longest_pins / 1.0e6));
    if (longest_core > bound)
      fail($sformatf("%s: a partial frame lived %0.3f ms from the core port, bound %0.3f ms", name,
                     longest_core / 1.0e6, bound / 1.0e6));
  endtask

  // spacing of retires that follow each other within 2 us, in core clocks
  task automatic retire_print_spacing();
    string text;
    int count;
    longint total;
    text = "";
    count = 0;
    total = 0;
    foreach (retire_spacing[clocks]) begin
      text = {text, $sformatf(" %0d:%0d", clocks, retire_spacing[clocks])};
      count += retire_spacing[clocks];
      total += longint'(clocks) * longint'(retire_spacing[clocks]);
    end
    if (count > 0)
      $display("R10: retire spacing in core clocks (clocks:retires)%s, mean %0.2f", text, real'(total) / real'(count));
  endtask

  // compare one counter's change with the model
  task automatic retire_check_counter(int index);
    logic [31:0] value;
    longint delta;
    register_read(REG_COUNTER_BASE + 12'(4 * index), value);
    delta = (longint'(value) - counters_before[index]) & 64'hFFFF_FFFF;
    if (delta != model.counters[index])
      fail($sformatf("counter %s is %0d, expected %0d", counter_name(index), delta, model.counters[index]));
  endtask

  // R5: single-bit errors in rows of every kind are corrected and counted
  task automatic test_ecc_single();
    int first;
    first = allocate_sources(16);
    for (int s = 0; s < 16; s++) map_source(first + s, s % PORTS);
    for (int f = 0; f < 40 * scale; f++) begin
      int source;
      int start;
      source = first + f % 16;
      start = traffic.queue[f % 2].size();
      traffic.add_frame(f % 2, source, 4, random_length(1, 6));
      if (f % 3 != 0) begin
        int index;
        index = start + $urandom_range(traffic.queue[f % 2].size() - start - 1);
        retire_arm(traffic.queue[f % 2][index], ROW_CORRECTABLE, -1, f % 5 == 1);
      end
    end
    traffic.interleave(0, 4);
    traffic.interleave(1, 4);
    $display("R5: %0d rows with single-bit errors armed", row_errors_armed);
    start_traffic();
    drain(3_000_000.0);
    retire_check_slots("r5_ecc_single");
  endtask

  // R5: double-bit errors in head, middle, last and header rows drop their frames as ECC
  task automatic test_ecc_double();
    int first;
    int dropped;
    first = allocate_sources(16);
    for (int s = 0; s < 16; s++) map_source(first + s, s % PORTS);
    for (int f = 0; f < 30 * scale; f++) begin
      int link;
      int start;
      int cells;
      link = f % 2;
      start = traffic.queue[link].size();
      traffic.add_frame(link, first + f % 16, 6, random_length(3, 8));
      cells = traffic.queue[link].size() - start;
      case (f % 6)
        0: retire_arm(traffic.queue[link][start], ROW_UNCORRECTABLE);
        1: retire_arm(traffic.queue[link][start + $urandom_range(cells - 2, 1)], ROW_UNCORRECTABLE);
        2: retire_arm(traffic.queue[link][start + cells - 1], ROW_UNCORRECTABLE);
        3: retire_arm(traffic.queue[link][start], ROW_UNCORRECTABLE, 7);
        default: ;
      endcase
      if (f % 6 < 4) dropped++;
    end
    traffic.interleave(0, 4);
    traffic.interleave(1, 4);
    $display("R5: %0d frames with a double-bit error in the head, a middle, the last or the header row", dropped);
    start_traffic();
    drain(3_000_000.0);

    // the contexts take clean frames again
    for (int s = 0; s < 16; s++) traffic.add_frame(s % 2, first + s, 6, random_length(1, 4));
    start_traffic();
    drain(2_000_000.0);

    // no partial-frame entry is left to retire
    retire_timeout_write(2);
    #300_000;
    retire_timeout_write(timeout_ticks);
    $display("R5: %0d frames dropped for ECC, %0d retires after a 128 us timeout", model.counters[COUNT_DROP_ECC],
             model.counters[COUNT_RETIRES]);
    retire_check_slots("r5_ecc_double");
  endtask

  // R5 review case: double-bit error in the header row of a partial frame's head, then its link lost
  task automatic test_head_ecc_timeout();
    logic [31:0] value;
    longint restarts_before;
    int source;
    real start;
    real took;
    ref_cell head;

    retire_timeout_write(4);
    random_traffic(1, 8, 60 * scale, 1, 4);
    foreach (traffic.queue[1][i]) traffic.queue[1][i].hold_time = 1_500.0 * real'(i / 2);
    random_traffic(0, 8, 10 * scale, 1, 3);

    // The rest of the frame never comes, and the link clock stops in the gap after its head.
    source = allocate_sources(1);
    head = retire_partial(0, source, 2, 20_000.0);
    retire_arm(head, ROW_UNCORRECTABLE, 7);
    start_traffic();

    start = $realtime;
    while (!(model.contexts.exists(head.context_number()) && model.contexts[head.context_number()].open)
           && $realtime - start < 500_000.0) #200;
    if (!model.contexts.exists(head.context_number())) fail("R5: head cell never sent");
    $display("R5: [%0t] head cell sent, stopping link A", $time);
    link_a.stop_duration = 10_000.0;
    restarts_before = link_a.restarts;
    link_a.stop_after_slot_word = 0;
    while (!link_a.stop_done && $realtime - start < 600_000.0) #100;
    if (!link_a.stop_done) fail("R5: link A clock never stopped");
    model.link_lost(0);
    #(link_a.stop_duration + 10.0);
    wait_restart(0, restarts_before, 1_000_000.0, took);
    if (took >= 0.0) $display("R5: link A back in service %0.1f us after its clock returned", took / 1000.0);
    link_a.stop_after_slot_word = -1;
    link_a.stop_done = 1'b0;

    retire_wait("r5_head_ecc_timeout", 1_000_000.0);
    drain(2_000_000.0);
    if (model.frames_retired != 1) fail($sformatf("R5: %0d partial frames retired, expected 1", model.frames_retired));
    register_read(REG_STATUS, value);
    if ((value & 32'h4) == 0) fail("R5: STATUS does not show link A lost");
    register_write(REG_STATUS, 32'h4);
    retire_check_life("r5_head_ecc_timeout", 4);
    retire_timeout_write(timeout_ticks);
    retire_check_slots("r5_head_ecc_timeout");
  endtask

  // R10: every slot heads a partial frame, at the capped threshold, with link B busy around the sweep
  task automatic test_timeout_cap();
    int partial_sources;
    int busy_sources;
    int busy_frames;
    real link_b_start;
    real start;

    model.lenient_order = 1'b1;
    retire_timeout_write(300);

    // 2,048 first cells on link A, some heads with double-bit errors
    partial_sources = allocate_sources(SLOTS / PRIORITIES);
    for (int s = 0; s < SLOTS / PRIORITIES; s++)
      for (int p = 0; p < PRIORITIES; p++) begin
        ref_cell head;
        head = retire_partial(0, partial_sources + s, p, 0.0);
        if (s % 32 == 5 && p == 3) retire_arm(head, ROW_UNCORRECTABLE);
      end

    // Link B starts 300 us before the first frame can be due, while the buffer is still full.
    link_b_start = real'(TIMEOUT_MAX_TICKS - 1) * TIMEOUT_TICK_NS - 300_000.0;
    busy_sources = allocate_sources(128);
    busy_frames = 2400;
    for (int s = 0; s < 128; s++) map_source(busy_sources + s, s % PORTS);
    for (int f = 0; f < busy_frames; f++)
      traffic.add_frame(1, busy_sources + $urandom_range(127), $urandom_range(PRIORITIES - 1), random_length(2, 6));
    traffic.interleave(1, 8);
    foreach (traffic.queue[1][i]) traffic.queue[1][i].hold_time = link_b_start;
    start_traffic();

    // every slot taken
    start = $realtime;
    while ((traffic.pending(0) > 0 || link_a.slot_cell != null || retire_free_slots() != 0)
           && $realtime - start < 1_000_000.0) #1000;
    $display("R10: %0.3f ms, %0d partial frames open, %0d free slots, %0d heads with double-bit errors",
             $realtime / 1.0e6, model.open_frames(), retire_free_slots(), row_errors_armed);
    if (model.open_frames() != SLOTS || retire_free_slots() != 0)
      fail($sformatf("R10: %0d partial frames open and %0d slots free, expected %0d and none",
                     model.open_frames(), retire_free_slots(), SLOTS));

    retire_wait("r10_timeout_cap", 11_000_000.0);
    $display("R10: %0d retires from %0.3f to %0.3f ms, %0.1f us", model.frames_retired, retire_first_time / 1.0e6,
             retire_last_time / 1.0e6, (retire_last_time - retire_first_time) / 1000.0);
    retire_print_spacing();
    drain(3_000_000.0);
    $display("R10: link B sent %0d frames, %0d received, buffer full drops counted at the end of the phase",
             busy_frames, model.frames_received);

    // lenient mode compares only some counters, so the timeout ones are checked here
    if (model.frames_retired != longint'(SLOTS)) fail($sformatf("R10: %0d partial frames retired, expected %0d",
                                                      model.frames_retired, SLOTS));
    retire_check_counter(COUNT_DROP_TIMEOUT);
    retire_check_counter(COUNT_RETIRES);
    retire_check_life("r10_timeout_cap", TIMEOUT_MAX_TICKS);
    retire_timeout_write(timeout_ticks);
    retire_check_slots("r10_timeout_cap");
  endtask

  // R10: every slot heads a partial frame whose context was pushed to tier 2, then TIMEOUT is
  // lowered below all their ages, so all 2,048 are due at once
  task automatic test_retire_burst();
    int partial_sources;
    int busy_sources;
    real start;
    real written;

    model.lenient_order = 1'b1;
    retire_timeout_write(TIMEOUT_MAX_TICKS);
    partial_sources = allocate_sources(SLOTS / PRIORITIES);
    for (int s = 0; s < SLOTS / PRIORITIES; s++)
      for (int p = 0; p < PRIORITIES; p++) void'(retire_partial(0, partial_sources + s, p, 0.0));
    if (retire_plant == "short_fill") void'(traffic.queue[0].pop_back());

    // One-cell frames of 4,096 other contexts find no slot, and their lookups evict the partial contexts.
    busy_sources = allocate_sources(512);
    for (int s = 0; s < 512; s++) map_source(busy_sources + s, s % PORTS);
    for (int p = 0; p < PRIORITIES; p++)
      for (int s = 0; s < 512; s++) traffic.add_frame(1, busy_sources + s, p, random_length(1, 1));
    foreach (traffic.queue[1][i]) traffic.queue[1][i].hold_time = 200_000.0;
    start_traffic();

    start = $realtime;
    while ((traffic.pending(0) > 0 || traffic.pending(1) > 0 || link_b.slot_cell != null)
           && $realtime - start < 2_000_000.0) #1000;
    #20_000;
    $display("R10: %0.3f ms, %0d partial frames open, %0d free slots, %0d cells of other contexts sent", $realtime / 1.0e6,
             model.open_frames(), retire_free_slots(), link_b.cells_finished);
    if (model.open_frames() != SLOTS || retire_free_slots() != 0)
      fail($sformatf("R10: %0d partial frames open and %0d slots free, expected %0d and none",
                     model.open_frames(), retire_free_slots(), SLOTS));

    written = $realtime;
    retire_timeout_write(2);
    retire_wait("r10_retire_burst", 2_000_000.0);
    $display("R10: %0d retires from %0.1f to %0.1f us after the TIMEOUT write, allowed %0.1f us",
             model.frames_retired, (retire_first_time - written) / 1000.0, (retire_last_time - written) / 1000.0,
             (TIMEOUT_SWEEP_NS + TIMEOUT_RETIRE_NS) / 1000.0);
    retire_print_spacing();
    if (retire_last_time - retire_first_time > TIMEOUT_RETIRE_NS)
      fail($sformatf("R10: %0d retires took %0.1f us, %0.1f us allowed for 2,048 at one per operation slot",
                     model.frames_retired, (retire_last_time - retire_first_time) / 1000.0, TIMEOUT_RETIRE_NS / 1000.0));
    drain(2_000_000.0);
    if (model.frames_retired != longint'(SLOTS)) fail($sformatf("R10: %0d partial frames retired, expected %0d",
                                                                model.frames_retired, SLOTS));
    retire_check_counter(COUNT_DROP_TIMEOUT);
    retire_check_counter(COUNT_RETIRES);
    retire_timeout_write(timeout_ticks);
    retire_check_slots("r10_retire_burst");
  endtask

  // R10: the reset value of TIMEOUT governs partial frames in light traffic
  task automatic test_timeout_default();
    logic [31:0] value;
    longint restarts_a;
    longint restarts_b;
    cell_list_t background;
    cell_list_t partials;
    cell_list_t early;
    cell_list_t late;
    real took;
    int first;

    // Reset the core after another value is written, so the default comes from the reset.
    retire_watch = 1'b0;
    model.lenient_order = 1'b1;
    retire_timeout_write(7);
    link_a.uncertain_window = 1'b1;
    link_a.expect_restart = 1'b1;
    link_b.uncertain_window = 1'b1;
    link_b.expect_restart = 1'b1;
    restarts_a = link_a.restarts;
    restarts_b = link_b.restarts;
    register_write(SHELL_CONTROL, 32'h1);
    model.core_reset();
    model.timeout_write(TIMEOUT_DEFAULT_TICKS, $realtime, $realtime);
    wait_core_ready(3_000_000.0);
    wait_restart(0, restarts_a, 1_000_000.0, took);
    wait_restart(1, restarts_b, 1_000_000.0, took);
    if (took >= 0.0) $display("R10: [%0t] links in service after the core reset", $time);
    register_read(REG_TIMEOUT, value);
    $display("R10: [%0t] core reset, TIMEOUT reads %0d", $time, value);
    if (value != 32'(TIMEOUT_DEFAULT_TICKS))
      fail($sformatf("R10: TIMEOUT reads %0d after a core reset, default %0d", value, TIMEOUT_DEFAULT_TICKS));
    model.finish_frames();
    read_counters(counters_before, shell_before);
    model.clear_counts();
    model.lenient_order = 1'b0;
    for (int s = 0; s < next_source; s++) model.map_history.delete(s);
    retire_watch = 1'b1;

    // light traffic at the start and across the retire time, 32 partial frames per link
    first = allocate_sources(64);
    for (int link = 0; link < LINKS; link++) begin
      for (int s = 0; s < 32; s++) begin
        ref_cell head;
        head = retire_partial(link, first + 32 * link + s, 1, 2_000.0 * real'(s));
        if (s == 9) retire_arm(head, ROW_UNCORRECTABLE);
      end
      partials = traffic.queue[link];
      traffic.queue[link].delete();
      random_traffic(link, 8, 20 * scale, 1, 4);
      foreach (traffic.queue[link][i]) traffic.queue[link][i].hold_time = 10_000.0 * real'(i);
      early = traffic.queue[link];
      traffic.queue[link].delete();
      random_traffic(link, 8, 20 * scale, 1, 4);
      foreach (traffic.queue[link][i]) traffic.queue[link][i].hold_time = 7_700_000.0 + 10_000.0 * real'(i);
      late = traffic.queue[link];
      background = retire_merge(early, late);
      traffic.queue[link] = retire_merge(background, partials);
    end
    start_traffic();

    retire_wait("r10_timeout_default", 9_000_000.0);
    drain(2_000_000.0);
    retire_check_life("r10_timeout_default", TIMEOUT_DEFAULT_TICKS);
    retire_check_slots("r10_timeout_default");
    phase_check_shell = 1'b0;
  endtask

  // R10: TIMEOUT written in mid-traffic applies to the frames already open
  task automatic test_timeout_write();
    cell_list_t background[LINKS];
    cell_list_t partials[LINKS];
    real group_time[3];
    real traffic_start;
    int first;

    retire_timeout_write(TIMEOUT_MAX_TICKS);
    group_time = '{0.0, 1_100_000.0, 1_700_000.0};

    // background frames every 8 us for 3.2 ms, and 16 partial frames per link in each group
    first = allocate_sources(96);
    for (int link = 0; link < LINKS; link++) begin
      random_traffic(link, 8, 400, 1, 4);
      foreach (traffic.queue[link][i]) traffic.queue[link][i].hold_time = 8_000.0 * real'(i / 3);
      background[link] = traffic.queue[link];
      traffic.queue[link].delete();
      for (int group = 0; group < 3; group++)
        for (int s = 0; s < 16; s++)
          void'(retire_partial(link, first + 48 * link + 16 * group + s, 0, group_time[group] + 1_000.0 * real'(s)));
      partials[link] = traffic.queue[link];
      traffic.queue[link] = retire_merge(background[link], partials[link]);
    end
    start_traffic();
    traffic_start = $realtime;

    // Lower the threshold below the age of group 0, which must go within a sweep.
    #1_000_000;
    $display("R10: [%0t] TIMEOUT 146 to 8 with %0d partial frames open", $time, model.open_frames());
    retire_timeout_write(8);

    // Raise it while group 2 is three ticks old, which must extend its life.
    #(traffic_start + group_time[2] + 3.0 * TIMEOUT_TICK_NS - $realtime);
    $display("R10: [%0t] TIMEOUT 8 to 20 with %0d partial frames open, %0d retired", $time, model.open_frames(),
             model.frames_retired);
    retire_timeout_write(20);

    retire_wait("r10_timeout_write", 3_000_000.0);
    drain(2_000_000.0);
    if (model.frames_retired != 96) fail($sformatf("R10: %0d partial frames retired, expected 96", model.frames_retired));
    retire_check_life("r10_timeout_write", 20);
    retire_timeout_write(timeout_ticks);
    retire_check_slots("r10_timeout_write");
  endtask

  task automatic retire_tests(string name, inout bit found);
    if (retire_plant == "") void'($value$plusargs("retire_plant=%s", retire_plant));
    case (name)
      "r5_ecc_single", "r5_ecc_double", "r5_head_ecc_timeout",
      "r10_timeout_cap", "r10_timeout_default", "r10_timeout_write", "r10_retire_burst": begin
        found = 1'b1;
        retire_start(name);
        case (name)
          "r5_ecc_single":       test_ecc_single();
          "r5_ecc_double":       test_ecc_double();
          "r5_head_ecc_timeout": test_head_ecc_timeout();
          "r10_timeout_cap":     test_timeout_cap();
          "r10_timeout_default": test_timeout_default();
          "r10_retire_burst":    test_retire_burst();
          default:               test_timeout_write();
        endcase
        retire_watch = 1'b0;
      end
      default: found = found;
    endcase
  endtask
