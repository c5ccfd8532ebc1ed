// Reference model self-test

module fic_ref_selftest;
  import fic_pkg::*;
  import fic_ref_pkg::*;

  int passed;
  int failed;

  task automatic expect_equal(string name, longint value, longint wanted);
    if (value == wanted) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %0d, expected %0d", name, value, wanted);
    end
  endtask

  // build a cell by hand
  function automatic ref_cell make_cell(int source, int priority_level, int sequence_number,
                                        bit first, bit last, int count);
    ref_cell entry;
    entry = new();
    entry.link = 0;
    entry.header = '0;
    entry.header.source = SOURCE_BITS'(source % 8192);
    entry.header.priority_level = PRIORITY_BITS'(priority_level % 8);
    entry.header.sequence_number = SEQUENCE_BITS'(sequence_number);
    entry.header.first = first;
    entry.header.last = last;
    entry.header.byte_count = 6'(count % 64);
    entry.payload = {14{32'hC0DE_0000 | 32'(sequence_number)}};
    return entry;
  endfunction

  // feed every queued cell of a link to the model as delivered
  task automatic deliver_all(fic_ref_model target, fic_traffic source_traffic);
    while (source_traffic.queue[0].size() > 0) begin
      ref_cell entry;
      entry = source_traffic.queue[0].pop_front();
      target.cell_sent(entry, entry.corrupt_crc ? FATE_CRC_BAD : FATE_DELIVERED);
    end
  endtask

  // pull each expected frame back out, as a port would send it
  function automatic void send_expected(fic_ref_model target, int port, bit damage);
    ref_frame frames[$];
    foreach (target.expected[key]) begin
      ref_frame stream[$];
      stream = target.expected[key];
      foreach (stream[i]) frames.push_back(stream[i]);
    end
    frames.sort() with (item.order);
    foreach (frames[i]) begin
      byte unsigned data[$];
      data = frames[i].data;
      while (data.size() < 60) data.push_back(8'h00);
      if (damage && i == 0) data[0] = data[0] ^ 8'h01;
      target.frame_received(port, data);
    end
  endfunction

  initial begin
    fic_ref_model target;
    fic_traffic   generator;
    longint       observed[COUNTERS];
    bit           plant;

    plant = $test$plusargs("plant");
    $display("ref selftest: reassembly rules");

    // sequence gap in the middle of a frame
    target = new();
    target.map_write(5, 2);
    target.cell_sent(make_cell(5, 1, 10, 1, 0, 56), FATE_DELIVERED);
    target.cell_sent(make_cell(5, 1, 12, 0, 0, 56), FATE_DELIVERED);
    target.cell_sent(make_cell(5, 1, 13, 0, 1, 20), FATE_DELIVERED);
    expect_equal("gap: sequence gaps", target.counters[COUNT_SEQUENCE_GAPS], 1);
    expect_equal("gap: sequence drops", target.counters[COUNT_DROP_SEQUENCE], 1);
    expect_equal("gap: orphan cells", target.counters[COUNT_DROPPED_CELLS], 2);
    expect_equal("gap: orphan counter", target.counters[COUNT_DROP_ORPHAN], 2);
    expect_equal("gap: frames queued", target.counters[COUNT_FRAMES_QUEUED], 0);

    // first cell with a frame open
    target.cell_sent(make_cell(5, 1, 14, 1, 0, 56), FATE_DELIVERED);
    target.cell_sent(make_cell(5, 1, 15, 1, 1, 3), FATE_DELIVERED);
    expect_equal("orphan frame: orphan counter", target.counters[COUNT_DROP_ORPHAN], 3);
    expect_equal("orphan frame: frames queued", target.counters[COUNT_FRAMES_QUEUED], 1);
    expect_equal("orphan frame: expected length", longint'(target.expected[(5 << 3) | 1][0].data.size()), 3);

    // short middle cell and a 29-cell frame are oversize
    target.cell_sent(make_cell(6, 0, 0, 1, 0, 56), FATE_DELIVERED);
    target.cell_sent(make_cell(6, 0, 1, 0, 0, 40), FATE_DELIVERED);
    target.cell_sent(make_cell(6, 0, 2, 0, 0, 56), FATE_DELIVERED);
    target.cell_sent(make_cell(6, 0, 3, 0, 1, 56), FATE_DELIVERED);
    expect_equal("oversize: oversize counter", target.counters[COUNT_DROP_OVERSIZE], 1);
    expect_equal("oversize: discard is silent", target.counters[COUNT_DROPPED_CELLS], 2);
    for (int i = 0; i < 29; i++)
      target.cell_sent(make_cell(7, 0, i, i == 0, i == 28, i == 28 ? 10 : 56), FATE_DELIVERED);
    expect_equal("oversize: 29 cells", target.counters[COUNT_DROP_OVERSIZE], 2);
    for (int i = 0; i < 28; i++)
      target.cell_sent(make_cell(8, 0, i, i == 0, i == 27, i == 27 ? 6 : 56), FATE_DELIVERED);
    expect_equal("28 cells of 1518 bytes queued", target.counters[COUNT_FRAMES_QUEUED], 2);

    // timeout of a partial frame
    target.cell_sent(make_cell(9, 3, 0, 1, 0, 56), FATE_DELIVERED);
    expect_equal("partial frames open", longint'(target.open_frames()), 1);
    target.retire_open_frames();
    expect_equal("timeout counter", target.counters[COUNT_DROP_TIMEOUT], 1);

    // generated traffic with a bad CRC, delivered and sent back in order
    $display("ref selftest: generator and scoreboard");
    target = new();
    generator = new();
    target.map_write(100, 3);
    target.map_write(101, 3);
    generator.add_frame(0, 100, 2, 300);
    generator.add_frame(0, 101, 7, 1);
    generator.add_frame(0, 100, 2, 120, 1);
    generator.add_frame(0, 100, 2, 56);
    generator.interleave(0, 4);
    deliver_all(target, generator);
    expect_equal("crc drops", target.crc_drops[0], 1);
    expect_equal("frames queued", target.counters[COUNT_FRAMES_QUEUED], 3);
    send_expected(target, 3, plant);
    target.finish_frames();
    expect_equal("frames received", target.frames_received, 3);
    foreach (observed[i]) observed[i] = target.counters[i];
    target.check_counters(observed);
    expect_equal("scoreboard errors", longint'(target.errors.size()), 0);

    // a damaged or misrouted frame must be caught
    $display("ref selftest: bad inputs are caught");
    target = new();
    generator = new();
    target.map_write(200, 1);
    generator.add_frame(0, 200, 0, 90);
    generator.add_frame(0, 200, 0, 70);
    deliver_all(target, generator);
    send_expected(target, 1, 1'b1);
    target.finish_frames();
    expect_equal("damaged frame flagged", longint'(target.errors.size() > 0), 1);

    target = new();
    generator = new();
    target.map_write(201, 1);
    generator.add_frame(0, 201, 0, 90);
    deliver_all(target, generator);
    send_expected(target, 4, 1'b0);
    expect_equal("wrong port flagged", longint'(target.errors.size()), 1);

    target = new();
    generator = new();
    target.map_write(202, 0);
    generator.add_frame(0, 202, 0, 90);
    generator.add_frame(0, 202, 0, 90);
    deliver_all(target, generator);
    begin
      ref_frame second;
      byte unsigned data[$];
      second = target.expected[202 << 3][1];
      data = second.data;
      target.frame_received(0, data);
    end
    expect_equal("reordered frame flagged", longint'(target.errors.size()), 1);

    // A 40-byte frame of another stream on the same port, sent second, leaves first. It
    // begins with the two bytes of the short frame and must not be taken for it.
    $display("ref selftest: short frames and padding");
    target = new();
    generator = new();
    target.map_write(300, 5);
    target.map_write(301, 5);
    generator.add_frame(0, 300, 1, 2);
    generator.add_frame(0, 301, 1, 40);
    deliver_all(target, generator);
    begin
      ref_frame short_frame;
      ref_frame long_frame;
      byte unsigned data[$];
      short_frame = target.expected[(300 << 3) | 1][0];
      long_frame = target.expected[(301 << 3) | 1][0];
      short_frame.data[0] = long_frame.data[0];
      short_frame.data[1] = long_frame.data[1];

      data = long_frame.data;
      while (data.size() < 60) data.push_back(8'h00);
      target.frame_received(5, data);
      data = short_frame.data;
      while (data.size() < 60) data.push_back(8'h00);
      target.frame_received(5, data);
      target.finish_frames();
      expect_equal("padded frame kept apart from a short one", longint'(target.errors.size()), 0);
      expect_equal("short and padded frames received", target.frames_received, 2);
    end

    // padding that is not zero, or a frame longer than the padded size, matches no short frame
    target = new();
    generator = new();
    target.map_write(302, 6);
    generator.add_frame(0, 302, 0, 3);
    generator.add_frame(0, 302, 0, 3);
    deliver_all(target, generator);
    begin
      byte unsigned data[$];
      data = target.expected[302 << 3][0].data;
      while (data.size() < 60) data.push_back(8'h00);
      data[59] = 8'h01;
      target.frame_received(6, data);
      expect_equal("bad padding flagged", longint'(target.errors.size()), 1);
      data = target.expected[302 << 3][1].data;
      while (data.size() < 61) data.push_back(8'h00);
      target.frame_received(6, data);
      expect_equal("overlong padding flagged", longint'(target.errors.size()), 2);
    end

    foreach (observed[i]) observed[i] = 0;
    target = new();
    target.cell_sent(make_cell(9, 0, 0, 1, 1, 10), FATE_DELIVERED);
    target.finish_frames();
    target.check_counters(observed);
    expect_equal("missing frame and counters flagged", longint'(target.errors.size() >= 3), 1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reference model self-test failed");
    $finish;
  end

endmodule
