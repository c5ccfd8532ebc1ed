// Link clock jitter and return tests

  localparam real CLOCK_QUARTER = 1.0e3 / 600.0 / 4.0;
  localparam real CLOCK_LOSS_NEVER = 1_260.0;
  localparam real CLOCK_LOSS_SURE = 1_350.0;
  localparam real CLOCK_HOLD_MINIMUM = 64_000.0;

  int clock_source;
  int clock_stops_done;

  // last rising edge of each link clock at its receiver and of the core clock, the rise of each
  // link's hold, and the emulator's finished cells at each restart
  real    clock_edge_time[LINKS];
  real    clock_core_edge;
  real    clock_hold_time[LINKS];
  longint clock_finished_at_restart[LINKS];

  always @(posedge dut.link_a.fabric.link_clk) clock_edge_time[0] = $realtime;
  always @(posedge dut.link_b.fabric.link_clk) clock_edge_time[1] = $realtime;
  always @(posedge dut.core_clk) clock_core_edge = $realtime;
  always @(posedge dut.link_hold_reset[0]) clock_hold_time[0] = $realtime;
  always @(posedge dut.link_hold_reset[1]) clock_hold_time[1] = $realtime;
  always @(link_a.restarts) clock_finished_at_restart[0] = link_a.cells_finished;
  always @(link_b.restarts) clock_finished_at_restart[1] = link_b.cells_finished;

  // Count the runs of four equal samples of each synchronized clock toggle at the core while the
  // emulator's clock runs. Four equal samples look like a stopped clock.
  longint clock_still_runs[LINKS];
  int     clock_equal_samples[LINKS];
  logic   clock_toggle_before[LINKS];

  always @(negedge dut.core_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      logic toggle;
      bit   stopped;
      toggle  = link == 0 ? dut.link_a.fabric.link_clock_toggle : dut.link_b.fabric.link_clock_toggle;
      stopped = link == 0 ? link_a.clock_stopped : link_b.clock_stopped;
      if (stopped || toggle != clock_toggle_before[link]) begin
        clock_equal_samples[link] = 0;
      end else begin
        clock_equal_samples[link]++;
        if (clock_equal_samples[link] == 4) clock_still_runs[link]++;
      end
      clock_toggle_before[link] = toggle;
    end
  end

  // Watch the link counts that the core reads for jumps. CRC_DROPS and LOST_CELLS move by at
  // most one per link clock, so three per core clock, and the committed cell count by one.
  bit     clock_count_watch;
  bit     clock_watch_primed;
  longint clock_count_jumps;
  longint clock_watch_values[LINKS][3];

  function automatic longint clock_watched(int link, int index);
    case (index)
      0:       return longint'(dut.crc_drops[link]);
      1:       return longint'(dut.lost_cells[link]);
      default: return link == 0 ? longint'(dut.link_a.fabric.fifo.write_cells_core)
                                 : longint'(dut.link_b.fabric.fifo.write_cells_core);
    endcase
  endfunction

  always @(negedge dut.core_clk) begin
    if (!clock_count_watch || !dut.core_rst_n) begin
      clock_watch_primed = 1'b0;
    end else begin
      for (int link = 0; link < LINKS; link++)
        for (int index = 0; index < 3; index++) begin
          longint value;
          longint step;
          longint mask;
          longint limit;
          value = clock_watched(link, index);
          mask  = index == 2 ? (longint'(1) << fic_link_pkg::POINTER_BITS) - 1 : 64'hFFFF_FFFF;
          limit = index == 2 ? 1 : 3;
          step  = (value - clock_watch_values[link][index]) & mask;
          if (clock_watch_primed && step > limit) begin
            string count;
            case (index)
              0:       count = "CRC_DROPS";
              1:       count = "LOST_CELLS";
              default: count = "committed cell count";
            endcase
            clock_count_jumps++;
            if (clock_count_jumps <= 4)
              fail($sformatf("link counts: link %s %s jumped from %0d to %0d in one core clock",
                             reset_link_name(link), count, clock_watch_values[link][index], value));
          end
          clock_watch_values[link][index] = value;
        end
      clock_watch_primed = 1'b1;
    end
  end

  // failures seen so far by the boundary checks and by the cell accounting of a link
  function automatic longint clock_failures(int link);
    longint total;
    total = link == 0 ? cell_accounting.failures[0] : cell_accounting.failures[1];
    foreach (boundary_checks.violations[check]) total += boundary_checks.violations[check];
    return total;
  endfunction

  // One-cell frames, each on a context of its own, because the reference model takes a context
  // with an uncertain cell as one uncertain frame until a certain first cell settles it. With
  // bad set, the fifth cell has a bad CRC.
  task automatic clock_single_cells(int link, int frames, bit bad);
    int first;
    first = allocate_sources((frames + PRIORITIES - 1) / PRIORITIES);
    for (int s = 0; s < (frames + PRIORITIES - 1) / PRIORITIES; s++) map_source(first + s, (first + s) % PORTS);
    for (int f = 0; f < frames; f++)
      traffic.add_frame(link, first + f / PRIORITIES, f % PRIORITIES, random_length(1, 1), bad && f == 4 ? 0 : -1);
  endtask

  // planted faults of these tests, each named by +link_fault_plant
  function automatic bit clock_planted(string name);
    return link_fault_plant == name;
  endfunction

  // Raise a count of link A for one core clock, or raise the decoder's lost target for good, so
  // that the counter makes one step more than the cells lost
  task automatic clock_plant_counts();
    if (clock_planted("clock_count_jump")) begin
      @(posedge dut.core_clk);
      #1;
      $display("[%0t] plant clock_count_jump: LOST_CELLS of link A raised by 5 for one core clock", $time);
      dut.link_a.fabric.lost_cells = dut.link_a.fabric.lost_cells + 32'd5;
    end
    if (clock_planted("clock_lost_extra")) begin
      @(posedge dut.link_a.fabric.link_clk);
      #1;
      $display("[%0t] plant clock_lost_extra: the lost count target of link A raised by one", $time);
      dut.link_a.fabric.decode.lost_target = dut.link_a.fabric.decode.lost_target + 32'd1;
    end
  endtask

  // emulator settings by link
  function automatic void clock_set_lock(int link, real origin, real period, real swing, real ppm,
                                         int jitter, int shift);
    if (link == 0) begin
      link_a.locked_origin = origin;
      link_a.locked_period = period;
      link_a.locked_swing = swing;
      link_a.locked_ppm = ppm;
      link_a.jitter_ps = jitter;
      link_a.locked_shift_quarters = shift;
      link_a.locked_anchor_due = 1'b1;
    end else begin
      link_b.locked_origin = origin;
      link_b.locked_period = period;
      link_b.locked_swing = swing;
      link_b.locked_ppm = ppm;
      link_b.jitter_ps = jitter;
      link_b.locked_shift_quarters = shift;
      link_b.locked_anchor_due = 1'b1;
    end
  endfunction

  function automatic void clock_unlock(int link);
    if (link == 0) link_a.locked_period = 0.0;
    else link_b.locked_period = 0.0;
  endfunction

  function automatic void clock_set_spacing(int link, real spacing);
    if (link == 0) link_a.cell_spacing = spacing;
    else link_b.cell_spacing = spacing;
  endfunction

  function automatic void clock_enable_traffic(int link);
    phase_set_origin(link, $realtime);
    if (link == 0) link_a.traffic_enable = 1'b1;
    else link_b.traffic_enable = 1'b1;
  endfunction

  function automatic longint clock_cells_sent(int link);
    return link == 0 ? link_a.cells_sent : link_b.cells_sent;
  endfunction

  function automatic longint clock_cells_finished(int link);
    return link == 0 ? link_a.cells_finished : link_b.cells_finished;
  endfunction

  function automatic bit clock_sending(int link);
    return traffic.pending(link) > 0 || (link == 0 ? link_a.slot_cell != null : link_b.slot_cell != null);
  endfunction

  // a stop that brought no restart leaves the emulator's window open
  function automatic void clock_close_window(int link);
    if (link == 0) begin
      link_a.uncertain_window = 1'b0;
      link_a.expect_restart = 1'b0;
    end else begin
      link_b.uncertain_window = 1'b0;
      link_b.expect_restart = 1'b0;
    end
  endfunction

  // Find the largest distance from a core clock edge to the nearest rising link clock edge
  task automatic clock_alignment(int link, output real worst);
    real link_edges[$];
    real core_edges[$];
    #100;
    fork
      repeat (160) begin
        if (link == 0) @(posedge dut.link_a.fabric.link_clk);
        else @(posedge dut.link_b.fabric.link_clk);
        link_edges.push_back($realtime);
      end
      repeat (50) begin
        @(posedge dut.core_clk);
        core_edges.push_back($realtime);
      end
    join
    worst = 0.0;
    foreach (core_edges[c]) begin
      real nearest;
      nearest = 1.0e9;
      foreach (link_edges[l]) begin
        real distance;
        distance = link_edges[l] > core_edges[c] ? link_edges[l] - core_edges[c] : core_edges[c] - link_edges[l];
        if (distance < nearest) nearest = distance;
      end
      if (c > 0 && c < core_edges.size() - 1 && nearest > worst) worst = nearest;
    end
  endtask

  // Lock a link's clock to the core clock as measured over 1,000 periods, then check at the
  // receiver that a rising link clock edge lies on every core edge
  task automatic clock_lock(string test, int link, real swing, real ppm, int jitter);
    real first;
    real last;
    real period;
    real worst;
    int  shift;
    @(posedge dut.core_clk);
    first = $realtime;
    repeat (1000) @(posedge dut.core_clk);
    last = $realtime;
    period = (last - first) / 1000.0;
    shift = 0;
    clock_set_lock(link, last, period, swing, ppm, jitter, shift);
    clock_alignment(link, worst);

    // The divided clock can rise on either of two forwarded edges, so move it by one if needed
    if (worst > period / 12.0) begin
      shift = 8;
      clock_set_lock(link, last, period, swing, ppm, jitter, shift);
      clock_alignment(link, worst);
    end
    if (clock_planted("clock_lock_shifted") && link == 0) begin
      $display("[%0t] plant clock_lock_shifted: link A locked one forwarded clock off the core edges", $time);
      clock_set_lock(link, last, period, swing, ppm, jitter, 8 - shift);
      clock_alignment(link, worst);
    end
    $display("[%0t] %s: link %s locked to the core clock (period %0.4f ns), swing %0.0f ps at %0.0f ppm, jitter %0d ps, core edges at most %0.1f ps from a link edge",
             $time, test, reset_link_name(link), period, swing * 1.0e3, ppm, jitter, worst * 1.0e3);
    if (worst > swing + real'(jitter) * 1.0e-3 + 0.002)
      fail($sformatf("%s: link %s clock not on the core clock edges, a core edge %0.1f ps from the nearest link edge",
                     test, reset_link_name(link), worst * 1.0e3));
  endtask

  // Wait for a quiet point of the link to be checked after it has sent its queued cells. A frame
  // sent first ends the quiet stretch, so the next one is checked afresh.
  task automatic clock_await_point(string test, int link, string when);
    longint points;
    real start;
    start = $realtime;
    while (clock_sending(link) && $realtime - start < 300_000.0) #1_000;
    points = cell_accounting.points_checked[link];
    traffic.add_frame(link, clock_source + link, 5, 48);
    clock_enable_traffic(link);
    start = $realtime;
    while (cell_accounting.points_checked[link] == points && $realtime - start < 200_000.0) #1_000;
    if (cell_accounting.points_checked[link] == points)
      fail($sformatf("%s: no quiet point of link %s was checked %s", test, reset_link_name(link), when));
  endtask

  // Hold a link by CONTROL with its clock locked and a cell every 3 us through the hold, each
  // leaving a quiet point, then wait for the link's return
  task automatic clock_jitter_hold(string test, int link, string label, bit still_needed);
    longint restarts_before;
    longint runs_before;
    longint points_before;
    longint points_held;
    longint failures_before;
    real held_at;
    real released_at;
    real start;
    real took;

    clock_set_spacing(link, 3_000.0);
    clock_single_cells(link, 40, 1'b0);
    clock_enable_traffic(link);
    start = $realtime;
    while (clock_cells_sent(link) < 3 && $realtime - start < 20_000.0) #500;

    runs_before = clock_still_runs[link];
    failures_before = clock_failures(link);
    restarts_before = reset_restarts(link);
    reset_expect_restart(link);
    register_write(REG_CONTROL, 32'(1 << link));
    start = $realtime;
    while (!dut.link_hold_reset[link] && $realtime - start < 5_000.0) @(posedge dut.core_clk);
    if (!dut.link_hold_reset[link]) begin
      fail($sformatf("%s: link %s was never held", test, reset_link_name(link)));
      return;
    end
    held_at = clock_hold_time[link];
    points_before = cell_accounting.points_checked[link];
    while (dut.link_hold_reset[link] && $realtime - held_at < 300_000.0) @(posedge dut.core_clk);
    released_at = $realtime;
    points_held = cell_accounting.points_checked[link] - points_before;
    $display("[%0t] %s: link %s, %s: held %0.1f us, %0d runs of four equal toggle samples with the clock running, %0d quiet points checked in the hold",
             $time, test, reset_link_name(link), label, (released_at - held_at) / 1000.0,
             clock_still_runs[link] - runs_before, points_held);
    if (dut.link_hold_reset[link])
      fail($sformatf("%s: link %s still held %0.0f us after a CONTROL reset", test, reset_link_name(link),
                     (released_at - held_at) / 1000.0));
    if (released_at - held_at < CLOCK_HOLD_MINIMUM)
      fail($sformatf("%s: link %s held for %0.1f us, under 64 us", test, reset_link_name(link),
                     (released_at - held_at) / 1000.0));
    if (still_needed && clock_still_runs[link] == runs_before)
      fail($sformatf("%s: link %s, %s: the toggle never looked stopped, so the case was not reached",
                     test, reset_link_name(link), label));
    if (points_held == 0)
      fail($sformatf("%s: no quiet point of link %s was checked in the hold", test, reset_link_name(link)));

    wait_restart(link, restarts_before, 1_000_000.0, took);
    if (took >= 0.0) $display("[%0t] %s: link %s back in service %0.1f us after the hold ended", $time, test,
                              reset_link_name(link), ($realtime - released_at) / 1000.0);
    clock_set_spacing(link, 0.0);
    clock_await_point(test, link, "after the restart");
    $display("[%0t] %s: link %s, %s: %0d boundary and accounting failures", $time, test, reset_link_name(link),
             label, clock_failures(link) - failures_before);
  endtask

  // Close the section with link resets, checking the counters as in any phase with resets, and
  // start an exact section from here. No cell was sent with a bad CRC, so CRC_DROPS stays put.
  task automatic clock_checkpoint(string test);
    longint counters_after[COUNTERS];
    longint shell_after[16];
    longint delta[COUNTERS];
    drain(2_000_000.0);
    #20_000;
    read_counters(counters_after, shell_after);
    foreach (delta[i]) delta[i] = (counters_after[i] - counters_before[i]) & 64'hFFFF_FFFF;
    model.finish_frames();
    model.check_counters(delta);
    check_priority_phase(delta);
    for (int link = 0; link < LINKS; link++) begin
      longint crc_rise;
      longint lost_rise;
      crc_rise = (shell_after[link] - shell_before[link]) & 64'hFFFF_FFFF;
      lost_rise = (shell_after[2 + link] - shell_before[2 + link]) & 64'hFFFF_FFFF;
      $display("[%0t] %s: link %s: CRC_DROPS rose by %0d, LOST_CELLS by %0d", $time, test, reset_link_name(link),
               crc_rise, lost_rise);
      if (crc_rise != 0) fail($sformatf("%s: CRC_DROPS of link %s rose by %0d with no bad cell sent", test,
                                        reset_link_name(link), crc_rise));
    end
    counters_before = counters_after;
    shell_before = shell_after;
    model.clear_counts();
    model.lenient_order = 1'b0;
  endtask

  // checked traffic on both links to end the test
  task automatic clock_exact_traffic(string test);
    $display("[%0t] %s: checked traffic on both links", $time, test);
    random_traffic(0, 12, 20 * scale, 1, 4);
    random_traffic(1, 12, 20 * scale, 1, 4);
    start_traffic();
    drain(2_000_000.0);
  endtask

  // Holds of at least 64 us with the link clock at exactly three times the core clock, on its
  // edges, with per-edge jitter. Link A has 10 ps of jitter. Link B has 30 ps and drifts through
  // the alignment at 50 ppm, its phase swinging between 45 ps late and 45 ps early, which
  // passes the alignment every 1.8 us instead of every 133 us.
  task automatic test_link_jitter_hold(string test);
    int jitter;
    model.lenient_order = 1'b1;
    clock_source = allocate_sources(2);
    map_source(clock_source, 2);
    map_source(clock_source + 1, 3);
    clock_count_watch = 1'b1;
    phase_quiet_gaps(0, 1'b1);
    phase_quiet_gaps(1, 1'b1);
    jitter = clock_planted("clock_jitter_off") ? 0 : 10;
    clock_lock(test, 0, 0.0, 0.0, jitter);
    clock_jitter_hold(test, 0, $sformatf("exact ratio with %0d ps of jitter", jitter), 1'b1);
    clock_lock(test, 1, 0.045, 50.0, 30);
    clock_jitter_hold(test, 1, "50 ppm through the alignment with 30 ps of jitter", 1'b0);
    clock_checkpoint(test);
    clock_exact_traffic(test);
    clock_unlock(0);
    clock_unlock(1);
    phase_quiet_gaps(0, 1'b0);
    phase_quiet_gaps(1, 1'b0);
    clock_count_watch = 1'b0;
    $display("[%0t] %s: %0d counter jumps", $time, test, clock_count_jumps);
  endtask

  function automatic int clock_slot_word(int link);
    return link == 0 ? link_a.slot_word : link_b.slot_word;
  endfunction

  function automatic void clock_set_stop(int link, real duration, bit now);
    if (link == 0) begin
      link_a.stop_duration = duration;
      link_a.stop_restarts = 1'b1;
      link_a.stop_next_word = now;
      if (!now) link_a.stop_done = 1'b0;
    end else begin
      link_b.stop_duration = duration;
      link_b.stop_restarts = 1'b1;
      link_b.stop_next_word = now;
      if (!now) link_b.stop_done = 1'b0;
    end
  endfunction

  // time from a moment to the next core clock edge, as a positive distance up to one period
  function automatic real clock_core_lead(real moment, real period);
    real lead;
    lead = clock_core_edge - moment;
    return lead - period * $floor(lead / period) == 0.0 ? period : lead - period * $floor(lead / period);
  endfunction

  // Stop one link's clock in mid-slot with one-cell frames flowing, its last rising edge the given
  // lead ahead of a core edge, and start it again so that its first rising edge at the receiver
  // comes the given gap after that last one
  task automatic clock_stop_return(string test, int link, real gap, real lead, real period);
    logic [31:0] value;
    longint restarts_before;
    longint finished_at_stop;
    longint finished_after;
    longint crc_before;
    longint lost_before;
    longint crc_rise;
    longint lost_rise;
    longint failures_before;
    real start;
    real last_edge;
    real last_lead;
    real stop;
    real returned_at;
    real measured;
    real took;
    bit  lost;

    clock_single_cells(link, 30, clock_planted("clock_bad_cell"));
    clock_enable_traffic(link);
    start = $realtime;
    while (clock_cells_sent(link) < 4 && $realtime - start < 20_000.0) #200;
    crc_before = longint'(dut.crc_drops[link]);
    lost_before = longint'(dut.lost_cells[link]);
    restarts_before = reset_restarts(link);
    failures_before = clock_failures(link);

    // The clock stops two unit intervals after the next word boundary, so its last rising edge
    // is one link clock after the edge taken here. The stop lasts about 15.5 quarters less than
    // the gap between the rising edges of the divided clock.
    stop = gap - 15.5 * CLOCK_QUARTER + (clock_planted("clock_gap_stretched") ? 5.0 : 0.0);
    clock_set_stop(link, stop, 1'b0);
    start = $realtime;
    forever begin
      real distance;
      if (link == 0) @(posedge dut.link_a.fabric.link_clk);
      else @(posedge dut.link_b.fabric.link_clk);
      distance = clock_core_lead($realtime, period) - lead - period / 3.0;
      distance = distance - period * $floor(distance / period + 0.5);
      if (clock_slot_word(link) >= 3 && clock_slot_word(link) <= 9 && distance < period / 6.0 + 0.01
          && distance > -period / 6.0 - 0.01)
        break;
      if ($realtime - start > 20_000.0) break;
    end
    clock_set_stop(link, stop, 1'b1);
    start = $realtime;
    while (!phase_clock_stopped(link) && $realtime - start < 1_000.0) #1;
    if (!phase_clock_stopped(link)) begin
      fail($sformatf("%s: link %s clock never stopped in mid-slot", test, reset_link_name(link)));
      clock_set_stop(link, 10_000.0, 1'b0);
      return;
    end
    clock_set_stop(link, stop, 1'b0);
    last_edge = clock_edge_time[link];
    last_lead = clock_core_lead(last_edge, period);
    finished_at_stop = clock_cells_finished(link);
    while (phase_clock_stopped(link)) #1;
    while (clock_edge_time[link] == last_edge && $realtime - last_edge < gap + 100.0) #1;
    returned_at = clock_edge_time[link];
    measured = returned_at - last_edge;
    if (link == 0 && clock_stops_done == 0) clock_plant_counts();
    clock_stops_done++;
    if (measured - gap > 1.0 || gap - measured > 1.0)
      fail($sformatf("%s: link %s clock gap of %0.2f ns where %0.0f ns was set", test, reset_link_name(link),
                     measured, gap));

    // the loss time falls inside the band, so either outcome is right there
    #2_000;
    register_read(REG_STATUS, value);
    lost = value[2 + link];
    if (lost) model.link_lost(link);
    if (lost && gap <= CLOCK_LOSS_NEVER)
      fail($sformatf("%s: link %s taken as lost after a clock gap of %0.2f ns", test, reset_link_name(link), measured));
    if (!lost && gap >= CLOCK_LOSS_SURE)
      fail($sformatf("%s: link %s not taken as lost after a clock gap of %0.2f ns", test, reset_link_name(link),
                     measured));

    // back in service within 1 ms of the clock, or never out of it
    if (lost) begin
      wait_restart(link, restarts_before, 1_000_000.0, took);
      if (took >= 0.0) $display("[%0t] %s: link %s back in service %0.1f us after its clock returned", $time, test,
                                reset_link_name(link), ($realtime - returned_at) / 1000.0);
      finished_after = clock_finished_at_restart[link];
      register_write(REG_STATUS, 32'(4 << link));
    end else begin
      #20_000;
      if (reset_restarts(link) != restarts_before)
        fail($sformatf("%s: link %s restarted with no loss flagged", test, reset_link_name(link)));
      finished_after = finished_at_stop;
      clock_close_window(link);
    end
    register_read(REG_STATUS, value);
    if (!value[link]) fail($sformatf("%s: STATUS %08h shows link %s out of service", test, value,
                                     reset_link_name(link)));
    clock_await_point(test, link, "after its clock returned");

    // The cells lost are at most those finished from the stop to the restart, and none was bad
    crc_rise = (longint'(dut.crc_drops[link]) - crc_before) & 64'hFFFF_FFFF;
    lost_rise = (longint'(dut.lost_cells[link]) - lost_before) & 64'hFFFF_FFFF;
    $display("[%0t] %s: link %s, clock gap %0.2f ns, last edge %0.2f ns before a core edge, %s, %0d cells finished from the stop to the restart, LOST_CELLS rose by %0d, CRC_DROPS by %0d, %0d boundary and accounting failures",
             $time, test, reset_link_name(link), measured, last_lead, lost ? "lost" : "not lost",
             finished_after - finished_at_stop, lost_rise, crc_rise, clock_failures(link) - failures_before);
    if (crc_rise != 0)
      fail($sformatf("%s: link %s CRC_DROPS rose by %0d after a clock gap of %0.2f ns", test, reset_link_name(link),
                     crc_rise, measured));
    if (lost_rise > finished_after - finished_at_stop)
      fail($sformatf("%s: link %s LOST_CELLS rose by %0d after a clock gap of %0.2f ns, with %0d cells finished from the stop to the restart",
                     test, reset_link_name(link), lost_rise, measured, finished_after - finished_at_stop));
  endtask

  // Clock gaps across the loss time, where the old write-off met the returning clock, each with
  // the last edge before the stop in each third of the core clock period
  task automatic test_link_stop_return_band(string test);
    real gaps[7] = '{1_250.0, 1_290.0, 1_310.0, 1_330.0, 1_350.0, 1_380.0, 1_390.0};
    real first;
    real period;
    int  stops;
    model.lenient_order = 1'b1;
    clock_source = allocate_sources(2);
    map_source(clock_source, 2);
    map_source(clock_source + 1, 3);
    clock_count_watch = 1'b1;
    phase_quiet_gaps(0, 1'b1);
    phase_quiet_gaps(1, 1'b1);
    if (clock_planted("clock_loss_hidden")) hide_link_losses(1'b1);
    @(posedge dut.core_clk);
    first = $realtime;
    repeat (100) @(posedge dut.core_clk);
    period = ($realtime - first) / 100.0;
    stops = 0;
    foreach (gaps[g])
      for (int third = 0; third < 3; third++) begin
        clock_stop_return(test, stops % 2, gaps[g], period * (real'(third) + 0.5) / 3.0, period);
        stops++;
      end
    if (clock_planted("clock_loss_hidden")) hide_link_losses(1'b0);
    clock_checkpoint(test);
    clock_exact_traffic(test);
    phase_quiet_gaps(0, 1'b0);
    phase_quiet_gaps(1, 1'b0);
    clock_count_watch = 1'b0;
    $display("[%0t] %s: %0d stops, %0d counter jumps", $time, test, stops, clock_count_jumps);
  endtask

  task automatic link_clock_tests(string name, inout bit found);
    case (name)
      "link_jitter_hold":      begin found = 1'b1; test_link_jitter_hold(name); end
      "link_stop_return_band": begin found = 1'b1; test_link_stop_return_band(name); end
      default: found = found;
    endcase
  endtask
