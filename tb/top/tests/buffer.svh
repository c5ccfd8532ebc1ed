// Buffer tests

  // quota and slot monitor state
  bit                     buffer_watch;
  bit                     buffer_watch_intake;
  string                  buffer_plant = "";
  bit                     buffer_plant_armed;
  int                     quota_step;
  longint                 quota_checks[PORTS][3];
  longint                 quota_drops[PORTS][3];
  int                     quota_low_value[PORTS];
  longint                 quota_rule_misses;
  longint                 cells_without_slot;
  int                     free_slots_low;
  logic [PORTS-1:0][11:0] quota_seen;
  logic [PORTS-1:0][11:0] used_seen;
  int                     free_slots_seen;

  localparam int QUOTA_DEFAULT = 1024;
  localparam int QUOTA_STEP_BEFORE = 0;
  localparam int QUOTA_STEP_LOW = 1;
  localparam int QUOTA_STEP_AFTER = 2;

  function automatic bit planted(string name);
    return buffer_plant == name;
  endfunction

  function automatic void clear_buffer_watch();
    foreach (quota_checks[port, step]) begin
      quota_checks[port][step] = 0;
      quota_drops[port][step] = 0;
    end
    foreach (quota_low_value[port]) quota_low_value[port] = -1;
    quota_rule_misses = 0;
    quota_step = QUOTA_STEP_BEFORE;
    cells_without_slot = 0;
    free_slots_low = SLOTS;
  endfunction

  function automatic void quota_decision(int source, int priority_level, int cells, int bytes, int port,
                                         bit dropped);
    int quota;
    int used;
    int step;
    bit reported;

    // Check the decision against QUOTA and PORT_USED of the clock before it, which is what the
    // quota check reads.
    quota = int'(quota_seen[planted("quota_rule") ? (port + 1) % PORTS : port]);
    used = int'(used_seen[port]);
    if (dropped != (used + cells > quota)) begin
      quota_rule_misses++;
      if (quota_rule_misses <= 3)
        fail($sformatf("port %0d: frame of source %0d priority %0d with %0d cells %s at PORT_USED %0d and QUOTA %0d",
                       port, source, priority_level, cells,
                       dropped ? "dropped" : "charged", used, quota));
    end

    if (quota < QUOTA_DEFAULT) step = QUOTA_STEP_LOW;
    else step = quota_step == QUOTA_STEP_BEFORE ? QUOTA_STEP_BEFORE : QUOTA_STEP_AFTER;
    if (step == QUOTA_STEP_LOW) quota_low_value[port] = quota;
    quota_checks[port][step]++;
    if (dropped) quota_drops[port][step]++;
    if (model.verbose > 0)
      $display("[%0t] quota check port %0d source %0d priority %0d cells %0d PORT_USED %0d QUOTA %0d: %s",
               $time, port, source, priority_level, cells, used, quota,
               dropped ? "dropped" : "charged");

    // planted fault: hide the first check from the model
    if (planted("unchecked") && buffer_plant_armed) begin
      buffer_plant_armed = 1'b0;
      return;
    end

    // planted fault: report the first frame charged under a low quota as dropped
    reported = dropped;
    if (planted("quota_outcome") && buffer_plant_armed && step == QUOTA_STEP_LOW && !dropped) begin
      reported = 1'b1;
      buffer_plant_armed = 1'b0;
    end
    model.frame_checked(source * PRIORITIES + priority_level, bytes, reported);
  endfunction

