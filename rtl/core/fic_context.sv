// Context lookup, tier-1 cache, prefetch, spill and fill

module fic_context
  import fic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // cells into the lookahead queues
  input  logic [LINKS-1:0]              intake_valid,
  input  cell_header_t [LINKS-1:0]      intake_header,
  input  logic [LINKS-1:0][SLOT_BITS-1:0] intake_slot,
  input  logic [LINKS-1:0]              intake_slot_valid,
  output logic [LINKS-1:0]              intake_ready,

  // timeout retires
  input  logic                          retire_valid,
  input  logic [CONTEXT_BITS-1:0]       retire_context,
  input  logic [SLOT_BITS-1:0]          retire_head,
  input  logic [STAMP_BITS-1:0]         retire_stamp,
  output logic                          retire_ready,

  // operations to the frame engine, result one clock later
  output logic                          op_valid,
  output logic                          op_retire,
  output logic [CONTEXT_BITS-1:0]       op_context,
  output cell_header_t                  op_header,
  output logic [SLOT_BITS-1:0]          op_slot,
  output logic                          op_slot_valid,
  output logic [SLOT_BITS-1:0]          op_retire_head,
  output logic [STAMP_BITS-1:0]         op_retire_stamp,
  output context_state_t                op_state,
  input  context_state_t                op_result,

  // tier-2 macro port
  output logic                          t2_request_valid,
  output logic                          t2_request_write,
  output logic [CONTEXT_BITS-1:0]       t2_request_context,
  output logic [CONTEXT_STATE_BITS-1:0] t2_request_data,
  input  logic                          t2_response_valid,
  input  logic [CONTEXT_STATE_BITS-1:0] t2_response_data,

  // status and events
  output logic                          ready,
  output logic [COUNTERS-1:0]           count_increment,
  output logic                          trace_valid,
  output trace_record_t                 trace_record
);

  localparam int QUEUE_DEPTH   = 4;
  localparam int LANDING_DEPTH = 4;
  localparam int FILLS         = QUEUE_DEPTH + LANDING_DEPTH;
  localparam int QUEUE_BITS    = $clog2(QUEUE_DEPTH + 1);
  localparam int RETIRE_DEPTH  = 4;
  localparam int PINS          = LINKS * LOOKAHEAD + RETIRE_DEPTH;
  localparam int DATA_BITS     = T1_WAYS * CONTEXT_STATE_BITS;

  typedef struct packed {
    logic                    retire;
    logic [CONTEXT_BITS-1:0] context_number;
    cell_header_t            header;
    logic [SLOT_BITS-1:0]    slot;
    logic                    slot_valid;
    logic [SLOT_BITS-1:0]    retire_head;
    logic [STAMP_BITS-1:0]   retire_stamp;
  } operation_t;

  typedef enum logic [1:0] {
    WAY_INVALID = 2'd0,
    WAY_FILLING = 2'd1,
    WAY_VALID   = 2'd2
  } way_state_t;

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] tag;
    way_state_t              state;
    logic                    dirty;
    logic [1:0]              age;
  } way_tag_t;

  typedef way_tag_t [T1_WAYS-1:0] tag_word_t;

  function automatic logic [1:0] way_index(input logic [T1_WAYS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int way = 0; way < T1_WAYS; way++)
      if (one_hot[way]) index = index | 2'(way);
    return index;
  endfunction

  function automatic logic [T1_WAYS-1:0] lowest(input logic [T1_WAYS-1:0] mask);
    return mask & (~mask + 1'b1);
  endfunction

  // Ages stay a permutation of 0 to 3, so exactly one way of any mask is the oldest.
  function automatic logic [T1_WAYS-1:0] oldest(input logic [T1_WAYS-1:0] mask, input tag_word_t word);
    logic [T1_WAYS-1:0] result;
    for (int way = 0; way < T1_WAYS; way++) begin
      result[way] = mask[way];
      for (int other = 0; other < T1_WAYS; other++)
        if (other != way && mask[other] && word[other].age > word[way].age) result[way] = 1'b0;
    end
    return result;
  endfunction

  function automatic tag_word_t touch(input tag_word_t word, input logic [1:0] way);
    tag_word_t result;
    result = word;
    for (int other = 0; other < T1_WAYS; other++)
      if (word[other].age < word[way].age) result[other].age = word[other].age + 1'b1;
    result[way].age = '0;
    return result;
  endfunction

  // ---------------------------------------------------------------------
  // Status, slot phase and initialization

  logic                    init_active;
  logic [CONTEXT_BITS-1:0] init_index;
  logic [1:0]              phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      phase <= '0;
    end else begin
      ready <= !init_active;
      if (ready) phase <= phase + 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Lookahead queues

  logic                    cell_available;
  cell_header_t            cell_header;
  logic [SLOT_BITS-1:0]    cell_slot;
  logic                    cell_slot_valid;
  logic                    cell_take;
  logic                    retire_available;
  logic [CONTEXT_BITS-1:0] retire_next_context;
  logic [SLOT_BITS-1:0]    retire_next_head;
  logic [STAMP_BITS-1:0]   retire_next_stamp;
  logic                    retire_take;
  logic                    pick_valid;
  logic [CONTEXT_BITS-1:0] pick_context;
  logic                    pick_take;
  logic [PINS-1:0]         pin_valid;
  logic [PINS-1:0][CONTEXT_BITS-1:0] pin_context;

  context_lookahead #(.RETIRE_DEPTH(RETIRE_DEPTH)) u_lookahead (
    .clk, .rst_n,
    .enable (ready),
    .intake_valid, .intake_header, .intake_slot, .intake_slot_valid, .intake_ready,
    .cell_available, .cell_header, .cell_slot, .cell_slot_valid, .cell_take,
    .retire_valid, .retire_context, .retire_head, .retire_stamp, .retire_ready,
    .retire_available, .retire_next_context, .retire_next_head, .retire_next_stamp, .retire_take,
    .pick_valid, .pick_context, .pick_take,
    .pin_valid, .pin_context
  );

  // ---------------------------------------------------------------------
  // Tier-2 queue and fill table

  logic                          push_valid;
  logic                          push_spill;
  logic [CONTEXT_BITS-1:0]       push_spill_context;
  logic [CONTEXT_STATE_BITS-1:0] push_spill_data;
  logic [QUEUE_BITS-1:0]         queue_count;
  logic [FILLS-1:0]              fill_valid;
  logic [FILLS-1:0][T1_SET_BITS-1:0] fill_set;
  logic [FILLS-1:0][1:0]         fill_way;
  logic                          landing_valid;
  logic [T1_SET_BITS-1:0]        landing_set;
  logic [1:0]                    landing_way;
  logic [CONTEXT_STATE_BITS-1:0] landing_data;
  logic                          landing_take;
  logic                          count_fill;
  logic                          count_spill;

  // ---------------------------------------------------------------------
  // Pipeline registers

  // tag read waiting, and a stalled operation waiting to read again
  logic                    waiting_valid;
  operation_t              waiting_op;
  logic                    reread_valid;
  operation_t              reread_op;
  logic                    stall_active;

  // prefetch request waiting for the tag port
  logic                    prefetch_valid;
  logic [CONTEXT_BITS-1:0] prefetch_context;

  // allocation stage: tag read, compare, decide
  logic                    compare_valid;
  logic                    compare_demand;
  logic [T1_SET_BITS-1:0]  compare_set;
  logic [CONTEXT_BITS-1:0] compare_context;
  operation_t              compare_op;

  logic                    decide_valid;
  logic                    decide_demand;
  logic [T1_SET_BITS-1:0]  decide_set;
  logic [CONTEXT_BITS-1:0] decide_context;
  operation_t              decide_op;
  tag_word_t               decide_snapshot;
  logic [T1_WAYS-1:0]      decide_match;
  logic [T1_WAYS-1:0]      decide_soft;
  logic [T1_WAYS-1:0]      decide_hard;
  logic [T1_WAYS-1:0]      decide_filling;
  logic [DATA_BITS-1:0]    decide_data;

  // compared operations: waiting for state read, state read, state data, frame update, write-back
  logic                    compared_valid;
  operation_t              compared_op;
  logic [T1_SET_BITS-1:0]  compared_set;
  logic [1:0]              compared_way;

  logic                    state_read_valid;
  operation_t              state_read_op;
  logic [T1_SET_BITS-1:0]  state_read_set;
  logic [1:0]              state_read_way;

  logic                    state_valid;
  operation_t              state_op;
  logic [T1_SET_BITS-1:0]  state_set;
  logic [1:0]              state_way;
  logic                    state_from_landing;
  logic [CONTEXT_STATE_BITS-1:0] state_landing_data;

  logic [T1_SET_BITS-1:0]  update_set;
  logic [1:0]              update_way;

  logic                    writeback_valid;
  logic [T1_SET_BITS-1:0]  writeback_set;
  logic [1:0]              writeback_way;

  logic [1:0]              spacing;

  // ---------------------------------------------------------------------
  // Memories

  logic                    tag_write_enable;
  logic [T1_SET_BITS-1:0]  tag_write_address;
  tag_word_t               tag_write_data;
  logic                    tag_read_enable;
  logic [T1_SET_BITS-1:0]  tag_read_address;
  tag_word_t               tag_read_data;

  logic                    data_write_enable;
  logic [T1_SET_BITS-1:0]  data_write_address;
  logic [T1_WAYS-1:0]      data_write_mask;
  logic [DATA_BITS-1:0]    data_write_data;
  logic                    data_read_enable;
  logic [T1_SET_BITS-1:0]  data_read_address;
  logic [DATA_BITS-1:0]    data_read_data;

  fic_ram_1r1w #(.DEPTH(T1_SETS), .WIDTH($bits(tag_word_t)), .MASK_WIDTH(1)) u_tag_ram (
    .clk,
    .write_enable  (tag_write_enable),
    .write_address (tag_write_address),
    .write_mask    (1'b1),
    .write_data    (tag_write_data),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data)
  );

  fic_ram_1r1w #(.DEPTH(T1_SETS), .WIDTH(DATA_BITS), .MASK_WIDTH(T1_WAYS)) u_data_ram (
    .clk,
    .write_enable  (data_write_enable),
    .write_address (data_write_address),
    .write_mask    (data_write_mask),
    .write_data    (data_write_data),
    .read_enable   (data_read_enable),
    .read_address  (data_read_address),
    .read_data     (data_read_data)
  );

  // ---------------------------------------------------------------------
  // Data writes: write-back first, then fill data

  assign landing_take = landing_valid && !writeback_valid;

  always_comb begin
    data_write_enable  = writeback_valid || landing_take;
    data_write_address = writeback_valid ? writeback_set : landing_set;
    data_write_mask    = T1_WAYS'(1) << (writeback_valid ? writeback_way : landing_way);
    data_write_data    = {T1_WAYS{writeback_valid ? CONTEXT_STATE_BITS'(op_result) : landing_data}};
  end

  // ---------------------------------------------------------------------
  // State read

  logic state_read_filling;
  logic state_read_from_landing;
  logic state_read_conflict;
  logic state_read_go;
  logic state_read_start;
  logic state_read_free;

  always_comb begin
    state_read_filling = 1'b0;
    for (int entry = 0; entry < FILLS; entry++)
      if (fill_valid[entry] && fill_set[entry] == state_read_set && fill_way[entry] == state_read_way)
        state_read_filling = 1'b1;
  end

  // Take fill data as it lands, because the macro cannot read the word it is writing.
  assign state_read_from_landing = landing_take && landing_set == state_read_set
                                && landing_way == state_read_way;
  assign state_read_conflict     = (writeback_valid && writeback_set == state_read_set)
                                || (landing_take && landing_set == state_read_set);

  // The spacing of four clocks between frame updates also places every write-back at least one
  // clock before the next state read, so a later operation on the context reads the written-back
  // state from the data macro.
  assign state_read_go    = state_read_valid && spacing == '0
                         && (state_read_from_landing || (!state_read_filling && !state_read_conflict));
  assign state_read_start = state_read_go && !state_read_from_landing;
  assign state_read_free  = !state_read_valid || state_read_go;

  // ---------------------------------------------------------------------
  // Operation entry, retires first, in the first clock of a slot

  logic       entry_open;
  logic       entry_valid;
  operation_t entry_op;

  assign entry_open  = ready && phase == '0 && !waiting_valid;
  assign retire_take = entry_open && retire_available;
  assign cell_take   = entry_open && !retire_available && cell_available;
  assign entry_valid = retire_take || cell_take;

  always_comb begin
    entry_op = '0;
    if (retire_available) begin
      entry_op.retire         = 1'b1;
      entry_op.context_number = retire_next_context;
      entry_op.retire_head    = retire_next_head;
      entry_op.retire_stamp   = retire_next_stamp;
    end else begin
      entry_op.context_number = {cell_header.source, cell_header.priority_level};
      entry_op.header         = cell_header;
      entry_op.slot           = cell_slot;
      entry_op.slot_valid     = cell_slot_valid;
    end
  end

  // ---------------------------------------------------------------------
  // Tag port: stalled operation, then the lookup, then the prefetcher

  logic                   compared_advance;
  logic                   compare_free;
  logic                   demand_request;
  operation_t             demand_op;
  logic [T1_SET_BITS-1:0] demand_set;
  logic [T1_SET_BITS-1:0] prefetch_set;
  logic                   port_free;
  logic                   demand_go;
  logic                   prefetch_go;
  logic                   tag_read_go;

  function automatic logic set_clear(input logic [T1_SET_BITS-1:0] set,
                                     input logic compare_busy, input logic [T1_SET_BITS-1:0] compare_at,
                                     input logic decide_busy, input logic [T1_SET_BITS-1:0] decide_at,
                                     input logic writeback_busy, input logic [T1_SET_BITS-1:0] writeback_at,
                                     input logic land_busy, input logic [T1_SET_BITS-1:0] land_at);
    return !(compare_busy && compare_at == set) && !(decide_busy && decide_at == set)
        && !(writeback_busy && writeback_at == set) && !(land_busy && land_at == set);
  endfunction

  assign compared_advance = compared_valid && state_read_free;
  assign compare_free     = !(compare_valid && compare_demand) && !(decide_valid && decide_demand)
                         && (!compared_valid || compared_advance);
  assign demand_request   = reread_valid || ((waiting_valid || entry_valid) && compare_free);
  assign demand_op        = reread_valid ? reread_op : waiting_valid ? waiting_op : entry_op;
  assign demand_set       = context_set(demand_op.context_number);
  assign prefetch_set     = context_set(prefetch_context);

  // An allocation holds its set from tag read to tag write, and each allocation may queue one
  // tier-2 entry, so the queue keeps room for those in flight.
  assign port_free = !state_read_start
                  && 32'(queue_count) + 32'(compare_valid) + 32'(decide_valid) < QUEUE_DEPTH;

  assign demand_go   = demand_request && port_free
                    && set_clear(demand_set, compare_valid, compare_set, decide_valid, decide_set,
                                 writeback_valid, writeback_set, landing_take, landing_set);
  assign prefetch_go = prefetch_valid && !demand_go && port_free
                    && set_clear(prefetch_set, compare_valid, compare_set, decide_valid, decide_set,
                                 writeback_valid, writeback_set, landing_take, landing_set);
  assign tag_read_go = demand_go || prefetch_go;
  assign pick_take   = pick_valid && (!prefetch_valid || prefetch_go);

  assign tag_read_enable   = tag_read_go;
  assign tag_read_address  = demand_go ? demand_set : prefetch_set;
  assign data_read_enable  = state_read_start || tag_read_go;
  assign data_read_address = state_read_start ? state_read_set : tag_read_address;

  // ---------------------------------------------------------------------
  // Allocation, first clock: compare tags and gather pins

  logic [T1_WAYS-1:0] compare_match;
  logic [T1_WAYS-1:0] compare_soft;
  logic [T1_WAYS-1:0] compare_hard;
  logic [T1_WAYS-1:0] compare_filling;

  always_comb begin
    for (int way = 0; way < T1_WAYS; way++) begin
      logic allocated;
      allocated = tag_read_data[way].state != WAY_INVALID;
      compare_match[way] = allocated && tag_read_data[way].tag == compare_context;

      compare_soft[way] = 1'b0;
      for (int pin = 0; pin < PINS; pin++)
        if (pin_valid[pin] && pin_context[pin] == tag_read_data[way].tag) compare_soft[way] = 1'b1;
      if (waiting_valid && waiting_op.context_number == tag_read_data[way].tag) compare_soft[way] = 1'b1;
      if (reread_valid && reread_op.context_number == tag_read_data[way].tag) compare_soft[way] = 1'b1;
      compare_soft[way] = compare_soft[way] && allocated;

      compare_filling[way] = 1'b0;
      for (int entry = 0; entry < FILLS; entry++)
        if (fill_valid[entry] && fill_set[entry] == compare_set && fill_way[entry] == 2'(way))
          compare_filling[way] = 1'b1;

      compare_hard[way] = compare_filling[way]
        || (compared_valid   && compared_set   == compare_set && compared_way   == 2'(way))
        || (state_read_valid && state_read_set == compare_set && state_read_way == 2'(way))
        || (state_valid      && state_set      == compare_set && state_way      == 2'(way))
        || (op_valid         && update_set     == compare_set && update_way     == 2'(way))
        || (writeback_valid  && writeback_set  == compare_set && writeback_way  == 2'(way));
    end
  end

  // ---------------------------------------------------------------------
  // Allocation, second clock: hit, victim, tag write and tier-2 requests

  logic               decide_hit;
  logic [T1_WAYS-1:0] decide_victim;
  logic               decide_allocate;
  logic               decide_stall;
  logic               decide_prefetch_hit;
  logic [1:0]         decide_way;

  always_comb begin
    logic [T1_WAYS-1:0] allocated;
    logic [T1_WAYS-1:0] unpinned;
    logic [T1_WAYS-1:0] eligible;
    logic [2:0]         free_count;
    tag_word_t          word;

    allocated = '0;
    for (int way = 0; way < T1_WAYS; way++) allocated[way] = decide_snapshot[way].state != WAY_INVALID;
    unpinned = ~decide_hard & ~decide_soft;
    eligible = ~decide_hard;
    free_count = '0;
    for (int way = 0; way < T1_WAYS; way++) free_count = free_count + 3'(unpinned[way]);

    decide_hit    = |decide_match;
    decide_victim = '0;
    if (decide_demand) begin
      if (|(~allocated))     decide_victim = lowest(~allocated);
      else if (|unpinned)    decide_victim = oldest(unpinned, decide_snapshot);
      else if (|eligible)    decide_victim = oldest(eligible, decide_snapshot);
    end else if (free_count > 3'd2) begin
      if (|(~allocated))     decide_victim = lowest(~allocated);
      else                   decide_victim = oldest(unpinned, decide_snapshot);
    end

    decide_allocate     = decide_valid && !decide_hit && |decide_victim;
    decide_stall        = decide_valid && decide_demand && !decide_hit && !(|decide_victim);
    decide_way          = way_index(decide_hit ? decide_match : decide_victim);
    decide_prefetch_hit = decide_valid && decide_demand && decide_hit && !decide_snapshot[decide_way].dirty;

    // bring the filling states up to date, then apply the hit or the allocation
    word = decide_snapshot;
    for (int way = 0; way < T1_WAYS; way++)
      if (allocated[way]) word[way].state = decide_filling[way] ? WAY_FILLING : WAY_VALID;
    if (decide_hit || decide_allocate) word = touch(word, decide_way);
    if (decide_demand && decide_hit) word[decide_way].dirty = 1'b1;
    if (decide_allocate) word[decide_way] = '{tag: decide_context, state: WAY_FILLING, dirty: decide_demand,
                                      age: '0};

    tag_write_enable  = init_active ? init_index[CONTEXT_BITS-1:T1_SET_BITS] == '0
                                    : decide_valid && (decide_demand ? !decide_stall : decide_allocate);
    tag_write_address = init_active ? init_index[T1_SET_BITS-1:0] : decide_set;
    tag_write_data    = word;
    if (init_active)
      for (int way = 0; way < T1_WAYS; way++)
        tag_write_data[way] = '{tag: '0, state: WAY_INVALID, dirty: 1'b0, age: 2'(way)};

    // A victim is never hard-pinned, so it is valid or invalid, never filling.
    push_valid         = decide_allocate;
    push_spill         = decide_snapshot[decide_way].state != WAY_INVALID && decide_snapshot[decide_way].dirty;
    push_spill_context = decide_snapshot[decide_way].tag;
    push_spill_data    = '0;
    for (int way = 0; way < T1_WAYS; way++)
      if (decide_victim[way]) push_spill_data |= decide_data[way*CONTEXT_STATE_BITS +: CONTEXT_STATE_BITS];
  end

  context_tier2 #(.QUEUE_DEPTH(QUEUE_DEPTH), .LANDING_DEPTH(LANDING_DEPTH)) u_tier2 (
    .clk, .rst_n,
    .init_active, .init_index,
    .push_valid, .push_spill, .push_spill_context, .push_spill_data,
    .push_fill_context (decide_context),
    .push_set          (decide_set),
    .push_way          (decide_way),
    .push_prefetch     (!decide_demand),
    .queue_count,
    .fill_valid, .fill_set, .fill_way,
    .landing_valid, .landing_set, .landing_way, .landing_data, .landing_take,
    .t2_request_valid, .t2_request_write, .t2_request_context, .t2_request_data,
    .t2_response_valid, .t2_response_data,
    .count_fill, .count_spill, .trace_valid, .trace_record
  );

  // ---------------------------------------------------------------------
  // Pipeline control

  logic decide_compared;
  assign decide_compared = decide_valid && decide_demand && !decide_stall;

  // hold an entering operation until the tag port takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid       <= 1'b0;
      waiting_op          <= '0;
      reread_valid   <= 1'b0;
      reread_op      <= '0;
      stall_active   <= 1'b0;
      prefetch_valid <= 1'b0;
      prefetch_context <= '0;
    end else begin
      if (entry_valid && !(demand_go && !reread_valid)) begin
        waiting_valid <= 1'b1;
        waiting_op    <= entry_op;
      end else if (waiting_valid && demand_go && !reread_valid) begin
        waiting_valid <= 1'b0;
      end

      if (decide_stall) begin
        reread_valid <= 1'b1;
        reread_op    <= decide_op;
      end else if (reread_valid && demand_go) begin
        reread_valid <= 1'b0;
      end

      if (decide_stall) stall_active <= 1'b1;
      else if (decide_compared) stall_active <= 1'b0;

      if (pick_take) begin
        prefetch_valid   <= 1'b1;
        prefetch_context <= pick_context;
      end else if (prefetch_go) begin
        prefetch_valid   <= 1'b0;
      end
    end
  end

  // allocation stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      compare_demand <= 1'b0;
      compare_set    <= '0;
      compare_context <= '0;
      compare_op     <= '0;
      decide_valid  <= 1'b0;
      decide_demand <= 1'b0;
      decide_set    <= '0;
      decide_context <= '0;
      decide_op     <= '0;
      decide_snapshot <= '0;
      decide_match  <= '0;
      decide_soft   <= '0;
      decide_hard   <= '0;
      decide_filling <= '0;
      decide_data   <= '0;
    end else begin
      compare_valid   <= tag_read_go;
      compare_demand  <= demand_go;
      compare_set     <= tag_read_address;
      compare_context <= demand_go ? demand_op.context_number : prefetch_context;
      compare_op      <= demand_op;

      decide_valid    <= compare_valid;
      decide_demand   <= compare_demand;
      decide_set      <= compare_set;
      decide_context  <= compare_context;
      decide_op       <= compare_op;
      decide_snapshot <= tag_read_data;
      decide_match    <= compare_match;
      decide_soft     <= compare_soft;
      decide_hard     <= compare_hard;
      decide_filling  <= compare_filling;
      decide_data     <= data_read_data;
    end
  end

  // compared operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
      compared_op    <= '0;
      compared_set   <= '0;
      compared_way   <= '0;
      state_read_valid  <= 1'b0;
      state_read_op     <= '0;
      state_read_set    <= '0;
      state_read_way    <= '0;
      state_valid  <= 1'b0;
      state_op     <= '0;
      state_set    <= '0;
      state_way    <= '0;
      state_from_landing <= 1'b0;
      state_landing_data <= '0;
      spacing   <= '0;
    end else begin
      if (decide_compared && (compared_valid || !state_read_free)) begin
        compared_valid <= 1'b1;
        compared_op    <= decide_op;
        compared_set   <= decide_set;
        compared_way   <= decide_way;
      end else if (compared_advance) begin
        compared_valid <= 1'b0;
      end

      if (compared_advance) begin
        state_read_valid <= 1'b1;
        state_read_op    <= compared_op;
        state_read_set   <= compared_set;
        state_read_way   <= compared_way;
      end else if (decide_compared && state_read_free) begin
        state_read_valid <= 1'b1;
        state_read_op    <= decide_op;
        state_read_set   <= decide_set;
        state_read_way   <= decide_way;
      end else if (state_read_go) begin
        state_read_valid <= 1'b0;
      end

      state_valid <= state_read_go;
      if (state_read_go) begin
        state_op           <= state_read_op;
        state_set          <= state_read_set;
        state_way          <= state_read_way;
        state_from_landing <= state_read_from_landing;
        state_landing_data <= landing_data;
      end

      if (state_read_go) spacing <= 2'd3;
      else if (spacing != '0) spacing <= spacing - 1'b1;
    end
  end

  // present the state to the frame engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid        <= 1'b0;
      op_retire       <= 1'b0;
      op_context      <= '0;
      op_header       <= '0;
      op_slot         <= '0;
      op_slot_valid   <= 1'b0;
      op_retire_head  <= '0;
      op_retire_stamp <= '0;
      op_state        <= '0;
      update_set          <= '0;
      update_way          <= '0;
      writeback_valid        <= 1'b0;
      writeback_set          <= '0;
      writeback_way          <= '0;
    end else begin
      op_valid <= state_valid;
      if (state_valid) begin
        op_retire       <= state_op.retire;
        op_context      <= state_op.context_number;
        op_header       <= state_op.header;
        op_slot         <= state_op.slot;
        op_slot_valid   <= state_op.slot_valid;
        op_retire_head  <= state_op.retire_head;
        op_retire_stamp <= state_op.retire_stamp;
        op_state        <= state_from_landing ? state_landing_data
                         : data_read_data[state_way*CONTEXT_STATE_BITS +: CONTEXT_STATE_BITS];
        update_set          <= state_set;
        update_way          <= state_way;
      end

      // write the result back one clock after the frame update
      writeback_valid <= op_valid;
      writeback_set   <= update_set;
      writeback_way   <= update_way;
    end
  end

  // ---------------------------------------------------------------------
  // Counters

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_increment <= '0;
    end else begin
      count_increment <= '0;
      count_increment[COUNT_FILLS]         <= count_fill;
      count_increment[COUNT_SPILLS]        <= count_spill;
      count_increment[COUNT_T2_ACCESSES]   <= count_fill || count_spill;
      count_increment[COUNT_PREFETCHES]    <= decide_allocate && !decide_demand;
      count_increment[COUNT_PREFETCH_HITS] <= decide_prefetch_hit;
      count_increment[COUNT_STALL_CYCLES]  <= stall_active;
    end
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------
  // Invariants

  tag_word_t shadow [T1_SETS];
  int        clocks_since_op;

  always_ff @(posedge clk) begin
    if (tag_write_enable) shadow[tag_write_address] <= tag_write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clocks_since_op <= OP_CLOCKS;
    else if (op_valid) clocks_since_op <= 1;
    else if (clocks_since_op < OP_CLOCKS) clocks_since_op <= clocks_since_op + 1;
  end

  always_ff @(posedge clk) begin
    // Catch a tag write between an allocation's read and its write.
    if (decide_valid && decide_snapshot != shadow[decide_set])
      $error("%m: set %0d changed between tag read and tag write", decide_set);

    if (tag_write_enable && !init_active)
      for (int way = 0; way < T1_WAYS; way++)
        for (int other = way + 1; other < T1_WAYS; other++)
          if (tag_write_data[way].state != WAY_INVALID && tag_write_data[other].state != WAY_INVALID
              && tag_write_data[way].tag == tag_write_data[other].tag)
            $error("%m: context %h in ways %0d and %0d of set %0d", tag_write_data[way].tag,
                   way, other, tag_write_address);

    if (decide_allocate)
      for (int way = 0; way < T1_WAYS; way++)
        if (shadow[decide_set][way].state != WAY_INVALID && shadow[decide_set][way].tag == decide_context)
          $error("%m: fill of context %h already held in way %0d", decide_context, way);

    if (landing_take && shadow[landing_set][landing_way].state == WAY_INVALID)
      $error("%m: fill data for an invalid way, set %0d way %0d", landing_set, landing_way);

    if (op_valid && clocks_since_op < OP_CLOCKS)
      $error("%m: operations %0d clocks apart", clocks_since_op);

    if (state_read_go && ((state_valid && state_op.context_number == state_read_op.context_number)
               || (op_valid && op_context == state_read_op.context_number)
               || (writeback_valid && writeback_set == state_read_set && writeback_way == state_read_way)))
      $error("%m: state read of context %h before its write-back", state_read_op.context_number);

    if (decide_compared && compared_valid && !compared_advance)
      $error("%m: compared operation with the compare stage full");
  end
`endif

endmodule
