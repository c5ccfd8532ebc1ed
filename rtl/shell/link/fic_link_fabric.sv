// Link receiver fabric logic

module fic_link_fabric
  import fic_pkg::*;
  import fic_link_pkg::*;
(
  // link clock domain
  input  logic                 link_clk,
  input  logic [4*LANES-1:0]   lane_nibbles,
  output logic                 credit_bit,

  // core clock domain
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 link_hold_reset,
  output logic                 link_beat_valid,
  output logic [BEAT_BITS-1:0] link_beat_data,
  input  logic                 link_beat_ready,
  output logic                 link_clock_toggle,
  output logic                 link_fault,
  output logic                 link_in_service,
  output logic                 link_aligned,
  output logic                 link_fifo_empty,
  output logic [31:0]          crc_drops,
  output logic [31:0]          lost_cells
);

  logic                    link_rst_n;
  logic                    link_core_rst_n;
  logic                    clock_toggle;
  logic [WORD_BITS-1:0]    word;
  logic                    aligned;
  logic                    in_service;
  logic                    fault;
  logic                    has_room;
  logic [POINTER_BITS-1:0] cells_held;
  logic                    beat_write;
  logic [1:0]              beat_index;
  logic [BEAT_BITS-1:0]    beat_data;
  logic                    cell_commit;
  logic [2:0]              cell_open;
  logic [2:0]              cell_open_core;
  logic [1:0]              open_cells_core;
  logic                    write_off;
  logic                    held_stopped;
  logic                    toggle_previous_core;
  logic [2:0]              toggle_quiet;
  logic [31:0]             stopped_cells;
  logic [31:0]             lost_wire;
  logic [15:0]             taken_count;
  logic [31:0]             crc_drops_gray;
  logic [31:0]             lost_cells_gray;
  logic [31:0]             crc_drops_gray_core;
  logic [31:0]             lost_cells_gray_core;

  // Link resets
  // The supervisor's hold ends service and holds the fault watch and the credit sender. The aligner,
  // the slots, the FIFO write pointer and the link counts follow a request that a core reset raises
  // and that holds until the link clock has taken it, so cells already committed survive a link
  // reset and the slots that the emulator finishes before its restart are still counted.
  logic hold_request;
  logic count_reset_request;
  logic count_reset_seen;
  logic link_stopped;
  logic hold_stopped;
  logic count_stopped;
  logic link_count_in_reset;
  logic counts_ready;

  // verilator lint_off PINCONNECTEMPTY
  fic_link_reset_sync link_reset (
    .clk             (link_clk),
    .request         (hold_request),
    .stopped_request (hold_stopped),
    .rst_n           (link_rst_n),
    .in_reset        ()
  );
  // verilator lint_on PINCONNECTEMPTY

  fic_link_reset_sync link_core_reset (
    .clk             (link_clk),
    .request         (count_reset_request),
    .stopped_request (count_stopped),
    .rst_n           (link_core_rst_n),
    .in_reset        (link_count_in_reset)
  );

  // Toggle on every link clock for the loss detector. The toggle has no reset, so it runs while
  // the rest of the link is held, and the core can see the clock return.
  initial clock_toggle = 1'b0;

  always_ff @(posedge link_clk) clock_toggle <= ~clock_toggle;

  // Align lanes and words
  fic_link_align align (
    .clk          (link_clk),
    .rst_n        (link_core_rst_n),
    .lane_nibbles (lane_nibbles),
    .freeze       (in_service),
    .word         (word),
    .aligned      (aligned)
  );

  // Decode words and slots
  fic_link_decode decode (
    .clk             (link_clk),
    .rst_n           (link_rst_n),
    .count_rst_n     (link_core_rst_n),
    .write_off       (write_off),
    .link_word       (word),
    .aligned         (aligned),
    .fifo_has_room   (has_room),
    .beat_write      (beat_write),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .cell_commit     (cell_commit),
    .cell_open       (cell_open),
    .in_service      (in_service),
    .fault           (fault),
    .taken_count     (taken_count),
    .crc_drops_gray  (crc_drops_gray),
    .lost_cells_gray (lost_cells_gray)
  );

  // Cell FIFO to the core clock
  fic_link_fifo fifo (
    .link_clk        (link_clk),
    .link_core_rst_n (link_core_rst_n),
    .write_off       (write_off),
    .beat_write      (beat_write),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .cell_commit     (cell_commit),
    .has_room        (has_room),
    .cells_held      (cells_held),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .write_side_ready (counts_ready),
    .beat_valid      (link_beat_valid),
    .beat_out        (link_beat_data),
    .beat_ready      (link_beat_ready),
    .empty           (link_fifo_empty)
  );

  // Credit words back to the emulator. The sender is held with the link, so the emulator
  // restarts only after the release and cannot go back to training while the receiver enters
  // service, and it finishes a slot that a stopped clock cut off before it sees a restart word.
  fic_link_credit credit (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .in_service (in_service),
    .taken_count (taken_count),
    .cells_held (cells_held),
    .credit_bit (credit_bit)
  );

  // Status to the core clock
  fic_bit_sync #(
    .WIDTH (4)
  ) status_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({clock_toggle, fault, in_service, aligned}),
    .sync_out ({link_clock_toggle, link_fault, link_in_service, link_aligned})
  );

  fic_bit_sync #(
    .WIDTH (64)
  ) counter_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({crc_drops_gray, lost_cells_gray}),
    .sync_out ({crc_drops_gray_core, lost_cells_gray_core})
  );

  // Count the cells open in the receiver when the link is held with its clock stopped
  fic_bit_sync #(
    .WIDTH (3)
  ) cell_open_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (cell_open),
    .sync_out (cell_open_core)
  );

  // Add the flags a clock ahead. They have been still for at least four core clocks when used.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) open_cells_core <= '0;
    else             open_cells_core <= 2'(cell_open_core[0]) + 2'(cell_open_core[1] || cell_open_core[2]);
  end

  // The toggle flips at nearly every core clock while the link clock runs, so four equal
  // samples mean it has stopped and the receiver, its open cells included, is frozen.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_previous_core <= 1'b0;
      toggle_quiet         <= '0;
    end else begin
      toggle_previous_core <= link_clock_toggle;
      if (link_clock_toggle != toggle_previous_core) toggle_quiet <= '0;
      else if (toggle_quiet != 3'd7)                 toggle_quiet <= toggle_quiet + 3'd1;
    end
  end

  // Register the hold for the link clock, starting set. The link clock runs before the core
  // clock's first edge, when the supervisor's flop may not yet show its reset value.
  initial hold_request = 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) hold_request <= 1'b1;
    else             hold_request <= link_hold_reset;
  end

  // Set the link resets directly only while the link clock is seen stopped. As the hold meets a
  // stopped clock, count the open cells and write them off on the link side in the same clock.
  // The write-off is one core clock long and ends while the clock is still stopped. The edge is
  // taken from a copy of the direct set, because that flop drives asynchronous pins alone.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_stopped  <= 1'b0;
      hold_stopped  <= 1'b0;
      count_stopped <= 1'b0;
      held_stopped  <= 1'b0;
      write_off     <= 1'b0;
      stopped_cells <= '0;
    end else begin
      link_stopped  <= toggle_quiet >= 3'd4;
      hold_stopped  <= link_hold_reset && link_stopped;
      count_stopped <= count_reset_request && link_stopped;
      held_stopped  <= link_hold_reset && link_stopped;
      write_off     <= link_hold_reset && link_stopped && !held_stopped;
      if (link_hold_reset && link_stopped && !held_stopped)
        stopped_cells <= stopped_cells + 32'(open_cells_core);
    end
  end

  // Hold the count reset request until the link side is seen in reset. The write count and the
  // link counts are used again only when the link side is seen out of reset, because a link
  // whose clock was stopped through the core reset still shows the counts from before it.
  fic_bit_sync count_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (link_count_in_reset),
    .sync_out (count_reset_seen)
  );

  initial count_reset_request = 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)           count_reset_request <= 1'b1;
    else if (count_reset_seen) count_reset_request <= 1'b0;
  end

  assign counts_ready = !count_reset_request && !count_reset_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_drops  <= '0;
      lost_wire  <= '0;
      lost_cells <= '0;
    end else if (counts_ready) begin
      crc_drops  <= binary_from_gray32(crc_drops_gray_core);
      lost_wire  <= binary_from_gray32(lost_cells_gray_core);
      lost_cells <= lost_wire + stopped_cells;
    end
  end

endmodule
