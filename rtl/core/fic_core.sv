// Egress reassembly core

module fic_core
  import fic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // link cells, four beats per cell
  input  logic [LINKS-1:0]          link_beat_valid,
  input  logic [LINKS-1:0][127:0]   link_beat_data,
  output logic [LINKS-1:0]          link_beat_ready,

  // link supervision
  input  logic [LINKS-1:0]          link_clock_toggle,
  input  logic [LINKS-1:0]          link_fault,
  input  logic [LINKS-1:0]          link_in_service,
  input  logic [LINKS-1:0]          link_fifo_empty,
  output logic [LINKS-1:0]          link_hold_reset,

  // egress lanes, lane 0 serves even ports and lane 1 odd ports
  output logic [1:0]                egress_valid,
  output logic [1:0][2:0]           egress_port,
  output logic [1:0][127:0]         egress_data,
  output logic [1:0]                egress_first,
  output logic [1:0]                egress_last,
  output logic [1:0][3:0]           egress_last_bytes,
  output logic [1:0]                egress_bad,
  input  logic [PORTS-1:0]          egress_ready,
  input  logic [PORTS-1:0][9:0]     egress_free_beats,
  input  logic [PORTS-1:0]          egress_frame_sent,
  input  logic [PORTS-1:0]          egress_frame_flushed,
  output logic [PORTS-1:0]          egress_flush_hold,

  // register port
  input  logic                      reg_request_valid,
  input  logic                      reg_request_write,
  input  logic [11:0]               reg_request_address,
  input  logic [31:0]               reg_request_data,
  output logic                      reg_response_valid,
  output logic [31:0]               reg_response_data,

  // tier-2 macro port
  output logic                      t2_request_valid,
  output logic                      t2_request_write,
  output logic [CONTEXT_BITS-1:0]   t2_request_context,
  output logic [CONTEXT_STATE_BITS-1:0] t2_request_data,
  input  logic                      t2_response_valid,
  input  logic [CONTEXT_STATE_BITS-1:0] t2_response_data
);

  // ---------------------------------------------------------------------
  // Interconnect

  logic                           cellbuf_ready;
  logic                           context_ready;
  logic                           egress_unit_ready;
  logic                           core_ready;

  logic [LINKS-1:0]               intake_valid;
  cell_header_t [LINKS-1:0]       intake_header;
  logic [LINKS-1:0][SLOT_BITS-1:0] intake_slot;
  logic [LINKS-1:0]               intake_slot_valid;
  logic [LINKS-1:0]               intake_ready;

  logic                           op_valid;
  logic                           op_retire;
  logic [CONTEXT_BITS-1:0]        op_context;
  cell_header_t                   op_header;
  logic [SLOT_BITS-1:0]           op_slot;
  logic                           op_slot_valid;
  logic [SLOT_BITS-1:0]           op_retire_head;
  logic [STAMP_BITS-1:0]          op_retire_stamp;
  context_state_t                 op_state;
  context_state_t                 op_result;

  logic [7:0]                     timeout_ticks;
  logic                           retire_valid;
  logic [CONTEXT_BITS-1:0]        retire_context;
  logic [SLOT_BITS-1:0]           retire_head;
  logic [STAMP_BITS-1:0]          retire_stamp;
  logic                           retire_ready;

  logic                           frame_valid;
  frame_t                         frame;

  logic [1:0]                     free_valid;
  logic [1:0][SLOT_BITS-1:0]      free_slot;
  logic [1:0]                     free_ready;
  logic                           free_chain_valid;
  logic [SLOT_BITS-1:0]           free_chain_head;
  logic [SLOT_BITS-1:0]           free_chain_tail;
  logic [4:0]                     free_chain_cells;
  logic                           free_chain_ready;

  logic                           next_write_valid;
  logic [SLOT_BITS-1:0]           next_write_slot;
  logic [SLOT_BITS-1:0]           next_write_value;

  logic                           cell_read_enable;
  logic [SLOT_BITS-1:0]           cell_read_slot;
  logic [ROW_BITS-1:0]            cell_read_row;

  // No register reads the free-slot count yet, so it is left for simulation probes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_BITS:0]             free_slots;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [PORTS-1:0][11:0]         quota;
  logic [PORTS-1:0][11:0]         port_used;
  logic                           map_request_valid;
  logic                           map_request_write;
  logic [SOURCE_BITS-1:0]         map_request_source;
  logic [2:0]                     map_request_entry;
  logic                           map_response_valid;
  logic [31:0]                    map_response_data;

  logic [LINKS-1:0]               link_reset;
  logic [LINKS-1:0]               link_lost;

  logic [COUNTERS-1:0]            cellbuf_counts;
  logic [COUNTERS-1:0]            context_counts;
  logic [1:0][COUNTERS-1:0]       egress_counts;
  logic [COUNTERS-1:0]            supervisor_counts;

  logic [PRIORITY_BITS-1:0]       cellbuf_count_priority;
  logic [1:0][PRIORITY_BITS-1:0]  lane_drop_priority;
  logic [PRIORITY_BITS-1:0]       quota_drop_priority;
  logic [PRIORITY_BITS-1:0]       flush_drop_priority;
  logic [1:0]                     lane_last_read;
  logic [1:0]                     lane_frame_end;
  logic [1:0]                     lane_drop_room;
  logic                           flush_drop_pop;
  logic                           flush_drop_room;

  logic                           drop_request_valid;
  logic                           drop_request_write;
  logic [6:0]                     drop_request_index;
  logic [31:0]                    drop_request_data;
  logic                           drop_response_valid;
  logic [31:0]                    drop_response_data;

  logic                           cellbuf_trace_valid;
  trace_record_t                  cellbuf_trace_record;
  logic                           context_trace_valid;
  trace_record_t                  context_trace_record;
  logic [4:0]                     egress_trace_valid;
  trace_record_t [4:0]            egress_trace_record;
  logic [LINKS-1:0]               supervisor_trace_valid;
  trace_record_t [LINKS-1:0]      supervisor_trace_record;

  logic                           trace_capture_enable;
  logic                           trace_clear;
  logic [1:0]                     trace_trigger_enable;
  logic                           trace_sequence_mode;
  logic [1:0][31:0]               trace_trigger_match;
  logic [1:0][31:0]               trace_trigger_mask;
  logic [1:0][10:0]               trace_trigger_post;
  logic                           trace_stopped;
  logic [10:0]                    trace_write_index;
  logic                           trace_wrapped;
  logic [1:0]                     trace_trigger_matched;
  logic                           trace_firing_lost;
  logic [10:0]                    trace_firing_row;
  logic                           trace_read_request;
  logic [10:0]                    trace_read_index;
  logic                           trace_read_done;
  logic [71:0]                    trace_read_data;

  // accept cells only once every unit has finished its reset sweep
  assign core_ready = cellbuf_ready && context_ready && egress_unit_ready;

  // ---------------------------------------------------------------------
  // Cell buffer and frame engine

  fic_cellbuf u_cellbuf (
    .clk, .rst_n,
    .link_beat_valid, .link_beat_data, .link_beat_ready,
    .accept_enable     (core_ready),
    .intake_valid, .intake_header, .intake_slot, .intake_slot_valid, .intake_ready,
    .op_valid, .op_retire, .op_context, .op_header, .op_slot, .op_slot_valid,
    .op_retire_head, .op_retire_stamp, .op_state, .op_result,
    .timeout_ticks,
    .retire_valid, .retire_context, .retire_head, .retire_stamp, .retire_ready,
    .frame_valid, .frame,
    .free_valid, .free_slot, .free_ready,
    .free_chain_valid, .free_chain_head, .free_chain_tail, .free_chain_cells, .free_chain_ready,
    .next_write_valid, .next_write_slot, .next_write_value,
    .cell_read_enable, .cell_read_slot, .cell_read_row,
    .ready             (cellbuf_ready),
    .free_slots,
    .count_increment   (cellbuf_counts),
    .count_priority    (cellbuf_count_priority),
    .trace_valid       (cellbuf_trace_valid),
    .trace_record      (cellbuf_trace_record)
  );

  // ---------------------------------------------------------------------
  // Context lookup and tiers

  fic_context u_context (
    .clk, .rst_n,
    .intake_valid, .intake_header, .intake_slot, .intake_slot_valid, .intake_ready,
    .retire_valid, .retire_context, .retire_head, .retire_stamp, .retire_ready,
    .op_valid, .op_retire, .op_context, .op_header, .op_slot, .op_slot_valid,
    .op_retire_head, .op_retire_stamp, .op_state, .op_result,
    .t2_request_valid, .t2_request_write, .t2_request_context, .t2_request_data,
    .t2_response_valid, .t2_response_data,
    .ready             (context_ready),
    .count_increment   (context_counts),
    .trace_valid       (context_trace_valid),
    .trace_record      (context_trace_record)
  );

  // ---------------------------------------------------------------------
  // Egress scheduler

  fic_egress u_egress (
    .clk, .rst_n,
    .frame_valid, .frame,
    .next_write_valid, .next_write_slot, .next_write_value,
    .cell_read_enable, .cell_read_slot, .cell_read_row,
    .free_valid, .free_slot, .free_ready,
    .free_chain_valid, .free_chain_head, .free_chain_tail, .free_chain_cells, .free_chain_ready,
    .egress_valid, .egress_port, .egress_data, .egress_first, .egress_last, .egress_last_bytes,
    .egress_bad, .egress_ready, .egress_free_beats, .egress_frame_sent, .egress_frame_flushed,
    .egress_flush_hold,
    .quota, .port_used,
    .map_request_valid, .map_request_write, .map_request_source, .map_request_entry,
    .map_response_valid, .map_response_data,
    .lane_drop_priority, .quota_drop_priority, .flush_drop_priority,
    .lane_last_read, .lane_frame_end, .lane_drop_room, .flush_drop_pop, .flush_drop_room,
    .ready             (egress_unit_ready),
    .count_increment   (egress_counts),
    .trace_valid       (egress_trace_valid),
    .trace_record      (egress_trace_record)
  );

  // ---------------------------------------------------------------------
  // Link supervision

  fic_link_supervisor u_link_supervisor (
    .clk, .rst_n,
    .link_clock_toggle, .link_fault, .link_in_service, .link_fifo_empty,
    .host_reset        (link_reset),
    .link_hold_reset, .link_lost,
    .count_increment   (supervisor_counts),
    .trace_valid       (supervisor_trace_valid),
    .trace_record      (supervisor_trace_record)
  );

  // ---------------------------------------------------------------------
  // Registers and trace

  fic_regs #(.UNITS(5)) u_regs (
    .clk, .rst_n,
    .reg_request_valid, .reg_request_write, .reg_request_address, .reg_request_data,
    .reg_response_valid, .reg_response_data,
    .link_in_service, .link_lost, .core_ready, .link_reset, .timeout_ticks,
    .quota, .port_used,
    .map_ready         (egress_unit_ready),
    .map_request_valid, .map_request_write, .map_request_source, .map_request_entry,
    .map_response_valid, .map_response_data,
    .count_increment   ({supervisor_counts, egress_counts, context_counts, cellbuf_counts}),
    .trace_capture_enable, .trace_clear, .trace_trigger_enable, .trace_sequence_mode,
    .trace_trigger_match, .trace_trigger_mask, .trace_trigger_post,
    .trace_stopped, .trace_write_index, .trace_wrapped,
    .trace_trigger_matched, .trace_firing_lost, .trace_firing_row,
    .trace_read_request, .trace_read_index, .trace_read_done, .trace_read_data,
    .drop_request_valid, .drop_request_write, .drop_request_index, .drop_request_data,
    .drop_response_valid, .drop_response_data
  );

  fic_drop_counters #(.UNITS(5)) u_drop_counters (
    .clk, .rst_n,
    .host_valid        (drop_request_valid),
    .host_write        (drop_request_write),
    .host_index        (drop_request_index),
    .host_data         (drop_request_data),
    .host_done         (drop_response_valid),
    .host_read_data    (drop_response_data),
    .count_increment   ({supervisor_counts, egress_counts, context_counts, cellbuf_counts}),
    .engine_priority   (cellbuf_count_priority),
    .quota_priority    (quota_drop_priority),
    .lane_priority     (lane_drop_priority),
    .flush_priority    (flush_drop_priority),
    .lane_start        (lane_last_read),
    .lane_end          (lane_frame_end),
    .lane_room         (lane_drop_room),
    .flush_start       (flush_drop_pop),
    .flush_room        (flush_drop_room)
  );

  fic_trace #(.INPUTS(9)) u_trace (
    .clk, .rst_n,
    .record_valid      ({supervisor_trace_valid, egress_trace_valid, context_trace_valid, cellbuf_trace_valid}),
    .record            ({supervisor_trace_record, egress_trace_record, context_trace_record, cellbuf_trace_record}),
    .capture_enable    (trace_capture_enable),
    .clear             (trace_clear),
    .trigger_enable    (trace_trigger_enable),
    .sequence_mode     (trace_sequence_mode),
    .trigger_match     (trace_trigger_match),
    .trigger_mask      (trace_trigger_mask),
    .trigger_post      (trace_trigger_post),
    .stopped           (trace_stopped),
    .write_index       (trace_write_index),
    .wrapped           (trace_wrapped),
    .trigger_matched   (trace_trigger_matched),
    .firing_lost       (trace_firing_lost),
    .firing_row        (trace_firing_row),
    .read_request      (trace_read_request),
    .read_index        (trace_read_index),
    .read_done         (trace_read_done),
    .read_data         (trace_read_data)
  );

endmodule
