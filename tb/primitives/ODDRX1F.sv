// ODDRX1F testbench model

// D0 is driven while SCLK is high and D1 while SCLK is low, both taken at
// the rising edge of SCLK. RST drives the output low.
module ODDRX1F #(
  // The model has no global set and reset, so GSR is accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
) (
  /* verilator lint_on UNUSEDPARAM */
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first;
  logic second;

  // Power up low
  initial begin
    first  = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = RST ? 1'b0 : (SCLK ? first : second);

endmodule
