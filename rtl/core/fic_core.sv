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

endmodule
