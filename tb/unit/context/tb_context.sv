// Context unit smoke testbench

`timescale 1ns / 1ps

module tb_context;
  import fic_pkg::*;

  localparam int CONTEXTS        = 1 << CONTEXT_BITS;
  localparam int INIT_LIMIT      = CONTEXTS + 64;
  localparam int DRAIN_CLOCKS    = 200;
  localparam int WATCHDOG_CLOCKS = 400_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // device ports
  logic [LINKS-1:0]                intake_valid = '0;
  cell_header_t [LINKS-1:0]        intake_header = '0;
  logic [LINKS-1:0][SLOT_BITS-1:0] intake_slot = '0;
  logic [LINKS-1:0]                intake_slot_valid = '0;
  logic [LINKS-1:0]                intake_ready;
  logic                            retire_valid = 1'b0;
  logic [CONTEXT_BITS-1:0]         retire_context = '0;
  logic [SLOT_BITS-1:0]            retire_head = '0;
  logic [STAMP_BITS-1:0]           retire_stamp = '0;
  logic                            retire_ready;
  logic                            op_valid;
  logic                            op_retire;
  logic [CONTEXT_BITS-1:0]         op_context;
  cell_header_t                    op_header;
  logic [SLOT_BITS-1:0]            op_slot;
  logic                            op_slot_valid;
  logic [SLOT_BITS-1:0]            op_retire_head;
  logic [STAMP_BITS-1:0]           op_retire_stamp;
  context_state_t                  op_state;
  context_state_t                  op_result;
  logic                            t2_request_valid;
  logic                            t2_request_write;
  logic [CONTEXT_BITS-1:0]         t2_request_context;
  logic [CONTEXT_STATE_BITS-1:0]   t2_request_data;
  logic                            t2_response_valid;
  logic [CONTEXT_STATE_BITS-1:0]   t2_response_data;
  logic                            ready;
  logic [COUNTERS-1:0]             count_increment;
  logic                            trace_valid;
  trace_record_t                   trace_record;

  fic_context dut (.*);

  fic_t2_macro u_t2 (
    .clk,
    .request_valid   (t2_request_valid),
    .request_write   (t2_request_write),
    .request_context (t2_request_context),
    .request_data    (t2_request_data),
    .response_valid  (t2_response_valid),
    .response_data   (t2_response_data)
  );

  // ---------------------------------------------------------------------
  // Bookkeeping

  int passed = 0;
  int failed = 0;
  int errors = 0;
  longint clock_count = 0;

  int applied   [CONTEXTS];
  int sent      [CONTEXTS];
  int counters  [COUNTERS];
  int frames_queued, sequence_gaps, drop_sequence, retires_done;

  always @(posedge clk) clock_count <= clock_count + 1;

  function automatic logic [15:0] count_of(input context_state_t state);
    return state.reserved[15:0];
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] context_number(input int source, input int priority_level);
    return CONTEXT_BITS'((source << PRIORITY_BITS) | priority_level);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("  error at clock %0d: %s", clock_count, message);
  endtask

  task automatic clear_tally();
    for (int c = 0; c < CONTEXTS; c++) begin
      applied[c] = 0;
      sent[c] = 0;
    end
    for (int i = 0; i < COUNTERS; i++) counters[i] = 0;
    frames_queued = 0;
    sequence_gaps = 0;
    drop_sequence = 0;
    retires_done = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n)
      for (int i = 0; i < COUNTERS; i++) if (count_increment[i]) counters[i]++;
  end

  // ---------------------------------------------------------------------
  // Frame engine stand-in: counts cells in reserved[15:0] and keeps a small frame rule

  always @(posedge clk) begin
    if (op_valid) begin
      context_state_t state;
      state = op_state;

      if (count_of(op_state) != 16'(applied[op_context]))
        fail($sformatf("context %h read count %0d, model has %0d", op_context, count_of(op_state),
                       applied[op_context]));

      if (op_retire) begin
        retires_done++;
      end else begin
        if (op_context != {op_header.source, op_header.priority_level})
          fail($sformatf("operation context %h with a header of %h", op_context,
                         {op_header.source, op_header.priority_level}));
        if (op_header.sequence_number != SEQUENCE_BITS'(applied[op_context]))
          fail($sformatf("context %h applied arrival %0d out of order, expected %0d", op_context,
                         op_header.sequence_number, applied[op_context]));

        if (state.synced && op_header.sequence_number != state.expected_sequence) begin
          sequence_gaps++;
          if (state.open) drop_sequence++;
          state.open = 1'b0;
        end
        state.expected_sequence = op_header.sequence_number + 1'b1;
        state.synced = 1'b1;
        if (op_header.first) state.open = 1'b1;
        if (op_header.last && state.open) begin
          frames_queued++;
          state.open = 1'b0;
        end
        state.reserved[15:0] = count_of(state) + 1'b1;
        applied[op_context]++;
      end
      op_result <= state;
    end
  end

  // ---------------------------------------------------------------------
  // One live tier: fills read the current state, spills carry it, no context twice in a set

  logic [CONTEXT_BITS-1:0] holder       [T1_SETS][4];
  logic                    holder_valid [T1_SETS][4];
  int fill_expect [$];
  int fill_context [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_expect.delete();
      fill_context.delete();
    end else begin
      if (dut.tag_write_enable) begin
        logic [83:0] word;
        word = dut.tag_write_data;
        for (int way = 0; way < 4; way++) begin
          holder[dut.tag_write_address][way]       = word[21*way + 5 +: 16];
          holder_valid[dut.tag_write_address][way] = word[21*way + 3 +: 2] != 2'd0;
        end
        for (int way = 0; way < 4; way++)
          for (int other = way + 1; other < 4; other++)
            if (holder_valid[dut.tag_write_address][way] && holder_valid[dut.tag_write_address][other]
                && holder[dut.tag_write_address][way] == holder[dut.tag_write_address][other])
              fail($sformatf("context %h in two ways of set %0d", holder[dut.tag_write_address][way],
                             dut.tag_write_address));
      end

      if (t2_request_valid && ready) begin
        if (t2_request_write) begin
          if (count_of(t2_request_data) != 16'(applied[t2_request_context]))
            fail($sformatf("spill of context %h carries count %0d, model has %0d", t2_request_context,
                           count_of(t2_request_data), applied[t2_request_context]));
        end else begin
          fill_expect.push_back(applied[t2_request_context]);
          fill_context.push_back(t2_request_context);
        end
      end

      if (t2_response_valid && ready) begin
        if (fill_expect.size() == 0) begin
          fail("tier-2 response without a read");
        end else begin
          int expected_count;
          int filled;
          expected_count = fill_expect.pop_front();
          filled = fill_context.pop_front();
          if (count_of(t2_response_data) != 16'(expected_count))
            fail($sformatf("fill of context %h returned count %0d, expected %0d", filled,
                           count_of(t2_response_data), expected_count));
        end
      end
    end
  end

  // Check at rest that each context used has its current count in tier 1 or, if absent, tier 2.
  task automatic check_tiers(input int first_context, input int last_context);
    for (int c = first_context; c <= last_context; c++) begin
      int set, holders, count;
      if (sent[c] == 0) continue;
      set = context_set(CONTEXT_BITS'(c));
      holders = 0;
      count = -1;
      for (int way = 0; way < 4; way++)
        if (holder_valid[set][way] && holder[set][way] == CONTEXT_BITS'(c)) begin
          holders++;
          count = int'(dut.u_data_ram.storage[set][way*CONTEXT_STATE_BITS +: 16]);
        end
      if (holders == 0) count = int'(u_t2.storage[c][15:0]);
      if (holders > 1) fail($sformatf("context %h held by %0d ways", c, holders));
      if (count != applied[c])
        fail($sformatf("context %h at rest has count %0d, model has %0d", c, count, applied[c]));
      if (applied[c] != sent[c])
        fail($sformatf("context %h applied %0d of %0d cells", c, applied[c], sent[c]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Stimulus

  typedef struct {
    longint when;
    int     link;
    int     source;
    int     priority_level;
    int     first;
    int     last;
    int     bytes;
  } cell_t;

  cell_t pending [LINKS][$];

  // present each link's cells in order, no earlier than their clock
  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (intake_valid[link] && intake_ready[link]) intake_valid[link] <= 1'b0;
      if ((!intake_valid[link] || intake_ready[link]) && pending[link].size() != 0
          && pending[link][0].when <= clock_count + 1) begin
        cell_t arrival;
        cell_header_t header;
        logic [CONTEXT_BITS-1:0] c;
        arrival = pending[link].pop_front();
        c = context_number(arrival.source, arrival.priority_level);
        header = '0;
        header.source          = SOURCE_BITS'(arrival.source);
        header.priority_level  = PRIORITY_BITS'(arrival.priority_level);
        header.sequence_number = SEQUENCE_BITS'(sent[c]);
        header.first           = arrival.first[0];
        header.last            = arrival.last[0];
        header.byte_count      = 6'(arrival.bytes);
        sent[c]++;
        intake_valid[link]      <= 1'b1;
        intake_header[link]     <= header;
        intake_slot[link]       <= SLOT_BITS'(sent[c]);
        intake_slot_valid[link] <= 1'b1;
      end
    end
  end

  function automatic int busy();
    return int'(|intake_valid) + pending[0].size() + pending[1].size() + int'(retire_valid);
  endfunction

  task automatic reset_and_wait(output longint ready_clocks);
    longint start;
    rst_n = 1'b0;
    intake_valid = '0;
    retire_valid = 1'b0;
    pending[0].delete();
    pending[1].delete();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    start = clock_count;
    while (!ready && clock_count - start < INIT_LIMIT) @(posedge clk);
    ready_clocks = clock_count - start;
    clear_tally();
  endtask

  task automatic wait_idle();
    longint start;
    start = clock_count;
    while (busy() != 0 && clock_count - start < WATCHDOG_CLOCKS) @(posedge clk);
    if (busy() != 0) fail("stimulus did not drain");
    repeat (DRAIN_CLOCKS) @(posedge clk);
  endtask

  // wait for the first clock of an operation slot, so case times line up with slots
  task automatic align_to_slot(output longint slot_start);
    @(posedge clk);
    while (dut.phase != 2'd3) @(posedge clk);
    slot_start = clock_count + 1 + 8;
  endtask

  task automatic report(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_init();
    longint ready_clocks;
    int     writes;
    logic [CONTEXT_BITS-1:0] next_context;
    logic   ordered;
    $display("test init: tier-2 sweep after reset");
    writes = 0;
    ordered = 1'b1;
    next_context = '0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    ready_clocks = 0;
    while (!ready && ready_clocks < INIT_LIMIT) begin
      @(posedge clk);
      ready_clocks++;
      if (t2_request_valid) begin
        if (!t2_request_write || t2_request_data != '0 || t2_request_context != next_context) ordered = 1'b0;
        next_context = next_context + 1'b1;
        writes++;
      end
      if (!ready && (|intake_ready || retire_ready)) fail("a port accepted a transfer during initialization");
    end
    $display("  ready after %0d clocks, %0d initialization writes", ready_clocks, writes);
    if (!ready) fail("ready never asserted");
    if (writes != CONTEXTS) fail($sformatf("%0d initialization writes, expected %0d", writes, CONTEXTS));
    if (!ordered) fail("initialization writes were not zero writes of every context in order");
    report("init");
  endtask

  task automatic run_case(input string path);
    int     file;
    string  line;
    string  name;
    longint slot_start;
    longint ready_clocks;
    int     expect_count;
    string  expect_name [$];
    int     expect_value [$];

    name = path;
    $display("test case %s", path);
    reset_and_wait(ready_clocks);
    align_to_slot(slot_start);

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      report(name);
      return;
    end
    while ($fgets(line, file) != 0) begin
      int    time_clocks, source, priority_level, sequence_number, first, last, bytes, value;
      string link, counter;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "expect %s %d", counter, value) == 2) begin
        expect_name.push_back(counter);
        expect_value.push_back(value);
      end else if ($sscanf(line, "%d %s %d %d %d %d %d %d", time_clocks, link, source, priority_level,
                           sequence_number, first, last, bytes) == 8) begin
        cell_t arrival;
        arrival.when = slot_start + time_clocks;
        arrival.link = link == "B" ? 1 : 0;
        arrival.source = source;
        arrival.priority_level = priority_level;
        arrival.first = first;
        arrival.last = last;
        arrival.bytes = bytes;
        if (sequence_number != sent[context_number(source, priority_level)]
                                 + pending_count(context_number(source, priority_level)))
          fail($sformatf("case line out of sequence: %s", line));
        pending[arrival.link].push_back(arrival);
      end else begin
        fail($sformatf("unparsed case line: %s", line));
      end
    end
    $fclose(file);

    wait_idle();
    check_tiers(0, CONTEXTS - 1);

    expect_count = expect_name.size();
    if (expect_count == 0) fail("case has no expect lines");
    for (int i = 0; i < expect_count; i++) begin
      int actual;
      case (expect_name[i])
        "frames_queued":  actual = frames_queued;
        "sequence_gaps":  actual = sequence_gaps;
        "drop_sequence":  actual = drop_sequence;
        "fills":          actual = counters[COUNT_FILLS];
        "prefetch_hits":  actual = counters[COUNT_PREFETCH_HITS];
        "spills":         actual = counters[COUNT_SPILLS];
        "prefetches":     actual = counters[COUNT_PREFETCHES];
        default: begin
          actual = -1;
          fail($sformatf("unknown counter %s", expect_name[i]));
        end
      endcase
      $display("  %s = %0d, expected %0d", expect_name[i], actual, expect_value[i]);
      if (actual != expect_value[i]) fail($sformatf("%s is %0d, expected %0d", expect_name[i], actual,
                                                    expect_value[i]));
    end
    report(name);
  endtask

  function automatic int pending_count(input logic [CONTEXT_BITS-1:0] c);
    int total;
    total = 0;
    for (int link = 0; link < LINKS; link++)
      foreach (pending[link][i])
        if (context_number(pending[link][i].source, pending[link][i].priority_level) == c) total++;
    return total;
  endfunction

  // Random frames over a list of contexts, each context on one link. A retire is sent now and then.
  task automatic run_traffic(input string name, input int contexts [$], input int cells,
                             input int gap_percent, input int retire_percent);
    longint ready_clocks;
    longint start;
    int     frame_left [$];
    int     queued_cells;
    int     total_sent;
    int     accesses;
    $display("test %s: %0d cells over %0d contexts", name, cells, contexts.size());
    reset_and_wait(ready_clocks);
    foreach (contexts[i]) frame_left.push_back(0);
    queued_cells = 0;
    start = clock_count;
    while (queued_cells < cells && clock_count - start < WATCHDOG_CLOCKS) begin
      @(posedge clk);
      for (int link = 0; link < LINKS; link++) begin
        if (queued_cells < cells && pending[link].size() < 2 && $urandom_range(99) >= gap_percent) begin
          int pick;
          cell_t arrival;
          do pick = $urandom_range(contexts.size() - 1); while (pick % LINKS != link);
          arrival.when = clock_count;
          arrival.link = link;
          arrival.source = contexts[pick] >> PRIORITY_BITS;
          arrival.priority_level = contexts[pick] & ((1 << PRIORITY_BITS) - 1);
          if (frame_left[pick] == 0) frame_left[pick] = $urandom_range(1, 4);
          arrival.first = 0;
          arrival.last = frame_left[pick] == 1;
          arrival.bytes = arrival.last ? 20 : PAYLOAD_BYTES;
          frame_left[pick]--;
          pending[link].push_back(arrival);
          queued_cells++;
        end
      end
      if (!retire_valid && $urandom_range(99) < retire_percent) begin
        retire_valid   <= 1'b1;
        retire_context <= CONTEXT_BITS'(contexts[$urandom_range(contexts.size() - 1)]);
        retire_head    <= SLOT_BITS'($urandom);
        retire_stamp   <= STAMP_BITS'($urandom);
      end else if (retire_valid && retire_ready) begin
        retire_valid <= 1'b0;
      end
    end
    while (retire_valid && !retire_ready) @(posedge clk);
    retire_valid <= 1'b0;
    wait_idle();
    check_tiers(0, CONTEXTS - 1);

    total_sent = 0;
    foreach (contexts[i]) total_sent += sent[contexts[i]];
    accesses = counters[COUNT_T2_ACCESSES];
    $display("  %0d cells and %0d retires applied in %0d clocks", total_sent, retires_done, clock_count - start);
    $display("  fills %0d, spills %0d, prefetches %0d, prefetch hits %0d, stall cycles %0d",
             counters[COUNT_FILLS], counters[COUNT_SPILLS], counters[COUNT_PREFETCHES],
             counters[COUNT_PREFETCH_HITS], counters[COUNT_STALL_CYCLES]);
    $display("  tier-2 accesses %0d, %0.2f per operation", accesses,
             real'(accesses) / real'(total_sent + retires_done));
    if (total_sent != cells) fail($sformatf("sent %0d cells, meant %0d", total_sent, cells));
    if (name == "forced_stall" && counters[COUNT_STALL_CYCLES] == 0) fail("no operation stalled");
    report(name);
  endtask

  // Pin every way of every set for a while. Four hard pins cannot build up in ordinary traffic,
  // so the test forces the compare stage's pin vector, which can only withhold ways.
  task automatic run_forced_stall(input int contexts [$]);
    fork
      run_traffic("forced_stall", contexts, 1000, 0, 0);
      begin
        wait (!ready);
        wait (ready);
        repeat (500) @(posedge clk);
        for (int round = 0; round < 5; round++) begin
          force dut.compare_hard = '1;
          repeat (40 + 20 * round) @(posedge clk);
          release dut.compare_hard;
          repeat (300) @(posedge clk);
        end
      end
    join
  endtask

  // clocks at which retires and cells reach the frame engine
  longint retire_clocks [$];
  longint cell_clocks [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      retire_clocks.delete();
      cell_clocks.delete();
    end else if (op_valid) begin
      if (op_retire) retire_clocks.push_back(clock_count);
      else cell_clocks.push_back(clock_count);
    end
  end

  // Offer burst retires as the timeout scanner does: each held until taken, the next one three
  // clocks after that.
  int burst_left = 0;
  int burst_offered = 0;
  int burst_idle = 0;

  function automatic logic [CONTEXT_BITS-1:0] burst_context(input int index);
    return CONTEXT_BITS'(in_set((index * 37) % T1_SETS, 8 + index / T1_SETS));
  endfunction

  always @(posedge clk) begin
    if (burst_left != 0) begin
      if (burst_idle != 0) burst_idle <= burst_idle - 1;
      if (retire_valid && retire_ready) begin
        retire_valid  <= 1'b0;
        burst_offered <= burst_offered + 1;
        burst_left    <= burst_left - 1;
        burst_idle    <= 1;
      end else if (!retire_valid && burst_idle == 0) begin
        retire_valid   <= 1'b1;
        retire_context <= burst_context(burst_offered);
        retire_head    <= SLOT_BITS'(burst_offered);
        retire_stamp   <= STAMP_BITS'(burst_offered);
      end
    end
  end

  // A burst of retires of contexts that are only in tier 2, behind a tier 1 full of dirty ways,
  // with cells waiting on both links. The retires are offered as the timeout scanner offers
  // them, at most one per three clocks, and must reach the frame engine one per operation slot.
  task automatic run_retire_burst(input int retires);
    longint ready_clocks;
    longint start;
    int     spacing [int];
    longint span;
    string  text;
    $display("test retire_burst: %0d retires of tier-2 contexts", retires);
    reset_and_wait(ready_clocks);

    // fill every way of every set with a dirty context
    for (int set = 0; set < T1_SETS; set++)
      for (int index = 0; index < T1_WAYS; index++) begin
        cell_t arrival;
        arrival.when = clock_count;
        arrival.link = index % LINKS;
        arrival.source = in_set(set, index) >> PRIORITY_BITS;
        arrival.priority_level = in_set(set, index) & ((1 << PRIORITY_BITS) - 1);
        arrival.first = 1;
        arrival.last = 1;
        arrival.bytes = 20;
        pending[arrival.link].push_back(arrival);
      end
    wait_idle();
    $display("  tier 1 filled, %0d spills and %0d fills so far", counters[COUNT_SPILLS], counters[COUNT_FILLS]);

    // a quarter of them again, waiting behind the retires, each in a set of its own
    for (int index = 0; index < T1_SETS; index++) begin
      cell_t arrival;
      int    c;
      c = in_set((index * 77) % T1_SETS, index % T1_WAYS);
      arrival.when = clock_count;
      arrival.link = index % LINKS;
      arrival.source = c >> PRIORITY_BITS;
      arrival.priority_level = c & ((1 << PRIORITY_BITS) - 1);
      arrival.first = 1;
      arrival.last = 1;
      arrival.bytes = 20;
      pending[arrival.link].push_back(arrival);
    end

    // offer the retires
    retire_clocks.delete();
    cell_clocks.delete();
    burst_offered = 0;
    burst_idle = 0;
    burst_left = retires;
    start = clock_count;
    while (burst_left != 0 && clock_count - start < WATCHDOG_CLOCKS) @(posedge clk);
    if (burst_left != 0) fail($sformatf("%0d retires offered, %0d never taken", retires, burst_left));
    burst_left = 0;
    wait_idle();
    check_tiers(0, CONTEXTS - 1);

    if (retire_clocks.size() != retires)
      fail($sformatf("%0d retires reached the frame engine, %0d offered", retire_clocks.size(), retires));
    if (retire_clocks.size() > 1) begin
      for (int i = 1; i < retire_clocks.size(); i++) begin
        int gap;
        gap = int'(retire_clocks[i] - retire_clocks[i-1]);
        spacing[gap] = spacing.exists(gap) ? spacing[gap] + 1 : 1;
      end
      span = retire_clocks[retire_clocks.size() - 1] - retire_clocks[0];
      text = "";
      foreach (spacing[gap]) text = {text, $sformatf(" %0d:%0d", gap, spacing[gap])};
      $display("  spacing in clocks (clocks:retires)%s", text);
      $display("  %0d retires in %0d clocks, %0d allowed at one per slot", retire_clocks.size(), span,
               OP_CLOCKS * retires);
      $display("  fills %0d, spills %0d, prefetches %0d, prefetch hits %0d", counters[COUNT_FILLS],
               counters[COUNT_SPILLS], counters[COUNT_PREFETCHES], counters[COUNT_PREFETCH_HITS]);
      if (span > longint'(OP_CLOCKS * retires))
        fail($sformatf("%0d retires took %0d clocks, more than one per operation slot", retires, span));
      foreach (cell_clocks[i])
        if (cell_clocks[i] > retire_clocks[0] && cell_clocks[i] < retire_clocks[retire_clocks.size() - 1])
          fail($sformatf("a cell reached the frame engine at clock %0d, inside the burst", cell_clocks[i]));
      if (cell_clocks.size() != T1_SETS)
        fail($sformatf("%0d cells after the burst, %0d sent", cell_clocks.size(), T1_SETS));
    end
    report("retire_burst");
  endtask

  // contexts of one set: the upper seven bits fold onto the lower nine
  function automatic int in_set(input int set, input int index);
    return (index << T1_SET_BITS) | (set ^ index);
  endfunction

  initial begin
    int spread [$];
    int one_set [$];
    int mixed [$];
    string cases [$];
    string case_list;

    test_init();

    if (!$value$plusargs("cases=%s", case_list)) case_list = "";
    while (case_list.len() != 0) begin
      int comma;
      comma = -1;
      for (int i = 0; i < case_list.len(); i++) if (case_list[i] == "," && comma < 0) comma = i;
      if (comma < 0) begin
        cases.push_back(case_list);
        case_list = "";
      end else begin
        cases.push_back(case_list.substr(0, comma - 1));
        case_list = case_list.substr(comma + 1, case_list.len() - 1);
      end
    end
    if (cases.size() == 0) begin
      $display("FAIL cases (no case files given)");
      failed++;
    end
    foreach (cases[i]) run_case(cases[i]);

    for (int i = 0; i < 40; i++) spread.push_back((i * 1637) & (CONTEXTS - 1));
    run_traffic("spread", spread, 3000, 30, 2);

    for (int i = 0; i < 5; i++) one_set.push_back(in_set(7, i + 1));
    run_traffic("five_in_one_set", one_set, 2000, 0, 0);

    for (int i = 0; i < 12; i++) mixed.push_back(in_set(0, i));
    for (int i = 0; i < 12; i++) mixed.push_back(in_set(300, i + 20));
    run_traffic("full_sets", mixed, 4000, 0, 3);

    run_forced_stall(mixed);

    run_retire_burst(256);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #(64'd20 * 64'd3_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
