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
  input  logic                         trigger_enable,
  input  logic [31:0]                  trigger_match,
  input  logic [31:0]                  trigger_mask,
  input  logic [10:0]                  trigger_post,
  output logic                         stopped,
  output logic [10:0]                  write_index,
  output logic                         wrapped,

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

  // ---------------------------------------------------------------------
  // Ring, trigger and stop

  logic        clearing;
  logic        triggered;
  logic [10:0] post_left;
  logic [10:0] clear_index;
  logic        capture;
  logic        hit;

  assign capture = write_valid && capture_enable && !stopped && !clearing;
  assign hit     = ((write_record[47:16] ^ trigger_match) & trigger_mask) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
      write_index <= '0;
      wrapped     <= 1'b0;
      stopped     <= 1'b0;
      triggered   <= 1'b0;
      post_left   <= '0;
    end else if (clear) begin
      clearing    <= 1'b1;
      clear_index <= '0;
      write_index <= '0;
      wrapped     <= 1'b0;
      stopped     <= 1'b0;
      triggered   <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (&clear_index) clearing <= 1'b0;
    end else if (capture) begin
      write_index <= write_index + 1'b1;
      if (&write_index) wrapped <= 1'b1;

      // stop after the trigger record and POST more
      if (triggered) begin
        post_left <= post_left - 1'b1;
        if (post_left == 11'd1) stopped <= 1'b1;
      end else if (trigger_enable && hit) begin
        triggered <= 1'b1;
        post_left <= trigger_post;
        if (trigger_post == '0) stopped <= 1'b1;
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
