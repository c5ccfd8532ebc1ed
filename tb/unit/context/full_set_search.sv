// Full-set stall search

`timescale 1ns / 1ps

module full_set_search;
  import fic_pkg::*;

  localparam int IDLE_CLOCKS   = 120;
  localparam int RETIRE_WINDOW = 120;
  localparam int SET_CONTEXTS  = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // harness inputs
  logic [LINKS-1:0]              link_beat_valid = '0;
  logic [LINKS-1:0][127:0]       link_beat_data = '0;
  logic                          slot_available = 1'b1;
  logic                          slots_exhausted = 1'b0;
  logic [SLOT_BITS-1:0]          allocated_slot = '0;
  logic                          retire_offer = 1'b0;
  logic [CONTEXT_BITS-1:0]       retire_offer_context = '0;
  logic [SLOT_BITS-1:0]          retire_offer_head = '0;
  logic [STAMP_BITS-1:0]         retire_offer_stamp = '0;
  context_state_t                op_result = '0;
  logic [CONTEXT_STATE_BITS-1:0] t2_data = '0;
  logic                          stall_seen;

  full_set_harness u_harness (.*);

  // ---------------------------------------------------------------------
  // Trial schedule

  int    cell_context [LINKS][$];
  int    cell_gap     [LINKS][$];
  int    retire_context_list [$];
  int    retire_clock_list   [$];
  string schedule;

  function automatic int context_in_set(int set, int upper);
    return (upper << T1_SET_BITS) | ((set ^ upper) & (T1_SETS - 1));
  endfunction

  // Other traffic goes to every fifth set from 160 with random upper bits, so most of it misses
  // and, once those sets are full, evicts dirty ways and queues spills.
  function automatic int other_context();
    return context_in_set(160 + 5 * $urandom_range(0, 63), $urandom_range(0, 127));
  endfunction

  function automatic int short_gap();
    return $urandom_range(3) == 0 ? $urandom_range(0, 12) : 0;
  endfunction

  function automatic void add_cell(int link, int context_number, int gap);
    cell_context[link].push_back(context_number);
    cell_gap[link].push_back(gap);
    schedule = {schedule, $sformatf(" %0d:%04h+%0d", link, context_number, gap)};
  endfunction

  function automatic void add_others(int link, int low, int high);
    int count;
    count = $urandom_range(low, high);
    for (int i = 0; i < count; i++) add_cell(link, other_context(), short_gap());
  endfunction

  // Six contexts of a random set: one sent twice with another between (first, second), one to
  // miss among the prefetches (third), two to be prefetched (fourth, fifth) and one more (sixth).
  function automatic void plan_trial();
    int set;
    int upper;
    int set_context [SET_CONTEXTS];
    int first_link;
    int other_link;
    int mode;
    int retires;

    set   = $urandom_range(2, 151);
    upper = $urandom_range(0, 127 - SET_CONTEXTS);
    for (int i = 0; i < SET_CONTEXTS; i++) set_context[i] = context_in_set(set, upper + i);
    first_link = $urandom_range(1);
    other_link = 1 - first_link;
    mode = $urandom_range(2);
    schedule = $sformatf("set %0d, mode %0d, cells", set, mode);

    if (mode == 0) begin
      // miss and both prefetches on one link, the reused contexts on the other
      add_others(first_link, 5, 25);
      add_cell(first_link, set_context[2], short_gap());
      if ($urandom_range(1)) add_others(first_link, 1, 1);
      add_cell(first_link, set_context[3], short_gap());
      add_cell(first_link, set_context[4], short_gap());
      add_others(first_link, 0, 6);
      add_others(other_link, 4, 24);
      add_cell(other_link, set_context[0], short_gap());
      add_cell(other_link, set_context[1], short_gap());
      add_others(other_link, 0, 4);
      add_cell(other_link, set_context[0], $urandom_range(0, 40));
      add_cell(other_link, set_context[5], short_gap());
      add_others(other_link, 0, 6);
    end else begin
      // contexts of the set mixed into both links at one of two densities
      for (int link = 0; link < LINKS; link++) begin
        int cells;
        cells = $urandom_range(10, 40);
        for (int i = 0; i < cells; i++)
          add_cell(link, $urandom_range(99) < (mode == 1 ? 25 : 45) ? set_context[$urandom_range(SET_CONTEXTS - 1)]
                                                                  : other_context(), short_gap());
      end
    end

    // retires of contexts of the set at random clocks
    retires = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 4);
    schedule = {schedule, ", retires"};
    for (int i = 0; i < retires; i++) begin
      retire_context_list.push_back(set_context[$urandom_range(SET_CONTEXTS - 1)]);
      retire_clock_list.push_back($urandom_range(0, RETIRE_WINDOW));
      schedule = {schedule, $sformatf(" %04h@%0d", retire_context_list[i], retire_clock_list[i])};
    end
  endfunction

  // ---------------------------------------------------------------------
  // Monitors

  longint clocks;
  longint trial;
  longint stalls;
  longint three_held;
  longint two_prefetches_and_one;
  longint two_prefetches;
  bit     prefetch_fill [T1_SETS][T1_WAYS];

  always @(posedge clk) begin
    if (u_harness.u_context.decide_allocate)
      prefetch_fill[u_harness.u_context.decide_set][u_harness.u_context.decide_way] <= !u_harness.u_context.decide_demand;
  end

  always @(posedge clk) begin
    if (u_harness.context_ready && u_harness.u_context.decide_valid && u_harness.u_context.decide_demand) begin
      int held;
      int prefetches;
      held = $countones(u_harness.u_context.decide_hard);
      prefetches = 0;
      for (int way = 0; way < T1_WAYS; way++)
        if (u_harness.u_context.decide_filling[way] && prefetch_fill[u_harness.u_context.decide_set][way])
          prefetches++;

      if (prefetches == 2) two_prefetches++;
      if (!u_harness.u_context.decide_hit && held >= 3) three_held++;
      if (!u_harness.u_context.decide_hit && held >= 3 && prefetches == 2) two_prefetches_and_one++;

      if (u_harness.u_context.decide_stall) begin
        stalls++;
        $display("full_set_search: stall in trial %0d at clock %0d, set %0d, context %04h", trial, clocks,
                 u_harness.u_context.decide_set, u_harness.u_context.decide_context);
        $display("full_set_search: trial %0d schedule: %s", trial, schedule);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus

  int beats [LINKS];
  int wait_clocks [LINKS];

  task automatic run_trial();
    longint trial_clock;

    plan_trial();
    trial_clock = 0;
    for (int link = 0; link < LINKS; link++) wait_clocks[link] = $urandom_range(0, 8);

    while (cell_context[0].size() > 0 || cell_context[1].size() > 0 || retire_context_list.size() > 0) begin
      @(negedge clk);
      clocks++;
      trial_clock++;

      // offer the first retire that is due, as the scanner does, one at a time
      retire_offer = 1'b0;
      for (int i = 0; i < retire_context_list.size(); i++)
        if (retire_clock_list[i] <= trial_clock) begin
          retire_offer         = 1'b1;
          retire_offer_context = CONTEXT_BITS'(retire_context_list[i]);
          if (!u_harness.retire_valid && !u_harness.retire_gap) begin
            retire_context_list.delete(i);
            retire_clock_list.delete(i);
          end
          break;
        end

      // present beats, the header in the top of every beat
      for (int link = 0; link < LINKS; link++) begin
        link_beat_valid[link] = 1'b0;
        if (cell_context[link].size() > 0) begin
          if (beats[link] == 0 && wait_clocks[link] > 0) begin
            wait_clocks[link]--;
          end else begin
            link_beat_valid[link] = 1'b1;
            link_beat_data[link]  = {16'(cell_context[link][0]), 8'd0, 2'b11, 6'd56, 32'd0, 64'd0};
          end
        end
      end
      allocated_slot = SLOT_BITS'($urandom);

      @(posedge clk);
      #1;
      for (int link = 0; link < LINKS; link++)
        if (link_beat_valid[link] && u_harness.u_intake.link_beat_ready[link]) begin
          beats[link]++;
          if (beats[link] == BEATS_PER_CELL) begin
            beats[link] = 0;
            void'(cell_context[link].pop_front());
            void'(cell_gap[link].pop_front());
            if (cell_gap[link].size() > 0) wait_clocks[link] = cell_gap[link][0];
          end
        end
    end

    // let the unit drain
    link_beat_valid = '0;
    retire_offer = 1'b0;
    repeat (IDLE_CLOCKS) begin
      @(negedge clk);
      clocks++;
    end
  endtask

  initial begin
    longint trials;
    bit     stop_at_stall;

    if (!$value$plusargs("trials=%d", trials)) trials = 1000;
    stop_at_stall = !$test$plusargs("keep_going");

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (u_harness.context_ready);
    $display("full_set_search: unit ready, %0d trials", trials);

    for (trial = 0; trial < trials; trial++) begin
      run_trial();
      if ((trial + 1) % (trials / 10 > 0 ? trials / 10 : 1) == 0)
        $display("full_set_search: %0d trials, %0d stalls so far", trial + 1, stalls);
      if (stalls > 0 && stop_at_stall) break;
    end

    $display("full_set_search: %0d trials, %0d clocks, %0d stalls, %0d misses with three ways held, %0d of them with two prefetch fills, %0d demand compares with two prefetch fills in flight",
             trial < trials ? trial + 1 : trials, clocks, stalls, three_held, two_prefetches_and_one, two_prefetches);
    $finish;
  end

endmodule
