// Reset tests

`ifndef FIC_TOP_STANDIN

  localparam int RESET_DOMAINS = 7;
  localparam int RESET_INGRESS_COUNTERS[8] = '{
    COUNT_CELLS_ACCEPTED, COUNT_FRAMES_QUEUED, COUNT_SEQUENCE_GAPS, COUNT_DROP_SEQUENCE,
    COUNT_DROP_ORPHAN, COUNT_DROP_OVERSIZE, COUNT_DROPPED_CELLS, COUNT_DROP_TIMEOUT
  };
  localparam real RESET_CORE_CLOCK = 20.0;

  longint reset_edges_before[RESET_DOMAINS];
  longint reset_checks_before[string];

  // reset edges and the first transfer after each release
  real reset_core_release;
  real reset_ethernet_command_time;
  real reset_ethernet_assert;
  real reset_ethernet_release;
  real reset_host_assert;
  real reset_host_release;
  real reset_first_request;
  real reset_first_link_beat;
  real reset_first_egress_beat;
  real reset_first_host_read;
  real reset_core_ready_time;
  logic [31:0] reset_first_value;

  initial begin
    reset_core_release = -1.0;
    reset_ethernet_command_time = -1.0;
    reset_ethernet_assert = -1.0;
    reset_ethernet_release = -1.0;
    reset_host_assert = -1.0;
    reset_host_release = -1.0;
    reset_first_request = -1.0;
    reset_first_link_beat = -1.0;
    reset_first_egress_beat = -1.0;
    reset_first_host_read = -1.0;
    reset_core_ready_time = -1.0;
  end

  always @(posedge dut.core_rst_n) reset_core_release = $realtime;
  always @(posedge dut.ethernet_reset_command) reset_ethernet_command_time = $realtime;
  always @(negedge dut.ethernet_rst_n) reset_ethernet_assert = $realtime;
  always @(posedge dut.ethernet_rst_n) reset_ethernet_release = $realtime;
  always @(negedge dut.host_rst_n) reset_host_assert = $realtime;
  always @(posedge dut.host_rst_n) reset_host_release = $realtime;
  always @(posedge dut.core.core_ready) reset_core_ready_time = $realtime;

  always @(posedge dut.core_clk) begin
    if (reset_core_release > 0.0 && reset_first_request < reset_core_release && dut.reg_request_valid)
      reset_first_request = $realtime;
    if (reset_core_release > 0.0 && reset_first_link_beat < reset_core_release
        && (dut.link_beat_valid & dut.link_beat_ready) != '0)
      reset_first_link_beat = $realtime;
    if (reset_ethernet_release > 0.0 && reset_first_egress_beat < reset_ethernet_release
        && (dut.egress[0].bridge.bridge.beat_write || dut.egress[1].bridge.bridge.beat_write
            || dut.egress[2].bridge.bridge.beat_write || dut.egress[3].bridge.bridge.beat_write
            || dut.egress[4].bridge.bridge.beat_write || dut.egress[5].bridge.bridge.beat_write
            || dut.egress[6].bridge.bridge.beat_write || dut.egress[7].bridge.bridge.beat_write))
      reset_first_egress_beat = $realtime;
  end

  // first beats offered to a bridge whose write side is in reset
  longint reset_first_beats_in_reset;
  initial reset_first_beats_in_reset = 0;

  function automatic bit reset_first_beat_in_reset(int port);
    case (port)
      0: return dut.egress[0].bridge.bridge.beat_valid && dut.egress[0].bridge.bridge.beat_first
                && !dut.egress[0].bridge.bridge.bridge_rst_n;
      1: return dut.egress[1].bridge.bridge.beat_valid && dut.egress[1].bridge.bridge.beat_first
                && !dut.egress[1].bridge.bridge.bridge_rst_n;
      2: return dut.egress[2].bridge.bridge.beat_valid && dut.egress[2].bridge.bridge.beat_first
                && !dut.egress[2].bridge.bridge.bridge_rst_n;
      3: return dut.egress[3].bridge.bridge.beat_valid && dut.egress[3].bridge.bridge.beat_first
                && !dut.egress[3].bridge.bridge.bridge_rst_n;
      4: return dut.egress[4].bridge.bridge.beat_valid && dut.egress[4].bridge.bridge.beat_first
                && !dut.egress[4].bridge.bridge.bridge_rst_n;
      5: return dut.egress[5].bridge.bridge.beat_valid && dut.egress[5].bridge.bridge.beat_first
                && !dut.egress[5].bridge.bridge.bridge_rst_n;
      6: return dut.egress[6].bridge.bridge.beat_valid && dut.egress[6].bridge.bridge.beat_first
                && !dut.egress[6].bridge.bridge.bridge_rst_n;
      default: return dut.egress[7].bridge.bridge.beat_valid && dut.egress[7].bridge.bridge.beat_first
                      && !dut.egress[7].bridge.bridge.bridge_rst_n;
    endcase
  endfunction

  always @(posedge dut.core_clk) begin
    for (int port = 0; port < PORTS; port++)
      if (reset_first_beat_in_reset(port)) begin
        reset_first_beats_in_reset++;
        $display("[%0t] reset: first beat offered to port %0d with its bridge write side in reset", $time, port);
      end
  end

  always @(posedge host_clk) begin
    if (reset_host_release > 0.0 && reset_first_host_read < reset_host_release && !host_rd_n)
      reset_first_host_read = $realtime;
  end

  function automatic string reset_domain_name(int domain);
    case (domain)
      0:       return "core";
      1:       return "SRAM";
      2:       return "link A";
      3:       return "link B";
      4:       return "Ethernet";
      5:       return "host";
      default: return "shell";
    endcase
  endfunction

  function automatic longint reset_edges(int domain);
    case (domain)
      0:       return boundary_checks.core_resets;
      1:       return boundary_checks.sram_resets;
      2:       return boundary_checks.link_resets[0];
      3:       return boundary_checks.link_resets[1];
      4:       return boundary_checks.ethernet_resets;
      5:       return boundary_checks.host_resets;
      default: return boundary_checks.shell_resets;
    endcase
  endfunction

  function automatic void reset_snapshot();
    for (int d = 0; d < RESET_DOMAINS; d++) reset_edges_before[d] = reset_edges(d);
    reset_checks_before = boundary_checks.clocks_in_reset;
  endfunction

  // only the named domains were reset, and the boundary checks behind them ran in the reset
  function automatic void reset_check_domains(string test, string domains[$], string checks[$]);
    string seen;
    seen = "";
    for (int d = 0; d < RESET_DOMAINS; d++) begin
      longint edges;
      bit expected;
      edges = reset_edges(d) - reset_edges_before[d];
      expected = 1'b0;
      foreach (domains[i]) if (domains[i] == reset_domain_name(d)) expected = 1'b1;
      if (edges > 0) seen = {seen, seen == "" ? "" : ", ", reset_domain_name(d)};
      if (expected && edges == 0) fail($sformatf("%s: the %s domain was not reset", test, reset_domain_name(d)));
      if (!expected && edges > 0)
        fail($sformatf("%s: the %s domain was reset as well, %0d times", test, reset_domain_name(d), edges));
    end
    $display("[%0t] %s: domains reset: %s", $time, test, seen == "" ? "none" : seen);
    foreach (checks[i]) begin
      longint earlier;
      earlier = reset_checks_before.exists(checks[i]) ? reset_checks_before[checks[i]] : 0;
      if (boundary_checks.reset_clocks(checks[i]) == earlier)
        fail($sformatf("%s: boundary check %s never ran during the reset", test, checks[i]));
    end
  endfunction

  // emulator state by link number
  function automatic longint reset_restarts(int link);
    return link == 0 ? link_a.restarts : link_b.restarts;
  endfunction

  function automatic bit reset_in_service(int link);
    return link == 0 ? link_a.state == link_a.SERVICE : link_b.state == link_b.SERVICE;
  endfunction

  function automatic int reset_outstanding(int link);
    return link == 0 ? int'(16'(link_a.sent_count - link_a.credit_count))
                     : int'(16'(link_b.sent_count - link_b.credit_count));
  endfunction

  function automatic void reset_expect_restart(int link);
    if (link == 0) begin
      link_a.uncertain_window = 1'b1;
      link_a.expect_restart = 1'b1;
    end else begin
      link_b.uncertain_window = 1'b1;
      link_b.expect_restart = 1'b1;
    end
  endfunction

  function automatic void reset_stall_limit(real limit);
    link_a.stall_limit = limit;
    link_b.stall_limit = limit;
  endfunction

  function automatic string reset_link_name(int link);
    return link == 0 ? "A" : "B";
  endfunction

  // wait until a link FIFO holds cells, so the reset comes in mid-traffic
  task automatic reset_wait_backlog(string test, int link, int cells);
    real start;
    start = $realtime;
    while (reset_outstanding(link) < cells) begin
      if (traffic.pending(link) == 0 || $realtime - start > 500_000.0) begin
        fail($sformatf("%s: link %s never held %0d cells", test, reset_link_name(link), cells));
        return;
      end
      #100;
    end
  endtask

  // wait until some port is sending a frame
  task automatic reset_wait_frame_on_wire(string test);
    real start;
    bit busy;
    start = $realtime;
    forever begin
      busy = 1'b0;
      for (int port = 0; port < PORTS; port++) if (reset_port_busy(port)) busy = 1'b1;
      if (busy) return;
      if ($realtime - start > 500_000.0) begin
        fail($sformatf("%s: no frame on the wire", test));
        return;
      end
      #100;
    end
  endtask

  function automatic bit reset_port_busy(int port);
    case (port)
      0:       return receivers[0].receiver.in_frame;
      1:       return receivers[1].receiver.in_frame;
      2:       return receivers[2].receiver.in_frame;
      3:       return receivers[3].receiver.in_frame;
      4:       return receivers[4].receiver.in_frame;
      5:       return receivers[5].receiver.in_frame;
      6:       return receivers[6].receiver.in_frame;
      default: return receivers[7].receiver.in_frame;
    endcase
  endfunction

  function automatic longint reset_port_frames(int port);
    case (port)
      0:       return receivers[0].receiver.frames;
      1:       return receivers[1].receiver.frames;
      2:       return receivers[2].receiver.frames;
      3:       return receivers[3].receiver.frames;
      4:       return receivers[4].receiver.frames;
      5:       return receivers[5].receiver.frames;
      6:       return receivers[6].receiver.frames;
      default: return receivers[7].receiver.frames;
    endcase
  endfunction

  function automatic longint reset_cut_frames();
    return receivers[0].receiver.cut_frames + receivers[1].receiver.cut_frames
         + receivers[2].receiver.cut_frames + receivers[3].receiver.cut_frames
         + receivers[4].receiver.cut_frames + receivers[5].receiver.cut_frames
         + receivers[6].receiver.cut_frames + receivers[7].receiver.cut_frames;
  endfunction

  // let each port that is sending end its frame without a valid FCS, once
  function automatic int reset_allow_cuts(bit allow);
    int ports;
    ports = 0;
    for (int port = 0; port < PORTS; port++) begin
      int cut;
      cut = allow && reset_port_busy(port) ? 1 : 0;
      ports += cut;
      case (port)
        0:       receivers[0].receiver.cuts_allowed = cut;
        1:       receivers[1].receiver.cuts_allowed = cut;
        2:       receivers[2].receiver.cuts_allowed = cut;
        3:       receivers[3].receiver.cuts_allowed = cut;
        4:       receivers[4].receiver.cuts_allowed = cut;
        5:       receivers[5].receiver.cuts_allowed = cut;
        6:       receivers[6].receiver.cuts_allowed = cut;
        default: receivers[7].receiver.cuts_allowed = cut;
      endcase
    end
    return ports;
  endfunction

  // A port can start a frame between a lock loss and the Ethernet reset that follows it, so
  // allow a cut again on every port that is sending at the reset edge.
  task automatic reset_allow_cuts_at_edge();
    fork
      begin
        @(negedge dut.ethernet_rst_n);
        void'(reset_allow_cuts(1'b1));
      end
    join_none
  endtask

  // A fresh one-cell frame goes to the head of a link's queue once the restart has begun,
  // so it is the first cell after the restart acknowledge.
  function automatic void reset_queue_marker(int link, int source);
    ref_cell marker_cell;
    traffic.add_frame(link, source, 4, 48);
    marker_cell = traffic.queue[link].pop_back();
    marker_cell.hold_time = 0.0;
    traffic.queue[link].push_front(marker_cell);
  endfunction

  function automatic void reset_check_marker(string test, int source);
    int key;
    key = (source << 3) | 4;
    if (model.expected.exists(key) && model.expected[key].size() > 0)
      fail($sformatf("%s: the first cell after the restart never left as a frame", test));
  endfunction

  // wait for the restart word, queue the marker, then wait for service
  task automatic reset_await_restart(string test, int link, longint restarts_before, int marker_source,
                                     output real took);
    real start;
    start = $realtime;
    took = -1.0;
    while (reset_restarts(link) == restarts_before) begin
      if ($realtime - start > 1_000_000.0) begin
        fail($sformatf("%s: link %s never restarted", test, reset_link_name(link)));
        return;
      end
      #100;
    end
    reset_queue_marker(link, marker_source);
    while (!reset_in_service(link)) begin
      if ($realtime - start > 1_000_000.0) begin
        fail($sformatf("%s: link %s not back in service", test, reset_link_name(link)));
        return;
      end
      #100;
    end
    took = $realtime - start;
  endtask

  task automatic reset_read_deltas(output longint delta[COUNTERS], output longint shell_now[16]);
    longint now[COUNTERS];
    read_counters(now, shell_now);
    foreach (delta[i]) delta[i] = (now[i] - counters_before[i]) & 64'hFFFF_FFFF;
  endtask

  // shell counters of the links that stayed up, and of every port, over the phase
  function automatic void reset_check_shell(string test, longint shell_now[16], int skip_link);
    for (int link = 0; link < LINKS; link++) begin
      if (link == skip_link) continue;
      if (((shell_now[link] - shell_before[link]) & 64'hFFFF_FFFF) != model.crc_drops[link])
        fail($sformatf("%s: CRC_DROPS_%s rose by %0d, expected %0d", test, reset_link_name(link),
                       (shell_now[link] - shell_before[link]) & 64'hFFFF_FFFF, model.crc_drops[link]));
      if (((shell_now[2 + link] - shell_before[2 + link]) & 64'hFFFF_FFFF) != model.lost_cells[link])
        fail($sformatf("%s: LOST_CELLS_%s rose by %0d, expected %0d", test, reset_link_name(link),
                       (shell_now[2 + link] - shell_before[2 + link]) & 64'hFFFF_FFFF, model.lost_cells[link]));
    end
    if (shell_now[4] != shell_before[4])
      fail($sformatf("%s: SRAM_PHASE_ERRORS rose by %0d", test, shell_now[4] - shell_before[4]));
    for (int port = 0; port < PORTS; port++)
      if (((shell_now[5 + port] - shell_before[5 + port]) & 64'hFFFF_FFFF) != model.frames_per_port[port])
        fail($sformatf("%s: FRAMES_SENT%0d rose by %0d, frames seen %0d", test, port,
                       (shell_now[5 + port] - shell_before[5 + port]) & 64'hFFFF_FFFF, model.frames_per_port[port]));
  endfunction

  // every cell reached the core, so the intake counters are exact whatever egress did
  function automatic void reset_check_ingress(string test, longint delta[COUNTERS]);
    foreach (RESET_INGRESS_COUNTERS[i]) begin
      int index;
      index = RESET_INGRESS_COUNTERS[i];
      if (delta[index] != model.counters[index])
        fail($sformatf("%s: %s is %0d, expected %0d", test, counter_name(index), delta[index], model.counters[index]));
    end
  endfunction

  // every queued frame was sent or dropped by egress, each once
  function automatic void reset_check_egress(string test, longint delta[COUNTERS], bit reset_expected);
    longint dropped;
    dropped = delta[COUNT_DROP_EGRESS_RESET] + delta[COUNT_DROP_NOT_READY];
    $display("[%0t] %s: %0d frames queued, %0d sent, %0d dropped by the egress reset, %0d as bridge not ready",
             $time, test, delta[COUNT_FRAMES_QUEUED], delta[COUNT_FRAMES_SENT], delta[COUNT_DROP_EGRESS_RESET],
             delta[COUNT_DROP_NOT_READY]);
    if (delta[COUNT_FRAMES_SENT] != model.frames_received)
      fail($sformatf("%s: FRAMES_SENT is %0d, %0d frames received", test, delta[COUNT_FRAMES_SENT],
                     model.frames_received));
    if (model.frames_received + dropped + delta[COUNT_DROP_PORT_QUOTA] + delta[COUNT_DROP_ECC]
        != delta[COUNT_FRAMES_QUEUED])
      fail($sformatf("%s: %0d frames queued, %0d received and %0d dropped at egress", test,
                     delta[COUNT_FRAMES_QUEUED], model.frames_received,
                     dropped + delta[COUNT_DROP_PORT_QUOTA] + delta[COUNT_DROP_ECC]));
    if (!reset_expected && dropped != 0)
      fail($sformatf("%s: %0d frames dropped at egress with the Ethernet domain up", test, dropped));
  endfunction

  // a lock loss resets the Ethernet domain once the sent counts have crossed, within 12 clocks
  function automatic void reset_check_lock_delay(string test, real lost_at);
    real delay_clocks;
    delay_clocks = (reset_ethernet_assert - lost_at) / RESET_CORE_CLOCK;
    if (reset_ethernet_assert < lost_at) begin
      fail($sformatf("%s: the Ethernet domain never entered reset", test));
      return;
    end
    $display("[%0t] %s: Ethernet reset %0.1f core clocks after the lock loss", $time, test, delay_clocks);
    if (delay_clocks > 12.0) fail($sformatf("%s: Ethernet reset %0.1f core clocks after the lock loss", test, delay_clocks));
  endfunction

  // Link A or B alone, by CONTROL or by stopping its forwarded clock
  task automatic test_reset_link(string test, int link, bit clock_loss);
    logic [31:0] value;
    logic [31:0] accepted_before;
    longint restarts_before[LINKS];
    longint delta[COUNTERS];
    longint shell_now[16];
    int marker;
    int other;
    real took;
    real returned;

    other = 1 - link;
    reset_snapshot();
    model.lenient_order = 1'b1;
    marker = allocate_sources(1);
    map_source(marker, marker % PORTS);
    register_write(REG_TIMEOUT, 32'd2);
    random_traffic(0, 16, 40 * scale + 80, 1, 4);
    random_traffic(1, 16, 40 * scale + 80, 1, 4);
    start_traffic();
    reset_wait_backlog(test, link, 32);
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_CELLS_ACCEPTED), accepted_before);
    for (int l = 0; l < LINKS; l++) restarts_before[l] = reset_restarts(l);

    // reset the link with its FIFO holding cells
    if (clock_loss) begin
      real start;

      // Stop late in a slot. The receiver commits a cell several link clocks after its last
      // word, and a cell still in that pipeline when the clock stops is lost with no count.
      if (link == 0) begin
        link_a.stop_duration = 10_000.0;
        link_a.stop_after_slot_word = 10;
      end else begin
        link_b.stop_duration = 10_000.0;
        link_b.stop_after_slot_word = 10;
      end
      start = $realtime;
      while (!(link == 0 ? link_a.clock_stopped : link_b.clock_stopped) && $realtime - start < 100_000.0) #100;
      $display("[%0t] %s: link %s clock stopped in a slot with %0d cells outstanding", $time, test,
               reset_link_name(link), reset_outstanding(link));
      model.link_lost(link);
      while ((link == 0 ? link_a.clock_stopped : link_b.clock_stopped) && $realtime - start < 100_000.0) #100;
      returned = $realtime;
    end else begin
      reset_expect_restart(link);
      $display("[%0t] %s: link %s reset by CONTROL[%0d] with %0d cells outstanding", $time, test,
               reset_link_name(link), link, reset_outstanding(link));
      register_write(REG_CONTROL, 32'(1 << link));
      returned = $realtime;
    end

    // the first cell after the restart acknowledge starts a fresh frame
    reset_await_restart(test, link, restarts_before[link], marker, took);
    if (took >= 0.0) begin
      took = $realtime - returned;
      if (clock_loss)
        $display("[%0t] %s: link %s back in service %0.1f us after the clock returned", $time, test,
                 reset_link_name(link), took / 1000.0);
      else
        $display("[%0t] %s: link %s back in service %0.1f us after the command", $time, test,
                 reset_link_name(link), took / 1000.0);
      if (clock_loss && took > 1_000_000.0) fail($sformatf("%s: return to service took over 1 ms", test));
    end
    register_read(REG_STATUS, value);
    if (!value[4]) fail($sformatf("%s: core not ready after a link reset", test));
    if (value[2 + link] != clock_loss)
      fail($sformatf("%s: STATUS lost bit of link %s is %0b", test, reset_link_name(link), value[2 + link]));
    if (value[2 + other]) fail($sformatf("%s: link %s shows lost", test, reset_link_name(other)));
    if (clock_loss) register_write(REG_STATUS, 32'(4 << link));

    // the partial frames of the reset link end by the short timeout
    drain(3_000_000.0);
    #600_000;
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    $display("[%0t] %s: traffic drained, checking what stayed up", $time, test);
    reset_check_marker(test, marker);
    if (reset_restarts(other) != restarts_before[other])
      fail($sformatf("%s: link %s restarted as well", test, reset_link_name(other)));
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_CELLS_ACCEPTED), value);
    if (value <= accepted_before)
      fail($sformatf("%s: CELLS_ACCEPTED went from %0d to %0d over the link reset", test, accepted_before, value));
    reset_read_deltas(delta, shell_now);
    reset_check_egress(test, delta, 1'b0);
    reset_check_shell(test, shell_now, link);
    reset_check_domains(test, '{link == 0 ? "link A" : "link B"}, '{link == 0 ? "link_fifo_write_a" : "link_fifo_write_b"});
    if (link == 0) link_a.stop_after_slot_word = -1;
    else link_b.stop_after_slot_word = -1;
    if (link == 0) link_a.stop_done = 1'b0;
    else link_b.stop_done = 1'b0;
    phase_check_shell = 1'b0;
  endtask

  // Core and SRAM, by SHELL_CONTROL[0] or by the core PLL losing lock
  task automatic test_reset_core(string test, bit lock_loss);
    logic [31:0] value;
    longint restarts_before[LINKS];
    longint frames_before[PORTS];
    longint port_frames[PORTS];
    bit     busy[PORTS];
    int     probe;
    real    start;
    real    took;

    reset_snapshot();
    model.lenient_order = 1'b1;
    probe = allocate_sources(1);
    map_source(probe, 5);
    register_write(REG_MAP_INDEX, 32'(probe));
    register_read(REG_MAP_DATA, value);
    if (value[2:0] != 3'd5) fail($sformatf("%s: MAP_DATA of the probe source reads %08h", test, value));
    register_write(REG_TIMEOUT, 32'd100);
    random_traffic(0, 8, 10 * scale + 20, 6, 28, 5);
    random_traffic(1, 8, 10 * scale + 20, 6, 28);
    start_traffic();
    reset_wait_backlog(test, 0, 32);
    reset_wait_frame_on_wire(test);
    for (int port = 0; port < PORTS; port++) begin
      register_read(shell_address(5 + port), value);
      frames_before[port] = longint'(value);
    end
    for (int port = 0; port < PORTS; port++) begin
      busy[port] = reset_port_busy(port);
      port_frames[port] = reset_port_frames(port);
    end
    for (int l = 0; l < LINKS; l++) begin
      restarts_before[l] = reset_restarts(l);
      reset_expect_restart(l);
    end

    // reset the core with frames on the wire and cells in both link FIFOs
    start = $realtime;
    if (lock_loss) begin
      $display("[%0t] %s: core PLL lock dropped for 5 us, a read of ID waiting in the host bridge", $time, test);
      dut.core_pll.pll.unlock_hold = 1'b1;
      wait (!dut.core_locked);
      fork
        begin
          #5_000;
          dut.core_pll.pll.unlock_hold = 1'b0;
        end
      join_none
    end else begin
      $display("[%0t] %s: core and SRAM reset by SHELL_CONTROL[0]", $time, test);
      register_write(SHELL_CONTROL, 32'h1);
    end
    traffic.queue[0].delete();
    traffic.queue[1].delete();
    model.core_reset();

    // first access after the reset; in a lock loss it waited in the host bridge
    register_read(REG_ID, value);
    if (value != FIC_ID_VALUE) fail($sformatf("%s: first read after the reset returned %08h", test, value));
    if (reset_first_request < reset_core_release || reset_core_release < start)
      fail($sformatf("%s: no register request after the core reset ended", test));
    else
      $display("[%0t] %s: first register request %0.0f core clocks after the core reset ended", $time, test,
               (reset_first_request - reset_core_release) / RESET_CORE_CLOCK);
    if (lock_loss && reset_first_request - reset_core_release > 5.0 * RESET_CORE_CLOCK)
      fail($sformatf("%s: the waiting request reached the core %0.0f clocks after the reset", test,
                     (reset_first_request - reset_core_release) / RESET_CORE_CLOCK));

    // core registers and counters at their defaults, shell counters of the core domain cleared
    register_read(REG_TIMEOUT, value);
    if (value != 32'(TIMEOUT_DEFAULT_TICKS)) fail($sformatf("%s: TIMEOUT reads %0d after the reset", test, value));
    register_read(REG_STATUS, value);
    if (value[4] || value[3:0] != 4'h0) fail($sformatf("%s: STATUS reads %08h just after the reset", test, value));
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_CELLS_ACCEPTED), value);
    if (value != 0) fail($sformatf("%s: CELLS_ACCEPTED reads %0d after the reset", test, value));
    for (int i = 0; i < 5; i++) begin
      register_read(shell_address(i), value);
      if (value != 0) fail($sformatf("%s: shell counter %03h reads %0d after the reset", test, shell_address(i), value));
    end
    register_read(SHELL_STATUS, value);
    if (value[1:0] != 2'b11) fail($sformatf("%s: SHELL_STATUS reads %08h", test, value));

    // the Ethernet domain stayed up: counts survive and frames on the wire finish whole
    for (int port = 0; port < PORTS; port++) begin
      register_read(shell_address(5 + port), value);
      if (longint'(value) < frames_before[port])
        fail($sformatf("%s: FRAMES_SENT%0d fell from %0d to %0d", test, port, frames_before[port], value));
    end
    #100_000;
    for (int port = 0; port < PORTS; port++)
      if (busy[port] && reset_port_frames(port) == port_frames[port])
        fail($sformatf("%s: the frame on port %0d never finished", test, port));
    $display("[%0t] %s: core registers at defaults, shell counters of the core domain cleared", $time, test);

    // both links retrain without a command
    wait_restart(0, restarts_before[0], 1_000_000.0, took);
    wait_restart(1, restarts_before[1], 1_000_000.0, took);
    $display("[%0t] %s: links back in service %0.1f us after the reset, link B %0.1f us after link A", $time, test,
             ($realtime - start) / 1000.0, took / 1000.0);
    #100_000;
    register_write(REG_MAP_INDEX, 32'(probe));
    register_read(REG_MAP_DATA, value);
    if (value != 0) fail($sformatf("%s: MAP_DATA of a mapped source reads %08h after the reset", test, value));
    reset_check_domains(test, '{"core", "SRAM", "link A", "link B"},
                        '{"link_fifo_read_a", "link_fifo_read_b", "t2_request", "t2_response", "register_bus_core",
                          "link_fifo_write_a", "link_fifo_write_b"});

    // New traffic waits in the link FIFOs for the end of initialization, so the core takes a
    // cell in its first clock of service. The credits stall meanwhile for longer than the
    // emulator's usual limit.
    model.finish_frames();
    read_counters(counters_before, shell_before);
    model.clear_counts();
    model.lenient_order = 1'b0;
    for (int s = 0; s < next_source; s++) model.map_history.delete(s);
    reset_stall_limit(2_000_000.0);
    random_traffic(0, 8, 20 * scale + 20, 1, 4);
    random_traffic(1, 8, 20 * scale + 20, 1, 4);
    start_traffic();
    wait_core_ready(3_000_000.0);
    if (reset_first_link_beat > reset_core_release && reset_first_link_beat < reset_core_ready_time)
      fail($sformatf("%s: a cell was taken before the core was ready", test));
    else if (reset_first_link_beat < reset_core_ready_time)
      fail($sformatf("%s: no cell taken after the core became ready", test));
    else
      $display("[%0t] %s: core ready %0.1f us after the reset, first cell taken %0.0f clocks later", $time, test,
               (reset_core_ready_time - start) / 1000.0,
               (reset_first_link_beat - reset_core_ready_time) / RESET_CORE_CLOCK);
    if (reset_core_ready_time - start < 1_310_000.0)
      fail($sformatf("%s: core ready %0.1f us after the reset, before tier 2 was initialized", test,
                     (reset_core_ready_time - start) / 1000.0));
    if (reset_first_link_beat - reset_core_ready_time > 8.0 * RESET_CORE_CLOCK)
      fail($sformatf("%s: first cell taken %0.0f clocks after the core became ready", test,
                     (reset_first_link_beat - reset_core_ready_time) / RESET_CORE_CLOCK));
    drain(2_000_000.0);
    reset_stall_limit(1_000_000.0);
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
  endtask

  // Ethernet alone, by SHELL_CONTROL[1] or by the egress PLL losing lock
  task automatic test_reset_ethernet(string test, bit lock_loss);
    logic [31:0] value;
    longint delta[COUNTERS];
    longint shell_now[16];
    longint cuts_before;
    real    start;
    real    lost_at;
    int     cut_ports;

    reset_snapshot();
    model.lenient_order = 1'b1;
    random_traffic(0, 16, 20 * scale + 20, 10, 28);
    random_traffic(1, 16, 20 * scale + 20, 10, 28);
    start_traffic();
    reset_wait_frame_on_wire(test);
    #20_000;
    cuts_before = reset_cut_frames();
    start = $realtime;

    if (lock_loss) begin
      // a frame on the wire is cut and must end without a valid FCS
      dut.egress_pll.pll.unlock_hold = 1'b1;
      wait (!dut.egress_locked);
      lost_at = $realtime;
      cut_ports = reset_allow_cuts(1'b1);
      reset_allow_cuts_at_edge();
      $display("[%0t] %s: egress PLL lock dropped for 10 us with %0d ports sending", $time, test, cut_ports);
      register_read(SHELL_STATUS, value);
      if (value[1:0] != 2'b01) fail($sformatf("%s: SHELL_STATUS reads %08h with the egress PLL unlocked", test, value));
      reset_check_lock_delay(test, lost_at);
      #10_000;
      dut.egress_pll.pll.unlock_hold = 1'b0;
    end else begin
      $display("[%0t] %s: Ethernet reset by SHELL_CONTROL[1]", $time, test);
      register_write(SHELL_CONTROL, 32'h2);
      while (reset_ethernet_assert < start && $realtime - start < 100_000.0) #100;
      if (reset_ethernet_assert < start) begin
        fail($sformatf("%s: the Ethernet domain never entered reset", test));
      end else begin
        real wait_clocks;
        wait_clocks = (reset_ethernet_assert - reset_ethernet_command_time) / RESET_CORE_CLOCK;
        $display("[%0t] %s: reset asserted %0.1f core clocks after the command, every MAC idle", $time, test,
                 wait_clocks);
        if (wait_clocks < 8.0 || wait_clocks > 1024.0 + 4.0)
          fail($sformatf("%s: reset asserted %0.1f core clocks after the command", test, wait_clocks));
        for (int port = 0; port < PORTS; port++)
          if (reset_port_busy(port)) fail($sformatf("%s: port %0d was sending when the reset came", test, port));
      end
    end

    // first beat after the reset ends, with frames waiting in the core
    while (reset_ethernet_release < start && $realtime - start < 200_000.0) #100;
    while (reset_first_egress_beat < reset_ethernet_release && $realtime - start < 300_000.0) #100;
    if (reset_first_egress_beat < reset_ethernet_release)
      fail($sformatf("%s: no beat written after the Ethernet reset ended", test));
    else
      $display("[%0t] %s: first beat written %0.0f core clocks after the Ethernet reset ended", $time, test,
               (reset_first_egress_beat - reset_ethernet_release) / RESET_CORE_CLOCK);

    drain(3_000_000.0);
    #100_000;
    void'(reset_allow_cuts(1'b0));
    if (lock_loss)
      $display("[%0t] %s: %0d frames cut on the wire", $time, test, reset_cut_frames() - cuts_before);
    else if (reset_cut_frames() != cuts_before)
      fail($sformatf("%s: a frame was cut by a commanded reset", test));
    register_read(REG_STATUS, value);
    if (value[4:0] != 5'h13) fail($sformatf("%s: STATUS reads %08h, the core and links should stay up", test, value));
    register_read(SHELL_STATUS, value);
    if (value[1:0] != 2'b11) fail($sformatf("%s: SHELL_STATUS reads %08h after the reset", test, value));
    reset_read_deltas(delta, shell_now);
    reset_check_ingress(test, delta);
    reset_check_egress(test, delta, 1'b1);
    reset_check_shell(test, shell_now, -1);
    reset_check_domains(test, '{"Ethernet"}, '{"egress_write_0", "egress_write_1", "mac_0", "mac_1"});
  endtask

  // Egress PLL lock lost just after port 0 sends the last byte of a frame. The frame is whole
  // on the wire, so it must be counted as sent and not as discarded.
  task automatic test_reset_ethernet_frame_end(string test);
    longint delta[COUNTERS];
    longint shell_now[16];
    int first;
    int cut_ports;
    real frame_end;
    real lost_at;

    reset_snapshot();
    model.lenient_order = 1'b1;
    first = allocate_sources(4);
    for (int s = 0; s < 4; s++) map_source(first + s, 0);
    for (int f = 0; f < 8 * scale + 8; f++) traffic.add_frame(f % 2, first + f % 4, 2, random_length(4, 12));
    start_traffic();

    // Lose lock when the third frame has left port 0 and its last TX_CTL low has been sampled,
    // before its sent count can reach the core
    repeat (3) @(dut.egress[0].bridge.bridge.sent_frames_gray);
    frame_end = $realtime;
    #30;
    dut.egress_pll.pll.unlock_hold = 1'b1;
    wait (!dut.egress_locked);
    cut_ports = reset_allow_cuts(1'b1);
    reset_allow_cuts_at_edge();
    $display("[%0t] %s: egress PLL lock dropped %0.0f ns after port 0 sent its last byte, %0d ports sending", $time,
             test, $realtime - frame_end, cut_ports);
    lost_at = $realtime;
    #1_000;
    reset_check_lock_delay(test, lost_at);
    #4_000;
    dut.egress_pll.pll.unlock_hold = 1'b0;

    drain(2_000_000.0);
    #100_000;
    void'(reset_allow_cuts(1'b0));
    reset_read_deltas(delta, shell_now);
    reset_check_ingress(test, delta);
    reset_check_egress(test, delta, 1'b1);
    reset_check_shell(test, shell_now, -1);
    reset_check_domains(test, '{"Ethernet"}, '{"egress_write_0"});
  endtask

  // Egress PLL lock lost under one-cell frames, until the Ethernet reset falls just before a
  // frame's first beat. The lanes offer beats for two clocks after the reset, because
  // egress_ready is registered on both sides of the port, and the bridge must write none of them.
  // A continuation beat is refused anyway, since the reset closes the open frame.
  task automatic test_reset_ethernet_beat_edge(string test);
    longint delta[COUNTERS];
    longint shell_now[16];
    longint offered_before;
    real    lost_at;
    real    waited_from;
    int     cut_ports;
    int     attempt;
    int     first;

    reset_snapshot();
    model.lenient_order = 1'b1;
    first = allocate_sources(32);
    for (int s = 0; s < 32; s++) map_source(first + s, (first + s) % PORTS);
    for (int link = 0; link < LINKS; link++) begin
      for (int f = 0; f < 300 * scale; f++) begin
        int source;
        source = first + 16 * link + $urandom_range(15);
        traffic.add_frame(link, source, source % PRIORITIES, $urandom_range(PAYLOAD_BYTES, 1));
      end
      traffic.interleave(link, 6);
    end
    start_traffic();
    offered_before = reset_first_beats_in_reset;

    // retry while no lane had a first beat at the reset edge
    for (attempt = 1; attempt <= 12 && reset_first_beats_in_reset == offered_before; attempt++) begin
      waited_from = $realtime;
      do @(posedge dut.core_clk);
      while ((dut.egress_valid & dut.egress_first) == '0 && $realtime - waited_from < 100_000.0);
      if ((dut.egress_valid & dut.egress_first) == '0) begin
        fail($sformatf("%s: no frame left the core for 100 us", test));
        break;
      end
      cut_ports = reset_allow_cuts(1'b1);
      dut.egress_pll.pll.unlock_hold = 1'b1;
      wait (!dut.egress_locked);
      lost_at = $realtime;
      reset_allow_cuts_at_edge();
      $display("[%0t] %s: egress PLL lock dropped, attempt %0d, %0d ports sending", $time, test, attempt,
               cut_ports);
      #1_000;
      reset_check_lock_delay(test, lost_at);
      $display("[%0t] %s: %0d first beats offered to a bridge in reset", $time, test,
               reset_first_beats_in_reset - offered_before);
      #1_000;
      dut.egress_pll.pll.unlock_hold = 1'b0;
      while (reset_ethernet_release < lost_at && $realtime - lost_at < 100_000.0) #100;
      if (reset_ethernet_release < lost_at) begin
        fail($sformatf("%s: the Ethernet domain never left reset", test));
        break;
      end
      #5_000;
    end
    if (reset_first_beats_in_reset == offered_before)
      fail($sformatf("%s: no first beat reached a bridge in reset in %0d attempts", test, attempt - 1));

    drain(3_000_000.0);
    #100_000;
    void'(reset_allow_cuts(1'b0));
    reset_read_deltas(delta, shell_now);
    reset_check_ingress(test, delta);
    reset_check_egress(test, delta, 1'b1);
    reset_check_shell(test, shell_now, -1);
    reset_check_domains(test, '{"Ethernet"}, '{"egress_write_0", "egress_write_1"});
  endtask

  // Core PLL lock lost in the clock in which the host bridge presents a read to the core. The
  // core never sees the request, which is cut off and answered with zero.
  logic [31:0] reset_edge_value;

  task automatic test_reset_core_lock_request(string test);
    logic [31:0] value;
    longint restarts_before[LINKS];
    real    start;
    real    took;

    reset_snapshot();
    for (int l = 0; l < LINKS; l++) begin
      restarts_before[l] = reset_restarts(l);
      reset_expect_restart(l);
    end

    // Drop LOCK at once, 1 ns after the request rises. The model otherwise drops it only at its
    // next half reference period, which falls on a core edge.
    reset_edge_value = 32'hDEAD_BEEF;
    fork
      register_read(REG_ID, reset_edge_value);
    join_none
    @(posedge dut.reg_request_valid);
    #1;
    if (!dut.reg_request_valid || !dut.core_rst_n)
      fail($sformatf("%s: no request presented to the core out of reset", test));
    start = $realtime;
    dut.core_pll.pll.unlock_hold = 1'b1;
    dut.core_pll.pll.locked = 1'b0;
    $display("[%0t] %s: core PLL lock dropped 1 ns after the host bridge presented a read of ID", $time, test);
    model.core_reset();
    #5_000;
    dut.core_pll.pll.unlock_hold = 1'b0;

    // the cut read is answered with zero, and the next one waits for the reset to end
    wait (requests_done == requests_made);
    if (!host_ok || reset_edge_value != 32'h0)
      fail($sformatf("%s: the read cut off by the core reset returned %08h", test, reset_edge_value));
    register_read(REG_ID, value);
    if (value != FIC_ID_VALUE) fail($sformatf("%s: the read after the core reset returned %08h", test, value));
    $display("[%0t] %s: cut read answered %08h, next read %08h", $time, test, reset_edge_value, value);

    wait_restart(0, restarts_before[0], 1_000_000.0, took);
    wait_restart(1, restarts_before[1], 1_000_000.0, took);
    $display("[%0t] %s: links back in service %0.1f us after the lock loss, link B %0.1f us after link A", $time,
             test, ($realtime - start) / 1000.0, took / 1000.0);
    reset_check_domains(test, '{"core", "SRAM", "link A", "link B"}, '{"register_bus_core"});

    // fresh traffic once the core is ready and its source table cleared, counted exactly
    wait_core_ready(3_000_000.0);
    model.finish_frames();
    read_counters(counters_before, shell_before);
    model.clear_counts();
    for (int s = 0; s < next_source; s++) model.map_history.delete(s);
    random_traffic(0, 8, 10 * scale, 1, 4);
    random_traffic(1, 8, 10 * scale, 1, 4);
    start_traffic();
    drain(2_000_000.0);
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
  endtask

  // Host alone, its clock stopped while a read reply is on its way out
  task automatic test_reset_host_clock(string test);
    logic [31:0] value;
    logic [31:0] timeout_before;
    real lost_clocks;
    real steady_clocks;
    real returned;
    bit  ok;

    reset_snapshot();
    register_read(REG_TIMEOUT, timeout_before);
    random_traffic(0, 8, 30 * scale, 1, 4);
    random_traffic(1, 8, 30 * scale, 1, 4);
    start_traffic();
    #5_000;

    // cut the reply after its first byte
    host.read_until_reply({4'h0, REG_ID}, ok);
    if (!ok) fail($sformatf("%s: no reply byte to the read", test));
    fork
      host.stop_clock(5_000.0);
    join_none
    #1;
    $display("[%0t] %s: host clock stopped with a read reply in flight", $time, test);
    wait (!host.clock_stopped);
    returned = $realtime;

    // the first command waits in the chip until the host domain leaves reset
    register_read(SHELL_STATUS, value);
    if (!host_ok || value[3:0] != 4'hF) fail($sformatf("%s: first read after the host reset returned %08h", test, value));
    if (reset_host_assert < returned - 5_000.0 || reset_host_release < returned) begin
      fail($sformatf("%s: the host domain was not reset by the clock loss", test));
    end else begin
      lost_clocks = (reset_host_assert - (returned - 5_000.0)) / RESET_CORE_CLOCK;
      steady_clocks = (reset_host_release - returned) / RESET_CORE_CLOCK;
      $display("[%0t] %s: host reset %0.1f core clocks after the clock stopped, released %0.1f after it returned, first read %0.0f host clocks later",
               $time, test, lost_clocks, steady_clocks, (reset_first_host_read - reset_host_release) * 0.06);
      if (lost_clocks < 32.0 || lost_clocks > 38.0)
        fail($sformatf("%s: host clock loss seen after %0.1f core clocks", test, lost_clocks));
      if (steady_clocks < 64.0 || steady_clocks > 128.0)
        fail($sformatf("%s: host reset released %0.1f core clocks after the clock returned", test, steady_clocks));
      if (reset_first_host_read - reset_host_release > 12.0 * 1000.0 / 60.0)
        fail($sformatf("%s: the waiting command was read %0.1f ns after the host reset ended", test,
                       reset_first_host_read - reset_host_release));
    end

    // core registers unchanged, and nothing else was reset
    register_read(REG_TIMEOUT, value);
    if (value != timeout_before) fail($sformatf("%s: TIMEOUT reads %0d after the host reset", test, value));
    drain(2_000_000.0);
    reset_check_domains(test, '{"host"}, '{"host_fifo"});
  endtask

  // The reset pin, which resets every domain, in mid-traffic with a reply in flight
  task automatic test_reset_pin(string test);
    logic [31:0] value;
    longint restarts_before[LINKS];
    real start;
    real took;
    int  cut_ports;
    bit  ok;

    reset_snapshot();
    model.lenient_order = 1'b1;
    register_write(REG_TIMEOUT, 32'd100);
    random_traffic(0, 8, 10 * scale + 20, 6, 28, 5);
    random_traffic(1, 8, 10 * scale + 20, 6, 28);
    start_traffic();
    reset_wait_backlog(test, 0, 32);
    reset_wait_frame_on_wire(test);
    for (int l = 0; l < LINKS; l++) begin
      restarts_before[l] = reset_restarts(l);
      reset_expect_restart(l);
    end

    // pull the pin while a read reply is going out and frames are on the wire
    host.read_until_reply({4'h0, REG_ID}, ok);
    if (!ok) fail($sformatf("%s: no reply byte to the read", test));
    cut_ports = reset_allow_cuts(1'b1);
    start = $realtime;
    reset_n = 1'b0;
    $display("[%0t] %s: reset pin pulled for 2 us with %0d ports sending", $time, test, cut_ports);
    traffic.queue[0].delete();
    traffic.queue[1].delete();
    model.core_reset();
    #100;
    host.drop_reply();

    // the first command is waiting in the chip when the pin is released
    fork
      register_read(REG_ID, reset_first_value);
    join_none
    #1_900;
    reset_n = 1'b1;
    wait (requests_done == requests_made);
    if (!host_ok || reset_first_value != FIC_ID_VALUE)
      fail($sformatf("%s: first read after the pin reset returned %08h", test, reset_first_value));
    $display("[%0t] %s: first command read %0.0f ns after the host reset ended", $time, test,
             reset_first_host_read - reset_host_release);
    if (reset_first_host_read < reset_host_release || reset_first_host_read - reset_host_release > 12.0 * 1000.0 / 60.0)
      fail($sformatf("%s: the waiting command was not read at once after the host reset", test));

    // every register back at its default
    register_read(REG_TIMEOUT, value);
    if (value != 32'(TIMEOUT_DEFAULT_TICKS)) fail($sformatf("%s: TIMEOUT reads %0d after the reset", test, value));
    for (int i = 0; i < SHELL_COUNTERS; i++) begin
      register_read(shell_address(i), value);
      if (value != 0) fail($sformatf("%s: shell counter %03h reads %0d after the reset", test, shell_address(i), value));
    end
    $display("[%0t] %s: core and shell registers at their defaults", $time, test);

    wait_restart(0, restarts_before[0], 1_000_000.0, took);
    wait_restart(1, restarts_before[1], 1_000_000.0, took);
    $display("[%0t] %s: links back in service %0.1f us after the pin, link B %0.1f us after link A", $time, test,
             ($realtime - start) / 1000.0, took / 1000.0);
    #100_000;
    void'(reset_allow_cuts(1'b0));
    reset_check_domains(test, '{"core", "SRAM", "link A", "link B", "Ethernet", "host", "shell"},
                        '{"link_fifo_read_a", "link_fifo_read_b", "t2_request", "t2_response", "register_bus_core",
                          "register_bus_shell", "host_fifo", "mac_0", "egress_write_0", "link_fifo_write_a",
                          "link_fifo_write_b"});

    // fresh traffic, counted exactly from here
    model.finish_frames();
    read_counters(counters_before, shell_before);
    model.clear_counts();
    model.lenient_order = 1'b0;
    for (int s = 0; s < next_source; s++) model.map_history.delete(s);
    reset_stall_limit(2_000_000.0);
    random_traffic(0, 8, 20 * scale, 1, 4);
    random_traffic(1, 8, 20 * scale, 1, 4);
    start_traffic();
    wait_core_ready(3_000_000.0);
    $display("[%0t] %s: core ready %0.1f us after the pin", $time, test, ($realtime - start) / 1000.0);
    drain(2_000_000.0);
    reset_stall_limit(1_000_000.0);
  endtask

  task automatic reset_tests(string name, inout bit found);
    case (name)
      "reset_link_a_command":   begin found = 1'b1; test_reset_link(name, 0, 1'b0); end
      "reset_link_b_command":   begin found = 1'b1; test_reset_link(name, 1, 1'b0); end
      "reset_link_a_clock":     begin found = 1'b1; test_reset_link(name, 0, 1'b1); end
      "reset_link_b_clock":     begin found = 1'b1; test_reset_link(name, 1, 1'b1); end
      "reset_core_command":     begin found = 1'b1; test_reset_core(name, 1'b0); end
      "reset_core_lock":        begin found = 1'b1; test_reset_core(name, 1'b1); end
      "reset_ethernet_command": begin found = 1'b1; test_reset_ethernet(name, 1'b0); end
      "reset_ethernet_lock":    begin found = 1'b1; test_reset_ethernet(name, 1'b1); end
      "reset_ethernet_frame_end": begin found = 1'b1; test_reset_ethernet_frame_end(name); end
      "reset_ethernet_beat_edge": begin found = 1'b1; test_reset_ethernet_beat_edge(name); end
      "reset_core_lock_request": begin found = 1'b1; test_reset_core_lock_request(name); end
      "reset_host_clock":       begin found = 1'b1; test_reset_host_clock(name); end
      "reset_pin":              begin found = 1'b1; test_reset_pin(name); end
      default: found = found;
    endcase
  endtask

`else

  // The stand-in has no domains of its own to reset
  task automatic reset_tests(string name, inout bit found);
    if (name.len() > 6 && name.substr(0, 5) == "reset_") begin
      found = 1'b1;
      fail("reset tests need the design, not the stand-in");
    end
  endtask

`endif
