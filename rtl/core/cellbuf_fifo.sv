// Small register FIFO

module cellbuf_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  empty,
  output logic                  full,
  output logic [POINTER_BITS:0] level
);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    accept;
  logic                    release_entry;
  logic [POINTER_BITS:0]   count;

  assign empty     = count == 0;
  assign full      = count == (POINTER_BITS+1)'(DEPTH);
  assign head_data = entries[read_pointer];
  assign level     = count;

  // accept a push into a full FIFO only when an entry leaves in the same clock
  assign accept        = push && (!full || pop);
  assign release_entry = pop && !empty;

  // store entries
  always_ff @(posedge clk) begin
    if (accept) entries[write_pointer] <= push_data;
  end

  // move pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (accept) write_pointer <= POINTER_BITS'((int'(write_pointer) + 1) % DEPTH);
      if (release_entry) read_pointer <= POINTER_BITS'((int'(read_pointer) + 1) % DEPTH);
      count <= count + (POINTER_BITS+1)'(accept) - (POINTER_BITS+1)'(release_entry);
    end
  end

`ifndef SYNTHESIS
  // Report a push into a full FIFO, because the entry is lost.
  always_ff @(posedge clk) begin
    if (push && full && !pop) $error("%m: push into full FIFO");
  end
`endif

endmodule
