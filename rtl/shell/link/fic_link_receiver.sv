// Fabric link receiver and credit bridge

module fic_link_receiver
  import fic_pkg::*;
  import fic_link_pkg::*;
(
  // link pins
  input  logic                 forwarded_clk,
  input  logic [LANES-1:0]     lane_data,
  output logic                 credit_clk,
  output logic                 credit_data,

  // core clock domain
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 link_hold_reset,
  output logic                 link_beat_valid,
  output logic [BEAT_BITS-1:0] link_beat_data,
  input  logic                 link_beat_ready,
  output logic                 link_clock_toggle,
  output logic                 link_fault,
  output logic                 link_in_service,
  output logic                 link_aligned,
  output logic                 link_fifo_empty,
  output logic [31:0]          crc_drops,
  output logic [31:0]          lost_cells
);

  logic               link_clk;
  logic [4*LANES-1:0] lane_nibbles;
  logic               credit_bit;

  // I/O cells
  fic_link_phy phy (
    .forwarded_clk (forwarded_clk),
    .lane_data     (lane_data),
    .credit_clk    (credit_clk),
    .credit_data   (credit_data),
    .link_clk      (link_clk),
    .lane_nibbles  (lane_nibbles),
    .credit_bit    (credit_bit)
  );

  // Alignment, cells, FIFO and credits
  fic_link_fabric fabric (
    .link_clk          (link_clk),
    .lane_nibbles      (lane_nibbles),
    .credit_bit        (credit_bit),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_hold_reset   (link_hold_reset),
    .link_beat_valid   (link_beat_valid),
    .link_beat_data    (link_beat_data),
    .link_beat_ready   (link_beat_ready),
    .link_clock_toggle (link_clock_toggle),
    .link_fault        (link_fault),
    .link_in_service   (link_in_service),
    .link_aligned      (link_aligned),
    .link_fifo_empty   (link_fifo_empty),
    .crc_drops         (crc_drops),
    .lost_cells        (lost_cells)
  );

endmodule
