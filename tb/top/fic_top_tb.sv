// Prototype top-level testbench

module fic_top_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import fic_pkg::*;
  import fic_ref_pkg::*;

  // Models keep their state in blocking assignments within one process per edge, and their
  // delays are computed while running.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */

  // links
  logic        link_a_clk;
  logic [9:0]  link_a_data;
  logic        link_a_credit_clk;
  logic        link_a_credit_data;
  logic        link_b_clk;
  logic [9:0]  link_b_data;
  logic        link_b_credit_clk;
  logic        link_b_credit_data;

  // tier-2 SRAM
  logic        sram_clk;
  logic        sram_clk_feedback;
  logic [17:0] sram_address;
  wire  [35:0] sram_dq;
  logic [3:0]  sram_byte_write_n;
  logic        sram_write_n;
  logic        sram_chip_enable_n;
  logic        sram_advance_load;
  logic        sram_output_enable_n;
  logic        sram_clock_enable_n;

  // ports, host and board
  logic [7:0]  rgmii_txc;
  logic [7:0]  rgmii_tx_ctl;
  logic [31:0] rgmii_txd;
  logic        host_clk;
  wire  [7:0]  host_data;
  logic        host_rxf_n;
  logic        host_txe_n;
  logic        host_rd_n;
  logic        host_wr_n;
  logic        host_oe_n;
  logic        host_siwu_n;
  logic        core_reference_clk;
  logic        egress_reference_clk;
  logic        reset_n;

`ifdef FIC_TOP_STANDIN
  fic_top_standin dut (.*);
`else
  fic_top dut (.*);
`endif

  fic_fabric_emulator #(.LINK(0)) link_a (
    .link_clk    (link_a_clk),
    .link_data   (link_a_data),
    .credit_clk  (link_a_credit_clk),
    .credit_data (link_a_credit_data)
  );

  fic_fabric_emulator #(.LINK(1)) link_b (
    .link_clk    (link_b_clk),
    .link_data   (link_b_data),
    .credit_clk  (link_b_credit_clk),
    .credit_data (link_b_credit_data)
  );

  fic_sram_model sram (
    .clk_out             (sram_clk),
    .address_out         (sram_address),
    .dq                  (sram_dq),
    .byte_write_n_out    (sram_byte_write_n),
    .write_n_out         (sram_write_n),
    .chip_enable_n_out   (sram_chip_enable_n),
    .advance_load_out    (sram_advance_load),
    .output_enable_n_out (sram_output_enable_n),
    .clock_enable_n_out  (sram_clock_enable_n)
  );

  for (genvar port = 0; port < PORTS; port++) begin : receivers
    fic_rgmii_receiver #(.PORT(port)) receiver (
      .txc    (rgmii_txc[port]),
      .tx_ctl (rgmii_tx_ctl[port]),
      .txd    (rgmii_txd[4 * port +: 4])
    );
  end

  fic_usb_host host (.*);

  // invariants and domain boundary checks on the design's internals
`ifndef FIC_TOP_STANDIN
`ifndef FIC_NETLIST
  fic_invariants invariants ();
  fic_boundary_checks boundary_checks ();
  fic_cell_accounting cell_accounting ();
`endif
`endif

`ifdef FIC_NETLIST
  // Hold the host data pins of the netlist released with +netlist_plant=1, so the run is seen to
  // fail on a fault inside the netlist. The net is named where the pads read it, because a force
  // on one of its aliases reaches no reader.
  initial if ($test$plusargs("netlist_plant")) force dut.\host.data_release  = 8'hFF;
