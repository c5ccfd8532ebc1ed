// Reset synchronizer

module fic_reset_sync #(
  parameter int STAGES    = 2,
  parameter bit HOLD_HIGH = 1'b0
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  localparam logic [STAGES-1:0] ASSERTED = HOLD_HIGH ? '1 : '0;

  logic [STAGES-1:0] chain;

  // Start asserted, as configuration leaves the flops. A chain whose clock comes from a PLL gets
  // no clock edge before lock, so without this value it depends on seeing its reset edge.
  initial chain = ASSERTED;

  // assert at once, release after STAGES clocks
  // A chain that holds the reset high drives its loads with no inverter LUT, and synthesis
  // cannot merge it with a plain chain on the same request.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) chain <= ASSERTED;
    else              chain <= {chain[STAGES-2:0], !ASSERTED[0]};
  end

  assign rst_n = chain[STAGES-1] ^ HOLD_HIGH;

endmodule
