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
  // The open-cell flags drive no logic here. They mark the link's quiet points in simulation.
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]              cell_open;
  // verilator lint_on UNUSEDSIGNAL
  logic                    in_service_core;
  logic                    aligned_core;
  logic [15:0]             taken_count;
  logic [31:0]             crc_drops_gray;
  logic [31:0]             lost_cells_gray;
  logic [31:0]             crc_drops_gray_core;
  logic [31:0]             lost_cells_gray_core;

  // Link resets
  // The supervisor's hold ends service and holds the fault watch and the credit sender. The aligner,
  // the slots, the FIFO write pointer and the link counts follow a request that a core reset raises
  // and that holds until the link clock has taken it, so cells already committed survive a link
  // reset and the slots that the emulator finishes before its restart are still counted. Both
  // act on link clock edges alone, so a stopped clock takes them when it returns.
  logic hold_request;
  logic count_reset_request;
  logic count_reset_seen;
  logic link_count_in_reset;
  logic counts_ready;

  // verilator lint_off PINCONNECTEMPTY
  fic_link_reset_sync link_reset (
    .clk      (link_clk),
    .request  (hold_request),
    .rst_n    (link_rst_n),
    .in_reset ()
  );
  // verilator lint_on PINCONNECTEMPTY

  fic_link_reset_sync link_core_reset (
    .clk      (link_clk),
    .request  (count_reset_request),
    .rst_n    (link_core_rst_n),
    .in_reset (link_count_in_reset)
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
    .sync_out ({link_clock_toggle, link_fault, in_service_core, aligned_core})
  );

  fic_bit_sync #(
    .WIDTH (64)
  ) counter_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({crc_drops_gray, lost_cells_gray}),
    .sync_out ({crc_drops_gray_core, lost_cells_gray_core})
  );

  // Register the hold for the link clock, starting set. The link clock runs before the core
  // clock's first edge, when the supervisor's flop may not yet show its reset value.
  initial hold_request = 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) hold_request <= 1'b1;
    else             hold_request <= link_hold_reset;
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

  // Mask service during a hold and alignment until the counts are ready. A receiver held or
  // reset with its clock stopped keeps its flags until the clock returns and takes the reset.
  assign link_in_service = in_service_core && !hold_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) link_aligned <= 1'b0;
    else             link_aligned <= aligned_core && counts_ready;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_drops  <= '0;
      lost_cells <= '0;
    end else if (counts_ready) begin
      crc_drops  <= binary_from_gray32(crc_drops_gray_core);
      lost_cells <= binary_from_gray32(lost_cells_gray_core);
    end
  end

endmodule
