// Link word decoder and cell slots

module fic_link_decode
  import fic_pkg::*;
  import fic_link_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 count_rst_n,

  input  logic [WORD_BITS-1:0] link_word,
  input  logic                 aligned,
  input  logic                 fifo_has_room,

  output logic                 beat_write,
  output logic [1:0]           beat_index,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 cell_commit,
  output logic [2:0]           cell_open,

  output logic                 in_service,
  output logic                 fault,
  output logic [15:0]          taken_count,
  output logic [31:0]          crc_drops_gray,
  output logic [31:0]          lost_cells_gray
);

  localparam int ABSORB_WORDS = LINK_SLOT_WORDS - 1;

  logic [WORD_BITS-1:0] early_word;
  logic                 start_header;
  logic                 idle_header;
  logic                 ack_header;
  logic                 ack_payload;
  logic [7:0]           idle_check;
  logic [3:0]           training_half;

  logic [WORD_BITS-1:0] word;
  logic                 word_aligned;
  logic                 is_start;
  logic                 is_idle;
  logic                 is_ack;
  logic                 is_training;
  logic                 in_slot;
  logic                 unknown;

  logic [3:0]           slot_word;
  logic [LINK_SLOT_WORDS-1:0] slot_select;
  logic                 slot_accept;
  logic                 slot_counted;
  logic                 slot_training;
  logic                 serviced;
  logic                 draining;
  logic                 slot_start;
  logic                 ack_start;
  logic                 service_entry;
  logic                 open_slot;
  logic                 end_open;
  logic                 outcome_open;
  logic                 lost_pending;
  logic                 lost_step;
  logic                 crc_drop_next;
  logic                 lost_next;
  logic [CELL_BITS-1:0] cell_data;
  logic [31:0]          crc;
  logic [31:0]          start_crc;
  logic [31:0]          word_crc;
  logic [31:0]          tail_crc;
  logic [3:0]           absorb_words;

  logic                 slot_end;
  logic                 slot_good;
  logic [31:0]          crc_difference;
  logic [7:0]           crc_mismatch;
  logic                 idle_seen;
  logic [15:0]          idle_count;
  logic                 ack_seen;
  logic                 training_seen;
  logic                 other_seen;
  logic                 unknown_seen;
  logic [3:0]           bad_run;
  logic [3:0]           run_after_slot;
  logic                 late_slot_bad;
  logic                 late_slot_good;
  logic [4:0]           training_run;
  logic [15:0]          wire_count;
  logic [15:0]          idle_count_ahead;
  logic [15:0]          lost_add;
  logic [31:0]          lost_target;
  logic                 crc_drop;
  logic                 crc_drop_step;
  logic [31:0]          crc_drops;
  logic [31:0]          lost_cells;

  // Compare each header field and half word on its own, a clock ahead of the
  // class, so no compare tree reaches from the aligner's word to a class flag.
  // The word path and the slots follow the core reset alone, so a link reset
  // leaves the receiver following the wire until it is back in service.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      early_word    <= '0;
      word_aligned  <= 1'b0;
      start_header  <= 1'b0;
      idle_header   <= 1'b0;
      ack_header    <= 1'b0;
      ack_payload   <= 1'b0;
      idle_check    <= '1;
      training_half <= '0;
    end else begin
      early_word    <= link_word;
      word_aligned  <= aligned;
      start_header  <= link_word[39:24] == LINK_CELL_START;
      idle_header   <= link_word[39:24] == LINK_IDLE;
      ack_header    <= link_word[39:24] == LINK_RESTART_ACK;
      ack_payload   <= link_word[23:0] == LINK_ACK_PAYLOAD;
      idle_check    <= crc8({16'h0, link_word[23:8]}, 16) ^ link_word[7:0];
      training_half <= {link_word[39:20] == LINK_TRAIN_1[39:20], link_word[19:0] == LINK_TRAIN_1[19:0],
                        link_word[39:20] == LINK_TRAIN_0[39:20], link_word[19:0] == LINK_TRAIN_0[19:0]};
    end
  end

  // Classify each word a clock ahead of its use. The CRC is linear, so each
  // word's own share of it is also taken a clock early, and only the share of
  // the running CRC is left in the loop.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      word        <= '0;
      start_crc   <= crc32_word24(32'hFFFF_FFFF, 24'h0);
      word_crc    <= '0;
      tail_crc    <= '0;
      is_start    <= 1'b0;
      is_idle     <= 1'b0;
      is_ack      <= 1'b0;
      is_training <= 1'b0;
    end else begin
      word        <= early_word;
      start_crc   <= crc32_word24(32'hFFFF_FFFF, early_word[23:0]);
      word_crc    <= crc32_word40(32'h0, early_word);
      tail_crc    <= crc32_word8(32'h0, early_word[39:32]) ^ early_word[31:0];
      is_start    <= start_header;
      is_idle     <= idle_header && idle_check == 8'h00;
      is_ack      <= ack_header && ack_payload;
      is_training <= &training_half[1:0] || &training_half[3:2];
    end
  end

  assign in_slot    = slot_word != 4'd0;
  assign unknown    = !(is_start || is_idle || is_ack || is_training);
  assign slot_start = word_aligned && !in_slot && is_start;
  assign ack_start  = word_aligned && !in_slot && is_ack && !in_service;

  // A link reset ends service, but slots go on being counted until the
  // receiver is back in service, because the emulator finishes them. The wire
  // count restarts a clock after the acknowledge, while the emulator still
  // sends acknowledges, and the credit count stays zero out of service.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      serviced      <= 1'b0;
      service_entry <= 1'b0;
    end else begin
      if (in_service) serviced <= 1'b1;
      service_entry <= ack_start;
    end
  end

  assign draining = serviced && !in_service;

  // Track the 14-word slot. A one-hot copy of the word count drives the word
  // captures straight from flops, because those enables reach 512 cell bits.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      slot_word     <= '0;
      slot_select   <= LINK_SLOT_WORDS'(1);
      slot_accept   <= 1'b0;
      slot_counted  <= 1'b0;
      slot_training <= 1'b0;
    end else if (word_aligned) begin
      if (in_slot) begin
        slot_word   <= (slot_word == 4'(LINK_SLOT_WORDS - 1)) ? 4'd0 : slot_word + 4'd1;
        slot_select <= {slot_select[LINK_SLOT_WORDS-2:0], slot_select[LINK_SLOT_WORDS-1]};
        if (is_training) slot_training <= 1'b1;
      end else if (is_start) begin
        slot_word     <= 4'd1;
        slot_select   <= LINK_SLOT_WORDS'(2);
        slot_accept   <= 1'b0;
        slot_counted  <= in_service || draining;
        slot_training <= 1'b0;
      end

      // Decide on room just before the first beat is written, by which
      // time the commit of the slot before has reached the room flag
      if (slot_word == 4'd2) slot_accept <= slot_counted && fifo_has_room;
    end
  end

  // Gather the cell and its CRC. The slot count leaves zero only while aligned,
  // and aligned stays set until reset, so the later words need no aligned term.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      cell_data <= '0;
    end else begin
      if (word_aligned && !in_slot && is_start) cell_data[511:488] <= word[23:0];
      for (int k = 1; k < LINK_SLOT_WORDS - 1; k++)
        if (slot_select[k]) cell_data[487 - 40*(k-1) -: 40] <= word;
      if (slot_select[LINK_SLOT_WORDS-1]) cell_data[7:0] <= word[39:32];
    end
  end

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      crc <= '0;
    end else if (word_aligned) begin
      if (!in_slot && is_start)
        crc <= start_crc;
      else if (in_slot && slot_word != 4'(LINK_SLOT_WORDS - 1))
        crc <= crc32_word40(crc, 40'h0) ^ word_crc;
    end
  end

  // Write each beat the clock after its last word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_write <= 1'b0;
      if (word_aligned && slot_accept && in_service) begin
        case (slot_word)
          4'd3:  begin beat_write <= 1'b1; beat_index <= 2'd0; end
          4'd6:  begin beat_write <= 1'b1; beat_index <= 2'd1; end
          4'd9:  begin beat_write <= 1'b1; beat_index <= 2'd2; end
          4'd13: begin beat_write <= 1'b1; beat_index <= 2'd3; end
          default: ;
        endcase
      end
    end
  end

  assign beat_data = cell_data[CELL_BITS - 1 - BEAT_BITS*beat_index -: BEAT_BITS];

  // Absorb the rest of a slot whose start word was corrupted. Each payload
  // word would otherwise count as one more unknown word and turn a single
  // lost cell into a link fault.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      absorb_words <= '0;
      unknown_seen <= 1'b0;
    end else begin
      unknown_seen <= 1'b0;
      if (word_aligned && !in_slot) begin
        if (!unknown) begin
          absorb_words <= '0;
        end else if (absorb_words != 4'd0) begin
          absorb_words <= absorb_words - 4'd1;
        end else begin
          absorb_words <= 4'(ABSORB_WORDS);
          unknown_seen <= 1'b1;
        end
      end
    end
  end

  // Register word events
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      slot_end      <= 1'b0;
      crc_mismatch  <= '0;
      idle_seen     <= 1'b0;
      idle_count    <= '0;
      ack_seen      <= 1'b0;
      training_seen <= 1'b0;
      other_seen    <= 1'b0;
    end else begin
      slot_end      <= word_aligned && slot_word == 4'(LINK_SLOT_WORDS - 1);
      for (int nibble = 0; nibble < 8; nibble++)
        crc_mismatch[nibble] <= |crc_difference[4*nibble +: 4];
      idle_seen     <= word_aligned && !in_slot && is_idle;
      idle_count    <= word[23:8];
      ack_seen      <= word_aligned && !in_slot && is_ack;
      training_seen <= word_aligned && !in_slot && is_training;
      other_seen    <= word_aligned && (in_slot || !is_training);
    end
  end

  // Reduce the CRC compare to one flag per nibble in the last word's clock and
  // finish it a clock later, so the commit into the FIFO has two LUT levels
  assign crc_difference = ~crc32_word8(crc, 8'h0) ^ tail_crc;
  assign slot_good      = crc_mismatch == '0;
  assign cell_commit    = slot_end && end_open && slot_accept && slot_good && in_service;
  assign crc_drop_next  = slot_end && end_open && !slot_good;
  assign lost_next      = slot_end && end_open && slot_good && !in_service;

  // Track open cells: a counted slot in the decoder, the same slot in its end
  // clock, and its outcome until it shows at the core. Out of service a
  // training word in a slot marks it cut off by the emulator.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      open_slot    <= 1'b0;
      end_open     <= 1'b0;
      outcome_open <= 1'b0;
      crc_drop     <= 1'b0;
      lost_pending <= 1'b0;
    end else begin
      if (slot_start)
        open_slot <= in_service || draining;
      else if (word_aligned && in_slot && (slot_word == 4'(LINK_SLOT_WORDS - 1)
                                           || ((slot_training || is_training) && !in_service)))
        open_slot <= 1'b0;
      end_open     <= word_aligned && slot_word == 4'(LINK_SLOT_WORDS - 1) && open_slot
                      && !((slot_training || is_training) && !in_service);
      outcome_open <= slot_end && end_open && (!slot_good || !in_service || slot_accept);
      crc_drop     <= crc_drop_next;
      lost_pending <= lost_next;
    end
  end

  // Move each outcome a clock closer to its counter, which the placer puts near the core.
  // The outcome stays open until it reaches the counter.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      crc_drop_step <= 1'b0;
      lost_step     <= 1'b0;
    end else begin
      crc_drop_step <= crc_drop;
      lost_step     <= lost_pending;
    end
  end

  assign cell_open = {outcome_open || crc_drop_step || lost_step, end_open, open_slot};

  // Enter service on the first acknowledge after alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_service <= 1'b0;
    else if (word_aligned && !in_slot && is_ack) in_service <= 1'b1;
  end

  // Count cells off the wire and correct from idle words
  assign idle_count_ahead = idle_count - wire_count;

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      wire_count <= '0;
      lost_add   <= '0;
    end else begin
      lost_add <= '0;
      if (service_entry) begin
        wire_count <= '0;
      end else if ((in_service || draining) && idle_seen) begin
        wire_count <= idle_count;
        if (!idle_count_ahead[15]) lost_add <= idle_count_ahead;
      end else if (slot_end && slot_counted) begin
        wire_count <= wire_count + 16'd1;
      end
    end
  end

  // Credit a slot with a bad CRC only from the next good idle word. The slot may be an idle
  // word taken for a cell start, and counting it at once would grant a credit for no cell.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n)
      taken_count <= '0;
    else if (!in_service)
      taken_count <= '0;
    else if (in_service && idle_seen)
      taken_count <= idle_count;
    else if (slot_end && slot_counted && slot_good)
      taken_count <= taken_count + 16'd1;
  end

  // Detect runs of bad slots and training. A slot result is taken a clock
  // late to keep the CRC compare off this path, so it is applied before the
  // word event of the same clock, which always came later on the wire.
  always_comb begin
    run_after_slot = bad_run;
    if (late_slot_bad && bad_run != 4'(LINK_BAD_SLOT_RUN_FAULT)) run_after_slot = bad_run + 4'd1;
    else if (late_slot_good) run_after_slot = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_slot_bad  <= 1'b0;
      late_slot_good <= 1'b0;
      bad_run        <= '0;
      training_run   <= '0;
      fault          <= 1'b0;
    end else if (in_service) begin
      late_slot_bad  <= slot_end && !slot_good;
      late_slot_good <= slot_end && slot_good;

      if (unknown_seen) begin
        if (run_after_slot != 4'(LINK_BAD_SLOT_RUN_FAULT)) bad_run <= run_after_slot + 4'd1;
        else                                               bad_run <= run_after_slot;
      end else if (idle_seen || ack_seen || training_seen) begin
        bad_run <= '0;
      end else begin
        bad_run <= run_after_slot;
      end

      if (training_seen) begin
        if (training_run != 5'(LINK_TRAIN_RUN_FAULT)) training_run <= training_run + 5'd1;
      end else if (other_seen) begin
        training_run <= '0;
      end

      if (run_after_slot == 4'(LINK_BAD_SLOT_RUN_FAULT) || bad_run == 4'(LINK_BAD_SLOT_RUN_FAULT)
          || training_run == 5'(LINK_TRAIN_RUN_FAULT))
        fault <= 1'b1;
    end
  end

  // Step the shell counters by one per clock for the Gray crossing. Each Gray
  // value moves in the edge that takes the count, so a stopped clock never
  // leaves a count taken but not shown.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      crc_drops       <= '0;
      crc_drops_gray  <= '0;
      lost_target     <= '0;
      lost_cells      <= '0;
      lost_cells_gray <= '0;
    end else begin
      if (crc_drop_step) begin
        crc_drops      <= crc_drops + 32'd1;
        crc_drops_gray <= gray_from_binary32(crc_drops + 32'd1);
      end

      lost_target <= lost_target + {16'h0, lost_add} + {31'h0, lost_step};
      if (lost_cells != lost_target || lost_step) begin
        lost_cells      <= lost_cells + 32'd1;
        lost_cells_gray <= gray_from_binary32(lost_cells + 32'd1);
      end
    end
  end

endmodule
