// Per-priority drop counters

module fic_drop_counters
  import fic_pkg::*;
#(
  parameter int UNITS = 5
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // host access, one clock, answered two clocks later
  input  logic                           host_valid,
  input  logic                           host_write,
  input  logic [6:0]                     host_index,
  input  logic [31:0]                    host_data,
  output logic                           host_done,
  output logic [31:0]                    host_read_data,

  // per-reason increments of every unit, and the priority of what each counts
  input  logic [UNITS-1:0][COUNTERS-1:0] count_increment,
  input  logic [PRIORITY_BITS-1:0]       engine_priority,
  input  logic [PRIORITY_BITS-1:0]       quota_priority,
  input  logic [1:0][PRIORITY_BITS-1:0]  lane_priority,
  input  logic [PRIORITY_BITS-1:0]       flush_priority,

  // egress room: a lane reads the last row of a frame, the flush pops a discarded frame
  input  logic [1:0]                     lane_start,
  input  logic [1:0]                     lane_end,
  output logic [1:0]                     lane_room,
  input  logic                           flush_start,
  output logic                           flush_room
);

  // unit order of count_increment: cell buffer, context, egress lane 0, lane 1, supervisor
  localparam int UNIT_CELLBUF = 0;
  localparam int UNIT_LANE0   = 2;
  localparam int UNIT_LANE1   = 3;

  localparam int COUNTER_WORDS = 128;
  localparam int REASON_OFFSET = COUNT_DROP_SEQUENCE - int'(DROP_SEQUENCE);

  // event queues: frame engine, quota check, egress lanes and flush
  localparam int ENGINE_QUEUE = 0;
  localparam int QUOTA_QUEUE  = 1;
  localparam int EGRESS_QUEUE = 2;
  localparam int QUEUES       = 3;
  localparam int WRITES       = 3;

  // Clocks without an egress grant after which egress goes ahead of the engine and quota queues
  localparam int EGRESS_TURN = 3;

  // Longest wait from an event to its merge slot
  localparam int MERGE_LIMIT = 25;

  function automatic int queue_depth(input int queue);
    case (queue)
      ENGINE_QUEUE: return 2;
      QUOTA_QUEUE:  return 4;
      default:      return 5;
    endcase
  endfunction

  typedef enum logic [1:0] {
    ORIGIN_LANE0 = 2'd0,
    ORIGIN_LANE1 = 2'd1,
    ORIGIN_FLUSH = 2'd2,
    ORIGIN_OTHER = 2'd3
  } origin_t;

  typedef struct packed {
    origin_t    origin;
    logic [6:0] index;
  } drop_event_t;

  function automatic drop_event_t make_event(input origin_t origin, input drop_reason_t reason,
                                             input logic [PRIORITY_BITS-1:0] priority_level);
    drop_event_t entry;
    entry.origin = origin;
    entry.index  = {reason, priority_level};
    return entry;
  endfunction

  // ---------------------------------------------------------------------
  // Reset sweep

  logic       sweeping;
  logic [6:0] sweep_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (&sweep_index) sweeping <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Events from the increments

  logic        [QUEUES-1:0][WRITES-1:0] push_valid;
  drop_event_t [QUEUES-1:0][WRITES-1:0] push_event;

  always_comb begin
    int taken;
    push_valid = '0;
    push_event = '0;

    // the frame engine raises at most two drops per operation, both of its context
    taken = 0;
    for (int c = COUNT_DROP_SEQUENCE; c <= COUNT_DROP_TIMEOUT; c++) begin
      if (count_increment[UNIT_CELLBUF][c] && taken < 2) begin
        push_valid[ENGINE_QUEUE][taken] = 1'b1;
        push_event[ENGINE_QUEUE][taken] = make_event(ORIGIN_OTHER, drop_reason_t'(c - REASON_OFFSET),
                                                     engine_priority);
        taken++;
      end
    end

    push_valid[QUOTA_QUEUE][0] = count_increment[UNIT_LANE0][COUNT_DROP_PORT_QUOTA];
    push_event[QUOTA_QUEUE][0] = make_event(ORIGIN_OTHER, DROP_PORT_QUOTA, quota_priority);

    // lanes end a frame bad or not ready, the flush pops a discarded frame
    for (int l = 0; l < 2; l++) begin
      push_valid[EGRESS_QUEUE][l] = count_increment[UNIT_LANE0 + l][COUNT_DROP_ECC]
                                    || count_increment[UNIT_LANE0 + l][COUNT_DROP_NOT_READY];
      push_event[EGRESS_QUEUE][l] = make_event(l == 0 ? ORIGIN_LANE0 : ORIGIN_LANE1,
                                               count_increment[UNIT_LANE0 + l][COUNT_DROP_ECC]
                                                 ? DROP_ECC : DROP_NOT_READY,
                                               lane_priority[l]);
    end
    push_valid[EGRESS_QUEUE][2] = count_increment[UNIT_LANE0][COUNT_DROP_EGRESS_RESET];
    push_event[EGRESS_QUEUE][2] = make_event(ORIGIN_FLUSH, DROP_EGRESS_RESET, flush_priority);
  end

  // ---------------------------------------------------------------------
  // Event queues, shifted toward the head

  logic        [QUEUES-1:0] queue_pop;
  logic        [QUEUES-1:0] queue_ready;
  drop_event_t [QUEUES-1:0] queue_head;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    localparam int DEPTH = queue_depth(q);

    drop_event_t [DEPTH-1:0] entries;
    logic [3:0]              count;

    assign queue_ready[q] = count != '0;
    assign queue_head[q]  = entries[0];

    drop_event_t [DEPTH-1:0] next_entries;
    logic [3:0]              next_count;

    always_comb begin
      int fill;
      next_entries = entries;
      fill = int'(count);
      if (queue_pop[q]) begin
        for (int i = 0; i < DEPTH - 1; i++) next_entries[i] = entries[i + 1];
        fill--;
      end
      for (int w = 0; w < WRITES; w++) begin
        if (push_valid[q][w]) begin
          for (int i = 0; i < DEPTH; i++)
            if (i == fill) next_entries[i] = push_event[q][w];
          fill++;
        end
      end
      next_count = 4'(fill);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
        count   <= '0;
      end else begin
        entries <= next_entries;
        count   <= next_count;
      end
    end

