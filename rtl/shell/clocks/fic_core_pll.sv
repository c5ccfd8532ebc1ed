// Core and SRAM PLL

module fic_core_pll (
  input  logic reference_clk,
  output logic sram_clk,
  output logic core_clk,
  output logic capture_clk,
  output logic locked
);

  // VCO 600 MHz from 25 MHz. CLKOP 150 MHz and CLKOS 50 MHz share rising
  // edges. CLKOS2 is 150 MHz at +11.25 degrees (0.21 ns), the read capture
  // phase derived in the SRAM timing budget.
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (6),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (12),
    .CLKOS2_DIV    (4),
    .CLKOS3_DIV    (4),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (11),
    .CLKOS_FPHASE  (0),
    .CLKOS2_CPHASE (3),
    .CLKOS2_FPHASE (1),
    .FEEDBK_PATH   ("CLKOP")
  ) pll (
    .CLKI         (reference_clk),
    .CLKFB        (sram_clk),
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
    .CLKOP        (sram_clk),
    .CLKOS        (core_clk),
    .CLKOS2       (capture_clk),
    // spare outputs stay open
    // verilator lint_off PINCONNECTEMPTY
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
