// Fabric link source for the four-state run

module fourstate_link #(
  parameter LINK  = 0,
  parameter CELLS = 4
) (
  output reg       link_clk,
  output reg [9:0] link_data,
  input  wire      credit_clk,
  input  wire      credit_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // Written for Icarus as well as Verilator, so state lives in blocking assignments
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off WIDTHTRUNC */

  localparam [15:0] CELL_START  = 16'hC33C;
  localparam [15:0] IDLE        = 16'h5A5A;
  localparam [15:0] RESTART_ACK = 16'h6996;
  localparam [23:0] ACK_PAYLOAD = 24'hA5A5A5;
  localparam [39:0] TRAIN_0     = 40'hFF_FFFF_FFFF;
  localparam [39:0] TRAIN_1     = 40'h11_1111_1111;
  localparam        TRAINING_PAIRS = 64;
  localparam        FIFO_CELLS     = 128;

  localparam WAIT_RESTART = 0;
  localparam TRAINING     = 1;
  localparam ACKNOWLEDGE  = 2;
  localparam SERVICE      = 3;

  integer      state = WAIT_RESTART;
  integer      training_words_left = 0;
  integer      restarts_in_acknowledge = 0;
  reg          pair_pending = 1'b0;
  reg   [15:0] sent_count = 16'h0;
  reg   [15:0] credit_count = 16'h0;
  integer      cells_sent = 0;
  integer      slot_word = 0;
  reg   [39:0] slot_words [0:13];
  integer      restart_words = 0;
  integer      count_words = 0;
  integer      credit_errors = 0;
  realtime     service_time = -1.0;
  reg          last_was_idle = 1'b0;

  // cells sent beyond the credit count
  function automatic integer outstanding(input integer unused);
    reg [15:0] difference;
    difference  = sent_count - credit_count;
    outstanding = difference;
  endfunction

  function automatic [7:0] crc8(input [31:0] data, input integer bits);
    integer i;
    reg [7:0] crc;
    reg       feedback;
    crc = 8'h00;
    for (i = bits - 1; i >= 0; i = i - 1) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    crc8 = crc;
  endfunction

  function automatic [31:0] cell_crc(input [511:0] cell_data);
    integer i;
    reg [31:0] crc;
    reg        feedback;
    crc = 32'hFFFF_FFFF;
    for (i = 511; i >= 0; i = i - 1) begin
      feedback = crc[31] ^ cell_data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C11DB7;
    end
    cell_crc = ~crc;
  endfunction

  // Cells 0 and 3 are one-cell frames, and cells 1 and 2 make one frame of two cells
  function automatic [511:0] cell_bits(input integer index);
    reg [511:0] cell_data;
    reg [12:0]  source;
    reg [2:0]   priority_level;
    reg [7:0]   sequence_number;
    reg         first;
    reg         last;
    reg [5:0]   bytes;
    integer     b;
    source          = 16 * LINK + 5 + (index == 2 ? 1 : index);
    priority_level  = index == 0 ? 1 : index == 3 ? 7 : 3;
    sequence_number = index == 2 ? 1 : 0;
    first           = index != 2;
    last            = index != 1;
    bytes           = index == 0 ? 10 + LINK : index == 2 ? 20 : 56;
    cell_data = 512'h0;
    cell_data[511:448] = {source, priority_level, sequence_number, first, last, bytes, 32'h0};
    for (b = 0; b < 56; b = b + 1)
      if (b < bytes) cell_data[447 - 8 * b -: 8] = b + 16 * index + 64 * LINK;
    cell_bits = cell_data;
  endfunction

  function automatic integer load_slot(input integer index);
    reg [511:0] cell_data;
    integer     i;
    cell_data = cell_bits(index);
    slot_words[0] = {CELL_START, cell_data[511:488]};
    for (i = 1; i <= 12; i = i + 1) slot_words[i] = cell_data[487 - 40 * (i - 1) -: 40];
    slot_words[13] = {cell_data[7:0], cell_crc(cell_data)};
    load_slot = 1;
  endfunction

  // choose the next 40-bit word
  function automatic [39:0] next_word(input integer unused);
    reg [39:0] word;
    word = {IDLE, sent_count, crc8({16'h0, sent_count}, 16)};
    if (pair_pending) begin
      pair_pending = 1'b0;
      word = TRAIN_1;
    end else if (state == WAIT_RESTART) begin
      pair_pending = 1'b1;
      word = TRAIN_0;
    end else if (state == TRAINING) begin
      if (training_words_left > 0) begin
        training_words_left = training_words_left - 2;
        pair_pending = 1'b1;
        word = TRAIN_0;
      end else begin
        state = ACKNOWLEDGE;
        restarts_in_acknowledge = 0;
        word = {RESTART_ACK, ACK_PAYLOAD};
      end
    end else if (state == ACKNOWLEDGE) begin
      word = {RESTART_ACK, ACK_PAYLOAD};
    end else if (slot_word > 0) begin
      word = slot_words[slot_word];
      slot_word = slot_word == 13 ? 0 : slot_word + 1;
    end else if (cells_sent < CELLS && outstanding(0) < FIFO_CELLS && last_was_idle) begin
      cells_sent = cells_sent + load_slot(cells_sent);
      sent_count = sent_count + 16'd1;
      slot_word = 1;
      word = slot_words[0];
    end
    last_was_idle = word[39:24] == IDLE;
    next_word = word;
  endfunction

  // Drive each lane one bit per unit interval, most significant bit of its nibble first, with
  // the forwarded clock edge in the middle of the bit
  reg [39:0] word;
  integer    bit_index;
  integer    lane;

  initial begin
    link_clk  = 1'b0;
    link_data = 10'h0;
    #(1.3 + 0.7 * LINK);
    forever begin
      word = next_word(0);
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
        for (lane = 0; lane < 10; lane = lane + 1) link_data[lane] = word[4 * lane + 3 - bit_index];
        #0.833;
        link_clk = ~link_clk;
        #0.834;
      end
    end
  end

  // Decode credit words, most significant bit first
  reg [38:0] credit_shift = 39'h0;
  integer    credit_bits = 0;
  reg        credit_locked = 1'b0;
  reg [39:0] credit_word;
  reg        credit_good;

  always @(posedge credit_clk) begin
    credit_word  = {credit_shift, credit_data};
    credit_shift = credit_word[38:0];
    credit_bits  = credit_bits + 1;
    if (!credit_locked || credit_bits == 40) begin
      credit_good = credit_word[39:32] == 8'hD5 && credit_word[27:24] == 4'h0
                 && credit_word[7:0] == crc8({8'h0, credit_word[31:8]}, 24)
                 && (credit_word[31:28] == 4'h1 || (credit_word[31:28] == 4'h2 && credit_word[23:8] == 16'h0));
      if (credit_good === 1'b1) begin
        credit_locked = 1'b1;
        credit_bits   = 0;
        if (credit_word[31:28] == 4'h2) restart_seen(0);
        else count_seen(credit_word[23:8]);
      end else if (credit_locked) begin
        credit_errors = credit_errors + 1;
        credit_locked = 1'b0;
      end
    end
  end

  // a restart word zeroes both counts and starts training
  task automatic restart_seen(input integer unused);
    restart_words = restart_words + 1;
    if (state == SERVICE || state == WAIT_RESTART) begin
      if (state == SERVICE) $display("fourstate: link %0d restart word while in service at %0t", LINK, $realtime);
      slot_word = 0;
      pair_pending = 1'b0;
      sent_count = 16'h0;
      credit_count = 16'h0;
      cells_sent = 0;
      state = TRAINING;
      training_words_left = 2 * TRAINING_PAIRS;
    end else if (state == ACKNOWLEDGE) begin
      restarts_in_acknowledge = restarts_in_acknowledge + 1;
      if (restarts_in_acknowledge > 4) begin
        state = TRAINING;
        training_words_left = 2 * TRAINING_PAIRS;
      end
    end
  endtask

  task automatic count_seen(input [15:0] count);
    count_words = count_words + 1;
    if (state == ACKNOWLEDGE) begin
      state = SERVICE;
      if (service_time < 0.0) begin
        service_time = $realtime;
        $display("fourstate: link %0d in service at %0.0f ns", LINK, $realtime);
      end
    end
    credit_count = count;
  endtask

endmodule
