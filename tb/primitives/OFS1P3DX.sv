// OFS1P3DX testbench model

// PIO output register with clock enable and asynchronous clear.
module OFS1P3DX #(
  // verilator lint_off UNUSEDPARAM
  // GSR only selects the global reset, which the testbench never pulses
  parameter string GSR = "ENABLED"
  // verilator lint_on UNUSEDPARAM
) (
  input  logic CD,
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
