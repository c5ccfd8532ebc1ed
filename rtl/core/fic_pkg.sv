// Egress reassembly shared definitions

package fic_pkg;

  // sizes
  localparam int LINKS            = 2;
  localparam int PORTS            = 8;
  localparam int PRIORITIES       = 8;
  localparam int SOURCE_BITS      = 13;
  localparam int PRIORITY_BITS    = 3;
  localparam int CONTEXT_BITS     = SOURCE_BITS + PRIORITY_BITS;
  localparam int SEQUENCE_BITS    = 8;
  localparam int SLOTS            = 2048;
  localparam int SLOT_BITS        = 11;
  localparam int CELL_BITS        = 512;
  localparam int ROW_BITS         = 576;
  localparam int BEAT_BITS        = 128;
  localparam int BEATS_PER_CELL   = 4;
  localparam int PAYLOAD_BYTES    = 56;
  localparam int MAX_FRAME_CELLS  = 28;
  localparam int MAX_FRAME_BYTES  = 1518;
  localparam int LOOKAHEAD        = 4;
  localparam int CONTEXT_STATE_BITS = 108;
  localparam int STAMP_BITS       = 8;

  // tier 1
  localparam int T1_SETS          = 512;
  localparam int T1_SET_BITS      = 9;
  localparam int T1_WAYS          = 4;

  // tier-1 set of a context: fold the upper seven bits onto the lower nine
  function automatic logic [T1_SET_BITS-1:0] context_set(input logic [15:0] context_number);
    return context_number[8:0] ^ {2'b00, context_number[15:9]};
  endfunction

  // core timing
  localparam int CORE_HZ          = 50_000_000;
  localparam int OP_CLOCKS        = 4;
  localparam int TICK_CLOCKS      = 3200;   // 64 us
  localparam int LINK_LOSS_CLOCKS = 65;     // 1.3 us without a link clock toggle
  localparam int T2_LATENCY       = 4;
  localparam int TIMEOUT_DEFAULT_TICKS = 125;  // 8 ms
  localparam int TIMEOUT_MAX_TICKS     = 146;  // 9.344 ms cap

  // cell header, cell[511:448]
  typedef struct packed {
    logic [SOURCE_BITS-1:0]   source;
    logic [PRIORITY_BITS-1:0] priority_level;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic                     first;
    logic                     last;
    logic [5:0]               byte_count;     // payload bytes in this cell, 1 to 56
    logic [31:0]              reserved;
  } cell_header_t;

  // context state, 108 bits, all zero when idle
  typedef struct packed {
    logic [SEQUENCE_BITS-1:0] expected_sequence;
    logic                     synced;
    logic                     open;
    logic                     discard;
    logic [4:0]               cells;
    logic [10:0]              bytes;
    logic [SLOT_BITS-1:0]     head;
    logic [SLOT_BITS-1:0]     tail;
    logic [STAMP_BITS-1:0]    stamp;
    logic [50:0]              reserved;
  } context_state_t;

  // link words, 40 bits; control field is word[39:24]
  localparam logic [15:0] LINK_CELL_START  = 16'hC33C;
  localparam logic [15:0] LINK_IDLE        = 16'h5A5A;
  localparam logic [15:0] LINK_RESTART_ACK = 16'h6996;
  localparam logic [39:0] LINK_TRAIN_0     = 40'hFF_FFFF_FFFF;
  localparam logic [39:0] LINK_TRAIN_1     = 40'h11_1111_1111;
  localparam logic [23:0] LINK_ACK_PAYLOAD = 24'hA5A5A5;
  localparam int          LINK_SLOT_WORDS  = 14;
  localparam int          LINK_FIFO_CELLS  = 128;
  localparam int          LINK_IDLE_EVERY_CELLS  = 8;   // emulator sends an IDLE at least this often
  localparam int          LINK_TRAIN_RUN_FAULT   = 16;  // training words in a row while in service
  localparam int          LINK_BAD_SLOT_RUN_FAULT = 8;  // bad slots or unknown words in a row

  // credit words, 40 bits, MSB first
  localparam logic [7:0] CREDIT_SYNC      = 8'hD5;
  localparam logic [3:0] CREDIT_TYPE_COUNT   = 4'h1;
  localparam logic [3:0] CREDIT_TYPE_RESTART = 4'h2;

  // CRC-8, polynomial x^8+x^2+x+1, initial value zero, MSB first
  function automatic logic [7:0] crc8(input logic [31:0] data, input int bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h07;
    end
    return crc;
  endfunction

  // CRC-32 step, polynomial 04C11DB7, MSB first, no reflection
  function automatic logic [31:0] crc32_bit(input logic [31:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[31] ^ data_bit;
    crc = {crc[30:0], 1'b0};
    if (feedback) crc ^= 32'h04C11DB7;
    return crc;
  endfunction

  // cell CRC: initial value all ones, result complemented
  function automatic logic [31:0] cell_crc(input logic [CELL_BITS-1:0] cell_bits);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = CELL_BITS - 1; i >= 0; i--) crc = crc32_bit(crc, cell_bits[i]);
    return ~crc;
  endfunction

  // completed frame, from the cell buffer to egress
  typedef struct packed {
    logic [SLOT_BITS-1:0]     head;
    logic [SLOT_BITS-1:0]     tail;
    logic [4:0]               cells;
    logic [10:0]              bytes;
    logic [SOURCE_BITS-1:0]   source;
    logic [PRIORITY_BITS-1:0] priority_level;
  } frame_t;


  // SECDED over 64 bits: extended Hamming code, parity bits at codeword positions 1, 2, 4 ... 64,
  // data in the other positions 3 to 71 in ascending order, overall parity in check bit 7
  function automatic logic [7:0] ecc_encode64(input logic [63:0] data);
    logic [71:1] code;
    logic [7:0]  check;
    int d;
    code = '0;
    d = 0;
    for (int position = 1; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[d];
        d++;
      end
    end
    check = '0;
    for (int b = 0; b < 7; b++)
      for (int position = 1; position <= 71; position++)
        if (((position >> b) & 1) == 1) check[b] ^= code[position];
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } ecc_result_t;

  // row lane: {check[7:0], data[63:0]}
  function automatic ecc_result_t ecc_decode64(input logic [71:0] lane);
    logic [71:1] code;
    logic [6:0]  syndrome;
    logic        parity;
    logic [63:0] data;
    ecc_result_t result;
    int d;
    code = '0;
    d = 0;
    for (int position = 1; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = lane[d];
        d++;
      end
    end
    for (int b = 0; b < 7; b++) code[1 << b] = lane[64 + b];
    syndrome = '0;
    for (int b = 0; b < 7; b++)
      for (int position = 1; position <= 71; position++)
        if (((position >> b) & 1) == 1) syndrome[b] ^= code[position];
    parity = ^lane;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity) begin
      result.corrected = 1'b1;
      if (syndrome != 0 && syndrome <= 7'd71) code[syndrome] = ~code[syndrome];
    end else if (syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end
    d = 0;
    for (int position = 1; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[d] = code[position];
        d++;
      end
    end
    result.data = data;
    return result;
  endfunction

  // cell row: lane k holds cell bits [64k+63:64k] at row bits [72k+71:72k]
  function automatic logic [ROW_BITS-1:0] ecc_encode_row(input logic [CELL_BITS-1:0] cell_bits);
    logic [ROW_BITS-1:0] row;
    for (int k = 0; k < 8; k++)
      row[72*k +: 72] = {ecc_encode64(cell_bits[64*k +: 64]), cell_bits[64*k +: 64]};
    return row;
  endfunction

  // drop reasons, also trace detail codes
  typedef enum logic [3:0] {
    DROP_NONE          = 4'd0,
    DROP_CRC           = 4'd1,
    DROP_SEQUENCE      = 4'd2,
    DROP_ORPHAN        = 4'd3,
    DROP_OVERSIZE      = 4'd4,
    DROP_BUFFER_FULL   = 4'd5,
    DROP_PORT_QUOTA    = 4'd6,
    DROP_TIMEOUT       = 4'd7,
    DROP_ECC           = 4'd8,
    DROP_NOT_READY     = 4'd9,
    DROP_EGRESS_RESET  = 4'd10
  } drop_reason_t;

  // trace events
  typedef enum logic [3:0] {
    EVENT_NONE          = 4'd0,
    EVENT_CELL          = 4'd1,
    EVENT_FRAME_QUEUED  = 4'd2,
    EVENT_DROP          = 4'd3,
    EVENT_FILL          = 4'd4,
    EVENT_SPILL         = 4'd5,
    EVENT_RETIRE        = 4'd6,
    EVENT_LINK_LOST     = 4'd7,
    EVENT_ECC           = 4'd8,
    EVENT_LINK_UP       = 4'd9,
    EVENT_FRAME_SENT    = 4'd10
  } trace_event_t;

  // trace record, 72 bits
  typedef struct packed {
    logic [23:0]             timestamp;   // core clocks / 16
    trace_event_t            event_type;
    logic [3:0]              detail;
    logic [CONTEXT_BITS-1:0] context_number;
    logic [SLOT_BITS-1:0]    slot;
    logic [12:0]             extra;
  } trace_record_t;

  // core register map, byte addresses
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h008;
  localparam logic [11:0] REG_TIMEOUT          = 12'h00C;
  localparam logic [11:0] REG_MAP_INDEX        = 12'h010;
  localparam logic [11:0] REG_MAP_DATA         = 12'h014;
  localparam logic [11:0] REG_QUOTA_BASE       = 12'h020;  // 8 ports, 4 bytes apart
  localparam logic [11:0] REG_PORT_USED_BASE   = 12'h040;  // cells charged to each port
  localparam logic [11:0] REG_COUNTER_BASE     = 12'h100;
  localparam logic [11:0] REG_PRIORITY_DROPS   = 12'h400;  // 400 + 20 x reason + 4 x priority
  localparam logic [11:0] REG_TRACE_CONTROL    = 12'h300;
  localparam logic [11:0] REG_TRACE_STATUS     = 12'h304;
  localparam logic [11:0] REG_TRACE_INDEX      = 12'h308;
  localparam logic [11:0] REG_TRACE_DATA0      = 12'h30C;
  localparam logic [11:0] REG_TRACE_DATA1      = 12'h310;
  localparam logic [11:0] REG_TRACE_DATA2      = 12'h314;
  localparam logic [11:0] REG_TRIGGER0_MATCH   = 12'h320;
  localparam logic [11:0] REG_TRIGGER0_MASK    = 12'h324;
  localparam logic [11:0] REG_TRIGGER0_POST    = 12'h328;
  localparam logic [11:0] REG_TRIGGER1_MATCH   = 12'h330;
  localparam logic [11:0] REG_TRIGGER1_MASK    = 12'h334;
  localparam logic [11:0] REG_TRIGGER1_POST    = 12'h338;
  localparam logic [11:0] SHELL_REG_BASE       = 12'h800;

  localparam logic [31:0] FIC_ID_VALUE         = 32'h4649_4301;

  // counters at REG_COUNTER_BASE + 4 * index
  typedef enum int {
    COUNT_CELLS_ACCEPTED  = 0,
    COUNT_FRAMES_QUEUED   = 1,
    COUNT_FRAMES_SENT     = 2,
    COUNT_DROP_CRC        = 3,   // unused in the core, CRC drops are shell registers
    COUNT_DROP_SEQUENCE   = 4,
    COUNT_DROP_ORPHAN     = 5,
    COUNT_DROP_OVERSIZE   = 6,
    COUNT_DROP_BUFFER_FULL = 7,
    COUNT_DROP_PORT_QUOTA = 8,
    COUNT_DROP_TIMEOUT    = 9,
    COUNT_DROP_ECC        = 10,
    COUNT_DROP_NOT_READY  = 11,
    COUNT_DROP_EGRESS_RESET = 12,
    COUNT_SEQUENCE_GAPS   = 13,
    COUNT_ECC_CORRECTED   = 14,
    COUNT_FILLS           = 15,
    COUNT_SPILLS          = 16,
    COUNT_PREFETCHES      = 17,
    COUNT_PREFETCH_HITS   = 18,
    COUNT_STALL_CYCLES    = 19,
    COUNT_T2_ACCESSES     = 20,
    COUNT_RETIRES         = 21,
    COUNT_LINK_LOSSES_A   = 22,
    COUNT_LINK_LOSSES_B   = 23,
    COUNT_DROPPED_CELLS   = 24,
    COUNTERS              = 25
  } counter_index_t;

  // shell register map, byte addresses
  localparam logic [11:0] SHELL_STATUS         = 12'h800;
  localparam logic [11:0] SHELL_CONTROL        = 12'h804;
  localparam logic [11:0] SHELL_CRC_DROPS_A    = 12'h808;
  localparam logic [11:0] SHELL_CRC_DROPS_B    = 12'h80C;
  localparam logic [11:0] SHELL_LOST_CELLS_A   = 12'h810;
  localparam logic [11:0] SHELL_LOST_CELLS_B   = 12'h814;
  localparam logic [11:0] SHELL_SRAM_PHASE_ERRORS = 12'h818;
  localparam logic [11:0] SHELL_EGRESS_FRAMES_BASE = 12'h840;  // frames sent per port

endpackage
