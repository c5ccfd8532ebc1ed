// Link reset synchronizer

module fic_link_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic request,
  output logic rst_n,
  output logic in_reset
);

  logic [STAGES-1:0] hold;

  initial hold = '1;

  // Take the request from the core on the link clock, so the reset asserts and releases on link
  // clock edges. A stopped link clock takes it when it returns. The chain holds the reset active
  // high, so its last flop drives the reset pins of its loads with no inverter LUT, and the
  // placer puts that flop among them.
  always_ff @(posedge clk) hold <= {hold[STAGES-2:0], request};

  assign rst_n    = !hold[STAGES-1];
  assign in_reset = hold[STAGES-1];

endmodule
