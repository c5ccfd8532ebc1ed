// Tier-2 context memory macro, behavioral model

module fic_t2_macro
  import fic_pkg::*;
(
  input  logic                          clk,

  input  logic                          request_valid,
  input  logic                          request_write,
  input  logic [CONTEXT_BITS-1:0]       request_context,
  input  logic [CONTEXT_STATE_BITS-1:0] request_data,

  output logic                          response_valid,
  output logic [CONTEXT_STATE_BITS-1:0] response_data
);

  logic [CONTEXT_STATE_BITS-1:0] storage [1 << CONTEXT_BITS];

  logic                           previous_write;
  logic [T2_LATENCY-1:0]          pipe_valid;
  logic [CONTEXT_STATE_BITS-1:0]  pipe_data [T2_LATENCY];

  initial begin
    for (int i = 0; i < (1 << CONTEXT_BITS); i++) storage[i] = '0;
    pipe_valid = '0;
    previous_write = 1'b0;
    for (int i = 0; i < T2_LATENCY; i++) pipe_data[i] = '0;
  end

  // A read in the clock after a write is outside the port's rules, because the SRAM behind
  // the prototype's wrapper cannot turn DQ around between them.
  always_ff @(posedge clk) begin
    previous_write <= request_valid && request_write;
    if (request_valid && !request_write && previous_write)
      $error("%m: tier-2 read in the clock after a write");
  end

  // access in request order, read data travels four clocks
  always_ff @(posedge clk) begin
    if (request_valid && request_write) storage[request_context] <= request_data;

    pipe_valid[0] <= request_valid && !request_write;
    pipe_data[0]  <= storage[request_context];
    for (int i = 1; i < T2_LATENCY; i++) begin
      pipe_valid[i] <= pipe_valid[i-1];
      pipe_data[i]  <= pipe_data[i-1];
    end
  end

  assign response_valid = pipe_valid[T2_LATENCY-1];
  assign response_data  = pipe_data[T2_LATENCY-1];

endmodule
