// Reassembly invariants

`define FIC_CORE      fic_top_tb.dut.core
`define FIC_CELLBUF   fic_top_tb.dut.core.u_cellbuf
`define FIC_ENGINE    fic_top_tb.dut.core.u_cellbuf.u_engine
`define FIC_FREE      fic_top_tb.dut.core.u_cellbuf.u_free_list
`define FIC_CONTEXT   fic_top_tb.dut.core.u_context
`define FIC_EGRESS    fic_top_tb.dut.core.u_egress
`define FIC_SEQUENCER fic_top_tb.dut.sram.sequencer
`define FIC_DROPS     fic_top_tb.dut.core.u_drop_counters

module fic_invariants;
  import fic_pkg::*;

  // The monitor keeps its shadows in blocking assignments within one process per clock.
  /* verilator lint_off BLKSEQ */

  localparam longint LIFETIME_CLOCKS = 500_000;   // 10 ms of core clock
  localparam longint STUCK_CLOCKS    = 20_000;    // 400 us
  localparam int     QUIET_CLOCKS    = 8;
  localparam int     LEAK_REPORTED   = -2;
  localparam int     WAY_BITS        = CONTEXT_BITS + 5;
  localparam int     WORD_BITS       = T1_WAYS * WAY_BITS;

  // every frame drop counter, less the orphan cells that DROP_ORPHAN also counts
  localparam int FRAME_DROP_COUNTERS[9] = '{
    COUNT_DROP_SEQUENCE, COUNT_DROP_ORPHAN, COUNT_DROPPED_CELLS, COUNT_DROP_OVERSIZE, COUNT_DROP_BUFFER_FULL,
    COUNT_DROP_TIMEOUT, COUNT_DROP_PORT_QUOTA, COUNT_DROP_ECC, COUNT_DROP_NOT_READY
  };

  // Lint does not follow members that are set and read through handles.
  /* verilator lint_off DECLFILENAME */
  /* verilator lint_off UNUSEDSIGNAL */
  class frame_record;
    int unsigned  context_number;
    int           head;
    int           tail;
    int           cells;
    int           bytes;
    bit           done;
    longint       completed;
    int           unreturned;
    logic [447:0] payload[$];
  endclass
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on DECLFILENAME */

  typedef struct {
    int unsigned context_number;
    int          slot;
    bit          slot_valid;
    int          sequence_number;
    bit          first;
    bit          last;
    int          head;
    int          stamp;
    longint      entered;
  } operation_t;

  typedef struct {
    int     head;
    int     frame;
    longint opened;
  } open_entry_t;

  typedef struct {
    int          set;
    int          way;
    int unsigned context_number;
  } way_use_t;

  typedef struct {
    int unsigned                   context_number;
    logic [CONTEXT_STATE_BITS-1:0] data;
  } tier2_read_t;

  // run state
  logic   clk;
  logic   rst_n;
  bit     stop_on_violation;
  bit     in_reset;
  longint clocks;
  longint violations;
  int     quiet_run;

  // per-priority drop counters: the counter RAM as written, the reasons the host has written
  // since the core reset, and the clocks since the last drop raised or waiting
  localparam int DROP_WORDS = 128;
  logic [31:0]   drop_word[DROP_WORDS];
  bit            drop_written[16];
  bit            identity_due;
  longint        identity_checks;
  longint        identity_skipped;

  // statistics for the closing line
  longint frames_checked;
  longint operations_checked;
  longint quiet_points;
  longint tag_writes_checked;
  longint fills_checked;
  longint spill_races;
  longint stalls_seen;

  // slots
  bit           slot_used    [SLOTS];
  int           slot_owner   [SLOTS];
  int           slot_next    [SLOTS];
  logic [447:0] slot_payload [SLOTS];
  int           slots_in_use;

  // frames, open and completed, by serial number
  frame_record  frames[int];
  int           pending[int][$];
  int           next_frame;
  longint       frames_started;
  longint       frames_delivered;
  longint       frames_counted;
  byte unsigned lane_bytes[2][$];

  // partial-frame table
  bit           table_valid [SLOTS];
  int           table_frame [SLOTS];
  int           open_entries;
  open_entry_t  open_order[$];

  // operations from intake to the frame engine
  operation_t   cells_waiting[LINKS][$];
  operation_t   retires_waiting[$];

  // tiers
  logic [WORD_BITS-1:0]          tier1_word [T1_SETS];
  int                            tier1_where[int];
  int                            spills_queued[int];
  logic [CONTEXT_STATE_BITS-1:0] tier2_copy[int];
  tier2_read_t                   tier2_reads[$];
  bit                            tier2_ready_before;
  way_use_t                      fills[$];
  way_use_t                      operations_in_flight[$];

  assign clk   = `FIC_CORE.clk;
  assign rst_n = `FIC_CORE.rst_n;

  initial begin
    stop_on_violation = $test$plusargs("invariant_fatal");
    clear_all();
  end

  // report through the scoreboard, so the running test fails with the check's name
  function automatic void violation(int number, string check, string text);
    string message;
    message = $sformatf("invariant %0d %s: %s", number, check, text);
    violations++;
    if (fic_ref_pkg::model != null) fic_ref_pkg::model.error(message);
    else $display("[%0t] ERROR %s", $time, message);
    if (stop_on_violation) $fatal(1, "%s", message);
  endfunction

  function automatic string context_text(int unsigned context_number);
    return $sformatf("context %04h (source %0d priority %0d)", context_number,
                     context_number >> PRIORITY_BITS, context_number & 7);
  endfunction

  // tag word fields
  function automatic int unsigned way_tag(logic [WORD_BITS-1:0] word, int way);
    return int'(word[WAY_BITS * way + 5 +: CONTEXT_BITS]);
  endfunction

  function automatic bit way_allocated(logic [WORD_BITS-1:0] word, int way);
    return word[WAY_BITS * way + 3 +: 2] != 2'd0;
  endfunction

  function automatic bit way_filling(logic [WORD_BITS-1:0] word, int way);
    return word[WAY_BITS * way + 3 +: 2] == 2'd1;
  endfunction

  function automatic bit way_dirty(logic [WORD_BITS-1:0] word, int way);
    return word[WAY_BITS * way + 2];
  endfunction

  // ---------------------------------------------------------------------
  // Reset

  function automatic void clear_all();
    foreach (slot_used[s]) begin
      slot_used[s]   = 1'b0;
      slot_owner[s]  = -1;
      slot_next[s]   = -1;
      table_valid[s] = 1'b0;
      table_frame[s] = -1;
    end
    foreach (tier1_word[set]) tier1_word[set] = '0;
    slots_in_use = 0;
    frames.delete();
    pending.delete();
    frames_started = 0;
    frames_delivered = 0;
    frames_counted = 0;
    lane_bytes[0].delete();
    lane_bytes[1].delete();
    open_entries = 0;
    open_order.delete();
    cells_waiting[0].delete();
    cells_waiting[1].delete();
    retires_waiting.delete();
    tier1_where.delete();
    spills_queued.delete();
    tier2_copy.delete();
    tier2_reads.delete();
    tier2_ready_before = 1'b0;
    fills.delete();
    operations_in_flight.delete();
    quiet_run = 0;
    foreach (drop_written[reason]) drop_written[reason] = 1'b0;
    identity_due = 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Slots (invariant 3)

  function automatic void take_slot(int slot, logic [447:0] payload);
    if (slot_used[slot])
      violation(3, "slot_taken_twice", $sformatf("slot %0d allocated while it holds a cell", slot));
    else slots_in_use++;
    slot_used[slot]    = 1'b1;
    slot_owner[slot]   = -1;
    slot_payload[slot] = payload;
  endfunction

  function automatic void free_slot(int slot, string path);
    int owner;
    if (!slot_used[slot]) begin
      violation(3, "slot_freed_twice", $sformatf("slot %0d freed by %s while it is free", slot, path));
      return;
    end
    owner = slot_owner[slot];
    if (owner >= 0 && frames.exists(owner)) frames[owner].unreturned--;
    slot_used[slot]  = 1'b0;
    slot_owner[slot] = -1;
    slots_in_use--;
  endfunction

  function automatic void free_chain(int head, int tail, int cells, string path);
    int slot;
    slot = head;
    for (int i = 0; i < cells; i++) begin
      int next;
      next = slot_next[slot];
      free_slot(slot, path);
      if (i == cells - 1) break;
      if (next < 0) begin
        violation(3, "slot_chain", $sformatf("%s chain from slot %0d breaks after %0d of %0d cells",
                                              path, head, i + 1, cells));
        return;
      end
      slot = next;
    end
    if (slot != tail)
      violation(3, "slot_chain", $sformatf("%s chain of %0d cells from slot %0d ends at slot %0d, not at %0d",
                                            path, cells, head, slot, tail));
  endfunction

  // ---------------------------------------------------------------------
  // Frames (invariant 1) and partial frames (invariant 4)

  function automatic int new_frame(int unsigned context_number, int head);
    frame_record record;
    record = new();
    record.context_number = context_number;
    record.head = head;
    record.tail = head;
    frames[next_frame] = record;
    return next_frame++;
  endfunction

  function automatic void table_write(int slot, bit set, int unsigned context_number);
    if (!set) begin
      if (table_valid[slot]) begin
        open_entries--;
        if (frames.exists(table_frame[slot]))
          if (!frames[table_frame[slot]].done) frames.delete(table_frame[slot]);
      end
      table_valid[slot] = 1'b0;
      return;
    end
    if (!slot_used[slot])
      violation(4, "partial_frame_listed", $sformatf("partial-frame entry set for free slot %0d", slot));
    if (table_valid[slot]) open_entries--;
    table_valid[slot] = 1'b1;
    table_frame[slot] = new_frame(context_number, slot);
    slot_owner[slot]  = table_frame[slot];
    open_entries++;
    open_order.push_back('{head: slot, frame: table_frame[slot], opened: clocks});
  endfunction

  function automatic void link_cell(int tail, int slot);
    slot_next[tail] = slot;
    if (slot_owner[tail] < 0 || !frames.exists(slot_owner[tail])) begin
      violation(4, "partial_frame_listed",
                $sformatf("slot %0d joins a frame at slot %0d, which no partial-frame entry holds", slot, tail));
      return;
    end
    if (!slot_used[slot] || slot_owner[slot] != -1)
      violation(1, "frame_chain", $sformatf("slot %0d linked behind slot %0d is %s", slot, tail,
                                            slot_used[slot] ? string'("in another frame") : string'("free")));
    slot_owner[slot] = slot_owner[tail];
    frames[slot_owner[tail]].tail = slot;
  endfunction

  function automatic void frame_completed(frame_t frame);
    int unsigned context_number;
    int          id;
    int          slot;
    int          last_bytes;
    frame_record record;

    context_number = int'({frame.source, frame.priority_level});
    if (frame.cells == 5'd1) begin
      id = new_frame(context_number, int'(frame.head));
      if (slot_owner[frame.head] >= 0)
        violation(1, "frame_chain", $sformatf("one-cell frame of %s at slot %0d, which another frame holds",
                                              context_text(context_number), frame.head));
      if (slot_used[frame.head]) slot_owner[frame.head] = id;
    end else begin
      id = slot_owner[frame.head];
      if (id < 0 || !frames.exists(id)) begin
        violation(4, "partial_frame_listed", $sformatf("frame of %s completed at head slot %0d, which no partial-frame entry holds",
                                                      context_text(context_number), frame.head));
        return;
      end
    end

    // walk the chain the frame engine built
    record = frames[id];
    record.context_number = context_number;
    record.tail = int'(frame.tail);
    record.cells = int'(frame.cells);
    record.bytes = int'(frame.bytes);
    record.done = 1'b1;
    record.completed = clocks;
    record.unreturned = record.cells;
    last_bytes = record.bytes - PAYLOAD_BYTES * (record.cells - 1);
    if (last_bytes < 1 || last_bytes > PAYLOAD_BYTES)
      violation(1, "frame_chain", $sformatf("frame of %s has %0d bytes in %0d cells",
                                            context_text(context_number), record.bytes, record.cells));
    slot = record.head;
    for (int i = 0; i < record.cells; i++) begin
      if (!slot_used[slot] || slot_owner[slot] != id) begin
        violation(1, "frame_chain", $sformatf("cell %0d of the frame of %s is slot %0d, which the frame does not hold",
                                              i, context_text(context_number), slot));
        return;
      end
      record.payload.push_back(slot_payload[slot]);
      if (i < record.cells - 1) slot = slot_next[slot];
    end
    if (slot != record.tail)
      violation(1, "frame_chain", $sformatf("frame of %s ends at slot %0d, but its tail is slot %0d",
                                            context_text(context_number), slot, record.tail));
    pending[context_number].push_back(id);
  endfunction

  // index of the pending frame of a context that matches, or -1
  function automatic int find_pending(int unsigned context_number, int slot, bit by_head);
    int ids[$];
    if (!pending.exists(context_number)) return -1;
    ids = pending[context_number];
    foreach (ids[i]) begin
      frame_record record;
      record = frames[ids[i]];
      if (by_head ? (record.head == slot && slot_owner[slot] == ids[i]) : record.tail == slot) return i;
    end
    return -1;
  endfunction

  function automatic void quota_dropped(int unsigned context_number, int head);
    int index;
    index = find_pending(context_number, head, 1'b1);
    if (index < 0) begin
      violation(1, "frame_known", $sformatf("quota drop of a frame of %s at head slot %0d that was never completed",
                                            context_text(context_number), head));
      return;
    end
    frames.delete(pending[context_number][index]);
    pending[context_number].delete(index);
    if (pending[context_number].size() == 0) pending.delete(context_number);
  endfunction

  // a frame reaches the end of its egress lane: sent to the bridge, bad or dropped
  function automatic void frame_left(bit lane, int unsigned context_number, int tail, int kind, int port);
    int index;
    int id;
    frame_record record;
    index = find_pending(context_number, tail, 1'b0);
    if (index < 0) begin
      violation(1, "frame_known", $sformatf("lane %0d sent a frame of %s ending at slot %0d that was never completed",
                                            lane, context_text(context_number), tail));
      lane_bytes[lane].delete();
      return;
    end
    if (index > 0)
      violation(1, "frame_order", $sformatf("frame of %s ending at slot %0d left on port %0d ahead of %0d earlier frames",
                                            context_text(context_number), tail, port, index));
    id = pending[context_number][index];
    record = frames[id];
    pending[context_number].delete(index);
    if (pending[context_number].size() == 0) pending.delete(context_number);

    if (kind == 0) begin
      frames_delivered++;
      check_content(lane, record, port);
    end
    if (record.unreturned != 0)
      violation(3, "frame_slots_returned", $sformatf("frame of %s (head slot %0d, %0d cells) left port %0d with %0d slots not freed",
                                                     context_text(context_number), record.head, record.cells,
                                                     port, record.unreturned));
    frames_checked++;
    frames.delete(id);
    lane_bytes[lane].delete();
  endfunction

  function automatic void check_content(bit lane, frame_record record, int port);
    if (lane_bytes[lane].size() != record.bytes) begin
      violation(1, "frame_content", $sformatf("frame of %s left port %0d with %0d bytes, the cell buffer took %0d",
                                              context_text(record.context_number), port,
                                              lane_bytes[lane].size(), record.bytes));
      return;
    end
    for (int i = 0; i < record.bytes; i++) begin
      byte unsigned expected;
      expected = record.payload[i / PAYLOAD_BYTES][447 - 8 * (i % PAYLOAD_BYTES) -: 8];
      if (lane_bytes[lane][i] != expected) begin
        violation(1, "frame_content", $sformatf("frame of %s left port %0d with byte %0d = %02h, the cell buffer took %02h",
                                                context_text(record.context_number), port, i,
                                                lane_bytes[lane][i], expected));
        return;
      end
    end
  endfunction

  // oldest open entry against 10 ms
  function automatic void check_lifetimes();
    while (open_order.size() > 0) begin
      open_entry_t entry;
      entry = open_order[0];
      if (!table_valid[entry.head] || table_frame[entry.head] != entry.frame || !frames.exists(entry.frame)) begin
        void'(open_order.pop_front());
        continue;
      end
      if (clocks - entry.opened > LIFETIME_CLOCKS) begin
        violation(4, "partial_frame_lifetime",
                  $sformatf("partial frame of %s at head slot %0d open for %0.3f ms",
                            context_text(frames[entry.frame].context_number), entry.head,
                            real'(clocks - entry.opened) * 20.0e-6));
        void'(open_order.pop_front());
        continue;
      end
      break;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Operations (invariant 5)

  function automatic string operation_text(operation_t operation);
    if (operation.slot < 0)
      return $sformatf("retire of %s at head slot %0d", context_text(operation.context_number), operation.head);
    return $sformatf("cell of %s, sequence %0d, slot %0d%s", context_text(operation.context_number),
                     operation.sequence_number, operation.slot, operation.slot_valid ? string'("") : string'(" (none)"));
  endfunction

  function automatic bit same_cell(operation_t a, operation_t b);
    return a.context_number == b.context_number && a.slot_valid == b.slot_valid
        && (!a.slot_valid || a.slot == b.slot) && a.sequence_number == b.sequence_number
        && a.first == b.first && a.last == b.last;
  endfunction

  function automatic void operation_arrived(operation_t operation, bit retire);
    operations_checked++;
    if (retire) begin
      if (retires_waiting.size() == 0 || retires_waiting[0].context_number != operation.context_number
          || retires_waiting[0].head != operation.head || retires_waiting[0].stamp != operation.stamp) begin
        violation(5, "operation_dropped", $sformatf("%s reached the frame engine, %s", operation_text(operation),
                  retires_waiting.size() == 0 ? string'("but no retire was taken")
                                              : {"but the oldest retire taken is the ", operation_text(retires_waiting[0])}));
        return;
      end
      void'(retires_waiting.pop_front());
      return;
    end
    for (int link = 0; link < LINKS; link++)
      if (cells_waiting[link].size() > 0 && same_cell(cells_waiting[link][0], operation)) begin
        void'(cells_waiting[link].pop_front());
        return;
      end
    violation(5, "operation_dropped", $sformatf("%s reached the frame engine ahead of %s", operation_text(operation),
              cells_waiting[0].size() + cells_waiting[1].size() == 0 ? string'("any cell taken from intake")
              : cells_waiting[0].size() > 0 ? operation_text(cells_waiting[0][0]) : operation_text(cells_waiting[1][0])));
  endfunction

  function automatic void check_waiting();
    operation_t oldest;
    bit found;
    found = 1'b0;
    for (int link = 0; link < LINKS; link++)
      if (cells_waiting[link].size() > 0 && (!found || cells_waiting[link][0].entered < oldest.entered)) begin
        oldest = cells_waiting[link][0];
        found = 1'b1;
      end
    if (retires_waiting.size() > 0 && (!found || retires_waiting[0].entered < oldest.entered)) begin
      oldest = retires_waiting[0];
      found = 1'b1;
    end
    if (found && clocks - oldest.entered > STUCK_CLOCKS) begin
      violation(5, "operation_stuck", $sformatf("%s has waited %0.1f us for the frame engine", operation_text(oldest),
                                                real'(clocks - oldest.entered) * 0.02));
      for (int link = 0; link < LINKS; link++)
        if (cells_waiting[link].size() > 0 && cells_waiting[link][0].entered == oldest.entered)
          void'(cells_waiting[link].pop_front());
      if (retires_waiting.size() > 0 && retires_waiting[0].entered == oldest.entered) void'(retires_waiting.pop_front());
    end
  endfunction

  // ways of a set that an operation or a fill holds
  function automatic logic [T1_WAYS-1:0] hard_pins(int set);
    logic [T1_WAYS-1:0] pins;
    pins = '0;
    foreach (fills[i]) if (fills[i].set == set) pins[fills[i].way] = 1'b1;
    foreach (operations_in_flight[i]) if (operations_in_flight[i].set == set) pins[operations_in_flight[i].way] = 1'b1;
    return pins;
  endfunction

  // ---------------------------------------------------------------------
  // Tiers (invariant 2)

  function automatic void tag_written(int set, logic [WORD_BITS-1:0] word);
    logic [WORD_BITS-1:0] old_word;
    bit allocation;
    int allocated_way;
    old_word = tier1_word[set];
    allocation = `FIC_CONTEXT.decide_allocate && int'(`FIC_CONTEXT.decide_set) == set;
    allocated_way = int'(`FIC_CONTEXT.decide_way);
    tag_writes_checked++;

    for (int way = 0; way < T1_WAYS; way++) begin
      int unsigned old_context;
      int unsigned new_context;
      old_context = way_tag(old_word, way);
      new_context = way_tag(word, way);

      if (!(allocation && way == allocated_way)) begin
        if (way_allocated(old_word, way) != way_allocated(word, way)
            || (way_allocated(word, way) && old_context != new_context))
          violation(2, "tier_tag_change", $sformatf("set %0d way %0d changed from %s to %s outside an allocation", set, way,
                    way_allocated(old_word, way) ? context_text(old_context) : string'("invalid"),
                    way_allocated(word, way) ? context_text(new_context) : string'("invalid")));
        continue;
      end

      // the victim returns to tier 2, through a spill when it is dirty
      if (way_allocated(old_word, way)) begin
        tier1_where.delete(old_context);
        if (way_dirty(old_word, way)) begin
          if (`FIC_CONTEXT.push_valid && `FIC_CONTEXT.push_spill
              && int'(`FIC_CONTEXT.push_spill_context) == old_context) begin
            if (spills_queued.exists(old_context)) spills_queued[old_context]++;
            else spills_queued[old_context] = 1;
          end else begin
            violation(2, "tier_spill_on_release", $sformatf("%s left set %0d way %0d dirty without a spill, so it is live in no tier",
                                                            context_text(old_context), set, way));
          end
        end
      end

      // the new context is live in tier 1 from its fill
      if (!way_allocated(word, way) || !way_filling(word, way)) begin
        violation(2, "tier_tag_change", $sformatf("set %0d way %0d allocated without the filling state", set, way));
        continue;
      end
      if (int'(context_set(16'(new_context))) != set)
        violation(2, "tier_single_copy", $sformatf("%s placed in set %0d, its set is %0d", context_text(new_context),
                                                   set, context_set(16'(new_context))));
      if (spills_queued.exists(new_context)) spill_races++;
      if (tier1_where.exists(new_context))
        violation(2, "tier_single_copy", $sformatf("%s filled into set %0d way %0d while it is live in way %0d",
                                                   context_text(new_context), set, way, tier1_where[new_context] % T1_WAYS));
      tier1_where[new_context] = set * T1_WAYS + way;
      fills.push_back('{set: set, way: way, context_number: new_context});
    end
    tier1_word[set] = word;
  endfunction

  function automatic void tier2_request(bit write, int unsigned context_number, logic [CONTEXT_STATE_BITS-1:0] data);
    if (write) begin
      if (!spills_queued.exists(context_number) || spills_queued[context_number] == 0)
        violation(2, "tier_spill_written", $sformatf("tier-2 write of %s that no release queued", context_text(context_number)));
      else begin
        spills_queued[context_number]--;
        if (spills_queued[context_number] == 0) spills_queued.delete(context_number);
      end
      tier2_copy[context_number] = data;
      return;
    end
    if (spills_queued.exists(context_number))
      violation(2, "tier_fill_order", $sformatf("fill of %s read tier 2 ahead of its queued spill", context_text(context_number)));
    if (!tier1_where.exists(context_number))
      violation(2, "tier_fill_owner", $sformatf("fill of %s, which no tier-1 way is filling", context_text(context_number)));
    tier2_reads.push_back('{context_number: context_number,
                            data: tier2_copy.exists(context_number) ? tier2_copy[context_number] : '0});
  endfunction

  function automatic void tier2_response(logic [CONTEXT_STATE_BITS-1:0] data);
    fills_checked++;
    if (tier2_reads.size() == 0) begin
      violation(2, "tier_fill_data", "tier-2 response without a read");
      return;
    end
    if (data != tier2_reads[0].data)
      violation(2, "tier_fill_data", $sformatf("fill of %s returned %h, its tier-2 copy is %h",
                                               context_text(tier2_reads[0].context_number), data, tier2_reads[0].data));
    void'(tier2_reads.pop_front());
  endfunction

  function automatic void fill_landed(int set, int way);
    if (fills.size() == 0 || fills[0].set != set || fills[0].way != way) begin
      violation(2, "tier_fill_landing", $sformatf("fill data landed in set %0d way %0d, the oldest fill is for %s",
                                                  set, way, fills.size() == 0 ? string'("nothing")
                                                  : $sformatf("set %0d way %0d", fills[0].set, fills[0].way)));
      return;
    end
    if (!way_allocated(tier1_word[set], way) || way_tag(tier1_word[set], way) != fills[0].context_number)
      violation(2, "tier_fill_landing", $sformatf("fill of %s landed in set %0d way %0d, which no longer holds it",
                                                  context_text(fills[0].context_number), set, way));
    void'(fills.pop_front());
  endfunction

  // ---------------------------------------------------------------------
  // Quiet points

  function automatic bit core_idle();
    return `FIC_CORE.core_ready
        && `FIC_CELLBUF.u_intake.pending_valid == '0 && `FIC_CELLBUF.intake_valid == '0
        && !`FIC_CELLBUF.retire_valid
        && `FIC_CONTEXT.u_lookahead.count == '0 && !`FIC_CONTEXT.waiting_valid && !`FIC_CONTEXT.reread_valid
        && !`FIC_CONTEXT.compare_valid && !`FIC_CONTEXT.decide_valid && !`FIC_CONTEXT.compared_valid
        && !`FIC_CONTEXT.state_read_valid && !`FIC_CONTEXT.state_valid && !`FIC_CONTEXT.op_valid
        && !`FIC_CONTEXT.writeback_valid && `FIC_CONTEXT.queue_count == '0
        && `FIC_CONTEXT.u_tier2.landing_count == '0 && `FIC_CONTEXT.u_tier2.reads_in_flight == '0
        && `FIC_ENGINE.release_queue == '0 && `FIC_ENGINE.table_queue == '0
        && `FIC_FREE.lane_empty == '1 && `FIC_FREE.engine_empty && !`FIC_FREE.chain_entry_valid
        && `FIC_EGRESS.chain_count == '0 && !`FIC_EGRESS.completion_pending && !`FIC_EGRESS.s1_valid
        && !`FIC_EGRESS.s2_valid && !`FIC_EGRESS.enqueue_valid && !`FIC_EGRESS.quota_drop
        && `FIC_EGRESS.queue_valid == '0 && `FIC_EGRESS.lane_active == '0 && `FIC_EGRESS.lane_info_pending == '0
        && `FIC_EGRESS.beats_left == '0 && `FIC_EGRESS.end_valid == '0
        && !`FIC_EGRESS.read_tag.valid && !`FIC_EGRESS.row_tag.valid;
  endfunction

  function automatic void check_quiet();
    int unsigned free_slots;
    quiet_points++;

    // every operation taken reached the frame engine
    for (int link = 0; link < LINKS; link++)
      if (cells_waiting[link].size() > 0)
        violation(5, "operation_dropped", $sformatf("core idle, %0d cells of link %0d never reached the frame engine, the first a %s",
                                                    cells_waiting[link].size(), link, operation_text(cells_waiting[link][0])));
    if (retires_waiting.size() > 0)
      violation(5, "operation_dropped", $sformatf("core idle, %0d retires never reached the frame engine, the first a %s",
                                                  retires_waiting.size(), operation_text(retires_waiting[0])));
    cells_waiting[0].delete();
    cells_waiting[1].delete();
    retires_waiting.delete();

    // every frame left, is still open or was counted
    foreach (pending[context_number]) begin
      int ids[$];
      ids = pending[context_number];
      if (ids.size() > 0) begin
        frame_record record;
        record = frames[ids[0]];
        violation(1, "frame_delivered_or_counted",
                  $sformatf("egress idle, but %0d frames of %s never left nor were counted, the first completed %0.1f us ago at head slot %0d",
                            ids.size(), context_text(context_number), real'(clocks - record.completed) * 0.02,
                            record.head));
        foreach (ids[i]) frames.delete(ids[i]);
      end
    end
    pending.delete();
    if (frames_started != frames_delivered + frames_counted + longint'(open_entries))
      violation(1, "frame_conservation", $sformatf("%0d frames started, %0d delivered, %0d counted as drops, %0d open",
                                                   frames_started, frames_delivered, frames_counted, open_entries));
    frames_started = frames_delivered + frames_counted + longint'(open_entries);

    // every slot in use belongs to an open frame
    free_slots = int'(`FIC_FREE.free_slots);
    if (free_slots + slots_in_use != SLOTS)
      violation(3, "slot_count", $sformatf("%0d slots free and %0d in use, not %0d", free_slots, slots_in_use, SLOTS));
    // A leaked slot is reported once and then marked, because the design still counts it used.
    foreach (slot_used[slot])
      if (slot_used[slot] && slot_owner[slot] != LEAK_REPORTED) begin
        int owner;
        bit held;
        owner = slot_owner[slot];
        held = 1'b0;
        if (owner >= 0 && frames.exists(owner))
          held = table_valid[frames[owner].head] && table_frame[frames[owner].head] == owner;
        if (!held) begin
          violation(3, "slot_leak", $sformatf("core idle, slot %0d is in use but held by no open frame", slot));
          slot_owner[slot] = LEAK_REPORTED;
        end
      end

    // tier-2 traffic has settled
    foreach (spills_queued[context_number])
      violation(2, "tier_spill_written", $sformatf("core idle, the spill of %s was queued and never written",
                                                   context_text(context_number)));
    spills_queued.delete();
  endfunction

  // ---------------------------------------------------------------------
  // Per-priority drop counters (invariant 1)

  function automatic int drop_counter_of(int reason);
    return COUNT_DROP_SEQUENCE + reason - int'(DROP_SEQUENCE);
  endfunction

  // A host write to any of a reason's nine counters ends its sum until the next core reset. A
  // write in the clear sweep is ignored by the design, so it does not count.
  function automatic void drop_host_access();
    logic [11:0] address;
    if (!`FIC_CORE.reg_request_valid || !`FIC_CORE.reg_request_write || `FIC_DROPS.sweeping) return;
    address = `FIC_CORE.reg_request_address;
    for (int reason = int'(DROP_SEQUENCE); reason <= int'(DROP_EGRESS_RESET); reason++)
      if (address == REG_COUNTER_BASE + 12'(4 * drop_counter_of(reason))
          || (address >= REG_PRIORITY_DROPS + 12'(32 * reason) && address < REG_PRIORITY_DROPS + 12'(32 * reason + 32)))
        drop_written[reason] = 1'b1;
    identity_due = 1'b1;
  endfunction

  // no drop raised in this clock, none queued for the merge, none in the pipeline
  function automatic bit drops_settled();
    for (int unit = 0; unit < 5; unit++)
      for (int c = COUNT_DROP_SEQUENCE; c <= COUNT_DROP_EGRESS_RESET; c++)
        if (`FIC_CORE.u_regs.count_increment[unit][c]) return 1'b0;
    return `FIC_DROPS.g_queue[0].count == '0 && `FIC_DROPS.g_queue[1].count == '0
        && `FIC_DROPS.g_queue[2].count == '0 && !`FIC_DROPS.s1_valid && !`FIC_DROPS.sweeping;
  endfunction

  // every reason's eight counters against its per-reason counter
  function automatic void check_drop_identity();
    identity_checks++;
    for (int reason = int'(DROP_SEQUENCE); reason <= int'(DROP_EGRESS_RESET); reason++) begin
      logic [31:0]  sum;
      logic [31:0]  total;
      drop_reason_t code;
      if (drop_written[reason]) begin
        identity_skipped++;
        continue;
      end
      sum = '0;
      for (int level = 0; level < PRIORITIES; level++) sum += drop_word[8 * reason + level];
      total = `FIC_CORE.u_regs.counter[drop_counter_of(reason)];
      code = drop_reason_t'(reason);
      if (sum != total)
        violation(1, "drop_priority_sum", $sformatf("no drop waiting, %s is %0d but its priority counters add up to %0d (%0d %0d %0d %0d %0d %0d %0d %0d)",
                                                    code.name(), total, sum,
                                                    drop_word[8 * reason], drop_word[8 * reason + 1],
                                                    drop_word[8 * reason + 2], drop_word[8 * reason + 3],
                                                    drop_word[8 * reason + 4], drop_word[8 * reason + 5],
                                                    drop_word[8 * reason + 6], drop_word[8 * reason + 7]));
    end
  endfunction

  // Follow the counter RAM's write port, then check the sums once per settled stretch.
  task automatic sample_drop_counters();
    if (`FIC_DROPS.ram_write_enable) drop_word[int'(`FIC_DROPS.ram_write_address)] = `FIC_DROPS.ram_write_data;
    drop_host_access();
    if (!drops_settled()) identity_due = 1'b1;
    else if (identity_due) begin
      identity_due = 1'b0;
      check_drop_identity();
    end
  endtask

  // ---------------------------------------------------------------------
  // Monitor

  // Sample at the falling core edge, after the rising edge has settled and before the next one,
  // so a violation is reported ahead of any RTL check on the same clock.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!in_reset) clear_all();
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      clocks++;
      sample_cell_buffer();
      sample_egress();
      sample_tiers();
      check_lifetimes();
      check_waiting();
      sample_drop_counters();

      if (core_idle()) quiet_run++;
      else quiet_run = 0;
      if (quiet_run == QUIET_CLOCKS) check_quiet();
    end
  end

  // intake, frame engine and frees
  task automatic sample_cell_buffer();
    // allocation
    if (`FIC_FREE.allocate && !`FIC_FREE.spare_empty)
      take_slot(int'(`FIC_FREE.allocated_slot), `FIC_CELLBUF.u_intake.granted_cell[447:0]);

    // cells and retires handed to the lookup
    for (int link = 0; link < LINKS; link++)
      if (`FIC_CELLBUF.intake_valid[link] && `FIC_CONTEXT.intake_ready[link])
        cells_waiting[link].push_back('{context_number: int'({`FIC_CELLBUF.intake_header[link].source,
                                                              `FIC_CELLBUF.intake_header[link].priority_level}),
                                        slot: int'(`FIC_CELLBUF.intake_slot[link]),
                                        slot_valid: `FIC_CELLBUF.intake_slot_valid[link],
                                        sequence_number: int'(`FIC_CELLBUF.intake_header[link].sequence_number),
                                        first: `FIC_CELLBUF.intake_header[link].first,
                                        last: `FIC_CELLBUF.intake_header[link].last,
                                        head: 0, stamp: 0, entered: clocks});
    if (`FIC_CONTEXT.retire_valid && `FIC_CONTEXT.retire_ready)
      retires_waiting.push_back('{context_number: int'(`FIC_CONTEXT.retire_context), slot: -1, slot_valid: 1'b0,
                                  sequence_number: 0, first: 1'b0, last: 1'b0,
                                  head: int'(`FIC_CONTEXT.retire_head), stamp: int'(`FIC_CONTEXT.retire_stamp),
                                  entered: clocks});

    // operations at the frame engine
    if (`FIC_ENGINE.op_valid) begin
      operation_arrived('{context_number: int'(`FIC_ENGINE.op_context),
                          slot: `FIC_ENGINE.op_retire ? -1 : int'(`FIC_ENGINE.op_slot),
                          slot_valid: `FIC_ENGINE.op_slot_valid,
                          sequence_number: int'(`FIC_ENGINE.op_header.sequence_number),
                          first: `FIC_ENGINE.op_header.first, last: `FIC_ENGINE.op_header.last,
                          head: int'(`FIC_ENGINE.op_retire_head), stamp: int'(`FIC_ENGINE.op_retire_stamp),
                          entered: clocks}, `FIC_ENGINE.op_retire);
      if (!`FIC_ENGINE.op_retire && `FIC_ENGINE.op_header.first) frames_started++;
    end

    // frame links, completions and partial-frame entries, in that order within a clock
    if (`FIC_ENGINE.link_write_valid) link_cell(int'(`FIC_ENGINE.link_write_slot), int'(`FIC_ENGINE.link_write_value));
    if (`FIC_ENGINE.frame_valid) frame_completed(`FIC_ENGINE.frame);
    if (`FIC_ENGINE.table_write_valid)
      table_write(int'(`FIC_ENGINE.table_write_slot), `FIC_ENGINE.table_write_set,
                  int'(`FIC_ENGINE.table_write_context));

    // frees at the cell buffer's ports
    if (`FIC_ENGINE.release_valid)
      free_chain(int'(`FIC_ENGINE.release_head), int'(`FIC_ENGINE.release_tail), int'(`FIC_ENGINE.release_cells),
                 "the frame engine");
    for (int lane = 0; lane < 2; lane++)
      if (`FIC_CELLBUF.free_valid[lane]) free_slot(int'(`FIC_CELLBUF.free_slot[lane]), $sformatf("egress lane %0d", lane));
    if (`FIC_CELLBUF.free_chain_valid && `FIC_CELLBUF.free_chain_ready)
      free_chain(int'(`FIC_CELLBUF.free_chain_head), int'(`FIC_CELLBUF.free_chain_tail),
                 int'(`FIC_CELLBUF.free_chain_cells), "a quota drop");
  endtask

  // quota drops, beats and frame ends at the core's egress port
  task automatic sample_egress();
    // drops counted, one per frame
    for (int unit = 0; unit < 5; unit++)
      foreach (FRAME_DROP_COUNTERS[i])
        if (`FIC_CORE.u_regs.count_increment[unit][FRAME_DROP_COUNTERS[i]])
          frames_counted += FRAME_DROP_COUNTERS[i] == COUNT_DROPPED_CELLS ? -1 : 1;

    if (`FIC_EGRESS.quota_drop)
      quota_dropped(int'({`FIC_EGRESS.enqueue_frame.source, `FIC_EGRESS.enqueue_frame.priority_level}),
                    int'(`FIC_EGRESS.enqueue_frame.head));

    for (int lane = 0; lane < 2; lane++) begin
      if (`FIC_CORE.egress_valid[lane]) begin
        logic [127:0] data;
        int count;
        data = `FIC_CORE.egress_data[lane];
        if (`FIC_CORE.egress_first[lane]) lane_bytes[lane].delete();
        count = `FIC_CORE.egress_last[lane] ? int'(`FIC_CORE.egress_last_bytes[lane]) + 1 : 16;
        for (int b = 0; b < count; b++) lane_bytes[lane].push_back(data[127 - 8 * b -: 8]);
      end
      if (`FIC_EGRESS.end_valid[lane])
        frame_left(1'(lane), int'({`FIC_EGRESS.end_source[lane], `FIC_EGRESS.end_priority[lane]}),
                   int'(`FIC_EGRESS.end_slot[lane]), int'(`FIC_EGRESS.end_kind[lane]),
                   int'(`FIC_EGRESS.end_port[lane]));
    end
  endtask

  // tag writes, tier-2 traffic, fills and hard pins
  task automatic sample_tiers();
    logic [T1_WAYS-1:0] pins;

    // allocation stage against the pins held
    if (`FIC_CONTEXT.decide_valid) begin
      pins = hard_pins(int'(`FIC_CONTEXT.decide_set));
      if ((pins & ~`FIC_CONTEXT.decide_hard) != '0)
        violation(5, "full_set_pin_view", $sformatf("set %0d ways %b are hard-pinned, the allocation stage sees %b",
                                                    `FIC_CONTEXT.decide_set, pins, `FIC_CONTEXT.decide_hard));
      if (`FIC_CONTEXT.decide_stall) stalls_seen++;
      if (`FIC_CONTEXT.decide_demand && !`FIC_CONTEXT.decide_hit && pins == '1 && !`FIC_CONTEXT.decide_stall)
        violation(5, "full_set_stall", $sformatf("every way of set %0d is hard-pinned and the %s did not stall",
                                                 `FIC_CONTEXT.decide_set,
                                                 context_text(int'(`FIC_CONTEXT.decide_context))));
      if (`FIC_CONTEXT.decide_allocate && pins[`FIC_CONTEXT.decide_way])
        violation(5, "full_set_victim", $sformatf("%s took hard-pinned way %0d of set %0d",
                                                  context_text(int'(`FIC_CONTEXT.decide_context)),
                                                  `FIC_CONTEXT.decide_way, `FIC_CONTEXT.decide_set));
    end

    // operations hold their way from compare to write-back
    if (`FIC_CONTEXT.writeback_valid) begin
      if (operations_in_flight.size() == 0 || operations_in_flight[0].set != int'(`FIC_CONTEXT.writeback_set)
          || operations_in_flight[0].way != int'(`FIC_CONTEXT.writeback_way))
        violation(5, "full_set_pin_view", $sformatf("write-back to set %0d way %0d that no compared operation holds",
                                                    `FIC_CONTEXT.writeback_set, `FIC_CONTEXT.writeback_way));
      if (operations_in_flight.size() > 0) void'(operations_in_flight.pop_front());
    end
    if (`FIC_CONTEXT.decide_valid && `FIC_CONTEXT.decide_demand && !`FIC_CONTEXT.decide_stall)
      operations_in_flight.push_back('{set: int'(`FIC_CONTEXT.decide_set), way: int'(`FIC_CONTEXT.decide_way),
                                       context_number: int'(`FIC_CONTEXT.decide_context)});

    // tier 1
    if (`FIC_CONTEXT.landing_take) fill_landed(int'(`FIC_CONTEXT.landing_set), int'(`FIC_CONTEXT.landing_way));
    if (`FIC_CONTEXT.tag_write_enable && !`FIC_CONTEXT.init_active)
      tag_written(int'(`FIC_CONTEXT.tag_write_address), `FIC_CONTEXT.tag_write_data);
    if (`FIC_CONTEXT.push_valid && !(`FIC_CONTEXT.tag_write_enable
                                      && `FIC_CONTEXT.tag_write_address == `FIC_CONTEXT.decide_set))
      violation(2, "tier_fill_owner", $sformatf("fill of %s queued without a tag write",
                                                context_text(int'(`FIC_CONTEXT.decide_context))));

    // tier 2, after its initialization sweep
    if (`FIC_CORE.t2_request_valid && tier2_ready_before)
      tier2_request(`FIC_CORE.t2_request_write, int'(`FIC_CORE.t2_request_context), `FIC_CORE.t2_request_data);
    if (`FIC_CORE.t2_response_valid) tier2_response(`FIC_CORE.t2_response_data);
    tier2_ready_before = `FIC_CONTEXT.u_tier2.init_done;
  endtask

  // ---------------------------------------------------------------------
  // Planted faults, off unless +invariant_plant names one

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // A plant overwrites a register just after a rising edge. The register takes its own value
  // again at the next edge, so the fault lasts one clock, and no force is compiled in to slow
  // every run down.
  task automatic plant_lost_frame();
    int seen;
    seen = 0;
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_EGRESS.enqueue_valid) seen++;
      if (`FIC_EGRESS.enqueue_valid && seen == 3) begin
        $display("[%0t] invariant plant lost_frame: frame at head slot %0d not queued on port %0d", $time,
                 `FIC_EGRESS.enqueue_frame.head, `FIC_EGRESS.enqueue_port);
        `FIC_EGRESS.enqueue_valid = 1'b0;
        return;
      end
    end
  endtask

  task automatic plant_double_tier();
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_CONTEXT.decide_valid && `FIC_CONTEXT.decide_demand && `FIC_CONTEXT.decide_match != '0) begin
        logic [WORD_BITS-1:0] word;
        bit has_invalid;
        word = `FIC_CONTEXT.decide_snapshot;
        has_invalid = 1'b0;
        for (int way = 0; way < T1_WAYS; way++) if (!way_allocated(word, way)) has_invalid = 1'b1;
        if (has_invalid) begin
          $display("[%0t] invariant plant double_tier: hit of context %04h in set %0d taken as a miss", $time,
                   `FIC_CONTEXT.decide_context, `FIC_CONTEXT.decide_set);
          `FIC_CONTEXT.decide_match = '0;
          return;
        end
      end
    end
  endtask

  task automatic plant_lost_spill();
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_CONTEXT.decide_allocate && `FIC_CONTEXT.push_spill) begin
        int way;
        way = int'(`FIC_CONTEXT.decide_way);
        $display("[%0t] invariant plant lost_spill: dirty victim %04h in set %0d way %0d taken as clean", $time,
                 `FIC_CONTEXT.push_spill_context, `FIC_CONTEXT.decide_set, way);
        `FIC_CONTEXT.decide_snapshot[way].dirty = 1'b0;
        return;
      end
    end
  endtask

  task automatic plant_skipped_free();
    int seen;
    seen = 0;
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_ENGINE.release_valid) seen++;
      if (`FIC_ENGINE.release_valid && seen == 3) begin
        $display("[%0t] invariant plant skipped_free: free of %0d slots from slot %0d by the frame engine skipped",
                 $time, `FIC_ENGINE.release_cells, `FIC_ENGINE.release_head);
        `FIC_ENGINE.release_queue[0].valid = 1'b0;
        return;
      end
    end
  endtask

  task automatic plant_no_retire();
    $display("[%0t] invariant plant no_retire: every retire request of the timeout scanner is lost", $time);
    forever begin
      @(posedge clk);
      #1;
      `FIC_CELLBUF.u_partial_table.retire_valid = 1'b0;
    end
  endtask

  task automatic plant_full_set_drop();
    int seen;
    seen = 0;
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_CONTEXT.decide_valid && `FIC_CONTEXT.decide_demand && `FIC_CONTEXT.decide_match == '0)
        seen++;
      if (`FIC_CONTEXT.decide_valid && `FIC_CONTEXT.decide_demand && `FIC_CONTEXT.decide_match == '0
          && seen == 3) begin
        $display("[%0t] invariant plant full_set_drop: set %0d taken as full and the miss of context %04h dropped",
                 $time, `FIC_CONTEXT.decide_set, `FIC_CONTEXT.decide_context);
        `FIC_CONTEXT.decide_hard = '1;
        `FIC_CONTEXT.decide_demand = 1'b0;
        return;
      end
    end
  endtask

  task automatic plant_fill_before_spill();
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_CONTEXT.u_tier2.t2_request_valid && !`FIC_CONTEXT.u_tier2.t2_request_write
          && `FIC_CONTEXT.queue_count != '0 && `FIC_CONTEXT.u_tier2.head.spill
          && `FIC_CONTEXT.u_tier2.head.fill_sent) begin
        $display("[%0t] invariant plant fill_before_spill: fill of %04h reads victim %04h ahead of its spill", $time,
                 `FIC_CONTEXT.u_tier2.t2_request_context, `FIC_CONTEXT.u_tier2.head.spill_context);
        `FIC_CONTEXT.u_tier2.t2_request_context = `FIC_CONTEXT.u_tier2.head.spill_context;
        return;
      end
    end
  endtask

  task automatic plant_fill_data();
    int seen;
    seen = 0;
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_SEQUENCER.response_valid) seen++;
      if (`FIC_SEQUENCER.response_valid && seen == 3) begin
        $display("[%0t] invariant plant fill_data: bit 0 of the third tier-2 response flipped", $time);
        `FIC_SEQUENCER.response_data[0] = !`FIC_SEQUENCER.response_data[0];
        return;
      end
    end
  endtask

  // Mark a hard-pinned way invalid in the snapshot, so the victim choice takes it while the
  // pin vector still shows it held.
  task automatic plant_pinned_victim();
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_CONTEXT.decide_valid && `FIC_CONTEXT.decide_demand && `FIC_CONTEXT.decide_match == '0) begin
        logic [T1_WAYS-1:0]   pins;
        logic [WORD_BITS-1:0] word;
        int way;
        pins = hard_pins(int'(`FIC_CONTEXT.decide_set));
        word = `FIC_CONTEXT.decide_snapshot;
        way = -1;
        for (int candidate = 0; candidate < T1_WAYS && way < 0; candidate++) begin
          if (pins[candidate]) way = candidate;
          else if (!way_allocated(word, candidate)) break;
        end
        if (way >= 0) begin
          $display("[%0t] invariant plant pinned_victim: hard-pinned way %0d of set %0d shown invalid to the miss of %04h",
                   $time, way, `FIC_CONTEXT.decide_set, `FIC_CONTEXT.decide_context);
          word[WAY_BITS * way + 3 +: 2] = 2'd0;
          `FIC_CONTEXT.decide_snapshot = word;
          return;
        end
      end
    end
  endtask

  // Raise the free count once at an idle clock. The counter carries the error on, as a lost
  // decrement would.
  task automatic plant_free_count();
    forever begin
      @(posedge clk);
      #1;
      if (frames_checked > 0 && quiet_run > 0) begin
        $display("[%0t] invariant plant free_count: free slot count raised from %0d at a quiet clock", $time,
                 `FIC_FREE.free_slots);
        `FIC_FREE.free_slots = `FIC_FREE.free_slots + 1'b1;
        return;
      end
    end
  endtask

  // Lose the third drop event in the counter pipeline, so its per-priority counter falls one short.
  task automatic plant_priority_event_lost();
    int seen;
    seen = 0;
    forever begin
      @(posedge clk);
      #1;
      if (`FIC_DROPS.s1_valid && `FIC_DROPS.s1_kind == 2'd0) seen++;
      if (`FIC_DROPS.s1_valid && `FIC_DROPS.s1_kind == 2'd0 && seen == 3) begin
        $display("[%0t] invariant plant priority_event_lost: event of counter word %0d lost before its write",
                 $time, `FIC_DROPS.s1_index);
        `FIC_DROPS.s1_valid = 1'b0;
        return;
      end
    end
  endtask

  initial begin
    string plant;
    if ($value$plusargs("invariant_plant=%s", plant)) begin
      wait_clocks(1);
      case (plant)
        "lost_frame":        plant_lost_frame();
        "double_tier":       plant_double_tier();
        "lost_spill":        plant_lost_spill();
        "skipped_free":      plant_skipped_free();
        "no_retire":         plant_no_retire();
        "full_set_drop":     plant_full_set_drop();
        "fill_before_spill": plant_fill_before_spill();
        "fill_data":         plant_fill_data();
        "pinned_victim":     plant_pinned_victim();
        "free_count":        plant_free_count();
        "priority_event_lost": plant_priority_event_lost();
        default:             $fatal(1, "invariant plant %s does not exist", plant);
      endcase
    end
  end

  // closing line, and a failure when the checks never ran
  final begin
    string counts;
    counts = $sformatf("%0d core clocks, %0d frames, %0d operations, %0d tag writes, %0d fills", clocks,
                       frames_checked, operations_checked, tag_writes_checked, fills_checked);
    $display("invariants: %s, %0d quiet points checked, %0d refills behind their own spill, %0d full-set stalls, %0d violations",
             counts, quiet_points, spill_races, stalls_seen, violations);
    $display("invariants: per-priority drop sums checked at %0d settled points, %0d reasons passed over after a host write",
             identity_checks, identity_skipped);
    if (operations_checked > 0 && quiet_points == 0)
      $display("FAIL invariants: the core never went quiet, so conservation was not checked");
  end

endmodule

`undef FIC_CORE
`undef FIC_CELLBUF
`undef FIC_ENGINE
`undef FIC_FREE
`undef FIC_CONTEXT
`undef FIC_EGRESS
`undef FIC_SEQUENCER
`undef FIC_DROPS
