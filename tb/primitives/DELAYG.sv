// DELAYG testbench model

// Fixed input delay of a PIO. The delay is left out, because the testbench
// models change their outputs 1 ns after the clock edge, far from the next one.
module DELAYG #(
  // verilator lint_off UNUSEDPARAM
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule
