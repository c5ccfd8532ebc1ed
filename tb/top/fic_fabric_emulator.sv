// Fabric emulator for one link

module fic_fabric_emulator
  import fic_pkg::*;
  import fic_ref_pkg::*;
#(
  parameter int LINK = 0
) (
  output logic       link_clk,
  output logic [9:0] link_data,
  input  logic       credit_clk,
  input  logic       credit_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // Models keep their state in blocking assignments within one process per edge, and their
  // delays are computed while running.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */

  typedef enum int {
    WAIT_RESTART,
    TRAINING,
    ACKNOWLEDGE,
    SERVICE
  } emulator_state_t;

  localparam real UNIT_INTERVAL = 1.0e3 / 600.0;
  localparam int  TRAINING_PAIRS = 64;
  localparam int  RESTARTS_BEFORE_RETRAIN = 4;

  // settings, written by the testbench before traffic starts
  real    drift_ppm = 40.0;
  real    drift_period = 150_000.0;
  real    start_offset = 1.3;
  int     skew_quarters[10];
  int     idle_every = LINK_IDLE_EVERY_CELLS;
  int     training_gap_percent = 2;
  int     corrupt_idle_percent = 0;
  bit     traffic_enable;
  bit     clock_stopped;
  bit     uncertain_window;
  bit     expect_restart;
  real    hold_origin = 0.0;
  real    stall_limit = 1_000_000.0;
  int     stop_after_slot_word = -1;
  real    stop_duration = 10_000.0;
  bit     stop_restarts = 1'b1;        // the stop is expected to restart the link
  int     stop_slip_quarters[10];      // added to each lane's skew when the clock returns
  int     idle_as_start;               // idle words still to be sent as cell starts
  bit     hold_after_spurious = 1'b0;  // start no cell inside a spurious slot, then send two training pairs
  int     credit_slack = 0;            // cells allowed beyond the credit window, zero unless planted
  int     next_idle_ahead = 0;         // added once to the count of the next good idle word
  real    cell_spacing = 0.0;
  int     training_run_pairs;          // training pairs sent in a row in the next gap, a link fault
  bit     origin_at_training_end;      // move hold_origin to the end of that run
  int     stop_after_end_words = -1;   // stop the clock this many words after a slot's last word
  bit     stop_next_word = 1'b0;       // stop the clock at the next word boundary

  // Locked clock. With locked_period set, the quarters follow a grid tied to a reference clock of
  // that period (the core clock), so the divided link clock rises exactly three times per
  // reference period with every third rise on a reference edge. The phase swings between plus
  // and minus locked_swing at locked_ppm, and each clock edge gets its own jitter.
  real    locked_period = 0.0;
  real    locked_origin = 0.0;         // time of one reference edge
  real    locked_swing = 0.0;
  real    locked_ppm = 0.0;
  int     locked_shift_quarters = 0;   // 8 moves the divided clock by one forwarded clock
  int     jitter_ps = 0;
  bit     locked_anchor_due;           // set to take up new locked settings

  // state seen by the testbench
  emulator_state_t state = WAIT_RESTART;
  logic [15:0] sent_count;
  logic [15:0] credit_count;
  longint cells_sent;
  longint cells_finished;
  longint restarts;
  longint credit_words;
  longint credit_errors;
  longint idle_words;
  longint corrupted_idles;
  real    service_time = -1.0;
  real    first_credit_time = -1.0;
  real    last_credit_change;
  bit     stop_done;
  real    clock_return_time = -1.0;
  longint spurious_slots;
  longint swallowed_cells;
  longint good_idles;
  longint credit_held_words;
  real    last_cell_start = -1.0e9;

  // Cell accounting. A slot is finished once all 14 words are on the wire with the clock running,
  // which is the word boundary after its last word. The excuse count rises on events after which
  // the specification does not require the identity to hold.
  longint      slots_finished;
  longint      slots_cut;
  bit          slot_on_wire;
  bit          last_word_on_wire;
  // read only by the cell-accounting check, which the stand-in build leaves out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] slot_head;
  /* verilator lint_on UNUSEDSIGNAL */
  int          slot_words_sent;
  int          words_since_slot = 1000;
  longint      accounting_excuses;
  real         last_restart_time = -1.0e9;
  real         training_run_end = -1.0;

  // cell slot in flight
  ref_cell     slot_cell;
  logic [39:0] slot_words[LINK_SLOT_WORDS];
  int          slot_word;
  int          cells_since_idle;
  int          training_words_left;
  bit          pair_pending;
  int          gap_pairs;
  int          restarts_in_acknowledge;
  int          spurious_words;
  int          spurious_pairs;
  bit          slot_swallowed;

  // bit stream
  logic [39:0] current_word;
  logic [39:0] previous_word;

  function automatic void report(string text);
    if (model != null) model.error($sformatf("link %0d: %s", LINK, text));
    else $display("[%0t] ERROR link %0d: %s", $time, LINK, text);
  endfunction

  function automatic logic [39:0] idle_word();
    logic [39:0] word;
    logic [15:0] count;
    count = sent_count;
    word = {LINK_IDLE, count, crc8({16'h0, count}, 16)};
    idle_words++;
    cells_since_idle = 0;
    gap_pairs = 0;

    // An idle word turned into a cell start opens a slot at the receiver over the next 13 words.
    if (idle_as_start > 0 && spurious_words == 0) begin
      idle_as_start--;
      word[39:24] = LINK_CELL_START;
      spurious_words = LINK_SLOT_WORDS;
      spurious_pairs = hold_after_spurious ? 2 : 0;
      spurious_slots++;
      if (model != null) model.spurious_slot(LINK);
      return word;
    end
    if (spurious_words > 0) return word;

    if (corrupt_idle_percent > 0 && $urandom_range(99) < corrupt_idle_percent) begin
      logic [5:0] position;
      position = 6'(24 + $urandom_range(15));
      word[position] = ~word[position];
      corrupted_idles++;
    end else begin
      if (next_idle_ahead != 0) begin
        count = sent_count + 16'(next_idle_ahead);
        word = {LINK_IDLE, count, crc8({16'h0, count}, 16)};
        next_idle_ahead = 0;
      end
      good_idles++;
    end
    return word;
  endfunction

  // build the 14 words of a cell slot
  function automatic void load_slot(ref_cell entry);
    logic [CELL_BITS-1:0] bits;
    logic [31:0] crc;
    bits = entry.bits();
    crc = cell_crc(bits);
    if (entry.corrupt_crc) crc[0] = ~crc[0];
    slot_words[0] = {LINK_CELL_START, bits[511:488]};
    for (int i = 1; i <= 12; i++) slot_words[i] = bits[487 - 40 * (i - 1) -: 40];
    slot_words[13] = {bits[7:0], crc};
  endfunction

  function automatic cell_fate_t fate_of(ref_cell entry);
    if (uncertain_window) return FATE_UNCERTAIN;
    if (slot_swallowed) return FATE_ABORTED;
    if (entry.corrupt_crc) return FATE_CRC_BAD;
    return FATE_DELIVERED;
  endfunction

  function automatic bit cell_ready();
    ref_cell entry;
    if (!traffic_enable || traffic == null || traffic.queue[LINK].size() == 0) return 1'b0;
    entry = traffic.queue[LINK][0];
    return $realtime >= hold_origin + entry.hold_time;
  endfunction

  // choose the next 40-bit word
  function automatic logic [39:0] next_word();
    if (spurious_words > 0) spurious_words--;
    if (pair_pending) begin
      pair_pending = 1'b0;
      return LINK_TRAIN_1;
    end

    case (state)
      WAIT_RESTART: begin
        pair_pending = 1'b1;
        return LINK_TRAIN_0;
      end

      TRAINING: begin
        if (training_words_left > 0) begin
          training_words_left -= 2;
          pair_pending = 1'b1;
          return LINK_TRAIN_0;
        end
        state = ACKNOWLEDGE;
        restarts_in_acknowledge = 0;
        return {LINK_RESTART_ACK, LINK_ACK_PAYLOAD};
      end

      ACKNOWLEDGE: return {LINK_RESTART_ACK, LINK_ACK_PAYLOAD};

      default: begin
        logic [15:0] outstanding;

        // rest of a cell slot
        if (slot_word > 0) begin
          logic [39:0] word;
          word = slot_words[slot_word];
          slot_word++;
          slot_words_sent++;
          if (slot_word == LINK_SLOT_WORDS) begin
            slot_word = 0;
            cells_finished++;
            last_word_on_wire = 1'b1;
            if (model != null) model.cell_sent(slot_cell, fate_of(slot_cell));
            slot_cell = null;
          end
          return word;
        end

        // a run of training words in service, which the receiver takes as a link fault
        if (training_run_pairs > 0 && spurious_words == 0) begin
          training_run_pairs--;
          pair_pending = 1'b1;
          if (training_run_pairs == 0) begin
            training_run_end = $realtime + UNIT_INTERVAL * 8.0;
            if (origin_at_training_end) hold_origin = training_run_end;
            origin_at_training_end = 1'b0;
          end
          return LINK_TRAIN_0;
        end

        // idle at least once every eight cells
        if (cells_since_idle >= idle_every) return idle_word();

        // a held spurious slot covers gap words, and two training pairs follow it
        if (spurious_words > 0 && hold_after_spurious) return idle_word();
        if (spurious_pairs > 0) begin
          spurious_pairs--;
          pair_pending = 1'b1;
          return LINK_TRAIN_0;
        end

        // start a cell when credits allow, no sooner than cell_spacing after the last one
        outstanding = sent_count - credit_count;
        if (cell_ready() && $realtime - last_cell_start >= cell_spacing) begin
          if (outstanding < 16'(LINK_FIFO_CELLS + credit_slack)) begin
            slot_cell = traffic.queue[LINK].pop_front();
            load_slot(slot_cell);
            slot_swallowed = spurious_words > 0;
            if (slot_swallowed) swallowed_cells++;
            if (outstanding >= 16'(LINK_FIFO_CELLS)) accounting_excuses++;
            slot_on_wire = 1'b1;
            last_word_on_wire = 1'b0;
            slot_head = slot_words[0][23:0];
            slot_words_sent = 1;
            sent_count++;
            cells_sent++;
            cells_since_idle++;
            gap_pairs = 0;
            slot_word = 1;
            last_cell_start = $realtime;
            return slot_words[0];
          end
          credit_held_words++;
        end

        // at most two training pairs in one gap
        if (training_gap_percent > 0 && gap_pairs < 2 && $urandom_range(99) < training_gap_percent) begin
          pair_pending = 1'b1;
          gap_pairs++;
          return LINK_TRAIN_0;
        end
        return idle_word();
      end
    endcase
  endfunction

  // a restart word stops cells and zeroes both counts
  function automatic void restart_seen();
    if (state == SERVICE || state == WAIT_RESTART) begin
      if (state == SERVICE && !expect_restart && !uncertain_window)
        report("restart word while in service, with no reset commanded");
      if (slot_cell != null && model != null) model.cell_sent(slot_cell, FATE_ABORTED);
      if (slot_cell != null) begin
        slots_cut++;
        slot_on_wire = 1'b0;
      end
      slot_cell = null;
      last_restart_time = $realtime;
      slot_word = 0;
      pair_pending = 1'b0;
      sent_count = '0;
      credit_count = '0;
      cells_since_idle = 0;
      state = TRAINING;
      training_words_left = 2 * TRAINING_PAIRS;
      restarts++;
      expect_restart = 1'b0;
      uncertain_window = 1'b0;
      $display("[%0t] link %0d: restart word, training", $time, LINK);
    end else if (state == ACKNOWLEDGE) begin
      restarts_in_acknowledge++;
      if (restarts_in_acknowledge > RESTARTS_BEFORE_RETRAIN) begin
        state = TRAINING;
        training_words_left = 2 * TRAINING_PAIRS;
      end
    end
  endfunction

  function automatic void count_seen(logic [15:0] count);
    logic [15:0] outstanding;
    if (state == ACKNOWLEDGE) begin
      state = SERVICE;
      credit_count = count;
      last_credit_change = $realtime;
      if (service_time < 0.0) service_time = $realtime;
      $display("[%0t] link %0d: in service", $time, LINK);
      return;
    end
    if (state != SERVICE) begin
      report($sformatf("count word %0d before a restart acknowledge", count));
      return;
    end
    outstanding = sent_count - count;
    if (outstanding > 16'(LINK_FIFO_CELLS))
      report($sformatf("overrun: %0d cells sent, credit count %0d", sent_count, count));
    if (count != credit_count) begin
      last_credit_change = $realtime;
      if (first_credit_time < 0.0) first_credit_time = $realtime;
    end
    credit_count = count;
  endfunction

  // credit word receiver
  logic [38:0] credit_shift;
  int          credit_bits;
  bit          credit_locked;

  always @(posedge credit_clk) begin
    logic [39:0] word;
    word = {credit_shift, credit_data};
    credit_shift = word[38:0];
    credit_bits++;
    if (!credit_locked || credit_bits == 40) begin
      bit good;
      good = word[39:32] == CREDIT_SYNC && word[27:24] == 4'h0 &&
             word[7:0] == crc8({8'h0, word[31:8]}, 24) &&
             (word[31:28] == CREDIT_TYPE_COUNT ||
              (word[31:28] == CREDIT_TYPE_RESTART && word[23:8] == 16'h0));
      if (good) begin
        credit_locked = 1'b1;
        credit_bits = 0;
        credit_words++;
        if (word[31:28] == CREDIT_TYPE_RESTART) restart_seen();
        else count_seen(word[23:8]);
      end else if (credit_locked) begin
        credit_errors++;
        credit_locked = 1'b0;
      end
    end
  end

  // stall and service watchdog
  initial begin
    forever begin
      #10_000;
      if (state == SERVICE && slot_word == 0 && traffic != null && traffic.queue[LINK].size() > 0 &&
          traffic_enable && !expect_restart && 16'(sent_count - credit_count) >= 16'(LINK_FIFO_CELLS) &&
          $realtime - last_credit_change > stall_limit)
        begin
          report($sformatf("stalled: no credit for %0.0f us with %0d cells waiting",
                           ($realtime - last_credit_change) / 1000.0, traffic.queue[LINK].size()));
          last_credit_change = $realtime;
        end
    end
  end

  // drift between plus and minus drift_ppm, as a triangle
  function automatic real quarter_period();
    real phase;
    real ppm;
    phase = $realtime / drift_period;
    phase = phase - real'(longint'(phase - 0.5));
    ppm = drift_ppm * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
    return UNIT_INTERVAL / 4.0 * (1.0 + ppm * 1.0e-6);
  endfunction

  // locked phase, a triangle between plus and minus the swing, starting late
  longint anchor_quarter;
  real    anchor_time;

  function automatic real locked_phase(real elapsed);
    real travel;
    if (locked_swing <= 0.0 || locked_ppm <= 0.0) return 0.0;
    travel = elapsed * locked_ppm * 1.0e-6;
    travel = travel - 4.0 * locked_swing * $floor(travel / (4.0 * locked_swing));
    return travel < 2.0 * locked_swing ? locked_swing - travel : travel - 3.0 * locked_swing;
  endfunction

  function automatic real locked_time(longint index);
    real elapsed;
    elapsed = real'(index - anchor_quarter) * locked_period / 48.0;
    return anchor_time + elapsed + locked_phase(elapsed);
  endfunction

  // Put the next quarter that carries a rising edge of the divided clock on a reference edge, or
  // a third of a reference period after one. The quarters before it close up the gap, so the
  // clock stretches once by up to a third of a period.
  function automatic void locked_anchor(longint index);
    real third;
    real earliest;
    third = locked_period / 3.0;
    anchor_quarter = index + ((2 + longint'(locked_shift_quarters) - index) % 16 + 16) % 16;
    earliest = $realtime + real'(anchor_quarter - index + 1) * locked_period / 48.0;
    anchor_time = locked_origin + third * $ceil((earliest - locked_origin) / third);
    locked_anchor_due = 1'b0;
  endfunction

  // drive lanes a quarter unit interval at a time
  initial begin
    real    next_time;
    longint quarter;

    link_clk = 1'b0;
    link_data = '0;
    current_word = LINK_TRAIN_0;
    previous_word = LINK_TRAIN_0;
    next_time = start_offset;
    #(start_offset);
    quarter = 0;
    forever begin
      if (!clock_stopped && !(locked_period > 0.0 && locked_anchor_due)) begin
        // new word every 16 quarters, the word before it now wholly on the wire
        if (quarter % 16 == 0) begin
          if (last_word_on_wire) begin
            slots_finished++;
            slot_on_wire = 1'b0;
            last_word_on_wire = 1'b0;
            words_since_slot = 0;
          end else if (words_since_slot < 1000) begin
            words_since_slot++;
          end
          previous_word = current_word;
          current_word = next_word();
          if (!stop_done && ((stop_after_slot_word >= 0 && slot_word == stop_after_slot_word)
                             || (stop_after_slot_word == LINK_SLOT_WORDS && last_word_on_wire)
                             || (stop_after_end_words >= 0 && !slot_on_wire && words_since_slot == stop_after_end_words)
                             || stop_next_word)) begin
            stop_done = 1'b1;
            fork stop_clock(); join_none
          end
        end

        // each lane changes at its own skew
        for (int lane = 0; lane < 10; lane++) begin
          longint offset;
          offset = quarter - longint'(skew_quarters[lane]);
          if (offset >= 0 && offset % 4 == 0) begin
            longint bit_index;
            int     phase;
            logic [39:0] word;
            bit_index = offset / 4;
            phase = int'(bit_index % 4);
            word = (bit_index / 4 == quarter / 16) ? current_word : previous_word;
            link_data[lane] = word[4 * lane + 3 - phase];
          end
        end

        // clock edges centred in the unskewed bit
        if (quarter % 4 == 2) link_clk = ~link_clk;
        quarter++;
      end

      // place the next quarter, on the free-running grid or the locked one
      if (locked_period <= 0.0) begin
        next_time = next_time + quarter_period();
      end else if (clock_stopped) begin
        locked_anchor_due = 1'b1;
        next_time = $realtime + locked_period / 48.0;
      end else begin
        if (locked_anchor_due || locked_time(quarter) <= $realtime) locked_anchor(quarter);
        next_time = locked_time(quarter);
        if (quarter % 4 == 2) next_time += (real'($urandom_range(2 * jitter_ps)) - real'(jitter_ps)) * 1.0e-3;
      end
      #(next_time - $realtime);
    end
  end

  // stop the forwarded clock mid-slot, then bring it back
  task automatic stop_clock();
    real stopped_at;
    bit  slipped;
    #(UNIT_INTERVAL * 2.0);
    if (stop_restarts) begin
      uncertain_window = 1'b1;
      expect_restart = 1'b1;
    end
    // A restart word taken just before the stop leaves the training words that mark the cut slot
    // short of the decoder, so that slot is counted as lost.
    if ($realtime - last_restart_time < 8.0 * 4.0 * UNIT_INTERVAL) accounting_excuses++;
    clock_stopped = 1'b1;
    stopped_at = $realtime;
    $display("[%0t] link %0d: forwarded clock stopped in slot word %0d", $time, LINK, stop_after_slot_word);
    #(stop_duration);

    // slip lanes by whole bits as the clock comes back
    foreach (skew_quarters[lane]) begin
      if (stop_slip_quarters[lane] != 0) slipped = 1'b1;
      skew_quarters[lane] += stop_slip_quarters[lane];
      stop_slip_quarters[lane] = 0;
    end
    if (slipped) accounting_excuses++;
    clock_stopped = 1'b0;
    clock_return_time = $realtime;
    $display("[%0t] link %0d: forwarded clock running again after %0.2f us", $time, LINK,
             (clock_return_time - stopped_at) / 1000.0);
  endtask

endmodule
