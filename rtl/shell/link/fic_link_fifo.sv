// Link cell FIFO

module fic_link_fifo
  import fic_pkg::*;
  import fic_link_pkg::*;
(
  // link side
  input  logic                    link_clk,
  input  logic                    link_core_rst_n,
  input  logic                    beat_write,
  input  logic [1:0]              beat_index,
  input  logic [BEAT_BITS-1:0]    beat_data,
  input  logic                    cell_commit,
  output logic                    has_room,
  output logic [POINTER_BITS-1:0] cells_held,

  // core side
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    write_side_ready,
  output logic                    beat_valid,
  output logic [BEAT_BITS-1:0]    beat_out,
  input  logic                    beat_ready,
  output logic                    empty
);

  localparam int CELL_INDEX_BITS = POINTER_BITS - 1;

  logic                       commit_late;
  logic [POINTER_BITS-1:0]    write_cells;
  logic [POINTER_BITS-1:0]    write_cells_gray;
  logic [POINTER_BITS-1:0]    read_gray_link;
  logic [POINTER_BITS-1:0]    read_cells_link;

  logic [POINTER_BITS-1:0]    write_gray_core;
  logic [POINTER_BITS-1:0]    write_cells_core;
  logic [POINTER_BITS-1:0]    issue_cells;
  logic [1:0]                 issue_beat;
  logic [1:0]                 out_beat;
  logic [POINTER_BITS-1:0]    read_cells;
  logic [POINTER_BITS-1:0]    read_cells_gray;
  logic                       issue;

  logic                       ram_write;
  logic [CELL_INDEX_BITS+1:0] ram_write_address;
  logic [BEAT_BITS-1:0]       ram_write_data;

  // Commit whole cells only. The pointers follow the core reset alone,
  // so cells already committed survive a link reset. The count moves a clock
  // after the commit, in the edge that writes the last beat, because a clock
  // that stops between the two would otherwise show the core a cell whose
  // last beat is still the one from 128 cells before.
  always_ff @(posedge link_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) commit_late <= 1'b0;
    else               commit_late <= cell_commit;
  end

  always_ff @(posedge link_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      write_cells      <= '0;
      write_cells_gray <= '0;
    end else if (commit_late) begin
      write_cells      <= write_cells + 1'b1;
      write_cells_gray <= gray_from_binary(write_cells + 1'b1);
    end
  end

  // Bring the read count over for room and credits
  fic_bit_sync #(
    .WIDTH (POINTER_BITS)
  ) read_count_sync (
    .clk      (link_clk),
    .rst_n    (link_core_rst_n),
    .async_in (read_cells_gray),
    .sync_out (read_gray_link)
  );

  always_ff @(posedge link_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      read_cells_link <= '0;
      has_room        <= 1'b1;
    end else begin
      read_cells_link <= binary_from_gray(read_gray_link);
      has_room        <= cells_held < POINTER_BITS'(LINK_FIFO_CELLS);
    end
  end

  // Held cells change in the same clock as the wire count, so credits never run ahead
  assign cells_held = write_cells + POINTER_BITS'(commit_late) - read_cells_link;

  // Register the write port, so the block RAM can be placed anywhere on the die. The last
  // beat of a cell then lands one link clock after its commit.
  always_ff @(posedge link_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) ram_write <= 1'b0;
    else                  ram_write <= beat_write;
  end

  always_ff @(posedge link_clk) begin
    ram_write_address <= {write_cells[CELL_INDEX_BITS-1:0], beat_index};
    ram_write_data    <= beat_data;
  end

  // Cell storage, one read clock of latency
  fic_dual_clock_ram #(
    .DEPTH (LINK_FIFO_CELLS * BEATS_PER_CELL),
    .WIDTH (BEAT_BITS)
  ) cell_ram (
    .write_clk     (link_clk),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (core_clk),
    .read_enable   (issue),
    .read_address  ({issue_cells[CELL_INDEX_BITS-1:0], issue_beat}),
    .read_data     (beat_out)
  );

  // Bring the committed count over to the core
  fic_bit_sync #(
    .WIDTH (POINTER_BITS)
  ) write_count_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (write_cells_gray),
    .sync_out (write_gray_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) write_cells_core <= '0;
    else             write_cells_core <= binary_from_gray(write_gray_core);
  end

  // Read ahead into the RAM output register, once the write side has been reset with the core
  assign issue = write_side_ready && issue_cells != write_cells_core && (!beat_valid || beat_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_cells <= '0;
      issue_beat  <= '0;
      out_beat    <= '0;
      beat_valid  <= 1'b0;
    end else if (issue) begin
      {issue_cells, issue_beat} <= {issue_cells, issue_beat} + 1'b1;
      out_beat   <= issue_beat;
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // Release a cell when its last beat is taken
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_cells      <= '0;
      read_cells_gray <= '0;
    end else if (beat_valid && beat_ready && out_beat == 2'd3) begin
      read_cells      <= read_cells + 1'b1;
      read_cells_gray <= gray_from_binary(read_cells + 1'b1);
    end
  end

  assign empty = read_cells == write_cells_core;

endmodule
