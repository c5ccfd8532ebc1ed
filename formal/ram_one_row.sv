// Memory macro with one stored row, for the set-0 proof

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

  logic [WIDTH-1:0] row;

  // Left undriven on purpose: the flow turns it into a free value on every clock, so a read of any
  // other row may return any word the real row could hold.
  logic [WIDTH-1:0] other_row;

  initial begin
    row       = '0;
    read_data = '0;
  end

  // write row 0 only
  always_ff @(posedge clk) begin
    if (write_enable && write_address == '0)
      for (int s = 0; s < MASK_WIDTH; s++)
        if (write_mask[s]) row[s*SLICE +: SLICE] <= write_data[s*SLICE +: SLICE];
  end

  // read, one clock latency, output held between reads
  always_ff @(posedge clk) begin
    if (read_enable) read_data <= read_address == '0 ? row : other_row;
  end

endmodule
