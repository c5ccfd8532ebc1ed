// IDDRX2F testbench model

// D is sampled on both edges of ECLK, and each rising edge of SCLK presents
// four bits with Q0 the earliest and Q3 the latest. This follows the 4:1
// input gearing described in the ECP5 high-speed I/O interface documentation.
// The device adds pipeline delay before Q, which the model leaves out. Each
// ALIGNWD pulse delays the word by one more bit in the model, wrapping after four.
module IDDRX2F #(
  // The model has no global set and reset, so GSR is accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
) (
  /* verilator lint_on UNUSEDPARAM */
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  logic [6:0] samples;
  logic [1:0] slip;
  logic       previous_align;

  // Power up cleared
  initial begin
    samples        = '0;
    slip           = '0;
    previous_align = 1'b0;
  end

  // Sample on both edges, newest bit at the bottom
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) samples <= '0;
    else     samples <= {samples[5:0], D};
  end

  // Present four bits per SCLK
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'b0000;
      slip             <= '0;
      previous_align   <= 1'b0;
    end else begin
      previous_align <= ALIGNWD;
      if (ALIGNWD && !previous_align) slip <= slip + 2'd1;
      {Q0, Q1, Q2, Q3} <= samples[{1'b0, slip} +: 4];
    end
  end

endmodule
