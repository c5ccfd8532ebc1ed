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
    FATE_UNCERTAIN
  } cell_fate_t;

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

  // one cell as the emulator sends it
  class ref_cell;
    int           link;
    cell_header_t header;
    logic [447:0] payload;
    bit           corrupt_crc;
    int           frame_serial = -1;
    real          hold_time;           // earliest send, ns after the phase starts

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
    bit           synced;
    bit           open;
    bit           discard;
    bit           uncertain;
    int           expected_sequence;
    int           cells;
    int           bytes;
    int           serial;
    byte unsigned data[$];
  endclass

  // frame generator
  class fic_traffic;
    ref_cell   queue[LINKS][$];
    int        next_sequence[int];
    int        next_serial[int];
    int        link_of[int];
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
      if (link_of.exists(context_number) && link_of[context_number] != link)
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
  endclass

  // reference model and scoreboard
  class fic_ref_model;
    ref_context contexts[int];
    ref_frame   expected[int][$];
    longint     counters[COUNTERS];
    longint     crc_drops[LINKS];
    longint     lost_cells[LINKS];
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
    bit         tag_lookup;             // every frame carries its tag, so a frame names its stream
    int         map_history[int][$];
    int         map_position[int];
    string      errors[$];
    int         print_mark;
    int         print_limit = 40;
    int         verbose;

    // print the first errors of each test, keep them all
    function void error(string text);
      errors.push_back(text);
      if (errors.size() - print_mark <= print_limit) $display("[%0t] ERROR %s", $time, text);
      else if (errors.size() - print_mark == print_limit + 1)
        $display("[%0t] further errors are counted, not printed", $time);
    endfunction

    function ref_context lookup(int context_number);
      if (!contexts.exists(context_number)) contexts[context_number] = new();
      return contexts[context_number];
    endfunction

    // start a fresh phase of counting, keeping context state
    function void clear_counts();
      foreach (counters[i]) counters[i] = 0;
      foreach (crc_drops[i]) crc_drops[i] = 0;
      foreach (lost_cells[i]) lost_cells[i] = 0;
      foreach (frames_per_port[i]) frames_per_port[i] = 0;
      opened_certain = 0;
      opened_uncertain = 0;
      frames_received = 0;
      frames_skipped = 0;
      cells_delivered = 0;
      cells_uncertain = 0;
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

    // drop the open frame of a context for one reason
    function void drop_open(ref_context state, int counter);
      if (!state.uncertain) counters[counter]++;
      state.open = 1'b0;
      state.data.delete();
    endfunction

    // one cell leaves the emulator
    function void cell_sent(ref_cell entry, cell_fate_t fate);
      ref_context state;
      cell_header_t header;
      int count;

      header = entry.header;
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

      // first cells, orphans and discard
      if (header.first) begin
        if (state.open) drop_open(state, COUNT_DROP_ORPHAN);
        state.discard = 1'b0;
        state.open = 1'b1;
        state.cells = 0;
        state.bytes = 0;
        state.serial = entry.frame_serial;
        state.data.delete();
        if (!state.uncertain) opened_certain++;
      end else if (!state.open) begin
        if (state.discard) begin
          if (header.last) state.discard = 1'b0;
          return;
        end
        if (!state.uncertain) begin
          counters[COUNT_DROP_ORPHAN]++;
          counters[COUNT_DROPPED_CELLS]++;
        end
        return;
      end

      // size checks
      count = int'(header.byte_count);
      if (state.cells + 1 > MAX_FRAME_CELLS || state.bytes + count > MAX_FRAME_BYTES ||
          count == 0 || count > PAYLOAD_BYTES || (count < PAYLOAD_BYTES && !header.last)) begin
        drop_open(state, COUNT_DROP_OVERSIZE);
        if (!header.last) state.discard = 1'b1;
        return;
      end

      // append, and queue a completed frame
      if (!state.uncertain) counters[COUNT_CELLS_ACCEPTED]++;
      state.cells++;
      state.bytes += count;
      for (int i = 0; i < count; i++) state.data.push_back(entry.payload_byte(i));
      if (header.last) begin
        ref_frame frame;
        frame = new();
        frame.context_number = entry.context_number();
        frame.serial = state.serial;
        frame.data = state.data;
        frame.optional = state.uncertain;
        frame.order = order++;
        expected[frame.context_number].push_back(frame);
        if (!state.uncertain) counters[COUNT_FRAMES_QUEUED]++;
        state.open = 1'b0;
        state.data.delete();
      end
    endfunction

    // every partial frame has passed the timeout
    function void retire_open_frames();
      foreach (contexts[key])
        if (contexts[key].open) begin
          drop_open(contexts[key], COUNT_DROP_TIMEOUT);
          counters[COUNT_RETIRES]++;
        end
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
        if (!skipped.optional) begin
          frames_skipped++;
          if (!lenient_order) error($sformatf("frame %s missing before a later frame of its stream",
                                              skipped.describe()));
        end
      end
      void'(expected[best_key].pop_front());
      frames_received++;
      frames_per_port[port]++;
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

    function bit frame_matches(ref_frame frame, byte unsigned data[$]);
      int length;
      length = frame.data.size();
      if (length < 60) begin
        if (data.size() != 60) return 1'b0;
      end else if (data.size() != length) begin
        return 1'b0;
      end
      for (int i = 0; i < length; i++) if (data[i] != frame.data[i]) return 1'b0;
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

    // every opened frame is delivered or counted in exactly one drop counter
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
                + observed[COUNT_DROP_EGRESS_RESET];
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
