// Egress scheduler

module fic_egress
  import fic_pkg::*;
#(
  parameter int SETTLE_CLOCKS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // completed frames
  input  logic                          frame_valid,
  input  frame_t                        frame,

  // next-pointer writes of the cell buffer
  input  logic                          next_write_valid,
  input  logic [SLOT_BITS-1:0]          next_write_slot,
  input  logic [SLOT_BITS-1:0]          next_write_value,

  // cell array read port
  output logic                          cell_read_enable,
  output logic [SLOT_BITS-1:0]          cell_read_slot,
  input  logic [ROW_BITS-1:0]           cell_read_row,

  // slot frees
  output logic [1:0]                    free_valid,
  output logic [1:0][SLOT_BITS-1:0]     free_slot,
  input  logic [1:0]                    free_ready,
  output logic                          free_chain_valid,
  output logic [SLOT_BITS-1:0]          free_chain_head,
  output logic [SLOT_BITS-1:0]          free_chain_tail,
  output logic [4:0]                    free_chain_cells,
  input  logic                          free_chain_ready,

  // egress lanes
  output logic [1:0]                    egress_valid,
  output logic [1:0][2:0]               egress_port,
  output logic [1:0][127:0]             egress_data,
  output logic [1:0]                    egress_first,
  output logic [1:0]                    egress_last,
  output logic [1:0][3:0]               egress_last_bytes,
  output logic [1:0]                    egress_bad,
  input  logic [PORTS-1:0]              egress_ready,
  input  logic [PORTS-1:0][9:0]         egress_free_beats,
  input  logic [PORTS-1:0]              egress_frame_sent,
  input  logic [PORTS-1:0]              egress_frame_flushed,
  output logic [PORTS-1:0]              egress_flush_hold,

  // quotas and the host port map
  input  logic [PORTS-1:0][11:0]        quota,
  output logic [PORTS-1:0][11:0]        port_used,
  input  logic                          map_request_valid,
  input  logic                          map_request_write,
  input  logic [SOURCE_BITS-1:0]        map_request_source,
  input  logic [2:0]                    map_request_entry,
  output logic                          map_response_valid,
  output logic [31:0]                   map_response_data,

  // per-priority drop events and the room for them
  output logic [1:0][PRIORITY_BITS-1:0] lane_drop_priority,
  output logic [PRIORITY_BITS-1:0]      quota_drop_priority,
  output logic [PRIORITY_BITS-1:0]      flush_drop_priority,
  output logic [1:0]                    lane_last_read,
  output logic [1:0]                    lane_frame_end,
  input  logic [1:0]                    lane_drop_room,
  output logic                          flush_drop_pop,
  input  logic                          flush_drop_room,

  // status and events
  output logic                          ready,
  output logic [1:0][COUNTERS-1:0]      count_increment,
  output logic [4:0]                    trace_valid,
  output trace_record_t [4:0]           trace_record
);

  localparam int QUEUES       = PORTS * PRIORITIES;
  localparam int QUEUE_BITS   = $clog2(QUEUES);
  localparam int FRAME_COUNT_BITS = 12;
  localparam int SENT_DEPTH   = 512;
  localparam int SENT_BITS    = $clog2(SENT_DEPTH);

  typedef struct packed {
    logic [2:0]                  map_entry;
    logic [2:0]                  stored_port;
    logic [FRAME_COUNT_BITS-1:0] frames;
  } source_entry_t;

  typedef struct packed {
    logic [SOURCE_BITS-1:0]   source;
    logic [10:0]              bytes;
    logic [4:0]               cells;
    logic [5:0]               last_bytes;
  } frame_info_t;

  typedef enum logic [1:0] {
    OP_COMPLETE  = 2'd0,
    OP_RELEASE   = 2'd1,
    OP_MAP_WRITE = 2'd2,
    OP_MAP_READ  = 2'd3
  } source_op_t;

  function automatic trace_record_t make_record(input trace_event_t event_type, input logic [3:0] detail,
                                                input logic [CONTEXT_BITS-1:0] context_number,
                                                input logic [SLOT_BITS-1:0] slot, input logic [12:0] extra);
    trace_record_t record;
    record.timestamp      = '0;
    record.event_type     = event_type;
    record.detail         = detail;
    record.context_number = context_number;
    record.slot           = slot;
    record.extra          = extra;
    return record;
  endfunction

  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) phase <= 1'b0;
    else        phase <= ~phase;
  end

  // ---------------------------------------------------------------------
  // Source table

  logic                   clearing;
  logic [SOURCE_BITS-1:0] clear_index;

  // Clear the table after every core reset, because the macro keeps its contents.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (&clear_index) clearing <= 1'b0;
    end
  end

  assign ready = !clearing;

  // hold one completion until the table takes it
  logic   completion_pending;
  frame_t completion_frame;
  logic   completion_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_pending <= 1'b0;
      completion_frame   <= '0;
    end else if (frame_valid) begin
      completion_pending <= 1'b1;
      completion_frame   <= frame;
    end else if (completion_grant) begin
      completion_pending <= 1'b0;
    end
  end

  // release requests: lane 0, lane 1, sent and flushed frames
  logic [2:0]                        release_valid;
  logic [2:0][SOURCE_BITS-1:0]       release_source;
  logic [2:0]                        release_grant;

  logic map_taken;
  logic map_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                  map_taken <= 1'b0;
    else if (map_grant)          map_taken <= 1'b1;
    else if (!map_request_valid) map_taken <= 1'b0;
  end

  // pick one table operation per clock
  logic                   op_valid;
  source_op_t             op_type;
  logic [SOURCE_BITS-1:0] op_source;

  logic                   s1_valid;
  source_op_t             s1_type;
  logic [SOURCE_BITS-1:0] s1_source;
  frame_t                 s1_frame;
  logic [2:0]             s1_map_entry;

  logic                   s2_valid;
  source_op_t             s2_type;
  logic [SOURCE_BITS-1:0] s2_source;
  frame_t                 s2_frame;
  logic [2:0]             s2_map_entry;
  source_entry_t          s2_entry;

  // Hold back an operation on an entry that is still in the pipeline, so no read meets a write.
  function automatic logic busy(input logic [SOURCE_BITS-1:0] source);
    return (s1_valid && s1_source == source) || (s2_valid && s2_source == source);
  endfunction

  // Space completions two clocks apart so each quota check sees the charge before it.
  logic completion_spacing;
  assign completion_spacing = s1_valid && s1_type == OP_COMPLETE;

  always_comb begin
    op_valid         = 1'b0;
    op_type          = OP_COMPLETE;
    op_source        = '0;
    completion_grant = 1'b0;
    map_grant        = 1'b0;
    release_grant    = '0;
    if (!clearing) begin
      if (completion_pending && !completion_spacing && !busy(completion_frame.source)) begin
        op_valid         = 1'b1;
        op_source        = completion_frame.source;
        completion_grant = 1'b1;
      end else if (map_request_valid && !map_taken && !busy(map_request_source)) begin
        op_valid  = 1'b1;
        op_type   = map_request_write ? OP_MAP_WRITE : OP_MAP_READ;
        op_source = map_request_source;
        map_grant = 1'b1;
      end else begin
        for (int r = 2; r >= 0; r--) begin
          if (release_valid[r] && !busy(release_source[r])) begin
            op_valid      = 1'b1;
            op_type       = OP_RELEASE;
            op_source     = release_source[r];
            release_grant = 3'b001 << r;
          end
        end
      end
    end
  end

  logic                   source_read_enable;
  source_entry_t          source_read_data;
  logic                   source_write_enable;
  logic [SOURCE_BITS-1:0] source_write_address;
  source_entry_t          source_write_data;

  assign source_read_enable = op_valid;

  // register the table output before using it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_type      <= OP_COMPLETE;
      s1_source    <= '0;
      s1_frame     <= '0;
      s1_map_entry <= '0;
      s2_valid     <= 1'b0;
      s2_type      <= OP_COMPLETE;
      s2_source    <= '0;
      s2_frame     <= '0;
      s2_map_entry <= '0;
      s2_entry     <= '0;
    end else begin
      s1_valid     <= op_valid;
      s1_type      <= op_type;
      s1_source    <= op_source;
      s1_frame     <= completion_frame;
      s1_map_entry <= map_request_entry;
      s2_valid     <= s1_valid;
      s2_type      <= s1_type;
      s2_source    <= s1_source;
      s2_frame     <= s1_frame;
      s2_map_entry <= s1_map_entry;
      s2_entry     <= source_read_data;
    end
  end

  // room left under each quota, one clock old
  logic [PORTS-1:0][12:0] room;
  logic [PORTS-1:0][11:0] used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) room <= '0;
    else
      for (int p = 0; p < PORTS; p++) room[p] <= {1'b0, quota[p]} - {1'b0, used[p]};
  end

  source_entry_t s2_new_entry;
  logic [2:0]    s2_port;
  logic          s2_over;
  logic          s2_charge;

  always_comb begin
    s2_new_entry = s2_entry;
    s2_port      = (s2_entry.frames == '0) ? s2_entry.map_entry : s2_entry.stored_port;
    s2_over      = $signed({8'b0, s2_frame.cells}) > $signed(room[s2_port]);
    s2_charge    = s2_valid && s2_type == OP_COMPLETE && !s2_over;
    case (s2_type)
      OP_COMPLETE: begin
        s2_new_entry.stored_port = s2_port;
        if (!s2_over) s2_new_entry.frames = s2_entry.frames + 1'b1;
      end
      OP_RELEASE:
        if (s2_entry.frames != '0) s2_new_entry.frames = s2_entry.frames - 1'b1;
      OP_MAP_WRITE:
        s2_new_entry.map_entry = s2_map_entry;
      default: ;
    endcase
  end

  always_comb begin
    if (clearing) begin
      source_write_enable  = 1'b1;
      source_write_address = clear_index;
      source_write_data    = '0;
    end else begin
      source_write_enable  = s2_valid && s2_type != OP_MAP_READ;
      source_write_address = s2_source;
      source_write_data    = s2_new_entry;
    end
  end

  fic_ram_1r1w #(.DEPTH(8192), .WIDTH($bits(source_entry_t)), .MASK_WIDTH(1)) source_table (
    .clk           (clk),
    .write_enable  (source_write_enable),
    .write_address (source_write_address),
    .write_mask    (1'b1),
    .write_data    (source_write_data),
    .read_enable   (source_read_enable),
    .read_address  (op_source),
    .read_data     (source_read_data)
  );

  // answer the host, MAP_DATA layout
  assign map_response_valid = s2_valid && (s2_type == OP_MAP_WRITE || s2_type == OP_MAP_READ);
  assign map_response_data  = {8'b0, (s2_entry.frames > 12'd255) ? 8'hFF : s2_entry.frames[7:0],
                               5'b0, s2_entry.stored_port, 5'b0, s2_entry.map_entry};

  // ---------------------------------------------------------------------
  // Quota check result

  logic   enqueue_valid;
  logic   quota_drop;
  logic [2:0] enqueue_port;
  frame_t enqueue_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      quota_drop    <= 1'b0;
      enqueue_port  <= '0;
      enqueue_frame <= '0;
    end else begin
      enqueue_valid <= s2_valid && s2_type == OP_COMPLETE && !s2_over;
      quota_drop    <= s2_valid && s2_type == OP_COMPLETE && s2_over;
      enqueue_port  <= s2_port;
      enqueue_frame <= s2_frame;
    end
  end

  // queue quota drops for chain frees
  // The free list takes a chain ahead of the lane frees, at least one per operation, and the
  // quota check drops at most one frame per operation, so the queue never fills.
  localparam int CHAIN_DEPTH = 4;

  logic [CHAIN_DEPTH-1:0][SLOT_BITS-1:0] chain_head;
  logic [CHAIN_DEPTH-1:0][SLOT_BITS-1:0] chain_tail;
  logic [CHAIN_DEPTH-1:0][4:0]           chain_cells;
  logic [1:0]                            chain_write_index;
  logic [1:0]                            chain_read_index;
  logic [2:0]                            chain_count;
  logic                                  chain_pop;

  assign chain_pop        = free_chain_valid && free_chain_ready;
  assign free_chain_valid = chain_count != '0;
  assign free_chain_head  = chain_head[chain_read_index];
  assign free_chain_tail  = chain_tail[chain_read_index];
  assign free_chain_cells = chain_cells[chain_read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_write_index <= '0;
      chain_read_index  <= '0;
      chain_count       <= '0;
    end else begin
      if (quota_drop) chain_write_index <= chain_write_index + 1'b1;
      if (chain_pop)  chain_read_index  <= chain_read_index + 1'b1;
      chain_count <= chain_count + 3'(quota_drop) - 3'(chain_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (quota_drop) begin
      chain_head[chain_write_index]  <= enqueue_frame.head;
      chain_tail[chain_write_index]  <= enqueue_frame.tail;
      chain_cells[chain_write_index] <= enqueue_frame.cells;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (quota_drop && chain_count == 3'(CHAIN_DEPTH) && !chain_pop)
      $error("%m: chain free queue overflow");
    if (frame_valid && completion_pending && !completion_grant)
      $error("%m: completed frame arrived before the previous one was taken");
  end
`endif

  // ---------------------------------------------------------------------
  // Frame queues, one per port and priority, linked by head slot

  logic [QUEUES-1:0]     queue_valid;
  logic [QUEUES-1:0]     head_ready;
  logic [SLOT_BITS-1:0]  queue_head [QUEUES];
  logic [SLOT_BITS-1:0]  queue_tail [QUEUES];
  logic [10:0]           queue_bytes [QUEUES];

  logic [QUEUE_BITS-1:0] enqueue_queue;
  frame_info_t           enqueue_info;

  assign enqueue_queue = {enqueue_port, enqueue_frame.priority_level};
  logic [10:0]           enqueue_full_bytes;

  // bytes before the last cell, 56 per cell
  assign enqueue_full_bytes = (11'(enqueue_frame.cells - 1'b1) << 6) - (11'(enqueue_frame.cells - 1'b1) << 3);
  assign enqueue_info       = '{source: enqueue_frame.source, bytes: enqueue_frame.bytes, cells: enqueue_frame.cells,
                                last_bytes: 6'(enqueue_frame.bytes - enqueue_full_bytes)};

  // one pop per clock, lanes take alternate clocks
  logic                  pop_valid;
  logic [QUEUE_BITS-1:0] pop_queue;
  logic                  pop_last;
  logic [SLOT_BITS-1:0]  pop_head;

  // Apply a pop a clock after its selection, which keeps the queue update off the selection path.
  logic                  pop_applied;
  logic [QUEUE_BITS-1:0] pop_applied_queue;
  logic                  pop_applied_last;
  logic [SLOT_BITS-1:0]  pop_applied_head;
  logic                  enqueue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_applied       <= 1'b0;
      pop_applied_queue <= '0;
      pop_applied_last  <= 1'b0;
      pop_applied_head  <= '0;
    end else begin
      pop_applied       <= pop_valid;
      pop_applied_queue <= pop_queue;
      pop_applied_last  <= pop_last;
      pop_applied_head  <= pop_head;
    end
  end

  // an enqueue that meets the pop of its queue's last frame starts the queue again
  assign enqueue_empty = !queue_valid[enqueue_queue]
                         || (pop_applied && pop_applied_last && pop_applied_queue == enqueue_queue);

  // refresh the head after a pop: link read, then info read
  logic                  refresh1_valid;
  logic [QUEUE_BITS-1:0] refresh1_queue;
  logic                  refresh2_valid;
  logic [QUEUE_BITS-1:0] refresh2_queue;
  logic [SLOT_BITS-1:0]  refresh2_head;

  logic [SLOT_BITS-1:0]  link_read_data;
  frame_info_t           info_read_data;

  // Selections and refreshes of one lane use the info port on that lane's clocks, so they never meet.
  logic                  info_read_enable;
  logic [SLOT_BITS-1:0]  info_read_address;

  assign info_read_enable  = pop_valid || refresh1_valid;
  assign info_read_address = pop_valid ? pop_head : link_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid    <= '0;
      head_ready     <= '0;
      refresh1_valid <= 1'b0;
      refresh1_queue <= '0;
      refresh2_valid <= 1'b0;
      refresh2_queue <= '0;
      refresh2_head  <= '0;
    end else begin
      refresh1_valid <= pop_applied && !pop_applied_last;
      refresh1_queue <= pop_applied_queue;
      refresh2_valid <= refresh1_valid;
      refresh2_queue <= refresh1_queue;
      refresh2_head  <= link_read_data;

      if (pop_applied) begin
        if (pop_applied_last) queue_valid[pop_applied_queue] <= 1'b0;
        else                  head_ready[pop_applied_queue]  <= 1'b0;
      end

      if (refresh2_valid) head_ready[refresh2_queue] <= 1'b1;

      if (enqueue_valid && enqueue_empty) begin
        queue_valid[enqueue_queue] <= 1'b1;
        head_ready[enqueue_queue]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refresh2_valid) begin
      queue_head[refresh2_queue] <= refresh2_head;
      queue_bytes[refresh2_queue] <= info_read_data.bytes;
    end
    if (enqueue_valid) begin
      queue_tail[enqueue_queue] <= enqueue_frame.head;
      if (enqueue_empty) begin
        queue_head[enqueue_queue] <= enqueue_frame.head;
        queue_bytes[enqueue_queue] <= enqueue_frame.bytes;
      end
    end
  end

  fic_ram_1r1w #(.DEPTH(SLOTS), .WIDTH(SLOT_BITS), .MASK_WIDTH(1)) frame_link (
    .clk           (clk),
    .write_enable  (enqueue_valid && !enqueue_empty),
    .write_address (queue_tail[enqueue_queue]),
    .write_mask    (1'b1),
    .write_data    (enqueue_frame.head),
    .read_enable   (pop_applied && !pop_applied_last),
    .read_address  (pop_applied_head),
    .read_data     (link_read_data)
  );

  fic_ram_1r1w #(.DEPTH(SLOTS), .WIDTH($bits(frame_info_t)), .MASK_WIDTH(1)) frame_info (
    .clk           (clk),
    .write_enable  (enqueue_valid),
    .write_address (enqueue_frame.head),
    .write_mask    (1'b1),
    .write_data    (enqueue_info),
    .read_enable   (info_read_enable),
    .read_address  (info_read_address),
    .read_data     (info_read_data)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (pop_valid && refresh1_valid) $error("%m: selection and refresh met on the frame info port");
  end
`endif

  // ---------------------------------------------------------------------
  // Port candidates: the head of the highest nonempty priority

  logic [PORTS-1:0]                    candidate_valid;
  logic [PORTS-1:0][PRIORITY_BITS-1:0] candidate_priority;
  logic [PORTS-1:0][SLOT_BITS-1:0]     candidate_head;
  logic [PORTS-1:0]                    candidate_last;
  logic [PORTS-1:0][6:0]               candidate_beats;

  logic [PORTS-1:0][QUEUE_BITS-1:0] top_queue;
  logic [PORTS-1:0]                 top_found;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      top_queue[p] = QUEUE_BITS'(p * PRIORITIES);
      top_found[p] = 1'b0;
      for (int q = 0; q < PRIORITIES; q++) begin
        if (queue_valid[p * PRIORITIES + q]) begin
          top_queue[p] = QUEUE_BITS'(p * PRIORITIES + q);
          top_found[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid    <= '0;
      candidate_priority <= '0;
      candidate_head     <= '0;
      candidate_last     <= '0;
      candidate_beats    <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        candidate_valid[p]    <= top_found[p] && head_ready[top_queue[p]];
        candidate_priority[p] <= top_queue[p][PRIORITY_BITS-1:0];
        candidate_head[p]     <= queue_head[top_queue[p]];
        candidate_last[p]     <= queue_head[top_queue[p]] == queue_tail[top_queue[p]];
        candidate_beats[p]    <= 7'((12'(queue_bytes[top_queue[p]]) + 12'd15) >> 4);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Port state

  logic [PORTS-1:0]                  in_flight;
  logic [PORTS-1:0]                  abandon;
  logic [PORTS-1:0]                  bad;
  logic [PORTS-1:0][2:0]             settle;
  logic [PORTS-1:0][SENT_BITS:0]     sent_count;

  logic [PORTS-1:0]                  port_eligible;
  logic                              enqueue_previous;
  logic [2:0]                        enqueue_port_previous;

  // Candidates are a clock old, so a port enqueued in the last two clocks waits before a pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_previous      <= 1'b0;
      enqueue_port_previous <= '0;
    end else begin
      enqueue_previous      <= enqueue_valid;
      enqueue_port_previous <= enqueue_port;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      port_eligible[p] = candidate_valid[p] && !in_flight[p] && settle[p] == '0 && egress_ready[p]
                         && egress_free_beats[p] >= 10'(candidate_beats[p])
                         && sent_count[p] < (SENT_BITS+1)'(SENT_DEPTH)
                         && !(enqueue_valid && enqueue_port == 3'(p))
                         && !(enqueue_previous && enqueue_port_previous == 3'(p));
  end

  // ---------------------------------------------------------------------
  // Lane selection and slot walk

  logic [1:0]                        lane_active;
  logic [1:0][SLOT_BITS-1:0]         lane_slot;
  logic [1:0]                        lane_slot_known;
  logic [1:0][4:0]                   lane_cells_left;
  logic [1:0][2:0]                   lane_since_read;
  logic [1:0]                        lane_first;
  logic [1:0][2:0]                   lane_port;
  logic [1:0][SOURCE_BITS-1:0]       lane_source;
  logic [1:0][PRIORITY_BITS-1:0]     lane_priority;
  logic [1:0][5:0]                   lane_last_bytes;
  logic [1:0][1:0]                   lane_round_robin;

  logic [1:0]                        select_valid;
  logic [1:0][2:0]                   select_port;
  logic [1:0]                        lane_info_pending;

  // choose round robin over the lane's four ports
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      select_valid[l] = 1'b0;
      select_port[l]  = 3'(l);
      for (int k = 4; k >= 1; k--) begin
        logic [1:0] index;
        index = lane_round_robin[l] + 2'(k);
        if (port_eligible[{index, 1'(l)}]) begin
          select_valid[l] = 1'b1;
          select_port[l]  = {index, 1'(l)};
        end
      end
      select_valid[l] = select_valid[l] && !lane_active[l] && phase == 1'(l);
    end
  end

  assign pop_valid = |select_valid;
  assign pop_queue = select_valid[1] ? {select_port[1], candidate_priority[select_port[1]]}
                                     : {select_port[0], candidate_priority[select_port[0]]};
  assign pop_head  = select_valid[1] ? candidate_head[select_port[1]] : candidate_head[select_port[0]];
  assign pop_last  = select_valid[1] ? candidate_last[select_port[1]] : candidate_last[select_port[0]];

  // read one row per lane every four clocks, lanes on alternate clocks
  // A read frees its slot one clock later, so a lane reads only while the free list has room.
  logic [1:0] row_read;
  logic       read_lane;

  always_comb begin
    for (int l = 0; l < 2; l++)
      row_read[l] = lane_active[l] && lane_slot_known[l] && lane_since_read[l] == 3'd4 && phase == 1'(l)
                 && free_ready[l] && (lane_cells_left[l] != 5'd1 || lane_drop_room[l]);
  end

  // A frame's last row needs room for the drop its end may raise.
  for (genvar l = 0; l < 2; l++) begin : g_last_read
    assign lane_last_read[l] = row_read[l] && lane_cells_left[l] == 5'd1;
  end

  assign read_lane        = row_read[1];
  assign cell_read_enable = |row_read;
  assign cell_read_slot   = lane_slot[read_lane];

  logic [SLOT_BITS-1:0] next_read_data;
  logic                 next_read_enable;

  assign next_read_enable = cell_read_enable && lane_cells_left[read_lane] != 5'd1;

  fic_ram_1r1w #(.DEPTH(SLOTS), .WIDTH(SLOT_BITS), .MASK_WIDTH(1)) next_copy (
    .clk           (clk),
    .write_enable  (next_write_valid),
    .write_address (next_write_slot),
    .write_mask    (1'b1),
    .write_data    (next_write_value),
    .read_enable   (next_read_enable),
    .read_address  (cell_read_slot),
    .read_data     (next_read_data)
  );

  // cell in flight from read to decode
  typedef struct packed {
    logic                     valid;
    logic                     lane;
    logic [2:0]               port;
    logic [SOURCE_BITS-1:0]   source;
    logic [PRIORITY_BITS-1:0] priority_level;
    logic [SLOT_BITS-1:0]     slot;
    logic                     first;
    logic                     last;
    logic                     has_next;
    logic [5:0]               last_bytes;
  } cell_tag_t;

  cell_tag_t read_tag;
  // The decode stage copies the whole tag but has no use for has_next.
  /* verilator lint_off UNUSEDSIGNAL */
  cell_tag_t row_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active      <= '0;
      lane_slot        <= '0;
      lane_slot_known  <= '0;
      lane_cells_left  <= '0;
      lane_since_read  <= {3'd4, 3'd4};
      lane_first       <= '0;
      lane_port        <= '0;
      lane_source      <= '0;
      lane_priority    <= '0;
      lane_last_bytes  <= '0;
      lane_round_robin <= '0;
      lane_info_pending <= '0;
      read_tag         <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (lane_since_read[l] != 3'd4) lane_since_read[l] <= lane_since_read[l] + 1'b1;

        // take the frame's info read at selection
        if (lane_info_pending[l]) begin
          lane_info_pending[l] <= 1'b0;
          lane_cells_left[l]   <= info_read_data.cells;
          lane_source[l]       <= info_read_data.source;
          lane_last_bytes[l]   <= info_read_data.last_bytes;
        end

        // take the next pointer read with the row
        if (read_tag.valid && read_tag.lane == 1'(l) && read_tag.has_next) begin
          lane_slot[l]       <= next_read_data;
          lane_slot_known[l] <= 1'b1;
        end

        if (row_read[l]) begin
          lane_since_read[l] <= 3'd1;
          lane_slot_known[l] <= 1'b0;
          lane_first[l]      <= 1'b0;
          lane_cells_left[l] <= lane_cells_left[l] - 1'b1;
          if (lane_cells_left[l] == 5'd1) lane_active[l] <= 1'b0;
        end

        if (select_valid[l]) begin
          lane_active[l]      <= 1'b1;
          lane_slot[l]        <= candidate_head[select_port[l]];
          lane_slot_known[l]  <= 1'b1;
          lane_first[l]       <= 1'b1;
          lane_port[l]        <= select_port[l];
          lane_priority[l]    <= candidate_priority[select_port[l]];
          lane_info_pending[l] <= 1'b1;
          lane_round_robin[l] <= select_port[l][2:1];
        end
      end

      read_tag.valid          <= cell_read_enable;
      read_tag.lane           <= read_lane;
      read_tag.port           <= lane_port[read_lane];
      read_tag.source         <= lane_source[read_lane];
      read_tag.priority_level <= lane_priority[read_lane];
      read_tag.slot           <= cell_read_slot;
      read_tag.first          <= lane_first[read_lane];
      read_tag.last           <= lane_cells_left[read_lane] == 5'd1;
      read_tag.has_next       <= next_read_enable;
      read_tag.last_bytes     <= lane_last_bytes[read_lane];
    end
  end

  // free each slot once its row and next pointer are read
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      free_valid[l] = read_tag.valid && read_tag.lane == 1'(l);
      free_slot[l]  = read_tag.slot;
    end
  end

  // ---------------------------------------------------------------------
  // Row capture and ECC decode

  logic [ROW_BITS-1:0] row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag <= '0;
      row     <= '0;
    end else begin
      row_tag <= read_tag;
      if (read_tag.valid) row <= cell_read_row;
    end
  end

  logic [447:0] payload;
  logic         row_corrected;
  logic         row_uncorrectable;

  always_comb begin
    ecc_result_t result;
    row_corrected     = 1'b0;
    row_uncorrectable = 1'b0;
    payload           = '0;
    for (int k = 0; k < 8; k++) begin
      result = ecc_decode64(row[72*k +: 72]);
      row_corrected     = row_corrected | result.corrected;
      row_uncorrectable = row_uncorrectable | result.uncorrectable;
      if (k < 7) payload[64*k +: 64] = result.data;
    end
  end

  // ---------------------------------------------------------------------
  // Beat packing, 56 bytes per cell into 16-byte beats

  logic [1:0][3:0][127:0]      stream;
  logic [1:0][2:0]             beats_left;
  logic [1:0][1:0]             beat_index;
  logic [1:0][63:0]            residual;
  logic [1:0]                  residual_valid;
  logic [1:0]                  cell_first;
  logic [1:0]                  cell_last;
  logic [1:0][3:0]             cell_last_bytes;
  logic [1:0][2:0]             cell_port;
  logic [1:0][SOURCE_BITS-1:0] cell_source;
  logic [1:0][PRIORITY_BITS-1:0] cell_priority;
  logic [1:0][SLOT_BITS-1:0]   cell_slot;

  // frame ends: 0 sent, 1 bad, 2 bridge not ready
  logic [1:0]                  end_valid;
  logic [1:0][1:0]             end_kind;
  logic [1:0][2:0]             end_port;
  logic [1:0][SOURCE_BITS-1:0] end_source;
  logic [1:0][PRIORITY_BITS-1:0] end_priority;
  logic [1:0][SLOT_BITS-1:0]   end_slot;

  logic [1:0] emit;
  logic [1:0] emit_last;
  logic [1:0] emit_drop;
  logic [1:0][6:0] load_bytes;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      load_bytes[l] = (residual_valid[l] ? 7'd8 : 7'd0) + (row_tag.last ? 7'(row_tag.last_bytes) : 7'd56);
      emit[l]      = beats_left[l] != '0;
      emit_last[l] = emit[l] && cell_last[l] && beats_left[l] == 3'd1;
      emit_drop[l] = abandon[cell_port[l]] || !egress_ready[cell_port[l]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream            <= '0;
      beats_left        <= '0;
      beat_index        <= '0;
      residual          <= '0;
      residual_valid    <= '0;
      cell_first        <= '0;
      cell_last         <= '0;
      cell_last_bytes   <= '0;
      cell_port         <= '0;
      cell_source       <= '0;
      cell_priority     <= '0;
      cell_slot         <= '0;
      egress_valid      <= '0;
      egress_port       <= '0;
      egress_data       <= '0;
      egress_first      <= '0;
      egress_last       <= '0;
      egress_last_bytes <= '0;
      egress_bad        <= '0;
      end_valid         <= '0;
      end_kind          <= '0;
      end_port          <= '0;
      end_source        <= '0;
      end_priority      <= '0;
      end_slot          <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        // write one beat
        egress_valid[l]      <= emit[l] && !emit_drop[l];
        egress_port[l]       <= cell_port[l];
        egress_data[l]       <= stream[l][~beat_index[l]];
        egress_first[l]      <= emit[l] && cell_first[l] && beat_index[l] == '0;
        egress_last[l]       <= emit_last[l];
        egress_last_bytes[l] <= emit_last[l] ? cell_last_bytes[l] : 4'hF;
        egress_bad[l]        <= emit_last[l] && bad[cell_port[l]];
        if (emit[l]) begin
          beats_left[l] <= beats_left[l] - 1'b1;
          beat_index[l] <= beat_index[l] + 1'b1;
        end

        // report the frame's outcome with its last beat
        end_valid[l]    <= emit_last[l];
        end_kind[l]     <= emit_drop[l] ? 2'd2 : bad[cell_port[l]] ? 2'd1 : 2'd0;
        end_port[l]     <= cell_port[l];
        end_source[l]   <= cell_source[l];
        end_priority[l] <= cell_priority[l];
        end_slot[l]     <= cell_slot[l];

        // load a decoded cell behind the residual half beat
        if (row_tag.valid && row_tag.lane == 1'(l)) begin
          stream[l]     <= residual_valid[l] ? {residual[l], payload} : {payload, 64'b0};
          // only whole beats leave until the last cell
          beats_left[l] <= 3'((load_bytes[l] + (row_tag.last ? 7'd15 : 7'd0)) >> 4);
          beat_index[l] <= '0;
          residual[l]   <= payload[63:0];
          residual_valid[l]  <= !row_tag.last && !residual_valid[l];
          cell_first[l]      <= row_tag.first;
          cell_last[l]       <= row_tag.last;
          cell_last_bytes[l] <= 4'(load_bytes[l] - 7'd1);
          cell_port[l]       <= row_tag.port;
          cell_source[l]     <= row_tag.source;
          cell_priority[l]   <= row_tag.priority_level;
          cell_slot[l]       <= row_tag.slot;
        end
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      if (row_tag.valid && row_tag.lane == 1'(l) && beats_left[l] > 3'd1)
        $error("%m: lane %0d cell loaded with beats still pending", l);
  end
`endif

  // ---------------------------------------------------------------------
  // Port state updates

  logic [PORTS-1:0] port_select;
  logic [PORTS-1:0] port_end;
  logic [PORTS-1:0] port_uncharge;
  logic [PORTS-1:0] port_push;

  always_comb begin
    port_select   = '0;
    port_end      = '0;
    port_uncharge = '0;
    port_push     = '0;
    for (int l = 0; l < 2; l++) begin
      if (select_valid[l]) port_select[select_port[l]] = 1'b1;
      if (emit_last[l])    port_end[cell_port[l]] = 1'b1;
      if (free_valid[l])   port_uncharge[read_tag.port] = 1'b1;
      if (end_valid[l] && end_kind[l] == 2'd0) port_push[end_port[l]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      abandon   <= '0;
      bad       <= '0;
      settle    <= '0;
      used      <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (settle[p] != '0) settle[p] <= settle[p] - 1'b1;

        if (port_select[p]) begin
          in_flight[p] <= 1'b1;
          abandon[p]   <= 1'b0;
          bad[p]       <= 1'b0;
        end else begin
          if (in_flight[p] && !egress_ready[p]) abandon[p] <= 1'b1;
          if (row_tag.valid && row_tag.port == 3'(p) && row_uncorrectable) bad[p] <= 1'b1;
        end

        // Hold the port after its last beat so egress_free_beats catches up.
        if (port_end[p]) begin
          in_flight[p] <= 1'b0;
          settle[p]    <= 3'(SETTLE_CLOCKS);
        end

        used[p] <= used[p]
                   + ((s2_charge && s2_port == 3'(p)) ? 12'(s2_frame.cells) : 12'd0)
                   - 12'(port_uncharge[p]);
      end
    end
  end

  assign port_used = used;

  // ---------------------------------------------------------------------
  // Contexts of frames in each bridge, popped per sent or flushed frame

  logic [PORTS-1:0][SENT_BITS-1:0] sent_write_pointer;
  logic [PORTS-1:0][SENT_BITS-1:0] sent_read_pointer;
  logic [2:0]                      pop_round_robin;

  logic                            pop_start;
  logic [2:0]                      pop_port;
  logic                            pop_found;
  logic                            pop_flushed;
  logic                            pop_empty;
  logic [PORTS-1:0]                pop_here;
  logic [PORTS-1:0]                pop_report;

  logic                            pop1_valid;
  logic                            pop_previous;
  logic [2:0]                      pop1_port;
  logic                            pop1_flushed;

  logic [1:0][CONTEXT_BITS-1:0]    sent_read_data;

  // Keep each bridge's reports in the order it made them, as runs of sent or flushed frames.
  // Runs alternate in kind, oldest first. The bridge holds a flushed report that would start a run
  // while the store holds FLUSH_START_RUNS runs, a flushed newest run counted twice, because a sent
  // report in the bridge's output register may still start one ahead of it. FLUSH_START_RUNS is
  // RUNS - 1, set on its own so that a smaller store shows as the overflow error below.
  localparam int RUNS             = 4;
  localparam int FLUSH_START_RUNS = 3;

  logic [PORTS-1:0][RUNS-1:0][9:0]  run_count;
  logic [PORTS-1:0]                 run_flushed;
  logic [PORTS-1:0][2:0]            run_total;

  // Decide pops from flags a clock old. Pops are two clocks apart, so the flags never miss one.
  logic [PORTS-1:0] pending_any;
  logic [PORTS-1:0] head_flushed;
  logic [PORTS-1:0] sources_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_any  <= '0;
      head_flushed <= '0;
      sources_held <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        pending_any[p]  <= run_total[p] != '0;
        head_flushed[p] <= run_flushed[p];
        sources_held[p] <= sent_count[p] != '0;
      end
    end
  end

  always_comb begin
    pop_found = 1'b0;
    pop_port  = '0;
    for (int k = 8; k >= 1; k--) begin
      logic [2:0] port;
      port = pop_round_robin + 3'(k);
      if (pending_any[port]) begin
        pop_found = 1'b1;
        pop_port  = port;
      end
    end
    pop_flushed    = head_flushed[pop_port];
    pop_empty      = !sources_held[pop_port];
    // a flushed frame waits until its drop event has a place in the merge
    pop_start      = pop_found && !pop_previous && !release_valid[2]
                     && (!pop_flushed || pop_empty || flush_drop_room);
    pop_here       = '0;
    pop_report     = '0;
    if (pop_start && !pop_empty) pop_here[pop_port] = 1'b1;
    if (pop_start)               pop_report[pop_port] = 1'b1;
  end

  assign flush_drop_pop = pop_start && pop_flushed && !pop_empty;

  // add each report to the newest run of its kind, take pops from the oldest run
  logic [PORTS-1:0][RUNS-1:0][9:0]  next_run_count;
  logic [PORTS-1:0]                 next_run_flushed;
  logic [PORTS-1:0][2:0]            next_run_total;
  logic [PORTS-1:0]                 report_joins;

  always_comb begin
    next_run_count   = run_count;
    next_run_flushed = run_flushed;
    next_run_total   = run_total;
    for (int p = 0; p < PORTS; p++) begin
      logic                 report;
      logic [RUNS-1:0][9:0] counts;

      report          = egress_frame_sent[p] || egress_frame_flushed[p];
      // kinds alternate, so the newest run is of the oldest run's kind when the count of runs is odd
      report_joins[p] = run_total[p] != '0 && (run_flushed[p] ^ !run_total[p][0]) == egress_frame_flushed[p];
      counts          = run_count[p];

      // join the newest run or start one
      for (int r = 0; r < RUNS; r++) begin
        if (report && report_joins[p] && run_total[p] == 3'(r + 1)) counts[r] = run_count[p][r] + 1'b1;
        if (report && !report_joins[p] && run_total[p] == 3'(r))   counts[r] = 10'd1;
      end
      if (report && !report_joins[p]) next_run_total[p] = run_total[p] + 1'b1;
      if (report && run_total[p] == '0) next_run_flushed[p] = egress_frame_flushed[p];

      // take one report from the oldest run, and drop the run when it empties
      if (pop_report[p]) begin
        if (counts[0] == 10'd1) begin
          for (int r = 0; r < RUNS - 1; r++) counts[r] = counts[r + 1];
          counts[RUNS - 1]    = '0;
          next_run_flushed[p] = !run_flushed[p];
          next_run_total[p]   = next_run_total[p] - 1'b1;
        end else begin
          counts[0] = counts[0] - 1'b1;
        end
      end
      next_run_count[p] = counts;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count   <= '0;
      run_flushed <= '0;
      run_total   <= '0;
    end else begin
      run_count   <= next_run_count;
      run_flushed <= next_run_flushed;
      run_total   <= next_run_total;
    end
  end

  // hold new flushed runs from the runs stored now, which the bridge's decision of this clock sees
  logic [PORTS-1:0] flush_hold;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic newest_flushed;
      newest_flushed = run_total[p] != '0 && (run_flushed[p] ^ !run_total[p][0]);
      flush_hold[p]  = 4'(run_total[p]) + 4'(newest_flushed) >= 4'(FLUSH_START_RUNS);
    end
  end

  assign egress_flush_hold = flush_hold;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (egress_frame_sent[p] && egress_frame_flushed[p])
        $error("%m: port %0d reported a frame sent and flushed in one clock", p);
      if ((egress_frame_sent[p] || egress_frame_flushed[p]) && int'(run_total[p]) >= RUNS && !report_joins[p])
        $error("%m: port %0d holds more than %0d runs of reports", p, RUNS);
      if ((egress_frame_sent[p] || egress_frame_flushed[p]) && report_joins[p] && run_total[p] != '0
          && run_count[p][int'(run_total[p]) - 1] == '1)
        $error("%m: port %0d run of reports passes %0d", p, 2 ** 10 - 1);
      if (pop_report[p] && run_total[p] == '0) $error("%m: port %0d popped with no report", p);
      if (flush_hold[p] && run_total[p] == '0) $error("%m: port %0d holds its flush with no report stored", p);
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_write_pointer <= '0;
      sent_read_pointer  <= '0;
      sent_count         <= '0;
      pop_round_robin    <= '0;
      pop1_valid         <= 1'b0;
      pop_previous       <= 1'b0;
      pop1_port          <= '0;
      pop1_flushed       <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_push[p]) sent_write_pointer[p] <= sent_write_pointer[p] + 1'b1;
        if (pop_here[p])  sent_read_pointer[p]  <= sent_read_pointer[p] + 1'b1;
        sent_count[p] <= sent_count[p] + (SENT_BITS+1)'(port_push[p]) - (SENT_BITS+1)'(pop_here[p]);
      end
      if (pop_start) pop_round_robin <= pop_port;
      pop_previous <= pop_start;
      pop1_valid   <= pop_start && !pop_empty;
      pop1_port    <= pop_port;
      pop1_flushed <= pop_flushed;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : sent_fifo
    logic                    write_enable;
    logic [1:0]              write_port;
    logic [CONTEXT_BITS-1:0] write_context;

    assign write_enable  = end_valid[l] && end_kind[l] == 2'd0;
    assign write_port    = end_port[l][2:1];
    assign write_context = {end_source[l], end_priority[l]};

    fic_ram_1r1w #(.DEPTH(4 * SENT_DEPTH), .WIDTH(CONTEXT_BITS), .MASK_WIDTH(1)) sources (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address ({write_port, sent_write_pointer[{write_port, 1'(l)}]}),
      .write_mask    (1'b1),
      .write_data    (write_context),
      .read_enable   (pop_start && !pop_empty && pop_port[0] == 1'(l)),
      .read_address  ({pop_port[2:1], sent_read_pointer[pop_port]}),
      .read_data     (sent_read_data[l])
    );
  end

  // ---------------------------------------------------------------------
  // Source count releases

  // A lane can end dropped frames in consecutive clocks (a short last cell), while the source
  // table serves a completion or the other lane, so each lane queues its releases. A lane reads
  // at most one row per four clocks and completions come at most one per operation, so the
  // table has a clock for lane releases at least every other clock and four entries are ample.
  localparam int RELEASE_DEPTH = 4;

  for (genvar l = 0; l < 2; l++) begin : g_release
    logic [RELEASE_DEPTH-1:0][SOURCE_BITS-1:0] entries;
    logic [2:0]                                count;
    logic                                      push;
    logic                                      pop;

    assign push = end_valid[l] && end_kind[l] != 2'd0;
    assign pop  = release_grant[l];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
        count   <= '0;
      end else begin
        if (pop) for (int i = 0; i < RELEASE_DEPTH - 1; i++) entries[i] <= entries[i + 1];
        if (push) entries[int'(count) - int'(pop)] <= end_source[l];
        count <= count + 3'(push) - 3'(pop);
      end
    end

    logic                   valid;
    logic [SOURCE_BITS-1:0] source;

    assign valid  = count != '0;
    assign source = entries[0];

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (push && !pop && int'(count) == RELEASE_DEPTH)
        $error("%m: lane %0d release queue of %0d overflows", l, RELEASE_DEPTH);
    end
`endif
  end

  logic                   report_release_valid;
  logic [SOURCE_BITS-1:0] report_release_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_release_valid  <= 1'b0;
      report_release_source <= '0;
    end else begin
      if (pop1_valid) begin
        report_release_valid  <= 1'b1;
        report_release_source <= sent_read_data[pop1_port[0]][CONTEXT_BITS-1:PRIORITY_BITS];
      end else if (release_grant[2]) begin
        report_release_valid <= 1'b0;
      end
    end
  end

  assign release_valid  = {report_release_valid, g_release[1].valid, g_release[0].valid};
  assign release_source = {report_release_source, g_release[1].source, g_release[0].source};

  // ---------------------------------------------------------------------
  // Counters and trace

  always_comb begin
    count_increment = '0;
    for (int l = 0; l < 2; l++) begin
      count_increment[l][COUNT_DROP_ECC]       = end_valid[l] && end_kind[l] == 2'd1;
      count_increment[l][COUNT_DROP_NOT_READY] = end_valid[l] && end_kind[l] == 2'd2;
    end
    count_increment[0][COUNT_ECC_CORRECTED]     = row_tag.valid && row_corrected;
    count_increment[0][COUNT_DROP_PORT_QUOTA]   = quota_drop;
    count_increment[0][COUNT_FRAMES_SENT]       = pop1_valid && !pop1_flushed;
    count_increment[0][COUNT_DROP_EGRESS_RESET] = pop1_valid && pop1_flushed;
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      trace_valid[l]  = end_valid[l] && end_kind[l] != 2'd0;
      trace_record[l] = make_record(EVENT_DROP, end_kind[l] == 2'd1 ? DROP_ECC : DROP_NOT_READY,
                                    {end_source[l], end_priority[l]}, end_slot[l], 13'(end_port[l]));
    end

    trace_valid[2]  = row_tag.valid && (row_corrected || row_uncorrectable);
    trace_record[2] = make_record(EVENT_ECC, row_uncorrectable ? 4'd2 : 4'd1,
                                  {row_tag.source, row_tag.priority_level}, row_tag.slot, 13'(row_tag.port));

    trace_valid[3]  = quota_drop;
    trace_record[3] = make_record(EVENT_DROP, DROP_PORT_QUOTA,
                                  {enqueue_frame.source, enqueue_frame.priority_level},
                                  enqueue_frame.head, 13'(enqueue_port));

    trace_valid[4]  = pop1_valid;
    trace_record[4] = make_record(pop1_flushed ? EVENT_DROP : EVENT_FRAME_SENT,
                                  pop1_flushed ? DROP_EGRESS_RESET : DROP_NONE,
                                  sent_read_data[pop1_port[0]], '0, 13'(pop1_port));
  end

  // priorities of the drops counted above
  assign lane_drop_priority  = end_priority;
  assign quota_drop_priority = enqueue_frame.priority_level;
  assign flush_drop_priority = sent_read_data[pop1_port[0]][PRIORITY_BITS-1:0];
  assign lane_frame_end      = end_valid;

endmodule
