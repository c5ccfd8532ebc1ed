// ODDRX1F testbench model

module ODDRX1F (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic d0_held;
  logic d1_held;

  // Take both bits at the rising edge, D0 for the high phase and D1 for the low phase
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      d0_held <= 1'b0;
      d1_held <= 1'b0;
    end else begin
      d0_held <= D0;
      d1_held <= D1;
    end
  end

  assign Q = SCLK ? d0_held : d1_held;

endmodule
