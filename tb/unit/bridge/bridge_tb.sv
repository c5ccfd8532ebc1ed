// Egress bridge and MAC testbench

module bridge_tb;

  typedef byte unsigned byte_queue_t[$];

  localparam int PORT       = 5;
  localparam int OTHER_PORT = 3;
  localparam int DEPTH      = 512;

  // clocks
  logic core_clk       = 0;
  logic ethernet_clk   = 0;
  logic ethernet_clk90 = 0;
  bit   ethernet_clock_stopped = 0;

  always #10 core_clk = ~core_clk;

  // Run the Ethernet clock 200 ppm slow so its phase drifts against the core clock
  always begin
    #4.0008;
    if (!ethernet_clock_stopped) ethernet_clk = ~ethernet_clk;
  end
  always @(ethernet_clk) ethernet_clk90 <= #2 ethernet_clk;

  // resets
  logic core_rst_n     = 1;
  logic ethernet_cause_n = 1;

  initial begin
    #1;
    core_rst_n       = 0;
    ethernet_cause_n = 0;
  end

  // Make the Ethernet reset as the reset control does. A cause raises a core-clock request,
  // which holds until the core clock has seen the domain in reset. The write side is reset
  // from the request's core edge until the core clock has seen the domain leave reset.
  logic       ethernet_request_n = 0;
  logic       ethernet_request_next_n;
  logic [1:0] ethernet_chain = '0;
  logic [1:0] ethernet_seen = '0;
  logic       ethernet_rst_n;
  logic       write_rst_n = 0;

  assign ethernet_request_next_n = ethernet_cause_n && (ethernet_request_n || !ethernet_seen[1]);
  assign ethernet_rst_n          = ethernet_chain[1];

  always @(posedge core_clk) begin
    ethernet_request_n <= ethernet_request_next_n;
    write_rst_n        <= ethernet_request_next_n && ethernet_seen[1];
    ethernet_seen      <= {ethernet_seen[0], ethernet_rst_n};
  end

  always @(posedge ethernet_clk or negedge ethernet_request_n) begin
    if (!ethernet_request_n) ethernet_chain <= '0;
    else                     ethernet_chain <= {ethernet_chain[0], 1'b1};
  end

  // core lanes
  logic [1:0]        egress_valid      = '0;
  logic [1:0][2:0]   egress_port       = '0;
  logic [1:0][127:0] egress_data       = '0;
  logic [1:0]        egress_first      = '0;
  logic [1:0]        egress_last       = '0;
  logic [1:0][3:0]   egress_last_bytes = '0;
  logic [1:0]        egress_bad        = '0;

  logic       egress_ready;
  logic [9:0] egress_free_beats;
  logic       egress_frame_sent;
  logic       egress_frame_flushed;
  logic       egress_flush_hold = 0;
  logic       frame_transmitted;
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;

  fic_egress_port #(
    .PORT (PORT)
  ) dut (
    .core_clk,
    .core_rst_n,
    .write_rst_n,
    .egress_valid,
    .egress_port,
    .egress_data,
    .egress_first,
    .egress_last,
    .egress_last_bytes,
    .egress_bad,
    .egress_ready,
    .egress_free_beats,
    .egress_frame_sent,
    .egress_frame_flushed,
    .egress_flush_hold,
    .frame_transmitted,
    .ethernet_clk,
    .ethernet_clk90,
    .ethernet_rst_n,
    .mac_hold (1'b0),
    .mac_idle (),
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd
  );

  rgmii_receiver receiver (
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd
  );

  // Scoreboard

  byte_queue_t expected[$];
  int          errors;
  int          frames_written;
  int          sent_pulses;
  int          flushed_pulses;
  int          transmitted_pulses;
  int          frames_compared;
  int          min_free_beats;
  bit          writing_frame;
  bit          lane0_noise;
  bit          stop_writer;
  int          passed;
  int          failed;

  initial begin
    errors             = 0;
    frames_written     = 0;
    sent_pulses        = 0;
    flushed_pulses     = 0;
    transmitted_pulses = 0;
    frames_compared    = 0;
    min_free_beats     = DEPTH;
    writing_frame      = 0;
    lane0_noise        = 1;
    passed             = 0;
    failed             = 0;
  end

  // Count pulses towards the core
  always @(posedge core_clk) begin
    if (egress_frame_sent)    sent_pulses++;
    if (egress_frame_flushed) flushed_pulses++;
    if (frame_transmitted)    transmitted_pulses++;
    if (egress_ready && egress_free_beats < min_free_beats) min_free_beats = egress_free_beats;
    if (egress_free_beats > DEPTH) begin
      errors++;
      $display("%0t error: free beats %0d", $time, egress_free_beats);
    end
  end

  function automatic bit same_bytes(input byte_queue_t a, input byte_queue_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // Check that the port is never ready while either side is in reset
  int ethernet_reset_clocks = 0;
  always @(posedge core_clk) begin
    ethernet_reset_clocks = ethernet_cause_n ? 0 : ethernet_reset_clocks + 1;
    if (egress_ready && (!core_rst_n || ethernet_reset_clocks > 4)) begin
      errors++;
      $display("%0t error: ready while in reset", $time);
    end
  end

  // Check that ready falls in the first core clock of a write side reset, as the lane may offer
  // beats at two core edges of the reset at most
  int write_reset_edges = 0;
  always @(posedge core_clk) begin
    write_reset_edges = dut.bridge.bridge_rst_n ? 0 : write_reset_edges + 1;
    if (egress_ready && write_reset_edges >= 2) begin
      errors++;
      $display("%0t error: ready at core edge %0d of the write side reset", $time, write_reset_edges);
    end
  end

  // Check that no beat is written while the write side or the Ethernet domain is in reset
  always @(posedge core_clk) begin
    if (dut.bridge.beat_write && (!dut.bridge.bridge_rst_n || !core_rst_n)) begin
      errors++;
      $display("%0t error: beat written while the write side is in reset", $time);
    end
    if (dut.bridge.beat_write && !ethernet_rst_n) begin
      errors++;
      $display("%0t error: beat written while the Ethernet domain is in reset", $time);
    end
  end

  // Compare each good frame on the wire with the next frame written
  always @(negedge rgmii_txc) begin
    while (receiver.frames.size() > 0) begin
      byte_queue_t seen;
      byte_queue_t want;
      seen = receiver.frames.pop_front();
      frames_compared++;
      if (expected.size() == 0) begin
        errors++;
        $display("%0t error: unexpected frame of %0d bytes", $time, seen.size());
      end else begin
        want = expected.pop_front();
        while (want.size() < 60) want.push_back(8'h00);
        if (!same_bytes(seen, want)) begin
          errors++;
          $display("%0t error: frame %0d differs, %0d bytes seen, %0d expected",
                   $time, frames_compared, seen.size(), want.size());
        end
      end
    end
  end

  // Drive garbage on lane 0 with this port number, which the bridge must ignore
  always @(posedge core_clk) begin
    egress_valid[0]      <= lane0_noise && ($urandom_range(3) == 0);
    egress_port[0]       <= 3'(PORT);
    egress_data[0]       <= {4{$urandom()}};
    egress_first[0]      <= 1'($urandom());
    egress_last[0]       <= 1'($urandom());
    egress_last_bytes[0] <= 4'($urandom());
    egress_bad[0]        <= 1'b0;
  end

  // Core lane model

  // Sample the bridge outputs at the clock edge, as a core register would
  logic       ready_sampled;
  logic [9:0] free_sampled;
  always @(posedge core_clk) begin
    ready_sampled <= egress_ready;
    free_sampled  <= egress_free_beats;
  end

  // Drive lane 1 just after the clock edge
  task automatic tick();
    @(posedge core_clk);
    #1;
  endtask

  function automatic byte_queue_t random_payload(input int length);
    byte_queue_t payload;
    for (int i = 0; i < length; i++) payload.push_back(8'($urandom()));
    return payload;
  endfunction

  // Write one frame on lane 1 the way the core does: room first, stop if ready falls.
  // Call right after a core clock edge; returns right after one.
  task automatic write_frame(input int port, input byte_queue_t payload, input bit bad,
                             input int stop_after, output bit written, input bit ignore_ready = 0);
    int beats;
    beats   = (payload.size() + 15) / 16;
    written = 0;

    while (!(ready_sampled && free_sampled >= 10'(beats))) begin
      egress_valid[1] = 1'b0;
      tick();
    end

    writing_frame = port == PORT;
    for (int b = 0; b < beats; b++) begin
      logic [127:0] data;
      int           count;
      if (b > 0 && !ready_sampled && !ignore_ready) begin
        egress_valid[1] = 1'b0;
        writing_frame = 0;
        return;
      end
      if (b == stop_after) begin
        egress_valid[1] = 1'b0;
        writing_frame = 0;
        return;
      end
      count = b == beats - 1 ? payload.size() - 16 * b : 16;
      data  = '0;
      for (int i = 0; i < count; i++) data[127 - 8*i -: 8] = payload[16*b + i];
      egress_valid[1]      = 1'b1;
      egress_port[1]       = 3'(port);
      egress_data[1]       = data;
      egress_first[1]      = b == 0;
      egress_last[1]       = b == beats - 1;
      egress_last_bytes[1] = 4'(count - 1);
      egress_bad[1]        = bad && b == beats - 1;
      tick();
    end
    egress_valid[1] = 1'b0;
    writing_frame = 0;

    // Give the free count one clock to include the last beat, as the core's settle time does
    tick();

    written = 1;
    if (port == PORT && !bad) begin
      expected.push_back(payload);
      frames_written++;
    end
  endtask

  task automatic send(input int length);
    bit written;
    write_frame(PORT, random_payload(length), 0, -1, written);
  endtask

  task automatic send_other(input int length);
    bit written;
    write_frame(OTHER_PORT, random_payload(length), 0, -1, written);
  endtask

  // Wait until the bridge is empty and every frame has left
  task automatic drain(input int limit_us);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || egress_free_beats != 10'(DEPTH) || !egress_ready
            || receiver.in_frame) && waited < limit_us * 50) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (200) @(posedge core_clk);
    if (expected.size() != 0) begin
      errors++;
      $display("%0t error: %0d frames never left", $time, expected.size());
    end
  endtask

  task automatic check(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("%0t PASS %s", $time, name);
    end else begin
      failed++;
      $display("%0t FAIL %s (%0d errors)", $time, name, errors - errors_before);
    end
  endtask

  task automatic expect_equal(input string what, input int seen, input int want);
    if (seen != want) begin
      errors++;
      $display("%0t error: %s is %0d, expected %0d", $time, what, seen, want);
    end
  endtask

  // Tests

  int fixed_lengths[] = '{1, 2, 15, 16, 17, 44, 59, 60, 61, 63, 64, 65, 100, 1000, 1500, 1517, 1518};

  initial begin
    int  start;
    int  sent_before;
    int  flushed_before;
    int  written_before;
    int  queued;
    int  seed;
    bit  written;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("bridge_tb: port %0d, seed %0d", PORT, seed);

    repeat (5) tick();
    ethernet_cause_n = 1'b1;
    repeat (3) tick();
    core_rst_n = 1'b1;
    while (!egress_ready) tick();

    // Frame lengths
    start = errors;
    $display("%0t test lengths: %0d fixed and 40 random lengths", $time, fixed_lengths.size());
    foreach (fixed_lengths[i]) send(fixed_lengths[i]);
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 0) send_other($urandom_range(1518, 1));
      send($urandom_range(1518, 1));
      repeat ($urandom_range(3)) tick();
    end
    drain(1000);
    expect_equal("sent pulses", sent_pulses, frames_written);
    expect_equal("flushed pulses", flushed_pulses, 0);
    expect_equal("frames transmitted", transmitted_pulses, frames_written);
    expect_equal("receiver errors", receiver.errors, 0);
    $display("%0t   %0d frames, minimum gap %0d bytes", $time, receiver.good_frames, receiver.min_gap);
    if (receiver.min_gap < 12) errors++;
    check("lengths", start);

    // Full bridge
    start = errors;
    $display("%0t test full: 24 frames of 1,518 bytes back to back", $time);
    min_free_beats = DEPTH;
    for (int i = 0; i < 24; i++) send(1518);
    $display("%0t   lowest free beats %0d", $time, min_free_beats);
    if (min_free_beats > 95) begin
      errors++;
      $display("%0t error: bridge never filled", $time);
    end
    drain(1000);
    expect_equal("sent pulses", sent_pulses, frames_written);
    expect_equal("receiver errors", receiver.errors, 0);
    check("full", start);

    // Fill to the last beat with the Ethernet clock held, so the free count must be exact
    start = errors;
    sent_before = sent_pulses;
    $display("%0t test exact fill: Ethernet clock held, bridge filled to 0 free beats", $time);
    ethernet_clock_stopped = 1;
    repeat (10) tick();
    queued = 0;
    while (free_sampled >= 10'd7) begin
      send(112);
      queued++;
    end
    while (free_sampled >= 10'd1) begin
      send(16);
      queued++;
    end
    repeat (5) tick();
    $display("%0t   %0d frames queued, %0d free beats", $time, queued, egress_free_beats);
    expect_equal("free beats", int'(egress_free_beats), 0);
    ethernet_clock_stopped = 0;
    drain(1000);
    expect_equal("sent pulses", sent_pulses - sent_before, queued);
    expect_equal("flushed pulses", flushed_pulses, 0);
    expect_equal("receiver errors", receiver.errors, 0);
    check("exact fill", start);

    // Core-side rollback
    start = errors;
    sent_before = sent_pulses;
    written_before = frames_written;
    $display("%0t test rollback: open frame cut by a first beat, bad last beat", $time);
    write_frame(PORT, random_payload(300), 0, 3, written);
    send(200);
    write_frame(PORT, random_payload(500), 1, -1, written);
    send(40);
    write_frame(PORT, random_payload(64), 1, -1, written);
    write_frame(PORT, random_payload(1518), 0, 50, written);
    send(1);
    drain(100);
    expect_equal("frames written", frames_written - written_before, 3);
    expect_equal("sent pulses", sent_pulses - sent_before, 3);
    expect_equal("flushed pulses", flushed_pulses, 0);
    expect_equal("receiver errors", receiver.errors, 0);
    check("rollback", start);

    // Ethernet reset in mid-frame, Ethernet clock running
    start = errors;
    sent_before = sent_pulses;
    flushed_before = flushed_pulses;
    written_before = frames_written;
    $display("%0t test ethernet reset: mid-frame on the wire and mid-write", $time);
    fork
      begin
        for (int i = 0; i < 16; i++) send(1000);
      end
      begin
        while (!(receiver.in_frame && receiver.bytes.size() > 100 && writing_frame
                 && expected.size() > 3))
          tick();
        $display("%0t   reset with %0d frames queued", $time, expected.size());
        receiver.allow_abort = 1;
        ethernet_cause_n = 1'b0;
        repeat (15) tick();
        queued = expected.size();
        expected.delete();
        ethernet_cause_n = 1'b1;
      end
    join
    while (!egress_ready) tick();
    repeat (20) tick();
    receiver.allow_abort = 0;
    drain(1000);
    $display("%0t   %0d frames flushed, %0d aborted on the wire", $time,
             flushed_pulses - flushed_before, receiver.aborted_frames);
    expect_equal("aborted frames", receiver.aborted_frames, 1);
    expect_equal("sent and flushed pulses", sent_pulses + flushed_pulses - sent_before - flushed_before,
                 frames_written - written_before);
    expect_equal("flushed pulses", flushed_pulses - flushed_before, queued);
    expect_equal("frames transmitted", transmitted_pulses, sent_pulses);
    expect_equal("receiver errors", receiver.errors, 0);
    check("ethernet reset", start);

    // First clock after the Ethernet reset ends
    start = errors;
    sent_before = sent_pulses;
    $display("%0t test ethernet reset then first clock", $time);
    ethernet_cause_n = 1'b0;
    tick();
    ethernet_cause_n = 1'b1;
    while (egress_ready) tick();
    while (!egress_ready) tick();
    send(61);
    drain(100);
    expect_equal("sent pulses", sent_pulses - sent_before, 1);
    expect_equal("receiver errors", receiver.errors, 0);
    check("ethernet reset first clock", start);

    // Short Ethernet reset in mid-write, with the rest of the frame still written
    start = errors;
    sent_before = sent_pulses;
    flushed_before = flushed_pulses;
    $display("%0t test ethernet reset with the frame written to its end", $time);
    fork
      write_frame(PORT, random_payload(1518), 0, -1, written, 1);
      begin
        repeat (20) tick();
        ethernet_cause_n = 1'b0;
        repeat (3) tick();
        ethernet_cause_n = 1'b1;
      end
    join
    if (written) void'(expected.pop_back());
    while (!egress_ready) tick();
    send(200);
    drain(100);
    $display("%0t   %0d flushed, %0d sent, %0d transmitted", $time, flushed_pulses - flushed_before,
             sent_pulses - sent_before, transmitted_pulses);
    expect_equal("flushed pulses", flushed_pulses - flushed_before, 1);
    expect_equal("sent pulses", sent_pulses - sent_before, 1);
    expect_equal("receiver errors", receiver.errors, 0);
    check("ethernet reset mid-write", start);

    // Ethernet reset requested in each core clock around a frame's last beat
    start = errors;
    $display("%0t test ethernet reset at the last beat: request 2 clocks before to 1 after", $time);
    for (int offset = -2; offset <= 1; offset++) begin
      sent_before    = sent_pulses;
      flushed_before = flushed_pulses;
      receiver.allow_abort = 1;
      fork
        write_frame(PORT, random_payload(100), 0, -1, written, 1);
        begin
          @(posedge core_clk iff egress_valid[1] && egress_first[1]);
          repeat (5 + offset) tick();
          ethernet_cause_n = 1'b0;
          tick();
          ethernet_cause_n = 1'b1;
        end
      join
      if (written) void'(expected.pop_back());
      while (!egress_ready) tick();
      repeat (20) tick();
      receiver.allow_abort = 0;
      expect_equal($sformatf("sent pulses at offset %0d", offset), sent_pulses - sent_before, 0);
      expect_equal($sformatf("flushed pulses at offset %0d", offset), flushed_pulses - flushed_before, 1);
      send(64);
      drain(100);
      expect_equal($sformatf("sent pulses after offset %0d", offset), sent_pulses - sent_before, 1);
    end
    expect_equal("receiver errors", receiver.errors, 0);
    expect_equal("frames transmitted", transmitted_pulses, sent_pulses);
    check("ethernet reset at the last beat", start);

    // Ethernet clock stops during the reset, as on PLL lock loss
    start = errors;
    sent_before = sent_pulses;
    flushed_before = flushed_pulses;
    written_before = frames_written;
    $display("%0t test ethernet clock loss in mid-frame", $time);
    fork
      begin
        for (int i = 0; i < 10; i++) send(700);
      end
      begin
        while (!(receiver.in_frame && receiver.bytes.size() > 100 && expected.size() > 2))
          tick();
        receiver.allow_abort = 1;
        ethernet_cause_n = 1'b0;
        ethernet_clock_stopped = 1;
        repeat (50) tick();
        queued = expected.size();
        expected.delete();
        ethernet_clock_stopped = 0;
        repeat (10) tick();
        ethernet_cause_n = 1'b1;
      end
    join
    while (!egress_ready) tick();
    repeat (20) tick();
    receiver.allow_abort = 0;
    send(128);
    drain(1000);
    expect_equal("aborted frames", receiver.aborted_frames, 2);
    expect_equal("sent and flushed pulses", sent_pulses + flushed_pulses - sent_before - flushed_before,
                 frames_written - written_before);
    expect_equal("flushed pulses", flushed_pulses - flushed_before, queued);
    expect_equal("receiver errors", receiver.errors, 0);
    check("ethernet clock loss", start);

    // Flushed reports held by the core after a sent report, then released
    start = errors;
    sent_before = sent_pulses;
    flushed_before = flushed_pulses;
    $display("%0t test held flush: three frames discarded while the core holds flushed reports", $time);
    send(64);
    drain(100);
    expect_equal("sent pulses before the reset", sent_pulses - sent_before, 1);
    ethernet_clock_stopped = 1;
    repeat (10) tick();
    for (int i = 0; i < 3; i++) send(200);
    egress_flush_hold = 1;
    ethernet_cause_n = 1'b0;
    repeat (50) tick();
    expected.delete();
    ethernet_clock_stopped = 0;
    repeat (10) tick();
    ethernet_cause_n = 1'b1;
    begin
      bit ready_seen;
      ready_seen = 0;
      repeat (300) begin
        tick();
        if (egress_ready) ready_seen = 1;
      end
      expect_equal("flushed pulses while held", flushed_pulses - flushed_before, 0);
      expect_equal("ready while flushed reports are held", int'(ready_seen), 0);
    end

    // a flushed report after a flushed one joins its run and is never held
    egress_flush_hold = 0;
    @(posedge core_clk iff egress_frame_flushed);
    #1;
    egress_flush_hold = 1;
    repeat (20) tick();
    expect_equal("flushed pulses under the hold after the first", flushed_pulses - flushed_before, 3);
    while (!egress_ready) tick();
    egress_flush_hold = 0;
    send(64);
    drain(100);
    expect_equal("sent pulses", sent_pulses - sent_before, 2);
    expect_equal("receiver errors", receiver.errors, 0);
    check("held flush", start);

    // Core reset in mid-write, queued frames still leave whole
    start = errors;
    flushed_before = flushed_pulses;
    $display("%0t test core reset: mid-write with frames queued", $time);
    stop_writer = 0;
    fork
      begin
        for (int i = 0; i < 12 && !stop_writer; i++) send(900);
      end
      begin
        do begin
          tick();
          #1;
        end while (!(egress_valid[1] && !egress_last[1] && expected.size() > 3));
        stop_writer = 1;
        core_rst_n = 1'b0;
        sent_before = sent_pulses;
        queued = expected.size();
        $display("%0t   core reset with %0d frames queued", $time, queued);
      end
    join
    repeat (10) tick();
    core_rst_n = 1'b1;
    while (!egress_ready) tick();
    written_before = frames_written;
    send(300);
    send(45);
    drain(1000);
    expect_equal("sent pulses after core reset", sent_pulses - sent_before, frames_written - written_before);
    expect_equal("flushed pulses", flushed_pulses - flushed_before, 0);
    expect_equal("frames transmitted", transmitted_pulses, frames_written - (flushed_pulses));
    expect_equal("receiver errors", receiver.errors, 0);
    check("core reset", start);

    // Summary
    $display("bridge_tb: %0d frames compared, %0d frames transmitted", frames_compared, transmitted_pulses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "bridge_tb failed");
    $finish;
  end

  // Guard against a hang
  initial begin
    #50ms;
    $display("bridge_tb: time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "bridge_tb time limit");
  end

endmodule
