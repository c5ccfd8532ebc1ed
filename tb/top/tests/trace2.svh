// Second trigger, further record types and TIMEOUT tests

  localparam logic [31:0] TRACE2_EVENT         = 32'hF000_0000;
  localparam logic [31:0] TRACE2_EVENT_DETAIL  = 32'hFF00_0000;
  localparam logic [31:0] TRACE2_EVENT_CONTEXT = 32'hF0FF_FF00;
  localparam logic [31:0] TRACE2_RECORD        = 32'hFFFF_FF00;

  // TRACE_CONTROL bits
  localparam logic [31:0] TRACE2_CAPTURE  = 32'h01;
  localparam logic [31:0] TRACE2_CLEAR    = 32'h02;
  localparam logic [31:0] TRACE2_T0       = 32'h04;
  localparam logic [31:0] TRACE2_T1       = 32'h08;
  localparam logic [31:0] TRACE2_SEQUENCE = 32'h10;

  // retire race and timeout probes
  bit    trace2_engine_watch;
  string trace2_watch_name;
  int    trace2_head_slot[int];
  real   trace2_take_time[int];
  real   trace2_engine_time[int];
  int    trace2_same_tick_retires;
  int    trace2_retires_seen;

  // MATCH over record bits [47:16], with the slot bits zero
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] trace2_match(trace_event_t event_type, int detail, int context_number);
    return {4'(event_type), 4'(detail), 16'(context_number), 8'd0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic int trace2_context(int source);
    return (source << 3) | (source % PRIORITIES);
  endfunction

  // write one trigger, read it back and tell the model
  task automatic trace2_trigger(string name, int trigger, logic [31:0] match, logic [31:0] mask, int post);
    logic [11:0] base;
    logic [31:0] value;
    int          saturated;
    base = trigger == 0 ? REG_TRIGGER0_MATCH : REG_TRIGGER1_MATCH;
    saturated = post > 2047 ? 2047 : post;
    register_write(base, match);
    register_write(base + 12'd4, mask);
    register_write(base + 12'd8, 32'(post));
    register_read(base, value);
    if (value != match) fail($sformatf("%s: TRIGGER%0d MATCH reads %08h after a write of %08h", name, trigger, value, match));
    register_read(base + 12'd4, value);
    if (value != mask) fail($sformatf("%s: TRIGGER%0d MASK reads %08h after a write of %08h", name, trigger, value, mask));
    register_read(base + 12'd8, value);
    if (value != 32'(saturated))
      fail($sformatf("%s: TRIGGER%0d POST reads %0d after a write of %0d", name, trigger, value, post));
    model.trigger_match[trigger] = match;
    model.trigger_mask[trigger] = mask;
    model.trigger_post[trigger] = saturated;
  endtask

  // Write the mode bit alone, then clear with it, so the mode is in force from the clear
  // whichever write the design takes it from. Then wait out the sweep and set the control bits.
  task automatic trace2_restart(string name, logic [31:0] control);
    logic [31:0] value;
    register_write(REG_TRACE_CONTROL, control & TRACE2_SEQUENCE);
    register_write(REG_TRACE_CONTROL, (control & TRACE2_SEQUENCE) | TRACE2_CLEAR);
    #(TRACE_SWEEP_NS + 4_000.0);
    read_counters(trace_census_start, trace_shell);
    register_write(REG_TRACE_CONTROL, control);
    register_read(REG_TRACE_CONTROL, value);
    if (value[4:0] != control[4:0] || value[31:5] != 0)
      fail($sformatf("%s: TRACE_CONTROL reads %08h after a write of %08h", name, value, control));
    trace_window_start = $realtime;
    model.trace_forget();
    model.egress_drop.delete();
    model.trace_on = 1'b1;
    model.trigger_enable[0] = control[2];
    model.trigger_enable[1] = control[3];
    model.trigger_sequence = control[4];
    trace_ecc.delete();
    trace_ecc_slot.delete();
    trace_links.delete();
    trace_egress_open = 1'b0;
    $display("[%0t] %s: ring cleared, TRACE_CONTROL %0h", $time, name, control);
  endtask

  // start the model's predictions afresh, for a capture that begins without a clear
  function automatic void trace2_predict_from_now();
    model.trace_forget();
    model.trace_on = 1'b1;
    trace_ecc.delete();
    trace_ecc_slot.delete();
    trace_links.delete();
  endfunction

  // read the status and every row written, and check the rows against the model
  task automatic trace2_read_back(string name, trace_mode_t mode, output logic [31:0] status, output int first_row);
    int write_index;
    bit wrapped;
    trace_finish_capture();
    register_read(REG_TRACE_STATUS, status);
    if (status[31:28] != 0 || status[12]) fail($sformatf("%s: TRACE_STATUS %08h has reserved bits set", name, status));
    write_index = int'(status[11:1]);
    wrapped = status[13];
    first_row = wrapped ? write_index : 0;
    trace_read_ring(name, first_row, wrapped ? TRACE_ROWS : write_index);
    trace_check_rows(name, mode, first_row);
  endtask

  // Compare TRACE_STATUS with the rows the model allows to have fired. wanted is 1 where the
  // case must stop on a trigger, 0 where nothing may fire, and -1 where the model alone decides.
  function automatic void trace2_check_status(string name, string label, logic [31:0] status, int first_row,
                                              int wanted);
    ref_firing_t firings[$];
    bit          armed;
    bit          predictable;
    bit          stopped;
    int          row;
    int          chosen;
    string       allowed;

    if (trace_planted(name) && name == "trace_lost_trigger") trace_lost_hits = '{0, 0};
    model.trigger_predict(trace_rows, trace_lost_hits, firings, armed, predictable);
    if (trace_planted(name) && name == "trace_trigger1")
      foreach (firings[i]) firings[i].trigger = 1 - firings[i].trigger;
    stopped = status[0];
    row = int'(status[27:17]);
    allowed = "";
    foreach (firings[i]) begin
      allowed = {allowed, $sformatf(" %0d (trigger %0d", (first_row + firings[i].position) % TRACE_ROWS,
                                    firings[i].trigger)};
      if (firings[i].lost) allowed = {allowed, ", lost"};
      allowed = {allowed, ")"};
    end
    if (firings.size() == 0) allowed = " none";
    if (armed) allowed = {allowed, ", trigger 1 armed"};
    $display("[%0t] %s: %s: TRACE_STATUS %08h, rows that may fire:%s", $time, name, label, status, allowed);
    if (!predictable) begin
      fail($sformatf("%s: %s: loss markers in sequence mode, so the model can't place the firing", name, label));
      return;
    end
    if (model.trigger_sequence && status[14] != armed)
      fail($sformatf("%s: %s: TRACE_STATUS[14] is %0b, and the model has trigger 1 armed %0b", name, label,
                     status[14], armed));

    // nothing fires
    if (firings.size() == 0) begin
      if (wanted == 1) fail($sformatf("%s: %s: no row read fires a trigger, so the case tests nothing", name, label));
      if (stopped || status[27:15] != 0 || (!model.trigger_sequence && status[14]))
        fail($sformatf("%s: %s: TRACE_STATUS %08h, but no record fires a trigger", name, label, status));
      return;
    end
    if (wanted == 0) fail($sformatf("%s: %s: a record fires, where the case arranged none", name, label));

    // the row in [27:17] must be one the model allows, with its trigger and lost bits
    chosen = -1;
    foreach (firings[i]) begin
      bit bits_agree;
      if ((first_row + firings[i].position) % TRACE_ROWS != row || chosen >= 0) continue;
      if (model.trigger_sequence) bits_agree = status[15];
      else bits_agree = status[14] == (firings[i].trigger == 0) && status[15] == (firings[i].trigger == 1);
      if (bits_agree && status[16] == firings[i].lost) chosen = i;
    end
    if (chosen < 0) begin
      fail($sformatf("%s: %s: TRACE_STATUS %08h names row %0d, trigger bits %02b, lost %0b; the model allows%s",
                     name, label, status, row, status[15:14], status[16], allowed));
      return;
    end

    // POST records of the firing trigger follow it, then capture stops
    begin
      int after;
      int post;
      after = trace_rows.size() - 1 - firings[chosen].position;
      post = model.trigger_post[firings[chosen].trigger];
      if (trace_planted(name) && (name == "trace_post" || name == "trace_buffer_full")) post++;
      if (!stopped) fail($sformatf("%s: %s: capture did not stop, %0d rows after the firing row, POST %0d", name, label,
                                   after, post));
      else if (after != post)
        fail($sformatf("%s: %s: %0d rows after firing row %0d, POST %0d", name, label, after, row, post));
    end
  endfunction

  // frames of one source on its own link, each of its cells held until a time into the run
  function automatic void trace2_frames(int source, int count, int minimum_cells, int maximum_cells, real hold);
    int link;
    int mark;
    link = source % 2;
    mark = traffic.queue[link].size();
    for (int f = 0; f < count; f++)
      traffic.add_frame(link, source, source % PRIORITIES, random_length(minimum_cells, maximum_cells));
    for (int i = mark; i < traffic.queue[link].size(); i++) traffic.queue[link][i].hold_time = hold;
  endfunction

  // one capture on eight sources with the triggers already written; the target is the fourth
  task automatic trace2_capture(string name, string label, logic [31:0] control, int wanted);
    int first;
    logic [31:0] status;
    int first_row;
    trace2_restart(name, control);
    trace_traffic(8, 12 + 12 * scale, 1, 4, 0.0, first);
    $display("[%0t] %s: %s, frames on sources %0d to %0d", $time, name, label, first, first + 7);
    traffic.interleave(0, 6);
    traffic.interleave(1, 6);
    start_traffic();
    drain(3_000_000.0);
    trace2_read_back(name, TRACE_PREFIX, status, first_row);
    trace2_check_status(name, label, status, first_row, wanted);
  endtask

  // poll TRACE_STATUS until a bit is set
  task automatic trace2_wait_status(string name, int bit_index, real limit);
    logic [31:0] status;
    real start;
    start = $realtime;
    do begin
      #2_000;
      register_read(REG_TRACE_STATUS, status);
    end while (!status[bit_index] && $realtime - start < limit);
    if (!status[bit_index])
      fail($sformatf("%s: TRACE_STATUS[%0d] not set %0.0f us into the case", name, bit_index, limit / 1000.0));
  endtask

  // ---------------------------------------------------------------------
  // Second trigger

  task automatic test_trace_trigger1();
    string name;
    int target;
    name = "trace_trigger1";

    // trigger 1 alone, with trigger 0 set to match the first cell but disabled
    target = trace2_context(next_source + 3);
    trace2_trigger(name, 0, {4'(EVENT_CELL), 28'd0}, TRACE2_EVENT, 0);
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_QUEUED, 0, target), TRACE2_RECORD, 30);
    trace2_capture(name, "trigger 1 alone", TRACE2_CAPTURE | TRACE2_T1, 1);

    // both enabled, trigger 0 matching first
    target = trace2_context(next_source + 3);
    trace2_trigger(name, 0, trace2_match(EVENT_FRAME_QUEUED, 0, target), TRACE2_RECORD, 20);
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_SENT, 0, target), TRACE2_EVENT_CONTEXT, 50);
    trace2_capture(name, "trigger 0 first", TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1, 1);

    // both enabled, trigger 1 matching first
    target = trace2_context(next_source + 3);
    trace2_trigger(name, 0, trace2_match(EVENT_FRAME_SENT, 0, target), TRACE2_EVENT_CONTEXT, 20);
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_QUEUED, 0, target), TRACE2_RECORD, 50);
    trace2_capture(name, "trigger 1 first", TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1, 1);

    // both match the same records, so trigger 0 is taken with its own POST
    target = trace2_context(next_source + 3);
    trace2_trigger(name, 0, trace2_match(EVENT_FRAME_QUEUED, 0, target), TRACE2_RECORD, 12);
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_QUEUED, 0, target), TRACE2_EVENT_CONTEXT, 40);
    trace2_capture(name, "both on one record", TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1, 1);
  endtask

  // Sequence mode: frames of seven sources from the start, then the target's frames and more
  // of the others from hold on, so matches of trigger 1 come before the arming record.
  task automatic trace2_sequence_case(string name, string label, logic [31:0] control,
                                      logic [31:0] match1, logic [31:0] mask1, int post1, int wanted,
                                      bit early_matches);
    int first;
    int target_source;
    int target;
    int arming;
    int early;
    logic [31:0] status;
    int first_row;

    target_source = next_source + 7;
    target = trace2_context(target_source);
    trace2_trigger(name, 0, trace2_match(EVENT_FRAME_QUEUED, 0, target), TRACE2_RECORD, 5);
    trace2_trigger(name, 1, match1, mask1, post1);
    trace2_restart(name, control);
    trace_traffic(7, 14, 1, 3, 0.0, first);
    void'(allocate_sources(1));
    map_source(target_source, target_source % 7);
    for (int f = 0; f < 14; f++) trace2_frames(first + f % 7, 1, 1, 3, 30_000.0);
    trace2_frames(target_source, 2, 1, 2, 30_000.0);
    for (int f = 0; f < 14; f++) trace2_frames(first + (f + 3) % 7, 1, 1, 3, 30_000.0);
    start_traffic();
    drain(3_000_000.0);
    trace2_read_back(name, TRACE_PREFIX, status, first_row);
    if (trace_planted(name)) begin
      model.trigger_sequence = 1'b0;
      $display("[%0t] %s: planted a prediction without sequence mode", $time, name);
    end
    trace2_check_status(name, label, status, first_row, wanted);

    // matches of trigger 1 ahead of the arming record must be there to be ignored
    if (early_matches) begin
      arming = -1;
      early = 0;
      foreach (trace_rows[i]) begin
        if (arming < 0 && model.trigger_hit(0, trace_rows[i])) arming = i;
        if (arming < 0 && model.trigger_hit(1, trace_rows[i])) early++;
      end
      $display("[%0t] %s: %s: %0d matches of trigger 1 before the arming row %0d", $time, name, label, early,
               arming);
      if (arming < 0 || early == 0)
        fail($sformatf("%s: %s: no match of trigger 1 came before the arming record", name, label));
    end
  endtask

  task automatic test_trace_sequence();
    string name;
    name = "trace_sequence";
    trace2_sequence_case(name, "earlier trigger 1 matches ignored", TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1 | TRACE2_SEQUENCE,
                         {4'(EVENT_FRAME_SENT), 28'd0}, TRACE2_EVENT, 25, 1, 1'b1);
    trace2_sequence_case(name, "arming record matches both", TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1 | TRACE2_SEQUENCE,
                         {4'(EVENT_FRAME_QUEUED), 28'd0}, TRACE2_EVENT, 10, 1, 1'b1);
    trace2_sequence_case(name, "trigger 0 disabled", TRACE2_CAPTURE | TRACE2_T1 | TRACE2_SEQUENCE,
                         {4'(EVENT_FRAME_SENT), 28'd0}, TRACE2_EVENT, 25, 0, 1'b0);
  endtask

  // POST 0 on trigger 1, then POST 2,047, which fills the ring from the firing record on
  task automatic test_trace_post();
    string name;
    int first;
    int target_source;
    logic [31:0] status;
    int first_row;
    name = "trace_post";

    target_source = next_source + 3;
    trace2_trigger(name, 0, 32'h0, 32'h0, 0);
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_QUEUED, 0, trace2_context(target_source)), TRACE2_RECORD, 0);
    trace2_capture(name, "POST 0", TRACE2_CAPTURE | TRACE2_T1, 1);

    // one early frame of the target, then more than 2,048 records
    target_source = next_source;
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_QUEUED, 0, trace2_context(target_source)), TRACE2_RECORD, 5000);
    trace2_restart(name, TRACE2_CAPTURE | TRACE2_T1);
    void'(allocate_sources(1));
    map_source(target_source, 3);
    traffic.add_frame(target_source % 2, target_source, target_source % PRIORITIES, random_length(2, 2));
    trace_traffic(16, 360 + 60 * scale, 1, 6, 0.0, first);
    $display("[%0t] %s: one frame of source %0d, then frames on sources %0d to %0d", $time, name, target_source,
             first, first + 15);
    start_traffic();
    drain(3_000_000.0);
    trace2_read_back(name, TRACE_INFIX, status, first_row);
    trace2_check_status(name, "POST 2047", status, first_row, 1);
    if (!status[13] || int'(status[11:1]) != int'(status[27:17]))
      fail($sformatf("%s: POST 2047: TRACE_STATUS %08h, the ring must wrap with the write index at the firing row",
                     name, status));
    if (trace_rows.size() > 0 && !model.trigger_hit(1, trace_rows[0]))
      fail($sformatf("%s: POST 2047: the oldest row is %s, not the firing record", name, trace_describe(trace_rows[0])));
  endtask

  // A mode write while armed, and the reverse, take effect only at the next clear.
  task automatic test_trace_mode_write();
    string name;
    int first;
    int armer;
    int firer;
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] status;
    int first_row;
    name = "trace_mode_write";

    // sequence mode, armed by the first frame of armer; the mode bit is then written to 0
    first = allocate_sources(8);
    armer = first + 6;
    firer = first + 7;
    for (int s = 0; s < 8; s++) map_source(first + s, s % 7);
    trace2_trigger(name, 0, trace2_match(EVENT_FRAME_QUEUED, 0, trace2_context(armer)), TRACE2_RECORD, 4);
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_QUEUED, 0, trace2_context(firer)), TRACE2_RECORD, 10);
    control = TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1 | TRACE2_SEQUENCE;
    trace2_restart(name, control);
    for (int f = 0; f < 12; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    trace2_frames(armer, 1, 1, 2, 0.0);
    for (int f = 0; f < 12; f++) trace2_frames(first + f % 6, 1, 1, 3, 80_000.0);
    trace2_frames(armer, 1, 1, 2, 80_000.0);
    trace2_frames(firer, 1, 1, 2, 90_000.0);
    for (int f = 0; f < 12; f++) trace2_frames(first + f % 6, 1, 1, 3, 90_000.0);
    start_traffic();
    trace2_wait_status(name, 14, 70_000.0);
    register_write(REG_TRACE_CONTROL, control & ~TRACE2_SEQUENCE);
    register_read(REG_TRACE_CONTROL, value);
    if (value != (control & ~TRACE2_SEQUENCE))
      fail($sformatf("%s: TRACE_CONTROL reads %08h after the mode write", name, value));
    $display("[%0t] %s: armed, mode bit written to 0", $time, name);
    if (trace_planted(name)) begin
      model.trigger_sequence = 1'b0;
      $display("[%0t] %s: planted a model that takes the mode write at once", $time, name);
    end
    drain(3_000_000.0);
    trace2_read_back(name, TRACE_PREFIX, status, first_row);
    trace2_check_status(name, "mode cleared while armed", status, first_row, 1);

    // the clear brings the new mode: the armer's frame now fires trigger 0 itself
    control = TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1;
    trace2_restart(name, control);
    for (int f = 0; f < 12; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    trace2_frames(armer, 1, 1, 2, 0.0);
    trace2_frames(firer, 1, 1, 2, 30_000.0);
    for (int f = 0; f < 12; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    start_traffic();
    drain(3_000_000.0);
    trace2_read_back(name, TRACE_PREFIX, status, first_row);
    trace2_check_status(name, "after the clear", status, first_row, 1);

    // the reverse: the mode bit written to 1 before any match leaves sequence mode off
    trace2_restart(name, control);
    register_write(REG_TRACE_CONTROL, control | TRACE2_SEQUENCE);
    register_read(REG_TRACE_CONTROL, value);
    if (value != (control | TRACE2_SEQUENCE))
      fail($sformatf("%s: TRACE_CONTROL reads %08h after the mode write", name, value));
    for (int f = 0; f < 12; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    trace2_frames(armer, 1, 1, 2, 0.0);
    trace2_frames(firer, 1, 1, 2, 30_000.0);
    for (int f = 0; f < 12; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    start_traffic();
    drain(3_000_000.0);
    trace2_read_back(name, TRACE_PREFIX, status, first_row);
    trace2_check_status(name, "mode set before a match", status, first_row, 1);
    register_write(REG_TRACE_CONTROL, TRACE2_CLEAR);
    #(TRACE_SWEEP_NS + 4_000.0);
  endtask

  // check that a core reset left every trace register at its default
  task automatic trace2_check_defaults(string name);
    logic [11:0] addresses[8] = '{REG_TRACE_CONTROL, REG_TRACE_STATUS, REG_TRIGGER0_MATCH, REG_TRIGGER0_MASK,
                                  REG_TRIGGER0_POST, REG_TRIGGER1_MATCH, REG_TRIGGER1_MASK, REG_TRIGGER1_POST};
    foreach (addresses[i]) begin
      logic [31:0] value;
      register_read(addresses[i], value);
      if (value != 0) fail($sformatf("%s: register %03h reads %08h after a core reset", name, addresses[i], value));
    end
  endtask

  // A clear and a core reset while trigger 1 is armed abandon the arming.
  task automatic test_trace_clear_armed();
    string name;
    int first;
    int armer;
    int firer;
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] status;
    int first_row;
    longint restarts_a;
    longint restarts_b;
    real took;
    name = "trace_clear_armed";

    first = allocate_sources(8);
    armer = first + 6;
    firer = first + 7;
    for (int s = 0; s < 8; s++) map_source(first + s, s % 7);
    control = TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1 | TRACE2_SEQUENCE;

    // armed, then cleared; the firer's frame must then fire nothing
    trace2_trigger(name, 0, trace2_match(EVENT_FRAME_QUEUED, 0, trace2_context(armer)), TRACE2_RECORD, 4);
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_QUEUED, 0, trace2_context(firer)), TRACE2_RECORD, 10);
    trace2_restart(name, control);
    for (int f = 0; f < 8; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    trace2_frames(armer, 1, 1, 2, 0.0);
    start_traffic();
    trace2_wait_status(name, 14, 70_000.0);
    drain(3_000_000.0);
    if (trace_planted(name)) begin
      // the ring is left armed, which the check must see fire
      trace_finish_capture();
      read_counters(trace_census_start, trace_shell);
      trace2_predict_from_now();
      $display("[%0t] %s: planted a missing clear", $time, name);
    end else begin
      trace2_restart(name, control);
    end
    for (int f = 0; f < 8; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    trace2_frames(firer, 2, 1, 2, 0.0);
    for (int f = 0; f < 8; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    start_traffic();
    drain(3_000_000.0);
    trace2_read_back(name, TRACE_EXACT, status, first_row);
    trace2_check_status(name, "cleared while armed", status, first_row, 0);

    // armed again, then a core reset
    trace2_restart(name, control);
    trace2_frames(armer, 1, 1, 2, 0.0);
    start_traffic();
    trace2_wait_status(name, 14, 70_000.0);
    drain(3_000_000.0);
    model.trace_on = 1'b0;
    link_a.expect_restart = 1'b1;
    link_b.expect_restart = 1'b1;
    restarts_a = link_a.restarts;
    restarts_b = link_b.restarts;
    register_write(SHELL_CONTROL, 32'h1);
    model.core_reset();
    $display("[%0t] %s: core reset with trigger 1 armed", $time, name);
    register_read(REG_ID, value);
    if (value != FIC_ID_VALUE) fail($sformatf("%s: first read after the core reset returned %08h", name, value));
    wait_core_ready(3_000_000.0);
    wait_restart(0, restarts_a, 1_000_000.0, took);
    wait_restart(1, restarts_b, 1_000_000.0, took);
    $display("[%0t] %s: core ready and links in service, the last %0.1f us after the reset", $time, name,
             took / 1000.0);
    trace2_check_defaults(name);
    register_write(REG_TIMEOUT, 32'(timeout_ticks));
    read_counters(counters_before, shell_before);
    model.clear_counts();
    for (int s = 0; s < next_source; s++) model.map_history.delete(s);
    foreach (model.trigger_match[t]) begin
      model.trigger_match[t] = '0;
      model.trigger_mask[t] = '0;
      model.trigger_post[t] = 0;
    end
    phase_check_shell = 1'b0;

    // The same triggers again, and only the firer's frames. The mode bit takes effect at a clear,
    // so the ring is cleared after it is written.
    first = allocate_sources(8);
    firer = first + 7;
    for (int s = 0; s < 8; s++) map_source(first + s, s % 7);
    register_read(REG_TRACE_STATUS, status);
    if (status != 0) fail($sformatf("%s: TRACE_STATUS reads %08h after the core reset", name, status));
    trace2_trigger(name, 0, trace2_match(EVENT_FRAME_QUEUED, 0, trace2_context(armer)), TRACE2_RECORD, 4);
    trace2_trigger(name, 1, trace2_match(EVENT_FRAME_QUEUED, 0, trace2_context(firer)), TRACE2_RECORD, 10);
    trace2_restart(name, control);
    for (int f = 0; f < 8; f++) trace2_frames(first + f % 6, 1, 1, 3, 0.0);
    trace2_frames(firer, 2, 1, 2, 0.0);
    start_traffic();
    drain(3_000_000.0);
    trace2_read_back(name, TRACE_EXACT, status, first_row);
    trace2_check_status(name, "after a core reset while armed", status, first_row, 0);
  endtask

  // ---------------------------------------------------------------------
  // Matches the ring would not write

  task automatic test_trace_sweep_match();
    string name;
    int first;
    int target_source;
    int target;
    real replied;
    logic [31:0] status;
    int first_row;
    name = "trace_sweep_match";

    first = allocate_sources(8);
    target_source = first + 7;
    target = trace2_context(target_source);
    for (int s = 0; s < 8; s++) map_source(first + s, s % 7);
    trace2_trigger(name, 0, trace2_match(EVENT_FRAME_QUEUED, 0, target), TRACE2_RECORD, 5);
    trace2_trigger(name, 1, 32'h0, 32'h0, 0);

    // the target's frame completes inside the sweep of a clear, with capture and trigger 0 on
    trace2_restart(name, TRACE2_CAPTURE | TRACE2_T0);
    model.trace_on = 1'b0;
    register_write(REG_TRACE_CONTROL, TRACE2_CAPTURE | TRACE2_T0 | TRACE2_CLEAR);
    replied = $realtime;
    for (int f = 0; f < 6; f++) trace2_frames(first + f, 1, 1, 2, 2_000.0);
    trace2_frames(target_source, 1, 1, 1, 8_000.0);
    start_traffic();
    #(TRACE_SWEEP_NS - 6_000.0);
    if (model.expected.exists(target) && model.expected[target].size() > 0)
      fail($sformatf("%s: the target's frame was not out within the sweep, so the case can't run", name));
    #10_000;
    drain(1_000_000.0);
    $display("[%0t] %s: the target's frame left its port inside the sweep, traffic drained %0.1f us after the clear",
             $time, name, ($realtime - replied) / 1000.0);

    // after the sweep the next frame of the target fires
    read_counters(trace_census_start, trace_shell);
    trace2_predict_from_now();
    for (int f = 0; f < 6; f++) trace2_frames(first + f, 1, 1, 2, 0.0);
    trace2_frames(target_source, 1, 1, 2, 0.0);
    for (int f = 0; f < 6; f++) trace2_frames(first + f, 1, 1, 2, 0.0);
    start_traffic();
    drain(2_000_000.0);
    trace2_read_back(name, TRACE_PREFIX, status, first_row);
    trace2_check_status(name, "match inside a clear sweep", status, first_row, 1);

    // capture off: the target's frame fires nothing, then with capture on it fires
    trace2_restart(name, trace_planted(name) ? TRACE2_CAPTURE | TRACE2_T0 : TRACE2_T0);
    model.trace_on = 1'b0;
    for (int f = 0; f < 6; f++) trace2_frames(first + f, 1, 1, 2, 0.0);
    trace2_frames(target_source, 1, 1, 2, 0.0);
    start_traffic();
    drain(2_000_000.0);
    #10_000;
    register_read(REG_TRACE_STATUS, status);
    if (status != 0) fail($sformatf("%s: TRACE_STATUS %08h after a match with capture off", name, status));
    register_write(REG_TRACE_CONTROL, TRACE2_CAPTURE | TRACE2_T0);
    read_counters(trace_census_start, trace_shell);
    trace2_predict_from_now();
    for (int f = 0; f < 6; f++) trace2_frames(first + f, 1, 1, 2, 0.0);
    trace2_frames(target_source, 1, 1, 2, 0.0);
    for (int f = 0; f < 6; f++) trace2_frames(first + f, 1, 1, 2, 0.0);
    start_traffic();
    drain(2_000_000.0);
    trace2_read_back(name, TRACE_PREFIX, status, first_row);
    trace2_check_status(name, "capture on again", status, first_row, 1);
  endtask

  // Records faster than the ring takes them: one-cell frames of five contexts in each of eight
  // tier-1 sets, so each cell misses and brings a fill and a spill, with a corrected bit in every
  // row. The target context, upper bits 86 of the first set, sends six frames late in the run.
  task automatic trace2_heavy_traffic(output int target);
    int contexts[$];
    link_a.traffic_enable = 1'b0;
    link_b.traffic_enable = 1'b0;
    for (int set_index = 0; set_index < 8; set_index++) begin
      int set;
      set = $urandom_range(T1_SETS - 1);
      // upper bits 123 to 127 keep these sources apart from every other test's
      for (int i = 0; i < 5; i++) contexts.push_back(context_in_set(set, 123 + i));
      if (set_index == 0) target = context_in_set(set, 86);
    end
    foreach (contexts[i]) begin
      map_source(contexts[i] >> 3, (contexts[i] >> 3) % PORTS);
      if (!traffic.link_of.exists(contexts[i])) traffic.link_of[contexts[i]] = i % 2;
    end
    map_source(target >> 3, (target >> 3) % PORTS);
    if (!traffic.link_of.exists(target)) traffic.link_of[target] = 0;
    for (int f = 0; f < 240; f++) begin
      int context_number;
      context_number = contexts[f % contexts.size()];
      if (f >= 170 && f <= 180 && f % 2 == 0) traffic.add_frame(traffic.link_of[target], target >> 3, target & 7, random_length(1, 1));
      traffic.add_frame(traffic.link_of[context_number], context_number >> 3, context_number & 7, random_length(1, 1));
    end
  endtask

  // Run the heavy traffic with capture turned on after 100 cells, once records are being lost.
  task automatic trace2_heavy_capture(logic [31:0] control);
    real start;
    longint sent;
`ifndef FIC_TOP_STANDIN
    trace_damage_every_row = 1'b1;
`endif
    start_traffic();
    start = $realtime;
    sent = link_a.cells_finished + link_b.cells_finished;
    while (link_a.cells_finished + link_b.cells_finished - sent < 100 && $realtime - start < 1_000_000.0) #100;
    register_write(REG_TRACE_CONTROL, control);
    drain(3_000_000.0);
`ifndef FIC_TOP_STANDIN
    trace_damage_every_row = 1'b0;
`endif
  endtask

  task automatic test_trace_lost_trigger();
    string name;
    int target;
    logic [31:0] status;
    int first_row;
    bit lost_seen;
    name = "trace_lost_trigger";

    // The first FRAME_QUEUED of the target fires trigger 0. Where it finds the cell buffer's
    // queue full, its loss marker must take the flag. Whether it does depends on the clock, so
    // up to eight rounds are run.
    lost_seen = 1'b0;
    for (int round = 0; round < 8 && !lost_seen; round++) begin
      string label;
      trace2_heavy_traffic(target);
      // POST covers the target's later frames, whose records show where its first one was lost
      trace2_trigger(name, 0, trace2_match(EVENT_FRAME_QUEUED, 0, target), TRACE2_RECORD, 300);
      trace2_trigger(name, 1, 32'h0, 32'h0, 0);
      trace2_restart(name, TRACE2_T0);
      trace2_heavy_capture(TRACE2_CAPTURE | TRACE2_T0);
      trace2_read_back(name, TRACE_LOSSY, status, first_row);
      label = $sformatf("round %0d, FRAME_QUEUED of context %0d", round, target);
      trace2_check_status(name, label, status, first_row, 1);
      lost_seen = status[16];
      $display("[%0t] %s: %s: %s, %0d records counted lost", $time, name, label, trace_summary(), trace_marked_lost);
    end
    if (!lost_seen) fail($sformatf("%s: in eight rounds the firing record never found its queue full", name));

    // a trigger on the loss markers themselves
    trace2_heavy_traffic(target);
    trace2_trigger(name, 0, 32'h0, 32'h0, 0);
    trace2_trigger(name, 1, {4'(EVENT_NONE), 4'hF, 24'd0}, TRACE2_EVENT_DETAIL, 30);
    trace2_restart(name, TRACE2_T1);
    trace2_heavy_capture(TRACE2_CAPTURE | TRACE2_T1);
    trace2_read_back(name, TRACE_LOSSY, status, first_row);
    trace2_check_status(name, "loss marker", status, first_row, 1);
    if (status[0] && trace_rows.size() > 0) begin
      int position;
      position = (int'(status[27:17]) - first_row + TRACE_ROWS) % TRACE_ROWS;
      if (position >= trace_rows.size() || trace_rows[position].event_type != EVENT_NONE || status[16])
        fail($sformatf("%s: loss marker trigger stopped on row %0d with TRACE_STATUS %08h", name, status[27:17], status));
    end
  endtask

  // ---------------------------------------------------------------------
  // Record types

  // Outcomes of each context's frames at egress, where an Ethernet reset split them between
  // sent, flushed from a bridge (queue 6, with FRAME_SENT) and dropped by a lane as not ready.
  // Each bridge reports in the order it sent or flushed, and the flushed frames are older than
  // the ones its lane dropped.
  function automatic void trace2_check_outcomes(string name, int port_of[int], output int flushed,
                                                output int not_ready);
    flushed = 0;
    not_ready = 0;
    foreach (model.trace_outcomes[key]) begin
      int outcomes[$];
      trace_record_t bridge[$];
      trace_record_t lane[$];
      int tails[$];
      int tail;
      int next_bridge;
      int next_lane;
      outcomes = model.trace_outcomes[key];

      // this context's rows: tails of its frames, its bridge reports and its lane drops
      tail = -1;
      foreach (trace_rows[i]) begin
        if (int'(trace_rows[i].context_number) != key) continue;
        case (trace_rows[i].event_type)
          EVENT_CELL: tail = int'(trace_rows[i].slot);
          EVENT_FRAME_QUEUED: tails.push_back(tail);
          EVENT_FRAME_SENT: bridge.push_back(trace_rows[i]);
          EVENT_DROP: begin
            if (trace_rows[i].detail == DROP_EGRESS_RESET) bridge.push_back(trace_rows[i]);
            else if (trace_rows[i].detail == DROP_NOT_READY) lane.push_back(trace_rows[i]);
          end
          default: ;
        endcase
      end

      next_bridge = 0;
      next_lane = 0;
      foreach (outcomes[f]) begin
        if (outcomes[f] >= 0) begin
          if (next_bridge >= bridge.size() || bridge[next_bridge].event_type != EVENT_FRAME_SENT ||
              int'(bridge[next_bridge].extra) != outcomes[f]) begin
            fail($sformatf("%s: frame %0d of context %0d was sent on port %0d, its bridge reports read %s", name, f,
                           key, outcomes[f], next_bridge < bridge.size() ? trace_describe(bridge[next_bridge]) : "nothing"));
            return;
          end
          next_bridge++;
        end else if (next_bridge < bridge.size() && bridge[next_bridge].event_type == EVENT_DROP) begin
          if (int'(bridge[next_bridge].extra) != port_of[key] || bridge[next_bridge].slot != 0)
            fail($sformatf("%s: %s for a frame of port %0d", name, trace_describe(bridge[next_bridge]), port_of[key]));
          next_bridge++;
          flushed++;
        end else begin
          if (next_lane >= lane.size()) begin
            fail($sformatf("%s: frame %0d of context %0d was dropped at egress with no record", name, f, key));
            return;
          end
          if (int'(lane[next_lane].extra) != port_of[key] || (f < tails.size() && int'(lane[next_lane].slot) != tails[f]))
            fail($sformatf("%s: %s, frame %0d of port %0d ends in slot %0d", name, trace_describe(lane[next_lane]), f,
                           port_of[key], f < tails.size() ? tails[f] : -1));
          next_lane++;
          not_ready++;
        end
      end
      if (next_bridge != bridge.size() || next_lane != lane.size())
        fail($sformatf("%s: context %0d has %0d bridge reports and %0d lane drops for %0d frames", name, key,
                       bridge.size(), lane.size(), outcomes.size()));
    end
  endfunction

  // Ethernet reset by egress lock loss while a lane moves a long frame, with bridges holding
  // frames for two busy ports
  task automatic test_trace_egress_drops();
    string name;
    int first;
    int port_of[int];
    logic [31:0] status;
    int first_row;
    int flushed;
    int not_ready;
    longint delta[COUNTERS];
    real start;
    name = "trace_egress_drops";

    model.lenient_order = 1'b1;
    phase_check_shell = 1'b0;
    trace2_trigger(name, 0, 32'h0, 32'h0, 0);
    trace2_trigger(name, 1, 32'h0, 32'h0, 0);
    trace2_restart(name, TRACE2_CAPTURE);
    trace_egress_open = 1'b1;
    first = allocate_sources(8);
    for (int s = 0; s < 8; s++) begin
      map_source(first + s, 2 + s % 2);
      port_of[trace2_context(first + s)] = 2 + s % 2;
    end
    for (int f = 0; f < 32; f++) traffic.add_frame(f % 2, first + f % 8, (first + f % 8) % PRIORITIES, random_length(10, 27));
    start_traffic();

    // wait for a lane to start a long frame after the bridges have filled
    #40_000;
    start = $realtime;
`ifndef FIC_TOP_STANDIN
    while (!(dut.core.egress_valid[0] && dut.core.egress_first[0]) && $realtime - start < 200_000.0)
      @(negedge dut.core.clk);
    void'(reset_allow_cuts(1'b1));
    dut.egress_pll.pll.unlock_hold = 1'b1;
    wait (!dut.egress_locked);
    reset_allow_cuts_at_edge();
    $display("[%0t] %s: egress PLL lock dropped as lane 0 starts a frame", $time, name);
    #10_000;
    dut.egress_pll.pll.unlock_hold = 1'b0;
`else
    fail($sformatf("%s needs the prototype's egress", name));
`endif
    drain(3_000_000.0);
    #100_000;
    void'(reset_allow_cuts(1'b0));
    model.finish_frames();
    if (trace_planted(name)) begin
      port_of[trace2_context(first)] = 7;
      $display("[%0t] %s: planted port 7 for the frames of context %0d", $time, name, trace2_context(first));
    end
    trace2_read_back(name, TRACE_EXACT, status, first_row);
    trace_delta(delta);
    trace_check_census(name, delta);
    trace2_check_outcomes(name, port_of, flushed, not_ready);
    $display("[%0t] %s: TRACE_STATUS %08h, %0d rows from row %0d, %s; %0d frames flushed from the bridges, %0d dropped as not ready",
             $time, name, status, trace_rows.size(), first_row, trace_summary(), flushed, not_ready);
    if (flushed == 0 || not_ready == 0)
      fail($sformatf("%s: %0d flushed and %0d not-ready drops, the case needs both", name, flushed, not_ready));
    if (status[0]) fail($sformatf("%s: capture stopped with no trigger enabled", name));
  endtask

  // The buffer runs out under long frames for one port. Trigger 0 stops capture after the
  // first buffer-full drop, and capture starts only as the buffer nears empty, so the ring holds
  // a middle run of each stream.
  task automatic test_trace_buffer_full();
    localparam int FULL_PORT = 5;
    string name;
    int first;
    logic [31:0] status;
    int first_row;
    real start;
    name = "trace_buffer_full";

    first = allocate_sources(16);
    for (int s = 0; s < 16; s++) map_source(first + s, FULL_PORT);
    write_quota(FULL_PORT, 4095);
    trace2_trigger(name, 0, {4'(EVENT_DROP), 4'(DROP_BUFFER_FULL), 24'd0}, TRACE2_EVENT_DETAIL, 60);
    trace2_trigger(name, 1, 32'h0, 32'h0, 0);
    trace2_restart(name, TRACE2_T0);
    for (int f = 0; f < 240; f++) begin
      int source;
      source = first + 2 * $urandom_range(7) + f % 2;
      traffic.add_frame(f % 2, source, source % PRIORITIES, f % 5 == 0 ? random_length(1, 2) : random_length(10, 27));
    end
    model.defer_intake = 1'b1;
    buffer_watch_intake = 1'b1;
    clear_buffer_watch();
    start_traffic();
    start = $realtime;
`ifndef FIC_TOP_STANDIN
    while (int'(dut.core.free_slots) > 500 && $realtime - start < 1_000_000.0) #200;
`endif
    register_write(REG_TRACE_CONTROL, TRACE2_CAPTURE | TRACE2_T0);
    $display("[%0t] %s: capture on with %0d slots free", $time, name, free_slots_seen);
    drain(4_000_000.0);
    wait_settled(name, 2_000_000.0);
    buffer_watch_intake = 1'b0;
    model.defer_intake = 1'b0;
    write_quota(FULL_PORT, QUOTA_DEFAULT);
    $display("[%0t] %s: %0d cells went without a slot", $time, name, cells_without_slot);
    trace2_read_back(name, TRACE_INFIX, status, first_row);
    trace2_check_status(name, "first buffer-full drop", status, first_row, 1);
    $display("[%0t] %s: %s", $time, name, trace_summary());
    if (trace_drop_rows[DROP_BUFFER_FULL] == 0) fail($sformatf("%s: no buffer-full DROP record in the ring", name));
  endtask

  // Watch the frame engine: first-cell slots, cells of contexts in engine order, and the
  // scanner's age at each retire it finds.
`ifndef FIC_TOP_STANDIN
  always @(negedge dut.core.clk) begin
    if (trace2_engine_watch && dut.core.u_context.cell_take)
      trace2_take_time[int'({dut.core.u_context.cell_header.source, dut.core.u_context.cell_header.priority_level})] = $realtime;
    if (trace2_engine_watch && dut.core.u_cellbuf.op_valid && !dut.core.u_cellbuf.op_retire) begin
      int context_number;
      context_number = int'(dut.core.u_cellbuf.op_context);
      trace2_engine_time[context_number] = $realtime;
      if (dut.core.u_cellbuf.op_header.first && dut.core.u_cellbuf.op_slot_valid)
        trace2_head_slot[context_number] = int'(dut.core.u_cellbuf.op_slot);
      if (model.engine_order.exists(context_number)) model.cell_at_engine(dut.core.u_cellbuf.op_header);
    end
    if (trace2_engine_watch && dut.core.u_cellbuf.u_partial_table.expired) begin
      trace2_retires_seen++;
      if (dut.core.u_cellbuf.u_partial_table.age == 0) begin
        trace2_same_tick_retires++;
        fail($sformatf("%s: the scanner found slot %0d expired in the tick of its stamp (threshold %0d)",
                       trace2_watch_name, dut.core.u_cellbuf.u_partial_table.scan_pending_index,
                       dut.core.u_cellbuf.u_partial_table.threshold));
      end
    end
  end
`endif

  // RETIRE that matches no frame: the last cell of a due frame is timed to enter the pipeline
  // just before the scanner reads the frame's entry, so the retire follows the cell and finds
  // the frame complete. The timing comes from the scanner's index and a measured latency, and
  // each attempt opens one frame of its own and lowers TIMEOUT to 1 just after the scanner has
  // passed its entry.
  task automatic test_trace_retire_unmatched();
    string name;
    int first;
    int attempts;
    real latency;
    real pipeline;
    real released;
    logic [31:0] status;
    int first_row;
    longint delta[COUNTERS];
    name = "trace_retire_unmatched";
    attempts = 10;

    trace2_trigger(name, 0, 32'h0, 32'h0, 0);
    trace2_trigger(name, 1, 32'h0, 32'h0, 0);
    trace2_restart(name, TRACE2_CAPTURE);
    retire_start(name);
    retire_timeout_write(146);
    trace2_engine_watch = 1'b1;
    trace2_watch_name = name;
    first = allocate_sources(attempts + 1);
    for (int s = 0; s <= attempts; s++) begin
      map_source(first + s, s % 7);
      model.engine_order[trace2_context(first + s)] = 1'b1;
    end

    // the latency from release to the lookup, and on to the frame engine, from one frame
    traffic.add_frame(0, first + attempts, (first + attempts) % PRIORITIES, random_length(1, 1));
    released = $realtime;
    start_traffic();
    drain(1_000_000.0);
    latency = trace2_take_time[trace2_context(first + attempts)] - released;
    pipeline = trace2_engine_time[trace2_context(first + attempts)] - trace2_take_time[trace2_context(first + attempts)];
    $display("[%0t] %s: %0.0f ns from release to the lookup, %0.0f ns on to the frame engine", $time, name,
             latency, pipeline);

`ifndef FIC_TOP_STANDIN
    for (int a = 0; a < attempts && model.retires_unmatched == 0; a++) begin
      int context_number;
      int slot;
      int lead;
      ref_cell last;

      // one open frame, older than a tick
      context_number = trace2_context(first + a);
      traffic.add_frame(0, first + a, (first + a) % PRIORITIES, 2 * PAYLOAD_BYTES - 10);
      last = traffic.queue[0].pop_back();
      start_traffic();
      drain(1_000_000.0);
      #(TIMEOUT_TICK_NS + 2_000.0);
      if (!trace2_head_slot.exists(context_number)) begin
        fail($sformatf("%s: the first cell of context %0d never reached the frame engine", name, context_number));
        break;
      end
      slot = trace2_head_slot[context_number];

      // TIMEOUT 1 lands just after the scanner has passed the entry
      @(negedge dut.core.clk iff int'(dut.core.u_cellbuf.u_partial_table.scan_index) == (slot + 20) % SLOTS);
      retire_timeout_write(1);

      // the last cell reaches the frame engine half a pipeline after the scanner reads the entry
      lead = int'((latency + pipeline / 2.0) / 20.0);
      @(negedge dut.core.clk iff int'(dut.core.u_cellbuf.u_partial_table.scan_index) == (slot - lead + SLOTS) % SLOTS);
      last.hold_time = 0.0;
      traffic.add_cell(last);
      start_traffic();
      drain(1_000_000.0);
      #(TIMEOUT_SWEEP_NS);
      retire_timeout_write(146);
      $display("[%0t] %s: attempt %0d on slot %0d: lookup %0.0f ns before the frame engine, %0d retires matched nothing",
               $time, name, a, slot, trace2_engine_time[context_number] - trace2_take_time[context_number],
               model.retires_unmatched);
    end
`endif
    retire_timeout_write(timeout_ticks);
    if (model.retires_unmatched == 0)
      fail($sformatf("%s: no retire in %0d attempts followed the last cell of its frame", name, attempts));
    if (trace_planted(name)) begin
      foreach (model.trace_cells[key]) begin
        ref_trace_t stream[$];
        stream = model.trace_cells[key];
        foreach (stream[i])
          if (stream[i].event_type == EVENT_RETIRE && stream[i].detail == 4'd0) stream[i].detail = 4'(DROP_TIMEOUT);
        model.trace_cells[key] = stream;
      end
      $display("[%0t] %s: planted a timeout drop for every retire that matched nothing", $time, name);
    end
    trace2_read_back(name, TRACE_EXACT, status, first_row);
    trace_delta(delta);
    trace_check_census(name, delta);
    $display("[%0t] %s: TRACE_STATUS %08h, %0d rows from row %0d, %s, %0d retires matched nothing", $time, name,
             status, trace_rows.size(), first_row, trace_summary(), model.retires_unmatched);
    trace2_engine_watch = 1'b0;
    retire_watch = 1'b0;
    model.engine_order.delete();
  endtask

  // Prefetch fills: frames of fresh contexts, one per tier-1 set, queued on both links
  // so the lookahead queues hold them while the prefetcher fetches them.
  task automatic test_trace_prefetch_fill();
    string name;
    int contexts[$];
    int sets[int];
    logic [31:0] status;
    int first_row;
    longint delta[COUNTERS];
    longint prefetch_rows;
    name = "trace_prefetch_fill";

    trace2_trigger(name, 0, 32'h0, 32'h0, 0);
    trace2_trigger(name, 1, 32'h0, 32'h0, 0);
    trace2_restart(name, TRACE2_CAPTURE);
    model.trace_fills_on = 1'b1;
    while (contexts.size() < 48) begin
      int set;
      int context_number;
      set = $urandom_range(T1_SETS - 1);
      if (sets.exists(set)) continue;
      sets[set] = 1;
      // upper bits 88 to 95 keep these sources apart from every other test's
      context_number = context_in_set(set, 88 + contexts.size() % 8);
      contexts.push_back(context_number);
      map_source(context_number >> 3, (context_number >> 3) % PORTS);
    end
    // Two-cell frames keep the records below one per clock, so none is lost.
    foreach (contexts[i])
      traffic.add_frame(i % 2, contexts[i] >> 3, contexts[i] & 7, random_length(2, 2));
    foreach (contexts[i])
      traffic.add_frame(i % 2, contexts[i] >> 3, contexts[i] & 7, random_length(1, 2));
    start_traffic();
    drain(2_000_000.0);
    model.trace_fills_on = 1'b0;
    trace2_read_back(name, TRACE_EXACT, status, first_row);
    trace_delta(delta);
    trace_check_census(name, delta);
    prefetch_rows = 0;
    foreach (trace_rows[i]) if (trace_rows[i].event_type == EVENT_FILL && trace_rows[i].detail == 4'd1) prefetch_rows++;
    $display("[%0t] %s: TRACE_STATUS %08h, %0d rows from row %0d, %s, %0d prefetch fills, PREFETCHES %0d", $time,
             name, status, trace_rows.size(), first_row, trace_summary(), prefetch_rows, delta[COUNT_PREFETCHES]);
    if (trace_planted(name)) begin
      prefetch_rows++;
      $display("[%0t] %s: planted one prefetch fill more than the ring holds", $time, name);
    end
    if (prefetch_rows != delta[COUNT_PREFETCHES])
      fail($sformatf("%s: %0d FILL records of detail 1 for %0d prefetches", name, prefetch_rows, delta[COUNT_PREFETCHES]));
    if (prefetch_rows == 0) fail($sformatf("%s: no fill was a prefetch", name));
  endtask

  // TIMEOUT of 0 reads back 1, and a partial frame is retired in a later tick than its stamp,
  // within the bound of a threshold of 1.
  task automatic test_timeout_zero();
    string name;
    int first;
    logic [31:0] value;
    real issued;
    name = "timeout_zero";

    retire_start(name);
    trace2_engine_watch = 1'b1;
    trace2_watch_name = name;
    trace2_retires_seen = 0;
    trace2_same_tick_retires = 0;
    issued = $realtime;
    register_write(REG_TIMEOUT, 32'd0);
    model.timeout_write(1, issued, $realtime);
    register_read(REG_TIMEOUT, value);
    if (value != 32'd1) fail($sformatf("%s: TIMEOUT written 0 reads back %0d", name, value));

    // planted fault: the scanner compares with a threshold of 0, as if the write had been taken
`ifndef FIC_TOP_STANDIN
    if (trace_planted(name)) begin
      force dut.core.u_cellbuf.u_partial_table.threshold = 8'd0;
      $display("[%0t] %s: planted a scanner threshold of 0", $time, name);
    end
`endif

    // Eight partial frames opened across a tick, and one-cell frames on link B around them. A
    // frame of more cells would be retired whenever a tick ends between its cells.
    first = allocate_sources(8);
    for (int s = 0; s < 8; s++) begin
      map_source(first + s, s % 7);
      void'(retire_partial(0, first + s, (first + s) % PRIORITIES, 8_000.0 * real'(s)));
    end
    random_traffic(1, 8, 40, 1, 1);
    foreach (traffic.queue[1][i]) traffic.queue[1][i].hold_time = 2_000.0 * real'(i);
    start_traffic();
    while (traffic.pending(0) > 0) #1_000;
    #5_000;
    retire_wait(name, 1_000_000.0);
    drain(2_000_000.0);
    trace2_engine_watch = 1'b0;
`ifndef FIC_TOP_STANDIN
    if (trace_planted(name)) release dut.core.u_cellbuf.u_partial_table.threshold;
`endif
    $display("[%0t] %s: %0d partial frames retired, %0d found by the scanner, %0d in their own tick", $time, name,
             model.frames_retired, trace2_retires_seen, trace2_same_tick_retires);
    if (model.frames_retired != 8) fail($sformatf("%s: %0d of 8 partial frames retired", name, model.frames_retired));
    retire_check_life(name, 1);
    retire_timeout_write(timeout_ticks);
    retire_check_slots(name);
  endtask

  // the smoke set's second-trigger case
  task automatic test_trace_smoke();
    trace2_sequence_case("trace_smoke", "sequence mode", TRACE2_CAPTURE | TRACE2_T0 | TRACE2_T1 | TRACE2_SEQUENCE,
                         {4'(EVENT_FRAME_SENT), 28'd0}, TRACE2_EVENT, 25, 1, 1'b1);
  endtask

  task automatic trace2_tests(string name, inout bit found);
    case (name)
      "trace_smoke":            begin found = 1'b1; test_trace_smoke(); end
      "trace_trigger1":         begin found = 1'b1; test_trace_trigger1(); end
      "trace_sequence":         begin found = 1'b1; test_trace_sequence(); end
      "trace_post":             begin found = 1'b1; test_trace_post(); end
      "trace_mode_write":       begin found = 1'b1; test_trace_mode_write(); end
      "trace_clear_armed":      begin found = 1'b1; test_trace_clear_armed(); end
      "trace_sweep_match":      begin found = 1'b1; test_trace_sweep_match(); end
      "trace_lost_trigger":     begin found = 1'b1; test_trace_lost_trigger(); end
      "trace_egress_drops":     begin found = 1'b1; test_trace_egress_drops(); end
      "trace_buffer_full":      begin found = 1'b1; test_trace_buffer_full(); end
      "trace_retire_unmatched": begin found = 1'b1; test_trace_retire_unmatched(); end
      "trace_prefetch_fill":    begin found = 1'b1; test_trace_prefetch_fill(); end
      "timeout_zero":           begin found = 1'b1; test_timeout_zero(); end
      default: found = found;
    endcase
  endtask
