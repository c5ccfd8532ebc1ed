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

task automatic invariant_tests(string name, inout bit found);
  case (name)
    "partial_frame_timeout": begin
      found = 1'b1;
      test_partial_frame_timeout();
    end
    default: found = found;
  endcase
endtask
