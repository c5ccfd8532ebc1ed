// ECP5 dual-port block RAM model

module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter string INIT_DATA = "STATIC",
  parameter logic [319:0] INITVAL_00 = 320'h0,
  parameter logic [319:0] INITVAL_01 = 320'h0,
  parameter logic [319:0] INITVAL_02 = 320'h0,
  parameter logic [319:0] INITVAL_03 = 320'h0,
  parameter logic [319:0] INITVAL_04 = 320'h0,
  parameter logic [319:0] INITVAL_05 = 320'h0,
  parameter logic [319:0] INITVAL_06 = 320'h0,
  parameter logic [319:0] INITVAL_07 = 320'h0,
  parameter logic [319:0] INITVAL_08 = 320'h0,
  parameter logic [319:0] INITVAL_09 = 320'h0,
  parameter logic [319:0] INITVAL_0A = 320'h0,
  parameter logic [319:0] INITVAL_0B = 320'h0,
  parameter logic [319:0] INITVAL_0C = 320'h0,
  parameter logic [319:0] INITVAL_0D = 320'h0,
  parameter logic [319:0] INITVAL_0E = 320'h0,
  parameter logic [319:0] INITVAL_0F = 320'h0,
  parameter logic [319:0] INITVAL_10 = 320'h0,
  parameter logic [319:0] INITVAL_11 = 320'h0,
  parameter logic [319:0] INITVAL_12 = 320'h0,
  parameter logic [319:0] INITVAL_13 = 320'h0,
  parameter logic [319:0] INITVAL_14 = 320'h0,
  parameter logic [319:0] INITVAL_15 = 320'h0,
  parameter logic [319:0] INITVAL_16 = 320'h0,
  parameter logic [319:0] INITVAL_17 = 320'h0,
  parameter logic [319:0] INITVAL_18 = 320'h0,
  parameter logic [319:0] INITVAL_19 = 320'h0,
  parameter logic [319:0] INITVAL_1A = 320'h0,
  parameter logic [319:0] INITVAL_1B = 320'h0,
  parameter logic [319:0] INITVAL_1C = 320'h0,
  parameter logic [319:0] INITVAL_1D = 320'h0,
  parameter logic [319:0] INITVAL_1E = 320'h0,
  parameter logic [319:0] INITVAL_1F = 320'h0,
  parameter logic [319:0] INITVAL_20 = 320'h0,
  parameter logic [319:0] INITVAL_21 = 320'h0,
  parameter logic [319:0] INITVAL_22 = 320'h0,
  parameter logic [319:0] INITVAL_23 = 320'h0,
  parameter logic [319:0] INITVAL_24 = 320'h0,
  parameter logic [319:0] INITVAL_25 = 320'h0,
  parameter logic [319:0] INITVAL_26 = 320'h0,
  parameter logic [319:0] INITVAL_27 = 320'h0,
  parameter logic [319:0] INITVAL_28 = 320'h0,
  parameter logic [319:0] INITVAL_29 = 320'h0,
  parameter logic [319:0] INITVAL_2A = 320'h0,
  parameter logic [319:0] INITVAL_2B = 320'h0,
  parameter logic [319:0] INITVAL_2C = 320'h0,
  parameter logic [319:0] INITVAL_2D = 320'h0,
  parameter logic [319:0] INITVAL_2E = 320'h0,
  parameter logic [319:0] INITVAL_2F = 320'h0,
  parameter logic [319:0] INITVAL_30 = 320'h0,
  parameter logic [319:0] INITVAL_31 = 320'h0,
  parameter logic [319:0] INITVAL_32 = 320'h0,
  parameter logic [319:0] INITVAL_33 = 320'h0,
  parameter logic [319:0] INITVAL_34 = 320'h0,
  parameter logic [319:0] INITVAL_35 = 320'h0,
  parameter logic [319:0] INITVAL_36 = 320'h0,
  parameter logic [319:0] INITVAL_37 = 320'h0,
  parameter logic [319:0] INITVAL_38 = 320'h0,
  parameter logic [319:0] INITVAL_39 = 320'h0,
  parameter logic [319:0] INITVAL_3A = 320'h0,
  parameter logic [319:0] INITVAL_3B = 320'h0,
  parameter logic [319:0] INITVAL_3C = 320'h0,
  parameter logic [319:0] INITVAL_3D = 320'h0,
  parameter logic [319:0] INITVAL_3E = 320'h0,
  parameter logic [319:0] INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Accept the global reset and init options of a netlist. The model always loads INITVAL and
  // releases an asynchronous reset at once.
  // verilator lint_off UNUSEDPARAM
  localparam string GLOBAL_RESET = GSR;
  localparam string INIT_SOURCE = INIT_DATA;
  localparam string RELEASE_MODE = ASYNC_RESET_RELEASE;
  // verilator lint_on UNUSEDPARAM

  // Both ports see one array of 2,048 nine-bit lanes. Widths 1, 2 and 4 reach only the low eight
  // bits of each lane, so the parity bits are visible at widths 9 and 18 alone.
  // verilator lint_off MULTIDRIVEN
  // Both ports of a true dual-port RAM write the one array.
  logic [8:0] lanes [2048];
  // verilator lint_on MULTIDRIVEN

  // Decode the option strings
  localparam logic [2:0] SELECT_A = select_code(CSDECODE_A);
  localparam logic [2:0] SELECT_B = select_code(CSDECODE_B);
  localparam int WRITE_MODE_A = write_mode_code(WRITEMODE_A);
  localparam int WRITE_MODE_B = write_mode_code(WRITEMODE_B);
  localparam bit OUTPUT_REGISTER_A = REGMODE_A == "OUTREG";
  localparam bit OUTPUT_REGISTER_B = REGMODE_B == "OUTREG";
  localparam bit INVERT_CLOCK_A = CLKAMUX == "INV";
  localparam bit INVERT_CLOCK_B = CLKBMUX == "INV";

  // Synthesis maps a 512 x 36 memory onto DP16KD with both widths 36. Port A then writes the
  // whole word, DIA the low half and DIB the high half, with ADA3 to ADA0 as the byte enables.
  // Port B reads it, DOA the low half and DOB the high half.
  localparam bit WIDE = DATA_WIDTH_A == 36;

  initial begin
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "%m: DP16KD model supports width 36 on both ports only (A %0d, B %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  function automatic logic [2:0] select_code(input string text);
    for (int code = 1; code < 8; code++)
      if (text == $sformatf("0b%03b", code[2:0])) return code[2:0];
    return 3'd0;
  endfunction

  // 0 normal, 1 write-through, 2 read-before-write
  function automatic int write_mode_code(input string text);
    if (text == "WRITETHROUGH") return 1;
    if (text == "READBEFOREWRITE") return 2;
    return 0;
  endfunction

  // Collect the pins
  logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b;
  logic [35:0] wide_in;
  logic [13:0] address_a, address_b;
  logic        clock_a, clock_b;
  logic        enable_a, enable_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign wide_in   = {data_in_b, data_in_a};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a   = INVERT_CLOCK_A ? ~CLKA : CLKA;
  assign clock_b   = INVERT_CLOCK_B ? ~CLKB : CLKB;
  assign enable_a  = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  assign enable_b  = CEB && {CSB2, CSB1, CSB0} == SELECT_B;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // Read one word of the given width
  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [35:0] word;
    word = '0;
    case (width)
      36: word = {lanes[{address[13:5], 2'd3}], lanes[{address[13:5], 2'd2}],
                  lanes[{address[13:5], 2'd1}], lanes[{address[13:5], 2'd0}]};
      18: word[17:0] = {lanes[{address[13:4], 1'b1}], lanes[{address[13:4], 1'b0}]};
      9:  word[8:0] = lanes[address[13:3]];
      4:  word[3:0] = lanes[address[13:3]][address[2] * 4 +: 4];
      2:  word[1:0] = lanes[address[13:3]][address[2:1] * 2 +: 2];
      default: word[0] = lanes[address[13:3]][{1'b0, address[2:0]}];
    endcase
    return word;
  endfunction

  // Pick the port output after an enabled clock
  function automatic logic [35:0] next_output(input logic write, input int mode, input int width,
                                              input logic [13:0] address, input logic [35:0] data,
                                              input logic [35:0] held);
    if (!write || mode == 2) return read_word(width, address);
    if (mode == 1) return data;
    return held;
  endfunction

  // Load INITVAL, sixteen 18-bit words per row on a 20-bit pitch
  localparam logic [319:0] INIT_ROWS [64] = '{
    INITVAL_00,
    INITVAL_01,
    INITVAL_02,
    INITVAL_03,
    INITVAL_04,
    INITVAL_05,
    INITVAL_06,
    INITVAL_07,
    INITVAL_08,
    INITVAL_09,
    INITVAL_0A,
    INITVAL_0B,
    INITVAL_0C,
    INITVAL_0D,
    INITVAL_0E,
    INITVAL_0F,
    INITVAL_10,
    INITVAL_11,
    INITVAL_12,
    INITVAL_13,
    INITVAL_14,
    INITVAL_15,
    INITVAL_16,
    INITVAL_17,
    INITVAL_18,
    INITVAL_19,
    INITVAL_1A,
    INITVAL_1B,
    INITVAL_1C,
    INITVAL_1D,
    INITVAL_1E,
    INITVAL_1F,
    INITVAL_20,
    INITVAL_21,
    INITVAL_22,
    INITVAL_23,
    INITVAL_24,
    INITVAL_25,
    INITVAL_26,
    INITVAL_27,
    INITVAL_28,
    INITVAL_29,
    INITVAL_2A,
    INITVAL_2B,
    INITVAL_2C,
    INITVAL_2D,
    INITVAL_2E,
    INITVAL_2F,
    INITVAL_30,
    INITVAL_31,
    INITVAL_32,
    INITVAL_33,
    INITVAL_34,
    INITVAL_35,
    INITVAL_36,
    INITVAL_37,
    INITVAL_38,
    INITVAL_39,
    INITVAL_3A,
    INITVAL_3B,
    INITVAL_3C,
    INITVAL_3D,
    INITVAL_3E,
    INITVAL_3F
  };

  initial begin
    for (int row = 0; row < 64; row++)
      for (int word = 0; word < 16; word++) begin
        lanes[(row * 16 + word) * 2]     = INIT_ROWS[row][word * 20 +: 9];
        lanes[(row * 16 + word) * 2 + 1] = INIT_ROWS[row][word * 20 + 9 +: 9];
      end
  end

  // Write both ports. At width 18 the two low address bits are the byte enables.
  always_ff @(posedge clock_a) begin
    if (enable_a && WEA) begin
      case (DATA_WIDTH_A)
        36:
          for (int lane = 0; lane < 4; lane++)
            if (address_a[lane]) lanes[{address_a[13:5], 2'(lane)}] <= wide_in[lane * 9 +: 9];
        18: begin
          if (address_a[0]) lanes[{address_a[13:4], 1'b0}] <= data_in_a[8:0];
          if (address_a[1]) lanes[{address_a[13:4], 1'b1}] <= data_in_a[17:9];
        end
        9:  lanes[address_a[13:3]] <= data_in_a[8:0];
        4:  lanes[address_a[13:3]][address_a[2] * 4 +: 4] <= data_in_a[3:0];
        2:  lanes[address_a[13:3]][address_a[2:1] * 2 +: 2] <= data_in_a[1:0];
        default: lanes[address_a[13:3]][{1'b0, address_a[2:0]}] <= data_in_a[0];
      endcase
    end
  end

  always_ff @(posedge clock_b) begin
    if (enable_b && WEB) begin
      case (DATA_WIDTH_B)
        36: ;
        18: begin
          if (address_b[0]) lanes[{address_b[13:4], 1'b0}] <= data_in_b[8:0];
          if (address_b[1]) lanes[{address_b[13:4], 1'b1}] <= data_in_b[17:9];
        end
        9:  lanes[address_b[13:3]] <= data_in_b[8:0];
        4:  lanes[address_b[13:3]][address_b[2] * 4 +: 4] <= data_in_b[3:0];
        2:  lanes[address_b[13:3]][address_b[2:1] * 2 +: 2] <= data_in_b[1:0];
        default: lanes[address_b[13:3]][{1'b0, address_b[2:0]}] <= data_in_b[0];
      endcase
    end
  end

  // Flip bits of one nine-bit lane, for error injection by a testbench
  // The four-state run leaves it out, because this write turns the lanes into 4,096 flops when
  // Yosys elaborates the model for Icarus.
`ifndef FIC_FOURSTATE
  function automatic void flip_bits(input logic [10:0] lane, input logic [8:0] mask);
    lanes[lane] = lanes[lane] ^ mask;
  endfunction
`endif

  // Update the output latches and registers
  logic [35:0] latch_a, register_a;
  logic [35:0] latch_b, register_b;

  initial begin
    latch_a    = '0;
    register_a = '0;
    latch_b    = '0;
    register_b = '0;
  end

  if (RESETMODE == "ASYNC") begin : g_async_reset
    always_ff @(posedge clock_a or posedge RSTA) begin
      if (RSTA) begin
        latch_a    <= '0;
        register_a <= '0;
      end else begin
        if (enable_a) latch_a <= next_output(WEA, WRITE_MODE_A, DATA_WIDTH_A, address_a, {18'b0, data_in_a}, latch_a);
        if (OCEA) register_a <= latch_a;
      end
    end

    always_ff @(posedge clock_b or posedge RSTB) begin
      if (RSTB) begin
        latch_b    <= '0;
        register_b <= '0;
      end else begin
        if (enable_b) latch_b <= next_output(WEB, WRITE_MODE_B, DATA_WIDTH_B, address_b, {18'b0, data_in_b}, latch_b);
        if (OCEB) register_b <= latch_b;
      end
    end
  end else begin : g_sync_reset
    always_ff @(posedge clock_a) begin
      if (RSTA) begin
        latch_a    <= '0;
        register_a <= '0;
      end else begin
        if (enable_a) latch_a <= next_output(WEA, WRITE_MODE_A, DATA_WIDTH_A, address_a, {18'b0, data_in_a}, latch_a);
        if (OCEA) register_a <= latch_a;
      end
    end

    always_ff @(posedge clock_b) begin
      if (RSTB) begin
        latch_b    <= '0;
        register_b <= '0;
      end else begin
        if (enable_b) latch_b <= next_output(WEB, WRITE_MODE_B, DATA_WIDTH_B, address_b, {18'b0, data_in_b}, latch_b);
        if (OCEB) register_b <= latch_b;
      end
    end
  end

  // Port A never reads a 36-bit word, so the upper half of its output stays unused
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] output_a;
  // verilator lint_on UNUSEDSIGNAL
  logic [35:0] output_b;
  assign output_a   = OUTPUT_REGISTER_A ? register_a : latch_a;
  assign output_b   = OUTPUT_REGISTER_B ? register_b : latch_b;
  assign data_out_a = WIDE ? output_b[17:0] : output_a[17:0];
  assign data_out_b = WIDE ? output_b[35:18] : output_b[17:0];

endmodule
