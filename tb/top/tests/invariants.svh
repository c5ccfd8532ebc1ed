// Invariant tests

// One partial frame on a short timeout. It must be retired and counted, and it keeps the
// partial-frame lifetime check busy for 10 ms when the retire never comes.
task automatic test_partial_frame_timeout();
  logic [31:0] value;
  logic [31:0] drops_before;
  int source;
  real start;

  source = allocate_sources(1);
  map_source(source, source % PORTS);
  register_write(REG_TIMEOUT, 32'd2);
  register_read(REG_COUNTER_BASE + 12'(4 * COUNT_DROP_TIMEOUT), drops_before);

  // three cells with the last left out
  traffic.add_frame(0, source, 4, 3 * PAYLOAD_BYTES, -1, 2);
  start_traffic();
  drain(1_000_000.0);
  $display("[%0t] partial_frame_timeout: frame of source %0d left open", $time, source);

  // wait for the retire, up to just past the 10 ms limit
  start = $realtime;
  value = drops_before;
  while (value == drops_before && $realtime - start < 10_200_000.0) begin
    #20_000;
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_DROP_TIMEOUT), value);
  end
  if (value == drops_before) fail("partial frame not retired within 10.2 ms");
  else $display("[%0t] partial_frame_timeout: retired %0.1f us after the link went idle", $time,
                ($realtime - start) / 1000.0);
  model.retire_open_frames();
  register_write(REG_TIMEOUT, 32'(timeout_ticks));
endtask

// Four contexts of one tier-1 set with frames open on both links, and a fifth context of the
// set sent among them. Every frame must arrive, and an allocation must stall on the full set.
task automatic test_full_set_pins();
  logic [31:0] value;
  longint stall_cycles_before;
  longint stalls_before;
  longint stall_cycles;
  longint stalls;

  register_read(REG_COUNTER_BASE + 12'(4 * COUNT_STALL_CYCLES), value);
  stall_cycles_before = longint'(value);
  stalls_before = invariants.stalls_seen;

  for (int round = 0; round < 2 * scale; round++) begin
    int contexts[5];
    int set;
    set = $urandom_range(T1_SETS - 1);
    // upper bits 64 to 68 keep these sources apart from every other test's
    for (int i = 0; i < 5; i++) begin
      contexts[i] = context_in_set(set, 64 + i);
      map_source(contexts[i] >> 3, (contexts[i] >> 3) % PORTS);
    end

    // two long frames of each held context, two contexts a link
    for (int f = 0; f < 2; f++)
      for (int i = 0; i < 4; i++)
        traffic.add_frame(i % 2, contexts[i] >> 3, contexts[i] & 7, random_length(20, MAX_FRAME_CELLS));

    // one-cell frames of the fifth context, mixed in among the open frames on link A
    for (int f = 0; f < 12; f++) traffic.add_frame(0, contexts[4] >> 3, contexts[4] & 7, random_length(1, 1));
    $display("[%0t] full_set_pins: set %0d, contexts %04h %04h on link A, %04h %04h on link B, fifth %04h on link A",
             $time, set, contexts[0], contexts[2], contexts[1], contexts[3], contexts[4]);
  end
  traffic.interleave(0, 48);
  traffic.interleave(1, 48);
  start_traffic();
  drain(2_000_000.0);

  register_read(REG_COUNTER_BASE + 12'(4 * COUNT_STALL_CYCLES), value);
  stall_cycles = (longint'(value) - stall_cycles_before) & 64'hFFFF_FFFF;
  stalls = invariants.stalls_seen - stalls_before;
  $display("[%0t] full_set_pins: %0d full-set stalls, %0d stall cycles, %0d cells delivered", $time, stalls,
           stall_cycles, model.cells_delivered);
  if (stalls == 0) fail("full_set_pins: no allocation stalled on a full set");
endtask

// Eight contexts of one tier-1 set in turn on both links, every other cell, with contexts of
// eight other sets between them. A hot context is often evicted just before its next cell
// comes, so its fill is queued while its spill still waits in the tier-2 queue.
task automatic test_spill_refill_race();
  int hot[8];
  int churn[64];
  longint races_before;
  longint races;
  int hot_set;

  hot_set = $urandom_range(T1_SETS - 1);
  // upper bits 69 to 76 keep these sources apart from every other test's
  for (int i = 0; i < 8; i++) begin
    hot[i] = context_in_set(hot_set, 69 + i);
    map_source(hot[i] >> 3, i % PORTS);
  end
  for (int i = 0; i < 64; i++) begin
    churn[i] = context_in_set((hot_set + 1 + 61 * (i / 8)) % T1_SETS, 69 + i % 8);
    map_source(churn[i] >> 3, i % PORTS);
  end
  $display("[%0t] spill_refill_race: hot contexts in set %0d, link A %04h %04h %04h %04h, link B %04h %04h %04h %04h",
           $time, hot_set, hot[0], hot[2], hot[4], hot[6], hot[1], hot[3], hot[5], hot[7]);

  // one-cell frames, so each cell is one access to its context
  races_before = invariants.spill_races;
  for (int i = 0; i < 2000 * scale; i++)
    for (int link = 0; link < LINKS; link++) begin
      int context_number;
      context_number = i % 2 == 0 ? hot[(i + link) % 8] : churn[2 * $urandom_range(31) + link];
      traffic.add_frame(link, context_number >> 3, context_number & 7, random_length(1, 1));
    end
  start_traffic();
  drain(2_000_000.0);

  races = invariants.spill_races - races_before;
  $display("[%0t] spill_refill_race: %0d fills queued behind a spill of their own context, %0d cells delivered",
           $time, races, model.cells_delivered);
  if (races == 0) fail("spill_refill_race: no fill was queued behind its own spill");
endtask

task automatic invariant_tests(string name, inout bit found);
  case (name)
    "partial_frame_timeout": begin
      found = 1'b1;
      test_partial_frame_timeout();
    end
    "full_set_pins": begin
      found = 1'b1;
      test_full_set_pins();
    end
    "spill_refill_race": begin
      found = 1'b1;
      test_spill_refill_race();
    end
    default: found = found;
  endcase
endtask
