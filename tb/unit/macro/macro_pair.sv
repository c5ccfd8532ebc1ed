// Macro comparison for one shape

module macro_pair #(
  parameter int DEPTH      = 512,
  parameter int WIDTH      = 36,
  parameter int MASK_WIDTH = 1,
  parameter int CYCLES     = 20000,
  parameter int SEED       = 1,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic clk,
  output logic done,
  output logic failed
);

  logic                    write_enable, read_enable;
  logic [ADDRESS_BITS-1:0] write_address, read_address;
  logic [MASK_WIDTH-1:0]   write_mask;
  logic [WIDTH-1:0]        write_data;
  logic [WIDTH-1:0]        expected_data, actual_data;

  fic_ram_1r1w_model #(.DEPTH(DEPTH), .WIDTH(WIDTH), .MASK_WIDTH(MASK_WIDTH)) model (
    .clk, .write_enable, .write_address, .write_mask, .write_data,
    .read_enable, .read_address, .read_data(expected_data)
  );

  fic_ram_1r1w #(.DEPTH(DEPTH), .WIDTH(WIDTH), .MASK_WIDTH(MASK_WIDTH)) implementation (
    .clk, .write_enable, .write_address, .write_mask, .write_data,
    .read_enable, .read_address, .read_data(actual_data)
  );

  // Draw an address, half the time from a small window so reads find recent writes
  function automatic logic [ADDRESS_BITS-1:0] draw_address();
    int unsigned value;
    value = $urandom;
    if (value[0]) return ADDRESS_BITS'((value >> 1) % (DEPTH < 16 ? DEPTH : 16));
    return ADDRESS_BITS'((value >> 1) % DEPTH);
  endfunction

  localparam int WORDS = (WIDTH + 31) / 32;

  function automatic logic [WIDTH-1:0] draw_data();
    // verilator lint_off UNUSEDSIGNAL
    // Random words are drawn 32 bits at a time and the excess is dropped.
    logic [WORDS*32-1:0] value;
    // verilator lint_on UNUSEDSIGNAL
    for (int word = 0; word < WORDS; word++) value[word * 32 +: 32] = $urandom;
    return value[WIDTH-1:0];
  endfunction

  int cycle, mismatches, reads;

  initial begin
    void'($urandom(SEED));
    cycle         = 0;
    mismatches    = 0;
    reads         = 0;
    done          = 1'b0;
    failed        = 1'b0;
    write_enable  = 1'b0;
    read_enable   = 1'b0;
    write_address = '0;
    read_address  = '0;
    write_mask    = '0;
    write_data    = '0;
  end

  // Check the outputs of the last edge, then drive new traffic, all on the falling edge.
  // Comparing every cycle checks that read data holds between reads.
  always @(negedge clk) begin
    logic                    next_write, next_read;
    logic [ADDRESS_BITS-1:0] next_write_address, next_read_address;
    logic [MASK_WIDTH-1:0]   next_mask;
    int                      next_mismatches;

    if (!done) begin
      next_mismatches = mismatches;
      if (actual_data !== expected_data) begin
        next_mismatches++;
        if (next_mismatches <= 3)
          $display("  %0d x %0d, mask %0d, cycle %0d: expected %h, got %h", DEPTH, WIDTH, MASK_WIDTH,
                   cycle, expected_data, actual_data);
      end
      mismatches <= next_mismatches;
      cycle      <= cycle + 1;
      if (read_enable) reads <= reads + 1;

      if (cycle + 1 == CYCLES) begin
        failed <= next_mismatches != 0;
        done   <= 1'b1;
        $display("%s %0d x %0d, mask %0d: %0d cycles, %0d mismatches",
                 next_mismatches != 0 ? "FAIL" : "PASS", DEPTH, WIDTH, MASK_WIDTH, CYCLES, next_mismatches);
      end

      // Draw the next access
      next_write         = ($urandom % 4) != 0;
      next_read          = ($urandom % 3) != 0;
      next_write_address = draw_address();
      next_read_address  = draw_address();
      next_mask          = ($urandom % 4 == 0) ? '1 : MASK_WIDTH'($urandom);

      // Move a colliding read, which is undefined on the macro
      if (next_write && next_read && next_read_address == next_write_address)
        next_read_address = ADDRESS_BITS'((int'(next_read_address) + 1) % DEPTH);

      write_enable  <= next_write;
      read_enable   <= next_read;
      write_address <= next_write_address;
      read_address  <= next_read_address;
      write_mask    <= next_mask;
      write_data    <= draw_data();
    end
  end

endmodule
