// Link input and credit output cells

module fic_link_phy
  import fic_link_pkg::*;
(
  input  logic                 forwarded_clk,
  input  logic [LANES-1:0]     lane_data,
  output logic                 credit_clk,
  output logic                 credit_data,

  output logic                 link_clk,
  output logic [4*LANES-1:0]   lane_nibbles,
  input  logic                 credit_bit
);

  logic edge_clk;

  // Edge clock and 150 MHz link clock
  ECLKSYNCB edge_sync (
    .ECLKI (forwarded_clk),
    .STOP  (1'b0),
    .ECLKO (edge_clk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (edge_clk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clk)
  );

  // Deserialize each lane, earliest bit in the high position
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    IDDRX2F deserializer (
      .D       (lane_data[lane]),
      .SCLK    (link_clk),
      .ECLK    (edge_clk),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (lane_nibbles[4*lane + 3]),
      .Q1      (lane_nibbles[4*lane + 2]),
      .Q2      (lane_nibbles[4*lane + 1]),
      .Q3      (lane_nibbles[4*lane])
    );
  end

  // Credit clock rises in the middle of each credit bit
  ODDRX1F credit_clk_out (
    .SCLK (link_clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (credit_clk)
  );

  ODDRX1F credit_data_out (
    .SCLK (link_clk),
    .RST  (1'b0),
    .D0   (credit_bit),
    .D1   (credit_bit),
    .Q    (credit_data)
  );

endmodule
