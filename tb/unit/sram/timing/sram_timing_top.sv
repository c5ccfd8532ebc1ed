// SRAM wrapper timing harness

module sram_timing_top
  import fic_pkg::*;
(
  input  logic        reference_clk,
  output logic        sram_clk,
  output logic [17:0] sram_address,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_write_n,
  output logic        sram_chip_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n,
  output logic        response_parity,
  output logic        phase_error_seen
);

  logic sram_clock;
  logic core_clk;
  logic capture_clk;
  logic locked;
  logic rst_n;

  fic_core_pll pll (
    .reference_clk (reference_clk),
    .sram_clk      (sram_clock),
    .core_clk      (core_clk),
    .capture_clk   (capture_clk),
    .locked        (locked)
  );

  fic_reset_sync core_reset (
    .clk         (core_clk),
    .async_rst_n (locked),
    .rst_n       (rst_n)
  );

  // drive requests from core registers, as the core does
  logic [127:0] pattern;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) pattern <= 128'h1;
    else        pattern <= {pattern[126:0], pattern[127] ^ pattern[125] ^ pattern[100] ^ pattern[98]};
  end

  logic                          response_valid;
  logic [CONTEXT_STATE_BITS-1:0] response_data;
  logic [31:0]                   phase_errors;

  fic_sram_wrapper wrapper (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .request_valid        (pattern[127]),
    .request_write        (pattern[126]),
    .request_context      (pattern[125:110]),
    .request_data         (pattern[107:0]),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .phase_errors         (phase_errors),
    .sram_clk             (sram_clock),
    .capture_clk          (capture_clk),
    .sram_clk_out         (sram_clk),
    .sram_address         (sram_address),
    .sram_dq              (sram_dq),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_write_n         (sram_write_n),
    .sram_chip_enable_n   (sram_chip_enable_n),
    .sram_advance_load    (sram_advance_load),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_clock_enable_n  (sram_clock_enable_n)
  );

  // keep every response bit
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_parity  <= 1'b0;
      phase_error_seen <= 1'b0;
    end else begin
      response_parity  <= response_parity ^ (response_valid && ^response_data);
      phase_error_seen <= |phase_errors;
    end
  end

endmodule
