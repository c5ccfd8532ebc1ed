// Tier-2 port tracer

module t2_port_tracer
  import fic_pkg::*;
(
  input logic                          clk,
  input logic                          t2_request_valid,
  input logic                          t2_request_write,
  input logic [CONTEXT_BITS-1:0]       t2_request_context,
  input logic [CONTEXT_STATE_BITS-1:0] t2_request_data,
  input logic                          t2_response_valid,
  input logic [CONTEXT_STATE_BITS-1:0] t2_response_data
);

  // Trace requests and responses at the core's tier-2 port
  always @(negedge clk) begin
    if (cyclematch_pkg::trace_handle() != 0) begin
      if (t2_request_valid)
        cyclematch_pkg::trace_line($sformatf("t2 request %h %h %h", t2_request_write, t2_request_context,
                                             t2_request_data));
      if (t2_response_valid) cyclematch_pkg::trace_line($sformatf("t2 response %h", t2_response_data));
    end
  end

endmodule
