// Formal harness for the context unit

module full_set_harness
  import fic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // link FIFO read side
  input  logic [LINKS-1:0]              link_beat_valid,
  input  logic [LINKS-1:0][127:0]       link_beat_data,
  input  logic                          slot_available,
  input  logic                          slots_exhausted,
  input  logic [SLOT_BITS-1:0]          allocated_slot,

  // scanner choices
  input  logic                          retire_offer,
  input  logic [CONTEXT_BITS-1:0]       retire_offer_context,
  input  logic [SLOT_BITS-1:0]          retire_offer_head,
  input  logic [STAMP_BITS-1:0]         retire_offer_stamp,

  // Context state is left free, from the frame engine and from tier 2, because it only travels
  // between the data macro, the frame engine and tier 2 and no control decision reads it.
  input  context_state_t                op_result,
  input  logic [CONTEXT_STATE_BITS-1:0] t2_data,

  output logic                          stall_seen
);

  logic [LINKS-1:0]               link_beat_ready;
  logic [LINKS-1:0]               intake_valid;
  cell_header_t [LINKS-1:0]       intake_header;
  logic [LINKS-1:0][SLOT_BITS-1:0] intake_slot;
  logic [LINKS-1:0]               intake_slot_valid;
  logic [LINKS-1:0]               intake_ready;
  logic                           allocate;
  logic                           row_write_enable;
  logic [SLOT_BITS-1:0]           row_write_slot;
  logic [ROW_BITS-1:0]            row_write_data;

  logic                           retire_valid;
  logic [CONTEXT_BITS-1:0]        retire_context;
  logic [SLOT_BITS-1:0]           retire_head;
  logic [STAMP_BITS-1:0]          retire_stamp;
  logic                           retire_ready;

  logic                           op_valid;
  logic                           op_retire;
  logic [CONTEXT_BITS-1:0]        op_context;
  cell_header_t                   op_header;
  logic [SLOT_BITS-1:0]           op_slot;
  logic                           op_slot_valid;
  logic [SLOT_BITS-1:0]           op_retire_head;
  logic [STAMP_BITS-1:0]          op_retire_stamp;
  context_state_t                 op_state;

  logic                           t2_request_valid;
  logic                           t2_request_write;
  logic [CONTEXT_BITS-1:0]        t2_request_context;
  logic [CONTEXT_STATE_BITS-1:0]  t2_request_data;
  logic                           t2_response_valid;
  logic [CONTEXT_STATE_BITS-1:0]  t2_response_data;

  logic                           context_ready;
  logic [COUNTERS-1:0]            count_increment;
  logic                           trace_valid;
  trace_record_t                  trace_record;

  // cell buffer intake as in the core
  cellbuf_intake u_intake (
    .clk, .rst_n,
    .enable            (1'b1),
    .link_beat_valid, .link_beat_data, .link_beat_ready,
    .accept_enable     (context_ready),
    .intake_valid, .intake_header, .intake_slot, .intake_slot_valid, .intake_ready,
    .slot_available, .slots_exhausted, .allocate, .allocated_slot,
    .row_write_enable, .row_write_slot, .row_write_data
  );

  // Offer retires at the scanner's pace, each held until taken and followed by two clocks without
  // one. Any context may be named, more than the scanner sends, which only adds traces.
  logic retire_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid   <= 1'b0;
      retire_context <= '0;
      retire_head    <= '0;
      retire_stamp   <= '0;
      retire_gap     <= '0;
    end else if (retire_valid) begin
      if (retire_ready) begin
        retire_valid <= 1'b0;
        retire_gap   <= 1'b1;
      end
    end else if (retire_gap) begin
      retire_gap <= 1'b0;
    end else if (retire_offer && context_ready) begin
      retire_valid   <= 1'b1;
      retire_context <= retire_offer_context;
      retire_head    <= retire_offer_head;
      retire_stamp   <= retire_offer_stamp;
    end
  end

  fic_context u_context (
    .clk, .rst_n,
    .intake_valid, .intake_header, .intake_slot, .intake_slot_valid, .intake_ready,
    .retire_valid, .retire_context, .retire_head, .retire_stamp, .retire_ready,
    .op_valid, .op_retire, .op_context, .op_header, .op_slot, .op_slot_valid,
    .op_retire_head, .op_retire_stamp, .op_state, .op_result,
    .t2_request_valid, .t2_request_write, .t2_request_context, .t2_request_data,
    .t2_response_valid, .t2_response_data,
    .ready             (context_ready),
    .count_increment,
    .trace_valid, .trace_record
  );

  // answer each tier-2 read exactly T2_LATENCY clocks later
  logic [T2_LATENCY-1:0] t2_reads;
  logic                  t2_previous_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_reads          <= '0;
      t2_previous_write <= 1'b0;
    end else begin
      t2_reads          <= {t2_reads[T2_LATENCY-2:0], t2_request_valid && !t2_request_write};
      t2_previous_write <= t2_request_valid && t2_request_write;
    end
  end

  assign t2_response_valid = t2_reads[T2_LATENCY-1];
  assign t2_response_data  = t2_data;

  assign stall_seen = count_increment[COUNT_STALL_CYCLES];

`ifdef FORMAL
  // stay out of reset, because the start state is the state after reset and initialization
  always_comb begin
    reset_released: assume(rst_n);
  end

  // every context in set 0, removed by the tasks that do not use it
  logic [T1_SET_BITS-1:0] link_set [LINKS];

  always_comb begin
    for (int link = 0; link < LINKS; link++)
      link_set[link] = context_set({intake_header[link].source, intake_header[link].priority_level});
  end

  always_comb begin
    one_set_link_a: assume(!intake_valid[0] || link_set[0] == '0);
    one_set_link_b: assume(!intake_valid[1] || link_set[1] == '0);
    one_set_retire: assume(!retire_valid || context_set(retire_context) == '0);
  end

  // Check the tag addresses that the one-set tasks tie to row 0.
  always_comb begin
    one_set_read: assert(!u_context.tag_read_enable || u_context.tag_read_address == '0);
    one_set_write: assert(!u_context.tag_write_enable || u_context.tag_write_address == '0);
  end

  // count the hard pins seen by a demand compare
  logic [2:0] demand_hard_pins;

  always_comb begin
    demand_hard_pins = '0;
    for (int way = 0; way < T1_WAYS; way++)
      demand_hard_pins = demand_hard_pins + 3'(u_context.decide_hard[way]);
  end

  // tier-2 port rule
  always_comb begin
    no_read_after_write: assert(!(t2_previous_write && t2_request_valid && !t2_request_write));
  end

  // covers, from simple events up to the stall
  always_comb begin
    cover_operation: cover(op_valid);
    cover_fill_lands: cover(u_context.landing_take);
    cover_prefetch: cover(u_context.decide_allocate && !u_context.decide_demand);
    cover_two_pins: cover(u_context.decide_valid && u_context.decide_demand && demand_hard_pins >= 3'd2);
    cover_three_pins: cover(u_context.decide_valid && u_context.decide_demand && demand_hard_pins >= 3'd3);
    cover_three_pins_miss: cover(u_context.decide_valid && u_context.decide_demand && !u_context.decide_hit
                                 && demand_hard_pins >= 3'd3);
    cover_stall: cover(u_context.decide_stall);
  end

  // no stall, for the proofs
  always_comb begin
    never_stall: assert(!u_context.decide_stall);
    set_zero_never_stalls: assert(!(u_context.decide_stall && u_context.decide_set == '0));
  end
`endif

endmodule
