// Cell intake and row writes

module cellbuf_intake
  import fic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          enable,

  // link cells, four beats per cell
  input  logic [LINKS-1:0]              link_beat_valid,
  input  logic [LINKS-1:0][127:0]       link_beat_data,
  output logic [LINKS-1:0]              link_beat_ready,
  input  logic                          accept_enable,

  // cells to the lookahead queues
  output logic [LINKS-1:0]              intake_valid,
  output cell_header_t [LINKS-1:0]      intake_header,
  output logic [LINKS-1:0][SLOT_BITS-1:0] intake_slot,
  output logic [LINKS-1:0]              intake_slot_valid,
  input  logic [LINKS-1:0]              intake_ready,

  // slot allocation
  input  logic                          slot_available,
  input  logic                          slots_exhausted,
  output logic                          allocate,
  input  logic [SLOT_BITS-1:0]          allocated_slot,

  // cell array write port
  output logic                          row_write_enable,
  output logic [SLOT_BITS-1:0]          row_write_slot,
  output logic [ROW_BITS-1:0]           row_write_data
);

  logic [LINKS-1:0][1:0]           beat_index;
  logic [LINKS-1:0][3*BEAT_BITS-1:0] gathered;
  logic [LINKS-1:0][CELL_BITS-1:0] pending;
  logic [LINKS-1:0]                pending_valid;
  logic [LINKS-1:0]                beat_taken;

  logic [LINKS-1:0]                candidate;
  logic [LINKS-1:0]                grant;
  logic                            last_grant;
  logic                            granted_link;
  logic [CELL_BITS-1:0]            granted_cell;

  // take beats, holding beat 3 while the previous cell is pending
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    assign link_beat_ready[link] = enable && accept_enable
                                && (beat_index[link] != 2'd3 || !pending_valid[link]);
    assign beat_taken[link]      = link_beat_valid[link] && link_beat_ready[link];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_index[link]    <= '0;
        pending_valid[link] <= 1'b0;
      end else begin
        if (beat_taken[link]) beat_index[link] <= beat_index[link] + 1'b1;
        if (beat_taken[link] && beat_index[link] == 2'd3) pending_valid[link] <= 1'b1;
        else if (grant[link]) pending_valid[link] <= 1'b0;
      end
    end

    // gather beats 0 to 2, then complete the cell with beat 3
    always_ff @(posedge clk) begin
      if (beat_taken[link]) begin
        if (beat_index[link] == 2'd3) pending[link] <= {gathered[link], link_beat_data[link]};
        else gathered[link] <= {gathered[link][2*BEAT_BITS-1:0], link_beat_data[link]};
      end
    end

    // Wait for a spare slot rather than dropping the cell while frees are still on their way
    // into the list. The cell goes without a slot only when no slot is free anywhere.
    assign candidate[link] = pending_valid[link] && !intake_valid[link]
                          && (slot_available || slots_exhausted);
  end

  // alternate between links when both have a cell
  always_comb begin
    grant = '0;
    if (candidate[0] && candidate[1]) grant[last_grant ? 0 : 1] = 1'b1;
    else grant = candidate;
  end

  assign granted_link = grant[1];
  assign granted_cell = pending[granted_link];
  assign allocate     = |grant && slot_available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) last_grant <= 1'b0;
    else if (|grant) last_grant <= granted_link;
  end

  // pass the header and slot to the lookahead queue
  for (genvar link = 0; link < LINKS; link++) begin : g_output
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        intake_valid[link]      <= 1'b0;
        intake_header[link]     <= '0;
        intake_slot[link]       <= '0;
        intake_slot_valid[link] <= 1'b0;
      end else if (grant[link]) begin
        intake_valid[link]      <= 1'b1;
        intake_header[link]     <= pending[link][CELL_BITS-1 -: $bits(cell_header_t)];
        intake_slot[link]       <= allocated_slot;
        intake_slot_valid[link] <= slot_available;
      end else if (intake_ready[link]) begin
        intake_valid[link]      <= 1'b0;
      end
    end
  end

  // encode and write the row one clock after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) row_write_enable <= 1'b0;
    else row_write_enable <= allocate;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      row_write_slot <= allocated_slot;
      row_write_data <= ecc_encode_row(granted_cell);
    end
  end

endmodule