`ifndef SYNTHESIS
    // Age every entry, so an overflow or a late merge is reported where it happens.
    int ages [DEPTH];

    initial for (int i = 0; i < DEPTH; i++) ages[i] = 0;

    always_ff @(posedge clk) begin
      int fill;
      int next_ages [DEPTH];
      fill = int'(count);
      for (int i = 0; i < DEPTH; i++) next_ages[i] = ages[i] + 1;
      if (queue_pop[q]) begin
        if (ages[0] > MERGE_LIMIT)
          $error("%m: event %0h merged %0d clocks after it was raised", entries[0].index, ages[0]);
        for (int i = 0; i < DEPTH - 1; i++) next_ages[i] = ages[i + 1] + 1;
        fill--;
      end
      for (int w = 0; w < WRITES; w++) begin
        if (push_valid[q][w]) begin
          if (fill >= DEPTH) $error("%m: drop event queue of %0d overflows", DEPTH);
          for (int i = 0; i < DEPTH; i++)
            if (i == fill) next_ages[i] = 1;
          fill++;
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (i < int'(count) && ages[i] == MERGE_LIMIT + 1)
          $error("%m: event %0h not merged within %0d clocks", entries[i].index, MERGE_LIMIT);
        ages[i] <= next_ages[i];
      end
      if (queue_pop[q] && count == '0) $error("%m: pop of an empty queue");
    end
`endif
  end

  // ---------------------------------------------------------------------
  // Egress room

  logic [1:0][1:0] lane_pending;
  logic            flush_pending;
  logic [1:0]      lane_granted;
  logic            flush_granted;

  assign lane_room  = {lane_pending[1] < 2'd2, lane_pending[0] < 2'd2};
  assign flush_room = !flush_pending;

  // A lane holds a place from the read of a frame's last row until the frame ends sent or its drop is merged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pending  <= '0;
      flush_pending <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++)
        lane_pending[l] <= lane_pending[l] + 2'(lane_start[l])
                           - 2'(lane_end[l] && !push_valid[EGRESS_QUEUE][l]) - 2'(lane_granted[l]);
      flush_pending <= (flush_pending || flush_start) && !flush_granted;
    end
  end

  // ---------------------------------------------------------------------
  // Merge: the host first, then an overdue egress event, the frame engine, the quota check, egress

  logic [1:0] egress_idle;
  logic       egress_overdue;
  logic       grant_valid;
  logic [1:0] grant_queue;

  assign egress_overdue = egress_idle == 2'(EGRESS_TURN) && queue_ready[EGRESS_QUEUE];

  always_comb begin
    grant_valid = 1'b0;
    grant_queue = 2'(EGRESS_QUEUE);
    if (!sweeping && !host_valid) begin
      if (egress_overdue) begin
        grant_valid = 1'b1;
      end else if (queue_ready[ENGINE_QUEUE]) begin
        grant_valid = 1'b1;
        grant_queue = 2'(ENGINE_QUEUE);
      end else if (queue_ready[QUOTA_QUEUE]) begin
        grant_valid = 1'b1;
        grant_queue = 2'(QUOTA_QUEUE);
      end else if (queue_ready[EGRESS_QUEUE]) begin
        grant_valid = 1'b1;
      end
    end
    queue_pop = '0;
    if (grant_valid) queue_pop[grant_queue] = 1'b1;
  end

  assign lane_granted[0] = queue_pop[EGRESS_QUEUE] && queue_head[EGRESS_QUEUE].origin == ORIGIN_LANE0;
  assign lane_granted[1] = queue_pop[EGRESS_QUEUE] && queue_head[EGRESS_QUEUE].origin == ORIGIN_LANE1;
  assign flush_granted   = queue_pop[EGRESS_QUEUE] && queue_head[EGRESS_QUEUE].origin == ORIGIN_FLUSH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                        egress_idle <= 2'(EGRESS_TURN);
    else if (queue_pop[EGRESS_QUEUE])  egress_idle <= '0;
    else if (egress_idle != 2'(EGRESS_TURN)) egress_idle <= egress_idle + 1'b1;
  end

  // ---------------------------------------------------------------------
  // Read-modify-write pipeline

  typedef enum logic [1:0] {
    ACCESS_EVENT = 2'd0,
    ACCESS_READ  = 2'd1,
    ACCESS_WRITE = 2'd2
  } access_t;

  logic       access_valid;
  access_t    access_kind;
  logic [6:0] access_index;
  logic       access_collides;

  logic        s1_valid;
  access_t     s1_kind;
  logic [6:0]  s1_index;
  logic [31:0] s1_data;
  logic        s1_zero;
  logic        s1_forward;
  logic        s1_writes;
  logic [31:0] s1_base;
  logic [31:0] s1_result;
  logic [31:0] last_result;

  logic [31:0] ram_read_data;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [31:0] ram_write_data;

  always_comb begin
    access_valid = host_valid || grant_valid;
    access_kind  = !host_valid ? ACCESS_EVENT : host_write ? ACCESS_WRITE : ACCESS_READ;
    access_index = host_valid ? host_index : queue_head[grant_queue].index;
  end

  // The macro leaves a read of the word being written undefined, so the result is forwarded instead.
  assign s1_writes       = s1_valid && s1_kind != ACCESS_READ && !s1_zero;
  assign access_collides = s1_writes && s1_index == access_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_kind     <= ACCESS_EVENT;
      s1_index    <= '0;
      s1_data     <= '0;
      s1_zero     <= 1'b0;
      s1_forward  <= 1'b0;
      last_result <= '0;
    end else begin
      s1_valid   <= access_valid;
      s1_kind    <= access_kind;
      s1_index   <= access_index;
      s1_data    <= host_data;
      s1_zero    <= sweeping;
      s1_forward <= access_collides;
      if (s1_writes) last_result <= s1_result;
    end
  end

  // add one, or take the host's value
  assign s1_base   = s1_forward ? last_result : ram_read_data;
  assign s1_result = s1_kind == ACCESS_WRITE ? s1_data : s1_base + 32'd1;

  assign ram_write_enable  = sweeping || s1_writes;
  assign ram_write_address = sweeping ? sweep_index : s1_index;
  assign ram_write_data    = sweeping ? 32'd0 : s1_result;

  fic_ram_1r1w #(.DEPTH(COUNTER_WORDS), .WIDTH(32), .MASK_WIDTH(1)) u_counter_ram (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_mask    (1'b1),
    .write_data    (ram_write_data),
    .read_enable   (access_valid && !sweeping && !access_collides),
    .read_address  (access_index),
    .read_data     (ram_read_data)
  );

  // answer the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done      <= 1'b0;
      host_read_data <= '0;
    end else begin
      host_done      <= s1_valid && s1_kind != ACCESS_EVENT;
      host_read_data <= (s1_kind == ACCESS_READ && !s1_zero) ? s1_base : 32'd0;
    end
  end

