// Egress PLL

module fic_egress_pll (
  input  logic reference_clk,
  output logic ethernet_clk,
  output logic ethernet_clk_90,
  output logic locked
);

  // VCO 500 MHz from 25 MHz. CLKOS is CLKOP delayed by one VCO period, which
  // is 90 degrees at 125 MHz and centers TXC on the RGMII data.
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (4),
    .CLKOS2_DIV    (4),
    .CLKOS3_DIV    (4),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("DISABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (4),
    .CLKOS_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) pll (
    .CLKI         (reference_clk),
    .CLKFB        (ethernet_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (ethernet_clk),
    .CLKOS        (ethernet_clk_90),
    // spare outputs stay open
    // verilator lint_off PINCONNECTEMPTY
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
