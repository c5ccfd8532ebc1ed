// Egress scheduler smoke testbench

`timescale 1ns / 1ps

module tb_egress;
  import fic_pkg::*;

  localparam int TIME_LIMIT_CLOCKS = 400_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // device ports
  logic                           frame_valid = 1'b0;
  frame_t                         frame = '0;
  logic                           next_write_valid = 1'b0;
  logic [SLOT_BITS-1:0]           next_write_slot = '0;
  logic [SLOT_BITS-1:0]           next_write_value = '0;
  logic                           cell_read_enable;
  logic [SLOT_BITS-1:0]           cell_read_slot;
  logic [ROW_BITS-1:0]            cell_read_row = '0;
  logic [1:0]                     free_valid;
  logic [1:0][SLOT_BITS-1:0]      free_slot;
  logic [1:0]                     free_ready = '1;
  logic                           free_chain_valid;
  logic [SLOT_BITS-1:0]           free_chain_head;
  logic [SLOT_BITS-1:0]           free_chain_tail;
  logic [4:0]                     free_chain_cells;
  logic                           free_chain_ready = 1'b1;
  logic [1:0]                     egress_valid;
  logic [1:0][2:0]                egress_port;
  logic [1:0][127:0]              egress_data;
  logic [1:0]                     egress_first;
  logic [1:0]                     egress_last;
  logic [1:0][3:0]                egress_last_bytes;
  logic [1:0]                     egress_bad;
  logic [PORTS-1:0]               egress_ready = '1;
  logic [PORTS-1:0][9:0]          egress_free_beats = '0;
  logic [PORTS-1:0]               egress_frame_sent = '0;
  logic [PORTS-1:0]               egress_frame_flushed = '0;
  logic [PORTS-1:0]               egress_flush_hold;
  logic [PORTS-1:0][11:0]         quota = {PORTS{12'd1024}};
  logic [PORTS-1:0][11:0]         port_used;
  logic                           map_request_valid = 1'b0;
  logic                           map_request_write = 1'b0;
  logic [SOURCE_BITS-1:0]         map_request_source = '0;
  logic [2:0]                     map_request_entry = '0;
  logic                           map_response_valid;
  logic [31:0]                    map_response_data;
  logic [1:0][PRIORITY_BITS-1:0]  lane_drop_priority;
  logic [PRIORITY_BITS-1:0]       quota_drop_priority;
  logic [PRIORITY_BITS-1:0]       flush_drop_priority;
  logic [1:0]                     lane_last_read;
  logic [1:0]                     lane_frame_end;
  logic [1:0]                     lane_drop_room;
  logic                           flush_drop_pop;
  logic                           flush_drop_room;
  logic                           ready;
  logic [1:0][COUNTERS-1:0]       count_increment;
  logic [4:0]                     trace_valid;
  trace_record_t [4:0]            trace_record;

  fic_egress dut (.*);

  // per-priority counters behind the egress drops
  logic        drop_host_valid = 1'b0;
  logic        drop_host_write = 1'b0;
  logic [6:0]  drop_host_index = '0;
  logic [31:0] drop_host_data = '0;
  logic        drop_host_done;
  logic [31:0] drop_host_read_data;

  fic_drop_counters #(.UNITS(5)) counters (
    .clk, .rst_n,
    .host_valid      (drop_host_valid),
    .host_write      (drop_host_write),
    .host_index      (drop_host_index),
    .host_data       (drop_host_data),
    .host_done       (drop_host_done),
    .host_read_data  (drop_host_read_data),
    .count_increment ({{COUNTERS{1'b0}}, count_increment, {COUNTERS{1'b0}}, {COUNTERS{1'b0}}}),
    .engine_priority ('0),
    .quota_priority  (quota_drop_priority),
    .lane_priority   (lane_drop_priority),
    .flush_priority  (flush_drop_priority),
    .lane_start      (lane_last_read),
    .lane_end        (lane_frame_end),
    .lane_room       (lane_drop_room),
    .flush_start     (flush_drop_pop),
    .flush_room      (flush_drop_room)
  );

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // ---------------------------------------------------------------------
  // Cell array, next pointers and free list

  logic [ROW_BITS-1:0]  cell_array [SLOTS];
  logic [SLOT_BITS-1:0] next_model [SLOTS];
  bit                   slot_busy  [SLOTS];
  int                   free_list  [$];
  int                   head_owner [SLOTS];

  always @(posedge clk)
    if (cell_read_enable) cell_read_row <= cell_array[cell_read_slot];

  task automatic release_slot(input int slot);
    if (!slot_busy[slot]) fail($sformatf("slot %0d freed twice or never used", slot));
    slot_busy[slot] = 1'b0;
    free_list.push_back(slot);
  endtask

  // ---------------------------------------------------------------------
  // Frames sent and the scoreboard

  typedef struct {
    int id;
    int source;
    int priority_level;
    int length;
    int port;
  } expected_t;

  expected_t outstanding [$];
  int        last_id_of_stream [int];
  int        next_id = 1;
  int        received = 0;
  int        quota_dropped = 0;
  int        bad_seen = 0;
  int        flushed_seen = 0;

  function automatic logic [7:0] frame_byte(input int id, input int index);
    if (index == 0) return id[7:0];
    if (index == 1) return id[15:8];
    return 8'(id * 31 + index * 7 + 3);
  endfunction

  function automatic int find_outstanding(input int id);
    foreach (outstanding[i]) if (outstanding[i].id == id) return i;
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // Bridge and MAC model per port

  int capacity [PORTS];
  int occupancy [PORTS];
  bit open_frame [PORTS];
  int open_beats [PORTS];
  logic [7:0] open_bytes [PORTS][$];
  int committed_id [PORTS][$];
  int committed_beats [PORTS][$];
  bit mac_hold [PORTS];
  int mac_timer [PORTS];
  bit ready_previous [PORTS];
  bit report_hold [PORTS];
  bit flushed_last [PORTS];
  int flush_held_clocks = 0;

  // reports of each bridge in the order it makes them, and the order the core must pop them in
  typedef struct {
    bit flushed;
    int id;
  } report_t;

  report_t reports [PORTS][$];
  report_t reported [PORTS][$];
  int      id_context [int];

  initial
    for (int p = 0; p < PORTS; p++) begin
      capacity[p]  = 512;
      occupancy[p] = 0;
    end

  task automatic commit_frame(input int port);
    int best;
    best = -1;
    foreach (outstanding[i]) begin
      bit same;
      same = outstanding[i].port == port && outstanding[i].length == open_bytes[port].size();
      for (int b = 0; same && b < open_bytes[port].size(); b++)
        same = open_bytes[port][b] == frame_byte(outstanding[i].id, b);
      if (same && best < 0) best = i;
    end
    if (best < 0) begin
      fail($sformatf("port %0d: frame of %0d bytes matches nothing expected", port, open_bytes[port].size()));
      return;
    end
    begin
      expected_t e;
      int stream;
      e = outstanding[best];
      stream = e.source * 8 + e.priority_level;
      if (last_id_of_stream.exists(stream) && last_id_of_stream[stream] > e.id)
        fail($sformatf("frame %0d of source %0d left out of order", e.id, e.source));
      last_id_of_stream[stream] = e.id;
      outstanding.delete(best);
      committed_id[port].push_back(e.id);
      committed_beats[port].push_back(open_beats[port]);
      received++;
    end
  endtask

  function automatic int open_id(input int port);
    return int'(open_bytes[port][0]) | (int'(open_bytes[port][1]) << 8);
  endfunction

  always @(posedge clk) begin
    egress_frame_sent    <= '0;
    egress_frame_flushed <= '0;

    for (int p = 0; p < PORTS; p++) begin
      // flush on a bridge reset
      if (ready_previous[p] && !egress_ready[p]) begin
        if (open_frame[p]) occupancy[p] -= open_beats[p];
        open_frame[p] = 1'b0;
        while (committed_id[p].size() != 0) begin
          int index;
          index = find_outstanding(committed_id[p][0]);
          occupancy[p] -= committed_beats[p][0];
          reports[p].push_back('{flushed: 1'b1, id: committed_id[p][0]});
          flushed_seen++;
          void'(committed_id[p].pop_front());
          void'(committed_beats[p].pop_front());
          if (index >= 0) outstanding.delete(index);
        end
      end
      ready_previous[p] = egress_ready[p];

      // drain one frame at a time
      if (!mac_hold[p] && committed_id[p].size() != 0) begin
        if (mac_timer[p] == 0) mac_timer[p] = 4 + committed_beats[p][0];
        else begin
          mac_timer[p]--;
          if (mac_timer[p] == 0) begin
            occupancy[p] -= committed_beats[p][0];
            reports[p].push_back('{flushed: 1'b0, id: committed_id[p][0]});
            void'(committed_id[p].pop_front());
            void'(committed_beats[p].pop_front());
          end
        end
      end
      // one report per clock, in order, holding a flushed report after a sent one as the bridge does
      if (!report_hold[p] && reports[p].size() != 0) begin
        if (reports[p][0].flushed && !flushed_last[p] && egress_flush_hold[p]) begin
          flush_held_clocks++;
        end else begin
          report_t report;
          report = reports[p].pop_front();
          if (report.flushed) egress_frame_flushed[p] <= 1'b1;
          else                egress_frame_sent[p]    <= 1'b1;
          flushed_last[p] = report.flushed;
          reported[p].push_back(report);
        end
      end
    end

    // take beats from both lanes
    for (int l = 0; l < 2; l++) begin
      if (egress_valid[l]) begin
        int p;
        int count;
        p = int'(egress_port[l]);
        if (egress_port[l][0] != 1'(l)) fail($sformatf("lane %0d wrote port %0d", l, p));
        if (!egress_ready[p]) fail($sformatf("beat written to port %0d while not ready", p));
        if (egress_first[l]) begin
          if (open_frame[p]) begin
            fail($sformatf("port %0d: first beat inside an open frame", p));
            occupancy[p] -= open_beats[p];
          end
          open_frame[p] = 1'b1;
          open_beats[p] = 0;
          open_bytes[p].delete();
        end
        if (!open_frame[p]) fail($sformatf("port %0d: beat without a first beat", p));
        count = egress_last[l] ? int'(egress_last_bytes[l]) + 1 : 16;
        for (int b = 0; b < count; b++) open_bytes[p].push_back(egress_data[l][127 - 8 * b -: 8]);
        open_beats[p]++;
        occupancy[p]++;
        if (occupancy[p] > capacity[p]) fail($sformatf("port %0d overrun", p));
        if (egress_last[l]) begin
          open_frame[p] = 1'b0;
          if (egress_bad[l]) begin
            int index;
            occupancy[p] -= open_beats[p];
            bad_seen++;
            index = find_outstanding(open_id(p));
            if (index >= 0) outstanding.delete(index);
            else fail("bad frame matches nothing expected");
          end else begin
            commit_frame(p);
          end
        end
      end
    end

    for (int p = 0; p < PORTS; p++) egress_free_beats[p] <= 10'(capacity[p] - occupancy[p]);
  end

  // ---------------------------------------------------------------------
  // Frees, counters and the scoreboard of chain frees

  int counted [COUNTERS];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 2; l++)
        if (free_valid[l]) release_slot(int'(free_slot[l]));
      if (free_chain_valid && free_chain_ready) begin
        int slot;
        int index;
        slot = int'(free_chain_head);
        index = find_outstanding(head_owner[slot]);
        if (index >= 0) outstanding.delete(index);
        else fail("chain free of an unknown frame");
        quota_dropped++;
        for (int k = 0; k < int'(free_chain_cells); k++) begin
          if (k == int'(free_chain_cells) - 1 && slot != int'(free_chain_tail)) fail("chain tail mismatch");
          release_slot(slot);
          slot = int'(next_model[slot]);
        end
      end
      for (int c = 0; c < COUNTERS; c++)
        counted[c] += int'(count_increment[0][c]) + int'(count_increment[1][c]);
    end
  end

  // most runs of reports that port 6 stores while tracked
  bit track_runs = 1'b0;
  int most_runs  = 0;

  always @(posedge clk)
    if (track_runs && int'(dut.run_total[6]) > most_runs) most_runs = int'(dut.run_total[6]);

  // each sent or flushed record names the frame of the bridge's oldest report
  int expected_drops [16][PRIORITIES];
  int sent_records = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < 5; r++)
        if (trace_valid[r] && trace_record[r].event_type == EVENT_DROP)
          expected_drops[trace_record[r].detail][trace_record[r].context_number[2:0]]++;
      if (trace_valid[4]) begin
        int p;
        report_t report;
        p = int'(trace_record[4].extra[2:0]);
        if (reported[p].size() == 0) begin
          fail($sformatf("port %0d: record %s with no report", p, trace_record[4].event_type.name()));
        end else begin
          report = reported[p].pop_front();
          if (report.flushed != (trace_record[4].event_type == EVENT_DROP)
              || int'(trace_record[4].context_number) != id_context[report.id])
            fail($sformatf("port %0d: %s of context %0h, the oldest report is %s of frame %0d context %0h",
                           p, trace_record[4].event_type.name(), trace_record[4].context_number,
                           report.flushed ? "flushed" : "sent", report.id, id_context[report.id]));
          sent_records++;
        end
      end
    end
  end

  // each free must follow a read that free_ready allowed
  logic [1:0] free_allowed = '1;
  int         held_reads = 0;

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (free_valid[l] && !free_allowed[l]) fail($sformatf("lane %0d freed a slot without room", l));
      if (cell_read_enable && dut.read_lane == 1'(l) && !free_ready[l]) held_reads++;
    end
    free_allowed <= free_ready;
  end

  int clocks = 0;
  int rows_read = 0;

  always @(posedge clk) begin
    clocks++;
    if (cell_read_enable) rows_read++;
  end

  // corrupt a frame's rows as it completes, before egress reads them
  int corrupt_mode = 0;

  always @(posedge clk)
    if (frame_valid && corrupt_mode == 1) begin
      cell_array[frame.head][200] = ~cell_array[frame.head][200];
      corrupt_mode = 0;
    end else if (frame_valid && corrupt_mode == 2) begin
      cell_array[frame.tail][10] = ~cell_array[frame.tail][10];
      cell_array[frame.tail][20] = ~cell_array[frame.tail][20];
      corrupt_mode = 0;
    end

  // ---------------------------------------------------------------------
  // Drivers

  task automatic send_frame(input int source, input int priority_level, input int length,
                            input int port, output int id);
    int cells;
    int slots [$];
    cells = (length + 55) / 56;
    while (free_list.size() < cells) @(posedge clk);
    id = next_id++;
    for (int k = 0; k < cells; k++) begin
      int slot;
      logic [CELL_BITS-1:0] cell_bits;
      cell_header_t header;
      slot = free_list.pop_front();
      slot_busy[slot] = 1'b1;
      slots.push_back(slot);
      header = '0;
      header.source          = SOURCE_BITS'(source);
      header.priority_level  = PRIORITY_BITS'(priority_level);
      header.sequence_number = 8'(k);
      header.first           = k == 0;
      header.last            = k == cells - 1;
      header.byte_count      = 6'((k == cells - 1) ? length - 56 * k : 56);
      cell_bits = '0;
      cell_bits[511:448] = header;
      for (int b = 0; b < 56 && 56 * k + b < length; b++)
        cell_bits[447 - 8 * b -: 8] = frame_byte(id, 56 * k + b);
      cell_array[slot] = ecc_encode_row(cell_bits);
    end
    head_owner[slots[0]] = id;

    // mirror next pointers, one write per clock
    for (int k = 0; k + 1 < cells; k++) begin
      @(negedge clk);
      next_write_valid = 1'b1;
      next_write_slot  = SLOT_BITS'(slots[k]);
      next_write_value = SLOT_BITS'(slots[k + 1]);
      next_model[slots[k]] = SLOT_BITS'(slots[k + 1]);
    end
    @(negedge clk);
    next_write_valid = 1'b0;
    frame_valid = 1'b1;
    frame.head           = SLOT_BITS'(slots[0]);
    frame.tail           = SLOT_BITS'(slots[cells - 1]);
    frame.cells          = 5'(cells);
    frame.bytes          = 11'(length);
    frame.source         = SOURCE_BITS'(source);
    frame.priority_level = PRIORITY_BITS'(priority_level);
    outstanding.push_back('{id: id, source: source, priority_level: priority_level, length: length, port: port});
    id_context[id] = source * 8 + priority_level;
    @(negedge clk);
    frame_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic map_access(input bit write, input int source, input int entry, output logic [31:0] data);
    @(negedge clk);
    map_request_valid  = 1'b1;
    map_request_write  = write;
    map_request_source = SOURCE_BITS'(source);
    map_request_entry  = 3'(entry);
    do @(negedge clk); while (!map_response_valid);
    data = map_response_data;
    map_request_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic counter_read(input int reason, input int priority_level, output int value);
    @(negedge clk);
    drop_host_valid = 1'b1;
    drop_host_write = 1'b0;
    drop_host_index = 7'(reason * 8 + priority_level);
    @(negedge clk);
    drop_host_valid = 1'b0;
    while (!drop_host_done) @(negedge clk);
    value = int'(drop_host_read_data);
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_idle(input int clocks);
    int quiet;
    quiet = 0;
    while (quiet < clocks) begin
      @(posedge clk);
      if (egress_valid != '0 || cell_read_enable || free_valid != '0) quiet = 0;
      else quiet++;
    end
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

  function automatic bit all_free();
    return free_list.size() == SLOTS;
  endfunction

  function automatic bit no_charge();
    for (int p = 0; p < PORTS; p++) if (port_used[p] != '0) return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Tests

  initial begin
    int id;
    logic [31:0] data;
    int lengths [$] = '{1, 2, 15, 16, 17, 56, 57, 64, 111, 112, 113, 200, 1000, 1518};

    for (int s = 0; s < SLOTS; s++) begin
      free_list.push_back(s);
      slot_busy[s] = 1'b0;
    end

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    $display("egress: waiting for the source table clear");
    while (!ready) @(posedge clk);

    // map sources 0-15 to port source % 8
    for (int s = 0; s < 16; s++) map_access(1'b1, s, s % 8, data);

    // Basic frames of every length on every port and priority
    $display("egress: basic frames");
    for (int round = 0; round < 3; round++)
      foreach (lengths[i]) begin
        int source;
        source = (i + round) % 16;
        send_frame(source, (i * 3 + round) % 8, lengths[i], source % 8, id);
      end
    wait_idle(1000);
    check("basic frames delivered intact and in order", outstanding.size() == 0 && received == 3 * lengths.size());
    check("slots all freed and ports uncharged", all_free() && no_charge());
    check("frames sent counted", counted[COUNT_FRAMES_SENT] == received);
    map_access(1'b0, 3, 0, data);
    check("source count released after sending", data[23:16] == 8'd0 && data[10:8] == 3'd3);

    // Back-to-back one-cell frames on all ports
    $display("egress: one-cell frames at full rate");
    for (int n = 0; n < 160; n++) send_frame(n % 16, n % 8, 40 + n % 17, n % 8, id);
    wait_idle(200);
    check("one-cell burst delivered", outstanding.size() == 0 && all_free() && no_charge());

    // Backlog of two-cell frames drains at twice the intake rate
    $display("egress: backlog drain");
    for (int p = 0; p < PORTS; p++) capacity[p] = 0;
    for (int n = 0; n < 200; n++) send_frame(n % 16, n % 8, 112, n % 8, id);
    repeat (20) @(negedge clk);
    begin
      int start_rows;
      int start_clock;
      real rate;
      start_rows  = rows_read;
      start_clock = clocks;
      for (int p = 0; p < PORTS; p++) capacity[p] = 512;
      while (rows_read - start_rows < 400) @(negedge clk);
      rate = 400.0 / real'(clocks - start_clock);
      $display("egress: 400 rows drained in %0d clocks, %.3f rows per clock", clocks - start_clock, rate);
      wait_idle(500);
      check("backlog drains above 0.45 rows per clock", rate > 0.45 && outstanding.size() == 0 && all_free());
    end

    // Free list back-pressure: lane 0 held off, then both lanes at random
    $display("egress: free list back-pressure");
    begin
      int start_rows;
      free_ready = 2'b10;
      start_rows = rows_read;
      for (int n = 0; n < 40; n++) send_frame(n % 16, n % 8, 112, n % 8, id);
      repeat (400) @(negedge clk);
      check("no even-port row read while lane 0 is held off",
            held_reads == 0 && rows_read - start_rows > 0 && outstanding.size() >= 20);
      repeat (3000) begin
        @(negedge clk);
        free_ready = 2'($urandom_range(3));
      end
      free_ready = '1;
      wait_idle(500);
      check("frames delivered under free list back-pressure",
            held_reads == 0 && outstanding.size() == 0 && all_free() && no_charge());
    end

    // Quota drop: bridge of port 2 takes one frame, quota 20 cells
    $display("egress: port quota");
    capacity[2] = 20;
    mac_hold[2] = 1'b1;
    quota[2] = 12'd20;
    for (int n = 0; n < 10; n++) begin
      send_frame(2, 0, 168, 2, id);
      if (n == 0) wait_idle(50);
    end
    wait_idle(100);
    check("quota drops counted and freed as chains",
          quota_dropped == 3 && counted[COUNT_DROP_PORT_QUOTA] == 3 && port_used[2] == 12'd18);
    mac_hold[2] = 1'b0;
    wait_idle(2000);
    capacity[2] = 512;
    quota[2] = 12'd1024;
    check("frames under quota delivered", outstanding.size() == 0 && all_free() && no_charge());

    // Drop again, so that every entry of the chain free queue takes a frame
    capacity[2] = 20;
    mac_hold[2] = 1'b1;
    quota[2] = 12'd20;
    for (int n = 0; n < 10; n++) begin
      send_frame(2, 0, 168, 2, id);
      if (n == 0) wait_idle(50);
    end
    wait_idle(100);
    check("second quota drops freed through the other queue entries",
          quota_dropped == 6 && counted[COUNT_DROP_PORT_QUOTA] == 6 && port_used[2] == 12'd18);
    mac_hold[2] = 1'b0;
    wait_idle(2000);
    capacity[2] = 512;
    quota[2] = 12'd1024;
    check("frames under quota delivered again", outstanding.size() == 0 && all_free() && no_charge());

    // Not ready in mid-frame
    $display("egress: bridge not ready in mid-frame");
    send_frame(5, 1, 1518, 5, id);
    while (!(egress_valid[1] && egress_port[1] == 3'd5)) @(posedge clk);
    repeat (10) @(posedge clk);
    @(negedge clk);
    egress_ready[5] = 1'b0;
    repeat (20) @(negedge clk);
    egress_ready[5] = 1'b1;
    wait_idle(200);
    check("not-ready frame dropped and freed",
          counted[COUNT_DROP_NOT_READY] == 1 && outstanding.size() == 1 && all_free() && no_charge());
    outstanding.delete();
    send_frame(5, 1, 300, 5, id);
    wait_idle(200);
    check("port recovers after not ready", outstanding.size() == 0);

    // Ethernet reset flushes committed frames
    $display("egress: committed frames flushed");
    mac_hold[3] = 1'b1;
    for (int n = 0; n < 3; n++) send_frame(11, 5, 150, 3, id);
    wait_idle(100);
    @(negedge clk);
    egress_ready[3] = 1'b0;
    repeat (20) @(negedge clk);
    egress_ready[3] = 1'b1;
    mac_hold[3] = 1'b0;
    repeat (50) @(negedge clk);
    map_access(1'b0, 11, 0, data);
    check("flushed frames counted and released",
          counted[COUNT_DROP_EGRESS_RESET] == 3 && flushed_seen == 3 && data[23:16] == 8'd0
          && outstanding.size() == 0);

    // Source count holds the stored port until frames are sent
    $display("egress: port map change with frames counted");
    map_access(1'b1, 100, 1, data);
    mac_hold[1] = 1'b1;
    for (int n = 0; n < 3; n++) send_frame(100, 4, 90, 1, id);
    wait_idle(100);
    map_access(1'b0, 100, 0, data);
    check("frames counted while in the bridge", data[23:16] == 8'd3 && data[10:8] == 3'd1);
    map_access(1'b1, 100, 3, data);
    for (int n = 0; n < 2; n++) send_frame(100, 4, 90, 1, id);
    wait_idle(100);
    map_access(1'b0, 100, 0, data);
    check("new map waits for the count", data[23:16] == 8'd5 && data[10:8] == 3'd1 && data[2:0] == 3'd3);
    mac_hold[1] = 1'b0;
    wait_idle(500);
    repeat (200) @(posedge clk);
    map_access(1'b0, 100, 0, data);
    check("count released by sent pulses", data[23:16] == 8'd0);
    send_frame(100, 4, 90, 3, id);
    wait_idle(200);
    check("new map used once the count is zero", outstanding.size() == 0 && all_free());

    // ECC: one corrected error, one uncorrectable
    $display("egress: ECC errors");
    map_access(1'b1, 200, 6, data);
    corrupt_mode = 1;
    send_frame(200, 2, 100, 6, id);
    wait_idle(200);
    check("single-bit error corrected", counted[COUNT_ECC_CORRECTED] == 1 && outstanding.size() == 0);
    corrupt_mode = 2;
    send_frame(200, 2, 100, 6, id);
    wait_idle(200);
    check("uncorrectable error marks the frame bad",
          counted[COUNT_DROP_ECC] == 1 && bad_seen == 1 && outstanding.size() == 0 && all_free());

    // Reports made in the order old sent, flushed, new sent are popped in that order
    $display("egress: report order across an Ethernet reset");
    map_access(1'b1, 20, 4, data);
    mac_hold[4] = 1'b1;
    report_hold[4] = 1'b1;
    for (int n = 0; n < 2; n++) send_frame(20, 7, 120, 4, id);
    wait_idle(100);
    mac_hold[4] = 1'b0;
    repeat (100) @(negedge clk);
    mac_hold[4] = 1'b1;
    for (int n = 0; n < 2; n++) send_frame(20, 7, 120, 4, id);
    wait_idle(100);
    @(negedge clk);
    egress_ready[4] = 1'b0;
    repeat (20) @(negedge clk);
    egress_ready[4] = 1'b1;
    send_frame(20, 0, 120, 4, id);
    wait_idle(100);
    mac_hold[4] = 1'b0;
    repeat (100) @(negedge clk);
    report_hold[4] = 1'b0;
    repeat (100) @(negedge clk);
    check("sent and flushed records follow the bridge's order",
          reported[4].size() == 0 && expected_drops[DROP_EGRESS_RESET][7] == 2
          && expected_drops[DROP_EGRESS_RESET][0] == 0 && outstanding.size() == 0);

    // Reports of alternating kind, three of each, stack runs faster than the pops
    $display("egress: report runs stacked to the bound");
    begin
      int frames;
      int flushed_made;
      int held_before;
      frames       = 24;
      flushed_made = 0;
      held_before  = flush_held_clocks;
      most_runs    = 0;
      map_access(1'b1, 40, 6, data);
      mac_hold[6]    = 1'b1;
      report_hold[6] = 1'b1;
      for (int n = 0; n < frames; n++) send_frame(40, 3, 60, 6, id);
      wait_idle(100);

      // queue the reports: three sent, three flushed, and so on
      for (int n = 0; n < frames; n++) begin
        bit flushed;
        flushed = (n / 3) % 2 == 1;
        occupancy[6] -= committed_beats[6][0];
        reports[6].push_back('{flushed: flushed, id: committed_id[6][0]});
        void'(committed_id[6].pop_front());
        void'(committed_beats[6].pop_front());
        if (flushed) flushed_made++;
      end
      flushed_seen += flushed_made;
      track_runs = 1'b1;
      report_hold[6] = 1'b0;
      repeat (2000) @(negedge clk);
      track_runs = 1'b0;
      mac_hold[6] = 1'b0;
      $display("egress: at most %0d runs stored, flushed reports held for %0d clocks", most_runs,
               flush_held_clocks - held_before);
      check("stacked reports popped in the bridge's order with the store at its bound of four runs",
            reported[6].size() == 0 && reports[6].size() == 0 && most_runs == 4
            && flush_held_clocks > held_before && expected_drops[DROP_EGRESS_RESET][3] == flushed_made
            && outstanding.size() == 0);
    end

    repeat (500) @(posedge clk);
    map_access(1'b0, 200, 0, data);
    check("all source counts released", data[23:16] == 8'd0 && no_charge() && all_free());

    // Per-priority counters agree with the drop records and the per-reason counts
    $display("egress: per-priority drop counters");
    begin
      bit agree;
      agree = 1'b1;
      foreach (expected_drops[reason]) begin
        int sum;
        sum = 0;
        for (int q = 0; q < PRIORITIES; q++) begin
          int value;
          counter_read(reason, q, value);
          sum += value;
          if (value != expected_drops[reason][q]) begin
            agree = 1'b0;
            $display("ERROR counter of reason %0d priority %0d reads %0d, %0d drop records", reason, q, value,
                     expected_drops[reason][q]);
          end
        end
        if (reason >= DROP_SEQUENCE && reason <= DROP_EGRESS_RESET
            && sum != counted[int'(reason) + COUNT_DROP_SEQUENCE - int'(DROP_SEQUENCE)]) begin
          agree = 1'b0;
          $display("ERROR counters of reason %0d sum to %0d", reason, sum);
        end
      end
      check("per-priority counters match the drop records and per-reason counts", agree);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "egress smoke test failed");
    $finish;
  end

  initial begin
    repeat (TIME_LIMIT_CLOCKS) @(posedge clk);
    $display("ERROR: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "egress smoke test timed out");
  end

endmodule
