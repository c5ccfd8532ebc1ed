// Trace unit testbench

`timescale 1ns / 1ps

module tb_trace;
  import fic_pkg::*;

  localparam int INPUTS = 9;
  localparam int DEPTH  = 2048;
  localparam int SWEEP_WAIT = DEPTH + 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic [INPUTS-1:0]          record_valid = '0;
  trace_record_t [INPUTS-1:0] record = '0;
  logic                       capture_enable = 1'b0;
  logic                       clear = 1'b0;
  logic [1:0]                 trigger_enable = '0;
  logic                       sequence_mode = 1'b0;
  logic [1:0][31:0]           trigger_match = '0;
  logic [1:0][31:0]           trigger_mask = '0;
  logic [1:0][10:0]           trigger_post = '0;
  logic                       stopped;
  logic [10:0]                write_index;
  logic                       wrapped;
  logic [1:0]                 trigger_matched;
  logic                       firing_lost;
  logic [10:0]                firing_row;
  logic                       read_request = 1'b0;
  logic [10:0]                read_index = '0;
  logic                       read_done;
  logic [71:0]                read_data;

  fic_trace #(.INPUTS(INPUTS), .DEPTH(DEPTH)) dut (.*);

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input string name, input bit condition);
    if (condition && errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
    errors = 0;
  endtask

  task automatic error(input string message);
    $display("ERROR %s", message);
    errors++;
  endtask

  // Core clocks since the reset ended, counted as the stamp counts them
  int clock_count = 0;

  always @(posedge clk) if (rst_n) clock_count++;

  // ---------------------------------------------------------------------
  // Offers and their log

  typedef struct {
    trace_record_t record;
    int            unit;
    int            clock;
    bit            live;
  } offer_t;

  offer_t offers [$];
  bit     staged [INPUTS];
  int     serial = 1;

  // Contexts the triggers look for: trigger 0 the upper byte, trigger 1 the lower byte
  localparam logic [15:0] CONTEXT_A    = 16'hA500;
  localparam logic [15:0] CONTEXT_B    = 16'h003C;
  localparam logic [15:0] CONTEXT_AB   = 16'hA53C;
  localparam logic [15:0] CONTEXT_NONE = 16'h1111;

  localparam logic [31:0] MATCH_A = {8'h00, CONTEXT_A, 8'h00};
  localparam logic [31:0] MASK_A  = {8'h00, 16'hFF00, 8'h00};
  localparam logic [31:0] MATCH_B = {8'h00, CONTEXT_B, 8'h00};
  localparam logic [31:0] MASK_B  = {8'h00, 16'h00FF, 8'h00};
  localparam logic [31:0] MATCH_MARKER = {EVENT_NONE, 4'hF, 16'h0, 8'h0};

  // Stage one record on a unit for the next clock edge
  function automatic int stage(input int unit, input logic [15:0] context_number);
    trace_record_t value;
    value = '0;
    value.event_type     = trace_event_t'(1 + unit % 10);
    value.detail         = 4'(unit);
    value.context_number = context_number;
    value.slot           = 11'(unit);
    value.extra          = 13'(serial);
    record[unit]         = value;
    record_valid[unit]   = 1'b1;
    staged[unit]         = 1'b1;
    serial++;
    return serial - 1;
  endfunction

  // Log the staged records in queue order, wait a clock and drop the valids
  task automatic step();
    for (int unit = 0; unit < INPUTS; unit++) begin
      if (staged[unit]) begin
        offer_t entry;
        entry.record = record[unit];
        entry.unit   = unit;
        entry.clock  = clock_count;
        entry.live   = capture_enable && !clear;
        offers.push_back(entry);
        staged[unit] = 1'b0;
      end
    end
    @(negedge clk);
    record_valid = '0;
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) step();
  endtask

  task automatic offer(input int unit, input logic [15:0] context_number, input int gap);
    void'(stage(unit, context_number));
    step();
    idle(gap);
  endtask

  // ---------------------------------------------------------------------
  // Register side, driven as the register block drives it

  task automatic write_control(input bit capture, input bit clear_ring, input bit [1:0] enables,
                               input bit sequence_on);
    capture_enable = capture;
    clear          = clear_ring;
    trigger_enable = enables;
    sequence_mode  = sequence_on;
    step();
    clear = 1'b0;
  endtask

  task automatic set_trigger(input int trigger, input logic [31:0] match, input logic [31:0] mask,
                             input int post);
    trigger_match[trigger] = match;
    trigger_mask[trigger]  = mask;
    trigger_post[trigger]  = 11'(post);
    step();
  endtask

  task automatic read_row(input int row, output logic [71:0] data);
    int clocks;
    read_request = 1'b1;
    read_index   = 11'(row);
    step();
    read_request = 1'b0;
    clocks = 0;
    while (!read_done) begin
      step();
      clocks++;
      if (clocks > 20) begin
        error($sformatf("no read reply for row %0d", row));
        break;
      end
    end
    step();
    data = read_data;
  endtask

  // Clear with the given mode and wait out the sweep
  task automatic clear_ring(input bit [1:0] enables, input bit sequence_on);
    write_control(1'b1, 1'b1, enables, sequence_on);
    idle(SWEEP_WAIT);
    offers.delete();
    serial = 1;
  endtask

  // ---------------------------------------------------------------------
  // Reference model

  function automatic bit trigger_hit(input int trigger, input trace_record_t value, input bit [1:0] enables);
    logic [71:0] bits;
    bits = value;
    return enables[trigger]
           && ((bits[47:16] ^ trigger_match[trigger]) & trigger_mask[trigger]) == '0;
  endfunction

  // Find the firing offer by the trigger rules, with the mode latched at the last clear.
  function automatic int predict(input bit sequence_on, input bit [1:0] enables, output bit [1:0] matched,
                                 output int trigger);
    int armed_clock;
    armed_clock = -1;
    matched = '0;
    trigger = -1;
    foreach (offers[i]) begin
      bit match0;
      bit match1;
      if (!offers[i].live) continue;
      match0 = trigger_hit(0, offers[i].record, enables);
      match1 = trigger_hit(1, offers[i].record, enables);
      if (!sequence_on) begin
        if (match0 || match1) begin
          trigger = match0 ? 0 : 1;
          matched[trigger] = 1'b1;
          return i;
        end
      end else if (armed_clock < 0) begin
        if (match0) begin
          armed_clock = offers[i].clock;
          matched[0] = 1'b1;
        end
      end else if (match1 && offers[i].clock > armed_clock) begin
        trigger = 1;
        matched[1] = 1'b1;
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int find_serial(input int value);
    foreach (offers[i]) if (int'(offers[i].record.extra) == value) return i;
    return -1;
  endfunction

  // Accept a stamp taken within a few clocks of the offer.
  function automatic bit stamp_ok(input logic [23:0] stamp, input int clock);
    return int'(stamp) >= (clock - 2) / 16 && int'(stamp) <= (clock + 4) / 16;
  endfunction

  task automatic expect_status(input string label, input bit stop, input int index, input bit wrap,
                               input bit [1:0] matched, input bit lost, input int row);
    if (stopped !== stop) error($sformatf("%s: stopped %0b, expected %0b", label, stopped, stop));
    if (write_index !== 11'(index))
      error($sformatf("%s: write index %0d, expected %0d", label, write_index, index));
    if (wrapped !== wrap) error($sformatf("%s: wrapped %0b, expected %0b", label, wrapped, wrap));
    if (trigger_matched !== matched)
      error($sformatf("%s: matched %b, expected %b", label, trigger_matched, matched));
    if (firing_lost !== lost) error($sformatf("%s: firing lost %0b, expected %0b", label, firing_lost, lost));
    if (firing_row !== 11'(row)) error($sformatf("%s: firing row %0d, expected %0d", label, firing_row, row));
  endtask

  // Check the ring and TRACE_STATUS after sparse traffic, whose records reach the ring in offer
  // order apart from records offered in one clock.
  task automatic check_sparse(input string label, input bit sequence_on, input bit [1:0] enables);
    int          live [$];
    int          fire;
    int          trigger;
    bit [1:0]    matched;
    int          total;
    int          written;
    int          fire_row;
    logic [71:0] data;

    foreach (offers[i]) if (offers[i].live) live.push_back(i);
    fire = predict(sequence_on, enables, matched, trigger);
    total = live.size();

    // Locate the firing record by its serial
    fire_row = -1;
    if (fire >= 0) begin
      foreach (live[k]) if (live[k] == fire) fire_row = k;
      if (firing_row < 11'(fire_row) || int'(firing_row) > fire_row + 8)
        error($sformatf("%s: firing row %0d, record offered as number %0d", label, firing_row, fire_row));
      fire_row = int'(firing_row);
      written = fire_row + int'(trigger_post[trigger]) + 1;
      if (written > total) error($sformatf("%s: only %0d records for POST %0d", label, total,
                                           trigger_post[trigger]));
    end else begin
      written = total;
    end
    $display("%s: %0d records offered, firing %0s, %0d written", label, total,
             fire < 0 ? "none" : $sformatf("trigger %0d at row %0d", trigger, fire_row), written);

    expect_status(label, fire >= 0, written % DEPTH, written >= DEPTH, matched, 1'b0,
                  fire < 0 ? 0 : fire_row);

    // Compare every row with the record that the order puts there
    for (int row = 0; row < (written < DEPTH ? written : DEPTH); row++) begin
      int position;
      int found;
      read_row(row, data);
      position = written <= DEPTH ? row : written - DEPTH + (row - written % DEPTH + DEPTH) % DEPTH;
      found = find_serial(int'(data[12:0]));
      if (found < 0 || data[47:0] !== offers[found].record[47:0]) begin
        error($sformatf("%s: row %0d holds %h, no such record", label, row, data));
        continue;
      end
      // records of one clock may come in any order
      if (offers[found].clock != offers[live[position]].clock)
        error($sformatf("%s: row %0d holds serial %0d, expected serial %0d", label, row,
                        offers[found].record.extra, offers[live[position]].record.extra));
      if (!stamp_ok(data[71:48], offers[found].clock))
        error($sformatf("%s: row %0d stamp %0d, offered at clock %0d", label, row, data[71:48],
                        offers[found].clock));
      if (fire >= 0 && row == fire_row && found != fire)
        error($sformatf("%s: firing row %0d holds serial %0d, not the firing record", label, row,
                        data[12:0]));
    end
  endtask

  // Offer records from a few units at once, each unit at most every other clock.
  task automatic sparse_traffic(input int count, input logic [15:0] context_number);
    for (int n = 0; n < count; n++) offer(n % INPUTS, context_number, 2);
  endtask

  // ---------------------------------------------------------------------
  // Traffic beyond what the ring takes

  int dropped_seen;

  task automatic heavy_traffic(input int clocks, input int percent);
    for (int c = 0; c < clocks; c++) begin
      for (int unit = 0; unit < INPUTS; unit++)
        if ($urandom_range(99) < percent) void'(stage(unit, CONTEXT_NONE));
      step();
    end
  endtask

  // Check rows 0 to the write index: every record once, per-unit order kept, markers counting
  // the rest. Returns the number of markers and their count.
  task automatic check_heavy(input string label, input int rows, input bit full_count,
                             output int markers);
    int          marker_sum;
    int          records;
    int          last_serial [INPUTS];
    bit          seen [8192];
    int          offered;
    logic [71:0] data;

    markers = 0;
    marker_sum = 0;
    records = 0;
    foreach (last_serial[u]) last_serial[u] = 0;
    for (int row = 0; row < rows; row++) begin
      int found;
      read_row(row, data);
      if (data[47:13] == {EVENT_NONE, 4'hF, 16'h0, 11'h0}) begin
        markers++;
        marker_sum += int'(data[12:0]);
        if (data[12:0] == 0) error($sformatf("%s: marker at row %0d counts nothing", label, row));
        continue;
      end
      found = find_serial(int'(data[12:0]));
      if (found < 0 || data[47:0] !== offers[found].record[47:0]) begin
        error($sformatf("%s: row %0d holds %h, no such record", label, row, data));
        continue;
      end
      if (seen[found]) error($sformatf("%s: serial %0d written twice", label, data[12:0]));
      seen[found] = 1'b1;
      if (int'(data[12:0]) < last_serial[offers[found].unit])
        error($sformatf("%s: unit %0d out of order at row %0d", label, offers[found].unit, row));
      last_serial[offers[found].unit] = int'(data[12:0]);
      if (!stamp_ok(data[71:48], offers[found].clock))
        error($sformatf("%s: row %0d stamp %0d, offered at clock %0d", label, row, data[71:48],
                        offers[found].clock));
      records++;
    end
    offered = 0;
    foreach (offers[i]) if (offers[i].live) offered++;
    $display("%s: %0d offered, %0d written, %0d markers counting %0d", label, offered, records,
             markers, marker_sum);
    if (full_count && records + marker_sum != offered)
      error($sformatf("%s: %0d written and %0d counted lost, %0d offered", label, records, marker_sum,
                      offered));
  endtask

  // ---------------------------------------------------------------------
  // Tests

  initial begin
    logic [71:0] data;
    int          row;
    int          markers;
    int          index_before;
    int          fire_serial;
    bit [1:0]    early;
    bit [1:0]    late;
    int          lost_branch;
    int          kept_branch;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset sweep
    $display("trace: nothing captured during the sweep after reset");
    capture_enable = 1'b1;
    trigger_enable = 2'b01;
    set_trigger(0, MATCH_A, MASK_A, 0);
    idle(10);
    offer(2, CONTEXT_A, 1000);
    offer(5, CONTEXT_A, 900);
    expect_status("reset sweep", 1'b0, 0, 1'b0, 2'b00, 1'b0, 0);
    idle(SWEEP_WAIT - 1900);
    offers.delete();
    serial = 1;
    offer(4, CONTEXT_NONE, 8);
    expect_status("after reset sweep", 1'b0, 1, 1'b0, 2'b00, 1'b0, 0);
    check("reset sweep discards records and fires nothing, capture starts after it", 1'b1);

    // trigger 0 alone
    $display("trace: trigger 0 alone, POST 0");
    set_trigger(0, MATCH_A, MASK_A, 0);
    set_trigger(1, MATCH_B, MASK_B, 5);
    clear_ring(2'b01, 1'b0);
    sparse_traffic(6, CONTEXT_NONE);
    offer(1, CONTEXT_B, 3);
    write_control(1'b0, 1'b0, 2'b01, 1'b0);
    idle(3);
    offer(6, CONTEXT_A, 3);
    write_control(1'b1, 1'b0, 2'b01, 1'b0);
    idle(3);
    sparse_traffic(3, CONTEXT_NONE);
    void'(stage(3, CONTEXT_A));
    step();
    early = trigger_matched;
    if (firing_row != 0 || firing_lost) error("firing row set before the record was written");
    step();
    late = trigger_matched;
    idle(3);
    sparse_traffic(5, CONTEXT_NONE);
    offer(2, CONTEXT_A, 3);
    idle(10);
    if (early != 2'b00 || late != 2'b01)
      error($sformatf("matched %b one clock and %b two clocks after the offer", early, late));
    check_sparse("trigger 0 alone", 1'b0, trigger_enable);
    check("trigger 0 alone with POST 0, matched two clocks after the offer", 1'b1);

    $display("trace: trigger 1 alone, POST 9");
    set_trigger(1, MATCH_B, MASK_B, 9);
    clear_ring(2'b10, 1'b0);
    sparse_traffic(4, CONTEXT_NONE);
    offer(0, CONTEXT_A, 2);
    sparse_traffic(3, CONTEXT_NONE);
    offer(7, CONTEXT_B, 2);
    sparse_traffic(14, CONTEXT_NONE);
    offer(5, CONTEXT_B, 2);
    idle(10);
    check_sparse("trigger 1 alone", 1'b0, trigger_enable);
    check("trigger 1 alone with POST 9", 1'b1);

    // both triggers
    $display("trace: both triggers, trigger 1 first");
    set_trigger(0, MATCH_A, MASK_A, 3);
    set_trigger(1, MATCH_B, MASK_B, 7);
    clear_ring(2'b11, 1'b0);
    sparse_traffic(5, CONTEXT_NONE);
    offer(4, CONTEXT_B, 2);
    sparse_traffic(2, CONTEXT_NONE);
    offer(3, CONTEXT_A, 2);
    sparse_traffic(10, CONTEXT_NONE);
    idle(10);
    check_sparse("both triggers, trigger 1 first", 1'b0, trigger_enable);
    check("both triggers enabled, trigger 1 fires with its own POST, later matches ignored",
          trigger_matched == 2'b10);

    $display("trace: both triggers match one record");
    clear_ring(2'b11, 1'b0);
    sparse_traffic(5, CONTEXT_NONE);
    offer(6, CONTEXT_AB, 2);
    sparse_traffic(8, CONTEXT_NONE);
    idle(10);
    check_sparse("both triggers on one record", 1'b0, trigger_enable);
    check("a record matching both triggers fires trigger 0", trigger_matched == 2'b01);

    $display("trace: matches offered in one clock");
    clear_ring(2'b11, 1'b0);
    sparse_traffic(4, CONTEXT_NONE);
    void'(stage(2, CONTEXT_B));
    void'(stage(6, CONTEXT_A));
    step();
    idle(4);
    sparse_traffic(10, CONTEXT_NONE);
    idle(10);
    check_sparse("matches in one clock", 1'b0, trigger_enable);
    check("the lowest unit number fires among matches of one clock", trigger_matched == 2'b10);

    $display("trace: trigger 0 disabled after it fired");
    clear_ring(2'b01, 1'b0);
    set_trigger(0, MATCH_A, MASK_A, 12);
    sparse_traffic(3, CONTEXT_NONE);
    offer(5, CONTEXT_A, 2);
    write_control(1'b1, 1'b0, 2'b00, 1'b0);
    sparse_traffic(16, CONTEXT_NONE);
    idle(10);
    check_sparse("trigger disabled after firing", 1'b0, 2'b01);
    check("capture stops after POST records with the trigger disabled after firing", 1'b1);

    // sequence mode
    $display("trace: sequence mode");
    set_trigger(0, MATCH_A, MASK_A, 4);
    set_trigger(1, MATCH_B, MASK_B, 5);
    clear_ring(2'b11, 1'b1);
    sparse_traffic(3, CONTEXT_NONE);
    offer(2, CONTEXT_B, 2);
    sparse_traffic(2, CONTEXT_NONE);
    void'(stage(1, CONTEXT_B));
    void'(stage(4, CONTEXT_AB));
    void'(stage(7, CONTEXT_B));
    step();
    early = trigger_matched;
    step();
    late = trigger_matched;
    idle(3);
    sparse_traffic(4, CONTEXT_NONE);
    offer(0, CONTEXT_A, 2);
    sparse_traffic(2, CONTEXT_NONE);
    if (early != 2'b00 || late != 2'b01 || stopped)
      error($sformatf("arming: matched %b then %b, stopped %0b", early, late, stopped));
    offer(8, CONTEXT_AB, 2);
    sparse_traffic(8, CONTEXT_NONE);
    idle(10);
    check_sparse("sequence mode", 1'b1, trigger_enable);
    check("sequence mode: trigger 0 arms, trigger 1 fires on a later clock only",
          trigger_matched == 2'b11);

    $display("trace: sequence mode, match of trigger 1 in the arming clock");
    clear_ring(2'b11, 1'b1);
    sparse_traffic(2, CONTEXT_NONE);
    void'(stage(0, CONTEXT_A));
    void'(stage(3, CONTEXT_B));
    step();
    idle(4);
    sparse_traffic(3, CONTEXT_NONE);
    offer(6, CONTEXT_B, 2);
    sparse_traffic(6, CONTEXT_NONE);
    idle(10);
    check_sparse("arming clock", 1'b1, trigger_enable);
    check("a trigger 1 match in the arming clock is ignored", trigger_matched == 2'b11);

    $display("trace: sequence mode written to 0 while armed");
    clear_ring(2'b11, 1'b1);
    sparse_traffic(2, CONTEXT_NONE);
    offer(3, CONTEXT_A, 2);
    write_control(1'b1, 1'b0, 2'b11, 1'b0);
    sparse_traffic(3, CONTEXT_NONE);
    if (trigger_matched != 2'b01 || stopped) error("mode write while armed changed the armed state");
    offer(5, CONTEXT_A, 2);
    sparse_traffic(2, CONTEXT_NONE);
    offer(7, CONTEXT_B, 2);
    sparse_traffic(7, CONTEXT_NONE);
    idle(10);
    check_sparse("mode written to 0 while armed", 1'b1, trigger_enable);
    check("a mode write while armed waits for the next clear", trigger_matched == 2'b11);

    $display("trace: mode 0 in force after the clear");
    clear_ring(2'b11, 1'b0);
    sparse_traffic(2, CONTEXT_NONE);
    offer(3, CONTEXT_A, 2);
    sparse_traffic(6, CONTEXT_NONE);
    idle(10);
    check_sparse("mode 0 after the clear", 1'b0, trigger_enable);
    check("the written mode takes effect at the clear", trigger_matched == 2'b01);

    $display("trace: sequence mode written to 1 without a clear");
    clear_ring(2'b11, 1'b0);
    write_control(1'b1, 1'b0, 2'b11, 1'b1);
    sparse_traffic(2, CONTEXT_NONE);
    offer(4, CONTEXT_B, 2);
    sparse_traffic(9, CONTEXT_NONE);
    idle(10);
    check_sparse("mode written to 1 without a clear", 1'b0, trigger_enable);
    check("a mode write alone leaves mode 0 in force", trigger_matched == 2'b10);

    $display("trace: clear while armed and while counting");
    clear_ring(2'b11, 1'b1);
    offer(3, CONTEXT_A, 2);
    if (trigger_matched != 2'b01) error("trigger 0 did not arm");
    clear_ring(2'b11, 1'b1);
    sparse_traffic(2, CONTEXT_NONE);
    offer(5, CONTEXT_B, 2);
    sparse_traffic(2, CONTEXT_NONE);
    if (trigger_matched != 2'b00 || stopped) error("arming kept across the clear");
    set_trigger(0, MATCH_A, MASK_A, 30);
    clear_ring(2'b01, 1'b0);
    offer(3, CONTEXT_A, 2);
    sparse_traffic(4, CONTEXT_NONE);
    clear_ring(2'b01, 1'b0);
    sparse_traffic(34, CONTEXT_NONE);
    idle(10);
    check_sparse("clear while counting", 1'b0, trigger_enable);
    check("a clear abandons the arming and the POST count", trigger_matched == 2'b00);

    // wrap with the largest POST
    $display("trace: wrap with POST 2047");
    set_trigger(0, MATCH_A, MASK_A, 2047);
    clear_ring(2'b01, 1'b0);
    for (int n = 0; n < 100; n++) offer(n % 2, CONTEXT_NONE, 1);
    if (write_index != 100 || wrapped) error("write index before the firing record");
    offer(2, CONTEXT_A, 1);
    // Record 1946 of this run goes to row 2047.
    for (int n = 0; n < 2046; n++) begin
      if (n == 1946 && wrapped) error("wrapped before row 2047 was written");
      if (n == 1948 && !wrapped) error("not wrapped after row 2047 was written");
      offer(n % 3, CONTEXT_NONE, 1);
    end
    idle(10);
    if (stopped) error("stopped one record early");
    offer(4, CONTEXT_NONE, 1);
    sparse_traffic(6, CONTEXT_NONE);
    idle(10);
    check_sparse("wrap", 1'b0, trigger_enable);
    check("wrap: the firing record is the oldest at the write index after POST 2047",
          firing_row == 100 && write_index == 100 && wrapped);

    // clear sweep
    $display("trace: clear sweep");
    trigger_enable = 2'b01;
    capture_enable = 1'b1;
    clear = 1'b1;
    void'(stage(1, CONTEXT_A));
    step();
    clear = 1'b0;
    idle(1000);
    offer(2, CONTEXT_A, 1000);
    offer(3, CONTEXT_NONE, 10);
    expect_status("during the sweep", 1'b0, 0, 1'b0, 2'b00, 1'b0, 0);
    idle(SWEEP_WAIT - 2011);
    expect_status("after the sweep", 1'b0, 0, 1'b0, 2'b00, 1'b0, 0);
    row = 0;
    for (int r = 0; r < DEPTH; r++) begin
      read_row(r, data);
      if (data != '0) row++;
    end
    if (row != 0) error($sformatf("%0d rows not cleared by the sweep", row));
    offers.delete();
    serial = 1;
    offer(5, CONTEXT_NONE, 6);
    read_row(0, data);
    if (write_index != 1 || data[12:0] != 13'd1) error("record after the sweep not written to row 0");
    check("clear wins over a match, the sweep zeroes every row and captures nothing", 1'b1);

    // loss markers
    $display("trace: loss markers under heavy traffic");
    set_trigger(0, MATCH_A, MASK_A, 0);
    clear_ring(2'b00, 1'b0);
    heavy_traffic(600, 13);
    idle(40);
    check_heavy("heavy traffic", int'(write_index), 1'b1, markers);
    if (markers == 0) error("no record was dropped");
    if (wrapped || stopped) error("wrapped or stopped under heavy traffic");
    check("every dropped record counted by a loss marker, per-unit order kept", 1'b1);

    $display("trace: a loss marker fires trigger 0");
    set_trigger(0, MATCH_MARKER, 32'hFFFF_FFFF, 6);
    clear_ring(2'b01, 1'b0);
    heavy_traffic(200, 20);
    idle(40);
    row = int'(firing_row);
    read_row(row, data);
    if (data[47:13] != {EVENT_NONE, 4'hF, 16'h0, 11'h0}) error("firing row holds no marker");
    for (int r = 0; r < row; r++) begin
      logic [71:0] earlier;
      read_row(r, earlier);
      if (earlier[47:44] == EVENT_NONE) error($sformatf("an earlier marker at row %0d did not fire", r));
    end
    expect_status("marker fires", 1'b1, row + 7, 1'b0, 2'b01, 1'b0, row);
    check("the first loss marker fires, TRACE_STATUS[16] clear, POST after it", 1'b1);

    // firing record dropped from its full queue
    $display("trace: firing record offered to a full queue");
    set_trigger(0, MATCH_A, MASK_A, 11);
    lost_branch = 0;
    kept_branch = 0;
    // Load the other queues in odd trials only, so that both outcomes occur.
    for (int trial = 0; trial < 10; trial++) begin
      clear_ring(2'b01, 1'b0);
      heavy_traffic(40 + trial, trial % 2 == 1 ? 20 : 0);
      for (int c = 0; c < 3; c++) begin
        for (int unit = 0; unit < INPUTS; unit++)
          if (unit != 3 && trial % 2 == 1 && $urandom_range(99) < 60) void'(stage(unit, CONTEXT_NONE));
        fire_serial = stage(3, c == 2 ? CONTEXT_A : CONTEXT_NONE);
        step();
      end
      heavy_traffic(40, 20);
      idle(40);
      row = int'(firing_row);
      read_row(row, data);
      if (!stopped || write_index != 11'(row + 12) || trigger_matched != 2'b01)
        error($sformatf("trial %0d: stopped %0b, write index %0d, firing row %0d", trial, stopped,
                        write_index, row));
      if (data[12:0] == 13'(fire_serial) && data[47:44] != EVENT_NONE) begin
        kept_branch++;
        if (firing_lost) error($sformatf("trial %0d: record written but TRACE_STATUS[16] set", trial));
      end else begin
        lost_branch++;
        if (!firing_lost || data[47:13] != {EVENT_NONE, 4'hF, 16'h0, 11'h0})
          error($sformatf("trial %0d: firing record not at the firing row, lost %0b, row holds %h",
                          trial, firing_lost, data));
        for (int r = 0; r < int'(write_index); r++) begin
          logic [71:0] other;
          read_row(r, other);
          if (other[47:44] != EVENT_NONE && other[12:0] == 13'(fire_serial))
            error($sformatf("trial %0d: firing record written at row %0d but marked lost", trial, r));
        end
      end
    end
    $display("trace: firing record dropped in %0d trials, written in %0d", lost_branch, kept_branch);
    if (lost_branch == 0 || kept_branch == 0) error("the firing record was always or never dropped");
    check("a dropped firing record passes its flag to the loss marker", 1'b1);

    // capture disabled while the firing record waits
    $display("trace: capture disabled while the firing record waits in its queue");
    set_trigger(0, MATCH_A, MASK_A, 4);
    clear_ring(2'b01, 1'b0);
    sparse_traffic(3, CONTEXT_NONE);
    for (int unit = 0; unit < INPUTS; unit++)
      if (unit == 8) fire_serial = stage(unit, CONTEXT_A);
      else void'(stage(unit, CONTEXT_NONE));
    step();
    write_control(1'b0, 1'b0, 2'b01, 1'b0);
    idle(20);
    index_before = int'(write_index);
    write_control(1'b1, 1'b0, 2'b01, 1'b0);
    idle(3);
    for (int n = 0; n < 8; n++) offer(n % 2 + 1, CONTEXT_NONE, 2);
    idle(10);
    read_row(int'(firing_row), data);
    if (int'(firing_row) < index_before) begin
      $display("trace: the firing record was written before capture stopped");
      if (data[12:0] != 13'(fire_serial) || firing_lost) error("firing record not at the firing row");
    end else begin
      $display("trace: the firing record was discarded, flag at row %0d", firing_row);
      if (int'(firing_row) != index_before || !firing_lost)
        error($sformatf("flag at row %0d, lost %0b, expected row %0d lost", firing_row, firing_lost,
                        index_before));
    end
    if (!stopped || int'(write_index) != int'(firing_row) + 5) error("capture did not stop after POST 4");
    check("a firing record discarded with capture off passes its flag to the next record", 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "trace test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "trace test timed out");
  end

endmodule
