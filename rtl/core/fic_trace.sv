// Trace capture

module fic_trace
  import fic_pkg::*;
#(
  parameter int INPUTS = 9,
  parameter int DEPTH  = 2048
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [INPUTS-1:0]            record_valid,
  input  trace_record_t [INPUTS-1:0]   record,

  // control and status
  input  logic                         capture_enable,
  input  logic                         clear,
  input  logic [1:0]                   trigger_enable,
  input  logic                         sequence_mode,
  input  logic [1:0][31:0]             trigger_match,
  input  logic [1:0][31:0]             trigger_mask,
  input  logic [1:0][10:0]             trigger_post,
  output logic                         stopped,
  output logic [10:0]                  write_index,
  output logic                         wrapped,
  output logic [1:0]                   trigger_matched,
  output logic                         firing_lost,
  output logic [10:0]                  firing_row,

  // host read
  input  logic                         read_request,
  input  logic [10:0]                  read_index,
  output logic                         read_done,
  output logic [71:0]                  read_data
);

  localparam int INDEX_BITS = $clog2(INPUTS);

  // Mark a run of lost records with one record of this detail, its count in the extra field.
  localparam logic [3:0] DETAIL_LOST = 4'hF;

  logic [27:0] clock_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clock_count <= '0;
    else        clock_count <= clock_count + 1'b1;
  end

  // ---------------------------------------------------------------------
  // Two records of buffering per input

  logic [INPUTS-1:0]        held_valid [2];
  trace_record_t            held_record [2][INPUTS];
  logic [INPUTS-1:0]        take;
  logic [INPUTS-1:0]        overflow;
  logic [INDEX_BITS:0]      overflow_count;
  logic [13:0]              lost_sum;
  logic [12:0]              lost;

  // Count every record dropped, since several queues can overflow in one clock.
  always_comb begin
    overflow_count = '0;
    for (int i = 0; i < INPUTS; i++) begin
      overflow[i]    = record_valid[i] && held_valid[1][i] && !take[i];
      overflow_count = overflow_count + (INDEX_BITS + 1)'(overflow[i]);
    end
    lost_sum = {1'b0, lost} + 14'(overflow_count);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid[0] <= '0;
      held_valid[1] <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        case ({record_valid[i], take[i]})
          2'b10: begin
            if (!held_valid[0][i]) held_valid[0][i] <= 1'b1;
            else                   held_valid[1][i] <= 1'b1;
          end
          2'b01: begin
            held_valid[0][i] <= held_valid[1][i];
            held_valid[1][i] <= 1'b0;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      trace_record_t stamped;
      stamped           = record[i];
      stamped.timestamp = clock_count[27:4];
      if (take[i]) held_record[0][i] <= held_valid[1][i] ? held_record[1][i] : stamped;
      else if (record_valid[i] && !held_valid[0][i]) held_record[0][i] <= stamped;
      if (record_valid[i] && (take[i] ? held_valid[1][i] : held_valid[0][i] && !held_valid[1][i]))
        held_record[1][i] <= stamped;
    end
  end

  // ---------------------------------------------------------------------
  // Pick one record per clock, round robin, loss markers first

  logic [INDEX_BITS-1:0] last_taken;
  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick;
  logic [INDEX_BITS-1:0] lowest;
  logic [INDEX_BITS-1:0] upper;
  logic                  upper_found;
  logic                  write_loss;
  trace_record_t         write_record;
  logic                  write_valid;

  always_comb begin
    pick_valid  = |held_valid[0];
    lowest      = '0;
    upper       = '0;
    upper_found = 1'b0;
    for (int i = INPUTS - 1; i >= 0; i--) begin
      if (held_valid[0][i]) lowest = INDEX_BITS'(i);
      if (held_valid[0][i] && INDEX_BITS'(i) > last_taken) begin
        upper       = INDEX_BITS'(i);
        upper_found = 1'b1;
      end
    end
    pick = upper_found ? upper : lowest;

    write_loss = lost != '0;
    take       = '0;
    if (!write_loss && pick_valid) take[pick] = 1'b1;

    write_valid  = write_loss || pick_valid;
    write_record = held_record[0][pick];
    if (write_loss) begin
      write_record            = '0;
      write_record.timestamp  = clock_count[27:4];
      write_record.event_type = EVENT_NONE;
      write_record.detail     = DETAIL_LOST;
      write_record.extra      = lost;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_taken <= '0;
      lost       <= '0;
    end else begin
      if (|take) last_taken <= pick;
      if (write_loss)
        lost <= 13'(overflow_count);
      else
        lost <= lost_sum[13] ? '1 : lost_sum[12:0];
    end
  end

  logic clearing;
  logic stop_pending;
  logic capture;

  assign capture = write_valid && capture_enable && !stopped && !stop_pending && !clearing;

  // ---------------------------------------------------------------------
  // Offers of the last clock, compared against both triggers

  // A record is compared only if the ring would write it. The compare runs a clock after the
  // offer on a registered copy, because the unit outputs arrive late in the clock.
  logic                    compare_enable;
  logic [INPUTS-1:0]       offer_valid;
  logic [INPUTS-1:0]       offer_dropped;
  logic [INPUTS-1:0]       offer_second;
  logic [31:0]             offer_fields [INPUTS];

  assign compare_enable = capture_enable && !clear && !clearing && !stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid   <= '0;
      offer_dropped <= '0;
      offer_second  <= '0;
    end else begin
      offer_valid   <= record_valid & {INPUTS{compare_enable}};
      offer_dropped <= overflow;
      for (int i = 0; i < INPUTS; i++)
        offer_second[i] <= take[i] ? held_valid[1][i] : held_valid[0][i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) offer_fields[i] <= record[i][47:16];
  end

  logic [INPUTS-1:0] offer_hit [2];

  always_comb begin
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < INPUTS; i++)
        offer_hit[k][i] = offer_valid[i] && trigger_enable[k]
                          && ((offer_fields[i] ^ trigger_match[k]) & trigger_mask[k]) == '0;
  end

  // ---------------------------------------------------------------------
  // Firing and arming

  // Loss markers have constant compared fields, so their match needs no record.
  localparam logic [31:0] LOSS_FIELDS = {EVENT_NONE, DETAIL_LOST, 24'b0};

  logic              sequence_active;
  logic              armed;
  logic              armed_by_marker;
  logic              fired;
  logic              fired_trigger;
  logic              firing_pending;
  logic [INPUTS-1:0] held_flag [2];

  logic [INPUTS-1:0] candidate;
  logic [INPUTS-1:0] winner;
  logic              fire_offer;
  logic              winner_trigger;
  logic              winner_dropped;
  logic              winner_leaving;
  logic              arm_offer;
  logic              marker_write;
  logic [1:0]        marker_hit;
  logic              fire_marker;
  logic              arm_marker;
  logic              fire_now;
  logic              fire_trigger_now;
  logic              popped_flag;
  logic              write_fire;
  logic              write_fire_lost;

  always_comb begin
    // pick the offers that may fire
    arm_offer = sequence_active && !armed && !fired && |offer_hit[0];
    if (fired)
      candidate = '0;
    else if (sequence_active)
      candidate = (armed && !armed_by_marker) ? offer_hit[1] : '0;
    else
      candidate = offer_hit[0] | offer_hit[1];

    // lowest queue number wins
    winner = '0;
    for (int i = INPUTS - 1; i >= 0; i--)
      if (candidate[i]) begin
        winner    = '0;
        winner[i] = 1'b1;
      end
    fire_offer     = |candidate;
    winner_trigger = sequence_active || !(|(winner & offer_hit[0]));
    winner_dropped = |(winner & offer_dropped);
    winner_leaving = |(winner & ~offer_dropped & ~offer_second & take);

    // Compare a loss marker as it is written, after the offers of the clock before.
    marker_write = write_loss && capture && !clear;
    for (int k = 0; k < 2; k++)
      marker_hit[k] = trigger_enable[k] && ((LOSS_FIELDS ^ trigger_match[k]) & trigger_mask[k]) == '0;
    fire_marker = 1'b0;
    arm_marker  = 1'b0;
    if (marker_write && !fired && !fire_offer) begin
      if (!sequence_active)
        fire_marker = |marker_hit;
      else if (armed || arm_offer)
        fire_marker = marker_hit[1];
      else
        arm_marker = marker_hit[0];
    end

    fire_now         = fire_offer || fire_marker;
    fire_trigger_now = fire_offer ? winner_trigger : (sequence_active || !marker_hit[0]);

    // The firing flag of the record leaving its queue, or of the marker, this clock. A marker
    // takes the flag of a firing record dropped from its full queue in the clock before.
    if (write_loss)
      popped_flag = fire_marker || (fire_offer && winner_dropped);
    else
      popped_flag = pick_valid && (held_flag[0][pick] || (fire_offer && winner_leaving));

    // A flag whose record is not written passes to the next record written.
    write_fire      = capture && (popped_flag || firing_pending);
    write_fire_lost = firing_pending || (write_loss && !fire_marker);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_flag[0]    <= '0;
      held_flag[1]    <= '0;
      firing_pending  <= 1'b0;
      sequence_active <= 1'b0;
      armed           <= 1'b0;
      armed_by_marker <= 1'b0;
      fired           <= 1'b0;
      fired_trigger   <= 1'b0;
      trigger_matched <= '0;
    end else if (clear) begin
      held_flag[0]    <= '0;
      held_flag[1]    <= '0;
      firing_pending  <= 1'b0;
      sequence_active <= sequence_mode;
      armed           <= 1'b0;
      armed_by_marker <= 1'b0;
      fired           <= 1'b0;
      trigger_matched <= '0;
    end else begin
      // move the flags with their records
      for (int i = 0; i < INPUTS; i++) begin
        held_flag[0][i] <= take[i] ? held_flag[1][i] : held_flag[0][i];
        held_flag[1][i] <= take[i] ? 1'b0 : held_flag[1][i];
        if (winner[i] && fire_offer && !winner_dropped) begin
          if (offer_second[i] && take[i]) held_flag[0][i] <= 1'b1;
          else if (offer_second[i])       held_flag[1][i] <= 1'b1;
          else if (!take[i])              held_flag[0][i] <= 1'b1;
        end
      end

      if (write_fire)
        firing_pending <= 1'b0;
      else if (popped_flag)
        firing_pending <= 1'b1;

      armed_by_marker <= arm_marker;
      if (arm_offer || arm_marker) begin
        armed              <= 1'b1;
        trigger_matched[0] <= 1'b1;
      end
      if (fire_now) begin
        fired                            <= 1'b1;
        fired_trigger                    <= fire_trigger_now;
        trigger_matched[fire_trigger_now] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Ring and stop

  // Start the POST count a clock after the firing write, to keep the compare and the flag
  // routing off the count and status enables. A POST of zero holds capture in that clock.
  logic        fire_written;
  logic        fire_written_lost;
  logic [10:0] fire_written_row;
  logic [10:0] post_start;
  logic        counting;
  logic [10:0] post_left;
  logic [10:0] clear_index;

  assign post_start   = trigger_post[fired_trigger];
  assign stop_pending = fire_written && post_start == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_written      <= 1'b0;
      fire_written_lost <= 1'b0;
      fire_written_row  <= '0;
    end else begin
      fire_written      <= write_fire && !clear;
      fire_written_lost <= write_fire_lost;
      fire_written_row  <= write_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
      write_index <= '0;
      wrapped     <= 1'b0;
      stopped     <= 1'b0;
      counting    <= 1'b0;
      post_left   <= '0;
      firing_lost <= 1'b0;
      firing_row  <= '0;
    end else if (clear) begin
      clearing    <= 1'b1;
      clear_index <= '0;
      write_index <= '0;
      wrapped     <= 1'b0;
      stopped     <= 1'b0;
      counting    <= 1'b0;
      post_left   <= '0;
      firing_lost <= 1'b0;
      firing_row  <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (&clear_index) clearing <= 1'b0;
    end else begin
      if (capture) begin
        write_index <= write_index + 1'b1;
        if (&write_index) wrapped <= 1'b1;
      end

      // stop after the firing record and POST more
      if (fire_written) begin
        counting    <= 1'b1;
        firing_lost <= fire_written_lost;
        firing_row  <= fire_written_row;
        post_left   <= post_start - 11'(capture);
        if (post_start == '0 || (post_start == 11'd1 && capture)) stopped <= 1'b1;
      end else if (counting && capture) begin
        post_left <= post_left - 1'b1;
        if (post_left == 11'd1) stopped <= 1'b1;
      end
    end
  end

  // Delay a host read by a clock when it hits the record being written.
  logic        read_pending;
  logic [10:0] read_address;
  logic        ring_write_enable;
  logic [10:0] ring_write_address;
  logic        ring_read_enable;
  logic        ring_read_complete;

  assign ring_write_enable  = clearing || capture;
  assign ring_write_address = clearing ? clear_index : write_index;
  assign ring_read_enable   = read_pending && !(ring_write_enable && ring_write_address == read_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending     <= 1'b0;
      read_address     <= '0;
      ring_read_complete <= 1'b0;
    end else begin
      if (read_request) begin
        read_pending <= 1'b1;
        read_address <= read_index;
      end else if (ring_read_enable) begin
        read_pending <= 1'b0;
      end
      ring_read_complete <= ring_read_enable && !read_request;
    end
  end

  assign read_done = ring_read_complete;

  fic_ram_1r1w #(.DEPTH(DEPTH), .WIDTH(72), .MASK_WIDTH(1)) ring (
    .clk           (clk),
    .write_enable  (ring_write_enable),
    .write_address (ring_write_address),
    .write_mask    (1'b1),
    .write_data    (clearing ? 72'b0 : write_record),
    .read_enable   (ring_read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
