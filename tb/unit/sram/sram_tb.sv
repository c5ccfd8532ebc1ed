// Tier-2 SRAM wrapper testbench

module sram_tb;
  import fic_pkg::*;

  typedef struct packed {
    logic                          valid;
    logic                          write;
    logic [CONTEXT_BITS-1:0]       context_number;
    logic [CONTEXT_STATE_BITS-1:0] data;
  } request_t;

  // board clock and resets
  logic reference_clk = 1'b0;
  logic board_reset_n = 1'b0;
  logic test_reset_n  = 1'b1;

  always #20 reference_clk = !reference_clk;

  logic sram_clk;
  logic core_clk;
  logic capture_clk;
  logic locked;
  logic core_rst_n;

  fic_core_pll pll (
    .reference_clk (reference_clk),
    .sram_clk      (sram_clk),
    .core_clk      (core_clk),
    .capture_clk   (capture_clk),
    .locked        (locked)
  );

  fic_reset_sync core_reset (
    .clk         (core_clk),
    .async_rst_n (board_reset_n && locked && test_reset_n),
    .rst_n       (core_rst_n)
  );

  // Drive requests like the core's tier-2 queue, which holds a read back for one clock after a
  // write. +write_then_read drops that rule, to show the SRAM model catches the DQ overlap.
  request_t request_queue [$];
  request_t request;
  bit       write_then_read = $test$plusargs("write_then_read");

  always @(posedge core_clk or negedge core_rst_n) begin
    request_t next_request;

    next_request = '0;
    if (core_rst_n && request_queue.size() > 0) begin
      next_request = request_queue[0];
      if (!write_then_read && request.valid && request.write && next_request.valid && !next_request.write)
        next_request = '0;
      else
        void'(request_queue.pop_front());
    end
    request <= next_request;
  end

  // wrapper, SRAM and reference macro
  logic                          response_valid;
  logic [CONTEXT_STATE_BITS-1:0] response_data;
  logic [31:0]                   phase_errors;
  logic                          reference_valid;
  logic [CONTEXT_STATE_BITS-1:0] reference_data;

  wire  [35:0] sram_dq;
  logic        sram_clk_pin;
  logic [17:0] sram_address;
  logic [3:0]  sram_byte_write_n;
  logic        sram_write_n;
  logic        sram_chip_enable_n;
  logic        sram_advance_load;
  logic        sram_output_enable_n;
  logic        sram_clock_enable_n;

  fic_sram_wrapper dut (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .request_valid        (request.valid),
    .request_write        (request.write),
    .request_context      (request.context_number),
    .request_data         (request.data),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .phase_errors         (phase_errors),
    .sram_clk             (sram_clk),
    .capture_clk          (capture_clk),
    .sram_clk_out         (sram_clk_pin),
    .sram_address         (sram_address),
    .sram_dq              (sram_dq),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_write_n         (sram_write_n),
    .sram_chip_enable_n   (sram_chip_enable_n),
    .sram_advance_load    (sram_advance_load),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_clock_enable_n  (sram_clock_enable_n)
  );

  sram_model sram (
    .clk             (sram_clk_pin),
    .address         (sram_address),
    .dq              (sram_dq),
    .byte_write_n    (sram_byte_write_n),
    .write_n         (sram_write_n),
    .chip_enable_n   (sram_chip_enable_n),
    .advance_load    (sram_advance_load),
    .output_enable_n (sram_output_enable_n),
    .clock_enable_n  (sram_clock_enable_n)
  );

  fic_t2_macro reference (
    .clk             (core_clk),
    .request_valid   (request.valid),
    .request_write   (request.write),
    .request_context (request.context_number),
    .request_data    (request.data),
    .response_valid  (reference_valid),
    .response_data   (reference_data)
  );

  // compare every clock, except for reads that a reset or phase upset cut off
  int   passed          = 0;
  int   failed          = 0;
  int   reads_checked   = 0;
  int   next_slot_reads = 0;
  int   cycle           = 0;
  logic compare_hold    = 1'b0;
  logic [4:0] reset_history = '1;

  // A write that a reset cuts off can leave its context partly written in the SRAM, while the
  // reference macro has no reset. Reads of such a context are not compared until it is
  // written again. The core sweeps every context after a reset, so it never reads one.
  request_t                recent_requests [3];
  logic [CONTEXT_BITS-1:0] read_contexts [T2_LATENCY];
  bit                      torn [logic [CONTEXT_BITS-1:0]];
  int                      torn_reads = 0;

  always @(negedge core_rst_n) begin
    foreach (recent_requests[i])
      if (recent_requests[i].valid && recent_requests[i].write) torn[recent_requests[i].context_number] = 1'b1;
  end

  always @(posedge core_clk) begin
    recent_requests[2] <= recent_requests[1];
    recent_requests[1] <= recent_requests[0];
    recent_requests[0] <= request;
    for (int i = T2_LATENCY - 1; i > 0; i--) read_contexts[i] <= read_contexts[i-1];
    read_contexts[0] <= request.context_number;
    if (core_rst_n && request.valid && request.write) torn.delete(request.context_number);
  end

  always @(posedge core_clk) begin
    cycle++;
    reset_history <= {reset_history[3:0], core_rst_n};
    if (core_rst_n && &reset_history && !compare_hold && reference_valid
        && torn.exists(read_contexts[T2_LATENCY-1])) begin
      torn_reads++;
    end else if (core_rst_n && &reset_history && !compare_hold) begin
      if (response_valid !== reference_valid
          || (reference_valid && response_data !== reference_data)) begin
        failed++;
        if (failed <= 10)
          $display("FAIL cycle %0d: valid %b/%b data %h expected %h", cycle,
                   response_valid, reference_valid, response_data, reference_data);
      end else if (reference_valid) begin
        passed++;
        reads_checked++;
      end
    end
  end

  // count reads of a context written two clocks before, the earliest the rule allows
  request_t previous_request;
  request_t older_request;

  always @(posedge core_clk) begin
    previous_request <= request;
    older_request    <= previous_request;
    if (request.valid && !request.write && !previous_request.valid && older_request.valid
        && older_request.write && older_request.context_number == request.context_number)
      next_slot_reads++;
  end

  // stimulus tasks
  logic [CONTEXT_BITS-1:0] hot_contexts [8];

  function automatic logic [CONTEXT_STATE_BITS-1:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] pick_context();
    if ($urandom_range(0, 9) < 7) return hot_contexts[$urandom_range(0, 7)];
    return CONTEXT_BITS'($urandom());
  endfunction

  task automatic push(input logic valid, input logic write, input logic [CONTEXT_BITS-1:0] number);
    request_t entry;
    entry.valid          = valid;
    entry.write          = write;
    entry.context_number = number;
    entry.data           = random_data();
    request_queue.push_back(entry);
  endtask

  task automatic push_random(input int count, input bit reads_only);
    for (int i = 0; i < count; i++) begin
      int roll;
      roll = $urandom_range(0, 99);
      if (roll < 10)                   push(1'b0, 1'b0, '0);
      else if (reads_only || roll < 55) push(1'b1, 1'b0, pick_context());
      else begin
        logic [CONTEXT_BITS-1:0] number;
        number = pick_context();
        push(1'b1, 1'b1, number);
        if ($urandom_range(0, 3) == 0) push(1'b1, 1'b0, number);
      end
    end
  endtask

  task automatic drain();
    while (request_queue.size() > 0) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // test sequence
  int random_cycles;
  int phase_errors_before;

  initial begin
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 20000;
    foreach (hot_contexts[i]) hot_contexts[i] = CONTEXT_BITS'($urandom());
    hot_contexts[1] = 16'hFFFF;
    hot_contexts[2] = 16'h0000;

    $display("sram_tb: waiting for PLL lock and reset release");
    #200 board_reset_n = 1'b1;
    wait (core_rst_n);
    repeat (4) @(posedge core_clk);

    $display("sram_tb: directed read after write, back-to-back reads and writes");
    push(1'b1, 1'b0, hot_contexts[0]);
    push(1'b1, 1'b1, hot_contexts[0]);
    push(1'b1, 1'b0, hot_contexts[0]);
    push(1'b1, 1'b1, hot_contexts[1]);
    push(1'b1, 1'b1, hot_contexts[1]);
    push(1'b1, 1'b0, hot_contexts[1]);
    push(1'b1, 1'b0, hot_contexts[0]);
    push(1'b1, 1'b1, hot_contexts[2]);
    push(1'b1, 1'b0, hot_contexts[2]);
    push(1'b1, 1'b0, hot_contexts[1]);
    for (int i = 0; i < 64; i++) begin
      push(1'b1, 1'b1, hot_contexts[i % 8]);
      push(1'b1, 1'b0, hot_contexts[i % 8]);
    end
    drain();
    $display("sram_tb: %0d passed, %0d failed so far", passed, failed);

    $display("sram_tb: %0d cycles of random traffic", random_cycles);
    push_random(random_cycles, 1'b0);
    while (request_queue.size() > 0) begin
      repeat (5000) @(posedge core_clk);
      $display("sram_tb: cycle %0d, %0d reads checked, %0d failed", cycle, reads_checked, failed);
    end
    drain();

    $display("sram_tb: core reset in mid-traffic, access in the first clock after it");
    push_random(400, 1'b0);
    repeat (150) @(posedge core_clk);
    #7.3 test_reset_n = 1'b0;
    begin
      request_t first_access;
      first_access.valid          = 1'b1;
      first_access.write          = 1'b0;
      first_access.context_number = hot_contexts[0];
      first_access.data           = '0;
      request_queue.push_front(first_access);
    end
    repeat (6) @(posedge core_clk);
    #3.1 test_reset_n = 1'b1;
    drain();
    check(phase_errors == 0, $sformatf("phase errors %0d after reset", phase_errors));
    $display("sram_tb: %0d passed, %0d failed so far", passed, failed);

    $display("sram_tb: upset the slot phase during reads");
    phase_errors_before = int'(phase_errors);
    push_random(300, 1'b1);
    repeat (100) @(posedge core_clk);
    compare_hold = 1'b1;
    @(posedge sram_clk);
    #1 force dut.sequencer.phase = 2'd0;
    #1 release dut.sequencer.phase;
    repeat (8) @(posedge core_clk);
    compare_hold = 1'b0;
    drain();
    check(int'(phase_errors) > phase_errors_before,
          $sformatf("phase errors stayed at %0d after an upset", phase_errors));
    $display("sram_tb: phase errors %0d after the upset", phase_errors);

    $display("sram_tb: random traffic after the upset");
    push_random(2000, 1'b0);
    drain();

    check(next_slot_reads >= 64, $sformatf("only %0d reads two clocks after a write", next_slot_reads));
    check(reads_checked > random_cycles / 4, $sformatf("only %0d reads checked", reads_checked));
    check(sram.protocol_errors == 0, "SRAM protocol errors");
    check(sram.overlaps == 0, $sformatf("%0d clocks with both sides driving DQ", sram.overlaps));

    $display("sram_tb: %0d reads checked, %0d reads two clocks after a write to the same context",
             reads_checked, next_slot_reads);
    $display("sram_tb: %0d clocks with both sides driving DQ", sram.overlaps);
    $display("sram_tb: %0d reads of contexts torn by the reset left uncompared", torn_reads);
    $display("sram_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sram_tb: FAILED");
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $fatal(1, "sram_tb: timed out");
  end

endmodule
