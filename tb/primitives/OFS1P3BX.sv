// OFS1P3BX testbench model

// PIO output register with clock enable and asynchronous preset.
module OFS1P3BX #(
  // verilator lint_off UNUSEDPARAM
  // GSR only selects the global reset, which the testbench never pulses
  parameter string GSR = "ENABLED"
  // verilator lint_on UNUSEDPARAM
) (
  input  logic PD,
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  output logic Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
