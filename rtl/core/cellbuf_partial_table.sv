// Partial-frame table and timeout scanner

module cellbuf_partial_table
  import fic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // entry updates from the frame engine
  input  logic                          table_write_valid,
  input  logic [SLOT_BITS-1:0]          table_write_slot,
  input  logic                          table_write_set,
  input  logic [CONTEXT_BITS-1:0]       table_write_context,
  input  logic [STAMP_BITS-1:0]         table_write_stamp,

  // stamp for new frames
  output logic [STAMP_BITS-1:0]         stamp_now,

  // timeout retires
  input  logic [7:0]                    timeout_ticks,
  output logic                          retire_valid,
  output logic [CONTEXT_BITS-1:0]       retire_context,
  output logic [SLOT_BITS-1:0]          retire_head,
  output logic [STAMP_BITS-1:0]         retire_stamp,
  input  logic                          retire_ready,

  output logic                          ready
);

  typedef struct packed {
    logic                    valid;
    logic [CONTEXT_BITS-1:0] context_number;
    logic [STAMP_BITS-1:0]   stamp;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  logic [$clog2(TICK_CLOCKS)-1:0] tick_count;
  logic                           tick;
  logic [SLOT_BITS-1:0]           clear_index;

  logic                 write_enable;
  logic [SLOT_BITS-1:0] write_address;
  entry_t               write_entry;

  logic [SLOT_BITS-1:0] scan_index;
  logic [SLOT_BITS-1:0] scan_pending_index;
  logic                 scan_pending;
  logic                 scan_read;
  entry_t               scan_entry;
  logic [7:0]           threshold;
  logic [STAMP_BITS-1:0] age;
  logic                 expired;

  // count 64 us ticks
  assign tick = tick_count == ($clog2(TICK_CLOCKS))'(TICK_CLOCKS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      stamp_now  <= '0;
    end else if (tick) begin
      tick_count <= '0;
      stamp_now  <= stamp_now + 1'b1;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // clear the table after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_index <= '0;
      ready       <= 1'b0;
    end else if (!ready) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == SLOT_BITS'(SLOTS - 1)) ready <= 1'b1;
    end
  end

  // write port
  always_comb begin
    write_enable  = 1'b1;
    write_address = clear_index;
    write_entry   = '0;
    if (ready) begin
      write_enable  = table_write_valid;
      write_address = table_write_slot;
      write_entry   = '{valid: table_write_set, context_number: table_write_context,
                        stamp: table_write_stamp};
    end
  end

  // Skip a scan read of the entry being written in the same clock, because the macro leaves
  // that read undefined. The scanner simply reads the entry on the next clock.
  assign scan_read = ready && !retire_valid && !(write_enable && write_address == scan_index);

  fic_ram_1r1w #(.DEPTH(SLOTS), .WIDTH(ENTRY_BITS), .MASK_WIDTH(1)) u_table (
    .clk,
    .write_enable,
    .write_address,
    .write_mask    (1'b1),
    .write_data    (write_entry),
    .read_enable   (scan_read),
    .read_address  (scan_index),
    .read_data     (scan_entry)
  );

  // compare age with the capped threshold
  assign threshold = timeout_ticks > 8'(TIMEOUT_MAX_TICKS) ? 8'(TIMEOUT_MAX_TICKS) : timeout_ticks;
  assign age       = stamp_now - scan_entry.stamp;
  assign expired   = scan_pending && !retire_valid && scan_entry.valid && age >= threshold;

  // scan one entry per clock
  // On a hit the scanner steps back to the entry after it, because the read issued in the
  // same clock is discarded while the retire is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index         <= '0;
      scan_pending       <= 1'b0;
      scan_pending_index <= '0;
    end else begin
      scan_pending <= scan_read;
      if (scan_read) begin
        scan_pending_index <= scan_index;
        scan_index         <= scan_index + 1'b1;
      end
      if (expired) scan_index <= scan_pending_index + 1'b1;
    end
  end

  // hold the retire request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid   <= 1'b0;
      retire_context <= '0;
      retire_head    <= '0;
      retire_stamp   <= '0;
    end else if (expired) begin
      retire_valid   <= 1'b1;
      retire_context <= scan_entry.context_number;
      retire_head    <= scan_pending_index;
      retire_stamp   <= scan_entry.stamp;
    end else if (retire_ready) begin
      retire_valid   <= 1'b0;
    end
  end

endmodule