`ifndef FIC_TOP_STANDIN
  // Sample in the middle of the core clock, where every register and its logic has settled.
  always @(negedge dut.core.clk) begin
    if (buffer_watch) begin
      if (dut.core.u_egress.s2_valid && dut.core.u_egress.s2_type == 2'd0)
        quota_decision(int'(dut.core.u_egress.s2_frame.source), int'(dut.core.u_egress.s2_frame.priority_level),
                       int'(dut.core.u_egress.s2_frame.cells), int'(dut.core.u_egress.s2_frame.bytes),
                       int'(dut.core.u_egress.s2_port), dut.core.u_egress.s2_over);
      if (int'(dut.core.free_slots) < free_slots_low) free_slots_low = int'(dut.core.free_slots);
    end

    if (buffer_watch_intake) begin
      for (int link = 0; link < LINKS; link++) begin
        if (dut.core.u_cellbuf.u_intake.grant[link]) begin
          cell_header_t header;
          bit has_slot;
          header = cell_header_t'(dut.core.u_cellbuf.u_intake.pending[link][CELL_BITS-1 -: $bits(cell_header_t)]);
          has_slot = dut.core.u_cellbuf.u_intake.slot_available;
          if (!has_slot) cells_without_slot++;

          // planted fault: report the first frame start without a slot as having one
          if (planted("slot_outcome") && buffer_plant_armed && !has_slot && header.first) begin
            has_slot = 1'b1;
            buffer_plant_armed = 1'b0;
          end
          model.cell_taken(link, header, has_slot);
        end
      end
    end

    quota_seen = dut.core.quota;
    used_seen = dut.core.port_used;
    free_slots_seen = int'(dut.core.free_slots);
  end

  // planted faults in the design's own signals
  task automatic hold_egress(real duration);
    force dut.core.egress_free_beats = '0;
    #(duration);
    release dut.core.egress_free_beats;
  endtask

  task automatic lose_free();
    @(negedge dut.core.clk iff dut.core.u_cellbuf.free_valid != '0);
    force dut.core.u_cellbuf.free_valid = '0;
    @(negedge dut.core.clk);
    release dut.core.u_cellbuf.free_valid;
  endtask
`else
  // The stand-in has no core to watch, so the buffer tests fail on it.
  initial begin
    quota_seen = '0;
    used_seen = '0;
    free_slots_seen = SLOTS;
  end

  always @(posedge buffer_watch or posedge buffer_watch_intake) fail("the buffer tests need the core");

  task automatic hold_egress(real duration);
    #(duration);
  endtask

  task automatic lose_free();
  endtask
