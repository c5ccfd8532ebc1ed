// Cell buffer manager and frame engine

module fic_cellbuf
  import fic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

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

  // operations from the lookup pipeline
  input  logic                          op_valid,
  input  logic                          op_retire,
  input  logic [CONTEXT_BITS-1:0]       op_context,
  input  cell_header_t                  op_header,
  input  logic [SLOT_BITS-1:0]          op_slot,
  input  logic                          op_slot_valid,
  input  logic [SLOT_BITS-1:0]          op_retire_head,
  input  logic [STAMP_BITS-1:0]         op_retire_stamp,
  input  context_state_t                op_state,
  output context_state_t                op_result,

  // timeout retires
  input  logic [7:0]                    timeout_ticks,
  output logic                          retire_valid,
  output logic [CONTEXT_BITS-1:0]       retire_context,
  output logic [SLOT_BITS-1:0]          retire_head,
  output logic [STAMP_BITS-1:0]         retire_stamp,
  input  logic                          retire_ready,

  // completed frames
  output logic                          frame_valid,
  output frame_t                        frame,

  // slot frees from egress
  input  logic [1:0]                    free_valid,
  input  logic [1:0][SLOT_BITS-1:0]     free_slot,
  output logic [1:0]                    free_ready,
  input  logic                          free_chain_valid,
  input  logic [SLOT_BITS-1:0]          free_chain_head,
  input  logic [SLOT_BITS-1:0]          free_chain_tail,
  input  logic [4:0]                    free_chain_cells,
  output logic                          free_chain_ready,

  // next-pointer writes, mirrored by egress
  output logic                          next_write_valid,
  output logic [SLOT_BITS-1:0]          next_write_slot,
  output logic [SLOT_BITS-1:0]          next_write_value,

  // cell array read port, one clock latency
  input  logic                          cell_read_enable,
  input  logic [SLOT_BITS-1:0]          cell_read_slot,
  output logic [ROW_BITS-1:0]           cell_read_row,

  // status and events
  output logic                          ready,
  output logic [SLOT_BITS:0]            free_slots,
  output logic [COUNTERS-1:0]           count_increment,
  output logic [PRIORITY_BITS-1:0]      count_priority,
  output logic                          trace_valid,
  output trace_record_t                 trace_record
);

  logic                 slot_available;
  logic                 slots_exhausted;
  logic                 allocate;
  logic [SLOT_BITS-1:0] allocated_slot;

  logic                 row_write_enable;
  logic [SLOT_BITS-1:0] row_write_slot;
  logic [ROW_BITS-1:0]  row_write_data;

  logic                 release_valid;
  logic [SLOT_BITS-1:0] release_head;
  logic [SLOT_BITS-1:0] release_tail;
  logic [4:0]           release_cells;

  logic                 link_write_valid;
  logic [SLOT_BITS-1:0] link_write_slot;
  logic [SLOT_BITS-1:0] link_write_value;

  logic                    table_write_valid;
  logic [SLOT_BITS-1:0]    table_write_slot;
  logic                    table_write_set;
  logic [CONTEXT_BITS-1:0] table_write_context;
  logic [STAMP_BITS-1:0]   table_write_stamp;
  logic [STAMP_BITS-1:0]   stamp_now;

  logic free_list_ready;
  logic table_ready;

  // come out of reset once the free list and the table are built
  assign ready = free_list_ready && table_ready;

  // intake
  cellbuf_intake u_intake (
    .clk, .rst_n,
    .enable            (ready),
    .link_beat_valid, .link_beat_data, .link_beat_ready, .accept_enable,
    .intake_valid, .intake_header, .intake_slot, .intake_slot_valid, .intake_ready,
    .slot_available, .slots_exhausted, .allocate, .allocated_slot,
    .row_write_enable, .row_write_slot, .row_write_data
  );

  // cell array, 2048 rows of 576 bits
  fic_ram_1r1w #(.DEPTH(SLOTS), .WIDTH(ROW_BITS), .MASK_WIDTH(1)) u_cell_array (
    .clk,
    .write_enable  (row_write_enable),
    .write_address (row_write_slot),
    .write_mask    (1'b1),
    .write_data    (row_write_data),
    .read_enable   (cell_read_enable),
    .read_address  (cell_read_slot),
    .read_data     (cell_read_row)
  );

  // free list and next pointers
  cellbuf_free_list u_free_list (
    .clk, .rst_n,
    .slot_available, .slots_exhausted, .allocate, .allocated_slot,
    .free_valid, .free_slot, .free_ready,
    .free_chain_valid, .free_chain_head, .free_chain_tail, .free_chain_cells, .free_chain_ready,
    .release_valid, .release_head, .release_tail, .release_cells,
    .link_write_valid, .link_write_slot, .link_write_value,
    .next_write_valid, .next_write_slot, .next_write_value,
    .ready             (free_list_ready),
    .free_slots
  );

  // frame engine
  cellbuf_frame_engine u_engine (
    .clk, .rst_n,
    .op_valid, .op_retire, .op_context, .op_header, .op_slot, .op_slot_valid,
    .op_retire_head, .op_retire_stamp, .op_state, .op_result,
    .stamp_now,
    .frame_valid, .frame,
    .link_write_valid, .link_write_slot, .link_write_value,
    .release_valid, .release_head, .release_tail, .release_cells,
    .table_write_valid, .table_write_slot, .table_write_set, .table_write_context,
    .table_write_stamp,
    .count_increment, .count_priority, .trace_valid, .trace_record
  );

  // partial-frame table and timeout scanner
  cellbuf_partial_table u_partial_table (
    .clk, .rst_n,
    .table_write_valid, .table_write_slot, .table_write_set, .table_write_context,
    .table_write_stamp,
    .stamp_now,
    .timeout_ticks,
    .retire_valid, .retire_context, .retire_head, .retire_stamp, .retire_ready,
    .ready             (table_ready)
  );

endmodule
