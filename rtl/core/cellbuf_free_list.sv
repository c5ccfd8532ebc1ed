// Slot free list and next pointers

module cellbuf_free_list
  import fic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // allocation at intake
  output logic                          slot_available,
  output logic                          slots_exhausted,
  input  logic                          allocate,
  output logic [SLOT_BITS-1:0]          allocated_slot,

  // single frees from the egress lanes
  input  logic [1:0]                    free_valid,
  input  logic [1:0][SLOT_BITS-1:0]     free_slot,
  output logic [1:0]                    free_ready,

  // whole frames freed by egress
  input  logic                          free_chain_valid,
  input  logic [SLOT_BITS-1:0]          free_chain_head,
  input  logic [SLOT_BITS-1:0]          free_chain_tail,
  input  logic [4:0]                    free_chain_cells,
  output logic                          free_chain_ready,

  // frees from the frame engine, one per clock
  input  logic                          release_valid,
  input  logic [SLOT_BITS-1:0]          release_head,
  input  logic [SLOT_BITS-1:0]          release_tail,
  input  logic [4:0]                    release_cells,

  // frame links from the frame engine
  input  logic                          link_write_valid,
  input  logic [SLOT_BITS-1:0]          link_write_slot,
  input  logic [SLOT_BITS-1:0]          link_write_value,

  // next-pointer writes, mirrored by egress
  output logic                          next_write_valid,
  output logic [SLOT_BITS-1:0]          next_write_slot,
  output logic [SLOT_BITS-1:0]          next_write_value,

  output logic                          ready,
  output logic [SLOT_BITS:0]            free_slots
);

  localparam int CHAIN_BITS  = 2 * SLOT_BITS + 5;
  localparam int LANE_DEPTH  = 8;
  localparam int ENGINE_DEPTH = 4;
  localparam int SPARE_DEPTH = 4;

  typedef struct packed {
    logic [SLOT_BITS-1:0] head;
    logic [SLOT_BITS-1:0] tail;
    logic [4:0]           cells;
  } chain_t;

  // build state
  logic [SLOT_BITS-1:0] build_index;

  // free queues: lane 0, lane 1, engine, egress chain
  logic [3:0]   queue_request;
  logic [3:0]   queue_grant;
  chain_t [3:0] queue_entry;
  logic         lane_turn;

  logic [1:0]   lane_empty;
  logic         engine_empty;
  chain_t       engine_entry;
  chain_t       chain_entry;
  logic         chain_entry_valid;

  // linked list of free slots
  logic                 list_empty;
  logic [SLOT_BITS-1:0] list_head;
  logic [SLOT_BITS-1:0] list_tail;
  logic                 walk_busy;
  logic                 walk;
  logic                 walk_read;
  logic                 list_drains;
  logic                 drain;
  chain_t               drain_entry;
  logic                 splice_write;

  // spare slots ahead of intake
  logic                 spare_full;
  logic                 spare_empty;

  // next-pointer macro ports
  logic                 next_read_enable;
  logic [SLOT_BITS-1:0] next_read_data;

  // queue lane frees
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [SLOT_BITS-1:0]          lane_slot;
    logic [$clog2(LANE_DEPTH):0]   lane_level;

    // The queue reports its own overflow, so its full flag is left open.
    /* verilator lint_off PINCONNECTEMPTY */
    cellbuf_fifo #(.WIDTH(SLOT_BITS), .DEPTH(LANE_DEPTH)) u_lane_queue (
      .clk, .rst_n,
      .push      (free_valid[lane]),
      .push_data (free_slot[lane]),
      .pop       (queue_grant[lane]),
      .head_data (lane_slot),
      .empty     (lane_empty[lane]),
      .full      (),
      .level     (lane_level)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Keep room for the slot of a read allowed now and for one still in flight, because each
    // free arrives one clock after its read. Egress can then never free faster than the drain.
    assign free_ready[lane] = 32'(lane_level) <= LANE_DEPTH - 2;

    assign queue_entry[lane] = '{head: lane_slot, tail: lane_slot, cells: 5'd1};
  end

  // queue engine frees
  /* verilator lint_off PINCONNECTEMPTY */
  cellbuf_fifo #(.WIDTH(CHAIN_BITS), .DEPTH(ENGINE_DEPTH)) u_engine_queue (
    .clk, .rst_n,
    .push      (release_valid),
    .push_data ({release_head, release_tail, release_cells}),
    .pop       (queue_grant[2]),
    .head_data (engine_entry),
    .empty     (engine_empty),
    .full      (),
    .level     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // hold one egress chain
  assign free_chain_ready = ready && !chain_entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_entry_valid <= 1'b0;
      chain_entry       <= '0;
    end else if (free_chain_valid && free_chain_ready) begin
      chain_entry_valid <= 1'b1;
      chain_entry       <= '{head: free_chain_head, tail: free_chain_tail, cells: free_chain_cells};
    end else if (queue_grant[3]) begin
      chain_entry_valid <= 1'b0;
    end
  end

  assign queue_entry[2]   = engine_entry;
  assign queue_entry[3]   = chain_entry;
  assign queue_request    = {chain_entry_valid, !engine_empty, ~lane_empty};

  // pick one queue per clock
  // Engine frees go first, then the egress chain, because neither can be held off. The lanes
  // alternate in the clocks left, and free_ready holds their reads back.
  always_comb begin
    queue_grant = '0;
    if (ready && !link_write_valid) begin
      if (queue_request[2])                          queue_grant[2] = 1'b1;
      else if (queue_request[3])                     queue_grant[3] = 1'b1;
      else if (queue_request[0] && queue_request[1]) queue_grant[lane_turn ? 1 : 0] = 1'b1;
      else if (queue_request[0])                     queue_grant[0] = 1'b1;
      else if (queue_request[1])                     queue_grant[1] = 1'b1;
    end
  end

  assign drain = |queue_grant;

  always_comb begin
    drain_entry = '0;
    for (int index = 0; index < 4; index++)
      if (queue_grant[index]) drain_entry = queue_entry[index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_turn <= 1'b0;
    else if (queue_grant[0]) lane_turn <= 1'b1;
    else if (queue_grant[1]) lane_turn <= 1'b0;
  end

  // walk the list into the spare slots
  // A walk that reads the next pointer blocks the following clock, because the new head only
  // arrives from the macro then. That halves the walk rate to one slot per two clocks, still
  // twice the sustained intake.
  assign walk        = ready && !list_empty && !walk_busy && !spare_full;
  assign walk_read   = walk && list_head != list_tail;
  assign list_drains = walk && list_head == list_tail;

  // splice a drained chain behind the tail, or start a new list
  assign splice_write = drain && !(list_empty || list_drains);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_empty <= 1'b1;
      list_head  <= '0;
      list_tail  <= '0;
      walk_busy  <= 1'b0;
    end else if (!ready) begin
      if (build_index == SLOT_BITS'(SLOTS - 1)) begin
        list_empty <= 1'b0;
        list_head  <= '0;
        list_tail  <= SLOT_BITS'(SLOTS - 1);
      end
    end else begin
      walk_busy <= walk_read;
      if (walk_busy) list_head <= next_read_data;
      if (list_drains) list_empty <= 1'b1;

      if (drain) begin
        list_tail <= drain_entry.tail;
        if (!splice_write) begin
          list_empty <= 1'b0;
          list_head  <= drain_entry.head;
        end
      end
    end
  end

  // spare slots
  /* verilator lint_off PINCONNECTEMPTY */
  cellbuf_fifo #(.WIDTH(SLOT_BITS), .DEPTH(SPARE_DEPTH)) u_spare (
    .clk, .rst_n,
    .push      (walk),
    .push_data (list_head),
    .pop       (allocate),
    .head_data (allocated_slot),
    .empty     (spare_empty),
    .full      (spare_full),
    .level     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign slot_available  = !spare_empty;
  assign slots_exhausted = ready && free_slots == 0 && !drain && queue_request == '0;

  // count free slots in the list and the spare FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots <= '0;
    end else if (!ready) begin
      if (build_index == SLOT_BITS'(SLOTS - 1)) free_slots <= (SLOT_BITS+1)'(SLOTS);
    end else begin
      free_slots <= free_slots + (drain ? (SLOT_BITS+1)'(drain_entry.cells) : '0)
                               - (SLOT_BITS+1)'(allocate && !spare_empty);
    end
  end

  // build the list after reset, one slot per clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_index <= '0;
      ready       <= 1'b0;
    end else if (!ready) begin
      build_index <= build_index + 1'b1;
      if (build_index == SLOT_BITS'(SLOTS - 1)) ready <= 1'b1;
    end
  end

  // next-pointer write port
  always_comb begin
    next_write_valid = 1'b0;
    next_write_slot  = '0;
    next_write_value = '0;
    if (!ready) begin
      next_write_valid = 1'b1;
      next_write_slot  = build_index;
      next_write_value = build_index + 1'b1;
    end else if (link_write_valid) begin
      next_write_valid = 1'b1;
      next_write_slot  = link_write_slot;
      next_write_value = link_write_value;
    end else if (splice_write) begin
      next_write_valid = 1'b1;
      next_write_slot  = list_tail;
      next_write_value = drain_entry.head;
    end
  end

  assign next_read_enable = walk_read;

  fic_ram_1r1w #(.DEPTH(SLOTS), .WIDTH(SLOT_BITS), .MASK_WIDTH(1)) u_next (
    .clk,
    .write_enable  (next_write_valid),
    .write_address (next_write_slot),
    .write_mask    (1'b1),
    .write_data    (next_write_value),
    .read_enable   (next_read_enable),
    .read_address  (list_head),
    .read_data     (next_read_data)
  );

`ifndef SYNTHESIS
  // Catch a lane free whose read was not allowed, the only way a lane queue can overflow.
  logic [1:0] free_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) free_allowed <= '1;
    else        free_allowed <= free_ready;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++)
      if (free_valid[lane] && !free_allowed[lane])
        $error("%m: lane %0d freed slot %0d after a read that free_ready did not allow", lane,
               free_slot[lane]);
  end
`endif

endmodule
