// Registers, trace and link supervisor smoke testbench

`timescale 1ns / 1ps

module tb_control;
  import fic_pkg::*;

  localparam int UNITS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // register port
  logic        reg_request_valid = 1'b0;
  logic        reg_request_write = 1'b0;
  logic [11:0] reg_request_address = '0;
  logic [31:0] reg_request_data = '0;
  logic        reg_response_valid;
  logic [31:0] reg_response_data;

  // links
  logic [LINKS-1:0] link_clock_toggle = '0;
  logic [LINKS-1:0] link_fault = '0;
  logic [LINKS-1:0] link_in_service = '0;
  logic [LINKS-1:0] link_fifo_empty = '1;
  logic [LINKS-1:0] link_hold_reset;
  logic [LINKS-1:0] link_lost;
  logic [LINKS-1:0] link_reset;
  logic [7:0]       timeout_ticks;

  // map stub and quotas
  logic [PORTS-1:0][11:0] quota;
  logic [PORTS-1:0][11:0] port_used = '0;
  logic                   map_request_valid;
  logic                   map_request_write;
  logic [SOURCE_BITS-1:0] map_request_source;
  logic [2:0]             map_request_entry;
  logic                   map_response_valid = 1'b0;
  logic [31:0]            map_response_data = '0;

  // counters and trace
  logic [UNITS-1:0][COUNTERS-1:0] count_increment;
  logic [COUNTERS-1:0]            test_counts = '0;
  logic [COUNTERS-1:0]            supervisor_counts;
  logic [3:0]                     record_valid;
  trace_record_t [3:0]            record;
  logic [1:0]                     test_record_valid = '0;
  trace_record_t [1:0]            test_record = '0;
  logic [LINKS-1:0]               supervisor_trace_valid;
  trace_record_t [LINKS-1:0]      supervisor_trace_record;

  logic        trace_capture_enable;
  logic        trace_clear;
  logic [1:0]       trace_trigger_enable;
  logic             trace_sequence_mode;
  logic [1:0][31:0] trace_trigger_match;
  logic [1:0][31:0] trace_trigger_mask;
  logic [1:0][10:0] trace_trigger_post;
  logic        trace_stopped;
  logic [10:0] trace_write_index;
  logic        trace_wrapped;
  logic [1:0]  trace_trigger_matched;
  logic        trace_firing_lost;
  logic [10:0] trace_firing_row;
  logic        trace_read_request;
  logic [10:0] trace_read_index;
  logic        trace_read_done;
  logic [71:0] trace_read_data;

  assign count_increment = {supervisor_counts, test_counts};
  assign record_valid    = {supervisor_trace_valid, test_record_valid};
  assign record          = {supervisor_trace_record, test_record};

  // Shorten the release intervals so the test runs quickly.
  fic_link_supervisor #(.STEADY_CLOCKS(200), .HOLD_CLOCKS(300)) supervisor (
    .clk, .rst_n,
    .link_clock_toggle, .link_fault, .link_in_service, .link_fifo_empty,
    .host_reset      (link_reset),
    .link_hold_reset, .link_lost,
    .count_increment (supervisor_counts),
    .trace_valid     (supervisor_trace_valid),
    .trace_record    (supervisor_trace_record)
  );

  fic_regs #(.UNITS(UNITS)) regs (
    .clk, .rst_n,
    .reg_request_valid, .reg_request_write, .reg_request_address, .reg_request_data,
    .reg_response_valid, .reg_response_data,
    .link_in_service, .link_lost,
    .core_ready      (1'b1),
    .link_reset, .timeout_ticks, .quota, .port_used,
    .map_ready       (1'b1),
    .map_request_valid, .map_request_write, .map_request_source, .map_request_entry,
    .map_response_valid, .map_response_data,
    .count_increment,
    .trace_capture_enable, .trace_clear, .trace_trigger_enable, .trace_sequence_mode,
    .trace_trigger_match, .trace_trigger_mask, .trace_trigger_post,
    .trace_stopped, .trace_write_index, .trace_wrapped,
    .trace_trigger_matched, .trace_firing_lost, .trace_firing_row,
    .trace_read_request, .trace_read_index, .trace_read_done, .trace_read_data,
    .drop_request_valid  (),
    .drop_request_write  (),
    .drop_request_index  (),
    .drop_request_data   (),
    .drop_response_valid (1'b0),
    .drop_response_data  ('0)
  );

  fic_trace #(.INPUTS(4)) trace (
    .clk, .rst_n,
    .record_valid, .record,
    .capture_enable  (trace_capture_enable),
    .clear           (trace_clear),
    .trigger_enable  (trace_trigger_enable),
    .sequence_mode   (trace_sequence_mode),
    .trigger_match   (trace_trigger_match),
    .trigger_mask    (trace_trigger_mask),
    .trigger_post    (trace_trigger_post),
    .stopped         (trace_stopped),
    .write_index     (trace_write_index),
    .wrapped         (trace_wrapped),
    .trigger_matched (trace_trigger_matched),
    .firing_lost     (trace_firing_lost),
    .firing_row      (trace_firing_row),
    .read_request    (trace_read_request),
    .read_index      (trace_read_index),
    .read_done       (trace_read_done),
    .read_data       (trace_read_data)
  );

  // answer map requests a few clocks later
  always @(posedge clk) begin
    map_response_valid <= 1'b0;
    if (map_request_valid && !map_response_valid) begin
      repeat (2) @(posedge clk);
      map_response_valid <= 1'b1;
      map_response_data  <= {8'd0, 8'd7, 8'd0, 5'd0, map_request_entry};
      @(posedge clk);
      map_response_valid <= 1'b0;
      @(posedge clk);
    end
  end

  // run each link clock toggle unless stopped
  logic [LINKS-1:0] link_running = '1;

  always @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      if (link_running[l]) link_clock_toggle[l] <= ~link_clock_toggle[l];

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  int reply_clocks;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk);
    reg_request_valid   = 1'b1;
    reg_request_write   = write;
    reg_request_address = address;
    reg_request_data    = data;
    @(negedge clk);
    reg_request_valid = 1'b0;
    reply_clocks = 1;
    while (!reg_response_valid) begin
      @(negedge clk);
      reply_clocks++;
    end
    value = reg_response_data;
    if (reply_clocks > 8) begin
      $display("ERROR: reply after %0d clocks", reply_clocks);
      failed++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  function automatic logic [11:0] counter_address(input int index);
    return REG_COUNTER_BASE + 12'(4 * index);
  endfunction

  task automatic post_record(input trace_event_t event_type, input int context_number);
    @(negedge clk);
    test_record_valid[0] = 1'b1;
    test_record[0] = '0;
    test_record[0].event_type = event_type;
    test_record[0].context_number = 16'(context_number);
    @(negedge clk);
    test_record_valid[0] = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int hold_clocks;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2100) @(posedge clk);

    // Register defaults and limits
    $display("control: registers");
    access(1'b0, REG_ID, 0, value);
    check("ID reads 46494301", value == FIC_ID_VALUE);
    access(1'b0, REG_TIMEOUT, 0, value);
    check("TIMEOUT defaults to 125", value == 32'd125 && timeout_ticks == 8'd125);
    write_register(REG_TIMEOUT, 32'd500);
    access(1'b0, REG_TIMEOUT, 0, value);
    check("TIMEOUT clamps at 146", value == 32'd146 && timeout_ticks == 8'd146);
    access(1'b0, REG_QUOTA_BASE + 12'd12, 0, value);
    check("QUOTA3 defaults to 1024", value == 32'd1024);
    write_register(REG_QUOTA_BASE + 12'd12, 32'd77);
    check("QUOTA3 written", quota[3] == 12'd77 && quota[2] == 12'd1024);
    access(1'b0, 12'h800, 0, value);
    check("shell addresses read zero", value == 32'd0);
    write_register(REG_MAP_INDEX, 32'd1234);
    access(1'b1, REG_MAP_DATA, 32'd5, value);
    access(1'b0, REG_MAP_DATA, 0, value);
    check("MAP_DATA goes through the source table", map_request_source == 13'd1234 && value[23:16] == 8'd7);

    // Counters: increments from two units in one clock, and a write that meets an increment
    $display("control: counters");
    @(negedge clk);
    test_counts[COUNT_LINK_LOSSES_A] = 1'b1;
    test_counts[COUNT_FILLS] = 1'b1;
    @(negedge clk);
    test_counts = '0;
    access(1'b0, counter_address(COUNT_FILLS), 0, value);
    check("counter counts an increment", value == 32'd1);
    @(negedge clk);
    reg_request_valid   = 1'b1;
    reg_request_write   = 1'b1;
    reg_request_address = counter_address(COUNT_FILLS);
    reg_request_data    = 32'd100;
    @(negedge clk);
    reg_request_valid = 1'b0;
    test_counts[COUNT_FILLS] = 1'b1;
    @(negedge clk);
    test_counts = '0;
    while (!reg_response_valid) @(negedge clk);
    access(1'b0, counter_address(COUNT_FILLS), 0, value);
    check("a write keeps the increment of its clock", value == 32'd101);

    // Link supervisor: loss, hold and release
    $display("control: link supervision");
    link_running[0] = 1'b0;
    hold_clocks = 0;
    while (!link_lost[0] && hold_clocks < 200) begin
      @(posedge clk);
      hold_clocks++;
    end
    $display("control: link A lost %0d clocks after its toggle stopped", hold_clocks);
    repeat (2) @(posedge clk);
    check("link A lost after 65 quiet clocks", hold_clocks >= 64 && hold_clocks <= 67 && link_hold_reset[0]);
    access(1'b0, REG_STATUS, 0, value);
    check("STATUS shows link A lost", value[3:2] == 2'b01);
    access(1'b0, counter_address(COUNT_LINK_LOSSES_A), 0, value);
    check("link losses counted", value == 32'd2);
    repeat (100) @(posedge clk);
    link_running[0] = 1'b1;
    link_fifo_empty[0] = 1'b0;
    repeat (400) @(posedge clk);
    check("link held while its FIFO drains", link_hold_reset[0]);
    link_fifo_empty[0] = 1'b1;
    hold_clocks = 0;
    while (link_hold_reset[0] && hold_clocks < 1000) begin
      @(posedge clk);
      hold_clocks++;
    end
    check("link released 8 clocks after its FIFO empties", hold_clocks >= 8 && hold_clocks <= 10);
    write_register(REG_STATUS, 32'h4);
    access(1'b0, REG_STATUS, 0, value);
    check("lost bit clears on a write of one", value[3:2] == 2'b00);

    write_register(REG_CONTROL, 32'h2);
    repeat (2) @(posedge clk);
    check("host reset holds link B without a loss", link_hold_reset[1] && !link_lost[1]);
    @(negedge clk);
    link_fault[0] = 1'b1;
    @(negedge clk);
    link_fault[0] = 1'b0;
    repeat (2) @(posedge clk);
    check("a fault resets link A", link_hold_reset[0]);
    access(1'b0, REG_STATUS, 0, value);
    check("a fault flags the link lost", value[3:2] == 2'b01);

    // Trace: capture, trigger with POST, read back
    $display("control: trace");
    write_register(REG_TRIGGER0_MATCH, 32'(EVENT_RETIRE) << 28);
    write_register(REG_TRIGGER0_MASK, 32'hF000_0000);
    write_register(REG_TRIGGER0_POST, 32'd3);
    write_register(REG_TRACE_CONTROL, 32'h2);
    repeat (2100) @(posedge clk);
    write_register(REG_TRACE_CONTROL, 32'h5);
    for (int n = 0; n < 5; n++) post_record(EVENT_CELL, n);
    post_record(EVENT_RETIRE, 99);
    for (int n = 0; n < 6; n++) post_record(EVENT_CELL, 100 + n);
    repeat (5) @(posedge clk);
    access(1'b0, REG_TRACE_STATUS, 0, value);
    check("trace stops three records after the trigger", value[0] && value[12:1] == 12'd9);
    write_register(REG_TRACE_INDEX, 32'd5);
    access(1'b0, REG_TRACE_DATA1, 0, value);
    check("trigger record read back", value[15:12] == 4'(EVENT_RETIRE));
    access(1'b0, REG_TRACE_DATA0, 0, value);
    check("trigger record context", value[31:24] == 8'd99);
    write_register(REG_TRACE_INDEX, 32'd8);
    access(1'b0, REG_TRACE_DATA0, 0, value);
    check("last record is the third after the trigger", value[31:24] == 8'd102);

    // Overflow: two inputs posting every clock leave a loss record
    write_register(REG_TRACE_CONTROL, 32'h3);
    repeat (2100) @(posedge clk);
    @(negedge clk);
    test_record_valid = 2'b11;
    test_record = '0;
    test_record[0].event_type = EVENT_CELL;
    test_record[1].event_type = EVENT_FILL;
    repeat (6) @(negedge clk);
    test_record_valid = '0;
    repeat (20) @(posedge clk);
    begin
      int written;
      int lost;
      int markers;
      written = int'(trace_write_index);
      lost = 0;
      markers = 0;
      for (int n = 0; n < written; n++) begin
        logic [31:0] data0;
        write_register(REG_TRACE_INDEX, 32'(n));
        access(1'b0, REG_TRACE_DATA0, 0, data0);
        access(1'b0, REG_TRACE_DATA1, 0, value);
        if (value[15:12] == 4'(EVENT_NONE) && value[11:8] == 4'hF) begin
          lost += int'(data0[12:0]);
          markers++;
        end
      end
      $display("control: %0d records written, %0d of them loss markers, %0d counted lost", written, markers, lost);
      check("overflow leaves loss records that count every lost record",
            markers > 0 && written - markers + lost == 12);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "control smoke test failed");
    $finish;
  end

  initial begin
    repeat (50_000) @(posedge clk);
    $display("ERROR: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "control smoke test timed out");
  end

endmodule
