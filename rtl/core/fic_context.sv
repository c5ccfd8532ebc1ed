// Context lookup, tier-1 cache, prefetch, spill and fill

module fic_context
  import fic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // cells into the lookahead queues
  input  logic [LINKS-1:0]              intake_valid,
  input  cell_header_t [LINKS-1:0]      intake_header,
  input  logic [LINKS-1:0][SLOT_BITS-1:0] intake_slot,
  input  logic [LINKS-1:0]              intake_slot_valid,
  output logic [LINKS-1:0]              intake_ready,

  // timeout retires
  input  logic                          retire_valid,
  input  logic [CONTEXT_BITS-1:0]       retire_context,
  input  logic [SLOT_BITS-1:0]          retire_head,
  input  logic [STAMP_BITS-1:0]         retire_stamp,
  output logic                          retire_ready,

  // operations to the frame engine, result one clock later
  output logic                          op_valid,
  output logic                          op_retire,
  output logic [CONTEXT_BITS-1:0]       op_context,
  output cell_header_t                  op_header,
  output logic [SLOT_BITS-1:0]          op_slot,
  output logic                          op_slot_valid,
  output logic [SLOT_BITS-1:0]          op_retire_head,
  output logic [STAMP_BITS-1:0]         op_retire_stamp,
  output context_state_t                op_state,
  input  context_state_t                op_result,

  // tier-2 macro port
  output logic                          t2_request_valid,
  output logic                          t2_request_write,
  output logic [CONTEXT_BITS-1:0]       t2_request_context,
  output logic [CONTEXT_STATE_BITS-1:0] t2_request_data,
  input  logic                          t2_response_valid,
  input  logic [CONTEXT_STATE_BITS-1:0] t2_response_data,

  // status and events
  output logic                          ready,
  output logic [COUNTERS-1:0]           count_increment,
  output logic                          trace_valid,
  output trace_record_t                 trace_record
);

endmodule
