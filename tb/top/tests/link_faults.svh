// Link fault tests

  string  link_fault_plant;
  longint core_resets_seen;
  longint link_fifo_overruns[LINKS];
  int     link_fifo_peak[LINKS];

  initial void'($value$plusargs("link_fault_plant=%s", link_fault_plant));

  // cells that link A's emulator had finished when it last restarted
  longint link_a_finished_at_restart;

  always @(link_a.restarts) link_a_finished_at_restart = link_a.cells_finished;

  // A FIFO above its depth, or a good slot refused for want of room, is an overrun: the cell
  // is lost and no counter shows it.
  function automatic void check_link_fifo(int link, int held, bit refused);
    if (held > link_fifo_peak[link]) link_fifo_peak[link] = held;
    if (held > LINK_FIFO_CELLS || refused) begin
      link_fifo_overruns[link]++;
      if (link_fifo_overruns[link] <= 4)
        fail($sformatf("link %0d FIFO overrun: %0d cells held, %s", link, held,
                       refused ? "a good cell refused for want of room" : "above its depth"));
    end
  endfunction

`ifndef FIC_TOP_STANDIN
  // watch the link FIFOs, core resets and the order of operations
  always @(posedge dut.link_a.fabric.link_clk)
    check_link_fifo(0, int'(dut.link_a.fabric.fifo.cells_held),
                    dut.link_a.fabric.decode.slot_end && dut.link_a.fabric.decode.slot_counted &&
                    dut.link_a.fabric.decode.slot_good && !dut.link_a.fabric.decode.slot_accept);

  always @(posedge dut.link_b.fabric.link_clk)
    check_link_fifo(1, int'(dut.link_b.fabric.fifo.cells_held),
                    dut.link_b.fabric.decode.slot_end && dut.link_b.fabric.decode.slot_counted &&
                    dut.link_b.fabric.decode.slot_good && !dut.link_b.fabric.decode.slot_accept);

  always @(negedge dut.core_rst_n) core_resets_seen++;

  always @(posedge dut.core_clk)
    if (dut.core.u_context.cell_take && model != null)
      model.operation_started(int'(dut.core.u_context.u_lookahead.chosen_link) ^ int'(link_fault_plant == "taken_link_swapped"),
                       dut.core.u_context.cell_header);

  function automatic int link_fifo_level(int link);
    return link == 0 ? int'(dut.link_a.fabric.fifo.cells_held) : int'(dut.link_b.fabric.fifo.cells_held);
  endfunction

  // Hold the core's intake from link A by freezing the committed count that the FIFO read side
  // sees. The read side then stops at a cell boundary, and the write side fills to its depth.
  logic [7:0] link_a_frozen_count;
  bit         link_a_intake_held;

  task automatic hold_link_a_intake(bit hold);
    if (hold) begin
      @(negedge dut.core_clk);
      link_a_frozen_count = dut.link_a.fabric.fifo.write_cells_core;
      force dut.link_a.fabric.fifo.write_cells_core = link_a_frozen_count;
      link_a_intake_held = 1'b1;
    end else begin
      @(negedge dut.core_clk);
      release dut.link_a.fabric.fifo.write_cells_core;
      link_a_intake_held = 1'b0;
    end
  endtask

  // planted faults in the design
  task automatic mask_link_fault(int link, bit mask);
    if (mask && link == 0) force dut.link_a.fabric.fault = 1'b0;
    if (mask && link == 1) force dut.link_b.fabric.fault = 1'b0;
    if (!mask && link == 0) release dut.link_a.fabric.fault;
    if (!mask && link == 1) release dut.link_b.fabric.fault;
  endtask

  task automatic ignore_link_a_idles(bit ignore);
    if (ignore) force dut.link_a.fabric.decode.idle_seen = 1'b0;
    else release dut.link_a.fabric.decode.idle_seen;
  endtask

  // Hold link A's pending lost count at zero, so a slot that ends out of service is never
  // counted. The release waits until the receiver is back in service, because a slot cut by a
  // stopped clock ends only after the clock returns.
  task automatic skip_lost_count(bit skip);
    if (skip) begin
      force dut.link_a.fabric.decode.lost_pending = 1'b0;
    end else begin
      fork
        begin
          wait (dut.link_a.fabric.decode.in_service);
          release dut.link_a.fabric.decode.lost_pending;
        end
      join_none
    end
  endtask

  task automatic hide_link_losses(bit hide);
    if (hide) begin
      force dut.core.link_lost = '0;
      force dut.core.u_link_supervisor.link_lost = '0;
    end else begin
      release dut.core.link_lost;
      release dut.core.u_link_supervisor.link_lost;
    end
  endtask
`else
  initial core_resets_seen = 0;

  function automatic int link_fifo_level(int link);
    fail($sformatf("link %0d FIFO level needs the real top", link));
    return 0;
  endfunction

  task automatic hold_link_a_intake(bit hold);
    fail($sformatf("intake hold %0b needs the real top", hold));
  endtask

  task automatic mask_link_fault(int link, bit mask);
    fail($sformatf("fault mask %0d %0b needs the real top", link, mask));
  endtask

  task automatic ignore_link_a_idles(bit ignore);
    fail($sformatf("idle mask %0b needs the real top", ignore));
  endtask

  task automatic skip_lost_count(bit skip);
    fail($sformatf("lost count mask %0b needs the real top", skip));
  endtask

  task automatic hide_link_losses(bit hide);
    fail($sformatf("loss mask %0b needs the real top", hide));
  endtask
