// Dual-clock simple dual-port RAM for shell FIFOs

module fic_dual_clock_ram #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 144,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // Shell FIFOs are not part of the cycle match, so Yosys may choose the block RAM shape.
  logic [WIDTH-1:0] storage [DEPTH];

  always_ff @(posedge write_clk) begin
    if (write_enable) storage[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_data <= storage[read_address];
  end

endmodule
