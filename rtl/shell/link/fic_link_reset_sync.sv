// Reset synchronizer

module fic_link_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic [STAGES-1:0] hold;

  // Assert at once, release after STAGES clocks. The chain holds the reset active
  // high, so its last flop drives the reset pins of its loads with no inverter
  // LUT, and the placer puts that flop among them.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) hold <= '1;
    else              hold <= {hold[STAGES-2:0], 1'b0};
  end

  assign rst_n = !hold[STAGES-1];

endmodule
