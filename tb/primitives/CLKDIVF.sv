// CLKDIVF testbench model

// Only DIV "2.0" is modelled. The output rises on every second rising edge
// of CLKI, RST holds it low, and an ALIGNWD pulse slips it by one input cycle.
module CLKDIVF #(
  // The model has no global set and reset, so GSR is accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  /* verilator lint_on UNUSEDPARAM */
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  logic divided;
  logic slip_request;
  logic previous_align;

  // Power up low and reject other ratios
  initial begin
    divided        = 1'b0;
    slip_request   = 1'b0;
    previous_align = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV \"2.0\" only, got %s", DIV);
  end

  // Divide by two, skipping one toggle per slip
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided        <= 1'b0;
      slip_request   <= 1'b0;
      previous_align <= 1'b0;
    end else begin
      previous_align <= ALIGNWD;
      if (ALIGNWD && !previous_align) slip_request <= 1'b1;
      if (slip_request) slip_request <= 1'b0;
      else              divided      <= ~divided;
    end
  end

  assign CDIVX = divided;

endmodule
