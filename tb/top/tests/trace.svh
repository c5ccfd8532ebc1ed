// Trace tests

  // how the records of one stream may differ from the prediction
  typedef enum int {
    TRACE_EXACT,
    TRACE_SUFFIX,
    TRACE_PREFIX,
    TRACE_GAP,
    TRACE_LOSSY,
    TRACE_INFIX
  } trace_mode_t;

  // streams are keyed by kind and context, source or link
  localparam int TRACE_CELLBUF = 0;
  localparam int TRACE_EGRESS  = 1;
  localparam int TRACE_SENT    = 2;
  localparam int TRACE_ECC     = 3;
  localparam int TRACE_LINK    = 4;
  localparam int TRACE_FILL    = 5;

  localparam int  TRACE_ROWS      = 2048;
  localparam real TRACE_SWEEP_NS  = 2048.0 * 20.0;
  localparam real TRACE_STAMP_NS  = 16.0 * 20.0;

  // ring rows as read, oldest first, and predictions the tests add themselves
  trace_record_t trace_rows[$];
  ref_trace_t    trace_ecc[int][$];
  int            trace_ecc_slot[int][$];
  ref_trace_t    trace_links[int][$];
  longint        trace_census_start[COUNTERS];
  longint        trace_census_end[COUNTERS];
  // The shell counters are read with the core's and not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  longint        trace_shell[16];
  /* verilator lint_on UNUSEDSIGNAL */
  real           trace_window_start;

  // what the last check saw
  longint        trace_markers;
  longint        trace_marked_lost;
  longint        trace_type_rows[16];
  longint        trace_drop_rows[16];
  longint        trace_ecc_rows[4];
  longint        trace_missing;
  int            trace_lost_hits[2];
  // Streams of egress outcomes that a test checks itself, when an Ethernet reset leaves the
  // split between sent, flushed and not-ready frames to timing.
  bit            trace_egress_open;

  function automatic bit trace_planted(string name);
    string plant;
    if (!$value$plusargs("trace_plant=%s", plant)) return 1'b0;
    return plant == name;
  endfunction

  function automatic string trace_describe(trace_record_t record);
    trace_event_t event_type;
    event_type = record.event_type;
    return $sformatf("%s detail %0d context %0d (source %0d priority %0d) slot %0d extra %0d stamp %0d",
                     event_type.name(), record.detail, record.context_number, record.context_number >> 3,
                     record.context_number & 7, record.slot, record.extra, record.timestamp);
  endfunction

  function automatic string trace_describe_expected(ref_trace_t expected);
    return $sformatf("%s detail %0d extra %0d (mask %04h)", expected.event_type.name(), expected.detail,
                     expected.extra, expected.extra_mask);
  endfunction

  // A predicted FILL of detail F stands for a prefetch or a demand fill, which the model can't tell.
  function automatic bit trace_same(ref_trace_t expected, logic [3:0] event_code, logic [3:0] detail,
                                    logic [12:0] extra);
    bit detail_same;
    detail_same = detail == expected.detail ||
                  (expected.event_type == EVENT_FILL && expected.detail == 4'hF && detail <= 4'd1);
    return event_code == expected.event_type && detail_same &&
           ((int'(extra) ^ expected.extra) & expected.extra_mask) == 0;
  endfunction

  function automatic bit trace_egress_reason(logic [3:0] detail);
    return detail == DROP_PORT_QUOTA || detail == DROP_ECC || detail == DROP_NOT_READY ||
           detail == DROP_EGRESS_RESET;
  endfunction

  // Records the counters stand for. Uncorrectable rows and returns to service have no counter
  // of their own, so the test's own predictions count them.
  function automatic longint trace_offered(longint delta[COUNTERS]);
    longint total;
    total = delta[COUNT_CELLS_ACCEPTED] + delta[COUNT_FRAMES_QUEUED] + delta[COUNT_FRAMES_SENT]
          + delta[COUNT_FILLS] + delta[COUNT_SPILLS] + delta[COUNT_RETIRES] + delta[COUNT_ECC_CORRECTED]
          + delta[COUNT_LINK_LOSSES_A] + delta[COUNT_LINK_LOSSES_B];
    for (int counter = COUNT_DROP_SEQUENCE; counter <= COUNT_DROP_EGRESS_RESET; counter++) total += delta[counter];
    foreach (trace_ecc[key]) begin
      ref_trace_t stream[$];
      stream = trace_ecc[key];
      foreach (stream[i]) if (stream[i].detail == 4'd2) total++;
    end
    foreach (trace_links[key]) begin
      ref_trace_t stream[$];
      stream = trace_links[key];
      foreach (stream[i]) if (stream[i].event_type == EVENT_LINK_UP) total++;
    end
    return total;
  endfunction

  function automatic void trace_delta(output longint delta[COUNTERS]);
    foreach (delta[i]) delta[i] = (trace_census_end[i] - trace_census_start[i]) & 64'hFFFF_FFFF;
  endfunction

  // ring access through the host bridge
  task automatic trace_status(output bit stopped, output int write_index, output bit wrapped);
    logic [31:0] value;
    register_read(REG_TRACE_STATUS, value);
    if (value[31:28] != 0 || value[12] != 1'b0) fail($sformatf("TRACE_STATUS %08h has reserved bits set", value));
    stopped = value[0];
    write_index = int'(value[11:1]);
    wrapped = value[13];
  endtask

  task automatic trace_read_row(int row, output trace_record_t record);
    logic [31:0] low;
    logic [31:0] middle;
    logic [31:0] high;
    register_write(REG_TRACE_INDEX, 32'(row));
    register_read(REG_TRACE_DATA0, low);
    register_read(REG_TRACE_DATA1, middle);
    register_read(REG_TRACE_DATA2, high);
    if (high[31:8] != 0) fail($sformatf("TRACE_DATA2 of row %0d reads %08h", row, high));
    record = trace_record_t'({high[7:0], middle, low});
  endtask

  // read count rows from first on, wrapping at the end of the ring
  task automatic trace_read_ring(string name, int first, int count);
    trace_rows.delete();
    $display("[%0t] %s: reading %0d ring rows from row %0d", $time, name, count, first);
    for (int n = 0; n < count; n++) begin
      trace_record_t record;
      trace_read_row((first + n) % TRACE_ROWS, record);
      trace_rows.push_back(record);
      if (n % 512 == 511) $display("[%0t] %s: %0d rows read", $time, name, n + 1);
    end
  endtask

  // Clear the ring, wait out the sweep, then set the trigger and capture bits. The sweep has no
  // status bit, so the host waits its 2,048 clocks and some margin.
  task automatic trace_restart(string name, logic [31:0] control);
    register_write(REG_TRACE_CONTROL, 32'h2);
    #(TRACE_SWEEP_NS + 4_000.0);
    read_counters(trace_census_start, trace_shell);
    register_write(REG_TRACE_CONTROL, control);
    trace_window_start = $realtime;
    model.trace_forget();
    model.egress_drop.delete();
    model.trace_on = 1'b1;
    trace_ecc.delete();
    trace_ecc_slot.delete();
    trace_links.delete();
    $display("[%0t] %s: ring cleared, TRACE_CONTROL %0h", $time, name, control);
  endtask

  task automatic trace_finish_capture();
    #20_000;
    read_counters(trace_census_end, trace_shell);
    model.trace_on = 1'b0;
  endtask

  // frames on fresh sources, mapped to ports 0 to 6, each source on one link
  task automatic trace_traffic(int sources, int frames, int minimum_cells, int maximum_cells,
                               real spacing, output int first);
    first = allocate_sources(sources);
    for (int s = 0; s < sources; s++) map_source(first + s, (first + s) % 7);
    for (int f = 0; f < frames; f++) begin
      int source;
      source = first + f % sources;
      traffic.add_frame(source % 2, source, source % PRIORITIES, random_length(minimum_cells, maximum_cells));
    end
    if (spacing > 0.0)
      for (int link = 0; link < LINKS; link++)
        foreach (traffic.queue[link][i]) traffic.queue[link][i].hold_time = spacing * real'(i);
  endtask

  // one cell built by hand, for the drop cases
  task automatic trace_add_cell(int link, int source, int priority_level, int sequence_number,
                                bit first, bit last, int bytes);
    ref_cell entry;
    entry = new();
    entry.link = link;
    entry.header = '0;
    entry.header.source = SOURCE_BITS'(source % 8192);
    entry.header.priority_level = PRIORITY_BITS'(priority_level % PRIORITIES);
    entry.header.sequence_number = SEQUENCE_BITS'(sequence_number % 256);
    entry.header.first = first;
    entry.header.last = last;
    entry.header.byte_count = 6'(bytes % 64);
    for (int b = 0; b < PAYLOAD_BYTES; b++) entry.payload[447 - 8 * b -: 8] = 8'($urandom);
    traffic.add_cell(entry);
  endtask

  // Cell buffer damage. A row is corrupted in the block RAM right after the intake writes it,
  // so the frame's egress read finds the error.
`ifndef FIC_TOP_STANDIN
  typedef struct {
    int context_number;
    int sequence_number;
    int first_bit;
    int second_bit;
  } trace_damage_t;

  trace_damage_t trace_damage[$];
  bit            trace_damage_every_row;
  int            trace_flip_slot;
  logic [8:0]    trace_flip_mask[64];
  event          trace_flip;

  always @(posedge dut.core.clk) begin
    if (dut.core.u_cellbuf.row_write_enable && (trace_damage.size() > 0 || trace_damage_every_row)) begin
      logic [CONTEXT_BITS-1:0] context_number;
      logic [SEQUENCE_BITS-1:0] sequence_number;
      int found;
      // The header is cell[511:448], the data of lane 7.
      {context_number, sequence_number} = dut.core.u_cellbuf.row_write_data[72 * 7 + 40 +: 24];
      found = -1;
      foreach (trace_damage[i])
        if (trace_damage[i].context_number == int'(context_number) &&
            trace_damage[i].sequence_number == int'(sequence_number) && found < 0)
          found = i;
      if (found < 0 && trace_damage_every_row) begin
        int lane;
        lane = $urandom_range(7);
        trace_damage.push_back('{int'(context_number), int'(sequence_number),
                                 72 * lane + $urandom_range(71), -1});
        trace_ecc[int'(context_number)].push_back('{EVENT_ECC, 4'd1, 0, 0, SLOT_FREE});
        model.counters[COUNT_ECC_CORRECTED]++;
        found = trace_damage.size() - 1;
      end
      if (found >= 0) begin
        trace_damage_t damage;
        damage = trace_damage[found];
        trace_damage.delete(found);
        trace_flip_slot = int'(dut.core.u_cellbuf.row_write_slot);
        foreach (trace_flip_mask[column]) trace_flip_mask[column] = '0;
        trace_flip_mask[damage.first_bit / 9][damage.first_bit % 9] = 1'b1;
        if (damage.second_bit >= 0) trace_flip_mask[damage.second_bit / 9][damage.second_bit % 9] = 1'b1;
        trace_ecc_slot[damage.context_number].push_back(trace_flip_slot);
        #1;
        ->trace_flip;
        if (!trace_damage_every_row)
          $display("[%0t] trace: row %0d of context %0d damaged in %0d bits", $time, trace_flip_slot,
                   damage.context_number, damage.second_bit >= 0 ? 2 : 1);
      end
    end
  end

  for (genvar column = 0; column < 64; column++) begin : trace_flip_lanes
    always @(trace_flip)
      dut.core.u_cellbuf.u_cell_array.g_row[0].g_column[column].g_dp16kd.ram.lanes[trace_flip_slot] ^=
        trace_flip_mask[column];
  end
`endif

  // damage one cell of a context, in one row bit or two bits of one 72-bit lane
  task automatic trace_damage_cell(int context_number, int sequence_number, int port, bit uncorrectable);
`ifndef FIC_TOP_STANDIN
    int lane;
    lane = $urandom_range(7);
    trace_damage.push_back('{context_number, sequence_number, 72 * lane + $urandom_range(30),
                             uncorrectable ? 72 * lane + 40 + $urandom_range(30) : -1});
`else
    fail($sformatf("the stand-in has no cell buffer, so sequence %0d of context %0d stays whole",
                   sequence_number, context_number));
`endif
    trace_ecc[context_number].push_back('{EVENT_ECC, uncorrectable ? 4'd2 : 4'd1, port, 32'h1FFF, SLOT_FREE});
    if (!uncorrectable) model.counters[COUNT_ECC_CORRECTED]++;
  endtask

  function automatic string trace_stream_name(int stream);
    string kinds[6] = '{"cell buffer", "egress drop", "frame sent", "ECC", "link", "fill"};
    return $sformatf("%s stream of %s %0d", kinds[stream >> 17], (stream >> 17) == TRACE_LINK ? "link" : "context",
                     stream & 32'h1FFFF);
  endfunction

  // Place each read record of a stream on its prediction, as the mode allows. Records of one
  // stream can be alike (every FRAME_SENT of a source names one port), so the mode picks the
  // placement rather than the first match.
  function automatic bit trace_align(ref_trace_t predicted[$], trace_record_t observed[$], trace_mode_t mode,
                                     ref int index[$], output int bad);
    int count;
    int size;
    int offset;
    count = observed.size();
    size = predicted.size();
    index.delete();
    bad = 0;
    case (mode)
      TRACE_EXACT, TRACE_PREFIX, TRACE_SUFFIX: begin
        if (count > size || (mode == TRACE_EXACT && count != size)) begin
          bad = count < size ? count : size;
          return 1'b0;
        end
        offset = mode == TRACE_SUFFIX ? size - count : 0;
        for (int i = 0; i < count; i++) begin
          if (!trace_same(predicted[offset + i], observed[i].event_type, observed[i].detail,
                          observed[i].extra)) begin
            bad = i;
            return 1'b0;
          end
          index.push_back(offset + i);
        end
        return 1'b1;
      end
      TRACE_INFIX: begin
        // one unbroken run of the prediction, from wherever the capture started
        for (offset = 0; offset + count <= size; offset++) begin
          bit fits;
          fits = 1'b1;
          for (int i = 0; i < count && fits; i++)
            fits = trace_same(predicted[offset + i], observed[i].event_type, observed[i].detail, observed[i].extra);
          if (fits) begin
            for (int i = 0; i < count; i++) index.push_back(offset + i);
            return 1'b1;
          end
        end
        return 1'b0;
      end
      TRACE_GAP: begin
        // the longest matching head, then a tail that fits after it
        int head;
        head = 0;
        while (head < count && head < size &&
               trace_same(predicted[head], observed[head].event_type, observed[head].detail, observed[head].extra))
          head++;
        for (int split = head; split >= 0; split--) begin
          bit fits;
          offset = size - (count - split);
          fits = offset >= split;
          for (int i = split; i < count && fits; i++)
            fits = trace_same(predicted[offset + i - split], observed[i].event_type, observed[i].detail,
                              observed[i].extra);
          if (fits) begin
            for (int i = 0; i < count; i++) index.push_back(i < split ? i : offset + i - split);
            return 1'b1;
          end
        end
        bad = head;
        return 1'b0;
      end
      default: begin
        int position;
        position = 0;
        for (int i = 0; i < count; i++) begin
          while (position < size &&
                 !trace_same(predicted[position], observed[i].event_type, observed[i].detail, observed[i].extra))
            position++;
          if (position >= size) begin
            bad = i;
            return 1'b0;
          end
          index.push_back(position);
          position++;
        end
        return 1'b1;
      end
    endcase
  endfunction

  // Check the rows against the predictions, stream by stream, and count what they hold
  function automatic void trace_check_rows(string name, trace_mode_t mode, int first_row);
    ref_trace_t    predicted[int][$];
    trace_record_t observed[int][$];
    int            rows[int][$];
    int            queued_head[int][$];
    int            queued_tail[int][$];
    int            last_record;

    trace_markers = 0;
    trace_marked_lost = 0;
    trace_missing = 0;
    trace_lost_hits = '{0, 0};
    foreach (trace_type_rows[i]) trace_type_rows[i] = 0;
    foreach (trace_drop_rows[i]) trace_drop_rows[i] = 0;
    foreach (trace_ecc_rows[i]) trace_ecc_rows[i] = 0;

    // gather every prediction under its stream key
    foreach (model.trace_cells[key]) predicted[(TRACE_CELLBUF << 17) | key] = model.trace_cells[key];
    if (!trace_egress_open) begin
      foreach (model.trace_egress[key]) predicted[(TRACE_EGRESS << 17) | key] = model.trace_egress[key];
      foreach (model.trace_sent[key]) begin
        int ports[$];
        ports = model.trace_sent[key];
        foreach (ports[i])
          predicted[(TRACE_SENT << 17) | key].push_back('{EVENT_FRAME_SENT, 4'd0, ports[i], 32'h1FFF, SLOT_FREE});
      end
    end
    foreach (model.trace_fills[key]) predicted[(TRACE_FILL << 17) | key] = model.trace_fills[key];
    foreach (trace_ecc[key]) predicted[(TRACE_ECC << 17) | key] = trace_ecc[key];
    foreach (trace_links[key]) predicted[(TRACE_LINK << 17) | key] = trace_links[key];

    // check each row's own fields and sort it into its stream
    last_record = -1;
    foreach (trace_rows[i]) begin
      trace_record_t record;
      int row;
      int kind;
      int key;

      record = trace_rows[i];
      row = (first_row + i) % TRACE_ROWS;
      kind = -1;
      key = int'(record.context_number);
      trace_type_rows[record.event_type]++;

      // Stamps rise through the ring, but units queue their records for a few clocks. A loss
      // marker is stamped as it is written, so a record that waited behind it can be older by
      // more than the two stamps allowed between records, and markers are left out here.
      if (record.event_type != EVENT_NONE) begin
        if (last_record >= 0 && int'(record.timestamp) + 2 < int'(trace_rows[last_record].timestamp))
          fail($sformatf("%s: row %0d stamp %0d is before row %0d stamp %0d (%s after %s)", name, row,
                         record.timestamp, (first_row + last_record) % TRACE_ROWS, trace_rows[last_record].timestamp,
                         record.event_type.name(), trace_rows[last_record].event_type.name()));
        last_record = i;
      end

      case (record.event_type)
        EVENT_CELL, EVENT_FRAME_QUEUED, EVENT_RETIRE: kind = TRACE_CELLBUF;
        EVENT_DROP: begin
          kind = trace_egress_reason(record.detail) ? TRACE_EGRESS : TRACE_CELLBUF;
          trace_drop_rows[record.detail]++;
        end
        EVENT_FRAME_SENT: begin
          kind = TRACE_SENT;
          if (record.slot != 0) fail($sformatf("%s: row %0d: %s carries a slot", name, row, trace_describe(record)));
        end
        EVENT_ECC: begin
          kind = TRACE_ECC;
          trace_ecc_rows[record.detail[1:0]]++;
        end
        EVENT_LINK_LOST, EVENT_LINK_UP: begin
          kind = TRACE_LINK;
          key = int'(record.extra);
          if (record.context_number != 0 || record.slot != 0 || record.extra > 1)
            fail($sformatf("%s: row %0d: %s", name, row, trace_describe(record)));
        end
        EVENT_FILL, EVENT_SPILL: begin
          // a tier-2 access names its context and the tier-1 way and set it used
          if (record.extra[12:11] != 0 || record.extra[8:0] != context_set(record.context_number) ||
              record.slot != 0 || record.detail > (record.event_type == EVENT_FILL ? 1 : 0))
            fail($sformatf("%s: row %0d: %s does not name the set of its context", name, row,
                           trace_describe(record)));
          // fills are predicted only for the contexts a test names
          if (record.event_type == EVENT_FILL && model.trace_fills.exists(key)) kind = TRACE_FILL;
        end
        EVENT_NONE: begin
          trace_markers++;
          trace_marked_lost += longint'(record.extra);
          if (record.detail != 4'hF || record.context_number != 0 || record.slot != 0 || record.extra == 0)
            fail($sformatf("%s: row %0d: malformed loss marker %s", name, row, trace_describe(record)));
          else if (mode != TRACE_LOSSY)
            fail($sformatf("%s: row %0d: loss marker for %0d records", name, row, record.extra));
        end
        default: fail($sformatf("%s: row %0d: unknown record %s", name, row, trace_describe(record)));
      endcase
      if (trace_egress_open && (kind == TRACE_SENT || kind == TRACE_EGRESS)) kind = -1;
      if (kind < 0) continue;
      observed[(kind << 17) | key].push_back(record);
      rows[(kind << 17) | key].push_back(row);
    end

    // place each stream on its prediction
    foreach (observed[stream])
      if (!predicted.exists(stream))
        fail($sformatf("%s: row %0d: %s was not predicted", name, rows[stream][0],
                       trace_describe(observed[stream][0])));
    foreach (predicted[stream]) begin
      ref_trace_t    expected[$];
      trace_record_t records[$];
      int            index[$];
      int            bad;
      int            head;
      int            tail;
      bit            head_valid;

      expected = predicted[stream];
      if (observed.exists(stream)) records = observed[stream];
      if (records.size() == 0 && expected.size() > 0 && mode == TRACE_SUFFIX) begin
        fail($sformatf("%s: %s: none of %0d records was written", name, trace_stream_name(stream), expected.size()));
        continue;
      end
      if (!trace_align(expected, records, mode, index, bad)) begin
        if (bad < records.size() && bad < expected.size())
          fail($sformatf("%s: row %0d: %s, predicted %s (%s, record %0d of %0d read, %0d predicted)", name,
                         rows[stream][bad], trace_describe(records[bad]), trace_describe_expected(expected[bad]),
                         trace_stream_name(stream), bad + 1, records.size(), expected.size()));
        else
          fail($sformatf("%s: %s: %0d records read where %0d were predicted", name, trace_stream_name(stream),
                         records.size(), expected.size()));
        continue;
      end
      trace_missing += longint'(expected.size()) - longint'(records.size());

      // Predicted records in the gaps of a lossy capture were dropped, and may have fired. The
      // ECC records of a context differ only in their slots, so they are placed by slot.
      if (mode == TRACE_LOSSY && (stream >> 17) == TRACE_ECC && trace_ecc_slot.exists(stream & 32'h1FFFF) &&
          trace_ecc_slot[stream & 32'h1FFFF].size() == expected.size()) begin
        int slots[$];
        int position;
        slots = trace_ecc_slot[stream & 32'h1FFFF];
        index.delete();
        position = 0;
        foreach (records[i]) begin
          while (position < slots.size() && slots[position] != int'(records[i].slot)) position++;
          if (position < slots.size()) index.push_back(position++);
        end
      end
      if (mode == TRACE_LOSSY && index.size() > 0)
        for (int i = 0; i < index[$]; i++) begin
          bit placed;
          trace_record_t standing;
          placed = 1'b0;
          foreach (index[j]) if (index[j] == i) placed = 1'b1;
          if (placed) continue;
          standing = '0;
          standing.event_type = expected[i].event_type;
          standing.detail = expected[i].detail;
          if ((stream >> 17) != TRACE_LINK) standing.context_number = CONTEXT_BITS'(stream & 32'hFFFF);
          for (int t = 0; t < 2; t++) if (model.trigger_hit(t, standing)) trace_lost_hits[t]++;
        end

      // a first cell heads its frame, and the frame's later records name that head
      if ((stream >> 17) != TRACE_CELLBUF) continue;
      head_valid = 1'b0;
      head = 0;
      tail = 0;
      foreach (records[i]) begin
        ref_trace_t wanted;
        int key;
        key = stream & 32'h1FFFF;
        wanted = expected[index[i]];
        if (i > 0 && index[i] != index[i - 1] + 1) head_valid = 1'b0;
        if (wanted.slot_rule == SLOT_FIRST) begin
          head = int'(records[i].slot);
          head_valid = 1'b1;
        end else if (wanted.slot_rule == SLOT_HEAD && head_valid && int'(records[i].slot) != head) begin
          fail($sformatf("%s: row %0d: %s, the frame's head is slot %0d", name, rows[stream][i],
                         trace_describe(records[i]), head));
        end
        if (records[i].event_type == EVENT_CELL) tail = int'(records[i].slot);
        if (records[i].event_type == EVENT_FRAME_QUEUED) begin
          queued_head[key].push_back(head_valid ? head : -1);
          queued_tail[key].push_back(head_valid ? tail : -1);
        end
        if (records[i].event_type == EVENT_FRAME_QUEUED ||
            (records[i].event_type == EVENT_DROP && wanted.slot_rule == SLOT_HEAD))
          head_valid = 1'b0;
      end
    end

    // In a complete capture, an egress drop names its frame's head or last cell, and an ECC
    // record the damaged row.
    if (mode != TRACE_EXACT) return;
    foreach (observed[stream]) begin
      trace_record_t records[$];
      int key;
      records = observed[stream];
      key = stream & 32'h1FFFF;
      foreach (records[i]) begin
        int wanted;
        wanted = -1;
        if ((stream >> 17) == TRACE_EGRESS && queued_head.exists(key) && queued_head[key].size() > 0) begin
          wanted = records[i].detail == DROP_PORT_QUOTA ? queued_head[key][0] : queued_tail[key][0];
          void'(queued_head[key].pop_front());
          void'(queued_tail[key].pop_front());
        end
        if ((stream >> 17) == TRACE_ECC && trace_ecc_slot.exists(key) && i < trace_ecc_slot[key].size())
          wanted = trace_ecc_slot[key][i];
        if (wanted >= 0 && int'(records[i].slot) != wanted)
          fail($sformatf("%s: row %0d: %s, slot %0d expected", name, rows[stream][i], trace_describe(records[i]),
                         wanted));
      end
    end
  endfunction

  // In a complete capture each record count equals its counter's change.
  function automatic void trace_check_census(string name, longint delta[COUNTERS]);
    longint drop_total;
    if (trace_type_rows[EVENT_CELL] != delta[COUNT_CELLS_ACCEPTED])
      fail($sformatf("%s: %0d CELL records for %0d cells accepted", name, trace_type_rows[EVENT_CELL],
                     delta[COUNT_CELLS_ACCEPTED]));
    if (trace_type_rows[EVENT_FRAME_QUEUED] != delta[COUNT_FRAMES_QUEUED])
      fail($sformatf("%s: %0d FRAME_QUEUED records for %0d frames queued", name,
                     trace_type_rows[EVENT_FRAME_QUEUED], delta[COUNT_FRAMES_QUEUED]));
    if (trace_type_rows[EVENT_FRAME_SENT] != delta[COUNT_FRAMES_SENT])
      fail($sformatf("%s: %0d FRAME_SENT records for %0d frames sent", name, trace_type_rows[EVENT_FRAME_SENT],
                     delta[COUNT_FRAMES_SENT]));
    if (trace_type_rows[EVENT_FILL] != delta[COUNT_FILLS] || trace_type_rows[EVENT_SPILL] != delta[COUNT_SPILLS])
      fail($sformatf("%s: %0d FILL and %0d SPILL records for %0d fills and %0d spills", name,
                     trace_type_rows[EVENT_FILL], trace_type_rows[EVENT_SPILL], delta[COUNT_FILLS],
                     delta[COUNT_SPILLS]));
    if (trace_type_rows[EVENT_RETIRE] != delta[COUNT_RETIRES])
      fail($sformatf("%s: %0d RETIRE records for %0d retires", name, trace_type_rows[EVENT_RETIRE],
                     delta[COUNT_RETIRES]));
    if (trace_type_rows[EVENT_LINK_LOST] != delta[COUNT_LINK_LOSSES_A] + delta[COUNT_LINK_LOSSES_B])
      fail($sformatf("%s: %0d LINK_LOST records for %0d link losses", name, trace_type_rows[EVENT_LINK_LOST],
                     delta[COUNT_LINK_LOSSES_A] + delta[COUNT_LINK_LOSSES_B]));
    if (trace_ecc_rows[1] != delta[COUNT_ECC_CORRECTED])
      fail($sformatf("%s: %0d corrected ECC records for %0d corrected rows", name, trace_ecc_rows[1],
                     delta[COUNT_ECC_CORRECTED]));
    drop_total = 0;
    for (int counter = COUNT_DROP_SEQUENCE; counter <= COUNT_DROP_EGRESS_RESET; counter++) begin
      drop_reason_t reason;
      reason = model.drop_reason(counter);
      drop_total += trace_drop_rows[reason];
      if (trace_drop_rows[reason] != delta[counter])
        fail($sformatf("%s: %0d DROP records of reason %s for %s %0d", name, trace_drop_rows[reason],
                       reason.name(), counter_name(counter), delta[counter]));
    end
    if (drop_total != trace_type_rows[EVENT_DROP])
      fail($sformatf("%s: %0d DROP records with an unknown reason", name, trace_type_rows[EVENT_DROP] - drop_total));
  endfunction

  function automatic string trace_summary();
    return $sformatf("%0d CELL, %0d FRAME_QUEUED, %0d FRAME_SENT, %0d DROP, %0d RETIRE, %0d FILL, %0d SPILL, %0d ECC, %0d LINK_LOST, %0d LINK_UP, %0d loss markers",
                     trace_type_rows[EVENT_CELL], trace_type_rows[EVENT_FRAME_QUEUED],
                     trace_type_rows[EVENT_FRAME_SENT], trace_type_rows[EVENT_DROP], trace_type_rows[EVENT_RETIRE],
                     trace_type_rows[EVENT_FILL], trace_type_rows[EVENT_SPILL], trace_type_rows[EVENT_ECC],
                     trace_type_rows[EVENT_LINK_LOST], trace_type_rows[EVENT_LINK_UP], trace_markers);
  endfunction

  // rows above the write index must still hold the sweep's zeros
  task automatic trace_check_cleared(string name, int first, int last, int step);
    for (int row = first; row <= last && row < TRACE_ROWS; row += step) begin
      trace_record_t record;
      trace_read_row(row, record);
      if (record != '0) fail($sformatf("%s: row %0d above the write index holds %s", name, row, trace_describe(record)));
    end
  endtask

  // a link lost and back, by a stopped clock or by a fault
  task automatic trace_link_loss(string name, int link, bit fault);
    longint restarts_before;
    real took;
    string cause;
    restarts_before = link == 0 ? link_a.restarts : link_b.restarts;
    if (link == 0) link_a.expect_restart = 1'b1;
    else link_b.expect_restart = 1'b1;
    if (fault) begin
      // Eight unknown words in a row are a link fault, and an idle word with a damaged control
      // field is unknown.
      real start;
      start = $realtime;
      if (link == 0) link_a.corrupt_idle_percent = 100;
      else link_b.corrupt_idle_percent = 100;
      while ((link == 0 ? link_a.restarts : link_b.restarts) == restarts_before && $realtime - start < 100_000.0) #100;
      if (link == 0) link_a.corrupt_idle_percent = 0;
      else link_b.corrupt_idle_percent = 0;
    end else begin
      if (link == 0) link_a.clock_stopped = 1'b1;
      else link_b.clock_stopped = 1'b1;
      #5_000;
      if (link == 0) link_a.clock_stopped = 1'b0;
      else link_b.clock_stopped = 1'b0;
    end
    cause = fault ? "damaged idle words" : "a clock stopped for 5 us";
    $display("[%0t] %s: link %0d lost by %s", $time, name, link, cause);
    model.link_lost(link);
    trace_links[link].push_back('{EVENT_LINK_LOST, fault ? 4'd2 : 4'd1, link, 32'h1FFF, SLOT_FREE});
    trace_links[link].push_back('{EVENT_LINK_UP, 4'd0, link, 32'h1FFF, SLOT_FREE});
    wait_restart(link, restarts_before, 1_000_000.0, took);
    if (took >= 0.0) $display("[%0t] %s: link %0d back in service after %0.1f us", $time, name, link, took / 1000.0);
  endtask

  // Every record type: frames, each drop of the cell buffer, an egress drop, both ECC kinds,
  // a retire, and both kinds of link loss.
  task automatic test_trace_records();
    string name;
    int first;
    int hand;
    int quota_source;
    int ecc_source;
    logic [31:0] value;
    bit stopped;
    bit wrapped;
    int write_index;
    longint delta[COUNTERS];
    real start;
    name = "trace_records";

    trace_restart(name, 32'h1);

    // frames on both links
    trace_traffic(10, 24 * scale, 1, 5, 0.0, first);
    $display("[%0t] %s: frames on sources %0d to %0d, both links", $time, name, first, first + 9);
    traffic.interleave(0, 6);
    traffic.interleave(1, 6);

    // Hand-built cells on their own sources: an orphan frame, an orphan cell, an oversize
    // frame, a sequence gap and a partial frame that the timeout retires.
    hand = allocate_sources(5);
    for (int s = 0; s < 5; s++) map_source(hand + s, s);
    trace_add_cell(0, hand, 1, 0, 1'b1, 1'b0, 56);
    trace_add_cell(0, hand, 1, 1, 1'b1, 1'b1, 20);
    trace_add_cell(0, hand + 1, 2, 5, 1'b0, 1'b1, 10);
    trace_add_cell(0, hand + 1, 2, 6, 1'b1, 1'b1, 30);
    trace_add_cell(1, hand + 2, 3, 0, 1'b1, 1'b0, 56);
    trace_add_cell(1, hand + 2, 3, 1, 1'b0, 1'b0, 20);
    trace_add_cell(1, hand + 2, 3, 2, 1'b0, 1'b1, 56);
    trace_add_cell(1, hand + 2, 3, 3, 1'b1, 1'b1, 40);
    trace_add_cell(1, hand + 3, 4, 0, 1'b1, 1'b0, 56);
    trace_add_cell(1, hand + 3, 4, 2, 1'b0, 1'b1, 10);
    trace_add_cell(1, hand + 3, 4, 3, 1'b1, 1'b1, 9);
    trace_add_cell(0, hand + 4, 5, 0, 1'b1, 1'b0, 56);
    trace_add_cell(0, hand + 4, 5, 1, 1'b0, 1'b0, 56);

    // a corrected row and an uncorrectable one, each in a frame of its own source
    ecc_source = allocate_sources(2);
    map_source(ecc_source, 5);
    map_source(ecc_source + 1, 6);
    traffic.add_frame(0, ecc_source, 2, 3 * PAYLOAD_BYTES);
    traffic.add_frame(1, ecc_source + 1, 3, 2 * PAYLOAD_BYTES);
    trace_damage_cell(ecc_source << 3 | 2, 1, 5, 1'b0);
    trace_damage_cell((ecc_source + 1) << 3 | 3, 0, 6, 1'b1);
    model.egress_drop[(ecc_source + 1) << 3 | 3] = '{DROP_ECC, 6};

    // frames larger than port 7's quota, which no other source uses
    quota_source = allocate_sources(1);
    map_source(quota_source, 7);
    register_write(REG_QUOTA_BASE + 12'd28, 32'd2);
    for (int f = 0; f < 3; f++) traffic.add_frame(0, quota_source, 6, random_length(3, 4));
    model.egress_drop[quota_source << 3 | 6] = '{DROP_PORT_QUOTA, 7};

    // five contexts of one tier-1 set, so a fill must spill one of the four ways
    begin
      int set;
      set = $urandom_range(T1_SETS - 1);
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < 5; i++) begin
          int context_number;
          // upper bits 118 to 122 keep these sources apart from every other test's
          context_number = context_in_set(set, 118 + i);
          if (round == 0) map_source(context_number >> 3, (context_number >> 3) % 7);
          traffic.add_frame(1, context_number >> 3, context_number & 7, random_length(1, 1));
        end
    end

    start_traffic();
    drain(3_000_000.0);
    if (trace_planted(name) && model.trace_cells.exists(hand << 3 | 1)) begin
      model.trace_cells[hand << 3 | 1][0].extra ^= 1;
      $display("[%0t] %s: planted a wrong sequence number in one prediction", $time, name);
    end
    register_write(REG_QUOTA_BASE + 12'd28, 32'd1024);
    register_read(REG_PORT_USED_BASE + 12'd28, value);
    if (value != 0) fail($sformatf("%s: PORT_USED7 is %0d after quota drops", name, value));

    // retire the partial frame
    $display("[%0t] %s: timeout of 2 ticks for the open frame", $time, name);
    register_write(REG_TIMEOUT, 32'd2);
    start = $realtime;
    do begin
      #50_000;
      register_read(REG_COUNTER_BASE + 12'(4 * COUNT_RETIRES), value);
    end while (longint'(value) == trace_census_start[COUNT_RETIRES] && $realtime - start < 1_000_000.0);
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    model.retire_open_frames();
    #20_000;

    // link losses, one of each kind
    trace_link_loss(name, 1, 1'b0);
    trace_link_loss(name, 0, 1'b1);
    register_write(REG_STATUS, 32'hC);
    trace_finish_capture();

    // read the ring back
    trace_status(stopped, write_index, wrapped);
    trace_delta(delta);
    $display("[%0t] %s: write index %0d, %0d records offered", $time, name, write_index, trace_offered(delta));
    if (stopped || wrapped) fail($sformatf("%s: TRACE_STATUS shows stopped %0b, wrapped %0b", name, stopped, wrapped));
    if (longint'(write_index) != trace_offered(delta))
      fail($sformatf("%s: write index %0d for %0d records", name, write_index, trace_offered(delta)));
    trace_read_ring(name, 0, write_index);
    trace_check_rows(name, TRACE_EXACT, 0);
    trace_check_census(name, delta);
    trace_check_cleared(name, write_index, write_index + 3, 1);
    $display("[%0t] %s: %s", $time, name, trace_summary());

    // every type of the record table must be there
    foreach (trace_type_rows[event_code]) begin
      trace_event_t event_type;
      event_type = trace_event_t'(event_code);
      if (event_type != EVENT_NONE && event_type <= EVENT_FRAME_SENT && trace_type_rows[event_code] == 0)
        fail($sformatf("%s: no %s record reached the ring", name, event_type.name()));
    end
    if (trace_drop_rows[DROP_SEQUENCE] == 0 || trace_drop_rows[DROP_ORPHAN] < 2 || trace_drop_rows[DROP_OVERSIZE] == 0 ||
        trace_drop_rows[DROP_TIMEOUT] == 0 || trace_drop_rows[DROP_PORT_QUOTA] == 0 || trace_drop_rows[DROP_ECC] == 0)
      fail($sformatf("%s: a drop case left no record", name));
    if (trace_ecc_rows[1] == 0 || trace_ecc_rows[2] == 0) fail($sformatf("%s: an ECC case left no record", name));
  endtask

  // more records than rows: the ring wraps and keeps the newest 2,048 in order
  task automatic test_trace_wrap();
    string name;
    int first;
    bit stopped;
    bit wrapped;
    int write_index;
    int oldest;
    longint offered;
    longint delta[COUNTERS];
    name = "trace_wrap";

    trace_restart(name, 32'h1);
    trace_traffic(16, 360 + 60 * scale, 1, 6, 0.0, first);
    $display("[%0t] %s: frames of 1 to 6 cells on sources %0d to %0d", $time, name, first, first + 15);
    start_traffic();
    drain(3_000_000.0);
    trace_finish_capture();

    trace_status(stopped, write_index, wrapped);
    trace_delta(delta);
    offered = trace_offered(delta);
    $display("[%0t] %s: write index %0d, wrapped %0b, %0d records offered", $time, name, write_index, wrapped, offered);
    if (offered <= longint'(TRACE_ROWS)) fail($sformatf("%s: only %0d records, too few to wrap", name, offered));
    if (!wrapped || stopped) fail($sformatf("%s: TRACE_STATUS shows stopped %0b, wrapped %0b", name, stopped, wrapped));
    if (longint'(write_index) != offered % longint'(TRACE_ROWS))
      fail($sformatf("%s: write index %0d, %0d records offered", name, write_index, offered));

    // The oldest surviving record is at the write index.
    oldest = write_index;
    if (trace_planted(name)) begin
      oldest = (write_index + 1) % TRACE_ROWS;
      $display("[%0t] %s: planted the oldest row one past the write index", $time, name);
    end
    trace_read_ring(name, oldest, TRACE_ROWS);
    trace_check_rows(name, TRACE_SUFFIX, oldest);
    if (trace_missing + delta[COUNT_FILLS] + delta[COUNT_SPILLS]
        - trace_type_rows[EVENT_FILL] - trace_type_rows[EVENT_SPILL] != offered - longint'(TRACE_ROWS))
      fail($sformatf("%s: %0d records overwritten, %0d offered beyond the ring", name,
                     trace_missing, offered - longint'(TRACE_ROWS)));
    $display("[%0t] %s: %s, %0d predicted records overwritten", $time, name, trace_summary(), trace_missing);
  endtask

  // Records arrive faster than the ring takes them: one-cell frames that miss tier 1 on both
  // links, each with a fill, a spill, its cell, its queued frame and its sent frame, and a
  // corrected bit in every row.
  task automatic test_trace_loss();
    string name;
    int contexts[$];
    bit stopped;
    bit wrapped;
    int write_index;
    longint offered;
    longint delta[COUNTERS];
    name = "trace_loss";

    trace_restart(name, 32'h1);
    for (int set_index = 0; set_index < 8; set_index++) begin
      int set;
      set = $urandom_range(T1_SETS - 1);
      // upper bits 112 to 117 keep these sources apart from every other test's
      for (int i = 0; i < 6; i++) begin
        int context_number;
        context_number = context_in_set(set, 112 + i);
        contexts.push_back(context_number);
        map_source(context_number >> 3, (context_number >> 3) % PORTS);
        if (!traffic.link_of.exists(context_number)) traffic.link_of[context_number] = contexts.size() % 2;
      end
    end
    $display("[%0t] %s: one-cell frames on %0d contexts in 8 tier-1 sets", $time, name, contexts.size());
    for (int f = 0; f < 240 + 40 * scale; f++) begin
      int context_number;
      context_number = contexts[f % contexts.size()];
      traffic.add_frame(traffic.link_of[context_number], context_number >> 3, context_number & 7, random_length(1, 1));
    end
`ifndef FIC_TOP_STANDIN
    trace_damage_every_row = 1'b1;
`endif
    start_traffic();
    drain(3_000_000.0);
`ifndef FIC_TOP_STANDIN
    trace_damage_every_row = 1'b0;
`endif
    trace_finish_capture();

    trace_status(stopped, write_index, wrapped);
    trace_delta(delta);
    offered = trace_offered(delta);
    $display("[%0t] %s: write index %0d, %0d records offered, %0d fills, %0d spills", $time, name, write_index,
             offered, delta[COUNT_FILLS], delta[COUNT_SPILLS]);
    if (stopped || wrapped) fail($sformatf("%s: TRACE_STATUS shows stopped %0b, wrapped %0b", name, stopped, wrapped));
    trace_read_ring(name, 0, write_index);
    trace_check_rows(name, TRACE_LOSSY, 0);
    if (trace_planted(name)) begin
      offered++;
      $display("[%0t] %s: planted one more offered record than the counters show", $time, name);
    end
    $display("[%0t] %s: %s, %0d records counted lost", $time, name, trace_summary(), trace_marked_lost);
    if (trace_markers == 0) fail($sformatf("%s: no loss marker with %0d records offered", name, offered));

    // every record offered is in the ring or counted by a marker
    if (longint'(write_index) - trace_markers + trace_marked_lost != offered)
      fail($sformatf("%s: %0d records written and %0d counted lost, %0d offered", name,
                     longint'(write_index) - trace_markers, trace_marked_lost, offered));
  endtask

  // One trigger case: capture must stop exactly POST records after the first match.
  task automatic trace_trigger_case(string name, string label, logic [31:0] match, logic [31:0] mask, int post,
                                    bit enable, int sources, int frames);
    int first;
    bit stopped;
    bit wrapped;
    int write_index;
    int matched;
    int write_index_later;
    longint offered;
    longint delta[COUNTERS];
    logic [31:0] value;

    register_write(REG_TRIGGER0_MATCH, match);
    register_write(REG_TRIGGER0_MASK, mask);
    register_write(REG_TRIGGER0_POST, 32'(post));
    register_read(REG_TRIGGER0_POST, value);
    if (value != 32'(post)) fail($sformatf("%s: TRIGGER0 POST reads %0d after a write of %0d", name, value, post));
    trace_restart(name, enable ? 32'h5 : 32'h1);
    $display("[%0t] %s: %s, MATCH %08h MASK %08h POST %0d", $time, name, label, match, mask, post);

    trace_traffic(sources, frames, 1, 4, 0.0, first);
    $display("[%0t] %s: frames on sources %0d to %0d", $time, name, first, first + sources - 1);
    traffic.interleave(0, 6);
    traffic.interleave(1, 6);
    start_traffic();
    drain(3_000_000.0);
    trace_finish_capture();

    trace_status(stopped, write_index, wrapped);
    trace_delta(delta);
    offered = trace_offered(delta);
    $display("[%0t] %s: stopped %0b, write index %0d, %0d records offered", $time, name, stopped, write_index, offered);
    if (wrapped) fail($sformatf("%s: ring wrapped", name));
    trace_read_ring(name, 0, write_index);

    // the first record that matches
    matched = -1;
    foreach (trace_rows[i])
      if (matched < 0 && ((trace_rows[i][47:16] ^ match) & mask) == 0) matched = i;
    if (!enable) begin
      if (stopped) fail($sformatf("%s: stopped with the trigger disabled", name));
      if (matched < 0) fail($sformatf("%s: no record matched, so the case tests nothing", name));
      trace_check_rows(name, TRACE_EXACT, 0);
      trace_check_census(name, delta);
    end else begin
      int wanted_post;
      wanted_post = post;
      if (trace_planted(name)) begin
        wanted_post = post + 1;
        $display("[%0t] %s: planted a stop one record later", $time, name);
      end
      if (matched < 0) begin
        fail($sformatf("%s: no record in the ring matches", name));
      end else begin
        $display("[%0t] %s: row %0d matched: %s", $time, name, matched, trace_describe(trace_rows[matched]));
        if (!stopped) fail($sformatf("%s: capture did not stop", name));
        if (write_index - 1 - matched != wanted_post)
          fail($sformatf("%s: %0d records after the match, POST is %0d", name, write_index - 1 - matched, wanted_post));
      end
      if (offered <= longint'(write_index)) fail($sformatf("%s: traffic ended before the stop", name));
      trace_check_rows(name, TRACE_PREFIX, 0);
      trace_check_cleared(name, write_index, write_index + 3, 1);

      // no record is written once stopped, whatever arrives
      random_traffic(0, 4, 8, 1, 2);
      start_traffic();
      drain(2_000_000.0);
      trace_status(stopped, write_index_later, wrapped);
      if (write_index_later != write_index || !stopped)
        fail($sformatf("%s: write index moved from %0d to %0d after the stop", name, write_index, write_index_later));
    end
    $display("[%0t] %s: %s", $time, name, trace_summary());
  endtask

  task automatic test_trace_trigger();
    string name;
    int first;
    logic [31:0] value;
    name = "trace_trigger";

    // POST saturates at 2,047
    register_write(REG_TRIGGER0_POST, 32'd5000);
    register_read(REG_TRIGGER0_POST, value);
    if (value != 32'd2047) fail($sformatf("%s: TRIGGER0 POST of 5000 reads %0d", name, value));

    // The target is the fourth source of each case, which trace_traffic allocates next.
    first = next_source;
    trace_trigger_case(name, "FRAME_QUEUED of one context", {4'(EVENT_FRAME_QUEUED), 4'd0, 13'(first + 3), 3'((first + 3) % PRIORITIES), 8'd0},
                       32'hFFFF_FF00, 40, 1'b1, 8, 40 * scale);
    first = next_source;
    trace_trigger_case(name, "any record of one context, POST 0", {8'd0, 13'(first + 3), 3'((first + 3) % PRIORITIES), 8'd0},
                       32'h00FF_FF00, 0, 1'b1, 8, 20 * scale);
    first = next_source;
    trace_trigger_case(name, "any FRAME_SENT", {4'(EVENT_FRAME_SENT), 28'd0}, 32'hF000_0000, 100, 1'b1, 8, 40 * scale);
    first = next_source;
    trace_trigger_case(name, "trigger disabled", {4'(EVENT_FRAME_QUEUED), 28'd0}, 32'hF000_0000, 0, 1'b0, 6, 10 * scale);
  endtask

  // The clear sweep and capture disable, both in mid-traffic
  task automatic test_trace_clear();
    string name;
    int first;
    bit stopped;
    bit wrapped;
    int write_index;
    int frozen_index;
    int before_clear;
    real issued;
    real replied;
    real resumed;
    int polls;
    trace_mode_t gap_mode;
    name = "trace_clear";

    // paced traffic, about 8 M cells/s, for some 150 us
    trace_restart(name, 32'h1);
    trace_traffic(16, 420, 1, 3, 250.0, first);
    $display("[%0t] %s: paced frames on sources %0d to %0d", $time, name, first, first + 15);
    start_traffic();
    #40_000;

    // clear and capture again while cells arrive; the index holds at zero through the sweep
    trace_status(stopped, before_clear, wrapped);
    issued = $realtime;
    register_write(REG_TRACE_CONTROL, 32'h3);
    replied = $realtime;
    $display("[%0t] %s: clear written with %0d rows captured", $time, name, before_clear);
    model.trace_forget();
    resumed = -1.0;
    polls = 0;
    while (resumed < 0.0 && $realtime - issued < 100_000.0) begin
      trace_status(stopped, write_index, wrapped);
      polls++;
      if (write_index != 0 || wrapped || stopped) resumed = $realtime;
    end
    $display("[%0t] %s: capture resumed %0.2f us after the clear was written, %0d status reads", $time, name,
             (resumed - issued) / 1000.0, polls);
    if (resumed < 0.0) fail($sformatf("%s: nothing captured 100 us after a clear", name));
    else if (resumed - issued < TRACE_SWEEP_NS)
      fail($sformatf("%s: a record was captured %0.2f us into the sweep", name, (resumed - issued) / 1000.0));
    else if (resumed - replied > TRACE_SWEEP_NS + 4_000.0)
      fail($sformatf("%s: capture resumed only %0.2f us after the clear", name, (resumed - replied) / 1000.0));

    // Predictions restarted at the clear, so the ring must hold their newest part in full.
    drain(2_000_000.0);
    trace_finish_capture();
    trace_status(stopped, write_index, wrapped);
    if (before_clear <= write_index) fail($sformatf("%s: %0d rows before the clear, %0d after, so no stale row is checked", name, before_clear, write_index));
    trace_read_ring(name, 0, write_index);
    trace_check_rows(name, TRACE_SUFFIX, 0);
    $display("[%0t] %s: %s after the sweep", $time, name, trace_summary());
    trace_check_cleared(name, write_index, before_clear + 8, 7);

    // capture off for 20 us in mid-traffic, then on again without a clear
    trace_restart(name, 32'h1);
    trace_traffic(16, 420, 1, 3, 250.0, first);
    $display("[%0t] %s: paced frames on sources %0d to %0d", $time, name, first, first + 15);
    start_traffic();
    #40_000;
    issued = $realtime;
    register_write(REG_TRACE_CONTROL, 32'h0);
    replied = $realtime;
    trace_status(stopped, frozen_index, wrapped);
    #20_000;
    trace_status(stopped, write_index, wrapped);
    if (write_index != frozen_index)
      fail($sformatf("%s: write index moved from %0d to %0d with capture off", name, frozen_index, write_index));
    resumed = $realtime;
    register_write(REG_TRACE_CONTROL, 32'h1);
    $display("[%0t] %s: capture off from %0.1f to %0.1f us, %0d rows before", $time, name,
             (replied - trace_window_start) / 1000.0, (resumed - trace_window_start) / 1000.0, frozen_index);
    drain(2_000_000.0);
    trace_finish_capture();
    trace_status(stopped, write_index, wrapped);
    trace_read_ring(name, 0, write_index);
    gap_mode = TRACE_GAP;
    if (trace_planted(name)) begin
      gap_mode = TRACE_EXACT;
      $display("[%0t] %s: planted a capture with no window off", $time, name);
    end
    trace_check_rows(name, gap_mode, 0);
    if (trace_missing == 0) fail($sformatf("%s: nothing was missed while capture was off", name));

    // the stamps jump by the time capture was off
    if (frozen_index > 0 && frozen_index < write_index) begin
      real jump;
      jump = real'(int'(trace_rows[frozen_index].timestamp) - int'(trace_rows[frozen_index - 1].timestamp)) * TRACE_STAMP_NS;
      $display("[%0t] %s: stamps jump %0.2f us across the window, %0d records missed", $time, name, jump / 1000.0,
               trace_missing);
      if (jump < resumed - replied - 2.0 * TRACE_STAMP_NS || jump > $realtime - issued)
        fail($sformatf("%s: stamps jump %0.2f us across a window of %0.2f us", name, jump / 1000.0,
                       (resumed - replied) / 1000.0));
    end else begin
      fail($sformatf("%s: %0d rows before the window and %0d in all", name, frozen_index, write_index));
    end
  endtask

  task automatic trace_tests(string name, inout bit found);
    case (name)
      "trace_records": begin found = 1'b1; test_trace_records(); end
      "trace_wrap":    begin found = 1'b1; test_trace_wrap(); end
      "trace_loss":    begin found = 1'b1; test_trace_loss(); end
      "trace_trigger": begin found = 1'b1; test_trace_trigger(); end
      "trace_clear":   begin found = 1'b1; test_trace_clear(); end
      default: found = found;
    endcase
  endtask
