// Cell buffer smoke testbench

`timescale 1ns / 1ps

module tb_cellbuf;
  import fic_pkg::*;

  localparam int STREAMS = 16;
  localparam int TIME_LIMIT_CLOCKS = 400_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // device ports
  logic [LINKS-1:0]               link_beat_valid = '0;
  logic [LINKS-1:0][127:0]        link_beat_data = '0;
  logic [LINKS-1:0]               link_beat_ready;
  logic                           accept_enable = 1'b1;
  logic [LINKS-1:0]               intake_valid;
  cell_header_t [LINKS-1:0]       intake_header;
  logic [LINKS-1:0][SLOT_BITS-1:0] intake_slot;
  logic [LINKS-1:0]               intake_slot_valid;
  logic [LINKS-1:0]               intake_ready = '0;
  logic                           op_valid = 1'b0;
  logic                           op_retire = 1'b0;
  logic [CONTEXT_BITS-1:0]        op_context = '0;
  cell_header_t                   op_header = '0;
  logic [SLOT_BITS-1:0]           op_slot = '0;
  logic                           op_slot_valid = 1'b0;
  logic [SLOT_BITS-1:0]           op_retire_head = '0;
  logic [STAMP_BITS-1:0]          op_retire_stamp = '0;
  context_state_t                 op_state = '0;
  context_state_t                 op_result;
  logic [7:0]                     timeout_ticks = 8'(TIMEOUT_DEFAULT_TICKS);
  logic                           retire_valid;
  logic [CONTEXT_BITS-1:0]        retire_context;
  logic [SLOT_BITS-1:0]           retire_head;
  logic [STAMP_BITS-1:0]          retire_stamp;
  logic                           retire_ready = 1'b0;
  logic                           frame_valid;
  frame_t                         frame;
  logic [1:0]                     free_valid = '0;
  logic [1:0][SLOT_BITS-1:0]      free_slot = '0;
  logic [1:0]                     free_ready;
  logic                           free_chain_valid = 1'b0;
  logic [SLOT_BITS-1:0]           free_chain_head = '0;
  logic [SLOT_BITS-1:0]           free_chain_tail = '0;
  logic [4:0]                     free_chain_cells = '0;
  logic                           free_chain_ready;
  logic                           next_write_valid;
  logic [SLOT_BITS-1:0]           next_write_slot;
  logic [SLOT_BITS-1:0]           next_write_value;
  logic                           cell_read_enable = 1'b0;
  logic [SLOT_BITS-1:0]           cell_read_slot = '0;
  logic [ROW_BITS-1:0]            cell_read_row;
  logic                           ready;
  logic [SLOT_BITS:0]             free_slots;
  logic [COUNTERS-1:0]            count_increment;
  logic [PRIORITY_BITS-1:0]       count_priority;
  logic                           trace_valid;
  trace_record_t                  trace_record;

  fic_cellbuf dut (.*);

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // streams of cells, one context each
  logic [CONTEXT_BITS-1:0] stream_context [STREAMS];
  int                      stream_link [STREAMS];
  logic [7:0]              stream_sequence [STREAMS];
  int                      stream_frame [STREAMS];
  logic [CELL_BITS-1:0]    stream_cells [STREAMS][$];
  bit                      strict_context [logic [CONTEXT_BITS-1:0]];
  int                      expected_frames [logic [CONTEXT_BITS-1:0]][$];
  int                      last_frame [logic [CONTEXT_BITS-1:0]];

  function automatic logic [CELL_BITS-1:0] make_cell(input int stream, input bit first,
                                                     input bit last, input int byte_count,
                                                     input int frame_id, input int index);
    cell_header_t header;
    logic [CELL_BITS-1:0] cell_data;
    header = '0;
    header.source          = stream_context[stream][CONTEXT_BITS-1:PRIORITY_BITS];
    header.priority_level  = stream_context[stream][PRIORITY_BITS-1:0];
    header.sequence_number = stream_sequence[stream];
    header.first           = first;
    header.last            = last;
    header.byte_count      = 6'(byte_count);
    for (int word = 0; word < CELL_BITS / 32; word++) cell_data[32*word +: 32] = $urandom;
    cell_data[511:448] = header;
    cell_data[447:432] = 16'(frame_id);
    cell_data[431:424] = 8'(index);
    cell_data[423:408] = stream_context[stream];
    return cell_data;
  endfunction

  // add one cell to a stream
  task automatic add_cell(input int stream, input bit first, input bit last, input int byte_count,
                          input int frame_id, input int index);
    stream_cells[stream].push_back(make_cell(stream, first, last, byte_count, frame_id, index));
    stream_sequence[stream]++;
  endtask

  // add a frame, expected at egress when good is set
  task automatic add_frame(input int stream, input int cells, input int last_bytes, input bit good);
    int frame_id;
    frame_id = stream_frame[stream];
    stream_frame[stream]++;
    for (int index = 0; index < cells; index++)
      add_cell(stream, index == 0, index == cells - 1, index == cells - 1 ? last_bytes : 56,
               frame_id, index);
    if (good) expected_frames[stream_context[stream]].push_back(frame_id);
  endtask

  task automatic open_stream(input int stream, input logic [CONTEXT_BITS-1:0] context_number,
                             input int link, input bit strict);
    stream_context[stream]  = context_number;
    stream_link[stream]     = link;
    stream_sequence[stream] = 8'($urandom);
    stream_frame[stream]    = 1;
    strict_context[context_number] = strict;
    last_frame[context_number] = 0;
  endtask

  // link senders
  logic [CELL_BITS-1:0] link_queue [LINKS][$];
  logic [CELL_BITS-1:0] sent_cells [LINKS][$];
  int                   beat_number [LINKS];
  int                   gap_percent = 20;

  // move stream cells onto their links, interleaved
  task automatic release_streams();
    bit moved;
    do begin
      moved = 1'b0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream_cells[stream].size() != 0) begin
          link_queue[stream_link[stream]].push_back(stream_cells[stream].pop_front());
          moved = 1'b1;
        end
      end
    end while (moved);
  endtask

  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (link_beat_valid[link] && link_beat_ready[link]) begin
        if (beat_number[link] == 3) begin
          sent_cells[link].push_back(link_queue[link].pop_front());
          beat_number[link] = 0;
        end else begin
          beat_number[link]++;
        end
      end
      if (link_queue[link].size() != 0 && $urandom_range(99) >= gap_percent) begin
        link_beat_valid[link] <= 1'b1;
        link_beat_data[link]  <= link_queue[link][0][CELL_BITS - 1 - 128 * beat_number[link] -: 128];
      end else begin
        link_beat_valid[link] <= 1'b0;
      end
    end
  end

  // context role: lookahead queues and a context table
  typedef struct packed {
    cell_header_t         header;
    logic [SLOT_BITS-1:0] slot;
    logic                 slot_valid;
  } intake_t;

  intake_t              lookahead [LINKS][$];
  logic [CELL_BITS-1:0] slot_cell [SLOTS];
  context_state_t       context_table [logic [CONTEXT_BITS-1:0]];
  int                   cycle = 0;
  int                   op_cycle = -100;
  logic [CONTEXT_BITS-1:0] writeback_context;
  int                   next_link = 0;
  int                   no_slot_cells = 0;
  int                   retires_issued = 0;
  int                   ready_percent = 90;
  bit                   stale_retire = 1'b0;
  logic [CONTEXT_BITS-1:0] stale_context;

  function automatic logic [CONTEXT_BITS-1:0] header_context(input cell_header_t header);
    return {header.source, header.priority_level};
  endfunction

  function automatic context_state_t state_of(input logic [CONTEXT_BITS-1:0] context_number);
    if (context_table.exists(context_number)) return context_table[context_number];
    return '0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // take cells into the lookahead queues
    for (int link = 0; link < LINKS; link++) begin
      if (intake_valid[link] && intake_ready[link]) begin
        logic [CELL_BITS-1:0] cell_data;
        intake_t entry;
        check(sent_cells[link].size() != 0, $sformatf("link %0d intake without a sent cell", link));
        cell_data = sent_cells[link].pop_front();
        check(intake_header[link] == cell_data[511:448], $sformatf("link %0d intake header", link));
        entry = '{header: intake_header[link], slot: intake_slot[link],
                  slot_valid: intake_slot_valid[link]};
        if (intake_slot_valid[link]) slot_cell[intake_slot[link]] = cell_data;
        else no_slot_cells++;
        lookahead[link].push_back(entry);
      end
    end
    for (int link = 0; link < LINKS; link++)
      intake_ready[link] <= lookahead[link].size() < LOOKAHEAD - 1 && $urandom_range(99) < ready_percent;

    // write back the previous result
    if (cycle == op_cycle + 2) context_table[writeback_context] = op_result;

    // issue one operation every four clocks, retires first
    op_valid     <= 1'b0;
    retire_ready <= 1'b0;
    if (ready && cycle >= op_cycle + OP_CLOCKS) begin
      if (stale_retire) begin
        // retire a frame that the context no longer holds
        context_state_t state;
        state = state_of(stale_context);
        op_valid        <= 1'b1;
        op_retire       <= 1'b1;
        op_context      <= stale_context;
        op_retire_head  <= state.head;
        op_retire_stamp <= state.stamp + 1'b1;
        op_state        <= state;
        writeback_context = stale_context;
        op_cycle = cycle;
        stale_retire = 1'b0;
      end else if (retire_valid) begin
        op_valid        <= 1'b1;
        op_retire       <= 1'b1;
        op_context      <= retire_context;
        op_retire_head  <= retire_head;
        op_retire_stamp <= retire_stamp;
        op_state        <= state_of(retire_context);
        retire_ready    <= 1'b1;
        writeback_context = retire_context;
        op_cycle = cycle;
        retires_issued++;
      end else begin
        for (int attempt = 0; attempt < LINKS; attempt++) begin
          int link;
          link = (next_link + attempt) % LINKS;
          if (cycle >= op_cycle + OP_CLOCKS && lookahead[link].size() != 0) begin
            intake_t entry;
            entry = lookahead[link].pop_front();
            op_valid      <= 1'b1;
            op_retire     <= 1'b0;
            op_context    <= header_context(entry.header);
            op_header     <= entry.header;
            op_slot       <= entry.slot;
            op_slot_valid <= entry.slot_valid;
            op_state      <= state_of(header_context(entry.header));
            writeback_context = header_context(entry.header);
            op_cycle  = cycle;
            next_link = (link + 1) % LINKS;
          end
        end
      end
    end
  end

  // counters and trace
  int counts [COUNTERS];
  int trace_counts [16];

  always @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++)
      if (count_increment[index]) counts[index]++;
    if (trace_valid) trace_counts[trace_record.event_type]++;
  end

  // egress role: mirror next pointers, drain frames, free slots
  logic [SLOT_BITS-1:0] next_copy [SLOTS];
  frame_t               frame_queue [$];
  logic [SLOT_BITS-1:0] pending_frees [$];
  bit                   drain_enable = 1'b1;
  bit                   draining = 1'b0;
  bit                   flood = 1'b0;
  bit                   ignore_free_ready = 1'b0;
  int                   held_clocks = 0;
  int                   frames_drained = 0;
  int                   frames_delivered [logic [CONTEXT_BITS-1:0]];

  always @(posedge clk) begin
    if (next_write_valid) next_copy[next_write_slot] = next_write_value;
    if (frame_valid) frame_queue.push_back(frame);
  end

  // release up to two frees per clock, often both at once, each where the free list has room
  always @(posedge clk) begin
    free_valid <= '0;
    if (pending_frees.size() != 0 && free_ready != '1) held_clocks++;
    if (pending_frees.size() >= 2 || (pending_frees.size() == 1 && $urandom_range(3) == 0)) begin
      for (int port = 0; port < 2; port++) begin
        if (pending_frees.size() != 0 && (free_ready[port] || ignore_free_ready)) begin
          free_valid[port] <= 1'b1;
          free_slot[port]  <= pending_frees.pop_front();
        end
      end
    end
  end

  // check one frame from the slot records, and from the rows when read
  task automatic check_frame(input frame_t drained, input bit read_rows);
    logic [SLOT_BITS-1:0] slot;
    logic [CONTEXT_BITS-1:0] context_number;
    int frame_id;
    int bytes;
    context_number = {drained.source, drained.priority_level};
    slot  = drained.head;
    bytes = 0;
    frame_id = int'(slot_cell[slot][447:432]);
    for (int index = 0; index < int'(drained.cells); index++) begin
      logic [CELL_BITS-1:0] cell_data;
      cell_header_t header;
      cell_data   = slot_cell[slot];
      header = cell_data[511:448];
      if (read_rows) begin
        logic [CELL_BITS-1:0] read_cell;
        bit clean;
        cell_read_enable <= 1'b1;
        cell_read_slot   <= slot;
        @(posedge clk);
        cell_read_enable <= 1'b0;
        @(posedge clk);
        clean = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
          ecc_result_t result;
          result = ecc_decode64(cell_read_row[72*lane +: 72]);
          read_cell[64*lane +: 64] = result.data;
          if (result.corrected || result.uncorrectable) clean = 1'b0;
        end
        check(clean && read_cell == cell_data, $sformatf("row of slot %0d", slot));
      end
      check(int'(cell_data[447:432]) == frame_id && int'(cell_data[431:424]) == index
            && cell_data[423:408] == context_number,
            $sformatf("cell %0d of frame at slot %0d belongs to it", index, drained.head));
      check(header.first == (index == 0) && header.last == (index == int'(drained.cells) - 1),
            $sformatf("first and last flags of cell %0d at slot %0d", index, slot));
      bytes += int'(header.byte_count);
      if (index == int'(drained.cells) - 1) begin
        check(slot == drained.tail, $sformatf("frame at slot %0d ends at its tail", drained.head));
      end
      if (read_rows) pending_frees.push_back(slot);
      slot = next_copy[slot];
    end
    check(bytes == int'(drained.bytes), $sformatf("frame at slot %0d bytes %0d, cells say %0d",
                                                  drained.head, drained.bytes, bytes));
    check(frame_id > last_frame[context_number],
          $sformatf("context %h frame %0d after %0d", context_number, frame_id,
                    last_frame[context_number]));
    last_frame[context_number] = frame_id;
    if (strict_context[context_number]) begin
      int expected;
      expected = expected_frames[context_number].size() != 0
               ? expected_frames[context_number].pop_front() : -1;
      check(frame_id == expected, $sformatf("context %h delivered frame %0d, expected %0d",
                                            context_number, frame_id, expected));
    end
    if (frames_delivered.exists(context_number)) frames_delivered[context_number]++;
    else frames_delivered[context_number] = 1;
  endtask

  initial begin : egress
    forever begin
      @(posedge clk);
      if (drain_enable && frame_queue.size() != 0) begin
        frame_t drained;
        draining = 1'b1;
        drained  = frame_queue.pop_front();
        frames_drained++;
        if (flood) begin
          // free every slot of the frame at once, faster than any lane reads rows
          logic [SLOT_BITS-1:0] slot;
          check_frame(drained, 1'b0);
          slot = drained.head;
          for (int index = 0; index < int'(drained.cells); index++) begin
            pending_frees.push_back(slot);
            slot = next_copy[slot];
          end
        end else if (frames_drained % 5 == 0) begin
          // free every fifth frame as one chain, as a port quota drop does
          check_frame(drained, 1'b0);
          free_chain_valid <= 1'b1;
          free_chain_head  <= drained.head;
          free_chain_tail  <= drained.tail;
          free_chain_cells <= drained.cells;
          do @(posedge clk); while (!free_chain_ready);

          // hold valid for a second chain straight after, every tenth frame
          if (frames_drained % 10 == 0 && frame_queue.size() != 0) begin
            drained = frame_queue.pop_front();
            frames_drained++;
            check_frame(drained, 1'b0);
            free_chain_head  <= drained.head;
            free_chain_tail  <= drained.tail;
            free_chain_cells <= drained.cells;
            do @(posedge clk); while (!free_chain_ready);
          end
          free_chain_valid <= 1'b0;
        end else begin
          check_frame(drained, 1'b1);
        end
        draining = 1'b0;
      end
    end
  end

  // The free list holds one chain, so it cannot take another in the clock after it took one.
  logic chain_taken = 1'b0;

  always @(posedge clk) begin
    if (chain_taken && free_chain_ready)
      check(1'b0, "free_chain_ready high in the clock after a chain was taken");
    chain_taken <= free_chain_valid && free_chain_ready;
  end

  // wait until every cell is through and every frame drained
  task automatic wait_idle(input bit all_slots_free = 1'b1);
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      if (link_queue[0].size() == 0 && link_queue[1].size() == 0 && sent_cells[0].size() == 0
          && sent_cells[1].size() == 0 && lookahead[0].size() == 0 && lookahead[1].size() == 0
          && intake_valid == '0 && !retire_valid
          && (!drain_enable || (frame_queue.size() == 0 && !draining && pending_frees.size() == 0
                                && (!all_slots_free || free_slots == (SLOT_BITS+1)'(SLOTS)))))
        quiet++;
      else
        quiet = 0;
    end
  endtask

  int expected_counts [COUNTERS];

  task automatic check_counters(input string phase);
    foreach (expected_counts[index])
      check(counts[index] == expected_counts[index],
            $sformatf("%s: counter %0d is %0d, expected %0d", phase, index, counts[index],
                      expected_counts[index]));
  endtask

  task automatic check_expected_drained(input string phase);
    foreach (expected_frames[context_number])
      check(expected_frames[context_number].size() == 0,
            $sformatf("%s: context %h has %0d frames not delivered", phase, context_number,
                      expected_frames[context_number].size()));
  endtask

  // trace records against counters
  task automatic check_trace_counts(input string phase);
    check(trace_counts[EVENT_CELL] == counts[COUNT_CELLS_ACCEPTED], {phase, ": cell trace records"});
    check(trace_counts[EVENT_FRAME_QUEUED] == counts[COUNT_FRAMES_QUEUED], {phase, ": frame trace records"});
    check(trace_counts[EVENT_RETIRE] == counts[COUNT_RETIRES], {phase, ": retire trace records"});
    check(trace_counts[EVENT_DROP] == counts[COUNT_DROP_SEQUENCE] + counts[COUNT_DROP_ORPHAN]
          + counts[COUNT_DROP_OVERSIZE] + counts[COUNT_DROP_BUFFER_FULL] + counts[COUNT_DROP_TIMEOUT],
          {phase, ": drop trace records"});
  endtask

  // watchdog
  initial begin
    repeat (TIME_LIMIT_CLOCKS) @(posedge clk);
    check(1'b0, "time limit reached");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "cellbuf smoke test timed out");
  end

  initial begin : main
    int good_frames;
    int good_cells;
    int snapshot [COUNTERS];
    int frames_before;
    int clocks;
    context_state_t before_state;

    // reset and free list build
    $display("cellbuf: reset");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    clocks = 0;
    while (!ready) begin
      @(posedge clk);
      clocks++;
    end
    check(clocks >= SLOTS && clocks < SLOTS + 16, $sformatf("ready after %0d clocks", clocks));
    @(posedge clk);
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after reset", free_slots));

    // good frames on eight contexts, both links
    $display("cellbuf: good frames");
    good_frames = 0;
    good_cells  = 0;
    for (int stream = 0; stream < 8; stream++)
      open_stream(stream, {13'(stream * 997 + 5), 3'(stream)}, stream % LINKS, 1'b1);
    for (int round = 0; round < 6; round++) begin
      for (int stream = 0; stream < 8; stream++) begin
        int cells;
        cells = (round == 0) ? 1 : (round == 1) ? 28 : $urandom_range(1, 28);
        add_frame(stream, cells, cells == 28 ? 6 : $urandom_range(1, 56), 1'b1);
        good_frames++;
        good_cells += cells;
      end
    end
    release_streams();
    wait_idle();
    expected_counts[COUNT_CELLS_ACCEPTED] = good_cells;
    expected_counts[COUNT_FRAMES_QUEUED]  = good_frames;
    check_counters("good frames");
    check_expected_drained("good frames");
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after good frames", free_slots));
    $display("cellbuf: %0d frames drained", frames_drained);

    // rule cases, one context each
    $display("cellbuf: reassembly rules");
    open_stream(8, 16'h0101, 0, 1'b1);
    open_stream(9, 16'h0202, 1, 1'b1);
    open_stream(10, 16'h0303, 0, 1'b1);
    open_stream(11, 16'h0404, 1, 1'b1);

    // sequence gap: two cells appended, then two orphans after the gap
    add_cell(8, 1'b1, 1'b0, 56, 1, 0);
    add_cell(8, 1'b0, 1'b0, 56, 1, 1);
    stream_sequence[8]++;
    add_cell(8, 1'b0, 1'b0, 56, 1, 3);
    add_cell(8, 1'b0, 1'b1, 20, 1, 4);
    stream_frame[8] = 2;
    add_frame(8, 3, 30, 1'b1);

    // first cell with a frame open: two cells dropped, the new frame kept
    add_cell(9, 1'b1, 1'b0, 56, 1, 0);
    add_cell(9, 1'b0, 1'b0, 56, 1, 1);
    stream_frame[9] = 2;
    add_frame(9, 3, 40, 1'b1);

    // 29 cells, then 28 cells of exactly 1518 bytes, then 1519 bytes
    add_frame(10, 29, 1, 1'b0);
    add_frame(10, 28, 6, 1'b1);
    add_frame(10, 28, 7, 1'b0);
    add_frame(10, 2, 9, 1'b1);

    // short middle cell: frame dropped, rest discarded silently, then a good frame
    add_cell(11, 1'b1, 1'b0, 56, 1, 0);
    add_cell(11, 1'b0, 1'b0, 40, 1, 1);
    add_cell(11, 1'b0, 1'b0, 56, 1, 2);
    add_cell(11, 1'b0, 1'b1, 10, 1, 3);
    stream_frame[11] = 2;
    add_frame(11, 2, 56, 1'b1);
    add_frame(11, 1, 0, 1'b0);
    add_frame(11, 1, 57, 1'b0);
    add_frame(11, 1, 56, 1'b1);

    release_streams();
    wait_idle();
    expected_counts[COUNT_SEQUENCE_GAPS]    += 1;
    expected_counts[COUNT_DROP_SEQUENCE]    += 1;
    expected_counts[COUNT_DROP_ORPHAN]      += 2 + 1;
    expected_counts[COUNT_DROPPED_CELLS]    += 2;
    expected_counts[COUNT_DROP_OVERSIZE]    += 1 + 1 + 1 + 2;
    expected_counts[COUNT_FRAMES_QUEUED]    += 1 + 1 + 2 + 2;
    expected_counts[COUNT_CELLS_ACCEPTED]   += (2 + 3) + (2 + 3) + (27 + 28 + 27 + 2) + (1 + 2 + 1);
    check_counters("reassembly rules");
    check_expected_drained("reassembly rules");
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after rule cases", free_slots));

    // partial frame retired by timeout, then an orphan and a good frame
    $display("cellbuf: timeout");
    open_stream(12, 16'h0505, 1, 1'b1);
    add_cell(12, 1'b1, 1'b0, 56, 1, 0);
    add_cell(12, 1'b0, 1'b0, 56, 1, 1);
    release_streams();
    wait_idle(1'b0);
    check(free_slots == (SLOT_BITS+1)'(SLOTS - 2), $sformatf("free slots %0d with a partial frame", free_slots));
    before_state  = state_of(16'h0505);
    stale_context = 16'h0505;
    stale_retire  = 1'b1;
    wait (!stale_retire);
    repeat (4) @(posedge clk);
    check(state_of(16'h0505) == before_state && before_state.open,
          "a retire with another stamp leaves the frame open");
    timeout_ticks = 8'd2;
    repeat (4 * TICK_CLOCKS) @(posedge clk);
    wait_idle();
    check(retires_issued == 1, $sformatf("%0d retires issued", retires_issued));
    add_cell(12, 1'b0, 1'b1, 56, 1, 2);
    stream_frame[12] = 2;
    add_frame(12, 4, 12, 1'b1);
    release_streams();
    wait_idle();
    timeout_ticks = 8'(TIMEOUT_DEFAULT_TICKS);
    expected_counts[COUNT_RETIRES]        += 2;
    expected_counts[COUNT_DROP_TIMEOUT]   += 1;
    expected_counts[COUNT_DROP_ORPHAN]    += 1;
    expected_counts[COUNT_DROPPED_CELLS]  += 1;
    expected_counts[COUNT_FRAMES_QUEUED]  += 1;
    expected_counts[COUNT_CELLS_ACCEPTED] += 2 + 4;
    check_counters("timeout");
    check_expected_drained("timeout");
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after timeout", free_slots));

    // fill the buffer with egress stopped
    $display("cellbuf: buffer full");
    open_stream(13, 16'h0606, 0, 1'b0);
    foreach (snapshot[index]) snapshot[index] = counts[index];
    frames_before = frames_drained;
    drain_enable  = 1'b0;
    gap_percent   = 0;
    ready_percent = 100;
    for (int count = 0; count < 430; count++) add_frame(13, 5, 33, 1'b0);
    release_streams();
    wait_idle();
    check(free_slots <= 4, $sformatf("free slots %0d with egress stopped", free_slots));
    drain_enable = 1'b1;
    wait_idle();
    check(no_slot_cells > 0, $sformatf("%0d cells found the free list empty", no_slot_cells));
    check(counts[COUNT_DROP_BUFFER_FULL] > snapshot[COUNT_DROP_BUFFER_FULL],
          $sformatf("%0d buffer full drops", counts[COUNT_DROP_BUFFER_FULL]));
    check(counts[COUNT_FRAMES_QUEUED] - snapshot[COUNT_FRAMES_QUEUED] == frames_drained - frames_before,
          "every queued frame drained");
    check(frames_drained - frames_before == SLOTS / 5,
          $sformatf("%0d frames held while egress stopped", frames_drained - frames_before));
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after buffer full", free_slots));
    $display("cellbuf: %0d cells without a slot, %0d buffer full drops", no_slot_cells,
             counts[COUNT_DROP_BUFFER_FULL] - snapshot[COUNT_DROP_BUFFER_FULL]);

    check_trace_counts("buffer full");

    // frees at two per clock against a drain of one per clock
    $display("cellbuf: free flood");
    ignore_free_ready = $test$plusargs("ignore_free_ready");
    open_stream(13, 16'h0B0B, 0, 1'b1);
    foreach (snapshot[index]) snapshot[index] = counts[index];
    drain_enable = 1'b0;
    good_frames  = 0;
    for (int count = 0; count < 80; count++) begin
      add_frame(13, 5, 33, 1'b1);
      good_frames++;
    end
    release_streams();
    wait_idle(1'b0);
    check(free_slots == (SLOT_BITS+1)'(SLOTS - 400), $sformatf("free slots %0d before the flood", free_slots));
    held_clocks  = 0;
    flood        = 1'b1;
    drain_enable = 1'b1;
    wait_idle();
    flood = 1'b0;
    check(counts[COUNT_FRAMES_QUEUED] - snapshot[COUNT_FRAMES_QUEUED] == good_frames,
          "every flood frame queued");
    check_expected_drained("free flood");
    check(held_clocks > 0, "free list held the lanes off");
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after the flood", free_slots));
    $display("cellbuf: 400 slots freed, lanes held off in %0d clocks", held_clocks);

    // many short frames keep the partial-frame table busy under the scanner
    $display("cellbuf: short frames");
    foreach (snapshot[index]) snapshot[index] = counts[index];
    for (int stream = 0; stream < 4; stream++)
      open_stream(stream, {13'(stream + 4000), 3'(7 - stream)}, stream % LINKS, 1'b1);
    good_frames = 0;
    for (int count = 0; count < 1500; count++) begin
      for (int stream = 0; stream < 4; stream++) begin
        add_frame(stream, 2, $urandom_range(1, 56), 1'b1);
        good_frames++;
      end
    end
    release_streams();
    wait_idle();
    check(counts[COUNT_FRAMES_QUEUED] - snapshot[COUNT_FRAMES_QUEUED] == good_frames,
          $sformatf("%0d short frames queued", counts[COUNT_FRAMES_QUEUED] - snapshot[COUNT_FRAMES_QUEUED]));
    check_expected_drained("short frames");
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after short frames", free_slots));

    // reset in the middle of traffic, then good frames again
    $display("cellbuf: reset in traffic");
    gap_percent   = 20;
    ready_percent = 90;
    open_stream(14, 16'h0707, 0, 1'b0);
    open_stream(15, 16'h0808, 1, 1'b0);
    for (int count = 0; count < 40; count++) begin
      add_frame(14, $urandom_range(1, 28), 56, 1'b0);
      add_frame(15, $urandom_range(1, 28), 56, 1'b0);
    end
    release_streams();
    repeat (1500) @(posedge clk);
    drain_enable = 1'b0;
    wait (!draining);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    for (int link = 0; link < LINKS; link++) begin
      link_queue[link].delete();
      sent_cells[link].delete();
      lookahead[link].delete();
      beat_number[link] = 0;
    end
    frame_queue.delete();
    pending_frees.delete();
    context_table.delete();
    foreach (trace_counts[index]) trace_counts[index] = 0;
    foreach (counts[index]) counts[index] = 0;
    @(posedge clk);
    rst_n <= 1'b1;
    clocks = 0;
    while (!ready) begin
      @(posedge clk);
      clocks++;
    end
    check(clocks >= SLOTS && clocks < SLOTS + 16, $sformatf("ready after %0d clocks", clocks));
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after reset", free_slots));
    drain_enable = 1'b1;
    open_stream(14, 16'h0909, 0, 1'b1);
    open_stream(15, 16'h0A0A, 1, 1'b1);
    good_frames = 0;
    good_cells  = 0;
    for (int count = 0; count < 20; count++) begin
      for (int stream = 14; stream < 16; stream++) begin
        int cells;
        cells = $urandom_range(1, 27);
        add_frame(stream, cells, $urandom_range(1, 56), 1'b1);
        good_frames++;
        good_cells += cells;
      end
    end
    release_streams();
    wait_idle();
    check(counts[COUNT_FRAMES_QUEUED] == good_frames && counts[COUNT_CELLS_ACCEPTED] == good_cells,
          $sformatf("%0d frames of %0d cells after reset", counts[COUNT_FRAMES_QUEUED],
                    counts[COUNT_CELLS_ACCEPTED]));
    check_expected_drained("reset in traffic");
    check(free_slots == (SLOT_BITS+1)'(SLOTS), $sformatf("free slots %0d after reset in traffic", free_slots));
    check_trace_counts("after reset");


    $display("cellbuf: %0d frames drained in all", frames_drained);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cellbuf smoke test failed");
    $finish;
  end

endmodule