`ifndef SYNTHESIS
  // Check that every drop increment has its event and that the host keeps its spacing.
  logic [2:0] host_spacing;

  initial host_spacing = '1;

  always_ff @(posedge clk) begin
    int engine_drops;
    engine_drops = 0;
    for (int c = COUNT_DROP_SEQUENCE; c <= COUNT_DROP_TIMEOUT; c++)
      engine_drops += int'(count_increment[UNIT_CELLBUF][c]);
    if (engine_drops > 2) $error("%m: frame engine raised %0d drops in one clock", engine_drops);

    for (int u = 0; u < UNITS; u++)
      for (int c = COUNT_DROP_SEQUENCE; c <= COUNT_DROP_EGRESS_RESET; c++) begin
        logic expected;
        expected = (u == UNIT_CELLBUF && c <= COUNT_DROP_TIMEOUT)
                || ((u == UNIT_LANE0 || u == UNIT_LANE1) && (c == COUNT_DROP_ECC || c == COUNT_DROP_NOT_READY))
                || (u == UNIT_LANE0 && (c == COUNT_DROP_PORT_QUOTA || c == COUNT_DROP_EGRESS_RESET));
        if (count_increment[u][c] && !expected)
          $error("%m: unit %0d raised counter %0d, which has no per-priority event", u, c);
      end

    for (int l = 0; l < 2; l++)
      if (count_increment[UNIT_LANE0 + l][COUNT_DROP_ECC] && count_increment[UNIT_LANE0 + l][COUNT_DROP_NOT_READY])
        $error("%m: lane %0d raised two drops in one clock", l);

    for (int l = 0; l < 2; l++) begin
      if (lane_start[l] && lane_pending[l] >= 2'd2) $error("%m: lane %0d read a last row without room", l);
      if (push_valid[EGRESS_QUEUE][l] && !lane_end[l]) $error("%m: lane %0d drop outside a frame end", l);
      if (lane_end[l] && lane_pending[l] == '0) $error("%m: lane %0d ended a frame it did not start", l);
    end
    if (flush_start && flush_pending) $error("%m: flush popped without room");
    if (push_valid[EGRESS_QUEUE][2] && !flush_pending) $error("%m: flush drop without a place");

    if (host_valid && host_spacing < 3'd4) $error("%m: host accesses %0d clocks apart", host_spacing);
    host_spacing <= host_valid ? 3'd1 : (host_spacing == '1 ? host_spacing : host_spacing + 1'b1);
  end
`endif

endmodule
