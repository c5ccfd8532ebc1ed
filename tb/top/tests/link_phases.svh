// Link reset phase tests

`ifndef FIC_TOP_STANDIN

  localparam real PHASE_WORD = 4.0 * 1.0e3 / 600.0;
  localparam int  PHASE_COMMAND = 0;
  localparam int  PHASE_FAULT   = 1;
  localparam int  PHASE_STOP    = 2;
  localparam int  PHASE_GONE    = 3;

  // receiver phase of a cell that a reset or a stop meets
  localparam int PHASE_BETWEEN      = 0;
  localparam int PHASE_BEFORE_START = 1;
  localparam int PHASE_START        = 2;
  localparam int PHASE_MID_CELL     = 3;
  localparam int PHASE_LAST_BEAT    = 4;
  localparam int PHASE_HIDDEN       = 5;
  localparam int PHASE_CLASSES      = 6;

  int  phase_source;
  int  phase_hits[PHASE_CLASSES];
  real phase_latency;
  bit  phase_write_done;

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_BEFORE_START: return "its start word before the decoder";
      PHASE_START:        return "its start word in the decoder";
      PHASE_MID_CELL:     return "mid-cell";
      PHASE_LAST_BEAT:    return "its last beat being committed";
      PHASE_HIDDEN:       return "it committed and not yet shown to the core";
      default:            return "no cell in the receiver";
    endcase
  endfunction

  // Name the phase from the decoder's slot word and the FIFO's pending commit. The phase only
  // sets the coverage of these tests, and the cell accounting does not use it.
  function automatic int receiver_phase(int link);
    int word;
    bit slot_end;
    bit commit_pending;
    bit on_wire;
    word           = link == 0 ? int'(dut.link_a.fabric.decode.slot_word) : int'(dut.link_b.fabric.decode.slot_word);
    slot_end       = link == 0 ? dut.link_a.fabric.decode.slot_end : dut.link_b.fabric.decode.slot_end;
    commit_pending = link == 0 ? dut.link_a.fabric.fifo.commit_late : dut.link_b.fabric.fifo.commit_late;
    on_wire        = link == 0 ? link_a.slot_on_wire : link_b.slot_on_wire;
    if (commit_pending) return PHASE_HIDDEN;
    if (slot_end || word == LINK_SLOT_WORDS - 1) return PHASE_LAST_BEAT;
    if (word >= 3) return PHASE_MID_CELL;
    if (word >= 1) return PHASE_START;
    if (on_wire) return PHASE_BEFORE_START;
    return PHASE_BETWEEN;
  endfunction

  function automatic string phase_kind_name(int kind);
    case (kind)
      PHASE_COMMAND: return "CONTROL reset";
      PHASE_FAULT:   return "link fault";
      PHASE_STOP:    return "clock stop";
      default:       return "clock lost for good";
    endcase
  endfunction

  // emulator settings by link
  function automatic void phase_set_origin(int link, real origin);
    if (link == 0) link_a.hold_origin = origin;
    else link_b.hold_origin = origin;
  endfunction

  function automatic void phase_quiet_gaps(int link, bit quiet);
    if (link == 0) link_a.training_gap_percent = quiet ? 0 : 2;
    else link_b.training_gap_percent = quiet ? 0 : 2;
  endfunction

  function automatic void phase_set_stop(int link, int slot_word, int end_words, real duration);
    if (link == 0) begin
      link_a.stop_duration = duration;
      link_a.stop_restarts = 1'b1;
      link_a.stop_after_end_words = end_words;
      link_a.stop_after_slot_word = slot_word;
    end else begin
      link_b.stop_duration = duration;
      link_b.stop_restarts = 1'b1;
      link_b.stop_after_end_words = end_words;
      link_b.stop_after_slot_word = slot_word;
    end
  endfunction

  function automatic void phase_clear_stop(int link);
    if (link == 0) begin
      link_a.stop_after_slot_word = -1;
      link_a.stop_after_end_words = -1;
      link_a.stop_done = 1'b0;
    end else begin
      link_b.stop_after_slot_word = -1;
      link_b.stop_after_end_words = -1;
      link_b.stop_done = 1'b0;
    end
  endfunction

  function automatic void phase_training_run(int link);
    if (link == 0) begin
      link_a.origin_at_training_end = 1'b1;
      link_a.training_run_pairs = LINK_TRAIN_RUN_FAULT / 2;
    end else begin
      link_b.origin_at_training_end = 1'b1;
      link_b.training_run_pairs = LINK_TRAIN_RUN_FAULT / 2;
    end
  endfunction

  function automatic bit phase_clock_stopped(int link);
    return link == 0 ? link_a.clock_stopped : link_b.clock_stopped;
  endfunction

  function automatic real phase_clock_return(int link);
    return link == 0 ? link_a.clock_return_time : link_b.clock_return_time;
  endfunction

  function automatic real phase_origin(int link);
    return link == 0 ? link_a.hold_origin : link_b.hold_origin;
  endfunction

  // the terms of the accounting monitor's quiet condition, for a stop that reached no point
  function automatic string phase_quiet_text(int link);
    return $sformatf("FIFO empty %0b, cell_open %03b, hold %0b, emulator slot on the wire %0b",
                     dut.link_fifo_empty[link],
                     link == 0 ? dut.link_a.fabric.cell_open : dut.link_b.fabric.cell_open,
                     dut.link_hold_reset[link], link == 0 ? link_a.slot_on_wire : link_b.slot_on_wire);
  endfunction

  // wait for the core to hold the link, then for the hold to reach the link clock
  task automatic phase_await_hold(string test, int link, output bit held);
    real start;
    start = $realtime;
    held = 1'b0;
    while (!dut.link_hold_reset[link] && $realtime - start < 5_000.0) @(posedge dut.core_clk);
    if (!dut.link_hold_reset[link]) begin
      fail($sformatf("%s: link %s was never held", test, reset_link_name(link)));
      return;
    end
    held = 1'b1;

    // Name the phase at the first link edge after the core edge that takes the hold, one edge
    // before the reset reaches the receiver, because a receiver in reset no longer shows it.
    @(posedge dut.core_clk);
    if (link == 0) @(posedge dut.link_a.fabric.link_clk);
    else @(posedge dut.link_b.fabric.link_clk);
  endtask

  // wait for the link to come back and for the identity to be checked with it in service
  task automatic phase_await_point(string test, int link, longint restarts_before);
    longint points;
    real took;
    real start;
    wait_restart(link, restarts_before, 1_000_000.0, took);
    if (took >= 0.0) $display("[%0t] %s: link %s back in service after %0.1f us", $time, test, reset_link_name(link),
                              took / 1000.0);

    // a frame after the restart ends the quiet stretch, so the next one is checked afresh
    points = cell_accounting.points_checked[link];
    traffic.add_frame(link, phase_source + link, 5, 48);
    phase_set_origin(link, $realtime);
    start = $realtime;
    while (cell_accounting.points_checked[link] == points && $realtime - start < 200_000.0) #1_000;
    if (cell_accounting.points_checked[link] == points)
      fail($sformatf("%s: no quiet point of link %s was checked after the restart", test, reset_link_name(link)));
  endtask

  // One reset of one kind, with a one-cell frame sent so that the reset meets it at a chosen
  // distance. For a CONTROL reset the frame leaves a set time after the host has sent the last
  // byte of the write, for a fault after the training run, and a clock stop comes in a chosen
  // word of the slot or after it.
  task automatic phase_attempt(string test, int kind, int link, int offset, int slot_word, int end_words);
    longint restarts_before;
    longint stopped_points;
    real    start;
    bit     held;
    int     mark;
    int     phase;
    string  quiet_text;
    bit     open_at_end;

    phase = PHASE_BETWEEN;
    restarts_before = reset_restarts(link);
    stopped_points = cell_accounting.points_stopped[link];
    mark = traffic.pending(link);
    traffic.add_frame(link, phase_source + link, 5, 20 + offset % 40);
    traffic.hold_from(link, mark, real'(offset) * PHASE_WORD);
    phase_set_origin(link, $realtime + 1.0e9);
    if (link == 0) link_a.traffic_enable = 1'b1;
    else link_b.traffic_enable = 1'b1;

    case (kind)
      PHASE_COMMAND: begin
        reset_expect_restart(link);
        phase_write_done = 1'b0;
        fork
          begin
            register_write(REG_CONTROL, 32'(1 << link));
            phase_write_done = 1'b1;
          end
        join_none
        start = $realtime;
        while (host.to_fpga.size() == 0 && $realtime - start < 50_000.0) @(negedge host_clk);
        while (host.to_fpga.size() > 0 && $realtime - start < 50_000.0) @(negedge host_clk);
        phase_set_origin(link, $realtime);
        phase_await_hold(test, link, held);
        phase_latency = $realtime - phase_origin(link);
        if (held) phase = receiver_phase(link);
        while (!phase_write_done) #100;
      end

      PHASE_FAULT: begin
        reset_expect_restart(link);
        model.link_lost(link);
        phase_training_run(link);
        phase_await_hold(test, link, held);
        phase_latency = $realtime - phase_origin(link);
        if (held) phase = receiver_phase(link);
      end

      default: begin
        model.link_lost(link);
        phase_set_stop(link, slot_word, end_words, kind == PHASE_GONE ? 60_000.0 : 10_000.0);
        phase_set_origin(link, $realtime);
        start = $realtime;
        while (!phase_clock_stopped(link) && $realtime - start < 20_000.0) #10;
        if (!phase_clock_stopped(link)) begin
          fail($sformatf("%s: link %s clock never stopped", test, reset_link_name(link)));
          phase_clear_stop(link);
          return;
        end
        #100;
        phase = receiver_phase(link);
        held = 1'b1;
        if (link_fault_plant == "phase_lost_count_skipped" && link == 0) skip_lost_count(1'b1);
        while (phase_clock_stopped(link)) begin
          quiet_text = phase_quiet_text(link);
          open_at_end = (link == 0 ? dut.link_a.fabric.cell_open : dut.link_b.fabric.cell_open) != '0;
          #1_000;
        end

        // A cell open in the receiver keeps the link from being quiet until its clock returns
        if (kind == PHASE_GONE && !open_at_end && cell_accounting.points_stopped[link] == stopped_points)
          fail($sformatf("%s: no quiet point of link %s was checked while its clock was stopped (slot word %0d, %0d words after the slot), at the last microsecond of the stop %s",
                         test, reset_link_name(link), slot_word, end_words, quiet_text));
        if (link_fault_plant == "phase_lost_count_skipped" && link == 0) skip_lost_count(1'b0);
        phase_clear_stop(link);
      end
    endcase

    phase_await_point(test, link, restarts_before);
    if (kind != PHASE_COMMAND) register_write(REG_STATUS, 32'(4 << link));
    phase_hits[phase]++;
    $display("[%0t] %s: link %s, %s, frame sent %0d words after the trigger, met %s", $time, test,
             reset_link_name(link), phase_kind_name(kind), offset, phase_name(phase));
  endtask

  // A sweep of resets of one kind over the phases of a cell, on each link in turn. Every phase
  // named in required must be met at least once.
  task automatic test_link_phases(string test, int kind, int attempts_limit, int required[$]);
    int attempts;
    real hold_delay;
    int step;
    int last_distance;
    int stops;
    logic [31:0] value;
    longint lost_before[LINKS];
    longint lost_rise[LINKS];
    longint skipped_before;
    longint missing;

    model.lenient_order = 1'b1;
    register_write(REG_TIMEOUT, 32'd2);
    phase_source = allocate_sources(2);
    map_source(phase_source, 2);
    map_source(phase_source + 1, 3);
    foreach (phase_hits[p]) phase_hits[p] = 0;
    phase_quiet_gaps(0, 1'b1);
    phase_quiet_gaps(1, 1'b1);
    step = scale >= 2 ? 1 : 2;

    // Calibrate the delay from the trigger to the hold on the link clock, with the frame far behind
    if (kind == PHASE_COMMAND || kind == PHASE_FAULT) begin
      phase_attempt(test, kind, 0, 400, -1, -1);
      hold_delay = phase_latency;
      $display("[%0t] %s: %s reaches the receiver %0.1f ns (%0.1f words) after its trigger", $time, test,
               phase_kind_name(kind), hold_delay, hold_delay / PHASE_WORD);
    end

    // Take the lost counts and the missing frames from here, for the frames that stops cut off
    for (int l = 0; l < LINKS; l++) begin
      register_read(l == 0 ? SHELL_LOST_CELLS_A : SHELL_LOST_CELLS_B, value);
      lost_before[l] = longint'(value);
    end
    skipped_before = model.frames_skipped;
    stops = 0;

    // Sweep the frame from after the reset to the trigger itself, or the stop over the slot
    attempts = 0;
    last_distance = (kind == PHASE_COMMAND || kind == PHASE_FAULT) ? int'(hold_delay / PHASE_WORD) : 20;
    for (int distance = -2; distance <= last_distance && attempts < attempts_limit; distance += step) begin
      int link;
      link = attempts % 2;
      attempts++;
      if (kind == PHASE_COMMAND || kind == PHASE_FAULT) begin
        int offset;
        offset = int'(hold_delay / PHASE_WORD) - distance;
        if (offset < 0) continue;
        phase_attempt(test, kind, link, offset, -1, -1);
      end else if (distance + 3 <= LINK_SLOT_WORDS) begin
        phase_attempt(test, kind, link, 0, distance + 3, -1);
        stops++;
      end else begin
        phase_attempt(test, kind, link, 0, -1, distance + 3 - LINK_SLOT_WORDS - 1);
        stops++;
      end
    end
    drain(2_000_000.0);
    #600_000;

    // Every one-cell frame that a stop cut off after the emulator finished it must show in
    // LOST_CELLS. A slot that a stop cut short ends out of service when the clock returns and is
    // counted too, so the lost count may exceed the missing frames by at most one per stop. The
    // model then takes the lost cells.
    if (kind == PHASE_STOP || kind == PHASE_GONE) begin
      model.finish_frames();
      missing = model.frames_skipped - skipped_before;
      for (int l = 0; l < LINKS; l++) begin
        register_read(l == 0 ? SHELL_LOST_CELLS_A : SHELL_LOST_CELLS_B, value);
        lost_rise[l] = (longint'(value) - lost_before[l]) & 64'hFFFF_FFFF;
      end
      $display("[%0t] %s: %0d stops, %0d frames missing, LOST_CELLS_A rose by %0d, LOST_CELLS_B by %0d", $time,
               test, stops, missing, lost_rise[0], lost_rise[1]);
      if (missing > lost_rise[0] + lost_rise[1])
        fail($sformatf("%s: %0d one-cell frames missing, LOST_CELLS rose by %0d on link A and %0d on link B", test,
                       missing, lost_rise[0], lost_rise[1]));
      if (lost_rise[0] + lost_rise[1] > missing + longint'(stops))
        fail($sformatf("%s: LOST_CELLS rose by %0d on link A and %0d on link B, more than %0d frames missing and one cut slot for each of %0d stops",
                       test, lost_rise[0], lost_rise[1], missing, stops));
      model.stop_lost(0, lost_rise[0], missing);
      model.stop_lost(1, lost_rise[1], 0);
    end
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    phase_quiet_gaps(0, 1'b0);
    phase_quiet_gaps(1, 1'b0);

    for (int p = 0; p < PHASE_CLASSES; p++)
      $display("[%0t] %s: %0d resets met %s", $time, test, phase_hits[p], phase_name(p));
    foreach (required[i])
      if (phase_hits[required[i]] == 0)
        fail($sformatf("%s: no %s met a cell with %s", test, phase_kind_name(kind),
                       phase_name(required[i])));
    phase_check_shell = 1'b0;
  endtask

  // one CONTROL reset and one clock stop in mid-cell, for the smoke set
  task automatic test_link_phases_smoke(string test);
    model.lenient_order = 1'b1;
    register_write(REG_TIMEOUT, 32'd2);
    phase_source = allocate_sources(2);
    map_source(phase_source, 2);
    map_source(phase_source + 1, 3);
    phase_quiet_gaps(0, 1'b1);
    phase_quiet_gaps(1, 1'b1);
    phase_attempt(test, PHASE_COMMAND, 0, 400, -1, -1);
    phase_attempt(test, PHASE_COMMAND, 1, int'(phase_latency / PHASE_WORD) - 8, -1, -1);
    phase_attempt(test, PHASE_STOP, 0, 0, 10, -1);
    drain(2_000_000.0);
    #600_000;
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    phase_quiet_gaps(0, 1'b0);
    phase_quiet_gaps(1, 1'b0);
    phase_check_shell = 1'b0;
  endtask

  task automatic link_phase_tests(string name, inout bit found);
    case (name)
      "link_phases_command": begin
        found = 1'b1;
        test_link_phases(name, PHASE_COMMAND, 40, '{PHASE_BEFORE_START,
                         PHASE_START, PHASE_MID_CELL,
                         PHASE_LAST_BEAT});
      end
      "link_phases_fault": begin
        found = 1'b1;
        test_link_phases(name, PHASE_FAULT, 40, '{PHASE_START,
                         PHASE_MID_CELL});
      end
      "link_phases_stop": begin
        found = 1'b1;
        test_link_phases(name, PHASE_STOP, 40, '{PHASE_BEFORE_START,
                         PHASE_START, PHASE_MID_CELL,
                         PHASE_LAST_BEAT});
      end
      "link_phases_gone": begin
        found = 1'b1;
        test_link_phases(name, PHASE_GONE, 40, '{PHASE_BEFORE_START,
                         PHASE_START, PHASE_MID_CELL,
                         PHASE_LAST_BEAT});
      end
      "link_phases_smoke": begin
        found = 1'b1;
        test_link_phases_smoke(name);
      end
      default: found = found;
    endcase
  endtask

`else

  task automatic link_phase_tests(string name, inout bit found);
    found = found;
  endtask

`endif
