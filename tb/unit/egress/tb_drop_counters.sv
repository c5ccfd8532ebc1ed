// Per-priority drop counter testbench

`timescale 1ns / 1ps

module tb_drop_counters;
  import fic_pkg::*;

  localparam int CLOCKS = 60_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic                          host_valid = 1'b0;
  logic                          host_write = 1'b0;
  logic [6:0]                    host_index = '0;
  logic [31:0]                   host_data = '0;
  logic                          host_done;
  logic [31:0]                   host_read_data;
  logic [4:0][COUNTERS-1:0]      count_increment = '0;
  logic [PRIORITY_BITS-1:0]      engine_priority = '0;
  logic [PRIORITY_BITS-1:0]      quota_priority = '0;
  logic [1:0][PRIORITY_BITS-1:0] lane_priority = '0;
  logic [PRIORITY_BITS-1:0]      flush_priority = '0;
  logic [1:0]                    lane_start = '0;
  logic [1:0]                    lane_end = '0;
  logic [1:0]                    lane_room;
  logic                          flush_start = 1'b0;
  logic                          flush_room;

  fic_drop_counters #(.UNITS(5)) dut (.*);

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int expected [128];
  bit written [128];
  int reply_clocks_worst = 0;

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

  // Raise events at the highest rates the core allows: two engine drops and one quota drop per
  // four clocks, a frame end on each lane every four clocks, a flush pop every two clocks.
  bit traffic = 1'b0;
  bit winding_down = 1'b0;
  int reason_weights = 0;
  int lane_in_flight [2][$];
  int flush_delay = -1;
  int quota_due [$];
  int clock_count = 0;

  function automatic int index_of(input drop_reason_t reason, input int priority_level);
    return int'(reason) * 8 + priority_level;
  endfunction

  always @(negedge clk) begin
    clock_count++;
    if (traffic) begin
      count_increment = '0;
      lane_start = '0;
      lane_end = '0;
      flush_start = 1'b0;
      // frame engine, one operation every four clocks, each with two drops or with one drop and a
      // completed frame that the quota check drops a few clocks later
      if (clock_count % 4 == 0 && !winding_down) begin
        engine_priority = 3'($urandom_range(1));
        count_increment[0][COUNT_DROP_SEQUENCE] = 1'b1;
        expected[index_of(DROP_SEQUENCE, engine_priority)]++;
        if ($urandom_range(1) == 1) begin
          count_increment[0][COUNT_DROP_ORPHAN] = 1'b1;
          expected[index_of(DROP_ORPHAN, engine_priority)]++;
        end else begin
          // the check trails by five to seven clocks, so two quota drops can come two clocks apart
          quota_due.push_back(clock_count + ($urandom_range(1) == 1 ? 7 : 5));
        end
      end
      if (quota_due.size() != 0 && quota_due[0] == clock_count) begin
        void'(quota_due.pop_front());
        quota_priority = 3'($urandom_range(1));
        count_increment[2][COUNT_DROP_PORT_QUOTA] = 1'b1;
        expected[index_of(DROP_PORT_QUOTA, quota_priority)]++;
      end
      // lanes: a last row read whenever there is room, its end six clocks later, mostly dropped
      for (int l = 0; l < 2; l++) begin
        if (lane_in_flight[l].size() != 0 && lane_in_flight[l][0] == clock_count) begin
          void'(lane_in_flight[l].pop_front());
          lane_end[l] = 1'b1;
          if ($urandom_range(7) != 0) begin
            bit ecc;
            ecc = $urandom_range(1) == 1;
            lane_priority[l] = 3'($urandom_range(1));
            count_increment[2 + l][ecc ? COUNT_DROP_ECC : COUNT_DROP_NOT_READY] = 1'b1;
            expected[index_of(ecc ? DROP_ECC : DROP_NOT_READY, lane_priority[l])]++;
          end
        end
        if (lane_room[l] && clock_count % 4 == 1 + 2 * l && !winding_down) begin
          lane_start[l] = 1'b1;
          lane_in_flight[l].push_back(clock_count + 6);
        end
      end
      // flush: a pop while there is room, its event the next clock
      if (flush_delay == 0) begin
        flush_priority = 3'($urandom_range(1));
        count_increment[2][COUNT_DROP_EGRESS_RESET] = 1'b1;
        expected[index_of(DROP_EGRESS_RESET, flush_priority)]++;
      end
      if (flush_delay >= 0) flush_delay--;
      if (flush_room && flush_delay < 0 && clock_count % 2 == 0 && !winding_down) begin
        flush_start = 1'b1;
        flush_delay = 1;
      end
    end
  end

  // Host accesses as fast as the register block makes them, to one counter of priority 0 or 1
  task automatic host_access(input bit write, input int index, input int value, output int data);
    int clocks;
    @(negedge clk);
    host_valid = 1'b1;
    host_write = write;
    host_index = 7'(index);
    host_data  = value;
    @(negedge clk);
    host_valid = 1'b0;
    clocks = 1;
    while (!host_done) begin
      @(negedge clk);
      clocks++;
    end
    data = int'(host_read_data);
    if (clocks > reply_clocks_worst) reply_clocks_worst = clocks;
    // the register block answers and returns to idle before its next request
    repeat (3) @(negedge clk);
  endtask

  initial begin
    int data;
    int errors_seen;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // the sweep answers zero and ignores writes
    $display("drop_counters: access during the reset sweep");
    host_access(1'b1, index_of(DROP_ECC, 3), 77, data);
    host_access(1'b0, index_of(DROP_ECC, 3), 0, data);
    check("access during the sweep reads zero", data == 0);
    repeat (140) @(negedge clk);
    host_access(1'b0, index_of(DROP_ECC, 3), 0, data);
    check("write during the sweep ignored", data == 0);

    // every source at its highest rate, host reads and writes every few clocks
    $display("drop_counters: events at the highest rates with host accesses");
    traffic = 1'b1;
    repeat (CLOCKS / 10) begin
      int index;
      drop_reason_t reason;
      reason = drop_reason_t'($urandom_range(DROP_SEQUENCE, DROP_EGRESS_RESET));
      index = index_of(reason, $urandom_range(1));
      if ($urandom_range(15) == 0) begin
        host_access(1'b1, index, 1000, data);
        // events raised before the write may land on either side of it, so stop counting this one
        written[index] = 1'b1;
      end else begin
        host_access(1'b0, index, 0, data);
      end
      repeat ($urandom_range(3)) @(negedge clk);
    end
    winding_down = 1'b1;
    while (lane_in_flight[0].size() != 0 || lane_in_flight[1].size() != 0 || flush_delay >= 0
           || quota_due.size() != 0) @(negedge clk);
    @(negedge clk);
    traffic = 1'b0;
    @(negedge clk);
    count_increment = '0;
    lane_start = '0;
    lane_end = '0;
    flush_start = 1'b0;
    repeat (100) @(negedge clk);
    $display("drop_counters: longest host reply %0d clocks", reply_clocks_worst);
    check("host replies within 8 clocks under the heaviest traffic", reply_clocks_worst <= 6);

    errors_seen = 0;
    for (int index = 0; index < 128; index++) begin
      host_access(1'b0, index, 0, data);
      if (!written[index] && data != expected[index]) begin
        $display("ERROR counter %0h reads %0d, expected %0d", index, data, expected[index]);
        errors_seen++;
      end
    end
    check("every event counted once", errors_seen == 0);

    // both lanes drop frames of one counter in one clock, so the merge takes them back to back
    $display("drop_counters: consecutive events of one counter");
    host_access(1'b1, index_of(DROP_ECC, 5), 10, data);
    for (int n = 0; n < 6; n++) begin
      lane_start = 2'b11;
      @(negedge clk);
      lane_start = '0;
      repeat (3) @(negedge clk);
      lane_end = 2'b11;
      lane_priority = {3'd5, 3'd5};
      count_increment[2][COUNT_DROP_ECC] = 1'b1;
      count_increment[3][COUNT_DROP_ECC] = 1'b1;
      @(negedge clk);
      count_increment = '0;
      lane_end = '0;
      repeat (n % 3) @(negedge clk);
    end
    repeat (40) @(negedge clk);
    host_access(1'b0, index_of(DROP_ECC, 5), 0, data);
    check("consecutive events of one counter all counted", data == 22);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "drop counter test failed");
    $finish;
  end

endmodule
