// Per-priority drop counter tests

  localparam int COUNTER_SWEEP_CLOCKS = 128;
  localparam int COUNTER_EITHER_CLOCKS = 25;

  // register port at the core, in core clocks
  longint counter_clock;
  longint counter_request_clock;
  bit     counter_request_open;
  longint counter_requests;
  int     counter_reply_limit = 8;
  int     counter_reply_longest;
  longint counter_replies_late;
  longint counter_reset_end;

  // core-port accesses after a core reset, logged while counter_log_accesses is set
  typedef struct {
    longint      after_reset;
    bit          write;
    logic [11:0] address;
  } counter_access_t;

  bit              counter_log_accesses;
  counter_access_t counter_accesses[$];

  // drops raised for two per-reason counters, and the clock of each write to two addresses
  int          counter_watch[2] = '{-1, -1};
  longint      counter_raised[2][$];
  logic [11:0] counter_write_address[2];
  longint      counter_write_clocks[2][$];

  // merge load while watched: clocks, clocks with an access, the longest run of such clocks, and
  // the most events each queue held
  bit     counter_merge_watch;
  longint counter_merge_clocks;
  longint counter_merge_busy;
  int     counter_merge_run;
  int     counter_merge_run_longest;
  int     counter_queue_most[3];

  // lane ends at the core per context
  longint counter_not_ready[int];
  longint counter_ecc_ends[int];

  // Sample at the falling edge, where the core's registers hold what the next rising edge takes.
  always @(negedge dut.core_clk) begin
    counter_clock++;
    if (!dut.core_rst_n) counter_reset_end = -1;
    else if (counter_reset_end < 0) counter_reset_end = counter_clock;

    // reply time of every core register access
    if (dut.reg_response_valid && counter_request_open) begin
      int clocks;
      clocks = int'(counter_clock - counter_request_clock);
      if (clocks > counter_reply_longest) counter_reply_longest = clocks;
      if (clocks > counter_reply_limit) begin
        counter_replies_late++;
        if (counter_replies_late <= 3)
          $display("[%0t] counters: reply %0d clocks after its request", $time, clocks);
      end
      counter_request_open = 1'b0;
    end
    if (dut.reg_request_valid && dut.core_rst_n) begin
      counter_requests++;
      counter_request_clock = counter_clock;
      counter_request_open = 1'b1;
      if (counter_log_accesses)
        counter_accesses.push_back('{counter_clock - counter_reset_end, dut.reg_request_write,
                                     dut.reg_request_address});
      for (int w = 0; w < 2; w++)
        if (dut.reg_request_write && dut.reg_request_address == counter_write_address[w])
          counter_write_clocks[w].push_back(counter_clock);
    end
    if (!dut.core_rst_n) counter_request_open = 1'b0;

    // drops raised for the watched per-reason counters, one entry per unit
    for (int w = 0; w < 2; w++)
      if (counter_watch[w] >= 0 && dut.core_rst_n)
        for (int unit = 0; unit < 5; unit++)
          if (dut.core.u_regs.count_increment[unit][counter_watch[w]]) counter_raised[w].push_back(counter_clock);

    // merge load
    if (counter_merge_watch) begin
      counter_merge_clocks++;
      if (dut.core.u_drop_counters.access_valid) begin
        counter_merge_busy++;
        counter_merge_run++;
        if (counter_merge_run > counter_merge_run_longest) counter_merge_run_longest = counter_merge_run;
      end else begin
        counter_merge_run = 0;
      end
      if (int'(dut.core.u_drop_counters.g_queue[0].count) > counter_queue_most[0])
        counter_queue_most[0] = int'(dut.core.u_drop_counters.g_queue[0].count);
      if (int'(dut.core.u_drop_counters.g_queue[1].count) > counter_queue_most[1])
        counter_queue_most[1] = int'(dut.core.u_drop_counters.g_queue[1].count);
      if (int'(dut.core.u_drop_counters.g_queue[2].count) > counter_queue_most[2])
        counter_queue_most[2] = int'(dut.core.u_drop_counters.g_queue[2].count);
    end

    // frames that egress ends as not ready or with an uncorrectable row
    for (int lane = 0; lane < 2; lane++)
      if (dut.core.u_egress.end_valid[lane] && dut.core.u_egress.end_kind[lane] != 2'd0) begin
        int context_number;
        context_number = int'({dut.core.u_egress.end_source[lane], dut.core.u_egress.end_priority[lane]});
        if (dut.core.u_egress.end_kind[lane] == 2'd2)
          counter_not_ready[context_number] = counter_not_ready.exists(context_number)
                                              ? counter_not_ready[context_number] + 1 : 1;
        else
          counter_ecc_ends[context_number] = counter_ecc_ends.exists(context_number)
                                             ? counter_ecc_ends[context_number] + 1 : 1;
      end
  end

  initial counter_reset_end = -1;

  // Planted fault: as the frame engine raises a drop, its queue of two is shown holding three,
  // so the drop overflows it. The design's own bound check must stop the run.
  initial begin
    string plant;
    if ($value$plusargs("counter_plant=%s", plant) && plant == "queue_overflow") begin
      wait (dut.core_rst_n && dut.core.core_ready);
      forever begin
        @(posedge dut.core_clk);
        #1;
        if (dut.core.u_drop_counters.push_valid[0] != '0) begin
          // The entries shown are fresh, so the queue's age check passes them and only its bound fires.
          dut.core.u_drop_counters.g_queue[0].count = 4'd3;
`ifndef SYNTHESIS
          dut.core.u_drop_counters.g_queue[0].ages[0] = 1;
          dut.core.u_drop_counters.g_queue[0].ages[1] = 1;
`endif
          $display("[%0t] counters: planted fault queue_overflow, frame engine drop queue shown holding three", $time);
          break;
        end
      end
    end
  end

  function automatic void counter_start(string name);
    counter_read_plant(name);
    counter_not_ready.delete();
    counter_ecc_ends.delete();
    counter_reply_limit = counter_planted("reply_limit") ? 1 : 8;
    counter_reply_longest = 0;
    counter_replies_late = 0;
    counter_requests = 0;
  endfunction

  // wait until the emulators have sent every cell and the core has taken them off both link FIFOs
  task automatic counter_wait_links(string name, real limit);
    real start;
    start = $realtime;
    while ((traffic.pending(0) > 0 || traffic.pending(1) > 0 || link_a.slot_cell != null || link_b.slot_cell != null)
           && $realtime - start < limit) #1000;
    #1000;
    while (dut.core.link_fifo_empty != 2'b11 && $realtime - start < limit) #1000;
    #2000;
    if (traffic.pending(0) > 0 || traffic.pending(1) > 0 || dut.core.link_fifo_empty != 2'b11)
      fail($sformatf("%s: %0d and %0d cells still waiting on the links", name, traffic.pending(0), traffic.pending(1)));
  endtask

  function automatic void counter_check_replies(string name, longint least);
    $display("[%0t] %s: %0d core register requests, longest reply %0d clocks", $time, name, counter_requests,
             counter_reply_longest);
    if (counter_replies_late > 0)
      fail($sformatf("%s: %0d replies later than %0d clocks, the longest %0d", name, counter_replies_late,
                     counter_reply_limit, counter_reply_longest));
    if (counter_requests < least)
      fail($sformatf("%s: only %0d core register requests seen, %0d expected", name, counter_requests, least));
  endfunction

  // Reasons 2 to 8 at two or more priorities each, exact, and the unused addresses.
  task automatic test_counter_reasons(string name);
    localparam int QUOTA_PORT = 7;
    int quota_first;
    int ecc_first;
    int partial_first;
    int probe_first;
    int partial_contexts;
    int cells_left;
    real start;

    counter_start(name);
    retire_start(name);
    counter_check_unused(name, 1'b1);

    // frames of two contexts on a port with no quota
    quota_first = allocate_sources(2);
    map_source(quota_first, QUOTA_PORT);
    map_source(quota_first + 1, QUOTA_PORT);
    register_write(REG_QUOTA_BASE + 12'(4 * QUOTA_PORT), 32'd0);
    model.egress_drop[(quota_first << 3) | 1] = '{DROP_PORT_QUOTA, QUOTA_PORT};
    model.egress_drop[((quota_first + 1) << 3) | 6] = '{DROP_PORT_QUOTA, QUOTA_PORT};
    for (int f = 0; f < 6; f++) begin
      counter_add_frame(0, quota_first, 1, random_length(1, 5));
      counter_add_frame(1, quota_first + 1, 6, random_length(1, 5));
    end

    // uncorrectable rows at two priorities
    ecc_first = allocate_sources(2);
    map_source(ecc_first, 2);
    map_source(ecc_first + 1, 3);
    for (int f = 0; f < 6; f++) begin
      int start_index;
      start_index = traffic.queue[0].size();
      counter_add_frame(0, ecc_first, 6, random_length(2, 4));
      if (f % 2 == 0) retire_arm(traffic.queue[0][start_index + 1], ROW_UNCORRECTABLE);
      start_index = traffic.queue[1].size();
      counter_add_frame(1, ecc_first + 1, 7, random_length(1, 3));
      if (f % 2 == 1) retire_arm(traffic.queue[1][start_index], ROW_UNCORRECTABLE);
    end

    // sequence, orphan and oversize drops
    counter_ingress_drops(2);
    start_traffic();
    drain(3_000_000.0);
    register_write(REG_QUOTA_BASE + 12'(4 * QUOTA_PORT), 32'd1024);
    model.egress_drop.delete((quota_first << 3) | 1);
    model.egress_drop.delete(((quota_first + 1) << 3) | 6);
    $display("[%0t] %s: quota, ECC, sequence, orphan and oversize traffic done", $time, name);

    // Fill the buffer with partial frames of 27 cells at every priority, then send one-cell
    // frames that find no slot. A lower timeout then retires the partial frames.
    retire_timeout_write(TIMEOUT_MAX_TICKS);
    clear_buffer_watch();
    model.defer_intake = 1'b1;
    buffer_watch_intake = 1'b1;
    partial_contexts = (SLOTS + 26) / 27;
    partial_first = allocate_sources((partial_contexts + PRIORITIES - 1) / PRIORITIES);
    cells_left = SLOTS;
    for (int i = 0; i < partial_contexts; i++) begin
      int cells;
      cells = cells_left < 27 ? cells_left : 27;
      cells_left -= cells;
      traffic.add_frame(i % 2, partial_first + i / PRIORITIES, i % PRIORITIES, PAYLOAD_BYTES * (cells + 1), -1, cells);
    end
    traffic.interleave(0, 6);
    traffic.interleave(1, 6);
    probe_first = allocate_sources(2);
    map_source(probe_first, 4);
    map_source(probe_first + 1, 5);
    start_traffic();
    counter_wait_links(name, 1_000_000.0);
    start = $realtime;
    while (model.cells_awaiting() > 0 && $realtime - start < 100_000.0) #1000;
    $display("[%0t] %s: %0d partial frames hold the buffer, %0d slots free, %0d cells went without a slot", $time,
             name, model.open_frames(), free_slots_seen, cells_without_slot);
    for (int f = 0; f < 3; f++) begin
      traffic.add_frame(0, probe_first, 3, random_length(1, 1));
      traffic.add_frame(1, probe_first + 1, 5, random_length(1, 1));
    end
    start_traffic();
    counter_wait_links(name, 500_000.0);
    start = $realtime;
    while (model.cells_awaiting() > 0 && $realtime - start < 100_000.0) #1000;
    retire_timeout_write(2);
    retire_wait(name, 2_000_000.0);
    retire_timeout_write(timeout_ticks);
    drain(2_000_000.0);
    buffer_watch_intake = 1'b0;
    model.defer_intake = 1'b0;
    retire_check_slots(name);
    if (cells_without_slot == 0) fail($sformatf("%s: no cell went without a slot", name));
    counter_require_spread(name, model.priority_drops, int'(DROP_SEQUENCE), int'(DROP_ECC));
  endtask

  bit counter_reading;

  // Read per-priority counters back to back until told to stop, one address after another. With
  // no host write, no counter may read less than it did before.
  task automatic counter_read_loop(string name);
    int index;
    logic [31:0] value;
    logic [31:0] last[72];
    foreach (last[i]) last[i] = '0;
    index = 0;
    while (counter_reading) begin
      int word;
      word = index % 72;
      register_read(priority_drop_address(PRIORITY_DROP_FIRST + word / PRIORITIES, word % PRIORITIES), value);
      if (value < last[word])
        fail($sformatf("%s: %03h read %0d after %0d", name,
                       priority_drop_address(PRIORITY_DROP_FIRST + word / PRIORITIES, word % PRIORITIES), value, last[word]));
      last[word] = value;
      index++;
    end
  endtask

  // D2: ECC drops at every frame end of a backlog after an Ethernet outage, and two drops per
  // operation from a link restarting on many open frames, with host reads throughout.
  task automatic test_counter_burst(string name);
    int open_contexts;
    int backlog_frames;
    int open_first;
    int backlog_first;
    int backlog_sources;
    int backlog_bytes;
    longint restarts_before;
    longint requests_before;
    longint ecc_seen;
    real took;
    real start;
    real burst_start;

    counter_start(name);
    open_contexts = 75 * PRIORITIES;
    backlog_frames = 1300;
    backlog_sources = 64;
    backlog_bytes = 0;
    void'($value$plusargs("counter_burst_bytes=%d", backlog_bytes));
    retire_start(name);

    // open frames of one cell each, a source's eight on one link
    open_first = allocate_sources(open_contexts / PRIORITIES);
    for (int i = 0; i < open_contexts; i++)
      traffic.add_frame((i / PRIORITIES) % 2, open_first + i / PRIORITIES, i % PRIORITIES, 2 * PAYLOAD_BYTES, -1, 1);
    start_traffic();
    counter_wait_links(name, 1_000_000.0);
    #5_000;
    $display("[%0t] %s: %0d frames open on both links", $time, name, model.open_frames());

    // Ethernet outage
    dut.egress_pll.pll.unlock_hold = 1'b1;
    start = $realtime;
    while (dut.ethernet_rst_n && $realtime - start < 10_000.0) #100;
    if (dut.ethernet_rst_n) fail($sformatf("%s: the Ethernet domain never entered reset", name));

    // a backlog of one-cell frames on link B, each with an uncorrectable row
    backlog_first = allocate_sources(backlog_sources);
    for (int s = 0; s < backlog_sources; s++) map_source(backlog_first + s, s % PORTS);
    for (int f = 0; f < backlog_frames; f++) begin
      int source;
      source = backlog_first + f % backlog_sources;
      traffic.add_frame(1, source, (f / backlog_sources) % PRIORITIES,
                        backlog_bytes > 0 ? backlog_bytes : random_length(1, 1));
      retire_arm(traffic.queue[1][traffic.queue[1].size() - 1], ROW_UNCORRECTABLE);
    end
    start_traffic();
    counter_wait_links(name, 1_000_000.0);
    #5_000;
    $display("[%0t] %s: %0d frames with uncorrectable rows wait behind the Ethernet outage", $time, name, backlog_frames);

    // restart link A, and queue a lone last cell after a gap for every open frame on both links
    link_a.traffic_enable = 1'b0;
    link_b.traffic_enable = 1'b0;
    link_a.expect_restart = 1'b1;
    restarts_before = link_a.restarts;
    register_write(REG_CONTROL, 32'h1);
    wait_restart(0, restarts_before, 1_000_000.0, took);
    $display("[%0t] %s: link A back in service %0.1f us after its reset command", $time, name, took / 1000.0);
    for (int i = 0; i < open_contexts; i++)
      traffic.add_frame((i / PRIORITIES) % 2, open_first + i / PRIORITIES, i % PRIORITIES, 2 * PAYLOAD_BYTES, -1, 0);

    // end the outage, and send the lone cells once the lanes have begun to drop the backlog
    counter_reading = 1'b1;
    fork counter_read_loop(name); join_none
    requests_before = counter_requests;
    dut.egress_pll.pll.unlock_hold = 1'b0;
    start = $realtime;
    ecc_seen = 0;
    while (ecc_seen == 0 && $realtime - start < 100_000.0) begin
      @(negedge dut.core_clk);
      foreach (counter_ecc_ends[key]) ecc_seen += counter_ecc_ends[key];
    end
    if (ecc_seen == 0) fail($sformatf("%s: no frame of the backlog reached a lane", name));
    burst_start = $realtime;
    counter_merge_watch = 1'b1;
    start_traffic();
    counter_wait_links(name, 1_000_000.0);
    start = $realtime;
    while (model.open_frames() > 0 && $realtime - start < 200_000.0) #1000;
    #40_000;
    counter_reading = 1'b0;
    counter_merge_watch = 1'b0;
    $display("[%0t] %s: burst of %0.1f us, %0d register requests during it", $time, name,
             ($realtime - burst_start) / 1000.0, counter_requests - requests_before);
    $display("[%0t] %s: merge busy in %0d of %0d clocks, longest busy run %0d clocks, queues held at most %0d, %0d and %0d events",
             $time, name, counter_merge_busy, counter_merge_clocks, counter_merge_run_longest, counter_queue_most[0],
             counter_queue_most[1], counter_queue_most[2]);
    drain(2_000_000.0);
    retire_check_slots(name);
    counter_check_replies(name, 100);
  endtask

  // D3: an Ethernet reset with every bridge holding frames of one priority, then newer frames of
  // another priority on the same ports. Every sent and egress drop record names its frame.
  task automatic test_counter_ethernet_order(string name);
    int old_first;
    int new_first;
    int old_frames;
    int new_frames;
    int write_index;
    int rows;
    bit stopped;
    bit wrapped;
    longint markers;
    longint sent_records[int];
    longint flushed_records[int];
    longint not_ready_records[int];
    longint flushed_expected[DROP_CODES][PRIORITIES];
    longint observed[DROP_CODES][PRIORITIES];
    longint at_start[DROP_CODES][PRIORITIES];
    real start;

    counter_start(name);
    model.lenient_order = 1'b1;
    old_frames = 8;
    new_frames = 4;
    old_first = allocate_sources(PORTS);
    new_first = allocate_sources(PORTS);
    for (int port = 0; port < PORTS; port++) begin
      map_source(old_first + port, port);
      map_source(new_first + port, port);
    end
    counter_read(at_start);

    // clear the ring, then hold the Ethernet domain down while the old frames arrive
    register_write(REG_TRACE_CONTROL, 32'h2);
    #(2048.0 * 20.0 + 4_000.0);
    dut.egress_pll.pll.unlock_hold = 1'b1;
    start = $realtime;
    while (dut.ethernet_rst_n && $realtime - start < 10_000.0) #100;
    for (int f = 0; f < old_frames; f++)
      for (int port = 0; port < PORTS; port++)
        counter_add_frame(port % 2, old_first + port, port % 2 == 0 ? 7 : 6, random_length(10, 24));
    start_traffic();
    counter_wait_links(name, 2_000_000.0);
    #10_000;

    // capture from here, then let the bridges fill and drop the lock with both lanes moving
    register_write(REG_TRACE_CONTROL, 32'h1);
    dut.egress_pll.pll.unlock_hold = 1'b0;
    start = $realtime;
    while (model.frames_received < 4 && $realtime - start < 200_000.0) #100;
    #5_000;
    start = $realtime;
    while (dut.core.u_egress.lane_active != 2'b11 && $realtime - start < 100_000.0) @(negedge dut.core_clk);
    void'(reset_allow_cuts(1'b1));
    dut.egress_pll.pll.unlock_hold = 1'b1;
    reset_allow_cuts_at_edge();
    $display("[%0t] %s: egress PLL lock dropped with lanes %b moving and %0d frames sent", $time, name,
             dut.core.u_egress.lane_active, model.frames_received);
    while (dut.ethernet_rst_n && $realtime - start < 200_000.0) #20;

    // newer frames of other priorities on the same ports
    for (int f = 0; f < new_frames; f++)
      for (int port = 0; port < PORTS; port++)
        counter_add_frame(port % 2, new_first + port, port % 2 == 0 ? 0 : 1, random_length(1, 2));
    start_traffic();
    #10_000;
    dut.egress_pll.pll.unlock_hold = 1'b0;
    drain(3_000_000.0);
    #50_000;
    void'(reset_allow_cuts(1'b0));

    // what each context should have lost
    foreach (flushed_expected[reason, level]) flushed_expected[reason][level] = 0;
    foreach (counter_built[key]) begin
      longint received;
      longint not_ready;
      longint flushed;
      received = model.received_by_context.exists(key) ? model.received_by_context[key] : 0;
      not_ready = counter_not_ready.exists(key) ? counter_not_ready[key] : 0;
      flushed = counter_built[key] - received - not_ready;
      if (counter_planted("flush_priority")) flushed_expected[DROP_EGRESS_RESET][(key + 1) & 7] += flushed;
      else flushed_expected[DROP_EGRESS_RESET][key & 7] += flushed;
      flushed_expected[DROP_NOT_READY][key & 7] += not_ready;
      if (key >> 3 >= new_first && (flushed != 0 || not_ready != 0))
        fail($sformatf("%s: %0d frames of the newer source %0d priority %0d dropped at egress", name,
                       flushed + not_ready, key >> 3, key & 7));
    end

    // the counters
    counter_read(observed);
    for (int reason = PRIORITY_DROP_FIRST; reason <= PRIORITY_DROP_LAST; reason++)
      for (int level = 0; level < PRIORITIES; level++) begin
        longint change;
        change = (observed[reason][level] - at_start[reason][level]) & 64'hFFFF_FFFF;
        observed[reason][level] = change;
        if (change != flushed_expected[reason][level])
          fail($sformatf("%s: PRIORITY_DROPS %s priority %0d rose by %0d, expected %0d", name, reason_name(reason),
                         level, change, flushed_expected[reason][level]));
      end
    counter_require_spread(name, observed, int'(DROP_NOT_READY), int'(DROP_EGRESS_RESET));

    // the ring, every row from the start of capture
    trace_status(stopped, write_index, wrapped);
    if (wrapped || stopped) fail($sformatf("%s: the ring %s", name, wrapped ? "wrapped" : "stopped"));
    rows = write_index;
    markers = 0;
    $display("[%0t] %s: reading %0d ring rows", $time, name, rows);
    for (int row = 0; row < rows; row++) begin
      trace_record_t record;
      int key;
      int port;
      trace_read_row(row, record);
      key = int'(record.context_number);
      port = int'(record.extra);
      if (record.event_type == EVENT_NONE) begin
        markers++;
        continue;
      end
      if (record.event_type == EVENT_FRAME_SENT) begin
        sent_records[key] = sent_records.exists(key) ? sent_records[key] + 1 : 1;
      end else if (record.event_type == EVENT_DROP && record.detail == DROP_EGRESS_RESET) begin
        flushed_records[key] = flushed_records.exists(key) ? flushed_records[key] + 1 : 1;
      end else if (record.event_type == EVENT_DROP && record.detail == DROP_NOT_READY) begin
        not_ready_records[key] = not_ready_records.exists(key) ? not_ready_records[key] + 1 : 1;
      end else begin
        continue;
      end
      if (!counter_built.exists(key) || port != (key >> 3) - ((key >> 3) >= new_first ? new_first : old_first))
        fail($sformatf("%s: row %0d is a %s", name, row, trace_describe(record)));
    end
    if (markers > 0) fail($sformatf("%s: %0d loss markers in the ring", name, markers));

    // per context, the records against the frames seen and lost
    foreach (counter_built[key]) begin
      longint received;
      longint not_ready;
      longint sent_seen;
      longint flushed_seen;
      longint not_ready_seen;
      received = model.received_by_context.exists(key) ? model.received_by_context[key] : 0;
      not_ready = counter_not_ready.exists(key) ? counter_not_ready[key] : 0;
      sent_seen = sent_records.exists(key) ? sent_records[key] : 0;
      flushed_seen = flushed_records.exists(key) ? flushed_records[key] : 0;
      not_ready_seen = not_ready_records.exists(key) ? not_ready_records[key] : 0;
      if (sent_seen != received || flushed_seen != counter_built[key] - received - not_ready
          || not_ready_seen != not_ready)
        fail($sformatf("%s: source %0d priority %0d built %0d frames, %0d received, %0d not ready; records show %0d sent, %0d flushed, %0d not ready",
                       name, key >> 3, key & 7, counter_built[key], received, not_ready, sent_seen, flushed_seen,
                       not_ready_seen));
    end
    register_write(REG_TRACE_CONTROL, 32'h0);
  endtask

  // D4: host writes to two counters, each during a burst of its own drops. A drop raised in the
  // 25 clocks up to the write's clock at the register port may be overwritten or added, and
  // every later one is added.
  task automatic test_counter_write(string name);
    int orphan_source;
    int oversize_source;
    int cells;
    int reasons[2];
    int levels[2];
    logic [31:0] written[2];
    longint values_before[DROP_CODES][PRIORITIES];
    longint values[DROP_CODES][PRIORITIES];

    counter_start(name);
    cells = 400;
    orphan_source = allocate_sources(1);
    oversize_source = allocate_sources(1);
    reasons = '{int'(DROP_ORPHAN), int'(DROP_OVERSIZE)};
    levels = '{3, 5};
    written = '{32'd1000, 32'd70000};
    counter_read(values_before);

    // lone middle cells on link A, an orphan cell each, and empty one-cell frames on link B
    for (int i = 0; i < cells; i++) begin
      void'(counter_cell(0, orphan_source, levels[0], 1'b0, 1'b0, PAYLOAD_BYTES));
      void'(counter_cell(1, oversize_source, levels[1], 1'b1, 1'b1, 0));
    end
    for (int w = 0; w < 2; w++) begin
      counter_watch[w] = model.drop_counter(drop_reason_t'(reasons[w]));
      counter_raised[w].delete();
      counter_write_clocks[w].delete();
      counter_write_address[w] = priority_drop_address(reasons[w], levels[w]);
    end
    start_traffic();

    // write the first counter a third of the way into the burst, the second at two thirds
    for (int w = 0; w < 2; w++) begin
      real start;
      start = $realtime;
      while (traffic.pending(w) > cells * (2 - w) / 3 && $realtime - start < 500_000.0) #200;
      register_write(counter_write_address[w], written[w]);
    end
    counter_wait_links(name, 1_000_000.0);
    #20_000;
    counter_watch = '{-1, -1};

    // each written counter against its write clock
    for (int w = 0; w < 2; w++) begin
      longint after;
      longint either;
      longint low;
      logic [31:0] result;
      register_read(counter_write_address[w], result);
      if (counter_write_clocks[w].size() != 1) begin
        fail($sformatf("%s: %0d writes of %03h seen at the core port", name, counter_write_clocks[w].size(),
                       counter_write_address[w]));
        continue;
      end
      after = 0;
      either = 0;
      foreach (counter_raised[w][i]) begin
        if (counter_raised[w][i] > counter_write_clocks[w][0]) after++;
        else if (counter_raised[w][i] > counter_write_clocks[w][0] - longint'(COUNTER_EITHER_CLOCKS)) either++;
      end
      low = longint'(written[w]) + after + (counter_planted("write_outcome") ? 1 : 0);
      $display("[%0t] %s: %s priority %0d written %0d with %0d drops raised before, %0d in the 25 clocks up to the write, %0d after; it reads %0d",
               $time, name, reason_name(reasons[w]), levels[w], written[w],
               longint'(counter_raised[w].size()) - after - either, either, after, result);
      if (after == 0 || longint'(counter_raised[w].size()) - after - either == 0)
        fail($sformatf("%s: the write of %s priority %0d did not fall inside its burst", name,
                       reason_name(reasons[w]), levels[w]));
      if (longint'(result) < low || longint'(result) > low + either)
        fail($sformatf("%s: %s priority %0d reads %0d, expected %0d to %0d", name, reason_name(reasons[w]),
                       levels[w], result, low, low + either));
    end
    drain(2_000_000.0);

    // the other priorities of both reasons stay exact
    counter_read(values);
    for (int w = 0; w < 2; w++)
      for (int level = 0; level < PRIORITIES; level++) begin
        longint change;
        if (level == levels[w]) continue;
        change = (values[reasons[w]][level] - values_before[reasons[w]][level]) & 64'hFFFF_FFFF;
        if (change != model.priority_drops[reasons[w]][level])
          fail($sformatf("%s: %s priority %0d rose by %0d, expected %0d", name, reason_name(reasons[w]), level,
                         change, model.priority_drops[reasons[w]][level]));
      end
    counter_check_replies(name, 10);
  endtask

  // A core reset clears every counter. Accesses in the 128-clock sweep read zero and are ignored.
  task automatic test_counter_core_reset(string name);
    longint values[DROP_CODES][PRIORITIES];
    longint reasons[COUNTERS];
    logic [31:0] value;
    logic [11:0] first_address;
    logic [11:0] last_address;
    longint restarts_a;
    longint restarts_b;
    real took;
    int nonzero;

    counter_start(name);

    // drops at several priorities, so the counters hold values
    counter_ingress_drops(1);
    start_traffic();
    drain(2_000_000.0);
    counter_read(values);
    nonzero = 0;
    foreach (values[reason, level]) if (values[reason][level] != 0) nonzero++;
    $display("[%0t] %s: %0d per-priority counters hold values before the reset", $time, name, nonzero);
    if (nonzero < 6) fail($sformatf("%s: only %0d counters hold values before the reset", name, nonzero));

    // The last counter gets a value of its own, so a read in the sweep has something to show.
    first_address = priority_drop_address(PRIORITY_DROP_FIRST, 0);
    last_address = priority_drop_address(PRIORITY_DROP_LAST, 7);
    register_write(last_address, 32'h0000_BEEF);
    register_read(last_address, value);
    if (value != 32'h0000_BEEF) fail($sformatf("%s: %03h reads %08h after a write of 0000BEEF", name, last_address, value));

    // core reset, then a write and a read that the host bridge holds until the reset ends
    link_a.expect_restart = 1'b1;
    link_b.expect_restart = 1'b1;
    restarts_a = link_a.restarts;
    restarts_b = link_b.restarts;
    counter_accesses.delete();
    counter_log_accesses = 1'b1;
    register_write(SHELL_CONTROL, 32'h1);
    model.core_reset();
    if (counter_planted("sweep_write")) #10_000;
    register_write(first_address, 32'h0000_1234);
    register_read(last_address, value);
    counter_log_accesses = 1'b0;
    if (value != 0) fail($sformatf("%s: %03h read in the sweep returned %08h", name, last_address, value));
    foreach (counter_accesses[i]) begin
      $display("[%0t] %s: %s of %03h %0d clocks after the reset", $time, name,
               counter_accesses[i].write ? "write" : "read", counter_accesses[i].address,
               counter_accesses[i].after_reset);
      if (counter_accesses[i].after_reset < 0 || counter_accesses[i].after_reset >= longint'(COUNTER_SWEEP_CLOCKS))
        fail($sformatf("%s: an access meant for the sweep came %0d clocks after the reset", name,
                       counter_accesses[i].after_reset));
    end
    if (counter_accesses.size() != 2) fail($sformatf("%s: %0d accesses seen after the reset, 2 sent", name,
                                                     counter_accesses.size()));

    // after the sweep every counter reads zero, the written ones too
    #10_000;
    counter_read(values);
    foreach (values[reason, level])
      if (values[reason][level] != 0)
        fail($sformatf("%s: PRIORITY_DROPS %s priority %0d reads %0d after the reset", name, reason_name(reason),
                       level, values[reason][level]));
    for (int i = COUNT_DROP_SEQUENCE; i <= COUNT_DROP_EGRESS_RESET; i++) begin
      register_read(REG_COUNTER_BASE + 12'(4 * i), value);
      if (value != 0) fail($sformatf("%s: %s reads %0d after the reset", name, counter_name(i), value));
    end

    // new traffic after the core is ready, counted from zero
    wait_core_ready(3_000_000.0);
    wait_restart(0, restarts_a, 1_000_000.0, took);
    wait_restart(1, restarts_b, 1_000_000.0, took);
    $display("[%0t] %s: core ready and both links in service, link B %0.1f us after the reset", $time, name,
             took / 1000.0);
    model.finish_frames();
    read_counters(counters_before, shell_before);
    reasons = counters_before;
    foreach (reasons[i]) if (reasons[i] != 0 && i != COUNT_LINK_LOSSES_A && i != COUNT_LINK_LOSSES_B)
      $display("[%0t] %s: %s reads %0d before new traffic", $time, name, counter_name(i), reasons[i]);
    model.clear_counts();
    model.lenient_order = 1'b0;
    foreach (priority_written[reason]) priority_written[reason] = 1'b0;
    for (int s = 0; s < next_source; s++) model.map_history.delete(s);
    counter_ingress_drops(1);
    start_traffic();
    drain(2_000_000.0);
    phase_check_shell = 1'b0;
  endtask

  // Each port's sent and flushed reports wait in at most four runs of alternating kind (the
  // Specification, section Per-bridge report order). The store is probed at every clock.
  localparam int COUNTER_RUNS_BOUND = 4;

  bit     runs_watch;
  bit     runs_storm;
  int     runs_most;
  int     runs_most_port;
  int     runs_reached[PORTS];
  longint runs_sent[PORTS];
  longint runs_flushed[PORTS];
  longint runs_beyond;
  longint runs_quota_built[int];

  always @(negedge dut.core_clk) begin
    if (runs_watch && dut.core_rst_n)
      for (int port = 0; port < PORTS; port++) begin
        int held;
        bit report;
        bit newest_flushed;
        held = int'(dut.core.u_egress.run_total[port]);
        report = dut.core.u_egress.egress_frame_sent[port] || dut.core.u_egress.egress_frame_flushed[port];
        if (dut.core.u_egress.egress_frame_sent[port]) runs_sent[port]++;
        if (dut.core.u_egress.egress_frame_flushed[port]) runs_flushed[port]++;
        if (held > runs_reached[port]) runs_reached[port] = held;
        if (held > runs_most) begin
          runs_most = held;
          runs_most_port = port;
          $display("[%0t] counter_ethernet_runs: port %0d holds %0d runs of reports", $time, port, held);
        end

        // The newest run is of the oldest run's kind when the count of runs is odd.
        newest_flushed = dut.core.u_egress.run_flushed[port] ^ (held % 2 == 0);
        if (report && held >= COUNTER_RUNS_BOUND && newest_flushed != dut.core.u_egress.egress_frame_flushed[port]) begin
          string kind;
          kind = "sent";
          if (dut.core.u_egress.egress_frame_flushed[port]) kind = "flushed";
          runs_beyond++;
          if (runs_beyond <= 3)
            $display("[%0t] counter_ethernet_runs: a %s report of port %0d needs run %0d, most runs held: %0d on port %0d",
                     $time, kind, port, held + 1, held, port);
        end
      end
  end

  // a figure per port, separated by spaces
  function automatic string runs_per_port(longint values[PORTS]);
    string text;
    text = $sformatf("%0d", values[0]);
    for (int port = 1; port < PORTS; port++) text = {text, $sformatf(" %0d", values[port])};
    return text;
  endfunction

  function automatic string runs_held_now();
    longint held[PORTS];
    foreach (held[port]) held[port] = longint'(dut.core.u_egress.run_total[port]);
    return runs_per_port(held);
  endfunction

  function automatic longint runs_sent_total();
    longint total;
    total = 0;
    foreach (runs_sent[port]) total += runs_sent[port];
    return total;
  endfunction

  // nothing queued in the core or a bridge, no report stored and no port sending
  function automatic bit runs_settled();
    if (retire_free_slots() != SLOTS) return 1'b0;
    for (int port = 0; port < PORTS; port++)
      if (runs_bridge_frames(port) != 0 || dut.core.u_egress.run_total[port] != '0 || reset_port_busy(port))
        return 1'b0;
    return 1'b1;
  endfunction

  // frames written to a bridge and not yet reported sent or flushed
  function automatic int runs_bridge_frames(int port);
    case (port)
      0:       return int'(dut.egress[0].bridge.bridge.frames_owed);
      1:       return int'(dut.egress[1].bridge.bridge.frames_owed);
      2:       return int'(dut.egress[2].bridge.bridge.frames_owed);
      3:       return int'(dut.egress[3].bridge.bridge.frames_owed);
      4:       return int'(dut.egress[4].bridge.bridge.frames_owed);
      5:       return int'(dut.egress[5].bridge.bridge.frames_owed);
      6:       return int'(dut.egress[6].bridge.bridge.frames_owed);
      default: return int'(dut.egress[7].bridge.bridge.frames_owed);
    endcase
  endfunction

  // Keep the drop merge busy with a drop in every operation: lone middle cells (orphan drops)
  // on both links, and on link B every fourth cell a one-cell frame for one of the two ports
  // without quota (port quota drops). An orphan cell leaves one ring record and a quota drop
  // three, so the mix keeps the capture inside the ring.
  task automatic runs_storm_traffic(int orphan_source, int quota_source);
    int count;
    count = 0;
    while (runs_storm) begin
      for (int link = 0; link < LINKS; link++)
        while (traffic.pending(link) < 8) begin
          if (link == 1 && count % 4 == 3) begin
            int key;
            key = ((quota_source + count / 4 % 2) << 3) | (count / 4 % 2 == 0 ? 3 : 4);
            traffic.add_frame(1, key >> 3, key & 7, random_length(1, 1));
            runs_quota_built[key] = runs_quota_built.exists(key) ? runs_quota_built[key] + 1 : 1;
          end else begin
            void'(counter_cell(link, orphan_source + link, count % 2 == 0 ? 2 : 5, 1'b0, 1'b0, PAYLOAD_BYTES));
          end
          count++;
        end
      #200;
    end
  endtask

  // One Ethernet reset, by the egress PLL lock or by SHELL_CONTROL[1], and the first sent report
  // after its release, so the next reset starts a new flushed run.
  task automatic runs_reset(string name, int index, bit lock_loss);
    real start;
    real asserted;
    real released;
    longint sent_before;
    longint flushed_before[PORTS];
    longint flushed[PORTS];
    string cause;

    flushed_before = runs_flushed;
    start = $realtime;
    if (lock_loss) begin
      void'(reset_allow_cuts(1'b1));
      dut.egress_pll.pll.unlock_hold = 1'b1;
      reset_allow_cuts_at_edge();
      while (dut.ethernet_rst_n && $realtime - start < 10_000.0) @(negedge dut.core_clk);
      dut.egress_pll.pll.unlock_hold = 1'b0;
    end else begin
      register_write(SHELL_CONTROL, 32'h2);
      while (dut.ethernet_rst_n && $realtime - start < 40_000.0) @(negedge dut.core_clk);
    end
    if (dut.ethernet_rst_n) begin
      fail($sformatf("%s: reset %0d never came", name, index));
      return;
    end
    asserted = $realtime;
    while (!dut.ethernet_rst_n && $realtime - asserted < 20_000.0) @(negedge dut.core_clk);
    released = $realtime;
    if (!dut.ethernet_rst_n) fail($sformatf("%s: the Ethernet domain stayed in reset after reset %0d", name, index));

    // first sent report after the release
    sent_before = runs_sent_total();
    while (runs_sent_total() == sent_before && $realtime - released < 20_000.0) @(negedge dut.core_clk);
    foreach (flushed[port]) flushed[port] = runs_flushed[port] - flushed_before[port];
    cause = "SHELL_CONTROL";
    if (lock_loss) cause = "lock loss";
    $display("[%0t] %s: reset %0d by %s, asserted %0.2f us after its cause, %0.2f us in reset, frames flushed per port %s, first sent report %0.2f us after the release, runs held %s",
             $time, name, index, cause, (asserted - start) / 1000.0, (released - asserted) / 1000.0,
             runs_per_port(flushed), ($realtime - released) / 1000.0, runs_held_now());
    if (runs_sent_total() == sent_before)
      $display("[%0t] %s: no frame sent within 20 us of reset %0d", $time, name, index);
  endtask

  // Ethernet resets as close together as the design lets them come, on ports whose bridges hold
  // frames of four priorities, while drops of other kinds keep the merge busy. Flushed reports
  // then wait, and each port's report store fills toward its bound.
  task automatic test_counter_ethernet_runs(string name);
    localparam int QUOTA_PORTS[2] = '{1, 6};
    int backlog_first;
    int orphan_source;
    int quota_source;
    int backlog_frames;
    int fill_frames;
    int resets;
    int write_index;
    int rows;
    bit stopped;
    bit wrapped;
    longint markers;
    longint sent_records[int];
    longint flushed_records[int];
    longint not_ready_records[int];
    longint quota_records[int];
    longint expected[DROP_CODES][PRIORITIES];
    longint observed[DROP_CODES][PRIORITIES];
    longint at_start[DROP_CODES][PRIORITIES];
    longint reached[PORTS];
    real start;

    counter_start(name);
    model.lenient_order = 1'b1;
    backlog_frames = 96;
    resets = 6;
    void'($value$plusargs("runs_backlog=%d", backlog_frames));
    fill_frames = backlog_frames / 2 < 24 ? backlog_frames / 2 : 24;
    void'($value$plusargs("runs_fill=%d", fill_frames));
    void'($value$plusargs("runs_resets=%d", resets));
    runs_most = 0;
    runs_most_port = -1;
    runs_beyond = 0;
    foreach (runs_reached[port]) runs_reached[port] = 0;
    runs_quota_built.delete();
    counter_merge_clocks = 0;
    counter_merge_busy = 0;
    counter_merge_run = 0;
    counter_merge_run_longest = 0;
    counter_queue_most = '{0, 0, 0};

    backlog_first = allocate_sources(PORTS);
    for (int port = 0; port < PORTS; port++) map_source(backlog_first + port, port);
    orphan_source = allocate_sources(2);
    quota_source = allocate_sources(2);
    for (int q = 0; q < 2; q++) begin
      map_source(quota_source + q, QUOTA_PORTS[q]);
      model.egress_drop[((quota_source + q) << 3) | (q == 0 ? 3 : 4)] = '{DROP_PORT_QUOTA, QUOTA_PORTS[q]};
    end
    counter_read(at_start);

    // clear the ring, then hold the Ethernet domain down while the backlog queues
    register_write(REG_TRACE_CONTROL, 32'h2);
    #(2048.0 * 20.0 + 4_000.0);
    dut.egress_pll.pll.unlock_hold = 1'b1;
    start = $realtime;
    while (dut.ethernet_rst_n && $realtime - start < 10_000.0) #100;
    if (dut.ethernet_rst_n) fail($sformatf("%s: the Ethernet domain never entered reset", name));
    for (int f = 0; f < backlog_frames; f++)
      for (int port = 0; port < PORTS; port++)
        counter_add_frame((port + f % 4) % 2, backlog_first + port, (port + 2 * (f % 4)) % PRIORITIES, random_length(1, 1));
    start_traffic();
    counter_wait_links(name, 2_000_000.0);
    #10_000;
    $display("[%0t] %s: %0d one-cell frames of four priorities queued on every port behind the egress outage", $time,
             name, backlog_frames);

    // no quota on two ports, whose backlog is charged already, then capture
    foreach (QUOTA_PORTS[q]) register_write(REG_QUOTA_BASE + 12'(4 * QUOTA_PORTS[q]), 32'd0);
    register_write(REG_TRACE_CONTROL, 32'h1);
    runs_watch = 1'b1;

    // End the outage and let the bridges fill, until each holds fill_frames or their total has
    // passed its peak.
    dut.egress_pll.pll.unlock_hold = 1'b0;
    start = $realtime;
    begin
      int peak;
      longint in_bridges[PORTS];
      peak = 0;
      forever begin
        int least;
        int total;
        least = 1024;
        total = 0;
        for (int port = 0; port < PORTS; port++) begin
          if (runs_bridge_frames(port) < least) least = runs_bridge_frames(port);
          total += runs_bridge_frames(port);
        end
        if (total > peak) peak = total;
        if (least >= fill_frames || total < peak - PORTS || $realtime - start > 100_000.0) break;
        @(negedge dut.core_clk);
      end
      foreach (in_bridges[port]) in_bridges[port] = longint'(runs_bridge_frames(port));
      $display("[%0t] %s: bridges hold %s frames, %0.1f us after the outage ended", $time, name,
               runs_per_port(in_bridges), ($realtime - start) / 1000.0);
    end

    // drop traffic, then resets back to back, by lock loss and by command in turn
    runs_storm = 1'b1;
    counter_merge_watch = 1'b1;
    fork runs_storm_traffic(orphan_source, quota_source); join_none
    start_traffic();
    #2000;
    for (int r = 1; r <= resets; r++) runs_reset(name, r, r % 2 == 1);

    // Stop the drop traffic, restore the quotas and wait until every frame has left or been
    // reported. The frames that the resets flushed never arrive, so the model gives them up
    // then, not after a quiet time.
    runs_storm = 1'b0;
    #1000;
    counter_wait_links(name, 1_000_000.0);
    #10_000;
    foreach (QUOTA_PORTS[q]) register_write(REG_QUOTA_BASE + 12'(4 * QUOTA_PORTS[q]), 32'd1024);
    start = $realtime;
    while (!runs_settled() && $realtime - start < 2_000_000.0) #1000;
    if (!runs_settled()) fail($sformatf("%s: frames still in the core or the bridges 2 ms after the traffic", name));
    #20_000;
    model.finish_frames();
    drain(100_000.0);
    void'(reset_allow_cuts(1'b0));
    runs_watch = 1'b0;
    counter_merge_watch = 1'b0;
    for (int q = 0; q < 2; q++) model.egress_drop.delete(((quota_source + q) << 3) | (q == 0 ? 3 : 4));

    // the most runs any port held
    foreach (reached[port]) reached[port] = longint'(runs_reached[port]);
    $display("[%0t] %s: merge busy in %0d of %0d clocks, queues held at most %0d, %0d and %0d events", $time, name,
             counter_merge_busy, counter_merge_clocks, counter_queue_most[0], counter_queue_most[1],
             counter_queue_most[2]);
    $display("[%0t] %s: most runs held per port %s", $time, name, runs_per_port(reached));
    $display("[%0t] %s: most runs held: %0d on port %0d", $time, name, runs_most, runs_most_port);
    if (runs_beyond > 0)
      fail($sformatf("%s: %0d reports needed a run past the bound of %0d", name, runs_beyond, COUNTER_RUNS_BOUND));
    if (runs_most < COUNTER_RUNS_BOUND)
      fail($sformatf("%s: no port held more than %0d runs, the bound of %0d was not reached", name, runs_most,
                     COUNTER_RUNS_BOUND));

    // every per-priority counter: ingress and quota drops from the model, the rest per context
    foreach (expected[reason, level]) expected[reason][level] = model.priority_drops[reason][level];
    foreach (counter_built[key]) begin
      longint received;
      longint not_ready;
      received = model.received_by_context.exists(key) ? model.received_by_context[key] : 0;
      not_ready = counter_not_ready.exists(key) ? counter_not_ready[key] : 0;
      expected[DROP_EGRESS_RESET][key & 7] += counter_built[key] - received - not_ready;
      expected[DROP_NOT_READY][key & 7] += not_ready;
    end
    counter_read(observed);
    for (int reason = PRIORITY_DROP_FIRST; reason <= PRIORITY_DROP_LAST; reason++)
      for (int level = 0; level < PRIORITIES; level++) begin
        longint change;
        change = (observed[reason][level] - at_start[reason][level]) & 64'hFFFF_FFFF;
        observed[reason][level] = change;
        if (change != expected[reason][level])
          fail($sformatf("%s: PRIORITY_DROPS %s priority %0d rose by %0d, expected %0d", name, reason_name(reason),
                         level, change, expected[reason][level]));
      end
    counter_require_spread(name, observed, int'(DROP_ORPHAN), int'(DROP_ORPHAN));
    counter_require_spread(name, observed, int'(DROP_PORT_QUOTA), int'(DROP_PORT_QUOTA));
    counter_require_spread(name, observed, int'(DROP_NOT_READY), int'(DROP_EGRESS_RESET));

    // the ring, every row from the start of capture
    trace_status(stopped, write_index, wrapped);
    if (wrapped || stopped) fail($sformatf("%s: the ring %s", name, wrapped ? "wrapped" : "stopped"));
    rows = write_index;
    markers = 0;
    $display("[%0t] %s: reading %0d ring rows", $time, name, rows);
    for (int row = 0; row < rows; row++) begin
      trace_record_t record;
      int key;
      int port;
      int expected_port;
      trace_read_row(row, record);
      key = int'(record.context_number);
      port = int'(record.extra);
      if (record.event_type == EVENT_NONE) begin
        markers++;
        continue;
      end
      if (record.event_type == EVENT_FRAME_SENT) begin
        sent_records[key] = sent_records.exists(key) ? sent_records[key] + 1 : 1;
      end else if (record.event_type == EVENT_DROP && record.detail == DROP_EGRESS_RESET) begin
        flushed_records[key] = flushed_records.exists(key) ? flushed_records[key] + 1 : 1;
      end else if (record.event_type == EVENT_DROP && record.detail == DROP_NOT_READY) begin
        not_ready_records[key] = not_ready_records.exists(key) ? not_ready_records[key] + 1 : 1;
      end else if (record.event_type == EVENT_DROP && record.detail == DROP_PORT_QUOTA) begin
        quota_records[key] = quota_records.exists(key) ? quota_records[key] + 1 : 1;
      end else if (record.event_type == EVENT_DROP && record.detail == DROP_ECC) begin
        fail($sformatf("%s: row %0d is a %s", name, row, trace_describe(record)));
        continue;
      end else begin
        continue;
      end
      expected_port = -1;
      if (counter_built.exists(key)) expected_port = (key >> 3) - backlog_first;
      else if (runs_quota_built.exists(key)) expected_port = QUOTA_PORTS[(key >> 3) - quota_source];
      if (expected_port < 0 || port != expected_port
          || (record.detail == DROP_PORT_QUOTA) != runs_quota_built.exists(key))
        fail($sformatf("%s: row %0d is a %s", name, row, trace_describe(record)));
    end
    if (markers > 0) fail($sformatf("%s: %0d loss markers in the ring", name, markers));

    // per context, the records against the frames seen and lost
    foreach (counter_built[key]) begin
      longint received;
      longint not_ready;
      longint sent_seen;
      longint flushed_seen;
      longint not_ready_seen;
      received = model.received_by_context.exists(key) ? model.received_by_context[key] : 0;
      not_ready = counter_not_ready.exists(key) ? counter_not_ready[key] : 0;
      sent_seen = sent_records.exists(key) ? sent_records[key] : 0;
      flushed_seen = flushed_records.exists(key) ? flushed_records[key] : 0;
      not_ready_seen = not_ready_records.exists(key) ? not_ready_records[key] : 0;
      if (sent_seen != received || flushed_seen != counter_built[key] - received - not_ready
          || not_ready_seen != not_ready)
        fail($sformatf("%s: source %0d priority %0d built %0d frames, %0d received, %0d not ready; records show %0d sent, %0d flushed, %0d not ready",
                       name, key >> 3, key & 7, counter_built[key], received, not_ready, sent_seen, flushed_seen,
                       not_ready_seen));
    end
    foreach (runs_quota_built[key]) begin
      longint seen;
      longint built;
      seen = quota_records.exists(key) ? quota_records[key] : 0;
      built = runs_quota_built[key];
      if (counter_planted("quota_records") && key == ((quota_source << 3) | 3)) built++;
      if (seen != built)
        fail($sformatf("%s: source %0d priority %0d built %0d frames for a port without quota, %0d quota drops in the ring",
                       name, key >> 3, key & 7, built, seen));
    end
    register_write(REG_TRACE_CONTROL, 32'h0);
  endtask

task automatic counter_tests(string name, inout bit found);
  case (name)
    "counter_reasons": begin
      found = 1'b1;
      test_counter_reasons(name);
    end
    "counter_burst": begin
      found = 1'b1;
      test_counter_burst(name);
    end
    "counter_ethernet_order": begin
      found = 1'b1;
      test_counter_ethernet_order(name);
    end
    "counter_ethernet_runs": begin
      found = 1'b1;
      test_counter_ethernet_runs(name);
    end
    "counter_write": begin
      found = 1'b1;
      test_counter_write(name);
    end
    "counter_core_reset": begin
      found = 1'b1;
      test_counter_core_reset(name);
    end
    default: found = found;
  endcase
endtask
