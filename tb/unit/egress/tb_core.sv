// Core top smoke testbench

`timescale 1ns / 1ps

module tb_core;
  import fic_pkg::*;

  localparam int TIME_LIMIT_CLOCKS = 200_000;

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

  // send one cell as four beats on a link
  task automatic send_cell(input int link, input logic [CELL_BITS-1:0] cell_bits);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      link_beat_valid[link] = 1'b1;
      link_beat_data[link]  = cell_bits[511 - 128 * beat -: 128];
      do @(posedge clk); while (!link_beat_ready[link]);
    end
    @(negedge clk);
    link_beat_valid[link] = 1'b0;
  endtask

  int next_id = 1;
  int cells_sent = 0;
  int sequence_of [int];

  task automatic send_frame(input int link, input int source, input int priority_level, input int length);
    int cells;
    int id;
    int context_number;
    id = next_id++;
    context_number = source * 8 + priority_level;
    if (!sequence_of.exists(context_number)) sequence_of[context_number] = 0;
    cells = (length + 55) / 56;
    outstanding.push_back('{id: id, source: source, length: length});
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
      send_cell(link, cell_bits);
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
