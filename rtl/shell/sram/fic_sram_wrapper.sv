// Tier-2 SRAM wrapper

module fic_sram_wrapper
  import fic_pkg::*;
(
  // core side, same as the tier-2 macro
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          request_valid,
  input  logic                          request_write,
  input  logic [CONTEXT_BITS-1:0]       request_context,
  input  logic [CONTEXT_STATE_BITS-1:0] request_data,
  output logic                          response_valid,
  output logic [CONTEXT_STATE_BITS-1:0] response_data,

  // shell register SRAM_PHASE_ERRORS, core clock domain
  output logic [31:0]                   phase_errors,

  // SRAM clocks from the core PLL
  input  logic                          sram_clk,
  input  logic                          capture_clk,

  // SRAM pins
  output logic                          sram_clk_out,
  output logic [CONTEXT_BITS+1:0]       sram_address,
  inout  wire  [35:0]                   sram_dq,
  output logic [3:0]                    sram_byte_write_n,
  output logic                          sram_write_n,
  output logic                          sram_chip_enable_n,
  output logic                          sram_advance_load,
  output logic                          sram_output_enable_n,
  output logic                          sram_clock_enable_n
);

  logic                    sram_rst_n;
  logic [CONTEXT_BITS+1:0] address_next;
  logic                    chip_enable_n_next;
  logic                    write_n_next;
  logic [3:0]              byte_write_n_next;
  logic [35:0]             write_word;
  logic                    write_release;
  logic [35:0]             read_word_captured;

  // Every access loads its own address, and the SRAM drives only in read
  // data cycles, so these pins are static. OE# can stay low because the core
  // sends no read in the clock after a write, which leaves an idle slot
  // between the last write word and the first read word on DQ.
  assign sram_advance_load    = 1'b0;
  assign sram_output_enable_n = 1'b0;
  assign sram_clock_enable_n  = 1'b0;

  fic_sram_sequencer sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_context    (request_context),
    .request_data       (request_data),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .phase_errors       (phase_errors),
    .sram_clk           (sram_clk),
    .sram_rst_n         (sram_rst_n),
    .address_next       (address_next),
    .chip_enable_n_next (chip_enable_n_next),
    .write_n_next       (write_n_next),
    .byte_write_n_next  (byte_write_n_next),
    .write_word         (write_word),
    .write_release      (write_release),
    .read_word_captured (read_word_captured)
  );

  fic_sram_io io (
    .sram_clk           (sram_clk),
    .capture_clk        (capture_clk),
    .sram_rst_n         (sram_rst_n),
    .address_next       (address_next),
    .chip_enable_n_next (chip_enable_n_next),
    .write_n_next       (write_n_next),
    .byte_write_n_next  (byte_write_n_next),
    .write_word         (write_word),
    .write_release      (write_release),
    .read_word_captured (read_word_captured),
    .sram_clk_out       (sram_clk_out),
    .sram_address       (sram_address),
    .sram_byte_write_n  (sram_byte_write_n),
    .sram_write_n       (sram_write_n),
    .sram_chip_enable_n (sram_chip_enable_n),
    .sram_dq            (sram_dq)
  );

endmodule
