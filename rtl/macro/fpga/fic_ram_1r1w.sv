// Simple dual-port memory macro, ECP5 block RAM implementation

module fic_ram_1r1w #(
  parameter int DEPTH      = 512,
  parameter int WIDTH      = 36,
  parameter int MASK_WIDTH = 1,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,

  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [MASK_WIDTH-1:0]   write_mask,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  localparam int SLICE = WIDTH / MASK_WIDTH;

  // Pick the block RAM shape
  localparam bit USE_PDPW   = DEPTH <= 512 && WIDTH > 18;
  localparam int TILE_WIDTH = USE_PDPW      ? 36 :
                              DEPTH <= 1024 ? 18 :
                              DEPTH <= 2048 ? 9  :
                              DEPTH <= 4096 ? 4  :
                              DEPTH <= 8192 ? 2  : 1;
  localparam int TILE_DEPTH = USE_PDPW ? 512 : (TILE_WIDTH >= 9 ? 18432 / TILE_WIDTH : 16384 / TILE_WIDTH);
  localparam int TILE_ADDRESS_BITS = $clog2(TILE_DEPTH);

  // A slice is padded to whole lanes, and a lane is the unit that one byte enable writes.
  localparam int LANE_WIDTH      = TILE_WIDTH >= 9 ? 9 : TILE_WIDTH;
  localparam int LANES_PER_TILE  = TILE_WIDTH / LANE_WIDTH;
  localparam int LANES_PER_SLICE = (SLICE + LANE_WIDTH - 1) / LANE_WIDTH;
  localparam int LANES           = MASK_WIDTH * LANES_PER_SLICE;
  localparam int COLUMNS         = (LANES + LANES_PER_TILE - 1) / LANES_PER_TILE;
  localparam int ROWS            = (DEPTH + TILE_DEPTH - 1) / TILE_DEPTH;
  localparam int ROW_BITS        = ROWS > 1 ? $clog2(ROWS) : 1;
  localparam int PADDED_WIDTH    = COLUMNS * TILE_WIDTH;

  // Spread the slices over lanes
  logic [PADDED_WIDTH-1:0]               padded_write_data;
  logic [COLUMNS*LANES_PER_TILE-1:0]     lane_enable;

  always_comb begin
    padded_write_data = '0;
    lane_enable       = '0;
    for (int s = 0; s < MASK_WIDTH; s++) begin
      padded_write_data[s * LANES_PER_SLICE * LANE_WIDTH +: SLICE] = write_data[s * SLICE +: SLICE];
      for (int lane = 0; lane < LANES_PER_SLICE; lane++)
        lane_enable[s * LANES_PER_SLICE + lane] = write_enable && write_mask[s];
    end
  end

  // Split addresses into tile row and tile address
  logic [TILE_ADDRESS_BITS-1:0] tile_write_address, tile_read_address;
  logic [ROW_BITS-1:0]          write_row, read_row, read_row_held;

  if (ROWS > 1) begin : g_rows
    assign tile_write_address = write_address[TILE_ADDRESS_BITS-1:0];
    assign tile_read_address  = read_address[TILE_ADDRESS_BITS-1:0];
    assign write_row          = write_address[ADDRESS_BITS-1:TILE_ADDRESS_BITS];
    assign read_row           = read_address[ADDRESS_BITS-1:TILE_ADDRESS_BITS];
  end else begin : g_one_row
    assign tile_write_address = TILE_ADDRESS_BITS'(write_address);
    assign tile_read_address  = TILE_ADDRESS_BITS'(read_address);
    assign write_row          = '0;
    assign read_row           = '0;
  end

  // Remember the row of the last read so the output holds with it
  always_ff @(posedge clk) begin
    if (read_enable) read_row_held <= read_row;
  end

  initial read_row_held = '0;

  logic [ROWS-1:0][PADDED_WIDTH-1:0] padded_read_data;

  // Instantiate the tiles
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic [LANES_PER_TILE-1:0] tile_lanes;
      logic                      tile_write;
      logic [TILE_WIDTH-1:0]     tile_write_data, tile_read_data;

      assign tile_lanes      = lane_enable[column * LANES_PER_TILE +: LANES_PER_TILE];
      assign tile_write      = |tile_lanes && write_row == ROW_BITS'(row);
      assign tile_write_data = padded_write_data[column * TILE_WIDTH +: TILE_WIDTH];
      assign padded_read_data[row][column * TILE_WIDTH +: TILE_WIDTH] = tile_read_data;

      if (USE_PDPW) begin : g_pdpw
        logic [35:0] data_in, data_out;
        logic [8:0]  write_word;
        logic [13:0] read_word;

        assign data_in        = tile_write_data;
        assign tile_read_data = data_out;
        assign write_word     = tile_write_address;
        assign read_word      = {tile_read_address, 5'b0};

        PDPW16KD #(
          .DATA_WIDTH_W(36),
          .DATA_WIDTH_R(36),
          .REGMODE("NOREG"),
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
          .BE3(tile_lanes[3]), .BE2(tile_lanes[2]), .BE1(tile_lanes[1]), .BE0(tile_lanes[0]),
          .CEW(tile_write), .CLKW(clk),
          .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
          .ADR13(read_word[13]), .ADR12(read_word[12]), .ADR11(read_word[11]), .ADR10(read_word[10]), .ADR9(read_word[9]), .ADR8(read_word[8]),
          .ADR7(read_word[7]), .ADR6(read_word[6]), .ADR5(read_word[5]), .ADR4(read_word[4]), .ADR3(read_word[3]), .ADR2(read_word[2]),
          .ADR1(read_word[1]), .ADR0(read_word[0]),
          .CER(read_enable), .OCER(1'b1), .CLKR(clk),
          .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
          .RST(1'b0),
          .DO35(data_out[35]), .DO34(data_out[34]), .DO33(data_out[33]), .DO32(data_out[32]), .DO31(data_out[31]), .DO30(data_out[30]),
          .DO29(data_out[29]), .DO28(data_out[28]), .DO27(data_out[27]), .DO26(data_out[26]), .DO25(data_out[25]), .DO24(data_out[24]),
          .DO23(data_out[23]), .DO22(data_out[22]), .DO21(data_out[21]), .DO20(data_out[20]), .DO19(data_out[19]), .DO18(data_out[18]),
          .DO17(data_out[17]), .DO16(data_out[16]), .DO15(data_out[15]), .DO14(data_out[14]), .DO13(data_out[13]), .DO12(data_out[12]),
          .DO11(data_out[11]), .DO10(data_out[10]), .DO9(data_out[9]), .DO8(data_out[8]), .DO7(data_out[7]), .DO6(data_out[6]),
          .DO5(data_out[5]), .DO4(data_out[4]), .DO3(data_out[3]), .DO2(data_out[2]), .DO1(data_out[1]), .DO0(data_out[0])
        );
      end else begin : g_dp16kd
        logic [17:0] data_in, unused_out;
        // verilator lint_off UNUSEDSIGNAL
        // Widths below 18 leave the upper output pins unused.
        logic [17:0] data_out;
        // verilator lint_on UNUSEDSIGNAL
        logic [13:0] write_word, read_word;

        assign data_in        = 18'(tile_write_data);
        assign tile_read_data = data_out[TILE_WIDTH-1:0];

        // Place the address above the width bits. At width 18 the two low write address bits
        // are byte enables.
        if (TILE_WIDTH == 18) begin : g_byte_enables
          assign write_word = {tile_write_address, 2'b00, tile_lanes};
        end else begin : g_plain
          assign write_word = {tile_write_address, {(14 - TILE_ADDRESS_BITS){1'b0}}};
        end
        assign read_word = {tile_read_address, {(14 - TILE_ADDRESS_BITS){1'b0}}};

        DP16KD #(
          .DATA_WIDTH_A(TILE_WIDTH),
          .DATA_WIDTH_B(TILE_WIDTH),
          .REGMODE_A("NOREG"),
          .REGMODE_B("NOREG"),
          .RESETMODE("SYNC"),
          .CSDECODE_A("0b000"),
          .CSDECODE_B("0b000"),
          .WRITEMODE_A("NORMAL"),
          .WRITEMODE_B("NORMAL")
        ) ram (
          .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]), .DIA13(data_in[13]), .DIA12(data_in[12]),
          .DIA11(data_in[11]), .DIA10(data_in[10]), .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
          .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),
          .ADA13(write_word[13]), .ADA12(write_word[12]), .ADA11(write_word[11]), .ADA10(write_word[10]), .ADA9(write_word[9]), .ADA8(write_word[8]),
          .ADA7(write_word[7]), .ADA6(write_word[6]), .ADA5(write_word[5]), .ADA4(write_word[4]), .ADA3(write_word[3]), .ADA2(write_word[2]),
          .ADA1(write_word[1]), .ADA0(write_word[0]),
          .CEA(tile_write), .OCEA(1'b1), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0),
          .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
          .DOA17(unused_out[17]), .DOA16(unused_out[16]), .DOA15(unused_out[15]), .DOA14(unused_out[14]), .DOA13(unused_out[13]), .DOA12(unused_out[12]),
          .DOA11(unused_out[11]), .DOA10(unused_out[10]), .DOA9(unused_out[9]), .DOA8(unused_out[8]), .DOA7(unused_out[7]), .DOA6(unused_out[6]),
          .DOA5(unused_out[5]), .DOA4(unused_out[4]), .DOA3(unused_out[3]), .DOA2(unused_out[2]), .DOA1(unused_out[1]), .DOA0(unused_out[0]),
          .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0),
          .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0),
          .DIB1(1'b0), .DIB0(1'b0),
          .ADB13(read_word[13]), .ADB12(read_word[12]), .ADB11(read_word[11]), .ADB10(read_word[10]), .ADB9(read_word[9]), .ADB8(read_word[8]),
          .ADB7(read_word[7]), .ADB6(read_word[6]), .ADB5(read_word[5]), .ADB4(read_word[4]), .ADB3(read_word[3]), .ADB2(read_word[2]),
          .ADB1(read_word[1]), .ADB0(read_word[0]),
          .CEB(read_enable), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
          .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
          .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]), .DOB13(data_out[13]), .DOB12(data_out[12]),
          .DOB11(data_out[11]), .DOB10(data_out[10]), .DOB9(data_out[9]), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
          .DOB5(data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]), .DOB1(data_out[1]), .DOB0(data_out[0])
        );
      end
    end
  end

  // Gather the slices from the selected row
  always_comb begin
    for (int s = 0; s < MASK_WIDTH; s++)
      read_data[s * SLICE +: SLICE] = padded_read_data[read_row_held][s * LANES_PER_SLICE * LANE_WIDTH +: SLICE];
  end

`ifndef SYNTHESIS
  // A read of the word being written in the same clock is undefined on the macro.
  always_ff @(posedge clk) begin
    if (read_enable && write_enable && read_address == write_address && |write_mask)
      $error("%m: read and write of address %0d in one clock", read_address);
  end
`endif

endmodule
