// Simple dual-port memory macro, behavioral model

module fic_ram_1r1w #(
  parameter int DEPTH      = 512,
  parameter int WIDTH      = 36,
  parameter int MASK_WIDTH = 1,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,

  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [MASK_WIDTH-1:0]   write_mask,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  localparam int SLICE = WIDTH / MASK_WIDTH;

  logic [WIDTH-1:0] storage [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) storage[i] = '0;
    read_data = '0;
  end

  // write masked slices
  always_ff @(posedge clk) begin
    if (write_enable) begin
      for (int s = 0; s < MASK_WIDTH; s++)
        if (write_mask[s]) storage[write_address][s*SLICE +: SLICE] <= write_data[s*SLICE +: SLICE];
    end
  end

  // read, one clock latency, output held between reads
  always_ff @(posedge clk) begin
    if (read_enable) read_data <= storage[read_address];
  end

`ifndef SYNTHESIS
  // A read of the word being written in the same clock is undefined on the macro.
  always_ff @(posedge clk) begin
    if (read_enable && write_enable && read_address == write_address && |write_mask)
      $error("%m: read and write of address %0d in one clock", read_address);
  end
`endif

endmodule