`endif

  // Stop one link clock for less than the loss time, slipping its lanes by a bit as it returns
  task automatic short_stop(string name, int link, real duration, int slot_word, bit word_slip);
    logic [31:0] value;
    longint restarts_before;
    real start;
    real took;
    real since_return;
    int slip[10];
    int lane;
    int skew[10];

    // slip every lane the same way to move the word boundary, or one lane alone
    for (int l = 0; l < 10; l++) begin
      skew[l] = link == 0 ? link_a.skew_quarters[l] : link_b.skew_quarters[l];
      slip[l] = 0;
    end
    lane = $urandom_range(9);
    if (word_slip) begin
      int direction;
      direction = 4;
      foreach (skew[l]) if (skew[l] + 4 > 12) direction = -4;
      foreach (slip[l]) slip[l] = direction;
    end else begin
      slip[lane] = skew[lane] + 4 > 12 ? -4 : 4;
    end
    $display("[%0t] %s: link %s clock stops for %0.1f us in slot word %0d, then %s", $time, name,
             link == 0 ? "A" : "B", duration / 1000.0, slot_word,
             word_slip ? "every lane slips a bit" : $sformatf("lane %0d slips a bit", lane));

    restarts_before = link == 0 ? link_a.restarts : link_b.restarts;
    model.link_lost(link);
    if (link == 0) begin
      link_a.stop_slip_quarters = slip;
      link_a.stop_duration = duration;
      link_a.stop_restarts = 1'b1;
      link_a.stop_after_slot_word = slot_word;
    end else begin
      link_b.stop_slip_quarters = slip;
      link_b.stop_duration = duration;
      link_b.stop_restarts = 1'b1;
      link_b.stop_after_slot_word = slot_word;
    end
    if (link_fault_plant == "fault_masked") mask_link_fault(link, 1'b1);

    // the clock stops and returns
    start = $realtime;
    while ((link == 0 ? link_a.clock_return_time : link_b.clock_return_time) < start &&
           $realtime - start < 200_000.0) #100;
    if ((link == 0 ? link_a.clock_return_time : link_b.clock_return_time) < start) begin
      fail($sformatf("%s: link %0d clock never stopped", name, link));
      return;
    end

    // the slip is a fault, and the link restarts within 1 ms of its clock
    wait_restart(link, restarts_before, 1_000_000.0, took);
    since_return = $realtime - (link == 0 ? link_a.clock_return_time : link_b.clock_return_time);
    if (took >= 0.0) begin
      $display("[%0t] %s: link %s back in service %0.1f us after its clock returned", $time, name,
               link == 0 ? "A" : "B", since_return / 1000.0);
      if (since_return > 1_000_000.0) fail($sformatf("%s: link %0d took %0.1f us to return", name, link,
                                                     since_return / 1000.0));
    end
    if (link_fault_plant == "fault_masked") mask_link_fault(link, 1'b0);

    // sticky lost bit, then clear it
    register_read(REG_STATUS, value);
    if (value[2 + link] != 1'b1) fail($sformatf("%s: STATUS %08h does not show link %0d lost", name, value, link));
    if (value[4] != 1'b1) fail($sformatf("%s: STATUS %08h shows the core not ready", name, value));
    register_write(REG_STATUS, 32'(1) << (2 + link));
    register_read(REG_STATUS, value);
    if (value[2 + link] != 1'b0) fail($sformatf("%s: link %0d lost bit did not clear", name, link));

    if (link == 0) begin
      link_a.stop_after_slot_word = -1;
      link_a.stop_done = 1'b0;
    end else begin
      link_b.stop_after_slot_word = -1;
      link_b.stop_done = 1'b0;
    end
  endtask

  // Link clock stops of 0.3 and 1.0 us that slip lanes, each a fault handled without a core reset
  task automatic test_short_stop();
    longint resets_before;
    model.lenient_order = 1'b1;
    register_write(REG_TIMEOUT, 32'd2);
    resets_before = core_resets_seen;
    if (link_fault_plant == "loss_unrecorded") hide_link_losses(1'b1);
    random_traffic(0, 16, 100 * scale + 100, 1, 4);
    random_traffic(1, 16, 100 * scale + 100, 1, 4);
    start_traffic();
    #5_000;
    short_stop("link_short_stop", 0, 300.0, 5, 1'b1);
    if (link_fault_plant == "core_reset") register_write(SHELL_CONTROL, 32'h1);
    drain(3_000_000.0);

    random_traffic(0, 16, 100 * scale + 100, 1, 4);
    random_traffic(1, 16, 100 * scale + 100, 1, 4);
    start_traffic();
    #5_000;
    short_stop("link_short_stop", 1, 1000.0, 9, 1'b0);
    drain(3_000_000.0);

    // partial frames left by the faults are retired by the short timeout
    $display("[%0t] link_short_stop: traffic done, waiting for the timeout to retire partial frames", $time);
    #600_000;
    if (core_resets_seen != resets_before)
      fail($sformatf("link_short_stop: the core was reset %0d times", core_resets_seen - resets_before));
    if (link_fault_plant == "loss_unrecorded") hide_link_losses(1'b0);
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    phase_check_shell = 1'b0;
  endtask

  // Stops of 0.3 and 1.0 us that slip nothing are no fault: the link carries on and every frame arrives
  task automatic test_stop_unslipped();
    real durations[2] = '{300.0, 1000.0};
    logic [31:0] value;
    foreach (durations[i]) begin
      longint restarts_before;
      real start;
      random_traffic(0, 16, 60 * scale + 60, 1, 4);
      random_traffic(1, 16, 60 * scale + 60, 1, 4);
      start_traffic();
      #5_000;
      restarts_before = link_a.restarts;
      $display("[%0t] link_stop_unslipped: link A clock stops for %0.1f us, no lane slips", $time,
               durations[i] / 1000.0);
      link_a.stop_duration = durations[i];
      link_a.stop_restarts = 1'b0;
      if (link_fault_plant == "unslipped_slip") link_a.stop_slip_quarters[0] = link_a.skew_quarters[0] <= 8 ? 4 : -4;
      link_a.stop_after_slot_word = 3 + 4 * i;
      start = $realtime;
      while (link_a.clock_return_time < start && $realtime - start < 200_000.0) #100;
      if (link_a.clock_return_time < start) fail("link_stop_unslipped: link A clock never stopped");

      // a fault would have restarted the link by now
      #100_000;
      if (link_a.restarts != restarts_before || link_a.state != link_a.SERVICE)
        fail($sformatf("link_stop_unslipped: link A restarted after a %0.1f us stop", durations[i] / 1000.0));
      register_read(REG_STATUS, value);
      if (value[3:2] != 2'b00) fail($sformatf("link_stop_unslipped: STATUS %08h shows a link lost", value));
      link_a.stop_after_slot_word = -1;
      link_a.stop_done = 1'b0;
      link_a.stop_restarts = 1'b1;
      drain(2_000_000.0);
    end
  endtask

  // wait until an idle word has been sent as a cell start and a good idle word has followed it
  task automatic spurious_slot_event(string name, bit hold);
    longint idles;
    real start;
    link_a.hold_after_spurious = hold;
    link_a.idle_as_start = 1;
    start = $realtime;
    while (link_a.idle_as_start > 0 && $realtime - start < 50_000.0) #20;
    idles = link_a.good_idles;
    while (link_a.good_idles == idles && $realtime - start < 50_000.0) #20;
    if (link_a.good_idles == idles) fail($sformatf("%s: no good idle word followed the spurious slot", name));
    if (link_fault_plant == "idle_count_ahead") link_a.next_idle_ahead = 1;
  endtask

  // with no cells to send, the credit count must reach the sent count
  task automatic check_credit_settles(string name);
    real start;
    link_a.traffic_enable = 1'b0;
    start = $realtime;
    while ((link_a.slot_cell != null || link_a.credit_count != link_a.sent_count) && $realtime - start < 60_000.0)
      #500;
    if (link_a.credit_count != link_a.sent_count)
      fail($sformatf("%s: credit count %0d with %0d cells sent and the link quiet", name,
                     link_a.credit_count, link_a.sent_count));
    link_a.traffic_enable = 1'b1;
  endtask

  // An idle word taken for a cell start: one CRC drop, and credits right again after the next good idle
  task automatic test_idle_as_start();
    logic [31:0] value;
    longint lost_before;
    int first;
    int events;
    int level;
    real start;
    events = 8 * scale;
    if (link_fault_plant == "idle_ignored") ignore_link_a_idles(1'b1);

    // Spurious slots in flowing traffic, each followed by a pause. Each event gets its own burst
    // and waits for it to start, because traffic queued once for all events has left the
    // emulator before the first one, and a spurious slot on a quiet link never covers a cell.
    first = allocate_sources(32);
    for (int s = 0; s < 32; s++) map_source(first + s, (first + s) % PORTS);
    register_read(SHELL_LOST_CELLS_A, value);
    lost_before = longint'(value);
    for (int i = 0; i < events; i++) begin
      longint sent_before;
      longint swallowed_before;
      bit hold;

      // queue a burst on each link and let a few cells of link A go
      for (int f = 0; f < 12; f++)
        for (int link = 0; link < LINKS; link++) begin
          int source;
          source = first + 16 * link + $urandom_range(15);
          traffic.add_frame(link, source, source % PRIORITIES, random_length(1, 4));
        end
      sent_before = link_a.cells_sent;
      swallowed_before = link_a.swallowed_cells;
      start_traffic();
      start = $realtime;
      while (link_a.cells_sent < sent_before + 4 && $realtime - start < 20_000.0) #20;

      // without a hold, the cell after the spurious start falls inside its slot
      hold = i % 2 == 1;
      spurious_slot_event("link_idle_as_start", hold);
      if (!hold && link_a.swallowed_cells == swallowed_before)
        fail($sformatf("link_idle_as_start: no cell was sent inside spurious slot %0d, %0d cells waiting",
                       i, traffic.pending(0)));
      check_credit_settles("link_idle_as_start");
      register_read(SHELL_LOST_CELLS_A, value);
      if (longint'(value) - lost_before != model.lost_cells[0])
        fail($sformatf("link_idle_as_start: LOST_CELLS_A rose by %0d after a good idle word, expected %0d",
                       longint'(value) - lost_before, model.lost_cells[0]));
    end
    $display("[%0t] link_idle_as_start: %0d spurious slots in traffic, %0d cells swallowed, credits and LOST_CELLS_A right after each",
             $time, link_a.spurious_slots, link_a.swallowed_cells);
    drain(2_000_000.0);

    // spurious slots while the FIFO is full and the emulator waits for credit
    random_traffic(0, 16, 90 + 10 * scale, 2, 4);
    random_traffic(1, 16, 20, 1, 4);
    hold_link_a_intake(1'b1);
    start_traffic();
    start = $realtime;
    while (link_fifo_level(0) < LINK_FIFO_CELLS && $realtime - start < 200_000.0) #500;
    level = link_fifo_level(0);
    $display("[%0t] link_idle_as_start: core intake from link A held, FIFO at %0d cells, %0d outstanding",
             $time, level, 16'(link_a.sent_count - link_a.credit_count));
    if (level < LINK_FIFO_CELLS) fail($sformatf("link_idle_as_start: link A FIFO reached only %0d cells", level));
    if (link_fault_plant == "credit_slack") link_a.credit_slack = 1;
    for (int i = 0; i < 3 * events; i++) begin
      spurious_slot_event("link_idle_as_start", 1'b1);
      #1_000;
    end
    $display("[%0t] link_idle_as_start: %0d spurious slots in all, FIFO peak %0d cells, %0d overruns",
             $time, link_a.spurious_slots, link_fifo_peak[0], link_fifo_overruns[0]);
    link_a.credit_slack = 0;
    hold_link_a_intake(1'b0);
    drain(2_000_000.0);
    check_credit_settles("link_idle_as_start");
    if (link_fault_plant == "idle_ignored") ignore_link_a_idles(1'b0);
  endtask

  // Cells of one context on both links take the order in which the core takes them
  task automatic test_shared_context();
    int first;
    int contexts[6];
    longint step_start[COUNTERS];

    first = allocate_sources(6);
    for (int s = 0; s < 6; s++) begin
      contexts[s] = ((first + s) << 3) | 4;
      map_source(first + s, (first + s) % PORTS);
      traffic.both_links[contexts[s]] = 1'b1;
      if (link_fault_plant != "send_order") model.core_order[contexts[s]] = 1'b1;
    end

    // frames of one context on alternate links, each after the one before has left
    step_start = model.counters;
    for (int f = 0; f < 4 + 2 * scale; f++) begin
      int mark;
      mark = traffic.pending(f % 2);
      traffic.add_frame(f % 2, first, 4, random_length(1, 4));
      traffic.hold_from(f % 2, mark, 15_000.0 * real'(f));
    end
    shared_step("alternate frames", step_start);

    // one frame's cells on alternate links, spaced
    step_start = model.counters;
    for (int f = 0; f < 2 + scale; f++) begin
      ref_cell cells[$];
      int mark;
      cells.delete();
      mark = traffic.pending(0);
      traffic.add_frame(0, first + 1, 4, random_length(4, 8));
      while (traffic.pending(0) > mark) cells.push_front(traffic.queue[0].pop_back());
      foreach (cells[i]) begin
        cells[i].link = i % 2;
        cells[i].hold_time = 40_000.0 * real'(f) + 3_000.0 * real'(i);
        traffic.queue[i % 2].push_back(cells[i]);
      end
    end
    shared_step("split frames", step_start);

    // A frame waits in link A's FIFO while the next frame of its context passes on link B, so
    // the core takes the two frames in the reverse of the order in which they were sent.
    step_start = model.counters;
    for (int round = 0; round < 2 + scale; round++) begin
      real start;
      hold_link_a_intake(1'b1);
      traffic.add_frame(0, first + 1, 4, random_length(2, 3));
      start_traffic();
      start = $realtime;
      while ((traffic.pending(0) > 0 || link_a.slot_cell != null) && $realtime - start < 50_000.0) #200;
      traffic.add_frame(1, first + 1, 4, random_length(1, 2));
      while ((traffic.pending(1) > 0 || link_b.slot_cell != null) && $realtime - start < 100_000.0) #200;
      #2_000;

      // check that the later frame was taken first
      if (link_fifo_level(0) == 0 || link_fifo_level(1) > 0)
        fail($sformatf("link_shared_context: the frame on link B did not pass the held frame, link FIFOs at %0d and %0d cells",
                       link_fifo_level(0), link_fifo_level(1)));
      hold_link_a_intake(1'b0);
    end
    shared_step("frames passing on the other link", step_start);

    // two frames of one context at once, one on each link
    step_start = model.counters;
    for (int round = 0; round < 3 + scale; round++) begin
      int marks[LINKS];
      marks[0] = traffic.pending(0);
      marks[1] = traffic.pending(1);
      traffic.add_frame(0, first + 2, 4, random_length(3, 3));
      traffic.add_frame(1, first + 2, 4, random_length(3, 3));
      traffic.add_frame(1, first + 3, 4, random_length(2, 5));
      traffic.add_frame(0, first + 3, 4, random_length(2, 5));
      traffic.hold_from(0, marks[0], 20_000.0 * real'(round));
      traffic.hold_from(1, marks[1], 20_000.0 * real'(round));
    end
    shared_step("overlapping frames", step_start);

    // shared contexts mixed into full traffic on both links
    step_start = model.counters;
    random_traffic(0, 12, 30 * scale + 20, 1, 4);
    random_traffic(1, 12, 30 * scale + 20, 1, 4);
    for (int f = 0; f < 20 * scale + 10; f++)
      traffic.add_frame($urandom_range(1), first + 4 + f % 2, 4, random_length(1, 4));
    traffic.interleave(0, 6);
    traffic.interleave(1, 6);
    shared_step("shared contexts in full traffic", step_start);

    foreach (contexts[s]) begin
      traffic.both_links.delete(contexts[s]);
      model.core_order.delete(contexts[s]);
    end
  endtask

  task automatic shared_step(string step, longint step_start[COUNTERS]);
    real start;
    $display("[%0t] link_shared_context: %s, %0d and %0d cells", $time, step, traffic.pending(0), traffic.pending(1));
    start_traffic();
    drain(2_000_000.0);

    // cells reach the core after the emulator has sent them
    start = $realtime;
    while ((model.at_link[0].size() > 0 || model.at_link[1].size() > 0 || model.frames_outstanding(1'b0) > 0)
           && $realtime - start < 200_000.0) #1_000;
    if (model.at_link[0].size() > 0 || model.at_link[1].size() > 0)
      fail($sformatf("link_shared_context: %0d and %0d cells never reached the core",
                     model.at_link[0].size(), model.at_link[1].size()));
    $display("[%0t] link_shared_context: %s: %0d frames queued, %0d sequence gaps, %0d sequence drops, %0d orphan drops, %0d orphan cells",
             $time, step, model.counters[COUNT_FRAMES_QUEUED] - step_start[COUNT_FRAMES_QUEUED],
             model.counters[COUNT_SEQUENCE_GAPS] - step_start[COUNT_SEQUENCE_GAPS],
             model.counters[COUNT_DROP_SEQUENCE] - step_start[COUNT_DROP_SEQUENCE],
             model.counters[COUNT_DROP_ORPHAN] - step_start[COUNT_DROP_ORPHAN],
             model.counters[COUNT_DROPPED_CELLS] - step_start[COUNT_DROPPED_CELLS]);
  endtask

  // Stop link A's clock for a loss with one-cell frames flowing, in one slot word. A cell that
  // the emulator finished must arrive or show in LOST_CELLS_A: the certain frames that never
  // arrived, and every cell that the emulator finished from the stop to its restart.
  task automatic stop_mid_cell(int slot_word);
    logic [31:0] value;
    longint lost_before;
    longint lost_rise;
    longint skipped_before;
    longint missing;
    bit     slot_cut;
    longint restarts_before;
    longint finished_at_stop;
    longint held_cells;
    real start;
    real took;

    register_read(SHELL_LOST_CELLS_A, value);
    lost_before = longint'(value);
    skipped_before = model.frames_skipped;
    random_traffic(0, 16, 60 * scale + 60, 1, 1);
    start_traffic();
    #2_000;

    // stop the clock in the chosen word of the next slot
    restarts_before = link_a.restarts;
    link_a.stop_duration = 10_000.0;
    link_a.stop_after_slot_word = slot_word;
    start = $realtime;
    while (!link_a.stop_done && $realtime - start < 100_000.0) #100;
    if (!link_a.stop_done) begin
      fail($sformatf("link_stop_mid_cell: link A clock never stopped in slot word %0d", slot_word));
      return;
    end
    if (link_fault_plant == "lost_count_skipped") skip_lost_count(1'b1);
    finished_at_stop = link_a.cells_finished;
    model.link_lost(0);

    // a slot the emulator had begun may or may not have reached the receiver's decoder
    #1_000;
    slot_cut = link_a.clock_stopped && link_a.slot_cell != null;
    #(link_a.stop_duration);
    wait_restart(0, restarts_before, 1_000_000.0, took);
    if (took >= 0.0) $display("[%0t] link_stop_mid_cell: link A back in service %0.1f us after its clock returned",
                              $time, took / 1000.0);
    held_cells = link_a.restarts != restarts_before ? link_a_finished_at_restart - finished_at_stop : 0;
    if (link_fault_plant == "lost_count_skipped") skip_lost_count(1'b0);
    link_a.stop_after_slot_word = -1;
    link_a.stop_done = 1'b0;
    drain(2_000_000.0);

    // frames that never arrived against the lost count
    model.finish_frames();
    missing = model.frames_skipped - skipped_before;
    register_read(SHELL_LOST_CELLS_A, value);
    lost_rise = (longint'(value) - lost_before) & 64'hFFFF_FFFF;
    $display("[%0t] link_stop_mid_cell: stop in slot word %0d, %0d frames missing, %0s slot cut short, %0d cells finished from the stop to the restart, LOST_CELLS_A rose by %0d",
             $time, slot_word, missing, slot_cut ? "a" : "no", held_cells, lost_rise);
    if (missing > lost_rise)
      fail($sformatf("link_stop_mid_cell: stop in slot word %0d lost %0d one-cell frames, LOST_CELLS_A rose by %0d",
                     slot_word, missing, lost_rise));
    if (lost_rise != missing + held_cells)
      fail($sformatf("link_stop_mid_cell: stop in slot word %0d, LOST_CELLS_A rose by %0d with %0d frames missing and %0d cells finished from the stop to the restart",
                     slot_word, lost_rise, missing, held_cells));
    model.stop_lost(0, lost_rise, missing);
  endtask

  task automatic test_stop_mid_cell();
    int words[$];
    model.lenient_order = 1'b1;
    if (scale >= 2) for (int w = 0; w < LINK_SLOT_WORDS; w++) words.push_back(w);
    else words = '{5, 1, 3, 8, 13};
    foreach (words[i]) stop_mid_cell(words[i]);
  endtask

task automatic link_fault_tests(string name, inout bit found);
  case (name)
    "link_short_stop":     begin found = 1'b1; test_short_stop(); end
    "link_stop_unslipped": begin found = 1'b1; test_stop_unslipped(); end
    "link_idle_as_start":  begin found = 1'b1; test_idle_as_start(); end
    "link_shared_context": begin found = 1'b1; test_shared_context(); end
    "link_stop_mid_cell":  begin found = 1'b1; test_stop_mid_cell(); end
    default: found = found;
  endcase
endtask
