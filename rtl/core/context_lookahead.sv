// Lookahead queues and prefetch pick

module context_lookahead
  import fic_pkg::*;
#(
  parameter int RETIRE_DEPTH = 4,
  localparam int PINS        = LINKS * LOOKAHEAD + RETIRE_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          enable,

  // cells from intake
  input  logic [LINKS-1:0]              intake_valid,
  input  cell_header_t [LINKS-1:0]      intake_header,
  input  logic [LINKS-1:0][SLOT_BITS-1:0] intake_slot,
  input  logic [LINKS-1:0]              intake_slot_valid,
  output logic [LINKS-1:0]              intake_ready,

  // next cell for the lookup, taken only in the first clock of a slot
  output logic                          cell_available,
  output cell_header_t                  cell_header,
  output logic [SLOT_BITS-1:0]          cell_slot,
  output logic                          cell_slot_valid,
  input  logic                          cell_take,

  // timeout retires from the scanner, and the oldest one for the lookup
  input  logic                          retire_valid,
  input  logic [CONTEXT_BITS-1:0]       retire_context,
  input  logic [SLOT_BITS-1:0]          retire_head,
  input  logic [STAMP_BITS-1:0]         retire_stamp,
  output logic                          retire_ready,
  output logic                          retire_available,
  output logic [CONTEXT_BITS-1:0]       retire_next_context,
  output logic [SLOT_BITS-1:0]          retire_next_head,
  output logic [STAMP_BITS-1:0]         retire_next_stamp,
  input  logic                          retire_take,

  // oldest retire or cell not yet offered to the prefetcher
  output logic                          pick_valid,
  output logic [CONTEXT_BITS-1:0]       pick_context,
  input  logic                          pick_take,

  // every queued context, for soft pins
  output logic [PINS-1:0]               pin_valid,
  output logic [PINS-1:0][CONTEXT_BITS-1:0] pin_context
);

  typedef struct packed {
    cell_header_t         header;
    logic [SLOT_BITS-1:0] slot;
    logic                 slot_valid;
    logic                 picked;
  } entry_t;

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] context_number;
    logic [SLOT_BITS-1:0]    head;
    logic [STAMP_BITS-1:0]   stamp;
    logic                    picked;
  } retire_entry_t;

  localparam int COUNT_BITS        = $clog2(LOOKAHEAD + 1);
  localparam int RETIRE_BITS       = $clog2(RETIRE_DEPTH + 1);
  localparam int RETIRE_INDEX_BITS = $clog2(RETIRE_DEPTH);

  entry_t [LINKS-1:0][LOOKAHEAD-1:0] queue;
  logic   [LINKS-1:0][COUNT_BITS-1:0] count;
  logic                               last_link;

  logic [LINKS-1:0] has_cell;
  logic             chosen_link;
  logic             bypass;
  logic [LINKS-1:0] pop;
  logic [LINKS-1:0] push;
  logic             preferred_link;

  logic             pick_found;
  logic             pick_link;
  logic [1:0]       pick_index;

  retire_entry_t [RETIRE_DEPTH-1:0] retire_queue;
  logic [RETIRE_BITS-1:0]           retire_count;
  logic                             retire_bypass;
  logic                             retire_pop;
  logic                             retire_push;
  logic                             retire_pick_found;
  logic [RETIRE_INDEX_BITS-1:0]     retire_pick_index;

  // accept while the queue has room
  for (genvar link = 0; link < LINKS; link++) begin : g_ready
    assign intake_ready[link] = enable && count[link] < COUNT_BITS'(LOOKAHEAD);
  end

  // A cell that arrives at an empty queue can go straight to the lookup in the same clock.
  always_comb begin
    for (int link = 0; link < LINKS; link++)
      has_cell[link] = count[link] != '0 || intake_valid[link];
  end

  // alternate between links when both have a cell
  assign preferred_link = !last_link;
  assign chosen_link    = (has_cell[0] && has_cell[1]) ? preferred_link : has_cell[1];
  assign cell_available = enable && |has_cell;
  assign bypass         = count[chosen_link] == '0;

  always_comb begin
    if (bypass) begin
      cell_header     = intake_header[chosen_link];
      cell_slot       = intake_slot[chosen_link];
      cell_slot_valid = intake_slot_valid[chosen_link];
    end else begin
      cell_header     = queue[chosen_link][0].header;
      cell_slot       = queue[chosen_link][0].slot;
      cell_slot_valid = queue[chosen_link][0].slot_valid;
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      pop[link]  = cell_take && chosen_link == 1'(link) && !bypass;
      push[link] = intake_valid[link] && intake_ready[link]
                && !(cell_take && chosen_link == 1'(link) && bypass);
    end
  end

  // pick the oldest unpicked cell, nearest the head first, the link served next first
  always_comb begin
    pick_found = 1'b0;
    pick_link  = 1'b0;
    pick_index = '0;
    for (int index = LOOKAHEAD - 1; index >= 0; index--) begin
      for (int order = 1; order >= 0; order--) begin
        logic link;
        link = order == 0 ? preferred_link : !preferred_link;
        if (COUNT_BITS'(index) < count[link] && !queue[link][index].picked) begin
          pick_found = 1'b1;
          pick_link  = link;
          pick_index = 2'(index);
        end
      end
    end
  end

  // Retires enter ahead of every cell, so their contexts are fetched first.
  always_comb begin
    retire_pick_found = 1'b0;
    retire_pick_index = '0;
    for (int index = RETIRE_DEPTH - 1; index >= 0; index--)
      if (RETIRE_BITS'(index) < retire_count && !retire_queue[index].picked) begin
        retire_pick_found = 1'b1;
        retire_pick_index = RETIRE_INDEX_BITS'(index);
      end
  end

  assign pick_valid   = enable && (retire_pick_found || pick_found);
  assign pick_context = retire_pick_found ? retire_queue[retire_pick_index].context_number
                      : {queue[pick_link][pick_index].header.source,
                         queue[pick_link][pick_index].header.priority_level};

  // expose queued contexts
  always_comb begin
    for (int link = 0; link < LINKS; link++)
      for (int index = 0; index < LOOKAHEAD; index++) begin
        pin_valid[link*LOOKAHEAD + index]   = COUNT_BITS'(index) < count[link];
        pin_context[link*LOOKAHEAD + index] = {queue[link][index].header.source,
                                                 queue[link][index].header.priority_level};
      end
    for (int index = 0; index < RETIRE_DEPTH; index++) begin
      pin_valid[LINKS*LOOKAHEAD + index]   = RETIRE_BITS'(index) < retire_count;
      pin_context[LINKS*LOOKAHEAD + index] = retire_queue[index].context_number;
    end
  end

  // update the queues: mark, pop, then push
  entry_t [LINKS-1:0][LOOKAHEAD-1:0]  next_queue;
  logic   [LINKS-1:0][COUNT_BITS-1:0] next_count;

  always_comb begin
    next_queue = queue;
    next_count = count;
    for (int link = 0; link < LINKS; link++) begin
      if (pick_take && !retire_pick_found && pick_link == 1'(link)) next_queue[link][pick_index].picked = 1'b1;

      if (pop[link]) begin
        for (int index = 0; index < LOOKAHEAD - 1; index++)
          next_queue[link][index] = next_queue[link][index+1];
        next_queue[link][LOOKAHEAD-1] = '0;
        next_count[link] = next_count[link] - 1'b1;
      end

      if (push[link]) begin
        next_queue[link][next_count[link][1:0]] = '{header: intake_header[link], slot: intake_slot[link],
                                                  slot_valid: intake_slot_valid[link], picked: 1'b0};
        next_count[link] = next_count[link] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue     <= '0;
      count     <= '0;
      last_link <= 1'b1;
    end else begin
      queue <= next_queue;
      count <= next_count;
      if (cell_take) last_link <= chosen_link;
    end
  end

  // ---------------------------------------------------------------------
  // Retire queue

  // A retire that arrives at an empty queue enters in the same clock, so a lone retire is not
  // held back by a slot.
  assign retire_ready     = enable && retire_count < RETIRE_BITS'(RETIRE_DEPTH);
  assign retire_bypass    = retire_count == '0;
  assign retire_available = enable && (!retire_bypass || retire_valid);
  assign retire_pop       = retire_take && !retire_bypass;
  assign retire_push      = retire_valid && retire_ready && !(retire_take && retire_bypass);

  always_comb begin
    if (retire_bypass) begin
      retire_next_context = retire_context;
      retire_next_head    = retire_head;
      retire_next_stamp   = retire_stamp;
    end else begin
      retire_next_context = retire_queue[0].context_number;
      retire_next_head    = retire_queue[0].head;
      retire_next_stamp   = retire_queue[0].stamp;
    end
  end

  // update the retire queue: mark, pop, then push
  retire_entry_t [RETIRE_DEPTH-1:0] next_retire_queue;
  logic [RETIRE_BITS-1:0]           next_retire_count;

  always_comb begin
    next_retire_queue = retire_queue;
    next_retire_count = retire_count;
    if (pick_take && retire_pick_found) next_retire_queue[retire_pick_index].picked = 1'b1;

    if (retire_pop) begin
      for (int index = 0; index < RETIRE_DEPTH - 1; index++)
        next_retire_queue[index] = next_retire_queue[index+1];
      next_retire_queue[RETIRE_DEPTH-1] = '0;
      next_retire_count = next_retire_count - 1'b1;
    end

    if (retire_push) begin
      next_retire_queue[RETIRE_INDEX_BITS'(next_retire_count)] = '{context_number: retire_context,
                                                                   head: retire_head, stamp: retire_stamp,
                                                                   picked: 1'b0};
      next_retire_count = next_retire_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_queue <= '0;
      retire_count <= '0;
    end else begin
      retire_queue <= next_retire_queue;
      retire_count <= next_retire_count;
    end
  end

endmodule
