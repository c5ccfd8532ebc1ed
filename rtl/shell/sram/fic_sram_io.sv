// Tier-2 SRAM I/O cells

module fic_sram_io
  import fic_pkg::*;
(
  input  logic                    sram_clk,
  input  logic                    capture_clk,
  input  logic                    sram_rst_n,

  // fabric side
  input  logic [CONTEXT_BITS+1:0] address_next,
  input  logic                    chip_enable_n_next,
  input  logic                    write_n_next,
  input  logic [3:0]              byte_write_n_next,
  input  logic [35:0]             write_word,
  input  logic                    write_release,
  output logic [35:0]             read_word_captured,

  // pins
  output logic                    sram_clk_out,
  output logic [CONTEXT_BITS+1:0] sram_address,
  output logic [3:0]              sram_byte_write_n,
  output logic                    sram_write_n,
  output logic                    sram_chip_enable_n,
  inout  wire  [35:0]             sram_dq
);

  logic io_reset;

  assign io_reset = !sram_rst_n;

  // Forward the SRAM clock inverted, so its rising edge falls in the middle
  // of every address and write data bit.
  ODDRX1F clock_out (
    .SCLK (sram_clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sram_clk_out)
  );

  // address and control registers
  for (genvar i = 0; i < CONTEXT_BITS + 2; i++) begin : address_bit
    OFS1P3DX address_register (
      .SCLK (sram_clk),
      .CD   (io_reset),
      .SP   (1'b1),
      .D    (address_next[i]),
      .Q    (sram_address[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : byte_write_bit
    OFS1P3BX byte_write_register (
      .SCLK (sram_clk),
      .PD   (io_reset),
      .SP   (1'b1),
      .D    (byte_write_n_next[i]),
      .Q    (sram_byte_write_n[i])
    );
  end

  OFS1P3BX write_register (
    .SCLK (sram_clk),
    .PD   (io_reset),
    .SP   (1'b1),
    .D    (write_n_next),
    .Q    (sram_write_n)
  );

  OFS1P3BX chip_enable_register (
    .SCLK (sram_clk),
    .PD   (io_reset),
    .SP   (1'b1),
    .D    (chip_enable_n_next),
    .Q    (sram_chip_enable_n)
  );

  // Data, output enable and capture registers of one pin share an I/O cell,
  // which has one clock, so all three run on the capture clock.
  for (genvar i = 0; i < 36; i++) begin : data_bit
    logic data_out;
    logic data_release;
    logic data_in;

    OFS1P3DX data_register (
      .SCLK (capture_clk),
      .CD   (io_reset),
      .SP   (1'b1),
      .D    (write_word[i]),
      .Q    (data_out)
    );

    OFS1P3BX release_register (
      .SCLK (capture_clk),
      .PD   (io_reset),
      .SP   (1'b1),
      .D    (write_release),
      .Q    (data_release)
    );

    BB data_pad (
      .I (data_out),
      .T (data_release),
      .O (data_in),
      .B (sram_dq[i])
    );

    // The I/O cell has one set/reset line, so the capture register shares it.
    IFS1P3DX capture_register (
      .SCLK (capture_clk),
      .CD   (io_reset),
      .SP   (1'b1),
      .D    (data_in),
      .Q    (read_word_captured[i])
    );
  end

endmodule
