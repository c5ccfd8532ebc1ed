// RGMII transmit pins

module fic_rgmii_transmit (
  input  logic       ethernet_clk,
  input  logic       ethernet_clk90,
  input  logic [7:0] tx_data,
  input  logic       tx_enable,
  input  logic       tx_error,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // Send the low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : data_pin
    ODDRX1F data_register (
      .D0   (tx_data[i]),
      .D1   (tx_data[i+4]),
      .SCLK (ethernet_clk),
      .RST  (1'b0),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F control_register (
    .D0   (tx_enable),
    .D1   (tx_enable ^ tx_error),
    .SCLK (ethernet_clk),
    .RST  (1'b0),
    .Q    (rgmii_tx_ctl)
  );

  // Drive TXC from the 90 degree clock so its edges sit mid-data
  ODDRX1F clock_register (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (ethernet_clk90),
    .RST  (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
