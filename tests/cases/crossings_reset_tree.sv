// Reset crossing cases for the crossing check

module crossings_reset_tree #(
  parameter bit PLANT = 1'b0
) (
  input  logic       x_clk,
  input  logic       y_clk,
  input  logic       reset_request_n,
  output logic [7:0] y_count
);

  // X domain reset
  logic [1:0] x_chain;
  always_ff @(posedge x_clk or negedge reset_request_n) begin
    if (!reset_request_n) x_chain <= '0;
    else                  x_chain <= {x_chain[0], 1'b1};
  end
  wire x_rst_n = x_chain[1];

  // Y side, a counter that keeps its own reset and stops while X is in reset
  logic y_run;
  logic y_own_rst_n;

  always_ff @(posedge y_clk or negedge reset_request_n) begin
    if (!reset_request_n) y_own_rst_n <= 1'b0;
    else                  y_own_rst_n <= 1'b1;
  end

  if (PLANT) begin : planted
    // X reset asserted straight into a Y chain, whose output then gates Y data
    logic [1:0] y_chain;
    always_ff @(posedge y_clk or negedge x_rst_n) begin
      if (!x_rst_n) y_chain <= '0;
      else          y_chain <= {y_chain[0], 1'b1};
    end
    assign y_run = y_chain[1];
  end else begin : synchronized
    // X reset seen through a two-flop synchronizer on the Y clock
    logic y_meta;
    logic y_seen;
    always_ff @(posedge y_clk or negedge y_own_rst_n) begin
      if (!y_own_rst_n) begin
        y_meta <= 1'b0;
        y_seen <= 1'b0;
      end else begin
        y_meta <= x_rst_n;
        y_seen <= y_meta;
      end
    end
    assign y_run = y_seen;
  end

  always_ff @(posedge y_clk or negedge y_own_rst_n) begin
    if (!y_own_rst_n) y_count <= '0;
    else if (y_run)   y_count <= y_count + 1'b1;
  end

endmodule
