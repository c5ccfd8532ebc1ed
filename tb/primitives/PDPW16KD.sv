// ECP5 pseudo dual-port block RAM model

module PDPW16KD #(
  parameter int    DATA_WIDTH_W = 36,
  parameter int    DATA_WIDTH_R = 36,
  parameter string REGMODE = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_W = "0b000",
  parameter string CSDECODE_R = "0b000",
  parameter string CLKWMUX = "CLKW",
  parameter string CLKRMUX = "CLKR",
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
  input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
  input  logic DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
  input  logic DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  logic ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  logic BE3, BE2, BE1, BE0,
  input  logic CEW, CLKW,
  input  logic CSW2, CSW1, CSW0,

  input  logic ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  input  logic CER, OCER, CLKR,
  input  logic CSR2, CSR1, CSR0,
  input  logic RST,
  output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
  output logic DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
  output logic DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  // Accept the global reset and init options of a netlist. The model always loads INITVAL and
  // releases an asynchronous reset at once.
  // verilator lint_off UNUSEDPARAM
  localparam string GLOBAL_RESET = GSR;
  localparam string INIT_SOURCE = INIT_DATA;
  localparam string RELEASE_MODE = ASYNC_RESET_RELEASE;
  // verilator lint_on UNUSEDPARAM

  // Decode the option strings
  localparam logic [2:0] SELECT_W = select_code(CSDECODE_W);
  localparam logic [2:0] SELECT_R = select_code(CSDECODE_R);
  localparam bit OUTPUT_REGISTER = REGMODE == "OUTREG";
  localparam bit INVERT_CLOCK_W = CLKWMUX == "INV";
  localparam bit INVERT_CLOCK_R = CLKRMUX == "INV";

  function automatic logic [2:0] select_code(input string text);
    for (int code = 1; code < 8; code++)
      if (text == $sformatf("0b%03b", code[2:0])) return code[2:0];
    return 3'd0;
  endfunction

  // Only the 512 x 36 shape on both ports is modeled, which is all the macro implementation uses.
  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
      $fatal(1, "%m: PDPW16KD model supports 36-bit ports only (W %0d, R %0d)", DATA_WIDTH_W, DATA_WIDTH_R);
  end

  // Hold the array as 2,048 nine-bit lanes, four per 36-bit word, lane k written by BEk
  logic [8:0] lanes [2048];

  // Collect the pins
  logic [35:0] data_in, data_out;
  logic [8:0]  write_address;
  logic [13:0] read_address;
  logic [3:0]  byte_enable;
  logic        write_clock, read_clock;
  logic        write_active, read_active;

  assign data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                    DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                    DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0};
  assign byte_enable   = {BE3, BE2, BE1, BE0};
  assign write_clock   = INVERT_CLOCK_W ? ~CLKW : CLKW;
  assign read_clock    = INVERT_CLOCK_R ? ~CLKR : CLKR;
  assign write_active  = CEW && {CSW2, CSW1, CSW0} == SELECT_W;
  assign read_active   = CER && {CSR2, CSR1, CSR0} == SELECT_R;

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
          DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
          DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = data_out;

  // The low five read address bits select narrower read words, which are not modeled.
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] read_address_low;
  assign read_address_low = read_address[4:0];
  // verilator lint_on UNUSEDSIGNAL

  // Load INITVAL, sixteen 18-bit half-words per row on a 20-bit pitch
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

  // Write enabled lanes
  always_ff @(posedge write_clock) begin
    if (write_active)
      for (int lane = 0; lane < 4; lane++)
        if (byte_enable[lane]) lanes[{write_address, 2'(lane)}] <= data_in[lane * 9 +: 9];
  end

  // Read into the output latch and register
  logic [35:0] latch, register;

  initial begin
    latch    = '0;
    register = '0;
  end

  function automatic logic [35:0] read_word(input logic [8:0] address);
    return {lanes[{address, 2'd3}], lanes[{address, 2'd2}], lanes[{address, 2'd1}], lanes[{address, 2'd0}]};
  endfunction

  if (RESETMODE == "ASYNC") begin : g_async_reset
    always_ff @(posedge read_clock or posedge RST) begin
      if (RST) begin
        latch    <= '0;
        register <= '0;
      end else begin
        if (read_active) latch <= read_word(read_address[13:5]);
        if (OCER) register <= latch;
      end
    end
  end else begin : g_sync_reset
    always_ff @(posedge read_clock) begin
      if (RST) begin
        latch    <= '0;
        register <= '0;
      end else begin
        if (read_active) latch <= read_word(read_address[13:5]);
        if (OCER) register <= latch;
      end
    end
  end

  assign data_out = OUTPUT_REGISTER ? register : latch;

endmodule
