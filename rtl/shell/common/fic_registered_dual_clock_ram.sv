// Dual-clock RAM with the block RAM output register

module fic_registered_dual_clock_ram #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 144,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // Yosys cannot fold a register into the block RAM output, so the PDPW16KD tiles are placed
  // here by hand. A word read at an enabled clock appears on read_data one read clock later.
  localparam int TILE_WIDTH   = 36;
  localparam int COLUMNS      = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int PADDED_WIDTH = COLUMNS * TILE_WIDTH;

  if (DEPTH > 512) begin : g_depth_check
    $error("fic_registered_dual_clock_ram holds 512 words at most, DEPTH is %0d", DEPTH);
  end

  // Widen the addresses to one tile
  logic [8:0]  write_word;
  logic [13:0] read_word;

  assign write_word = 9'(write_address);
  assign read_word  = {9'(read_address), 5'b0};

  // Pad the data to whole tiles
  logic [PADDED_WIDTH-1:0] padded_write_data;
  // verilator lint_off UNUSEDSIGNAL
  // The padding above WIDTH is never read.
  logic [PADDED_WIDTH-1:0] padded_read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign padded_write_data = PADDED_WIDTH'(write_data);
  assign read_data         = padded_read_data[WIDTH-1:0];

  // Instantiate the tiles
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [35:0] data_in, data_out;

    assign data_in = padded_write_data[column * TILE_WIDTH +: TILE_WIDTH];
    assign padded_read_data[column * TILE_WIDTH +: TILE_WIDTH] = data_out;

    PDPW16KD #(
      .DATA_WIDTH_W(36),
      .DATA_WIDTH_R(36),
      .REGMODE("OUTREG"),
      .RESETMODE("SYNC"),
      .CSDECODE_W("0b000"),
      .CSDECODE_R("0b000")
    ) ram (
      .DI35(data_in[35]), .DI34(data_in[34]), .DI33(data_in[33]), .DI32(data_in[32]), .DI31(data_in[31]), .DI30(data_in[30]),
      .DI29(data_in[29]), .DI28(data_in[28]), .DI27(data_in[27]), .DI26(data_in[26]), .DI25(data_in[25]), .DI24(data_in[24]),
      .DI23(data_in[23]), .DI22(data_in[22]), .DI21(data_in[21]), .DI20(data_in[20]), .DI19(data_in[19]), .DI18(data_in[18]),
      .DI17(data_in[17]), .DI16(data_in[16]), .DI15(data_in[15]), .DI14(data_in[14]), .DI13(data_in[13]), .DI12(data_in[12]),
      .DI11(data_in[11]), .DI10(data_in[10]), .DI9(data_in[9]), .DI8(data_in[8]), .DI7(data_in[7]), .DI6(data_in[6]),
      .DI5(data_in[5]), .DI4(data_in[4]), .DI3(data_in[3]), .DI2(data_in[2]), .DI1(data_in[1]), .DI0(data_in[0]),
      .ADW8(write_word[8]), .ADW7(write_word[7]), .ADW6(write_word[6]), .ADW5(write_word[5]), .ADW4(write_word[4]), .ADW3(write_word[3]),
      .ADW2(write_word[2]), .ADW1(write_word[1]), .ADW0(write_word[0]),
      .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
      .CEW(write_enable), .CLKW(write_clk),
      .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(read_word[13]), .ADR12(read_word[12]), .ADR11(read_word[11]), .ADR10(read_word[10]), .ADR9(read_word[9]), .ADR8(read_word[8]),
      .ADR7(read_word[7]), .ADR6(read_word[6]), .ADR5(read_word[5]), .ADR4(read_word[4]), .ADR3(read_word[3]), .ADR2(read_word[2]),
      .ADR1(read_word[1]), .ADR0(read_word[0]),
      .CER(read_enable), .OCER(1'b1), .CLKR(read_clk),
      .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
      .RST(1'b0),
      .DO35(data_out[35]), .DO34(data_out[34]), .DO33(data_out[33]), .DO32(data_out[32]), .DO31(data_out[31]), .DO30(data_out[30]),
      .DO29(data_out[29]), .DO28(data_out[28]), .DO27(data_out[27]), .DO26(data_out[26]), .DO25(data_out[25]), .DO24(data_out[24]),
      .DO23(data_out[23]), .DO22(data_out[22]), .DO21(data_out[21]), .DO20(data_out[20]), .DO19(data_out[19]), .DO18(data_out[18]),
      .DO17(data_out[17]), .DO16(data_out[16]), .DO15(data_out[15]), .DO14(data_out[14]), .DO13(data_out[13]), .DO12(data_out[12]),
      .DO11(data_out[11]), .DO10(data_out[10]), .DO9(data_out[9]), .DO8(data_out[8]), .DO7(data_out[7]), .DO6(data_out[6]),
      .DO5(data_out[5]), .DO4(data_out[4]), .DO3(data_out[3]), .DO2(data_out[2]), .DO1(data_out[1]), .DO0(data_out[0])
    );
  end

endmodule
