// Core top smoke testbench

`timescale 1ns / 1ps

module tb_core;
  import fic_pkg::*;

  localparam int TIME_LIMIT_CLOCKS = 1_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // core ports
  logic [LINKS-1:0]          link_beat_valid = '0;
  logic [LINKS-1:0][127:0]   link_beat_data = '0;
  logic [LINKS-1:0]          link_beat_ready;
  logic [LINKS-1:0]          link_clock_toggle = '0;
  logic [LINKS-1:0]          link_fault = '0;
  logic [LINKS-1:0]          link_in_service = '1;
  logic [LINKS-1:0]          link_fifo_empty = '1;
  logic [LINKS-1:0]          link_hold_reset;
  logic [1:0]                egress_valid;
  logic [1:0][2:0]           egress_port;
  logic [1:0][127:0]         egress_data;
  logic [1:0]                egress_first;
  logic [1:0]                egress_last;
  logic [1:0][3:0]           egress_last_bytes;
  logic [1:0]                egress_bad;
  logic [PORTS-1:0]          egress_ready = '1;
  logic [PORTS-1:0][9:0]     egress_free_beats = {PORTS{10'd512}};
  logic [PORTS-1:0]          egress_frame_sent = '0;
  logic [PORTS-1:0]          egress_frame_flushed = '0;
  logic [PORTS-1:0]          egress_flush_hold;
  logic                      reg_request_valid = 1'b0;
  logic                      reg_request_write = 1'b0;
  logic [11:0]               reg_request_address = '0;
  logic [31:0]               reg_request_data = '0;
  logic                      reg_response_valid;
  logic [31:0]               reg_response_data;
  logic                      t2_request_valid;
  logic                      t2_request_write;
  logic [CONTEXT_BITS-1:0]   t2_request_context;
  logic [CONTEXT_STATE_BITS-1:0] t2_request_data;
  logic                      t2_response_valid;
  logic [CONTEXT_STATE_BITS-1:0] t2_response_data;

  fic_core dut (.*);

  fic_t2_macro tier2 (
    .clk,
    .request_valid   (t2_request_valid),
    .request_write   (t2_request_write),
    .request_context (t2_request_context),
    .request_data    (t2_request_data),
    .response_valid  (t2_response_valid),
    .response_data   (t2_response_data)
  );

  always @(posedge clk) link_clock_toggle <= ~link_clock_toggle;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  task automatic check(input string name, input bit condition);
    if (condition && errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
    errors = 0;
  endtask

  // ---------------------------------------------------------------------
  // Expected frames and a bridge that always has room

  typedef struct {
    int id;
    int source;
    int priority_level;
    int length;
  } expected_t;

  expected_t  outstanding [$];
  logic [7:0] open_bytes [PORTS][$];
  int         received = 0;

  function automatic logic [7:0] frame_byte(input int id, input int index);
    if (index == 0) return id[7:0];
    if (index == 1) return id[15:8];
    return 8'(id * 31 + index * 7 + 3);
  endfunction

  always @(posedge clk) begin
    egress_frame_sent <= '0;
    for (int l = 0; l < 2; l++) begin
      if (egress_valid[l]) begin
        int p;
        int count;
        p = int'(egress_port[l]);
        if (egress_first[l]) open_bytes[p].delete();
        count = egress_last[l] ? int'(egress_last_bytes[l]) + 1 : 16;
        for (int b = 0; b < count; b++) open_bytes[p].push_back(egress_data[l][127 - 8 * b -: 8]);
        if (egress_last[l]) begin
          int found;
          found = -1;
          foreach (outstanding[i]) begin
            bit same;
            same = outstanding[i].length == open_bytes[p].size() && outstanding[i].source % 8 == p;
            for (int b = 0; same && b < open_bytes[p].size(); b++)
              same = open_bytes[p][b] == frame_byte(outstanding[i].id, b);
            if (same && found < 0) found = i;
          end
          if (egress_bad[l] || found < 0) fail($sformatf("port %0d: unexpected frame of %0d bytes", p, open_bytes[p].size()));
          else begin
            for (int i = 0; i < found; i++)
              if (outstanding[i].source == outstanding[found].source
                  && outstanding[i].priority_level == outstanding[found].priority_level)
                fail($sformatf("frame %0d left before frame %0d of source %0d priority %0d", outstanding[found].id,
                               outstanding[i].id, outstanding[i].source, outstanding[i].priority_level));
            outstanding.delete(found);
            received++;
            egress_frame_sent[p] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Drivers

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int clocks;
    @(negedge clk);
    reg_request_valid   = 1'b1;
    reg_request_write   = write;
    reg_request_address = address;
    reg_request_data    = data;
    @(negedge clk);
    reg_request_valid = 1'b0;
    clocks = 1;
    while (!reg_response_valid) begin
      @(negedge clk);
      clocks++;
    end
    if (clocks > 8) fail($sformatf("register reply after %0d clocks", clocks));
    value = reg_response_data;
  endtask

  // Send one cell as four beats on a link. A core reset empties the link FIFO, so the cell is
  // abandoned at the first edge that finds rst_n low, and also when the traffic is stopped.
  bit traffic_stop = 1'b0;

  task automatic send_cell(input int link, input logic [CELL_BITS-1:0] cell_bits, output bit taken);
    taken = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      link_beat_valid[link] = 1'b1;
      link_beat_data[link]  = cell_bits[511 - 128 * beat -: 128];
      do @(posedge clk); while (!link_beat_ready[link] && rst_n && !traffic_stop);
      if (!rst_n || (traffic_stop && !link_beat_ready[link])) begin
        @(negedge clk);
        link_beat_valid[link] = 1'b0;
        return;
      end
    end
    @(negedge clk);
    link_beat_valid[link] = 1'b0;
    taken = 1'b1;
  endtask

  int next_id = 1;
  int cells_sent = 0;
  int sequence_of [int];

  task automatic send_frame(input int link, input int source, input int priority_level, input int length);
    int cells;
    int id;
    int context_number;
    bit taken;
    id = next_id++;
    context_number = source * 8 + priority_level;
    if (!sequence_of.exists(context_number)) sequence_of[context_number] = 0;
    cells = (length + 55) / 56;
    outstanding.push_back('{id: id, source: source, priority_level: priority_level, length: length});
    for (int k = 0; k < cells; k++) begin
      logic [CELL_BITS-1:0] cell_bits;
      cell_header_t header;
      header = '0;
      header.source          = SOURCE_BITS'(source);
      header.priority_level  = PRIORITY_BITS'(priority_level);
      header.sequence_number = 8'(sequence_of[context_number]);
      header.first           = k == 0;
      header.last            = k == cells - 1;
      header.byte_count      = 6'((k == cells - 1) ? length - 56 * k : 56);
      sequence_of[context_number]++;
      cell_bits = '0;
      cell_bits[511:448] = header;
      for (int b = 0; b < 56 && 56 * k + b < length; b++)
        cell_bits[447 - 8 * b -: 8] = frame_byte(id, 56 * k + b);
      send_cell(link, cell_bits, taken);
      if (!taken) return;
      cells_sent++;
    end
  endtask

  function automatic logic [11:0] counter_address(input int index);
    return REG_COUNTER_BASE + 12'(4 * index);
  endfunction

  // ---------------------------------------------------------------------
  // Traffic on both links at once

  int         lengths [$] = '{1, 56, 57, 100, 300, 1518};
  logic       start_traffic = 1'b0;
  logic [1:0] link_done = '0;

  initial begin
    wait (start_traffic);
    foreach (lengths[i]) send_frame(0, i, i % 8, lengths[i]);
    link_done[0] = 1'b1;
  end

  initial begin
    wait (start_traffic);
    foreach (lengths[i]) send_frame(1, 8 + i, (i + 3) % 8, lengths[lengths.size() - 1 - i]);
    link_done[1] = 1'b1;
  end

  // Core resets with a tier-2 read in flight

  localparam int CONTEXTS       = 1 << CONTEXT_BITS;
  localparam int READY_LIMIT    = CONTEXTS + 8_000;
  localparam int DRAIN_LIMIT    = 20_000;
  localparam int STALL_LIMIT    = 2_000;
  localparam int CHECKED_FRAMES = 80;

  // contexts of one set: the upper seven bits fold onto the lower nine
  function automatic int in_set(input int set, input int index);
    return (index << T1_SET_BITS) | (set ^ index);
  endfunction

  // twelve contexts in each of two sets, three times what tier 1 holds there
  int crowded [$];

  // Context of the cell that waits through each initialization. Its source is 0, so the map that
  // the reset clears already sends it to port 0, as the frame check expects.
  int waiting_context = 0;

  task automatic map_crowded_sources();
    logic [31:0] value;
    foreach (crowded[i]) begin
      access(1'b1, REG_MAP_INDEX, 32'(crowded[i] >> PRIORITY_BITS), value);
      access(1'b1, REG_MAP_DATA, 32'((crowded[i] >> PRIORITY_BITS) % 8), value);
    end
  endtask

  // Frames over the crowded contexts on one link, lengths of 1 to 168 bytes, three in a row on each
  // context so that they queue behind each other. Each context keeps to one link, so its frames have
  // one order. The loop stops at a core reset or when told to.
  task automatic crowded_traffic(input int link, input int frames, input int offset);
    int picks [$];
    foreach (crowded[i]) if (i % LINKS == link) picks.push_back(crowded[i]);
    for (int k = 0; k < frames && !traffic_stop && rst_n; k++) begin
      int c;
      c = picks[(k / 3 * 5 + offset) % picks.size()];
      send_frame(link, c >> PRIORITY_BITS, c % 8, 1 + (k * 53 + offset * 11) % 168);
    end
  endtask

  // tier-2 port through each initialization
  bit init_watch = 1'b0;
  int init_writes;
  int init_reads;
  int init_misplaced;

  always @(posedge clk) begin
    if (init_watch && rst_n && !dut.core_ready && t2_request_valid) begin
      if (!t2_request_write) init_reads++;
      else begin
        if (t2_request_context != CONTEXT_BITS'(init_writes) || t2_request_data != '0) init_misplaced++;
        init_writes++;
      end
    end
  end

  // beats taken while the core is not ready
  int early_beats = 0;

  always @(posedge clk) begin
    if (rst_n && !dut.core_ready && |(link_beat_valid & link_beat_ready)) early_beats++;
  end

  // Wait for a tier-2 read on the port at edge t, drop rst_n just after that edge and hold it low
  // for the given number of edges. The answer to the read is due at edge t + 4.
  task automatic reset_at_read(input int low_clocks, output bit answer_due, output bit answer_reset_low);
    int waited;
    answer_due = 1'b0;
    answer_reset_low = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(t2_request_valid && !t2_request_write) && waited < STALL_LIMIT);
    if (!(t2_request_valid && !t2_request_write))
      fail($sformatf("no tier-2 read in %0d clocks, reset without one", STALL_LIMIT));
    @(posedge clk);
    #1 rst_n = 1'b0;
    traffic_stop = 1'b1;
    fork
      begin
        repeat (low_clocks) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        answer_due = t2_response_valid;
        answer_reset_low = !rst_n;
      end
    join
  endtask

  task automatic reset_with_read_in_flight(input int low_clocks);
    string       name;
    logic [31:0] value;
    bit          answer_due;
    bit          answer_reset_low;
    int          lost;
    int          received_before;
    int          cells_before;
    int          waited;
    int          idle;
    bit          traffic_done;
    longint      ready_clock;
    longint      waiting_taken_clock;
    longint      clock_count;

    name = low_clocks == 1 ? "reset of 1 clock" : $sformatf("reset of %0d clocks", low_clocks);
    $display("core: %s with a tier-2 read in flight", name);

    // run crowded traffic and reset the core at a read
    traffic_stop = 1'b0;
    cells_before = cells_sent;
    fork
      crowded_traffic(0, 400, low_clocks);
      crowded_traffic(1, 400, 3 * low_clocks);
      begin
        waited = 0;
        while (cells_sent - cells_before < 12 + 7 * low_clocks && waited < STALL_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        init_writes = 0;
        init_reads = 0;
        init_misplaced = 0;
        init_watch = 1'b1;
        reset_at_read(low_clocks, answer_due, answer_reset_low);
      end
    join
    lost = outstanding.size();
    outstanding.delete();
    $display("core: %0d frames in the core lost to the reset", lost);
    if (!answer_due) fail("no tier-2 answer at the fourth edge after the read");
    if (answer_reset_low != (low_clocks >= 4)) fail("tier-2 answer not where the case puts it");
    if (low_clocks >= 4) check({name, ": read answered inside the reset"}, 1'b1);
    else check({name, ": read answered during the initialization"}, 1'b1);

    // offer one cell as soon as the link is released, and poll for core ready
    received_before = received;
    cells_before = cells_sent;
    early_beats = 0;
    clock_count = 0;
    waiting_taken_clock = -1;
    ready_clock = -1;
    traffic_stop = 1'b0;
    fork
      begin
        wait (!link_hold_reset[0]);
        send_frame(0, waiting_context >> PRIORITY_BITS, waiting_context % 8, 20);
      end
      begin
        while (ready_clock < 0 || waiting_taken_clock < 0) begin
          @(posedge clk);
          clock_count++;
          if (dut.core_ready && ready_clock < 0) ready_clock = clock_count;
          if (link_beat_valid[0] && link_beat_ready[0] && waiting_taken_clock < 0) waiting_taken_clock = clock_count;
          if (clock_count > READY_LIMIT) begin
            traffic_stop = 1'b1;
            break;
          end
        end
      end
      begin
        waited = 0;
        do begin
          repeat (256) @(posedge clk);
          waited += 256;
          access(1'b0, REG_STATUS, 0, value);
        end while (!value[4] && waited < READY_LIMIT);
      end
    join
    init_watch = 1'b0;
    $display("core: ready, %0d initialization writes, %0d reads", init_writes, init_reads);
    if (!value[4]) fail("core never ready after the reset");
    if (init_writes != CONTEXTS || init_misplaced != 0)
      fail($sformatf("%0d initialization writes, %0d out of place, expected zero writes of all %0d contexts",
                     init_writes, init_misplaced, CONTEXTS));
    if (init_reads != 0) fail($sformatf("%0d tier-2 reads during the initialization", init_reads));
    check($sformatf("%s: core initializes", name), 1'b1);

    if (early_beats != 0) fail($sformatf("%0d link beats taken before core ready", early_beats));
    if (waiting_taken_clock != ready_clock)
      fail($sformatf("waiting cell taken at clock %0d, core ready at clock %0d", waiting_taken_clock, ready_clock));
    check($sformatf("%s: waiting cell taken in the first ready clock", name), 1'b1);

    // checked traffic, stopped if the links stall
    map_crowded_sources();
    traffic_done = 1'b0;
    fork
      begin
        fork
          crowded_traffic(0, CHECKED_FRAMES / 2, 2 * low_clocks);
          crowded_traffic(1, CHECKED_FRAMES / 2, 5 * low_clocks);
        join
        traffic_done = 1'b1;
      end
      begin
        idle = 0;
        while (!traffic_done) begin
          @(posedge clk);
          idle = |(link_beat_valid & link_beat_ready) ? 0 : idle + 1;
          if (idle == STALL_LIMIT) begin
            fail($sformatf("no link beat taken for %0d clocks", STALL_LIMIT));
            traffic_stop = 1'b1;
          end
        end
      end
    join
    waited = 0;
    while (outstanding.size() != 0 && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    $display("core: %0d frames after the reset, %0d outstanding", received - received_before, outstanding.size());
    check($sformatf("%s: every frame leaves intact and in order", name),
          outstanding.size() == 0 && received - received_before == CHECKED_FRAMES + 1);

    access(1'b0, counter_address(COUNT_FRAMES_QUEUED), 0, value);
    if (value != 32'(received - received_before)) fail($sformatf("frames queued %0d", value));
    access(1'b0, counter_address(COUNT_FRAMES_SENT), 0, value);
    if (value != 32'(received - received_before)) fail($sformatf("frames sent %0d", value));
    access(1'b0, counter_address(COUNT_CELLS_ACCEPTED), 0, value);
    if (value != 32'(cells_sent - cells_before)) fail($sformatf("cells accepted %0d of %0d", value,
                                                               cells_sent - cells_before));
    for (int index = COUNT_DROP_CRC; index <= COUNT_SEQUENCE_GAPS; index++) begin
      access(1'b0, counter_address(index), 0, value);
      if (value != 0) fail($sformatf("counter %0d is %0d", index, value));
    end
    for (int p = 0; p < PORTS; p++) begin
      access(1'b0, REG_PORT_USED_BASE + 12'(4 * p), 0, value);
      if (value != 0) fail($sformatf("port %0d still charged %0d cells", p, value));
    end
    check($sformatf("%s: frame, cell and drop counters", name), 1'b1);

    access(1'b0, counter_address(COUNT_FILLS), 0, value);
    $display("core: %0d fills after the reset", value);
    // expect a fill for at least half of the runs of three frames
    check($sformatf("%s: fills go on", name), value >= 32'(CHECKED_FRAMES / 6));
  endtask

  // ---------------------------------------------------------------------
  // Test

  initial begin
    logic [31:0] value;
    int waited;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    $display("core: waiting for core ready");
    waited = 0;
    do begin
      repeat (1000) @(posedge clk);
      waited += 1000;
      access(1'b0, REG_STATUS, 0, value);
    end while (!value[4] && waited < 100_000);
    $display("core: ready after about %0d clocks", waited);
    check("core ready after its reset sweeps", value[4] == 1'b1);
    access(1'b0, REG_ID, 0, value);
    check("ID register", value == FIC_ID_VALUE);

    // map source s to port s % 8
    for (int s = 0; s < 16; s++) begin
      access(1'b1, REG_MAP_INDEX, 32'(s), value);
      access(1'b1, REG_MAP_DATA, 32'(s % 8), value);
    end

    access(1'b1, REG_TRACE_CONTROL, 32'h1, value);

    $display("core: frames on both links");
    start_traffic = 1'b1;
    wait (link_done == 2'b11);
    waited = 0;
    while (outstanding.size() != 0 && waited < 20_000) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    check("every frame leaves intact on its mapped port", outstanding.size() == 0 && received == 2 * lengths.size());

    access(1'b0, counter_address(COUNT_FRAMES_QUEUED), 0, value);
    check("frames queued counted", value == 32'(received));
    access(1'b0, counter_address(COUNT_FRAMES_SENT), 0, value);
    check("frames sent counted", value == 32'(received));
    for (int p = 0; p < PORTS; p++) begin
      access(1'b0, REG_PORT_USED_BASE + 12'(4 * p), 0, value);
      if (value != 0) fail($sformatf("port %0d still charged %0d cells", p, value));
    end
    check("quota charges return to zero", 1'b1);
    access(1'b0, counter_address(COUNT_CELLS_ACCEPTED), 0, value);
    check("cells accepted counted", value == 32'(cells_sent));
    access(1'b0, REG_TRACE_STATUS, 0, value);
    $display("core: trace holds %0d records", value[12:1]);
    check("trace captured records", value[12:1] != 0 && !value[0]);

    for (int index = 0; index < 12; index++) crowded.push_back(in_set(37, index));
    for (int index = 0; index < 12; index++) crowded.push_back(in_set(300, index + 20));
    map_crowded_sources();
    for (int low_clocks = 1; low_clocks <= 6; low_clocks++) reset_with_read_in_flight(low_clocks);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "core smoke test failed");
    $finish;
  end

  initial begin
    repeat (TIME_LIMIT_CLOCKS) @(posedge clk);
    $display("ERROR: time limit, %0d frames outstanding", outstanding.size());
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "core smoke test timed out");
  end

endmodule
