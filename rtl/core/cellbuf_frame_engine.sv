// Frame engine

module cellbuf_frame_engine
  import fic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // operations from the lookup pipeline
  input  logic                          op_valid,
  input  logic                          op_retire,
  input  logic [CONTEXT_BITS-1:0]       op_context,
  // The context number already carries source and priority, and the reserved bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  cell_header_t                  op_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOT_BITS-1:0]          op_slot,
  input  logic                          op_slot_valid,
  input  logic [SLOT_BITS-1:0]          op_retire_head,
  input  logic [STAMP_BITS-1:0]         op_retire_stamp,
  input  context_state_t                op_state,
  output context_state_t                op_result,

  input  logic [STAMP_BITS-1:0]         stamp_now,

  // completed frames
  output logic                          frame_valid,
  output frame_t                        frame,

  // frame links
  output logic                          link_write_valid,
  output logic [SLOT_BITS-1:0]          link_write_slot,
  output logic [SLOT_BITS-1:0]          link_write_value,

  // slots to free, one entry per clock
  output logic                          release_valid,
  output logic [SLOT_BITS-1:0]          release_head,
  output logic [SLOT_BITS-1:0]          release_tail,
  output logic [4:0]                    release_cells,

  // partial-frame table updates, one per clock
  output logic                          table_write_valid,
  output logic [SLOT_BITS-1:0]          table_write_slot,
  output logic                          table_write_set,
  output logic [CONTEXT_BITS-1:0]       table_write_context,
  output logic [STAMP_BITS-1:0]         table_write_stamp,

  output logic [COUNTERS-1:0]           count_increment,
  output logic [PRIORITY_BITS-1:0]      count_priority,
  output logic                          trace_valid,
  output trace_record_t                 trace_record
);

  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] head;
    logic [SLOT_BITS-1:0] tail;
    logic [4:0]           cells;
  } release_t;

  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic                 set;
  } table_write_t;

  typedef struct packed {
    logic          valid;
    trace_record_t record;
  } trace_entry_t;

  // decisions for the current operation
  context_state_t  next_state;
  release_t        chain_release;
  release_t        cell_release;
  table_write_t    table_clear;
  table_write_t    table_set;
  logic            link_valid;
  logic [SLOT_BITS-1:0] link_slot;
  logic            frame_done;
  frame_t          frame_out;
  logic [COUNTERS-1:0] increments;
  trace_entry_t [2:0] records;

  // queued side effects, emitted one per clock
  release_t     [1:0] release_queue;
  table_write_t [1:0] table_queue;
  trace_entry_t [2:0] trace_queue;
  logic [CONTEXT_BITS-1:0] table_context;
  logic [STAMP_BITS-1:0]   table_stamp;

  function automatic trace_record_t make_record(input trace_event_t event_type,
                                                input logic [3:0] detail,
                                                input logic [CONTEXT_BITS-1:0] context_number,
                                                input logic [SLOT_BITS-1:0] slot,
                                                input logic [12:0] extra);
    trace_record_t record;
    // The trace unit fills in the timestamp as it stores the record.
    record.timestamp      = '0;
    record.event_type     = event_type;
    record.detail         = detail;
    record.context_number = context_number;
    record.slot           = slot;
    record.extra          = extra;
    return record;
  endfunction

  function automatic int drop_counter(input drop_reason_t reason);
    case (reason)
      DROP_SEQUENCE:    return COUNT_DROP_SEQUENCE;
      DROP_ORPHAN:      return COUNT_DROP_ORPHAN;
      DROP_OVERSIZE:    return COUNT_DROP_OVERSIZE;
      DROP_BUFFER_FULL: return COUNT_DROP_BUFFER_FULL;
      default:          return COUNT_DROP_TIMEOUT;
    endcase
  endfunction

  // apply the reassembly rules
  always_comb begin
    context_state_t state;
    logic           new_frame;
    logic           matched;
    logic           oversize;
    logic [5:0]     cells_after;
    logic [11:0]    bytes_after;
    drop_reason_t   first_reason;
    logic           first_drop;
    int             first_record;

    state         = op_state;
    new_frame     = 1'b0;
    matched       = 1'b0;
    oversize      = 1'b0;
    cells_after   = '0;
    bytes_after   = '0;
    first_reason  = DROP_NONE;
    first_drop    = 1'b0;
    first_record  = op_retire ? 1 : 0;
    chain_release = '0;
    cell_release  = '{valid: 1'b0, head: op_slot, tail: op_slot, cells: 5'd1};
    table_clear   = '{valid: 1'b0, slot: op_state.head, set: 1'b0};
    table_set     = '{valid: 1'b0, slot: op_slot, set: 1'b1};
    link_valid    = 1'b0;
    link_slot     = op_state.tail;
    frame_done    = 1'b0;
    frame_out     = '0;
    increments    = '0;
    records       = '0;

    // retire: match head and stamp of the open frame
    if (op_retire) begin
      matched = state.open && state.head == op_retire_head && state.stamp == op_retire_stamp;
      increments[COUNT_RETIRES] = 1'b1;
      records[0] = '{valid: 1'b1,
                     record: make_record(EVENT_RETIRE, matched ? DROP_TIMEOUT : DROP_NONE, op_context,
                                         op_retire_head, {4'd0, matched, op_retire_stamp})};
      if (matched) begin
        first_drop   = 1'b1;
        first_reason = DROP_TIMEOUT;
      end
    end

    // rule 1: sequence gap
    if (!op_retire && state.synced && op_header.sequence_number != state.expected_sequence) begin
      increments[COUNT_SEQUENCE_GAPS] = 1'b1;
      if (state.open) begin
        first_drop   = 1'b1;
        first_reason = DROP_SEQUENCE;
      end
    end

    // rule 4: no slot for a cell of the open frame
    if (!op_retire && !first_drop && !op_slot_valid && state.open && !op_header.first) begin
      first_drop   = 1'b1;
      first_reason = DROP_BUFFER_FULL;
    end

    // rule 3: first cell with a frame open
    if (!op_retire && !first_drop && op_header.first && state.open) begin
      first_drop   = 1'b1;
      first_reason = DROP_ORPHAN;
    end

    // drop and close the open frame
    if (first_drop) begin
      chain_release     = '{valid: 1'b1, head: state.head, tail: state.tail, cells: state.cells};
      table_clear.valid = 1'b1;
      increments[drop_counter(first_reason)] = 1'b1;
      records[first_record] = '{valid: 1'b1,
                                record: make_record(EVENT_DROP, first_reason, op_context, state.head,
                                                    {8'd0, state.cells})};
      state.open  = 1'b0;
      state.cells = '0;
      state.bytes = '0;
      state.head  = '0;
      state.tail  = '0;
      state.stamp = '0;
    end

    if (!op_retire) begin
      // rule 2: resynchronize
      state.expected_sequence = op_header.sequence_number + 1'b1;
      state.synced            = 1'b1;

      if (!op_slot_valid) begin
        // rule 4: drop the cell's own frame and discard its rest
        if (op_header.first) begin
          increments[COUNT_DROP_BUFFER_FULL] = 1'b1;
          records[1] = '{valid: 1'b1,
                         record: make_record(EVENT_DROP, DROP_BUFFER_FULL, op_context, op_slot,
                                             {5'd0, op_header.sequence_number})};
          state.discard = !op_header.last;
        end else if (first_reason == DROP_BUFFER_FULL || state.discard) begin
          state.discard = !op_header.last;
        end else begin
          increments[COUNT_DROP_ORPHAN]   = 1'b1;
          increments[COUNT_DROPPED_CELLS] = 1'b1;
          records[1] = '{valid: 1'b1,
                         record: make_record(EVENT_DROP, DROP_ORPHAN, op_context, op_slot,
                                             {5'd0, op_header.sequence_number})};
        end
      end else if (op_header.first) begin
        // rule 5: start a new frame
        new_frame     = 1'b1;
        state.open    = 1'b1;
        state.discard = 1'b0;
        state.head    = op_slot;
        state.tail    = op_slot;
        state.stamp   = stamp_now;
      end else if (!state.open) begin
        // rule 5: free an orphan or discarded cell
        cell_release.valid = 1'b1;
        if (state.discard) begin
          state.discard = !op_header.last;
        end else begin
          increments[COUNT_DROP_ORPHAN]   = 1'b1;
          increments[COUNT_DROPPED_CELLS] = 1'b1;
          records[1] = '{valid: 1'b1,
                         record: make_record(EVENT_DROP, DROP_ORPHAN, op_context, op_slot,
                                             {5'd0, op_header.sequence_number})};
        end
      end
    end

    if (!op_retire && op_slot_valid && state.open) begin
      // rule 6: size and byte count
      cells_after = 6'(state.cells) + 6'd1;
      bytes_after = 12'(state.bytes) + 12'(op_header.byte_count);
      oversize = cells_after > 6'(MAX_FRAME_CELLS) || bytes_after > 12'(MAX_FRAME_BYTES)
              || op_header.byte_count == 6'd0 || op_header.byte_count > 6'(PAYLOAD_BYTES)
              || (op_header.byte_count < 6'(PAYLOAD_BYTES) && !op_header.last);

      if (oversize) begin
        cell_release.valid = 1'b1;
        if (!new_frame) begin
          chain_release     = '{valid: 1'b1, head: state.head, tail: state.tail, cells: state.cells};
          table_clear.valid = 1'b1;
          table_clear.slot  = state.head;
        end
        increments[COUNT_DROP_OVERSIZE] = 1'b1;
        records[1] = '{valid: 1'b1,
                       record: make_record(EVENT_DROP, DROP_OVERSIZE, op_context, state.head,
                                           {8'd0, cells_after[4:0]})};
        state.open    = 1'b0;
        state.discard = !op_header.last;
        state.cells   = '0;
        state.bytes   = '0;
        state.head    = '0;
        state.tail    = '0;
        state.stamp   = '0;
      end else begin
        // rule 7: append behind the tail
        link_valid  = !new_frame;
        link_slot   = state.tail;
        state.tail  = op_slot;
        state.cells = cells_after[4:0];
        state.bytes = bytes_after[10:0];
        increments[COUNT_CELLS_ACCEPTED] = 1'b1;
        records[1] = '{valid: 1'b1,
                       record: make_record(EVENT_CELL, DROP_NONE, op_context, op_slot,
                                           {5'd0, op_header.sequence_number})};

        if (op_header.last) begin
          // complete the frame
          frame_done = 1'b1;
          frame_out  = '{head: state.head, tail: op_slot, cells: state.cells, bytes: state.bytes,
                         source: op_context[CONTEXT_BITS-1:PRIORITY_BITS],
                         priority_level: op_context[PRIORITY_BITS-1:0]};
          increments[COUNT_FRAMES_QUEUED] = 1'b1;
          records[2] = '{valid: 1'b1,
                         record: make_record(EVENT_FRAME_QUEUED, DROP_NONE, op_context, state.head,
                                             {2'd0, state.bytes})};
          if (!new_frame) begin
            table_clear.valid = 1'b1;
            table_clear.slot  = state.head;
          end
          state.open  = 1'b0;
          state.cells = '0;
          state.bytes = '0;
          state.head  = '0;
          state.tail  = '0;
          state.stamp = '0;
        end else if (new_frame) begin
          table_set.valid = 1'b1;
        end
      end
    end

    next_state = state;
  end

  // register results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_result        <= '0;
      frame_valid      <= 1'b0;
      frame            <= '0;
      link_write_valid <= 1'b0;
      link_write_slot  <= '0;
      link_write_value <= '0;
      count_increment  <= '0;
      count_priority   <= '0;
    end else begin
      frame_valid      <= op_valid && frame_done;
      link_write_valid <= op_valid && link_valid;
      count_increment  <= op_valid ? increments : '0;
      if (op_valid) begin
        op_result        <= next_state;
        count_priority   <= op_context[PRIORITY_BITS-1:0];
        frame            <= frame_out;
        link_write_slot  <= link_slot;
        link_write_value <= op_slot;
      end
    end
  end

  // queue frees, table writes and trace records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_queue <= '0;
      table_queue   <= '0;
      trace_queue   <= '0;
      table_context <= '0;
      table_stamp   <= '0;
    end else if (op_valid) begin
      release_queue <= {cell_release, chain_release};
      table_queue   <= {table_set, table_clear};
      trace_queue   <= records;
      table_context <= op_context;
      table_stamp   <= stamp_now;
    end else begin
      release_queue <= {release_t'(0), release_queue[1]};
      table_queue   <= {table_write_t'(0), table_queue[1]};
      trace_queue   <= {trace_entry_t'(0), trace_queue[2:1]};
    end
  end

  // emit one of each per clock
  assign release_valid       = release_queue[0].valid;
  assign release_head        = release_queue[0].head;
  assign release_tail        = release_queue[0].tail;
  assign release_cells       = release_queue[0].cells;

  assign table_write_valid   = table_queue[0].valid;
  assign table_write_slot    = table_queue[0].slot;
  assign table_write_set     = table_queue[0].set;
  assign table_write_context = table_context;
  assign table_write_stamp   = table_stamp;

  assign trace_valid         = trace_queue[0].valid;
  assign trace_record        = trace_queue[0].record;

`ifndef SYNTHESIS
  // Flag operations closer than four clocks, which would overwrite queued side effects.
  always_ff @(posedge clk) begin
    if (op_valid && (release_queue[1].valid || table_queue[1].valid || trace_queue[2].valid
                              || trace_queue[1].valid))
      $error("%m: operation while side effects of the previous one are queued");
  end
`endif

endmodule