`endif

  // board clocks, each a little off nominal
  localparam real CORE_REFERENCE_HALF = 20.0 * (1.0 + 12.0e-6);
  localparam real EGRESS_REFERENCE_HALF = 20.0 * (1.0 - 18.0e-6);
  localparam real SRAM_CLOCK_LOOP = 1.0;

  initial begin
    core_reference_clk = 1'b0;
    forever #(CORE_REFERENCE_HALF) core_reference_clk = ~core_reference_clk;
  end

  initial begin
    egress_reference_clk = 1'b0;
    #7.3;
    forever #(EGRESS_REFERENCE_HALF) egress_reference_clk = ~egress_reference_clk;
  end

  // SRAM clock returns through the board
  always @(sram_clk) sram_clk_feedback <= #(SRAM_CLOCK_LOOP) sram_clk;

  // test state
  typedef struct {
    string name;
    bit    passed;
    string message;
  } result_t;

  result_t results[$];
  string   test_names[$];
  string   case_names[$];
  int      scale = 1;
  real     reset_release;
  real     first_cell_time = -1.0;
  bit      bring_up_ok;
  string   bring_up_message;
  int      next_source = 1024;
  longint  counters_before[COUNTERS];
  longint  shell_before[16];
  int      error_mark;
  real     quiet_limit = 300_000.0;
  int      timeout_ticks = TIMEOUT_DEFAULT_TICKS;
  int      case_files;
  string   expect_names[$];
  longint  expect_values[$];
  bit      host_ok;
  bit      phase_check_shell;

  // per-priority drop counters as last read, with the per-reason counters read beside them
  typedef struct {
    longint reasons[COUNTERS];
    longint priorities[DROP_CODES][PRIORITIES];
  } counter_snapshot_t;

  longint            priority_read[DROP_CODES][PRIORITIES];
  counter_snapshot_t counter_snapshots[$];
  bit                priority_written[DROP_CODES];
  bit                priority_touched;

  // shell counters read each phase
  localparam int SHELL_COUNTERS = 13;

  function automatic logic [11:0] shell_address(int index);
    if (index < 4) return SHELL_CRC_DROPS_A + 12'(4 * index);
    if (index == 4) return SHELL_SRAM_PHASE_ERRORS;
    return SHELL_EGRESS_FRAMES_BASE + 12'(4 * (index - 5));
  endfunction

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // split a comma list
  function automatic void split_list(string text, ref string items[$]);
    string item;
    item = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (item.len() > 0) items.push_back(item);
        item = "";
      end else begin
        item = {item, string'(text[i])};
      end
    end
    if (item.len() > 0) items.push_back(item);
  endfunction

  // One process owns the host model and serves requests in order. Verilator inlines a task
  // with delays at every call, and this keeps the host transaction in one place.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  request_t    requests[$];
  int          requests_made;
  int          requests_done;
  logic [31:0] response_value;
  event        request_finished;

  initial forever begin
    request_t request;
    wait (requests.size() > 0);
    request = requests[0];
    if (request.write) host.write_register({4'h0, request.address}, request.data, host_ok);
    else host.read_register({4'h0, request.address}, response_value, host_ok);
    void'(requests.pop_front());
    requests_done++;
    -> request_finished;
  end

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    int ticket;
    note_counter_write(address);
    ticket = requests_made++;
    requests.push_back('{1'b1, address, value});
    while (requests_done <= ticket) @(request_finished);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    int ticket;
    ticket = requests_made++;
    requests.push_back('{1'b0, address, 32'h0});
    while (requests_done <= ticket) @(request_finished);
    value = response_value;
  endtask

  task automatic map_source(int source, int port);
    register_write(REG_MAP_INDEX, 32'(source));
    register_write(REG_MAP_DATA, 32'(port));
    model.map_write(source, port);
  endtask

  // A host write to a drop counter, per reason or per priority, breaks the sum of its reason.
  function automatic void note_counter_write(logic [11:0] address);
    int reason;
    reason = priority_drop_reason(address);
    for (int r = PRIORITY_DROP_FIRST; r <= PRIORITY_DROP_LAST; r++)
      if (address == REG_COUNTER_BASE + 12'(4 * model.drop_counter(drop_reason_t'(r)))) reason = r;
    if (reason >= PRIORITY_DROP_FIRST && reason <= PRIORITY_DROP_LAST) priority_written[reason] = 1'b1;
    if (reason >= 0 || address == SHELL_CONTROL) priority_touched = 1'b1;
  endfunction

  task automatic read_priority_drops(output longint values[DROP_CODES][PRIORITIES]);
    logic [31:0] value;
    foreach (values[reason, level]) values[reason][level] = 0;
    for (int reason = PRIORITY_DROP_FIRST; reason <= PRIORITY_DROP_LAST; reason++)
      for (int level = 0; level < PRIORITIES; level++) begin
        register_read(priority_drop_address(reason, level), value);
        values[reason][level] = longint'(value);
      end
  endtask

  // Every read of the counters also reads the per-priority counters and keeps both, so that a
  // phase finds the per-priority values that go with its counters_before. A per-priority counter
  // moves only with a drop, which moves its per-reason counter too, or with a host write or a
  // reset. The values of the read before are taken again when none of these came between, which
  // saves 72 reads where one phase ends and the next begins.
  task automatic read_counters(output longint core_values[COUNTERS], output longint shell_values[16]);
    logic [31:0] value;
    counter_snapshot_t snapshot;
    bit same;
    for (int i = 0; i < COUNTERS; i++) begin
      register_read(REG_COUNTER_BASE + 12'(4 * i), value);
      core_values[i] = longint'(value);
    end
    for (int i = 0; i < SHELL_COUNTERS; i++) begin
      register_read(shell_address(i), value);
      shell_values[i] = longint'(value);
    end
    same = counter_snapshots.size() > 0 && !priority_touched;
    if (same)
      for (int i = 0; i < COUNTERS; i++) if (counter_snapshots[$].reasons[i] != core_values[i]) same = 1'b0;
    if (same) priority_read = counter_snapshots[$].priorities;
    else read_priority_drops(priority_read);
    priority_touched = 1'b0;
    snapshot.reasons = core_values;
    snapshot.priorities = priority_read;
    counter_snapshots.push_back(snapshot);
    if (counter_snapshots.size() > 64) void'(counter_snapshots.pop_front());
  endtask

  // Find the per-priority values read with the given per-reason values, leaving out the newest
  // read, which is the end of the phase. Return -1 when there are none.
  function automatic int snapshot_of(longint reasons[COUNTERS]);
    for (int n = counter_snapshots.size() - 2; n >= 0; n--) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < COUNTERS; i++) if (counter_snapshots[n].reasons[i] != reasons[i]) same = 1'b0;
      if (same) return n;
    end
    return -1;
  endfunction

  // compare the per-priority changes over a phase whose counters started at counters_before
  function automatic void check_priority_phase(longint reason_delta[COUNTERS]);
    longint delta[DROP_CODES][PRIORITIES];
    int n;
    n = snapshot_of(counters_before);
    if (n < 0) begin
      fail("the per-priority drop counters were not read with the counters the phase started from");
      return;
    end
    foreach (delta[reason, level])
      delta[reason][level] = (priority_read[reason][level] - counter_snapshots[n].priorities[reason][level])
                             & 64'hFFFF_FFFF;
    model.check_priority_drops(delta, reason_delta, priority_written);
  endfunction

  // tier-1 set peers: contexts whose fold lands in one set, picked in one place
  function automatic int context_in_set(int set, int index);
    logic [6:0] upper;
    logic [8:0] lower;
    upper = 7'(index % 128);
    lower = 9'(set % T1_SETS) ^ {2'b00, upper};
    if (context_set({upper, lower}) != 9'(set)) $fatal(1, "context_in_set does not match context_set");
    return int'({upper, lower});
  endfunction

  function automatic int allocate_sources(int count);
    int first;
    first = next_source;
    next_source += count;
    return first;
  endfunction

  function automatic int random_length(int minimum_cells, int maximum_cells);
    int cells;
    cells = $urandom_range(maximum_cells, minimum_cells);
    if (cells == 1) return $urandom_range(PAYLOAD_BYTES, 1);
    if (cells == MAX_FRAME_CELLS) return $urandom_range(MAX_FRAME_BYTES, PAYLOAD_BYTES * (cells - 1) + 1);
    return $urandom_range(PAYLOAD_BYTES * cells, PAYLOAD_BYTES * (cells - 1) + 1);
  endfunction

  // frames on a set of sources, one link each
  task automatic random_traffic(int link, int sources, int frames, int minimum_cells, int maximum_cells,
                                int corrupt_percent = 0);
    int first;
    first = allocate_sources(sources);
    for (int s = 0; s < sources; s++) map_source(first + s, (first + s) % PORTS);
    for (int f = 0; f < frames; f++) begin
      int source;
      int length;
      int corrupt;
      source = first + $urandom_range(sources - 1);
      length = random_length(minimum_cells, maximum_cells);
      corrupt = ($urandom_range(99) < corrupt_percent) ? $urandom_range((length + 55) / 56 - 1) : -1;
      traffic.add_frame(link, source, source % PRIORITIES, length, corrupt);
    end
    traffic.interleave(link, 6);
  endtask

  // wait for the links to go idle and the frames to arrive
  task automatic drain(real limit);
    real start;
    real last_progress;
    longint last_cells;
    longint last_frames;
    start = $realtime;
    last_progress = $realtime;
    last_cells = 0;
    last_frames = 0;
    while (traffic.pending(0) > 0 || traffic.pending(1) > 0 ||
           link_a.slot_cell != null || link_b.slot_cell != null ||
           model.frames_outstanding(1'b0) > 0) begin
      longint cells;
      cells = link_a.cells_finished + link_b.cells_finished;
      if (cells != last_cells || model.frames_received != last_frames) begin
        last_cells = cells;
        last_frames = model.frames_received;
        last_progress = $realtime;
      end
      if ($realtime - last_progress > quiet_limit) begin
        // frames may be dropped for timing reasons only when conservation is the check
        if (!model.lenient_order || traffic.pending(0) > 0 || traffic.pending(1) > 0)
          fail($sformatf("no progress for %0.0f us: %0d and %0d cells waiting, %0d frames outstanding",
                         quiet_limit / 1000.0, traffic.pending(0), traffic.pending(1),
                         model.frames_outstanding(1'b0)));
        break;
      end
      if ($realtime - start > limit) begin
        fail("phase took too long");
        break;
      end
      #1000;
    end
    link_a.traffic_enable = 1'b0;
    link_b.traffic_enable = 1'b0;
    traffic.queue[0].delete();
    traffic.queue[1].delete();
  endtask

  task automatic wait_service(real limit);
    real start;
    start = $realtime;
    while (link_a.state != link_a.SERVICE || link_b.state != link_b.SERVICE) begin
      if ($realtime - start > limit) begin
        fail($sformatf("links not in service %0.0f us after a restart", limit / 1000.0));
        return;
      end
      #1000;
    end
  endtask

  // wait for a link to restart and come back into service
  task automatic wait_restart(int link, longint restarts_before, real limit, output real took);
    real start;
    start = $realtime;
    took = -1.0;
    forever begin
      longint restarts;
      bit in_service;
      restarts = (link == 0) ? link_a.restarts : link_b.restarts;
      in_service = (link == 0) ? link_a.state == link_a.SERVICE : link_b.state == link_b.SERVICE;
      if (restarts > restarts_before && in_service) begin
        took = $realtime - start;
        return;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("link %0d not back in service %0.0f us after a reset", link, limit / 1000.0));
        return;
      end
      #500;
    end
  endtask

  task automatic wait_core_ready(real limit);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      register_read(REG_STATUS, status);
      if (!host_ok) begin
        fail("host bridge not answering while waiting for the core");
        return;
      end
      if ((status & 32'h10) != 0) return;
      if ($realtime - start > limit) begin
        fail($sformatf("core not ready %0.0f us after reset", limit / 1000.0));
        return;
      end
      #20_000;
    end
  endtask

  // phase framing
  task automatic begin_phase(string name);
    $display("[%0t] phase %s: start", $time, name);
    phase_check_shell = 1'b1;
    error_mark = model.errors.size();
    model.print_mark = error_mark;
    model.clear_counts();
    model.lenient_order = 1'b0;
    foreach (priority_written[reason]) priority_written[reason] = 1'b0;
    expect_names.delete();
    expect_values.delete();
    read_counters(counters_before, shell_before);
    link_a.hold_origin = $realtime;
    link_b.hold_origin = $realtime;
  endtask

  task automatic start_traffic();
    link_a.hold_origin = $realtime;
    link_b.hold_origin = $realtime;
    link_a.traffic_enable = 1'b1;
    link_b.traffic_enable = 1'b1;
  endtask

  task automatic end_phase(string name, bit check_shell = 1'b1);
    longint counters_after[COUNTERS];
    longint shell_after[16];
    longint delta[COUNTERS];
    logic [31:0] value;
    result_t result;

    #20_000;
    read_counters(counters_after, shell_after);
    foreach (delta[i]) delta[i] = (counters_after[i] - counters_before[i]) & 64'hFFFF_FFFF;
    model.finish_frames();
    model.check_counters(delta);
    check_priority_phase(delta);
    check_expectations(delta);

    // shell counters
    if (check_shell) begin
      for (int link = 0; link < LINKS; link++) begin
        if (((shell_after[link] - shell_before[link]) & 64'hFFFF_FFFF) != model.crc_drops[link])
          fail($sformatf("CRC_DROPS link %0d is %0d, expected %0d", link,
                         shell_after[link] - shell_before[link], model.crc_drops[link]));
        if (((shell_after[2 + link] - shell_before[2 + link]) & 64'hFFFF_FFFF) != model.lost_cells[link])
          fail($sformatf("LOST_CELLS link %0d is %0d, expected %0d", link,
                         shell_after[2 + link] - shell_before[2 + link], model.lost_cells[link]));
      end
      if (shell_after[4] != shell_before[4])
        fail($sformatf("SRAM_PHASE_ERRORS rose by %0d", shell_after[4] - shell_before[4]));
      for (int port = 0; port < PORTS; port++)
        if (((shell_after[5 + port] - shell_before[5 + port]) & 64'hFFFF_FFFF) != model.frames_per_port[port])
          fail($sformatf("FRAMES_SENT%0d is %0d, frames seen %0d", port,
                         shell_after[5 + port] - shell_before[5 + port], model.frames_per_port[port]));
    end

    // quotas return to zero when traffic stops
    for (int port = 0; port < PORTS; port++) begin
      register_read(REG_PORT_USED_BASE + 12'(4 * port), value);
      if (value != 0) fail($sformatf("PORT_USED%0d is %0d after traffic", port, value));
    end
    register_read(REG_STATUS, value);
    if (value[1:0] != 2'b11 || !value[4]) fail($sformatf("STATUS %08h after traffic", value));

    $display("[%0t] phase %s: %0d cells delivered, %0d frames received, T2 accesses %0d, fills %0d, spills %0d, stalls %0d",
             $time, name, model.cells_delivered, model.frames_received, delta[COUNT_T2_ACCESSES],
             delta[COUNT_FILLS], delta[COUNT_SPILLS], delta[COUNT_STALL_CYCLES]);
    result.name = name;
    result.passed = model.errors.size() == error_mark;
    result.message = result.passed ? "" : model.errors[error_mark];
    results.push_back(result);
    $display("[%0t] %s %s%s", $time, result.passed ? "PASS" : "FAIL", name,
             result.passed ? "" : {": ", result.message});
  endtask

  // Expectations of a case file are checked for counters whose value does not depend on the
  // clock a cell arrives in, because cells reach the core only as fast as the link carries them.
  function automatic void check_expectations(longint delta[COUNTERS]);
    foreach (expect_names[e]) begin
      int index;
      bit timing_free;
      index = -1;
      for (int i = 0; i < COUNTERS; i++)
        if (counter_name(i).tolower() == {"count_", expect_names[e].tolower()}) index = i;
      if (index < 0) begin
        fail($sformatf("expectation names an unknown counter %s", expect_names[e]));
        continue;
      end
      timing_free = 1'b0;
      foreach (EXACT_COUNTERS[i]) if (EXACT_COUNTERS[i] == index) timing_free = 1'b1;
      if (!timing_free) begin
        $display("expect %s %0d: observed %0d, not checked at the top level", expect_names[e],
                 expect_values[e], delta[index]);
      end else if (delta[index] != expect_values[e]) begin
        fail($sformatf("expect %s %0d: observed %0d", expect_names[e], expect_values[e], delta[index]));
      end
    end
  endfunction

  // power-up, configuration and one probe frame
  task automatic bring_up();
    logic [31:0] value;
    bit ok;
    int probe;

    // start high so the falling edge reaches every asynchronous reset
    #1;
    reset_n = 1'b0;
    #2000;
    reset_n = 1'b1;
    reset_release = $realtime;
    $display("[%0t] reset released", $time);

    // probe frame, sent as soon as the link is in service
    probe = allocate_sources(1);
    traffic.add_frame(0, probe, 0, 40);
    link_a.traffic_enable = 1'b1;

    register_read(REG_ID, value);
    ok = host_ok;
    if (!ok || value != FIC_ID_VALUE) begin
      if (ok) bring_up_message = $sformatf("ID read returned %08h", value);
      else bring_up_message = "ID read timed out";
      if (model.errors.size() > 0) bring_up_message = {bring_up_message, ", first error: ", model.errors[0]};
      return;
    end
    host.bad_command(ok);
    map_source(probe, 0);
    register_write(REG_TIMEOUT, 32'(timeout_ticks));

    wait_core_ready(3_000_000.0);
    wait_service(1_000_000.0);
    while (model.frames_outstanding(1'b0) > 0 && $realtime - reset_release < 4_000_000.0) #10_000;
    if (link_a.first_credit_time > 0.0) first_cell_time = link_a.first_credit_time - reset_release;
    $display("[%0t] bring-up: first cell accepted %0.1f us after reset, links in service at %0.1f and %0.1f us",
             $time, first_cell_time / 1000.0, (link_a.service_time - reset_release) / 1000.0,
             (link_b.service_time - reset_release) / 1000.0);
    if (model.frames_outstanding(1'b0) > 0) begin
      bring_up_message = "probe frame never arrived";
      return;
    end
    if (model.errors.size() > 0) begin
      bring_up_message = model.errors[0];
      return;
    end
    bring_up_ok = 1'b1;
  endtask

  // tests

  task automatic test_init_time();
    if (first_cell_time < 0.0) fail("no cell was accepted after reset");
    else $display("R11: first accepted cell %0.3f ms after reset (tier-2 initialization takes 1.31 ms, then the free list is rebuilt)",
                  first_cell_time / 1.0e6);
  endtask

  task automatic test_short_frames();
    random_traffic(0, 12, 60 * scale, 1, 1);
    random_traffic(1, 12, 60 * scale, 1, 1);
    start_traffic();
    drain(2_000_000.0);
  endtask

  task automatic test_one_and_max();
    int first;
    first = allocate_sources(16);
    for (int s = 0; s < 16; s++) map_source(first + s, s % PORTS);
    for (int f = 0; f < 24 * scale; f++) begin
      int source;
      source = first + $urandom_range(15);
      traffic.add_frame(source % 2, source, 3, (f % 3 == 0) ? random_length(28, 28) : random_length(1, 1));
    end
    traffic.add_frame(first % 2, first, 3, MAX_FRAME_BYTES);
    traffic.add_frame((first + 1) % 2, first + 1, 3, MAX_FRAME_BYTES);
    traffic.interleave(0, 4);
    traffic.interleave(1, 4);
    start_traffic();
    drain(3_000_000.0);
  endtask

  task automatic test_both_links();
    link_a.corrupt_idle_percent = 3;
    link_b.corrupt_idle_percent = 3;
    random_traffic(0, 16, 40 * scale, 2, 6);
    random_traffic(1, 16, 40 * scale, 2, 6);
    start_traffic();
    drain(3_000_000.0);
    link_a.corrupt_idle_percent = 0;
    link_b.corrupt_idle_percent = 0;
  endtask

  task automatic test_crc_errors();
    int first;
    first = allocate_sources(8);
    for (int s = 0; s < 8; s++) map_source(first + s, s);
    // Four bad slots at most come in a row, because eight in a row is a link fault.
    for (int f = 0; f < 150 + 50 * scale; f++) begin
      traffic.add_frame(0, first + f % 8, 1, random_length(1, 1), f % 5 == 4 ? -1 : 0);
      if (f % 20 == 19) traffic.add_frame(0, first + f % 8, 1, random_length(3, 5), 1);
    end
    random_traffic(1, 8, 40 * scale, 1, 3);
    start_traffic();
    drain(3_000_000.0);
    $display("crc_errors: %0d cells with a bad CRC on link A", model.crc_drops[0]);
  endtask

  task automatic test_sequence_gaps();
    int first;
    first = allocate_sources(8);
    for (int s = 0; s < 8; s++) map_source(first + s, s);
    for (int f = 0; f < 40 * scale; f++) begin
      int source;
      int length;
      source = first + f % 8;
      length = random_length(1, 4);
      case (f % 4)
        1: traffic.add_frame(f % 2, source, 5, length, -1, $urandom_range((length + 55) / 56 - 1));
        2: begin
          traffic.skip_sequence(source, 5, $urandom_range(200, 1));
          traffic.add_frame(f % 2, source, 5, length);
        end
        default: traffic.add_frame(f % 2, source, 5, length);
      endcase
    end

    // close every context with a whole frame so no partial frame outlives the test
    for (int s = 0; s < 8; s++) traffic.add_frame(s % 2, first + s, 5, random_length(1, 2));
    traffic.interleave(0, 4);
    traffic.interleave(1, 4);
    start_traffic();
    drain(2_000_000.0);
  endtask

  // R6: a burst of one context after a miss, lookahead empty
  task automatic test_back_to_back();
    int first;
    first = allocate_sources(8);
    for (int s = 0; s < 8; s++) begin
      map_source(first + s, s);
      traffic.add_frame(0, first + s, 2, random_length(6, 12));
    end

    // space the bursts so the lookahead queue is empty when each starts
    begin
      int burst;
      burst = -1;
      foreach (traffic.queue[0][i]) begin
        if (traffic.queue[0][i].header.first) burst++;
        traffic.queue[0][i].hold_time = 20_000.0 * real'(burst);
      end
    end
    start_traffic();
    drain(2_000_000.0);
  endtask

  // R7: single cells for new contexts, stepping the arrival phase by an eighth of a core clock
  task automatic test_first_clock();
    int first;
    int count;
    count = 24 + 16 * scale;
    first = allocate_sources(count);
    for (int s = 0; s < count; s++) begin
      map_source(first + s, s % PORTS);
      traffic.add_frame(s % 2, first + s, 6, random_length(1, 2));
    end
    foreach (traffic.queue[0][i]) traffic.queue[0][i].hold_time = 3_000.0 * real'(i / 2) + 2.5 * real'(i);
    foreach (traffic.queue[1][i]) traffic.queue[1][i].hold_time = 3_000.0 * real'(i / 2) + 1.25 * real'(i);
    start_traffic();
    drain(2_000_000.0);
  endtask

  // R8: five contexts in one tier-1 set, four on link A and one on link B
  task automatic test_set_collision();
    int contexts[5];
    longint accesses_before;
    logic [31:0] value;
`ifndef FIC_NETLIST
`ifndef FIC_TOP_STANDIN
    bit measuring;
    longint spacing_total;
    int spacing_count;
    longint spacing_worst;
    int prefetch_fills;
    int unused_evictions;
`endif
`endif
    for (int round = 0; round < 2 * scale; round++) begin
      int set;
      set = $urandom_range(T1_SETS - 1);
      for (int i = 0; i < 5; i++) begin
        // upper bits 96 to 111 keep these sources clear of the allocated ones and the case files
        contexts[i] = context_in_set(set, 96 + (5 * round + i) % 16);
        map_source(contexts[i] >> 3, (contexts[i] >> 3) % PORTS);
      end
      for (int i = 0; i < 5; i++) if (!traffic.link_of.exists(contexts[i])) traffic.link_of[contexts[i]] = i == 4 ? 1 : 0;
      for (int f = 0; f < 6; f++)
        for (int i = 0; i < 5; i++)
          traffic.add_frame(traffic.link_of[contexts[i]], contexts[i] >> 3, contexts[i] & 7, random_length(1, 3));
    end
    traffic.interleave(0, 8);
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_T2_ACCESSES), value);
    accesses_before = longint'(value);

`ifndef FIC_NETLIST
`ifndef FIC_TOP_STANDIN
    // Time each operation entry from the one before, but only where an operation waited at every
    // slot start in between, so that gaps in the link's offer do not count. A victim that is
    // allocated (state not 0) and clean is a prefetched way that no operation has used yet.
    measuring = 1'b1;
    fork
      begin
        longint clock;
        longint last_entry;
        bit waited;
        clock = 0;
        last_entry = -1;
        waited = 1'b0;
        while (measuring) begin
          @(posedge dut.core_clk);
          clock++;
          if (dut.core.u_context.push_valid) begin
            if (!dut.core.u_context.decide_demand) prefetch_fills++;
            if (dut.core.u_context.decide_snapshot[dut.core.u_context.decide_way].state != 2'd0
                && !dut.core.u_context.decide_snapshot[dut.core.u_context.decide_way].dirty)
              unused_evictions++;
          end
          if (dut.core.u_context.entry_valid) begin
            if (waited && last_entry >= 0) begin
              spacing_total += clock - last_entry;
              spacing_count++;
              if (clock - last_entry > spacing_worst) spacing_worst = clock - last_entry;
            end
            last_entry = clock;
            waited = 1'b1;
          end else if (dut.core.u_context.ready && dut.core.u_context.phase == 2'd0
                       && !dut.core.u_context.waiting_valid && !dut.core.u_context.cell_available
                       && !dut.core.u_context.retire_available) begin
            waited = 1'b0;
          end
        end
      end
    join_none
`endif
`endif

    start_traffic();
    drain(2_000_000.0);
`ifndef FIC_NETLIST
`ifndef FIC_TOP_STANDIN
    measuring = 1'b0;
`endif
`endif
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_T2_ACCESSES), value);
    if (model.cells_delivered > 0) begin
      real per_cell;
      per_cell = real'((longint'(value) - accesses_before) & 64'hFFFF_FFFF) / real'(model.cells_delivered);
      $display("R8: %0.2f tier-2 accesses per cell over %0d cells", per_cell, model.cells_delivered);
      if (per_cell > 2.0) fail($sformatf("R8: %0.2f tier-2 accesses per cell, limit 2", per_cell));
    end

    // check the clocks per operation against the budget
`ifndef FIC_NETLIST
`ifndef FIC_TOP_STANDIN
    if (spacing_count == 0) begin
      fail("R8: no operation waited to enter, so the clocks per operation were not measured");
    end else begin
      real mean;
      mean = real'(spacing_total) / real'(spacing_count);
      $display("R8: %0.2f core clocks per operation (mean), worst %0d, over %0d waiting operations",
               mean, spacing_worst, spacing_count);
      $display("R8: %0d prefetch fills, %0d prefetched ways evicted before use", prefetch_fills, unused_evictions);
      if (mean > 5.0) fail($sformatf("R8: %0.2f core clocks per operation, limit 5", mean));
    end
`endif
`endif
  endtask

  // R4: remap a busy source with frames queued
  task automatic test_port_map();
    int source;
    int other;
    logic [31:0] value;
    source = allocate_sources(1);
    other = allocate_sources(1);
    map_source(source, 1);
    map_source(other, 1);
    for (int f = 0; f < 30 + 10 * scale; f++) begin
      traffic.add_frame(0, source, f % 2, random_length(3, 5));
      traffic.add_frame(1, other, 0, random_length(3, 5));
    end
    start_traffic();
    #10_000;
    map_source(source, 2);
    $display("[%0t] r4_port_map: source %0d remapped to port 2 with frames queued", $time, source);
    while (traffic.pending(0) > 0) #1000;

    // after the queue empties, new frames take the new port
    #300_000;
    for (int f = 0; f < 10; f++) traffic.add_frame(0, source, f % 2, random_length(1, 3));
    drain(2_000_000.0);
    register_write(REG_MAP_INDEX, 32'(source));
    register_read(REG_MAP_DATA, value);
    if (value[10:8] != 3'd2 || value[23:16] != 8'd0)
      fail($sformatf("MAP_DATA of source %0d is %08h, stored port 2 and no frames expected", source, value));
  endtask

  // R2: stop link A's clock mid-cell with its FIFO nearly full
  task automatic test_clock_stop();
    logic [31:0] value;
    longint restarts_before;
    real start;
    real took;
    model.lenient_order = 1'b1;
    register_write(REG_TIMEOUT, 32'd2);
    random_traffic(0, 16, 60 * scale + 60, 1, 4);
    random_traffic(1, 16, 60 * scale + 60, 1, 4);
    start_traffic();
    while (16'(link_a.sent_count - link_a.credit_count) < 16'd100 && traffic.pending(0) > 0) #200;
    if (traffic.pending(0) == 0) fail("R2: link A FIFO never came near full");
    link_a.stop_duration = 10_000.0;
    restarts_before = link_a.restarts;
    link_a.stop_after_slot_word = 10;
    start = $realtime;
    while (!link_a.stop_done && $realtime - start < 100_000.0) #100;
    if (!link_a.stop_done) fail("R2: link A clock never stopped");
    model.link_lost(0);
    #(link_a.stop_duration + 10.0);
    wait_restart(0, restarts_before, 1_000_000.0, took);
    if (took >= 0.0)
      $display("R2: link A back in service %0.1f us after its clock returned", took / 1000.0);
    drain(3_000_000.0);

    // partial frames are retired by the short timeout
    #600_000;
    register_read(REG_STATUS, value);
    if ((value & 32'h4) == 0) fail("R2: STATUS does not show link A lost");
    register_write(REG_STATUS, 32'h4);
    register_read(REG_STATUS, value);
    if ((value & 32'h4) != 0) fail("R2: link A lost bit did not clear");
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    link_a.stop_after_slot_word = -1;
    link_a.stop_done = 1'b0;
    phase_check_shell = 1'b0;
  endtask

  // R1: host link reset in mid-traffic
  task automatic test_link_reset();
    longint restarts_before;
    real took;
    model.lenient_order = 1'b1;
    register_write(REG_TIMEOUT, 32'd2);
    random_traffic(0, 16, 50 * scale + 50, 1, 4);
    random_traffic(1, 16, 50 * scale + 50, 1, 4);
    start_traffic();
    #20_000;
    link_a.uncertain_window = 1'b1;
    link_a.expect_restart = 1'b1;
    restarts_before = link_a.restarts;
    register_write(REG_CONTROL, 32'h1);
    wait_restart(0, restarts_before, 1_000_000.0, took);
    if (took >= 0.0) $display("R1: link A back in service %0.1f us after the reset command", took / 1000.0);
    drain(3_000_000.0);
    #600_000;
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    phase_check_shell = 1'b0;
  endtask

  // R3: Ethernet reset while a frame is on the wire
  task automatic test_ethernet_reset();
    real start;
    model.lenient_order = 1'b1;
    random_traffic(0, 16, 20 * scale + 20, 10, 28);
    random_traffic(1, 16, 20 * scale + 20, 10, 28);
    start_traffic();
    start = $realtime;
    while (!receivers[0].receiver.in_frame && $realtime - start < 500_000.0) #100;
    if (!receivers[0].receiver.in_frame) fail("R3: no frame reached port 0");
    register_write(SHELL_CONTROL, 32'h2);
    $display("[%0t] r3_ethernet_reset: Ethernet reset commanded mid-frame", $time);
    drain(3_000_000.0);
    phase_check_shell = 1'b0;
  endtask

  // host clock lost in the middle of a write
  task automatic test_host_reset();
    logic [31:0] value;
    real host_stop;
    host_stop = 5_000.0;
    void'($value$plusargs("host_stop_ns=%f", host_stop));
    random_traffic(0, 8, 30 * scale, 1, 4);
    random_traffic(1, 8, 30 * scale, 1, 4);
    start_traffic();
    #5_000;
    host.stop_clock_in_write({4'h0, REG_TIMEOUT}, 32'd77, host_stop);

    // first access after the host domain comes back
    register_read(REG_TIMEOUT, value);
    if (value != 32'(timeout_ticks)) fail($sformatf("TIMEOUT reads %0d after a discarded write", value));
    register_write(REG_TIMEOUT, 32'd300);
    register_read(REG_TIMEOUT, value);
    if (value != 32'(TIMEOUT_MAX_TICKS)) fail($sformatf("TIMEOUT of 300 reads back %0d", value));
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    drain(2_000_000.0);
  endtask

  // core reset mid-frame, then a clean phase on new sources
  task automatic test_core_reset();
    logic [31:0] value;
    longint restarts_a;
    longint restarts_b;
    real start;
    real took;
    model.lenient_order = 1'b1;
    random_traffic(0, 8, 10 * scale + 10, 10, 28);
    random_traffic(1, 8, 10 * scale + 10, 10, 28);
    start_traffic();
    start = $realtime;
    while (!receivers[1].receiver.in_frame && $realtime - start < 500_000.0) #100;
    link_a.uncertain_window = 1'b1;
    link_a.expect_restart = 1'b1;
    link_b.uncertain_window = 1'b1;
    link_b.expect_restart = 1'b1;
    restarts_a = link_a.restarts;
    restarts_b = link_b.restarts;
    start = $realtime;
    register_write(SHELL_CONTROL, 32'h1);
    traffic.queue[0].delete();
    traffic.queue[1].delete();
    model.core_reset();

    // first access after the reset
    register_read(REG_ID, value);
    if (value != FIC_ID_VALUE) fail($sformatf("first read after core reset returned %08h", value));
    wait_core_ready(3_000_000.0);
    wait_restart(0, restarts_a, 1_000_000.0, took);
    if (took >= 0.0) $display("[%0t] core_reset: link A in service, %0.1f us after core ready", $time, took / 1000.0);
    wait_restart(1, restarts_b, 1_000_000.0, took);
    $display("[%0t] core_reset: links in service and core ready %0.1f us after the command",
             $time, ($realtime - start) / 1000.0);
    #200_000;
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    model.finish_frames();
    read_counters(counters_before, shell_before);
    model.clear_counts();
    model.lenient_order = 1'b0;
    for (int s = 0; s < next_source; s++) model.map_history.delete(s);
    random_traffic(0, 8, 20 * scale, 1, 4);
    random_traffic(1, 8, 20 * scale, 1, 4);
    start_traffic();
    drain(2_000_000.0);
    phase_check_shell = 1'b0;
  endtask

  // cells from a case file; a comment line naming the columns comes before the cells
  task automatic test_case_file(string path);
    int file;
    string line;
    string columns[$];
    int lines;
    string name;
    int sources[int];
    ref_cell cells[$];
    int times[$];
    int earliest;
    int shift;

    name = base_name(path);
    begin_phase(name);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s can't be opened", path));
      end_phase(name);
      return;
    end

    // Move every context by the same XOR of its upper seven bits, which keeps each set
    // relation of the case and gives each file contexts that no earlier phase has touched.
    case_files++;
    shift = (case_files - 1) % 15 + 1;

    while ($fgets(line, file) != 0) begin
      string fields[$];
      split_words(line, fields);
      lines++;
      if (fields.size() == 0) continue;

      // comments, the column line and expectations
      if (fields[0].getc(0) == "#") begin
        int named;
        named = 0;
        foreach (fields[i]) if (fields[i] == "link" || fields[i] == "source" || fields[i] == "sequence") named++;
        if (named == 3) begin
          columns.delete();
          for (int i = 1; i < fields.size(); i++) columns.push_back(fields[i]);
        end
        continue;
      end
      if (fields[0] == "expect" && fields.size() == 3) begin
        expect_names.push_back(fields[1]);
        expect_values.push_back(longint'(fields[2].atoi()));
        continue;
      end
      if (!((fields[0].getc(0) >= "0" && fields[0].getc(0) <= "9") || fields[0].getc(0) == "-")) begin
        fail($sformatf("%s line %0d can't be parsed", path, lines));
        continue;
      end
      if (columns.size() == 0) begin
        fail($sformatf("%s line %0d: no column line before the first cell", path, lines));
        break;
      end
      if (fields.size() != columns.size()) begin
        fail($sformatf("%s line %0d: %0d fields for %0d columns", path, lines, fields.size(), columns.size()));
        continue;
      end

      // one cell
      begin
        ref_cell entry;
        int bytes;
        int source;
        int time_clocks;
        entry = new();
        entry.header = '0;
        bytes = PAYLOAD_BYTES;
        source = 0;
        time_clocks = 0;
        for (int i = 0; i < columns.size(); i++) begin
          int number;
          number = fields[i].atoi();
          case (columns[i])
            "time_clocks", "clock", "time": time_clocks = number;
            "link": begin
              if (fields[i] == "A" || fields[i] == "a") entry.link = 0;
              else if (fields[i] == "B" || fields[i] == "b") entry.link = 1;
              else entry.link = number;
            end
            "source":   source = number;
            "priority": entry.header.priority_level = PRIORITY_BITS'(number % PRIORITIES);
            "sequence": entry.header.sequence_number = SEQUENCE_BITS'(number % 256);
            "first":    entry.header.first = number != 0;
            "last":     entry.header.last = number != 0;
            "bytes":    bytes = number;
            "crc":      entry.corrupt_crc = number != 0;
            default:    fail($sformatf("%s: unknown column %s", path, columns[i]));
          endcase
        end
        if (bytes < 0 || bytes > 63) fail($sformatf("%s line %0d: byte count %0d", path, lines, bytes));
        if (source < 0 || source >= 8192) fail($sformatf("%s line %0d: source %0d", path, lines, source));
        if (entry.link < 0 || entry.link >= LINKS) begin
          fail($sformatf("%s line %0d: link %0d", path, lines, entry.link));
          continue;
        end
        entry.header.byte_count = 6'(bytes % 64);
        entry.header.source = SOURCE_BITS'((source ^ (shift << 6)) % 8192);
        for (int b = 0; b < PAYLOAD_BYTES; b++) entry.payload[447 - 8 * b -: 8] = 8'($urandom);
        sources[int'(entry.header.source)] = 1;
        cells.push_back(entry);
        times.push_back(time_clocks);
      end
    end
    $fclose(file);

    // times are core clocks from the earliest cell
    earliest = 0;
    foreach (times[i]) if (i == 0 || times[i] < earliest) earliest = times[i];
    foreach (cells[i]) begin
      cells[i].hold_time = 2_000.0 + 20.0 * real'(times[i] - earliest);
      traffic.add_cell(cells[i]);
    end
    $display("[%0t] %s: %0d cells, %0d expectations, contexts moved by %0d in their upper bits",
             $time, name, cells.size(), expect_names.size(), shift);
    foreach (sources[source]) map_source(source, source % PORTS);
    start_traffic();
    drain(2_000_000.0);
    if (model.open_frames() > 0)
      $display("%s: %0d frames left open, not checked for timeout", name, model.open_frames());
    end_phase(name);
  endtask

  function automatic string base_name(string path);
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") return path.substr(i + 1, path.len() - 1);
    return path;
  endfunction

  function automatic void split_words(string line, ref string fields[$]);
    string word;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line[i];
      if (character == " " || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (word.len() > 0) fields.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) fields.push_back(word);
  endfunction

  // per-priority drop counters: planted faults, frames built per context, and the helpers
  // that reach only the pins
  string  counter_plant = "";

  longint counter_built[int];

  function automatic bit counter_planted(string name);
    return counter_plant == name;
  endfunction

  function automatic void counter_read_plant(string name);
    void'($value$plusargs("counter_plant=%s", counter_plant));
    if (counter_plant != "") $display("[%0t] %s: planted fault %s", $time, name, counter_plant);
    counter_built.delete();
  endfunction

  function automatic void counter_add_frame(int link, int source, int priority_level, int length,
                                            int corrupt_cell = -1, int skip_cell = -1);
    int context_number;
    context_number = (source << 3) | priority_level;
    traffic.add_frame(link, source, priority_level, length, corrupt_cell, skip_cell);
    counter_built[context_number] = counter_built.exists(context_number) ? counter_built[context_number] + 1 : 1;
  endfunction

  // A frame whose last cell never comes, leaving the sequence where the last cell would have
  // taken it, so the context's next first cell makes an orphan frame and not a gap.
  function automatic void counter_frame_without_last(int link, int source, int priority_level, int cells);
    int context_number;
    context_number = (source << 3) | priority_level;
    traffic.add_frame(link, source, priority_level, PAYLOAD_BYTES * cells);
    void'(traffic.queue[link].pop_back());
    traffic.cells_built--;
    traffic.next_sequence[context_number] = (traffic.next_sequence[context_number] + 255) % 256;
  endfunction

  // one cell built by hand, in sequence for its context
  function automatic ref_cell counter_cell(int link, int source, int priority_level, bit first, bit last,
                                           int bytes);
    ref_cell entry;
    int context_number;
    context_number = (source << 3) | priority_level;
    if (!traffic.next_sequence.exists(context_number)) traffic.next_sequence[context_number] = 0;
    entry = new();
    entry.link = link;
    entry.header = '0;
    entry.header.source = SOURCE_BITS'(source);
    entry.header.priority_level = PRIORITY_BITS'(priority_level);
    entry.header.sequence_number = SEQUENCE_BITS'(traffic.next_sequence[context_number]);
    entry.header.first = first;
    entry.header.last = last;
    entry.header.byte_count = 6'(bytes % 64);
    for (int b = 0; b < PAYLOAD_BYTES; b++) entry.payload[447 - 8 * b -: 8] = 8'($urandom);
    traffic.next_sequence[context_number] = (traffic.next_sequence[context_number] + 1) % 256;
    traffic.link_of[context_number] = link;
    traffic.add_cell(entry);
    return entry;
  endfunction

  task automatic counter_read(output longint values[DROP_CODES][PRIORITIES]);
    read_priority_drops(values);
  endtask

  function automatic int counter_priorities_hit(longint values[DROP_CODES][PRIORITIES], int reason);
    int hit;
    hit = 0;
    for (int level = 0; level < PRIORITIES; level++) if (values[reason % DROP_CODES][level] != 0) hit++;
    return hit;
  endfunction

  // every reason named must have been produced at two or more priorities
  function automatic void counter_require_spread(string name, longint values[DROP_CODES][PRIORITIES],
                                                 int first_reason, int last_reason);
    for (int reason = first_reason; reason <= last_reason; reason++) begin
      int hit;
      hit = counter_priorities_hit(values, reason);
      $display("[%0t] %s: %s at %0d priorities (%0d %0d %0d %0d %0d %0d %0d %0d)", $time, name, reason_name(reason),
               hit, values[reason][0], values[reason][1], values[reason][2], values[reason][3], values[reason][4],
               values[reason][5], values[reason][6], values[reason][7]);
      if (hit < 2) fail($sformatf("%s: %s produced at %0d priorities, two or more needed", name, reason_name(reason), hit));
    end
  endfunction

  // Addresses of codes 0, 1 and 11 to 15 and the reserved range read zero and ignore writes.
  task automatic counter_check_unused(string name, bit all_codes);
    logic [31:0] value;
    int checked;
    int codes[$];
    codes = all_codes ? '{0, 1, 11, 12, 13, 14, 15} : '{0, 1, 11, 15};
    checked = 0;
    foreach (codes[c])
      for (int level = 0; level < PRIORITIES; level++) begin
        logic [11:0] address;
        address = priority_drop_address(codes[c], level);
        register_write(address, 32'hA5C3_0000 | 32'(address));
        register_read(address, value);
        if (value != 0 || counter_planted("unused_reads"))
          fail($sformatf("%s: address %03h of code %0d reads %08h after a write", name, address, codes[c], value));
        checked++;
      end
    for (int address = 'h200; address <= 'h2FC; address += all_codes ? 4 : 28) begin
      register_write(12'(address), 32'h5A3C_0000 | 32'(address));
      register_read(12'(address), value);
      if (value != 0) fail($sformatf("%s: reserved address %03h reads %08h after a write", name, address, value));
      checked++;
    end
    $display("[%0t] %s: %0d unused addresses read zero after a write", $time, name, checked);
  endtask

  // sequence, orphan and oversize drops at two priorities each, on a few sources
  task automatic counter_ingress_drops(int rounds);
    int first;
    first = allocate_sources(6);
    for (int s = 0; s < 6; s++) map_source(first + s, s % 7);
    for (int round = 0; round < rounds; round++) begin
      // a missing middle cell: a sequence drop, then orphan cells
      counter_add_frame(0, first, 2, 4 * PAYLOAD_BYTES, -1, 1);
      counter_add_frame(1, first + 1, 3, 3 * PAYLOAD_BYTES, -1, 1);

      // a first cell while a frame is open, and a lone middle cell
      counter_frame_without_last(0, first + 2, 4, 2);
      counter_add_frame(0, first + 2, 4, random_length(1, 3));
      counter_add_frame(1, first + 3, 5, 2 * PAYLOAD_BYTES, -1, 0);
      counter_add_frame(1, first + 3, 4, 2 * PAYLOAD_BYTES, -1, 0);

      // a frame past 1,518 bytes, and a bad byte count
      counter_add_frame(0, first + 4, 0, 1600);
      void'(counter_cell(1, first + 5, 1, 1'b1, 1'b1, 0));

      // whole frames around them
      for (int s = 0; s < 6; s++) counter_add_frame(s % 2, first + s, s % 2 == 0 ? 6 : 7, random_length(1, 4));
    end

    // close every context with a whole frame
    counter_add_frame(0, first, 2, random_length(1, 2));
    counter_add_frame(1, first + 1, 3, random_length(1, 2));
    counter_add_frame(0, first + 2, 4, random_length(1, 2));
    counter_add_frame(1, first + 3, 5, random_length(1, 2));
    counter_add_frame(1, first + 3, 4, random_length(1, 2));
    traffic.interleave(0, 4);
    traffic.interleave(1, 4);
  endtask

  // short exact drops of three reasons and a sample of the unused addresses, for the smoke set
  task automatic test_counter_smoke(string name);
    counter_read_plant(name);
    counter_check_unused(name, 1'b0);
    counter_ingress_drops(1);
    start_traffic();
    drain(2_000_000.0);
    counter_require_spread(name, model.priority_drops, int'(DROP_SEQUENCE), int'(DROP_OVERSIZE));

    // planted fault: the prediction charges one sequence drop to the next priority
    if (counter_planted("model_priority")) begin
      model.priority_drops[DROP_SEQUENCE][2]--;
      model.priority_drops[DROP_SEQUENCE][3]++;
    end
  endtask

  // directed test groups, left out of a netlist build because they may reach the design's
  // internals, which synthesis has flattened, and of the stand-in build, which runs only the
  // first smoke run
`ifndef FIC_NETLIST
`ifndef FIC_TOP_STANDIN
  `include "tests/trace.svh"
  `include "tests/buffer.svh"
  `include "tests/retire.svh"
  `include "tests/link_faults.svh"
  `include "tests/resets.svh"
  `include "tests/link_phases.svh"
  `include "tests/rates.svh"
  `include "tests/invariants.svh"
  `include "tests/counters.svh"
  `include "tests/trace2.svh"
  `include "tests/prefetch.svh"
  `include "tests/link_clocks.svh"

  // Run each group in a process of its own. Verilator inlines every task into the process that
  // calls it, and one process holding all the groups compiles for over ten minutes.
  string group_test;
  bit    group_found;
  int    group_running = -1;

  task automatic run_group(int group, string name, inout bit found);
    group_test = name;
    group_found = found;
    group_running = group;
    wait (group_running < 0);
    found = group_found;
  endtask

  initial forever begin wait (group_running == 0);  trace_tests(group_test, group_found);       group_running = -1; end
  initial forever begin wait (group_running == 1);  trace2_tests(group_test, group_found);      group_running = -1; end
  initial forever begin wait (group_running == 2);  buffer_tests(group_test, group_found);      group_running = -1; end
  initial forever begin wait (group_running == 3);  retire_tests(group_test, group_found);      group_running = -1; end
  initial forever begin wait (group_running == 4);  link_fault_tests(group_test, group_found);  group_running = -1; end
  initial forever begin wait (group_running == 5);  reset_tests(group_test, group_found);       group_running = -1; end
  initial forever begin wait (group_running == 6);  link_phase_tests(group_test, group_found);  group_running = -1; end
  initial forever begin wait (group_running == 7);  rate_tests(group_test, group_found);        group_running = -1; end
  initial forever begin wait (group_running == 8);  invariant_tests(group_test, group_found);   group_running = -1; end
  initial forever begin wait (group_running == 9);  counter_tests(group_test, group_found);     group_running = -1; end
  initial forever begin wait (group_running == 10); prefetch_tests(group_test, group_found);    group_running = -1; end
  initial forever begin wait (group_running == 11); link_clock_tests(group_test, group_found);  group_running = -1; end
`endif
`endif

  task automatic run_test(string name);
    begin_phase(name);
    case (name)
      "init_time":         test_init_time();
      "short_frames":      test_short_frames();
      "one_and_max":       test_one_and_max();
      "both_links":        test_both_links();
      "crc_errors":        test_crc_errors();
      "sequence_gaps":     test_sequence_gaps();
      "r6_back_to_back":   test_back_to_back();
      "r7_first_clock":    test_first_clock();
      "r8_set_collision":  test_set_collision();
      "r4_port_map":       test_port_map();
      "r2_clock_stop":     test_clock_stop();
      "r1_link_reset":     test_link_reset();
      "r3_ethernet_reset": test_ethernet_reset();
      "host_reset":        test_host_reset();
      "core_reset":        test_core_reset();
      "counter_smoke":     test_counter_smoke(name);
      default: begin
        bit found;
        found = 1'b0;
`ifndef FIC_NETLIST
`ifndef FIC_TOP_STANDIN
        for (int group = 0; group < 12; group++) run_group(group, name, found);
`endif
`endif
        if (!found) fail("no such test");
      end
    endcase
    end_phase(name, phase_check_shell);
  endtask

  // lane skew and slow drift
  task automatic set_up_links();
    for (int lane = 0; lane < 10; lane++) begin
      link_a.skew_quarters[lane] = lane_skew_quarters();
      link_b.skew_quarters[lane] = lane_skew_quarters();
    end
    link_a.drift_ppm = 40.0;
    link_a.drift_period = 170_000.0;
    link_b.drift_ppm = 30.0;
    link_b.drift_period = 230_000.0;
    link_b.start_offset = 0.77;
  endtask

  initial begin
    string list;
    int passed;
    int failed;

    model = new();
    traffic = new();
    void'($value$plusargs("scale=%d", scale));
    void'($value$plusargs("verbose=%d", model.verbose));
    void'($value$plusargs("errors_printed=%d", model.print_limit));
    if ($value$plusargs("tests=%s", list)) split_list(list, test_names);
    if ($value$plusargs("cases=%s", list)) split_list(list, case_names);
    set_up_links();
    reset_n = 1'b1;

    bring_up();
    if (!bring_up_ok) $display("[%0t] bring-up failed: %s", $time, bring_up_message);

    foreach (test_names[i]) begin
      if (!bring_up_ok) begin
        results.push_back('{test_names[i], 1'b0, {"bring-up failed: ", bring_up_message}});
        $display("FAIL %s: bring-up failed: %s", test_names[i], bring_up_message);
        continue;
      end
      run_test(test_names[i]);
    end
    foreach (case_names[i]) begin
      if (!bring_up_ok) begin
        results.push_back('{base_name(case_names[i]), 1'b0, {"bring-up failed: ", bring_up_message}});
        $display("FAIL %s: bring-up failed: %s", base_name(case_names[i]), bring_up_message);
        continue;
      end
      test_case_file(case_names[i]);
    end

    // summary
    $display("---- summary (seed-dependent traffic, scale %0d) ----", scale);
    if (first_cell_time < 0.0) $display("R11 first accepted cell after reset: none");
    else $display("R11 first accepted cell after reset: %0.3f ms", first_cell_time / 1.0e6);
    foreach (results[i]) begin
      if (results[i].passed) passed++;
      else failed++;
      $display("%s %s%s", results[i].passed ? "PASS" : "FAIL", results[i].name,
               results[i].passed ? "" : {": ", results[i].message});
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      save_coverage();
      $fatal(1, "top-level testbench: %0d failed", failed);
    end
    $finish;
  end

  // Write the coverage file before a failing end, because $fatal skips the normal write.
  task automatic save_coverage();
`ifdef FIC_COVERAGE
    $c("Verilated::threadContextp()->coveragep()->write();");
`endif
  endtask

  // flush the log every 50 us so progress shows while the simulation runs
  initial forever begin
    #50_000;
    $fflush();
  end

  // hard stop
  initial begin
    real limit;
    limit = 20_000_000.0;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    $display("FAIL simulation limit of %0.1f ms reached", limit / 1.0e6);
    $display("0 passed, 1 failed");
    save_coverage();
    $fatal(1, "simulation limit reached");
  end

endmodule
