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
  output logic                          trace_valid,
  output trace_record_t                 trace_record
);

endmodule
