// Four-state check of the prototype after reset

module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // links
  logic        link_a_clk;
  logic [9:0]  link_a_data;
  wire         link_a_credit_clk;
  wire         link_a_credit_data;
  logic        link_b_clk;
  logic [9:0]  link_b_data;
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
  logic        host_clk;
  wire  [7:0]  host_data;
  logic        host_rxf_n;
  logic        host_txe_n;
  wire         host_rd_n;
  wire         host_wr_n;
  wire         host_oe_n;
  wire         host_siwu_n;
  logic        core_reference_clk;
  logic        egress_reference_clk;
  logic        reset_n;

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

  // Run lengths in ns, overridden by plusargs
  integer check_start = 20000;
  integer run_end     = 60000;
  integer plant       = 0;

  // Drive the board clocks
  initial core_reference_clk = 1'b0;
  always #20.000 core_reference_clk = ~core_reference_clk;

  initial egress_reference_clk = 1'b0;
  always #20.000 egress_reference_clk = ~egress_reference_clk;

  initial host_clk = 1'b0;
  always #8.333 host_clk = ~host_clk;

  // Drive the links with a 300 MHz forwarded clock and quiet lanes
  initial begin
    link_a_clk  = 1'b0;
    link_b_clk  = 1'b0;
    link_a_data = '0;
    link_b_data = '0;
  end

  always #1.667 link_a_clk = ~link_a_clk;
  always #1.667 link_b_clk = ~link_b_clk;

  // Hold the host FIFO idle
  initial begin
    host_rxf_n = 1'b1;
    host_txe_n = 1'b1;
  end

  // Count samples and unknowns per output group
  localparam GROUPS = 12;

  integer samples  [0:GROUPS-1];
  integer unknowns [0:GROUPS-1];
  reg     checking = 1'b0;

  initial
    for (int group = 0; group < GROUPS; group++) begin
      samples[group]  = 0;
      unknowns[group] = 0;
    end

  function automatic string group_name(input integer group);
    if (group < 8) return $sformatf("rgmii port %0d", group);
    case (group)
      8:       return "link A credit";
      9:       return "link B credit";
      10:      return "SRAM";
      default: return "host";
    endcase
  endfunction

  // Any X bit, or a Z bit where the pin must be driven, is unknown
  function automatic bit has_x(input logic [63:0] value);
    for (int i = 0; i < 64; i++)
      if (value[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  task automatic sample(input integer group, input logic [63:0] driven, input logic [63:0] released);
    if (!checking) return;
    samples[group] = samples[group] + 1;
    if (^driven === 1'bx || has_x(released)) begin
      unknowns[group] = unknowns[group] + 1;
      if (unknowns[group] <= 3)
        $display("FAIL %0d ns %s unknown: driven %h released %h",
                 $time, group_name(group), driven, released);
    end
  endtask

  // Sample each RGMII port on both edges of its own TXC
  for (genvar port = 0; port < 8; port++) begin : rgmii
    always @(rgmii_txc[port])
      sample(port, {rgmii_txc[port], rgmii_tx_ctl[port], rgmii_txd[4*port +: 4]}, '0);
  end

  // Sample the credit pairs on both edges of the credit clock
  always @(link_a_credit_clk) sample(8, {link_a_credit_clk, link_a_credit_data}, '0);
  always @(link_b_credit_clk) sample(9, {link_b_credit_clk, link_b_credit_data}, '0);

  // Sample the SRAM pins on both edges of the SRAM clock
  always @(sram_clk)
    sample(10, {sram_clk, sram_address, sram_byte_write_n, sram_write_n, sram_chip_enable_n,
                sram_advance_load, sram_output_enable_n, sram_clock_enable_n}, sram_dq);

  // Sample the host pins on the FIFO clock
  always @(posedge host_clk)
    sample(11, {host_rd_n, host_wr_n, host_oe_n, host_siwu_n}, host_data);

  // Reset, then check from check_start to run_end
  initial begin
    if ($value$plusargs("check_start=%d", check_start)) ;
    if ($value$plusargs("run_end=%d", run_end)) ;
    if ($value$plusargs("plant=%d", plant)) ;

    reset_n = 1'b0;
    $display("fourstate: reset asserted");
    #500;
    reset_n = 1'b1;
    $display("fourstate: reset released at %0d ns", $time);

    #(check_start - 500);
    checking = 1'b1;
    $display("fourstate: checking every output from %0d ns", $time);

    if (plant) begin
      #1000;
      $display("fourstate: planting X on host_rd_n");
      force host_rd_n = 1'bx;
      #100;
      release host_rd_n;
    end
  end

  // Report progress every 10 us
  always begin
    #10000;
    $display("fourstate: %0d ns, SRAM samples %0d, host samples %0d, RGMII port 0 samples %0d",
             $time, samples[10], samples[11], samples[0]);
  end

  // Score each group, where a group that never sampled fails
  integer passed = 0;
  integer failed = 0;

  initial begin
    #(run_end);
    for (int group = 0; group < GROUPS; group++) begin
      if (samples[group] > 0 && unknowns[group] == 0) begin
        passed = passed + 1;
        $display("PASS %s: %0d samples", group_name(group), samples[group]);
      end else begin
        failed = failed + 1;
        $display("FAIL %s: %0d samples, %0d unknown", group_name(group), samples[group], unknowns[group]);
      end
    end
    $display("fourstate: simulated %0d ns", $time);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) $fatal(1, "fourstate: unknown or unchecked outputs");
    $finish;
  end

endmodule
