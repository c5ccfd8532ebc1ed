// Reassembly reference model and scoreboard

package fic_ref_pkg;
  import fic_pkg::*;

  // Class members are set and read through handles from the testbench models, which lint does
  // not follow, and the package holds several classes.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  /* verilator lint_off DECLFILENAME */

  // what became of a cell on the wire
  typedef enum int {
    FATE_DELIVERED,
    FATE_CRC_BAD,
    FATE_LOST,
    FATE_ABORTED,
    FATE_UNCERTAIN,
    FATE_NO_SLOT
  } cell_fate_t;

  // How a predicted trace record's slot is checked. A first cell's slot heads its frame, and a
  // frame's records carry that head or the slot of its last cell.
  typedef enum int {
    SLOT_FREE,
    SLOT_FIRST,
    SLOT_HEAD,
    SLOT_TAIL
  } trace_slot_rule_t;

  // trace record the model predicts, extra compared under a mask
  typedef struct {
    trace_event_t     event_type;
    logic [3:0]       detail;
    int               extra;
    int               extra_mask;
    trace_slot_rule_t slot_rule;
  } ref_trace_t;

  // a record that may have fired a trigger: its place among the rows read, the trigger, and
  // whether it was lost and its loss marker took the flag
  typedef struct {
    int position;
    int trigger;
    bit lost;
  } ref_firing_t;

  // a context whose completed frames egress drops, as the testbench arranged
  typedef struct {
    drop_reason_t reason;
    int           port;
  } ref_egress_drop_t;

  // counters that stay exact whatever the timing
  localparam int ALWAYS_EXACT_COUNTERS[5] = '{
    COUNT_DROP_CRC, COUNT_DROP_ECC, COUNT_ECC_CORRECTED, COUNT_LINK_LOSSES_A, COUNT_LINK_LOSSES_B
  };

  // counters the model predicts exactly when no cell is uncertain
  localparam int EXACT_COUNTERS[19] = '{
    COUNT_CELLS_ACCEPTED, COUNT_FRAMES_QUEUED, COUNT_FRAMES_SENT, COUNT_DROP_CRC,
    COUNT_DROP_SEQUENCE, COUNT_DROP_ORPHAN, COUNT_DROP_OVERSIZE, COUNT_DROP_BUFFER_FULL,
    COUNT_DROP_PORT_QUOTA, COUNT_DROP_TIMEOUT, COUNT_DROP_ECC, COUNT_DROP_NOT_READY,
    COUNT_DROP_EGRESS_RESET, COUNT_SEQUENCE_GAPS, COUNT_ECC_CORRECTED,
    COUNT_LINK_LOSSES_A, COUNT_LINK_LOSSES_B, COUNT_DROPPED_CELLS, COUNT_RETIRES
  };

  // per-priority drop counters, by drop_reason_t code and priority
  localparam int DROP_CODES          = 16;
  localparam int PRIORITY_DROP_FIRST = int'(DROP_SEQUENCE);
  localparam int PRIORITY_DROP_LAST  = int'(DROP_EGRESS_RESET);

  function automatic logic [11:0] priority_drop_address(int reason, int priority_level);
    return REG_PRIORITY_DROPS + 12'(32 * reason + 4 * priority_level);
  endfunction

  // reason code and priority of a per-priority counter address, or -1 outside 400 to 5FC
  function automatic int priority_drop_reason(logic [11:0] address);
    if (address < REG_PRIORITY_DROPS || address > REG_PRIORITY_DROPS + 12'h1FC) return -1;
    return (int'(address) - int'(REG_PRIORITY_DROPS)) / 32;
  endfunction

  function automatic string reason_name(int reason);
    drop_reason_t value;
    value = drop_reason_t'(reason);
    return value.name();
  endfunction

  // Lane skew comes in quarter unit intervals up to two, never half an interval off the clock,
  // because the receiver aligns lanes by bit slip alone and has no sampling delay.
  function automatic int lane_skew_quarters();
    int choices[7] = '{0, 1, 3, 4, 5, 7, 8};
    return choices[$urandom_range(6)];
  endfunction

  function automatic string counter_name(int index);
    counter_index_t value;
    value = counter_index_t'(index);
    return value.name();
  endfunction

  // bit errors planted in a cell's row of the cell array
  localparam int ROW_CLEAN         = 0;
  localparam int ROW_CORRECTABLE   = 1;
  localparam int ROW_UNCORRECTABLE = 2;

  // partial-frame timeout figures: 64 us tick, one scanner sweep, and retiring every slot
  localparam real TIMEOUT_TICK_NS   = 64_000.0;
  localparam real TIMEOUT_SWEEP_NS  = 20.0 * SLOTS;
  localparam real TIMEOUT_RETIRE_NS = 80.0 * SLOTS;

  // one cell as the emulator sends it
  class ref_cell;
    int           link;
    cell_header_t header;
    logic [447:0] payload;
    bit           corrupt_crc;
    int           row_error = ROW_CLEAN;
    int           frame_serial = -1;
    real          hold_time;           // earliest send, ns after the phase starts
    real          sent_time;

    function logic [CELL_BITS-1:0] bits();
      return {header, payload};
    endfunction

    function int context_number();
      return int'({header.source, header.priority_level});
    endfunction

    function byte unsigned payload_byte(int index);
      return payload[447 - 8 * index -: 8];
    endfunction

    function string describe();
      return $sformatf("link %0d source %0d priority %0d sequence %0d first %0b last %0b bytes %0d",
                       link, header.source, header.priority_level, header.sequence_number,
                       header.first, header.last, header.byte_count);
    endfunction
  endclass

  // frame as it must leave an egress port
  class ref_frame;
    int           context_number;
    int           serial;
    byte unsigned data[$];
    bit           optional;
    longint       order;
    real          sent_time;           // last cell off the emulator
    bit           checked;             // quota check seen at egress

    function string describe();
      string text;
      text = $sformatf("source %0d priority %0d serial %0d length %0d",
                       context_number >> 3, context_number & 7, serial, data.size());
      if (optional) text = {text, " (optional)"};
      return text;
    endfunction
  endclass

  // context state as the reassembly rules see it
  class ref_context;
    int           number;
    bit           synced;
    bit           open;
    bit           discard;
    bit           uncertain;
    int           expected_sequence;
    int           cells;
    int           bytes;
    int           serial;
    real          opened_at;
    int           corrected_rows;
    bit           ecc_bad;
    byte unsigned data[$];
  endclass

  // frame generator
  class fic_traffic;
    ref_cell   queue[LINKS][$];
    int        next_sequence[int];
    int        next_serial[int];
    int        link_of[int];
    bit        both_links[int];        // contexts sent on either link on purpose
    longint    cells_built;

    // build every cell of one frame and append it to the link queue
    function void add_frame(int link, int source, int priority_level, int length,
                            int corrupt_cell = -1, int skip_cell = -1);
      int context_number;
      int cells;
      int serial;
      byte unsigned data[$];

      context_number = (source << 3) | priority_level;

      // every cell of a context goes on one link, or its order at the core is undefined
      if (link_of.exists(context_number) && link_of[context_number] != link && !both_links.exists(context_number))
        $fatal(1, "traffic: source %0d priority %0d sent on both links", source, priority_level);
      link_of[context_number] = link;
      if (!next_sequence.exists(context_number)) next_sequence[context_number] = 0;
      if (!next_serial.exists(context_number)) next_serial[context_number] = 0;
      serial = next_serial[context_number];
      next_serial[context_number] = serial + 1;

      // tag the first bytes so a frame can be found without its port
      for (int i = 0; i < length; i++) data.push_back(byte'($urandom));
      if (length >= 4) begin
        data[0] = byte'({priority_level[2:0], source[12:8]});
        data[1] = byte'(source[7:0]);
        data[2] = byte'(serial >> 8);
        data[3] = byte'(serial);
      end

      cells = (length + PAYLOAD_BYTES - 1) / PAYLOAD_BYTES;
      for (int index = 0; index < cells; index++) begin
        ref_cell entry;
        int count;
        entry = new();
        count = (index == cells - 1) ? length - PAYLOAD_BYTES * index : PAYLOAD_BYTES;
        entry.link = link;
        entry.header = '0;
        entry.header.source = SOURCE_BITS'(source);
        entry.header.priority_level = PRIORITY_BITS'(priority_level);
        entry.header.sequence_number = SEQUENCE_BITS'(next_sequence[context_number]);
        entry.header.first = (index == 0);
        entry.header.last = (index == cells - 1);
        entry.header.byte_count = 6'(count);
        entry.payload = '0;
        for (int b = 0; b < PAYLOAD_BYTES; b++)
          entry.payload[447 - 8 * b -: 8] = (b < count) ? data[PAYLOAD_BYTES * index + b] : byte'($urandom);
        entry.corrupt_crc = (index == corrupt_cell);
        entry.frame_serial = serial;
        next_sequence[context_number] = (next_sequence[context_number] + 1) % 256;
        if (index != skip_cell) begin
          queue[link].push_back(entry);
          cells_built++;
        end
      end
    endfunction

    // skip sequence numbers of a context to make a gap
    function void skip_sequence(int source, int priority_level, int count);
      int context_number;
      context_number = (source << 3) | priority_level;
      if (!next_sequence.exists(context_number)) next_sequence[context_number] = 0;
      next_sequence[context_number] = (next_sequence[context_number] + count) % 256;
    endfunction

    // append a cell built by hand
    function void add_cell(ref_cell entry);
      queue[entry.link].push_back(entry);
      cells_built++;
    endfunction

    // shuffle cells of different contexts on a link, keeping each context in order
    function void interleave(int link, int window);
      ref_cell mixed[$];
      ref_cell pool[$];
      while (queue[link].size() > 0 || pool.size() > 0) begin
        int pick;
        bit blocked;
        while (pool.size() < window && queue[link].size() > 0) pool.push_back(queue[link].pop_front());
        pick = $urandom_range(pool.size() - 1);
        blocked = 1'b1;
        while (blocked) begin
          blocked = 1'b0;
          for (int i = 0; i < pick; i++)
            if (pool[i].context_number() == pool[pick].context_number()) begin
              pick = i;
              blocked = 1'b1;
              break;
            end
        end
        mixed.push_back(pool[pick]);
        pool.delete(pick);
      end
      queue[link] = mixed;
    endfunction

    function int pending(int link);
      return queue[link].size();
    endfunction

    // hold the cells of a link queue from one index on until a time into the phase
    function void hold_from(int link, int index, real hold);
      for (int i = index; i < queue[link].size(); i++) queue[link][i].hold_time = hold;
    endfunction
  endclass

  // reference model and scoreboard
  class fic_ref_model;
    ref_context contexts[int];
    ref_frame   expected[int][$];
    longint     counters[COUNTERS];
    longint     priority_drops[DROP_CODES][PRIORITIES];
    longint     received_by_context[int];
    longint     crc_drops[LINKS];
    longint     lost_cells[LINKS];
    longint     frames_lost_counted;    // one-cell frames shown in LOST_CELLS instead of a drop counter
    longint     frames_per_port[PORTS];
    longint     opened_certain;
    longint     opened_uncertain;
    longint     frames_received;
    longint     frames_skipped;
    longint     cells_delivered;
    longint     cells_uncertain;
    longint     order;
    bit         exact = 1'b1;
    bit         lenient_order;          // missing frames allowed, checked by conservation
    bit         core_order[int];        // contexts whose cells are applied in the order the core takes them
    ref_cell    at_link[LINKS][$];
    bit         tag_lookup;             // every frame carries its tag, so a frame names its stream
    int         map_history[int][$];
    int         map_position[int];
    bit         defer_intake;           // apply cells as the core takes them, with their slot outcome
    ref_cell    awaiting[LINKS][$];
    longint     frames_unchecked;       // received without a quota check
    longint     delay_frames[PORTS];
    real        delay_max[PORTS];
    string      errors[$];
    int         print_mark;
    int         print_limit = 40;
    int         verbose;

    // TIMEOUT history: from each time, the lowest and highest threshold that may be in force
    real        threshold_time[$];
    int         threshold_low[$];
    int         threshold_high[$];
    longint     frames_retired;
    longint     retires_unmatched;
    real        life_longest;
    real        life_shortest;
    // trace prediction, while trace_on is set
    bit               trace_on;
    ref_trace_t       trace_cells[int][$];
    ref_trace_t       trace_egress[int][$];
    int               trace_sent[int][$];
    ref_egress_drop_t egress_drop[int];
    int               trace_outcomes[int][$];   // per context, in completion order: port sent, or -1
    // One fill of every context that a test brings into tier 1 for the first time, prefetch or
    // demand, while the test keeps its set clear of evictions.
    bit               trace_fills_on;
    ref_trace_t       trace_fills[int][$];
    // contexts whose cells are applied as the frame engine takes them, for races with retires
    bit               engine_order[int];
    ref_cell          at_engine[int][$];
    // triggers as written, and the mode in force since the last clear
    logic [31:0]      trigger_match[2];
    logic [31:0]      trigger_mask[2];
    int               trigger_post[2];
    bit               trigger_enable[2];
    bit               trigger_sequence;

    // print the first errors of each test, keep them all
    function void error(string text);
      errors.push_back(text);
      if (errors.size() - print_mark <= print_limit) $display("[%0t] ERROR %s", $time, text);
      else if (errors.size() - print_mark == print_limit + 1)
        $display("[%0t] further errors are counted, not printed", $time);
    endfunction

    function ref_context lookup(int context_number);
      if (!contexts.exists(context_number)) begin
        contexts[context_number] = new();
        contexts[context_number].number = context_number;
      end
      return contexts[context_number];
    endfunction

    // predict one cell buffer record of a context
    function void trace_note(int context_number, trace_event_t event_type, drop_reason_t detail,
                             int extra, trace_slot_rule_t slot_rule, int extra_mask = 32'h1FFF);
      if (!trace_on) return;
      trace_cells[context_number].push_back('{event_type, 4'(detail), extra, extra_mask, slot_rule});
    endfunction

    function void trace_forget();
      trace_cells.delete();
      trace_egress.delete();
      trace_sent.delete();
      trace_outcomes.delete();
      trace_fills.delete();
    endfunction

    // Unit queue of a record as the trace unit numbers them, or -1 for a loss marker, which is
    // made at the ring write.
    function int trace_queue_of(trace_record_t record);
      case (record.event_type)
        EVENT_CELL, EVENT_FRAME_QUEUED, EVENT_RETIRE: return 0;
        EVENT_FILL, EVENT_SPILL: return 1;
        EVENT_DROP: begin
          if (record.detail == DROP_ECC || record.detail == DROP_NOT_READY) return 2 + int'(record.extra[0]);
          if (record.detail == DROP_PORT_QUOTA) return 5;
          if (record.detail == DROP_EGRESS_RESET) return 6;
          return 0;
        end
        EVENT_ECC: return 4;
        EVENT_FRAME_SENT: return 6;
        EVENT_LINK_LOST, EVENT_LINK_UP: return 7 + int'(record.extra[0]);
        default: return -1;
      endcase
    endfunction

    // Whether row s was surely compared in an earlier clock than row r. A record is compared as
    // its unit offers it and stamped in that clock, one queue keeps its order, and a marker is
    // compared as it is written. Records of different queues with one stamp can be in either
    // order, as the ring takes the queues in turn.
    function bit trace_surely_before(trace_record_t rows[$], int s, int r);
      int queue_s;
      int queue_r;
      if (rows[s].timestamp != rows[r].timestamp) return rows[s].timestamp < rows[r].timestamp;
      queue_s = trace_queue_of(rows[s]);
      queue_r = trace_queue_of(rows[r]);
      if (queue_r < 0) return s < r;
      return queue_s >= 0 && queue_s == queue_r && s < r;
    endfunction

    function bit trigger_hit(int trigger, trace_record_t record);
      return trigger_enable[trigger] && ((record[47:16] ^ trigger_match[trigger]) & trigger_mask[trigger]) == 32'h0;
    endfunction

    // Rows that may have fired, from the rows read since a clear in ring order. lost_hits counts
    // the predicted records of each trigger that a full queue dropped, which only a loss marker
    // can stand for. A ring with markers in sequence mode can't be predicted.
    function void trigger_predict(trace_record_t rows[$], int lost_hits[2], ref ref_firing_t firings[$],
                                  output bit armed, output bit predictable);
      firings.delete();
      armed = 1'b0;
      predictable = 1'b1;

      // first match of either trigger
      if (!trigger_sequence) begin
        foreach (rows[r]) begin
          bit hit0;
          bit hit1;
          bit marker_may_fire;
          bit first;
          hit0 = trigger_hit(0, rows[r]);
          hit1 = trigger_hit(1, rows[r]);
          marker_may_fire = trace_queue_of(rows[r]) < 0 && lost_hits[0] + lost_hits[1] > 0;
          if (!hit0 && !hit1 && !marker_may_fire) continue;
          first = 1'b1;
          for (int s = 0; s < rows.size() && first; s++)
            if (s != r && (trigger_hit(0, rows[s]) || trigger_hit(1, rows[s])) && trace_surely_before(rows, s, r))
              first = 1'b0;
          if (!first) continue;
          if (hit0 || hit1) firings.push_back('{r, hit0 ? 0 : 1, 1'b0});
          if (marker_may_fire)
            for (int t = 0; t < 2; t++) if (lost_hits[t] > 0) firings.push_back('{r, t, 1'b1});
        end
        return;
      end

      // trigger 0 arms, and trigger 1 fires on its first match in a later clock
      foreach (rows[r]) if (trace_queue_of(rows[r]) < 0) predictable = 1'b0;
      if (lost_hits[0] + lost_hits[1] > 0) predictable = 1'b0;
      foreach (rows[a]) begin
        bit first;
        if (!trigger_hit(0, rows[a])) continue;
        first = 1'b1;
        for (int s = 0; s < rows.size() && first; s++)
          if (s != a && trigger_hit(0, rows[s]) && trace_surely_before(rows, s, a)) first = 1'b0;
        if (!first) continue;
        armed = 1'b1;
        foreach (rows[r]) begin
          bit earliest;
          if (r == a || !trigger_hit(1, rows[r]) || trace_surely_before(rows, r, a)) continue;
          earliest = 1'b1;
          for (int s = 0; s < rows.size() && earliest; s++)
            if (s != a && s != r && trigger_hit(1, rows[s]) && trace_surely_before(rows, a, s)
                && trace_surely_before(rows, s, r))
              earliest = 1'b0;
          if (earliest) firings.push_back('{r, 1, 1'b0});
        end
      end
    endfunction

    // start a fresh phase of counting, keeping context state
    function void clear_counts();
      foreach (counters[i]) counters[i] = 0;
      foreach (priority_drops[reason, level]) priority_drops[reason][level] = 0;
      received_by_context.delete();
      foreach (crc_drops[i]) crc_drops[i] = 0;
      foreach (lost_cells[i]) lost_cells[i] = 0;
      frames_lost_counted = 0;
      foreach (frames_per_port[i]) frames_per_port[i] = 0;
      opened_certain = 0;
      opened_uncertain = 0;
      frames_received = 0;
      frames_skipped = 0;
      cells_delivered = 0;
      cells_uncertain = 0;
      frames_unchecked = 0;
      frames_retired = 0;
      retires_unmatched = 0;
      life_longest = 0.0;
      life_shortest = 0.0;
      exact = 1'b1;
    endfunction

    // a core reset sets every context idle and makes queued frames optional
    function void core_reset();
      contexts.delete();
      foreach (expected[key]) begin
        ref_frame stream[$];
        stream = expected[key];
        foreach (stream[i]) stream[i].optional = 1'b1;
      end
      clear_counts();
      exact = 1'b0;
    endfunction

    function void map_write(int source, int port);
      map_history[source].push_back(port);
      if (!map_position.exists(source)) map_position[source] = 0;
    endfunction

    function void link_lost(int link);
      counters[COUNT_LINK_LOSSES_A + link]++;
    endfunction

    // cells that a stopped link clock left in the receiver, shown in LOST_CELLS
    function void stop_lost(int link, longint cells, longint whole_frames);
      lost_cells[link] += cells;
      frames_lost_counted += whole_frames;
    endfunction

    // one drop in its per-reason counter and in the counter of its reason and priority
    function void count_drop(int counter, int context_number);
      counters[counter]++;
      priority_drops[drop_reason(counter)][context_number & 7]++;
    endfunction

    // drop the open frame of a context for one reason
    function void drop_open(ref_context state, int counter, int cells_freed = -1);
      if (!state.uncertain) begin
        count_drop(counter, state.number);
        trace_note(state.number, EVENT_DROP, drop_reason(counter), cells_freed < 0 ? state.cells : cells_freed,
                   state.cells == 0 ? SLOT_FREE : SLOT_HEAD);
      end
      state.open = 1'b0;
      state.corrected_rows = 0;
      state.ecc_bad = 1'b0;
      state.data.delete();
    endfunction

    function drop_reason_t drop_reason(int counter);
      case (counter)
        COUNT_DROP_SEQUENCE:     return DROP_SEQUENCE;
        COUNT_DROP_ORPHAN:       return DROP_ORPHAN;
        COUNT_DROP_OVERSIZE:     return DROP_OVERSIZE;
        COUNT_DROP_BUFFER_FULL:  return DROP_BUFFER_FULL;
        COUNT_DROP_PORT_QUOTA:   return DROP_PORT_QUOTA;
        COUNT_DROP_TIMEOUT:      return DROP_TIMEOUT;
        COUNT_DROP_ECC:          return DROP_ECC;
        COUNT_DROP_NOT_READY:    return DROP_NOT_READY;
        COUNT_DROP_EGRESS_RESET: return DROP_EGRESS_RESET;
        default:                 return DROP_NONE;
      endcase
    endfunction

    function int drop_counter(drop_reason_t reason);
      for (int counter = COUNT_DROP_SEQUENCE; counter <= COUNT_DROP_EGRESS_RESET; counter++)
        if (drop_reason(counter) == reason) return counter;
      return COUNT_DROP_CRC;
    endfunction

    // one cell leaves the emulator
    function void cell_sent(ref_cell entry, cell_fate_t fate);
      entry.sent_time = $realtime;
      if (verbose > 1) $display("[%0t] REF %s fate %s", $time, entry.describe(), fate.name());
      case (fate)
        FATE_CRC_BAD: begin
          crc_drops[entry.link]++;
          return;
        end
        FATE_LOST: begin
          lost_cells[entry.link]++;
          return;
        end
        FATE_ABORTED: return;
        default: ;
      endcase

      // a cell racing a retire waits for the frame engine
      if (fate == FATE_DELIVERED && engine_order.exists(entry.context_number())) begin
        at_engine[entry.context_number()].push_back(entry);
        return;
      end

      // the order between the links is set at the core, so wait for it
      if (fate == FATE_DELIVERED && core_order.exists(entry.context_number())) begin
        at_link[entry.link].push_back(entry);
        return;
      end
      if (defer_intake && fate == FATE_DELIVERED) begin
        awaiting[entry.link].push_back(entry);
        return;
      end
      apply_cell(entry, fate);
    endfunction

    // an idle word taken for a cell start makes a slot that fails its CRC
    function void spurious_slot(int link);
      crc_drops[link]++;
    endfunction

    // the core starts an operation on a cell; only contexts in core_order are applied here
    function void operation_started(int link, cell_header_t header);
      ref_cell entry;
      int context_number;
      context_number = int'({header.source, header.priority_level});
      if (!core_order.exists(context_number)) return;
      if (at_link[link].size() == 0) begin
        error($sformatf("core took a cell of source %0d priority %0d sequence %0d from link %0d, none was sent",
                        header.source, header.priority_level, header.sequence_number, link));
        return;
      end
      entry = at_link[link].pop_front();
      if (entry.header != header) begin
        error($sformatf("core took %0d/%0d sequence %0d from link %0d, expected %s", header.source,
                        header.priority_level, header.sequence_number, link, entry.describe()));
        return;
      end
      apply_cell(entry, FATE_DELIVERED);
    endfunction

    // the core takes a deferred cell off its link FIFO, with or without a slot
    function void cell_taken(int link, cell_header_t header, bit has_slot);
      ref_cell entry;
      if (awaiting[link].size() == 0) begin
        error($sformatf("link %0d: the core took a cell that was not sent (source %0d priority %0d sequence %0d)",
                        link, header.source, header.priority_level, header.sequence_number));
        return;
      end
      entry = awaiting[link].pop_front();
      if (entry.header.source != header.source || entry.header.priority_level != header.priority_level ||
          entry.header.sequence_number != header.sequence_number || entry.header.first != header.first ||
          entry.header.last != header.last || entry.header.byte_count != header.byte_count)
        error($sformatf("link %0d: the core took source %0d priority %0d sequence %0d where %s was sent",
                        link, header.source, header.priority_level, header.sequence_number, entry.describe()));
      apply_cell(entry, has_slot ? FATE_DELIVERED : FATE_NO_SLOT);
    endfunction

    // the frame engine takes a cell of a context in engine_order
    function void cell_at_engine(cell_header_t header);
      ref_cell entry;
      int context_number;
      context_number = int'({header.source, header.priority_level});
      if (!at_engine.exists(context_number) || at_engine[context_number].size() == 0) begin
        error($sformatf("frame engine took source %0d priority %0d sequence %0d, which was not sent",
                        header.source, header.priority_level, header.sequence_number));
        return;
      end
      entry = at_engine[context_number].pop_front();
      if (entry.header != header)
        error($sformatf("frame engine took source %0d priority %0d sequence %0d where %s was sent",
                        header.source, header.priority_level, header.sequence_number, entry.describe()));
      apply_cell(entry, FATE_DELIVERED);
    endfunction

    function int cells_awaiting();
      return awaiting[0].size() + awaiting[1].size();
    endfunction

    // reassembly rules for one cell
    function void apply_cell(ref_cell entry, cell_fate_t fate);
      ref_context state;
      cell_header_t header;
      int count;

      header = entry.header;
      if (trace_on && trace_fills_on && !contexts.exists(entry.context_number()))
        trace_fills[entry.context_number()].push_back('{EVENT_FILL, 4'hF, int'(context_set(CONTEXT_BITS'(entry.context_number()))),
                                                       32'h1FF, SLOT_FREE});
      state = lookup(entry.context_number());
      if (fate == FATE_UNCERTAIN) begin
        exact = 1'b0;
        cells_uncertain++;
        if (header.first && !state.uncertain) opened_uncertain++;
        state.uncertain = 1'b1;
      end else begin
        cells_delivered++;
      end

      // a delivered first cell settles an uncertain context
      if (fate == FATE_DELIVERED && header.first && state.uncertain) begin
        state.uncertain = 1'b0;
        state.open = 1'b0;
        state.discard = 1'b0;
        state.synced = 1'b0;
      end

      // sequence check
      if (state.synced && header.sequence_number != SEQUENCE_BITS'(state.expected_sequence)) begin
        if (!state.uncertain) counters[COUNT_SEQUENCE_GAPS]++;
        if (state.open) drop_open(state, COUNT_DROP_SEQUENCE);
      end
      state.expected_sequence = (int'(header.sequence_number) + 1) % 256;
      state.synced = 1'b1;

      // no slot: the cell drops its own frame, or the open one, and the rest is discarded
      if (fate == FATE_NO_SLOT) begin
        if (header.first) begin
          if (state.open) drop_open(state, COUNT_DROP_ORPHAN);
          if (!state.uncertain) begin
            count_drop(COUNT_DROP_BUFFER_FULL, state.number);
            opened_certain++;
            trace_note(state.number, EVENT_DROP, DROP_BUFFER_FULL, int'(header.sequence_number), SLOT_FREE);
          end
          state.discard = !header.last;
        end else if (state.open) begin
          drop_open(state, COUNT_DROP_BUFFER_FULL);
          state.discard = !header.last;
        end else if (state.discard) begin
          state.discard = !header.last;
        end else if (!state.uncertain) begin
          count_drop(COUNT_DROP_ORPHAN, state.number);
          counters[COUNT_DROPPED_CELLS]++;
          trace_note(state.number, EVENT_DROP, DROP_ORPHAN, int'(header.sequence_number), SLOT_FREE);
        end
        return;
      end

      // first cells, orphans and discard
      if (header.first) begin
        if (state.open) drop_open(state, COUNT_DROP_ORPHAN);
        state.discard = 1'b0;
        state.open = 1'b1;
        state.cells = 0;
        state.bytes = 0;
        state.serial = entry.frame_serial;
        state.opened_at = $realtime;
        state.corrected_rows = 0;
        state.ecc_bad = 1'b0;
        state.data.delete();
        if (!state.uncertain) opened_certain++;
      end else if (!state.open) begin
        if (state.discard) begin
          if (header.last) state.discard = 1'b0;
          return;
        end
        if (!state.uncertain) begin
          count_drop(COUNT_DROP_ORPHAN, state.number);
          counters[COUNT_DROPPED_CELLS]++;
          trace_note(state.number, EVENT_DROP, DROP_ORPHAN, int'(header.sequence_number), SLOT_FREE);
        end
        return;
      end

      // size checks
      count = int'(header.byte_count);
      if (state.cells + 1 > MAX_FRAME_CELLS || state.bytes + count > MAX_FRAME_BYTES ||
          count == 0 || count > PAYLOAD_BYTES || (count < PAYLOAD_BYTES && !header.last)) begin
        drop_open(state, COUNT_DROP_OVERSIZE, state.cells + 1);
        if (!header.last) state.discard = 1'b1;
        return;
      end

      // append, and queue a completed frame
      if (!state.uncertain) begin
        counters[COUNT_CELLS_ACCEPTED]++;
        trace_note(state.number, EVENT_CELL, DROP_NONE, int'(header.sequence_number),
                   header.first ? SLOT_FIRST : SLOT_FREE);
      end
      state.cells++;
      state.bytes += count;
      if (entry.row_error == ROW_CORRECTABLE) state.corrected_rows++;
      if (entry.row_error == ROW_UNCORRECTABLE) state.ecc_bad = 1'b1;
      for (int i = 0; i < count; i++) state.data.push_back(entry.payload_byte(i));

      // Egress reads every row of a completed frame, corrects and counts single-bit errors,
      // and discards a frame with an uncorrectable row.
      if (header.last && !state.uncertain) counters[COUNT_ECC_CORRECTED] += longint'(state.corrected_rows);
      if (header.last && state.ecc_bad) begin
        if (!state.uncertain) begin
          counters[COUNT_FRAMES_QUEUED]++;
          count_drop(COUNT_DROP_ECC, state.number);
        end
        state.open = 1'b0;
        state.corrected_rows = 0;
        state.ecc_bad = 1'b0;
        state.data.delete();
      end else if (header.last) begin
        ref_frame frame;
        frame = new();
        frame.context_number = entry.context_number();
        frame.serial = state.serial;
        frame.data = state.data;
        frame.optional = state.uncertain;
        frame.order = order++;
        frame.sent_time = entry.sent_time;
        if (!state.uncertain) begin
          counters[COUNT_FRAMES_QUEUED]++;
          trace_note(state.number, EVENT_FRAME_QUEUED, DROP_NONE, state.bytes, SLOT_HEAD);
        end

        // egress drops every frame of a context the testbench set up for it
        if (egress_drop.exists(frame.context_number) && !state.uncertain) begin
          ref_egress_drop_t drop;
          drop = egress_drop[frame.context_number];
          count_drop(drop_counter(drop.reason), frame.context_number);
          if (trace_on)
            trace_egress[frame.context_number].push_back('{EVENT_DROP, 4'(drop.reason), drop.port, 32'h1FFF,
                                                           drop.reason == DROP_PORT_QUOTA ? SLOT_HEAD : SLOT_TAIL});
        end else begin
          expected[frame.context_number].push_back(frame);
        end
        state.open = 1'b0;
        state.corrected_rows = 0;
        state.data.delete();
      end
    endfunction

    // every partial frame has passed the timeout
    function void retire_open_frames();
      foreach (contexts[key])
        if (contexts[key].open) begin
          trace_note(key, EVENT_RETIRE, DROP_TIMEOUT, 1 << STAMP_BITS, SLOT_HEAD, 1 << STAMP_BITS);
          drop_open(contexts[key], COUNT_DROP_TIMEOUT);
          counters[COUNT_RETIRES]++;
        end
    endfunction

    // a completed frame meets its port's quota at egress, and a dropped one will not arrive
    function void frame_checked(int context_number, int bytes, bit dropped);
      int index;
      ref_frame frame;
      ref_frame stream[$];
      index = -1;
      if (expected.exists(context_number)) stream = expected[context_number];
      foreach (stream[i])
        if (!stream[i].checked) begin
          index = i;
          break;
        end
      if (index < 0) begin
        error($sformatf("quota check of source %0d priority %0d with no frame of it expected",
                        context_number >> 3, context_number & 7));
        return;
      end
      frame = stream[index];
      if (frame.data.size() != bytes)
        error($sformatf("quota check of %0d bytes where frame %s is next", bytes, frame.describe()));
      frame.checked = 1'b1;
      if (dropped) begin
        expected[context_number].delete(index);
        count_drop(COUNT_DROP_PORT_QUOTA, context_number);
      end
    endfunction

    function void clear_delays();
      foreach (delay_frames[port]) begin
        delay_frames[port] = 0;
        delay_max[port] = 0.0;
      end
    endfunction

    // A TIMEOUT write applies to every partial frame, open or new, from the time it lands.
    // Until the write is acknowledged either value may be in force.
    function void timeout_write(int ticks, real issued, real acknowledged);
      int value;
      int previous;
      value = ticks > TIMEOUT_MAX_TICKS ? TIMEOUT_MAX_TICKS : ticks;
      previous = threshold_high.size() > 0 ? threshold_high[$] : value;
      threshold_time.push_back(issued);
      threshold_low.push_back(value < previous ? value : previous);
      threshold_high.push_back(value > previous ? value : previous);
      threshold_time.push_back(acknowledged);
      threshold_low.push_back(value);
      threshold_high.push_back(value);
    endfunction

    // Earliest and latest retire of a frame opened at the given time. A frame is due once its
    // age in whole ticks reaches the threshold, which happens after at least threshold - 1
    // ticks. The latest adds a tick of lateness, one sweep and the retires of every slot.
    function void timeout_window(real opened, output real earliest, output real latest);
      earliest = -1.0;
      latest = -1.0;
      foreach (threshold_time[i]) begin
        real start;
        real finish;
        real candidate;
        start = threshold_time[i] > opened ? threshold_time[i] : opened;
        finish = (i + 1 < threshold_time.size()) ? threshold_time[i + 1] : 1.0e18;
        if (finish <= opened) continue;
        candidate = opened + real'(threshold_low[i] - 1) * TIMEOUT_TICK_NS;
        if (candidate < start) candidate = start;
        if (earliest < 0.0 && candidate < finish) earliest = candidate;
        candidate = opened + real'(threshold_high[i] + 1) * TIMEOUT_TICK_NS;
        if (candidate < start) candidate = start;
        if (latest < 0.0 && candidate < finish) latest = candidate;
      end
      if (latest >= 0.0) latest += TIMEOUT_SWEEP_NS + TIMEOUT_RETIRE_NS;
    endfunction

    // a retire seen at the frame engine; matched when it named the context's open frame
    function void frame_retired(int context_number, bit matched, real now);
      ref_context state;
      real earliest;
      real latest;
      real life;
      counters[COUNT_RETIRES]++;
      if (!matched) begin
        retires_unmatched++;
        trace_note(context_number, EVENT_RETIRE, DROP_NONE, 0, SLOT_FREE, 1 << STAMP_BITS);
        return;
      end
      state = lookup(context_number);
      if (!state.open) begin
        error($sformatf("retire of source %0d priority %0d, which has no open frame",
                        context_number >> 3, context_number & 7));
        return;
      end
      timeout_window(state.opened_at, earliest, latest);
      life = now - state.opened_at;
      if (earliest < 0.0 || now < earliest)
        error($sformatf("partial frame of source %0d priority %0d retired early, %0.3f ms after it opened",
                        context_number >> 3, context_number & 7, life / 1.0e6));
      else if (latest >= 0.0 && now > latest)
        error($sformatf("partial frame of source %0d priority %0d retired late, %0.3f ms after it opened, latest %0.3f ms",
                        context_number >> 3, context_number & 7, life / 1.0e6, (latest - state.opened_at) / 1.0e6));
      if (frames_retired == 0 || life > life_longest) life_longest = life;
      if (frames_retired == 0 || life < life_shortest) life_shortest = life;
      frames_retired++;
      trace_note(context_number, EVENT_RETIRE, DROP_TIMEOUT, 1 << STAMP_BITS, SLOT_HEAD, 1 << STAMP_BITS);
      drop_open(state, COUNT_DROP_TIMEOUT);
    endfunction

    // open frames past their latest retire
    function int frames_overdue(real now);
      int total;
      total = 0;
      foreach (contexts[key]) begin
        real earliest;
        real latest;
        if (!contexts[key].open || contexts[key].uncertain) continue;
        timeout_window(contexts[key].opened_at, earliest, latest);
        if (latest >= 0.0 && now > latest) begin
          total++;
          error($sformatf("partial frame of source %0d priority %0d still open %0.3f ms after it opened, latest retire %0.3f ms",
                          key >> 3, key & 7, (now - contexts[key].opened_at) / 1.0e6,
                          (latest - contexts[key].opened_at) / 1.0e6));
        end
      end
      return total;
    endfunction

    function int open_frames();
      int total;
      total = 0;
      foreach (contexts[key]) if (contexts[key].open) total++;
      return total;
    endfunction

    // a frame seen on a port, without its FCS
    function void frame_received(int port, byte unsigned data[$]);
      int best_key;
      int best_index;
      longint best_order;
      int source;

      best_key = -1;
      best_index = -1;
      best_order = 0;

      // Look in the tagged stream alone when every frame is tagged, because a scan of every
      // stream per frame is too slow with all 65,536 contexts open.
      if (tag_lookup && data.size() >= 4) begin
        int key;
        key = ((int'(data[0]) & 31) << 11) | (int'(data[1]) << 3) | (int'(data[0]) >> 5);
        if (expected.exists(key))
          for (int i = 0; i < expected[key].size(); i++) begin
            if (frame_matches(expected[key][i], data)) begin
              best_key = key;
              best_index = i;
              break;
            end
            if (!expected[key][i].optional && !lenient_order) break;
          end
      end

      // a short frame carries no tag, so streams the port map allows are tried first
      if (best_key < 0) foreach (expected[key]) begin
        if (!port_allowed(key >> 3, port)) continue;
        for (int i = 0; i < expected[key].size(); i++) begin
          if (frame_matches(expected[key][i], data)) begin
            if (best_key < 0 || expected[key][i].order < best_order) begin
              best_key = key;
              best_index = i;
              best_order = expected[key][i].order;
            end
            break;
          end
          if (!expected[key][i].optional && !lenient_order) break;
        end
      end
      if (best_key < 0) foreach (expected[key]) begin
        for (int i = 0; i < expected[key].size(); i++) begin
          if (frame_matches(expected[key][i], data)) begin
            if (best_key < 0 || expected[key][i].order < best_order) begin
              best_key = key;
              best_index = i;
              best_order = expected[key][i].order;
            end
            break;
          end
          if (!expected[key][i].optional && !lenient_order) break;
        end
      end

      if (best_key < 0) begin
        error($sformatf("port %0d: unexpected frame of %0d bytes, first bytes %s%s",
                        port, data.size(), dump(data), stream_head(data)));
        return;
      end

      // frames passed over must have been dropped
      for (int i = 0; i < best_index; i++) begin
        ref_frame skipped;
        skipped = expected[best_key].pop_front();
        if (trace_on) trace_outcomes[best_key].push_back(-1);
        if (!skipped.optional) begin
          frames_skipped++;
          if (!lenient_order) error($sformatf("frame %s missing before a later frame of its stream",
                                              skipped.describe()));
        end
      end
      begin
        ref_frame frame;
        real delay;
        frame = expected[best_key].pop_front();
        if (!frame.checked) frames_unchecked++;
        delay = $realtime - frame.sent_time;
        delay_frames[port]++;
        if (delay > delay_max[port]) delay_max[port] = delay;
      end
      frames_received++;
      frames_per_port[port]++;
      received_by_context[best_key] = received_by_context.exists(best_key) ? received_by_context[best_key] + 1 : 1;
      if (trace_on) begin
        trace_sent[best_key].push_back(port);
        trace_outcomes[best_key].push_back(port);
      end
      counters[COUNT_FRAMES_SENT]++;

      // port must follow the source map
      source = best_key >> 3;
      if (!map_history.exists(source)) begin
        error($sformatf("port %0d: frame of source %0d, which was never mapped", port, source));
        return;
      end
      begin
        bit found;
        found = 1'b0;
        for (int j = map_position[source]; j < map_history[source].size(); j++)
          if (map_history[source][j] == port) begin
            map_position[source] = j;
            found = 1'b1;
            break;
          end
        if (!found) error($sformatf("port %0d: frame of source %0d on a port its map does not allow",
                                    port, source));
      end
      if (verbose > 0) $display("[%0t] REF port %0d received source %0d priority %0d, %0d bytes",
                                $time, port, source, best_key & 7, data.size());
    endfunction

    function bit port_allowed(int source, int port);
      if (!map_history.exists(source)) return 1'b0;
      for (int j = map_position[source]; j < map_history[source].size(); j++)
        if (map_history[source][j] == port) return 1'b1;
      return 1'b0;
    endfunction

    // A frame under 60 bytes must arrive padded with zero bytes, so the padding is compared
    // too. A short frame is untagged, and its bytes alone can match the head of another frame.
    function bit frame_matches(ref_frame frame, byte unsigned data[$]);
      int length;
      length = frame.data.size();
      if (data.size() != (length < 60 ? 60 : length)) return 1'b0;
      for (int i = 0; i < data.size(); i++)
        if (data[i] != (i < length ? frame.data[i] : 8'h00)) return 1'b0;
      return 1'b1;
    endfunction

    // the head of the stream a tagged frame names, for the error message
    function string stream_head(byte unsigned data[$]);
      int key;
      if (data.size() < 4) return "";
      key = ((int'(data[0]) & 31) << 11) | (int'(data[1]) << 3) | (int'(data[0]) >> 5);
      if (!expected.exists(key) || expected[key].size() == 0) return ", its stream expects nothing";
      return {", its stream expects ", expected[key][0].describe()};
    endfunction

    function string dump(byte unsigned data[$]);
      string text;
      text = "";
      for (int i = 0; i < data.size() && i < 8; i++) text = {text, $sformatf("%02x", data[i])};
      return text;
    endfunction

    function int frames_outstanding(bit include_optional);
      int total;
      total = 0;
      foreach (expected[key]) begin
        ref_frame stream[$];
        stream = expected[key];
        foreach (stream[i]) if (include_optional || !stream[i].optional) total++;
      end
      return total;
    endfunction

    // close the phase: frames still expected are missing
    function void finish_frames();
      foreach (expected[key]) begin
        while (expected[key].size() > 0) begin
          ref_frame frame;
          frame = expected[key].pop_front();
          if (trace_on) trace_outcomes[key].push_back(-1);
          if (!frame.optional) begin
            frames_skipped++;
            if (!lenient_order) error($sformatf("frame %s never arrived", frame.describe()));
          end
        end
      end
    endfunction

    // compare counter deltas read from the core with the prediction
    function void check_counters(longint observed[COUNTERS]);
      if (exact && !lenient_order) begin
        foreach (EXACT_COUNTERS[i]) begin
          int index;
          index = EXACT_COUNTERS[i];
          if (observed[index] != counters[index])
            error($sformatf("counter %s is %0d, expected %0d", counter_name(index),
                            observed[index], counters[index]));
        end
      end else begin
        foreach (ALWAYS_EXACT_COUNTERS[i]) begin
          int index;
          index = ALWAYS_EXACT_COUNTERS[i];
          if (observed[index] != counters[index])
            error($sformatf("counter %s is %0d, expected %0d", counter_name(index),
                            observed[index], counters[index]));
        end
      end
      check_conservation(observed);
    endfunction

    // Compare the per-priority drop counters' changes with the prediction where the per-reason
    // counters are exact, and otherwise with their own per-reason counter. A reason whose
    // counters the host wrote in the phase is left to its test.
    function void check_priority_drops(longint observed[DROP_CODES][PRIORITIES], longint reason_observed[COUNTERS],
                                       bit written[DROP_CODES]);
      for (int reason = PRIORITY_DROP_FIRST; reason <= PRIORITY_DROP_LAST; reason++) begin
        int counter;
        bit exact_here;
        longint sum;
        if (written[reason]) continue;
        counter = drop_counter(drop_reason_t'(reason));
        exact_here = exact && !lenient_order;
        foreach (ALWAYS_EXACT_COUNTERS[i]) if (ALWAYS_EXACT_COUNTERS[i] == counter) exact_here = 1'b1;
        sum = 0;
        for (int level = 0; level < PRIORITIES; level++) begin
          sum += observed[reason][level];
          if (exact_here && observed[reason][level] != priority_drops[reason][level])
            error($sformatf("counter PRIORITY_DROPS %s priority %0d is %0d, expected %0d", reason_name(reason),
                            level, observed[reason][level], priority_drops[reason][level]));
        end
        if ((sum & 64'hFFFF_FFFF) != reason_observed[counter])
          error($sformatf("counter %s is %0d, its eight priority counters add up to %0d", counter_name(counter),
                          reason_observed[counter], sum & 64'hFFFF_FFFF));
      end
    endfunction

    // every opened frame is delivered, counted in exactly one drop counter, or lost at a clock stop
    function void check_conservation(longint observed[COUNTERS]);
      longint accounted;
      accounted = frames_received
                + observed[COUNT_DROP_SEQUENCE]
                + observed[COUNT_DROP_ORPHAN] - observed[COUNT_DROPPED_CELLS]
                + observed[COUNT_DROP_OVERSIZE]
                + observed[COUNT_DROP_BUFFER_FULL]
                + observed[COUNT_DROP_PORT_QUOTA]
                + observed[COUNT_DROP_TIMEOUT]
                + observed[COUNT_DROP_ECC]
                + observed[COUNT_DROP_NOT_READY]
                + observed[COUNT_DROP_EGRESS_RESET]
                + frames_lost_counted;
      // frames still open at the end are neither delivered nor counted yet
      if (accounted < opened_certain - longint'(open_frames()) || accounted > opened_certain + opened_uncertain)
        error($sformatf("conservation: %0d frames received or counted, %0d to %0d opened and closed",
                        accounted, opened_certain - longint'(open_frames()), opened_certain + opened_uncertain));
      if (lenient_order) begin
        longint counted;
        counted = accounted - frames_received;
        if (frames_skipped > counted)
          error($sformatf("conservation: %0d expected frames missing, only %0d counted as drops",
                          frames_skipped, counted));
      end
    endfunction
  endclass

  // model and traffic used by every testbench model
  fic_ref_model model;
  fic_traffic   traffic;

endpackage
