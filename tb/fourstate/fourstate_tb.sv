// Four-state check of the prototype after reset

// the core reset chain, flattened in the netlist
`ifdef FOURSTATE_NETLIST
`define FOURSTATE_CORE_CHAIN dut.\resets.core_reset.chain
`else
`define FOURSTATE_CORE_CHAIN dut.resets.core_reset.chain
`endif

module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Runs in Icarus on the netlist and in Verilator on the sources, so it keeps to what both take
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off WIDTHTRUNC */
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off ZERODLY */

  // links
  wire         link_a_clk;
  wire  [9:0]  link_a_data;
  wire         link_a_credit_clk;
  wire         link_a_credit_data;
  wire         link_b_clk;
  wire  [9:0]  link_b_data;
  wire         link_b_credit_clk;
  wire         link_b_credit_data;

  // tier-2 SRAM
  wire         sram_clk;
  wire  [17:0] sram_address;
  wire  [35:0] sram_dq;
  wire  [3:0]  sram_byte_write_n;
  wire         sram_write_n;
  wire         sram_chip_enable_n;
  wire         sram_advance_load;
  wire         sram_output_enable_n;
  wire         sram_clock_enable_n;

  // ports, host and board
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  reg          host_clk;
  wire  [7:0]  host_data;
  reg          host_rxf_n;
  reg          host_txe_n;
  wire         host_rd_n;
  wire         host_wr_n;
  wire         host_oe_n;
  wire         host_siwu_n;
  reg          core_reference_clk;
  reg          egress_reference_clk;
  reg          reset_n;

  fic_top dut (
    .link_a_clk           (link_a_clk),
    .link_a_data          (link_a_data),
    .link_a_credit_clk    (link_a_credit_clk),
    .link_a_credit_data   (link_a_credit_data),
    .link_b_clk           (link_b_clk),
    .link_b_data          (link_b_data),
    .link_b_credit_clk    (link_b_credit_clk),
    .link_b_credit_data   (link_b_credit_data),
    .sram_clk             (sram_clk),
    .sram_clk_feedback    (sram_clk),
    .sram_address         (sram_address),
    .sram_dq              (sram_dq),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_write_n         (sram_write_n),
    .sram_chip_enable_n   (sram_chip_enable_n),
    .sram_advance_load    (sram_advance_load),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_clock_enable_n  (sram_clock_enable_n),
    .rgmii_txc            (rgmii_txc),
    .rgmii_tx_ctl         (rgmii_tx_ctl),
    .rgmii_txd            (rgmii_txd),
    .host_clk             (host_clk),
    .host_data            (host_data),
    .host_rxf_n           (host_rxf_n),
    .host_txe_n           (host_txe_n),
    .host_rd_n            (host_rd_n),
    .host_wr_n            (host_wr_n),
    .host_oe_n            (host_oe_n),
    .host_siwu_n          (host_siwu_n),
    .core_reference_clk   (core_reference_clk),
    .egress_reference_clk (egress_reference_clk),
    .reset_n              (reset_n)
  );

  fourstate_link #(.LINK(0)) link_a (
    .link_clk    (link_a_clk),
    .link_data   (link_a_data),
    .credit_clk  (link_a_credit_clk),
    .credit_data (link_a_credit_data)
  );

  fourstate_link #(.LINK(1)) link_b (
    .link_clk    (link_b_clk),
    .link_data   (link_b_data),
    .credit_clk  (link_b_credit_clk),
    .credit_data (link_b_credit_data)
  );

  fourstate_sram sram (
    .clk_out             (sram_clk),
    .address_out         (sram_address),
    .dq                  (sram_dq),
    .write_n_out         (sram_write_n),
    .chip_enable_n_out   (sram_chip_enable_n),
    .output_enable_n_out (sram_output_enable_n)
  );

  // Run lengths in ns, overridden by plusargs. The core takes its first cell about 1.313 ms
  // after reset, once tier-2 initialization is done.
  integer check_start = 2000;
  integer run_end     = 1330000;
  integer status_read = 1320000;
  integer plant       = 0;
  integer signatures  = 0;

  // Drive the board clocks
  initial core_reference_clk = 1'b0;
  always #20.000 core_reference_clk = ~core_reference_clk;

  initial egress_reference_clk = 1'b0;
  always #20.000 egress_reference_clk = ~egress_reference_clk;

  initial host_clk = 1'b0;
  always #8.333 host_clk = ~host_clk;

  // ---------------------------------------------------------------------
  // USB FIFO bridge: register reads of ID early and of STATUS and two counters late

  reg [7:0] host_to_fpga [0:15];
  integer   host_bytes_queued = 0;
  integer   host_bytes_taken  = 0;
  reg [7:0] host_replies [0:15];
  integer   host_reply_count  = 0;
  reg [7:0] host_byte_out = 8'h00;

  assign host_data = !host_oe_n ? host_byte_out : 8'bz;

  task automatic queue_read(input [11:0] address);
    host_to_fpga[host_bytes_queued]     = 8'h52;
    host_to_fpga[host_bytes_queued + 1] = {4'h0, address[11:8]};
    host_to_fpga[host_bytes_queued + 2] = address[7:0];
    host_bytes_queued = host_bytes_queued + 3;
  endtask

  function automatic [31:0] reply_word(input integer index);
    reply_word = {host_replies[4 * index], host_replies[4 * index + 1],
                  host_replies[4 * index + 2], host_replies[4 * index + 3]};
  endfunction

  initial begin
    host_rxf_n = 1'b1;
    host_txe_n = 1'b1;
  end

  always @(posedge host_clk) begin
    if (!host_rd_n && !host_oe_n && !host_rxf_n) host_bytes_taken = host_bytes_taken + 1;
    if (!host_wr_n && !host_txe_n && host_reply_count < 16) begin
      host_replies[host_reply_count] = host_data;
      host_reply_count = host_reply_count + 1;
    end
  end

  always @(posedge host_clk) begin
    #1;
    host_rxf_n    = host_bytes_taken >= host_bytes_queued;
    host_txe_n    = 1'b0;
    host_byte_out = host_bytes_taken < host_bytes_queued ? host_to_fpga[host_bytes_taken] : 8'h00;
  end

  // ---------------------------------------------------------------------
  // Sample every output group on its own clock

  localparam GROUPS = 13;

  integer      samples  [0:GROUPS-1];
  integer      unknowns [0:GROUPS-1];
  reg   [63:0] signature [0:GROUPS-1];
  reg          checking = 1'b0;
  integer      frames [0:7];
  reg   [7:0]  control_last = 8'h0;

  initial begin : clear_counts
    integer group;
    for (group = 0; group < GROUPS; group = group + 1) begin
      samples[group]   = 0;
      unknowns[group]  = 0;
      signature[group] = 64'hCBF2_9CE4_8422_2325;
    end
    for (group = 0; group < 8; group = group + 1) frames[group] = 0;
  end

  function automatic string group_name(input integer group);
    if (group < 8) return $sformatf("rgmii port %0d", group);
    if (group == 8) return "link A credit";
    if (group == 9) return "link B credit";
    if (group == 10) return "SRAM";
    if (group == 11) return "host";
    return "core ports";
  endfunction

  // Any X bit, or a Z bit where the pin must be driven, is unknown, and the sample also goes
  // into a signature that the Verilator runs compare between seeds
  task automatic sample(input integer group, input [63:0] driven, input [63:0] released);
    if (checking) begin
      samples[group] = samples[group] + 1;
      signature[group] = (signature[group] ^ driven ^ {released[31:0], released[63:32]}) * 64'h100_0000_01B3;
      if (^driven === 1'bx || has_x(released)) begin
        unknowns[group] = unknowns[group] + 1;
        if (unknowns[group] <= 3)
          $display("FAIL %0d ns %0s unknown: driven %h released %h", $time, group_name(group),
                   driven, released);
      end
    end
  endtask

  function automatic has_x(input [63:0] value);
    integer i;
    has_x = 1'b0;
    for (i = 0; i < 64; i = i + 1)
      if (value[i] === 1'bx) has_x = 1'b1;
  endfunction

  // Sample each RGMII port on both edges of its own TXC, and count frame starts
  genvar port;
  for (port = 0; port < 8; port = port + 1) begin : rgmii
    always @(rgmii_txc[port]) begin
      sample(port, {rgmii_txc[port], rgmii_tx_ctl[port], rgmii_txd[4*port +: 4]}, 64'h0);
      if (checking && rgmii_tx_ctl[port] === 1'b1 && control_last[port] === 1'b0) frames[port] = frames[port] + 1;
      control_last[port] = rgmii_tx_ctl[port];
    end
  end

  // Sample the credit pairs on both edges of the credit clock
  always @(link_a_credit_clk) sample(8, {link_a_credit_clk, link_a_credit_data}, 64'h0);
  always @(link_b_credit_clk) sample(9, {link_b_credit_clk, link_b_credit_data}, 64'h0);

  // Sample the SRAM pins on both edges of the SRAM clock
  always @(sram_clk)
    sample(10, {sram_clk, sram_address, sram_byte_write_n, sram_write_n, sram_chip_enable_n,
                sram_advance_load, sram_output_enable_n, sram_clock_enable_n}, sram_dq);

  // Sample the host pins on the FIFO clock
  always @(posedge host_clk)
    sample(11, {host_rd_n, host_wr_n, host_oe_n, host_siwu_n}, host_data);

  // Sample the core's control outputs on the core clock, with the fields that a valid qualifies.
  // The port numbers are flattened first, because the netlist has no packed dimensions.
  wire [5:0] egress_port = dut.egress_port;

  always @(posedge dut.core_clk)
    sample(12, {dut.t2_request_valid, dut.link_beat_ready, dut.link_hold_reset, dut.egress_valid,
                dut.reg_response_valid,
                dut.t2_request_valid ? {dut.t2_request_write, dut.t2_request_context} : 17'h0,
                dut.egress_valid[0] ? {egress_port[2:0], dut.egress_first[0], dut.egress_last[0]} : 5'h0,
                dut.egress_valid[1] ? {egress_port[5:3], dut.egress_first[1], dut.egress_last[1]} : 5'h0},
           64'h0);

  // ---------------------------------------------------------------------
  // Reset, register reads and the planted fault

  initial begin
    if ($value$plusargs("check_start=%d", check_start)) ;
    if ($value$plusargs("run_end=%d", run_end)) ;
    if ($value$plusargs("status_read=%d", status_read)) ;
    if ($value$plusargs("plant=%d", plant)) ;
    if ($value$plusargs("signatures=%d", signatures)) ;

    reset_n = 1'b0;
    $display("fourstate: reset asserted");

    // The planted fault holds the core reset chain released from the start, so the core is
    // never reset, as it was before the chain had a start value
    if (plant) begin
      $display("fourstate: planting a core reset that is never asserted");
      force `FOURSTATE_CORE_CHAIN = 2'b11;
      #1;
      release `FOURSTATE_CORE_CHAIN ;
      #499;
    end else begin
      #500;
    end

    reset_n = 1'b1;
    $display("fourstate: reset released at %0d ns", $time);
  end

  initial begin
    #(check_start);
    checking = 1'b1;
    $display("fourstate: checking every output from %0d ns", $time);
    #(5000);
    $display("fourstate: reading ID");
    queue_read(12'h000);
  end

  initial begin
    #(status_read);
    $display("fourstate: reading STATUS, CELLS_ACCEPTED and FRAMES_SENT");
    queue_read(12'h008);
    queue_read(12'h100);
    queue_read(12'h108);
  end

  // Report progress every 50 us, with the signatures that the seeds compare
  always begin
    #50000;
    $display("fourstate: %0d ns, link A %0d and link B %0d count words, %0d tier-2 reads, %0d frames",
             $time, link_a.count_words, link_b.count_words, sram.reads, total_frames(0));
    if (signatures) print_signatures(0);
  end

  function automatic integer total_frames(input integer unused);
    integer p;
    total_frames = 0;
    for (p = 0; p < 8; p = p + 1) total_frames = total_frames + frames[p];
  endfunction

  task automatic print_signatures(input integer unused);
    integer group;
    for (group = 0; group < GROUPS; group = group + 1)
      $display("signature %0d ns %0s %h", $time, group_name(group), signature[group]);
  endtask

  // ---------------------------------------------------------------------
  // Score each group, where a group that never sampled fails, then what the run covered

  integer passed = 0;
  integer failed = 0;

  task automatic score(input ok, input string text);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %0s", text);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", text);
    end
  endtask

  initial begin : finish
    integer group;
    #(run_end);
    for (group = 0; group < GROUPS; group = group + 1)
      score(samples[group] > 0 && unknowns[group] == 0,
            $sformatf("%0s: %0d samples, %0d unknown", group_name(group), samples[group], unknowns[group]));
    score(link_a.service_time > 0.0, $sformatf("link A in service at %0.0f ns, %0d count words",
                                                 link_a.service_time, link_a.count_words));
    score(link_b.service_time > 0.0, $sformatf("link B in service at %0.0f ns, %0d count words",
                                                 link_b.service_time, link_b.count_words));
    score(sram.reads > 0, $sformatf("tier-2: %0d SRAM writes, %0d reads", sram.writes, sram.reads));
    score(total_frames(0) > 0, $sformatf("RGMII: %0d frames started", total_frames(0)));
    score(host_reply_count == 16 && reply_word(0) == 32'h4649_4301,
          $sformatf("host: %0d reply bytes, ID %h, STATUS %h, CELLS_ACCEPTED %0d, FRAMES_SENT %0d",
                    host_reply_count, reply_word(0), reply_word(1), reply_word(2), reply_word(3)));
    if (signatures) print_signatures(0);
    $display("fourstate: simulated %0d ns", $time);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
