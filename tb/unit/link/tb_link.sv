// Link receiver unit testbench

`timescale 1ps / 1ps

module tb_link;
  import fic_pkg::*;

  localparam int    LANES        = 10;
  localparam real   UI_PS        = 1_000_000.0 / 600.0;
  localparam real   DRIFT_PPM    = 100.0;
  localparam int    CORE_HALF_PS = 10_000;
  localparam int    GAP_TRAINING_ODDS = 40;

  typedef enum int {MUST, MAY} cell_class_t;

  typedef struct {
    logic [CELL_BITS-1:0] bits;
    cell_class_t          class_of_cell;
    int                   serial;
  } expected_cell_t;

  // Core side
  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 link_hold_reset = 1'b0;
  logic                 link_beat_valid;
  logic [BEAT_BITS-1:0] link_beat_data;
  logic                 link_beat_ready = 1'b0;
  logic                 link_clock_toggle;
  logic                 link_fault;
  logic                 link_in_service;
  logic                 link_aligned;
  logic                 link_fifo_empty;
  logic [31:0]          crc_drops;
  logic [31:0]          lost_cells;

  // Link pins
  logic                 forwarded_clk = 1'b0;
  logic [LANES-1:0]     lane_data = '0;
  logic                 credit_clk;
  logic                 credit_data;

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  // The supervisor holds the link through every core reset
  wire supervisor_hold = link_hold_reset || !core_rst_n;

  fic_link_receiver dut (
    .forwarded_clk     (forwarded_clk),
    .lane_data         (lane_data),
    .credit_clk        (credit_clk),
    .credit_data       (credit_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_hold_reset   (supervisor_hold),
    .link_beat_valid   (link_beat_valid),
    .link_beat_data    (link_beat_data),
    .link_beat_ready   (link_beat_ready),
    .link_clock_toggle (link_clock_toggle),
    .link_fault        (link_fault),
    .link_in_service   (link_in_service),
    .link_aligned      (link_aligned),
    .link_fifo_empty   (link_fifo_empty),
    .crc_drops         (crc_drops),
    .lost_cells        (lost_cells)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int data_errors = 0;
  int errors_before = 0;

  task automatic check(input bit condition, input string name, input string detail = "");
    if (condition) begin
      passed++;
      $display("[%0t ns] PASS %s %s", $time / 1000, name, detail);
    end else begin
      failed++;
      $display("[%0t ns] FAIL %s %s", $time / 1000, name, detail);
    end
  endtask

  task automatic data_error(input string message);
    data_errors++;
    if (data_errors <= 20) $display("[%0t ns] ERROR %s", $time / 1000, message);
  endtask

  // Random numbers, xorshift so every run with one seed is identical
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Emulator controls
  bit   clock_running = 1'b1;
  bit   quiet = 1'b0;             // no CRC or start corruption
  bit   disturb_window = 1'b0;    // cells completing now may be lost
  bit   disturbed = 1'b0;         // cells started now must not arrive
  bit   pause_cells = 1'b0;
  int   cells_to_send = 0;
  int   forced_training_words = 0;
  int   forced_bad_cells = 0;
  bit   idle_requested = 1'b0;

  // Emulator state
  int          lane_skew [LANES] = '{0, 1, 2, 3, 0, 2, 1, 3, 1, 0};
  logic [15:0] lane_shift [LANES];
  real         edge_time = 0.0;
  real         drift_ppm = 0.0;
  real         drift_step = 0.004;
  logic [15:0] sent_count = '0;
  logic [15:0] credit_count = '0;
  bit          latest_is_restart = 1'b1;
  int          restart_words_seen = 0;
  int          count_words_seen = 0;
  int          cells_since_idle = 0;
  int          serial = 0;
  int          expected_crc_drops = 0;
  int          expected_lost = 0;
  int          reset_cells = 0;     // good cells sent once a link reset may have cut them off
  int          reset_lost = 0;      // cells that a link reset turned into LOST_CELLS
  bit          phase_core_reset = 1'b0;
  int          good_cells_sent = 0;
  int          max_window = 0;
  expected_cell_t expected [$];

  // Wait for the next half bit, following the slow drift
  task automatic advance_half();
    drift_ppm += drift_step;
    if (drift_ppm > DRIFT_PPM || drift_ppm < -DRIFT_PPM) drift_step = -drift_step;
    edge_time += UI_PS * (1.0 + drift_ppm * 1.0e-6) / 2.0;
    #(edge_time - $realtime);
  endtask

  // Drive one bit time on every lane, clock edge in the middle of the bit
  task automatic drive_bits(input logic [LANES-1:0] bits);
    if (!clock_running) begin
      wait (clock_running);
      edge_time = $realtime;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_shift[lane] = {lane_shift[lane][14:0], bits[lane]};
      lane_data[lane] = lane_shift[lane][lane_skew[lane]];
    end
    advance_half();
    forwarded_clk = ~forwarded_clk;
    advance_half();
  endtask

  // Send a word, lane l carries bits 4l+3 down to 4l
  task automatic drive_word(input logic [39:0] word);
    for (int bit_number = 3; bit_number >= 0; bit_number--) begin
      logic [LANES-1:0] bits;
      for (int lane = 0; lane < LANES; lane++) bits[lane] = word[4*lane + bit_number];
      drive_bits(bits);
    end
  endtask

  function automatic logic [39:0] idle_word(input logic [15:0] count);
    return {LINK_IDLE, count, crc8({16'h0, count}, 16)};
  endfunction

  // Send one cell slot
  task automatic send_cell(input bit bad_crc, input bit lost_start);
    logic [CELL_BITS-1:0] cell_bits;
    logic [31:0]          crc;
    logic [39:0]          start_word;
    bit                   started_disturbed;
    int                   window;

    window = int'(16'(sent_count - credit_count));
    if (window >= LINK_FIFO_CELLS) data_error($sformatf("emulator sent past its credit window (%0d)", window));
    if (window > max_window) max_window = window;

    for (int i = 0; i < CELL_BITS / 32; i++) cell_bits[32*i +: 32] = next_random();
    cell_bits[447:416] = serial;
    crc = cell_crc(cell_bits);
    if (bad_crc) crc ^= 32'h0000_0100;
    started_disturbed = disturbed;

    start_word = {LINK_CELL_START, cell_bits[511:488]};
    if (lost_start) start_word[30] = ~start_word[30];
    drive_word(start_word);
    for (int k = 0; k < 12; k++) drive_word(cell_bits[487 - 40*k -: 40]);
    drive_word({cell_bits[7:0], crc});

    sent_count++;
    serial++;
    cells_since_idle++;
    if (started_disturbed) begin
      if (!bad_crc && !lost_start) reset_cells++;
      return;
    end
    if (bad_crc) expected_crc_drops++;
    if (lost_start) expected_lost++;
    if (!bad_crc && !lost_start) begin
      expected.push_back('{cell_bits, disturb_window ? MAY : MUST, serial - 1});
      good_cells_sent++;
    end
  endtask

  // Restart: training pairs, then acknowledges until count words arrive
  task automatic run_restart();
    while (latest_is_restart) begin
      for (int pair = 0; pair < 32 && latest_is_restart; pair++) begin
        drive_word(LINK_TRAIN_0);
        drive_word(LINK_TRAIN_1);
      end
      for (int ack = 0; ack < 160 && latest_is_restart; ack++)
        drive_word({LINK_RESTART_ACK, LINK_ACK_PAYLOAD});
    end
    cells_since_idle = 0;
  endtask

  // Emulator word loop
  initial begin
    for (int lane = 0; lane < LANES; lane++) lane_shift[lane] = '0;
    if ($value$plusargs("seed=%d", random_state)) random_state |= 32'h1;

    // Skew the lanes by 0 to 3 UI, except for the first seed's fixed set
    if (random_state != 32'h1)
      for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = int'(next_random() % 4);
    $display("[0 ns] lane skew in UI: %p", lane_skew);
    repeat (next_random() % 8) drive_bits('0);

    forever begin
      bit lost;
      bit bad;
      if (latest_is_restart) begin
        run_restart();
      end else if (forced_training_words > 0) begin
        drive_word(forced_training_words % 2 == 0 ? LINK_TRAIN_0 : LINK_TRAIN_1);
        forced_training_words--;
      end else if (cells_since_idle >= LINK_IDLE_EVERY_CELLS || idle_requested) begin
        drive_word(idle_word(sent_count));
        cells_since_idle = 0;
        idle_requested = 1'b0;
      end else if (forced_bad_cells > 0 && int'(16'(sent_count - credit_count)) < LINK_FIFO_CELLS) begin
        send_cell(1'b1, 1'b0);
        forced_bad_cells--;
      end else if (!pause_cells && forced_bad_cells == 0 && cells_to_send > 0
                   && int'(16'(sent_count - credit_count)) < LINK_FIFO_CELLS) begin
        lost = !quiet && next_random() % 60 == 0;
        bad  = !quiet && !lost && next_random() % 12 == 0;
        send_cell(bad, lost);
        cells_to_send--;
      end else if (!pause_cells && forced_bad_cells == 0 && next_random() % GAP_TRAINING_ODDS == 0) begin
        repeat (1 + next_random() % 2) begin
          drive_word(LINK_TRAIN_0);
          drive_word(LINK_TRAIN_1);
        end
      end else begin
        drive_word(idle_word(sent_count));
        cells_since_idle = 0;
      end
    end
  end

  // Credit receiver: hunt for sync and CRC, then check every 40 bits
  logic [39:0] credit_shift = '0;
  int          credit_bits = 0;
  bit          credit_locked = 1'b0;
  int          credit_misses = 0;

  function automatic bit credit_word_valid(input logic [39:0] word);
    return word[39:32] == CREDIT_SYNC && word[27:24] == 4'h0
        && (word[31:28] == CREDIT_TYPE_COUNT || (word[31:28] == CREDIT_TYPE_RESTART && word[23:8] == 16'h0))
        && crc8({8'h00, word[31:8]}, 24) == word[7:0];
  endfunction

  task automatic take_credit_word(input logic [39:0] word);
    if (word[31:28] == CREDIT_TYPE_RESTART) begin
      if (!latest_is_restart) $display("[%0t ns] emulator: restart word, counts cleared", $time / 1000);
      latest_is_restart = 1'b1;
      restart_words_seen++;
      sent_count = '0;
      credit_count = '0;
      disturbed = 1'b0;
      disturb_window = 1'b0;
      pause_cells = 1'b0;
    end else begin
      if (latest_is_restart) $display("[%0t ns] emulator: count words, in service", $time / 1000);
      latest_is_restart = 1'b0;
      count_words_seen++;
      credit_count = word[23:8];
    end
  endtask

  always @(posedge credit_clk) begin
    credit_shift = {credit_shift[38:0], credit_data};
    credit_bits++;
    if (!credit_locked) begin
      if (credit_word_valid(credit_shift)) begin
        credit_locked = 1'b1;
        credit_bits = 0;
        credit_misses = 0;
        take_credit_word(credit_shift);
      end
    end else if (credit_bits == 40) begin
      credit_bits = 0;
      if (credit_word_valid(credit_shift)) begin
        credit_misses = 0;
        take_credit_word(credit_shift);
      end else if (++credit_misses >= 2) begin
        credit_locked = 1'b0;
      end
    end
  end

  // Core-side reader
  bit                   reader_enable = 1'b1;
  int                   reader_beat = 0;
  logic [CELL_BITS-1:0] received;
  int                   received_cells = 0;
  int                   skipped_cells = 0;
  int                   skipped_before = 0;

  task automatic match_cell(input logic [CELL_BITS-1:0] cell_bits);
    while (expected.size() > 0 && expected[0].bits != cell_bits) begin
      if (expected[0].class_of_cell == MUST)
        data_error($sformatf("cell %0d missing or out of order", expected[0].serial));
      skipped_cells++;
      void'(expected.pop_front());
    end
    if (expected.size() == 0) data_error($sformatf("unexpected cell with serial field %0d", cell_bits[447:416]));
    else begin
      void'(expected.pop_front());
      received_cells++;
    end
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reader_beat <= 0;
      link_beat_ready <= 1'b0;
    end else begin
      if (link_beat_valid && link_beat_ready) begin
        received[CELL_BITS - 1 - BEAT_BITS*reader_beat -: BEAT_BITS] = link_beat_data;
        if (reader_beat == 3) begin
          match_cell(received);
          reader_beat <= 0;
        end else begin
          reader_beat <= reader_beat + 1;
        end
      end
      link_beat_ready <= reader_enable && next_random() % 8 != 0;
    end
  end

  // Watch the FIFO for overrun and note its peak
  int fifo_peak = 0;
  int overrun_drops = 0;

  always @(posedge dut.phy.link_clk) begin
    if (int'(dut.fabric.cells_held) > fifo_peak) fifo_peak = int'(dut.fabric.cells_held);
    if (dut.fabric.decode.slot_end && dut.fabric.decode.slot_counted && !dut.fabric.decode.slot_accept) begin
      overrun_drops++;
      data_error("link FIFO overrun, cell dropped for lack of room");
    end
  end

  // Faults outside the fault tests
  bit fault_expected = 1'b0;
  int unexpected_faults = 0;

  always @(posedge core_clk) begin
    if (link_fault && !fault_expected && link_hold_reset == 1'b0) unexpected_faults++;
  end

  // Scenario tasks
  task automatic wait_core(input int clocks);
    repeat (clocks) @(posedge core_clk);
  endtask

  task automatic wait_in_service(input string name, input int limit_us);
    int clocks;
    clocks = 0;
    while (!link_in_service && clocks < limit_us * 50) begin
      @(posedge core_clk);
      clocks++;
    end
    check(link_in_service == 1'b1, {name, " link in service"},
          $sformatf("after %0d ns", clocks * 20));
  endtask

  task automatic wait_sent(input int remaining);
    while (cells_to_send > remaining) wait_core(10);
  endtask

  // Drain the FIFO, then check cells, counters and the credit count
  task automatic settle(input string name);
    int clocks;
    reader_enable = 1'b1;
    clocks = 0;
    while ((cells_to_send > 0 || !link_fifo_empty) && clocks < 2_000_000) begin
      wait_core(1);
      clocks++;
    end
    idle_requested = 1'b1;
    wait_core(200);
    check(cells_to_send == 0 && link_fifo_empty, {name, " traffic drained"},
          $sformatf("%0d cells left to send", cells_to_send));
    begin
      int must_left;
      int may_left;
      must_left = 0;
      may_left = 0;
      foreach (expected[i]) if (expected[i].class_of_cell == MUST) must_left++;
      foreach (expected[i]) if (expected[i].class_of_cell == MAY) may_left++;
      check(must_left == 0 && data_errors == errors_before, {name, " every good cell arrived once and in order"},
            $sformatf("(%0d received, %0d allowed losses, %0d still expected, %0d errors)",
                      received_cells, skipped_cells, must_left, data_errors - errors_before));

      // Every good cell that a link reset kept from the FIFO is counted as lost, a core reset
      // clears the counts with the cells
      if (!phase_core_reset) reset_lost += reset_cells + (skipped_cells - skipped_before) + may_left;
      reset_cells = 0;
      skipped_before = skipped_cells;
      phase_core_reset = 1'b0;
      expected.delete();
      errors_before = data_errors;
    end
    check(crc_drops == 32'(expected_crc_drops), {name, " CRC_DROPS exact"},
          $sformatf("(%0d, expected %0d)", crc_drops, expected_crc_drops));
    check(lost_cells == 32'(expected_lost + reset_lost), {name, " LOST_CELLS exact"},
          $sformatf("(%0d, expected %0d on the wire and %0d cut off by link resets)", lost_cells,
                    expected_lost, reset_lost));
    check(credit_count == sent_count, {name, " credit count equals cells sent"},
          $sformatf("(credit %0d, sent %0d)", credit_count, sent_count));
  endtask

  // Disturb the link: no corruption, then a window where cells may be lost
  task automatic begin_disturbance();
    quiet = 1'b1;
    #3us;
    disturb_window = 1'b1;
    #300ns;
    disturbed = 1'b1;
  endtask

  // Scenario
  initial begin
    int toggles;
    logic last_toggle;
    int quiet_clocks;
    logic [31:0] lost_before_stop;

    $display("[0 ns] link unit test: link clock drifting +-%0.0f ppm", DRIFT_PPM);

    // Power up
    wait_core(10);
    core_rst_n = 1'b1;
    wait_in_service("power-up:", 200);
    check(link_aligned == 1'b1, "power-up: lanes aligned");

    // Traffic with errors and a long reader stall
    $display("[%0t ns] traffic with CRC errors, lost cells and a reader stall", $time / 1000);
    cells_to_send = 500;
    wait_sent(400);
    reader_enable = 1'b0;
    #25us;
    reader_enable = 1'b1;
    settle("traffic:");
    check(fifo_peak == LINK_FIFO_CELLS && overrun_drops == 0, "traffic: FIFO filled to 128 cells without overrun",
          $sformatf("(peak %0d, emulator window peak %0d)", fifo_peak, max_window));

    // Host link reset in mid-traffic with cells queued
    $display("[%0t ns] link reset in mid-traffic", $time / 1000);
    cells_to_send = 400;
    wait_sent(330);
    reader_enable = 1'b0;
    begin_disturbance();
    $display("[%0t ns] holding the link in reset with %0d cells queued", $time / 1000, dut.fabric.cells_held);
    link_hold_reset = 1'b1;
    wait_core(50);
    link_hold_reset = 1'b0;
    reader_enable = 1'b1;
    wait_in_service("link reset:", 200);
    quiet = 1'b0;
    settle("link reset:");

    // Forwarded clock stopped in mid-cell
    $display("[%0t ns] forwarded clock stop in mid-cell", $time / 1000);
    cells_to_send = 400;
    wait_sent(320);
    reader_enable = 1'b0;
    begin_disturbance();
    wait (dut.fabric.decode.slot_word == 4'd6);
    clock_running = 1'b0;
    $display("[%0t ns] clock stopped with %0d cells queued", $time / 1000, dut.fabric.cells_held);
    last_toggle = link_clock_toggle;
    quiet_clocks = 0;
    while (quiet_clocks < LINK_LOSS_CLOCKS && quiet_clocks < 1000) begin
      @(posedge core_clk);
      if (link_clock_toggle != last_toggle) quiet_clocks = 0;
      else quiet_clocks++;
      last_toggle = link_clock_toggle;
    end
    check(quiet_clocks == LINK_LOSS_CLOCKS, "clock stop: toggle stopped");
    lost_before_stop = lost_cells;
    link_hold_reset = 1'b1;

    // the hold waits for the clock, and the open slot stays uncounted meanwhile
    wait_core(8);
    check(!link_in_service, "clock stop: service masked by the hold");
    check(dut.fabric.link_rst_n && dut.fabric.link_core_rst_n && dut.fabric.decode.cell_open != '0,
          "clock stop: receiver untouched until its clock returns",
          $sformatf("(link_rst_n %b, link_core_rst_n %b, cell_open %03b)", dut.fabric.link_rst_n,
                    dut.fabric.link_core_rst_n, dut.fabric.decode.cell_open));
    check(lost_cells == lost_before_stop, "clock stop: open slot not counted while stopped",
          $sformatf("(rose by %0d)", lost_cells - lost_before_stop));
    reader_enable = 1'b1;
    wait (link_fifo_empty);
    wait_core(10);
    begin
      int must_left;
      must_left = 0;
      foreach (expected[i]) if (expected[i].class_of_cell == MUST) must_left++;
      check(must_left == 0 && data_errors == errors_before, "clock stop: whole queued cells drained while held",
            $sformatf("(%0d still expected)", must_left));
    end
    #2us;
    clock_running = 1'b1;
    toggles = 0;
    last_toggle = link_clock_toggle;
    repeat (100) begin
      @(posedge core_clk);
      if (link_clock_toggle != last_toggle) toggles++;
      last_toggle = link_clock_toggle;
    end
    check(toggles > 90, "clock stop: toggle back", $sformatf("(%0d changes in 100 clocks)", toggles));

    // The cut slot ends out of service once the clock is back and is one of the reset cells, like
    // the cells that follow it while the link is held. Settling checks the exact count.
    check(!dut.fabric.link_rst_n, "clock stop: hold taken after the return");
    check(lost_cells > lost_before_stop, "clock stop: open slot counted in LOST_CELLS after the return",
          $sformatf("(rose by %0d with the cells sent while held)", lost_cells - lost_before_stop));
    link_hold_reset = 1'b0;
    wait_in_service("clock stop:", 200);
    quiet = 1'b0;
    settle("clock stop:");

    // Sustained training in service
    $display("[%0t ns] sustained training in service", $time / 1000);
    cells_to_send = 200;
    wait_sent(100);
    pause_cells = 1'b1;
    begin_disturbance();
    fault_expected = 1'b1;
    forced_training_words = LINK_TRAIN_RUN_FAULT + 4;
    begin
      int clocks;
      clocks = 0;
      while (!link_fault && clocks < 500) begin
        wait_core(1);
        clocks++;
      end
      check(link_fault == 1'b1, "training run: link fault", $sformatf("after %0d ns", clocks * 20));
    end
    link_hold_reset = 1'b1;
    wait_core(50);
    link_hold_reset = 1'b0;
    fault_expected = 1'b0;
    wait_in_service("training run:", 200);
    quiet = 1'b0;
    settle("training run:");

    // Bad slots in a row
    $display("[%0t ns] eight bad slots in a row", $time / 1000);
    cells_to_send = 100;
    wait_sent(50);
    quiet = 1'b1;
    #3us;
    pause_cells = 1'b1;
    idle_requested = 1'b1;
    fault_expected = 1'b1;
    forced_bad_cells = LINK_BAD_SLOT_RUN_FAULT;
    begin
      int clocks;
      clocks = 0;
      while (!link_fault && clocks < 2000) begin
        wait_core(1);
        clocks++;
      end
      check(link_fault == 1'b1, "bad slots: link fault", $sformatf("after %0d ns", clocks * 20));
    end
    wait_core(100);
    check(crc_drops == 32'(expected_crc_drops), "bad slots: every bad slot counted",
          $sformatf("(%0d, expected %0d)", crc_drops, expected_crc_drops));
    disturbed = 1'b1;
    link_hold_reset = 1'b1;
    wait_core(50);
    link_hold_reset = 1'b0;
    fault_expected = 1'b0;
    wait_in_service("bad slots:", 200);
    quiet = 1'b0;
    settle("bad slots:");

    // Core reset in mid-traffic clears the FIFO and the counters
    $display("[%0t ns] core reset in mid-traffic", $time / 1000);
    cells_to_send = 300;
    wait_sent(250);
    reader_enable = 1'b0;
    begin_disturbance();
    core_rst_n = 1'b0;
    foreach (expected[i]) expected[i].class_of_cell = MAY;
    expected_crc_drops = 0;
    expected_lost = 0;
    reset_lost = 0;
    phase_core_reset = 1'b1;
    wait_core(20);
    core_rst_n = 1'b1;
    reader_enable = 1'b1;
    check(crc_drops == 0 && lost_cells == 0 && link_fifo_empty, "core reset: counters and FIFO cleared");
    wait_in_service("core reset:", 200);
    quiet = 1'b0;
    settle("core reset:");

    // Core reset with the forwarded clock stopped, so the FIFO write side takes the reset only
    // when the clock returns, and the core must not read the old write count before that
    $display("[%0t ns] core reset with the forwarded clock stopped", $time / 1000);
    cells_to_send = 300;
    wait_sent(250);
    reader_enable = 1'b0;
    begin_disturbance();
    clock_running = 1'b0;
    link_hold_reset = 1'b1;
    wait_core(10);
    core_rst_n = 1'b0;
    foreach (expected[i]) expected[i].class_of_cell = MAY;
    expected_crc_drops = 0;
    expected_lost = 0;
    reset_lost = 0;
    phase_core_reset = 1'b1;
    wait_core(20);
    core_rst_n = 1'b1;
    reader_enable = 1'b1;
    begin
      int offered;
      offered = 0;
      repeat (200) begin
        @(posedge core_clk);
        if (link_beat_valid) offered++;
      end
      check(offered == 0 && crc_drops == 0 && lost_cells == 0 && !link_aligned,
            "core reset, clock stopped: no beat, no count and not aligned before the clock returns",
            $sformatf("(%0d beats offered, aligned %b)", offered, link_aligned));
      check(dut.fabric.link_core_rst_n, "core reset, clock stopped: FIFO write side waits for its clock");
    end
    clock_running = 1'b1;
    wait_core(100);
    check(link_fifo_empty && crc_drops == 0 && lost_cells == 0, "core reset, clock stopped: FIFO and counters cleared");
    link_hold_reset = 1'b0;
    wait_in_service("core reset, clock stopped:", 200);
    quiet = 1'b0;
    settle("core reset, clock stopped:");

    check(unexpected_faults == 0, "no link fault in normal traffic", $sformatf("(%0d clocks)", unexpected_faults));
    check(restart_words_seen > 0 && count_words_seen > 0, "credit words decoded",
          $sformatf("(%0d restart, %0d count)", restart_words_seen, count_words_seen));
    $display("%0d good cells sent, %0d received, %0d CRC errors and %0d lost starts in the last run",
             good_cells_sent, received_cells, expected_crc_drops, expected_lost);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link unit test failed");
    $finish;
  end

  // Give up on a hang
  initial begin
    #5ms;
    $display("[%0t ns] FAIL time-out", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link unit test timed out");
  end

endmodule