`endif

  task automatic read_port_used(int port, output int used);
    logic [31:0] value;
    register_read(REG_PORT_USED_BASE + 12'(4 * port), value);
    used = int'(value);
  endtask

  task automatic write_quota(int port, int quota);
    register_write(REG_QUOTA_BASE + 12'(4 * port), 32'(quota));
  endtask

  // wait for the deferred cells, the frames, the quotas and the free slots to settle
  task automatic wait_settled(string name, real limit);
    real start;
    bit quiet;
    start = $realtime;
    forever begin
      quiet = model.cells_awaiting() == 0 && model.frames_outstanding(1'b0) == 0 && free_slots_seen == SLOTS
              && used_seen == '0;
      if (quiet) return;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: not settled %0.0f us after traffic: %0d cells not yet taken, %0d frames outstanding, %0d slots free",
                       name, limit / 1000.0, model.cells_awaiting(), model.frames_outstanding(1'b0), free_slots_seen));
        return;
      end
      #2000;
    end
  endtask

  // frames for the quota test: about a third of the cells to the quota port, the rest over the others
  function automatic void quota_traffic(int heavy_first, int light_first, int frames);
    for (int f = 0; f < frames; f++) begin
      int link;
      int source;
      link = f % 2;
      if ($urandom_range(99) < 30) begin
        source = heavy_first + 2 * $urandom_range(3) + link;
        traffic.add_frame(link, source, source % PRIORITIES, random_length(3, 8));
      end else begin
        source = light_first + 2 * $urandom_range(13) + link;
        traffic.add_frame(link, source, source % PRIORITIES, random_length(2, 6));
      end
    end
  endfunction

  function automatic void top_up_quota_traffic(int heavy_first, int light_first);
    if (traffic.pending(0) + traffic.pending(1) < 400) quota_traffic(heavy_first, light_first, 60);
  endfunction

  // lower one port's quota below its use in mid-traffic, then restore it
  task automatic test_port_quota();
    localparam int QUOTA_PORT = 3;
    int light_ports[7] = '{0, 1, 2, 4, 5, 6, 7};
    int heavy_first;
    int light_first;
    int used;
    int low_quota;
    int backlog;
    real start;
    real last_report;
    real hold;
    longint base_frames[PORTS];
    real base_max[PORTS];
    longint low_frames[PORTS];
    real low_max[PORTS];

    void'($value$plusargs("buffer_plant=%s", buffer_plant));
    buffer_plant_armed = 1'b1;
    backlog = planted("backlog") ? 3000 : 400;
    hold = 200_000.0 * real'(scale);

    heavy_first = allocate_sources(8);
    light_first = allocate_sources(28);
    for (int s = 0; s < 8; s++) map_source(heavy_first + s, QUOTA_PORT);
    for (int s = 0; s < 28; s++) map_source(light_first + s, light_ports[s % 7]);
    write_quota(QUOTA_PORT, QUOTA_DEFAULT);

    // build a backlog on the quota port
    clear_buffer_watch();
    model.clear_delays();
    quota_traffic(heavy_first, light_first, 200);
    buffer_watch = 1'b1;
    start_traffic();
    start = $realtime;
    used = 0;
    while (used < backlog) begin
      top_up_quota_traffic(heavy_first, light_first);
      read_port_used(QUOTA_PORT, used);
      if ($realtime - start > 2_000_000.0) begin
        fail($sformatf("PORT_USED%0d reached only %0d in 2 ms", QUOTA_PORT, used));
        break;
      end
      #5000;
    end
    $display("[%0t] phase port_quota: PORT_USED%0d at %0d after %0.1f us of traffic", $time, QUOTA_PORT, used,
             ($realtime - start) / 1000.0);
    foreach (base_frames[port]) begin
      base_frames[port] = model.delay_frames[port];
      base_max[port] = model.delay_max[port];
    end
    model.clear_delays();

    // lower the quota well below the cells charged
    low_quota = planted("no_low") ? 4095 : used / 4;
    quota_step = QUOTA_STEP_LOW;
    write_quota(QUOTA_PORT, low_quota);
    $display("[%0t] phase port_quota: QUOTA%0d lowered to %0d with PORT_USED%0d at %0d", $time, QUOTA_PORT,
             low_quota, QUOTA_PORT, used);
    if (planted("hold_up")) fork hold_egress(60_000.0); join_none
    start = $realtime;
    last_report = $realtime;
    while ($realtime - start < hold) begin
      top_up_quota_traffic(heavy_first, light_first);
      #5000;
      if ($realtime - last_report >= hold / 5.0) begin
        read_port_used(QUOTA_PORT, used);
        $display("[%0t] phase port_quota: PORT_USED%0d at %0d under QUOTA%0d of %0d, %0d frames of port %0d dropped and %0d charged so far",
                 $time, QUOTA_PORT, used, QUOTA_PORT, low_quota, quota_drops[QUOTA_PORT][QUOTA_STEP_LOW],
                 QUOTA_PORT, quota_checks[QUOTA_PORT][QUOTA_STEP_LOW] - quota_drops[QUOTA_PORT][QUOTA_STEP_LOW]);
        last_report = $realtime;
      end
    end
    foreach (low_frames[port]) begin
      low_frames[port] = model.delay_frames[port];
      low_max[port] = model.delay_max[port];
    end

    // restore the quota and let the traffic run out
    quota_step = QUOTA_STEP_AFTER;
    write_quota(QUOTA_PORT, QUOTA_DEFAULT);
    read_port_used(QUOTA_PORT, used);
    $display("[%0t] phase port_quota: QUOTA%0d restored to %0d with PORT_USED%0d at %0d", $time, QUOTA_PORT,
             QUOTA_DEFAULT, QUOTA_PORT, used);
    quota_traffic(heavy_first, light_first, 100);
    drain(3_000_000.0);
    wait_settled("port_quota", 1_000_000.0);
    buffer_watch = 1'b0;
    if (planted("quota_count")) model.counters[COUNT_DROP_PORT_QUOTA]++;

    // what happened to the quota port's frames
    $display("[%0t] phase port_quota: port %0d frames checked %0d before (%0d dropped), %0d under QUOTA %0d (%0d dropped, %0d charged), %0d after (%0d dropped)",
             $time, QUOTA_PORT, quota_checks[QUOTA_PORT][QUOTA_STEP_BEFORE], quota_drops[QUOTA_PORT][QUOTA_STEP_BEFORE],
             quota_checks[QUOTA_PORT][QUOTA_STEP_LOW], quota_low_value[QUOTA_PORT], quota_drops[QUOTA_PORT][QUOTA_STEP_LOW],
             quota_checks[QUOTA_PORT][QUOTA_STEP_LOW] - quota_drops[QUOTA_PORT][QUOTA_STEP_LOW],
             quota_checks[QUOTA_PORT][QUOTA_STEP_AFTER], quota_drops[QUOTA_PORT][QUOTA_STEP_AFTER]);
    if (quota_rule_misses > 0)
      fail($sformatf("%0d quota decisions disagree with PORT_USED + cells > QUOTA", quota_rule_misses));
    if (model.frames_unchecked > 0)
      fail($sformatf("%0d frames arrived without a quota check", model.frames_unchecked));
    if (quota_drops[QUOTA_PORT][QUOTA_STEP_LOW] == 0
        || quota_checks[QUOTA_PORT][QUOTA_STEP_LOW] == quota_drops[QUOTA_PORT][QUOTA_STEP_LOW]
        || quota_checks[QUOTA_PORT][QUOTA_STEP_AFTER] == 0)
      fail($sformatf("port %0d lacks an outcome: under the low quota %0d dropped and %0d charged, %0d checked after",
                     QUOTA_PORT, quota_drops[QUOTA_PORT][QUOTA_STEP_LOW],
                     quota_checks[QUOTA_PORT][QUOTA_STEP_LOW] - quota_drops[QUOTA_PORT][QUOTA_STEP_LOW],
                     quota_checks[QUOTA_PORT][QUOTA_STEP_AFTER]));

    // the other ports keep their pace and their frames while one quota is low
    foreach (light_ports[i]) begin
      int port;
      real bound;
      longint dropped;
      port = light_ports[i];
      bound = 2.0 * base_max[port] + 20_000.0;
      dropped = quota_drops[port][QUOTA_STEP_BEFORE] + quota_drops[port][QUOTA_STEP_LOW] + quota_drops[port][QUOTA_STEP_AFTER];
      $display("[%0t] phase port_quota: port %0d received %0d frames while the quota was low, longest delay %0.1f us (%0d frames, %0.1f us before)",
               $time, port, low_frames[port], low_max[port] / 1000.0, base_frames[port], base_max[port] / 1000.0);
      if (low_frames[port] == 0 || low_max[port] > bound || dropped > 0)
        fail($sformatf("port %0d held up while port %0d's quota was low: %0d frames, longest delay %0.1f us against %0.1f us, %0d dropped for its quota",
                       port, QUOTA_PORT, low_frames[port], low_max[port] / 1000.0, bound / 1000.0, dropped));
    end
  endtask

  // drive the cell buffer to exhaustion through one port, then drain it
  task automatic test_buffer_full();
    localparam int FULL_PORT = 5;
    int first;
    int used;
    int frames;
    real start;
    real last_report;

    void'($value$plusargs("buffer_plant=%s", buffer_plant));
    buffer_plant_armed = 1'b1;
    first = allocate_sources(16);
    for (int s = 0; s < 16; s++) map_source(first + s, FULL_PORT);

    // Lift the port's quota above the buffer size, so only the buffer limits it.
    write_quota(FULL_PORT, planted("exhaustion") ? 300 : 4095);

    // long frames with some one- and two-cell frames among them, all for one port
    frames = 180 * scale;
    for (int f = 0; f < 2 * frames; f++) begin
      int link;
      int source;
      link = f % 2;
      source = first + 2 * $urandom_range(7) + link;
      traffic.add_frame(link, source, source % PRIORITIES, f % 5 == 0 ? random_length(1, 2) : random_length(8, 28));
    end
    $display("[%0t] phase buffer_full: %0d cells in %0d frames for port %0d", $time,
             traffic.pending(0) + traffic.pending(1), 2 * frames, FULL_PORT);

    // fill
    clear_buffer_watch();
    model.defer_intake = 1'b1;
    buffer_watch = 1'b1;
    buffer_watch_intake = 1'b1;
    start_traffic();
    start = $realtime;
    last_report = $realtime;
    while (traffic.pending(0) + traffic.pending(1) > 0 && $realtime - start < 3_000_000.0) begin
      #5000;
      if ($realtime - last_report >= 50_000.0) begin
        read_port_used(FULL_PORT, used);
        $display("[%0t] phase buffer_full: PORT_USED%0d %0d, %0d slots free (fewest %0d), %0d cells without a slot",
                 $time, FULL_PORT, used, free_slots_seen, free_slots_low, cells_without_slot);
        last_report = $realtime;
      end
    end
    if (planted("leak")) lose_free();

    // drain
    drain(4_000_000.0);
    wait_settled("buffer_full", 2_000_000.0);
    read_port_used(FULL_PORT, used);
    $display("[%0t] phase buffer_full: drained, PORT_USED%0d %0d, %0d slots free, %0d cells went without a slot, %0d frames dropped as buffer full",
             $time, FULL_PORT, used, free_slots_seen, cells_without_slot, model.counters[COUNT_DROP_BUFFER_FULL]);
    if (free_slots_low != 0 || cells_without_slot == 0)
      fail($sformatf("the buffer never ran out: fewest free slots %0d, %0d cells without a slot",
                     free_slots_low, cells_without_slot));
    if (free_slots_seen != SLOTS || used != 0)
      fail($sformatf("not all slots back after the drain: %0d free, PORT_USED%0d %0d", free_slots_seen, FULL_PORT, used));
    if (model.frames_unchecked > 0)
      fail($sformatf("%0d frames arrived without a quota check", model.frames_unchecked));

    // frames after the drain, spread over the ports again
    write_quota(FULL_PORT, QUOTA_DEFAULT);
    for (int s = 0; s < 16; s++) map_source(first + s, (first + s) % PORTS);
    for (int f = 0; f < 80; f++) begin
      int link;
      int source;
      link = f % 2;
      source = first + 2 * $urandom_range(7) + link;
      traffic.add_frame(link, source, source % PRIORITIES, random_length(1, 6));
    end
    $display("[%0t] phase buffer_full: 80 frames after the drain, ports by source", $time);
    start_traffic();
    if (planted("after_drain")) begin
      bit flipped;
      flipped = 1'b0;
      while (!flipped) begin
        #1000;
        foreach (model.expected[key]) begin
          if (!flipped && model.expected[key].size() > 0 && model.expected[key][0].data.size() > 8) begin
            model.expected[key][0].data[8] ^= 8'h01;
            flipped = 1'b1;
          end
        end
      end
    end
    drain(2_000_000.0);
    wait_settled("buffer_full", 1_000_000.0);
    buffer_watch = 1'b0;
    buffer_watch_intake = 1'b0;
    model.defer_intake = 1'b0;
    read_port_used(FULL_PORT, used);
    if (free_slots_seen != SLOTS || used != 0)
      fail($sformatf("not all slots back at the end: %0d free, PORT_USED%0d %0d", free_slots_seen, FULL_PORT, used));
    $display("[%0t] phase buffer_full: %0d slots free at the end", $time, free_slots_seen);
  endtask

task automatic buffer_tests(string name, inout bit found);
  case (name)
    "port_quota": begin
      found = 1'b1;
      test_port_quota();
    end
    "buffer_full": begin
      found = 1'b1;
      test_buffer_full();
    end
    default: found = found;
  endcase
endtask
