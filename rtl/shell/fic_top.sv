// Egress reassembly prototype top level

module fic_top (
  // link A, left side, LVDS (positive leg named)
  input  logic        link_a_clk,
  input  logic [9:0]  link_a_data,
  output logic        link_a_credit_clk,
  output logic        link_a_credit_data,

  // link B, right side, LVDS
  input  logic        link_b_clk,
  input  logic [9:0]  link_b_data,
  output logic        link_b_credit_clk,
  output logic        link_b_credit_data,

  // tier-2 SRAM, pipelined, no turnaround
  output logic        sram_clk,
  input  logic        sram_clk_feedback,
  output logic [17:0] sram_address,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_write_n,
  output logic        sram_chip_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n,

  // RGMII transmit, eight ports
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  // USB FIFO host bridge, synchronous mode
  input  logic        host_clk,
  inout  wire  [7:0]  host_data,
  input  logic        host_rxf_n,
  input  logic        host_txe_n,
  output logic        host_rd_n,
  output logic        host_wr_n,
  output logic        host_oe_n,
  output logic        host_siwu_n,

  // board clocks and reset
  input  logic        core_reference_clk,
  input  logic        egress_reference_clk,
  input  logic        reset_n
);

endmodule
