// Testbench model self-test

module fic_models_selftest;
  timeunit 1ns;
  timeprecision 1ps;
  import fic_pkg::*;
  import fic_ref_pkg::*;

  // Loopback stand-ins keep their state in blocking assignments within one process per edge,
  // and stimulus tasks drive pins with non-blocking assignments at clock edges, as a flop would.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off INITIALDLY */

  bit plant;
  int checks_passed;
  int checks_failed;

  task automatic check(string name, bit condition);
    if (condition) begin
      checks_passed++;
      $display("PASS %s", name);
    end else begin
      checks_failed++;
      $display("FAIL %s", name);
    end
  endtask

  // emulator against a simple link receiver
  logic       link_clk;
  logic [9:0] link_data;
  logic       credit_clk;
  logic       credit_data;

  fic_fabric_emulator #(.LINK(0)) emulator (
    .link_clk    (link_clk),
    .link_data   (link_data),
    .credit_clk  (credit_clk),
    .credit_data (credit_data)
  );

  // sample every lane on both clock edges and undo the known skew
  logic [9:0]  samples[3];
  logic [9:0]  columns[4];
  longint      edge_count;
  int          lane_delay[10];
  int          word_phase;
  logic [39:0] earlier_words[4];
  bit          restarting = 1'b1;
  bit          ack_seen;
  bit          hold_credits;
  int          slot_word;
  logic [39:0] slot[LINK_SLOT_WORDS];
  int          cells_since_idle;
  longint      wire_count;
  longint      credit_sent;
  longint      good_cells;
  longint      bad_cells;
  longint      restart_cells;
  longint      idle_mismatches;
  longint      idle_gaps;
  longint      overruns;
  longint      unknown_words;
  int          plant_edges;

  function automatic void take_word(logic [39:0] word);
    // A slot ends early only on training words, since any payload word may look like a control field.
    if (word == LINK_TRAIN_0 || word == LINK_TRAIN_1) slot_word = 0;
    if (word == LINK_TRAIN_0 || word == LINK_TRAIN_1) return;
    if (slot_word > 0) begin
      slot[slot_word] = word;
      slot_word++;
      if (slot_word == LINK_SLOT_WORDS) begin
        logic [CELL_BITS-1:0] bits;
        slot_word = 0;
        bits[511:488] = slot[0][23:0];
        for (int i = 1; i <= 12; i++) bits[487 - 40 * (i - 1) -: 40] = slot[i];
        bits[7:0] = slot[13][39:32];
        if (restarting) begin
          restart_cells++;
          return;
        end
        wire_count++;
        cells_since_idle++;
        if (cell_crc(bits) == slot[13][31:0]) good_cells++;
        else bad_cells++;
        if (wire_count - credit_sent > longint'(LINK_FIFO_CELLS)) overruns++;
      end
      return;
    end
    case (word[39:24])
      LINK_CELL_START: begin
        slot[0] = word;
        slot_word = 1;
      end
      LINK_IDLE: begin
        if (word[7:0] == crc8({16'h0, word[23:8]}, 16) && !restarting) begin
          if (word[23:8] != 16'(wire_count)) begin
            if (idle_mismatches < 4) $display("[%0t] loopback: idle count %0d, cells seen %0d", $time, word[23:8], wire_count);
            idle_mismatches++;
          end
          if (cells_since_idle > LINK_IDLE_EVERY_CELLS) begin
            if (idle_gaps < 4) $display("[%0t] loopback: %0d cells between idles", $time, cells_since_idle);
            idle_gaps++;
          end
          cells_since_idle = 0;
        end
      end
      LINK_RESTART_ACK: if (word[23:0] == LINK_ACK_PAYLOAD) ack_seen = 1'b1;
      default: begin
        unknown_words++;
        cells_since_idle = 0;
      end
    endcase
  endfunction

  always @(link_clk) begin
    logic [9:0] column;
    logic [39:0] candidate;
    samples[2] = samples[1];
    samples[1] = samples[0];
    samples[0] = link_data;
    if (plant && wire_count >= 50 && plant_edges < 40) begin
      samples[0][3] = ~samples[0][3];
      plant_edges++;
    end
    edge_count++;
    if (edge_count > 2) begin
      for (int lane = 0; lane < 10; lane++) column[lane] = samples[2 - lane_delay[lane]][lane];
      columns[0] = columns[1];
      columns[1] = columns[2];
      columns[2] = columns[3];
      columns[3] = column;
      for (int lane = 0; lane < 10; lane++)
        for (int j = 0; j < 4; j++) candidate[4 * lane + 3 - j] = columns[j][lane];
      if (word_phase < 0) begin
        logic [1:0] phase;
        phase = 2'(edge_count % 4);
        if (candidate == LINK_TRAIN_1 && earlier_words[phase] == LINK_TRAIN_0) word_phase = int'(phase);
        earlier_words[phase] = candidate;
      end else if (int'(edge_count % 4) == word_phase) begin
        take_word(candidate);
      end
    end
  end

  // credit words from a 150 MHz clock, data on its rising edge
  logic credit_source;
  initial begin
    credit_source = 1'b0;
    forever #3.333 credit_source = ~credit_source;
  end
  assign credit_clk = ~credit_source;

  initial begin
    credit_data = 1'b0;
    forever begin
      logic [39:0] word;
      logic [15:0] count;
      if (restarting && ack_seen && word_phase >= 0) begin
        restarting = 1'b0;
        wire_count = 0;
        cells_since_idle = 0;
        credit_sent = 0;
      end
      count = 16'(wire_count);
      if (hold_credits) count = 16'(credit_sent);
      if (restarting) word = {CREDIT_SYNC, CREDIT_TYPE_RESTART, 4'h0, 16'h0, 8'h0};
      else word = {CREDIT_SYNC, CREDIT_TYPE_COUNT, 4'h0, count, 8'h0};
      word[7:0] = crc8({8'h0, word[31:8]}, 24);
      if (!restarting) credit_sent = longint'(count);
      for (int b = 39; b >= 0; b--) begin
        @(posedge credit_source);
        credit_data <= word[b];
      end
    end
  end

  // SRAM model against a controller written here
  logic        sram_clk;
  logic [17:0] sram_address;
  wire  [35:0] sram_dq;
  logic [35:0] sram_write_data;
  logic        sram_write_drive;
  logic [3:0]  sram_byte_write_n;
  logic        sram_write_n;
  logic        sram_chip_enable_n;
  logic        sram_advance_load;
  logic        sram_clock_enable_n;

  assign sram_dq = sram_write_drive ? sram_write_data : 36'bz;

  fic_sram_model #(.FPGA_OUTPUT_DELAY(0.0)) sram (
    .clk_out             (sram_clk),
    .address_out         (sram_address),
    .dq                  (sram_dq),
    .byte_write_n_out    (sram_byte_write_n),
    .write_n_out         (sram_write_n),
    .chip_enable_n_out   (sram_chip_enable_n),
    .advance_load_out    (sram_advance_load),
    .output_enable_n_out (1'b0),
    .clock_enable_n_out  (sram_clock_enable_n)
  );

  initial begin
    sram_clk = 1'b0;
    forever #3.333 sram_clk = ~sram_clk;
  end

  // one command per edge; write data and read data both two edges later
  typedef struct {
    bit          valid;
    bit          write;
    logic [35:0] data;
    logic [35:0] expected;
  } sram_step_t;

  sram_step_t sram_pipe[2];
  sram_step_t sram_next;
  longint     sram_mismatches;
  longint     sram_reads_checked;

  // the step travels with its pins, so both are sampled at the same edge
  task automatic sram_command(bit load, bit select, bit write, logic [17:0] address, logic [3:0] byte_write_n,
                              logic [35:0] data, logic [35:0] expected);
    @(posedge sram_clk);
    sram_advance_load <= !load;
    sram_chip_enable_n <= !select;
    sram_write_n <= !write;
    sram_address <= address;
    sram_byte_write_n <= byte_write_n;
    sram_next <= '{select, write, data, expected};
  endtask

  always @(posedge sram_clk) begin
    if (sram_pipe[1].valid && !sram_pipe[1].write) begin
      sram_reads_checked++;
      if (sram_dq !== sram_pipe[1].expected) begin
        sram_mismatches++;
        $display("[%0t] sram read returned %09h, expected %09h", $time, sram_dq, sram_pipe[1].expected);
      end
    end
    sram_pipe[1] = sram_pipe[0];
    sram_pipe[0] = sram_next;
    sram_write_drive <= sram_pipe[1].valid && sram_pipe[1].write;
    sram_write_data <= sram_pipe[1].data;
  end

  // RGMII receiver against a transmitter written here
  logic       ethernet_clk;
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;

  fic_rgmii_receiver #(.PORT(0)) receiver (.txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  initial begin
    ethernet_clk = 1'b0;
    forever #4 ethernet_clk = ~ethernet_clk;
  end
  always @(ethernet_clk) rgmii_txc <= #2 ethernet_clk;

  task automatic rgmii_send(byte unsigned payload[$], int gap, bit damage);
    byte unsigned bytes[$];
    logic [31:0] crc;
    for (int i = 0; i < 7; i++) bytes.push_back(8'h55);
    bytes.push_back(8'hD5);
    while (payload.size() < 60) payload.push_back(8'h00);
    crc = 32'hFFFF_FFFF;
    foreach (payload[i]) begin
      bytes.push_back(payload[i]);
      crc ^= {24'h0, payload[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    crc = ~crc;
    if (damage) crc[5] = ~crc[5];
    for (int b = 0; b < 4; b++) bytes.push_back(crc[8 * b +: 8]);
    foreach (bytes[i]) begin
      @(posedge ethernet_clk);
      rgmii_txd <= bytes[i][3:0];
      rgmii_tx_ctl <= 1'b1;
      @(negedge ethernet_clk);
      rgmii_txd <= bytes[i][7:4];
    end
    for (int i = 0; i < gap; i++) begin
      @(posedge ethernet_clk);
      rgmii_tx_ctl <= 1'b0;
      rgmii_txd <= 4'h0;
    end
  endtask

  // USB host against a bridge responder written here
  logic       host_clk;
  wire  [7:0] host_data;
  logic       host_rxf_n;
  logic       host_txe_n;
  logic       host_rd_n;
  logic       host_wr_n;
  logic       host_oe_n;
  logic [7:0] bridge_byte;
  logic [7:0] command[$];
  logic [7:0] reply[$];
  logic [31:0] registers[int];

  fic_usb_host host (
    .host_clk    (host_clk),
    .host_data   (host_data),
    .host_rxf_n  (host_rxf_n),
    .host_txe_n  (host_txe_n),
    .host_rd_n   (host_rd_n),
    .host_wr_n   (host_wr_n),
    .host_oe_n   (host_oe_n),
    .host_siwu_n (1'b1)
  );

  assign host_data = !host_wr_n ? bridge_byte : 8'bz;

  always @(posedge host_clk) begin
    if (!host_rd_n && !host_oe_n && !host_rxf_n) command.push_back(host_data);
    if (!host_wr_n && !host_txe_n) void'(reply.pop_front());

    // decode a whole command
    if (command.size() > 0 && command[0] != 8'h57 && command[0] != 8'h52) begin
      reply.push_back(8'h45);
      command.delete();
    end else if (command.size() == 7 && command[0] == 8'h57) begin
      registers[int'({command[1], command[2]})] = {command[3], command[4], command[5], command[6]};
      reply.push_back(8'h4B);
      command.delete();
    end else if (command.size() == 3 && command[0] == 8'h52) begin
      logic [31:0] value;
      value = registers.exists(int'({command[1], command[2]})) ? registers[int'({command[1], command[2]})] : 32'h0;
      if (plant) value[0] = ~value[0];
      for (int b = 3; b >= 0; b--) reply.push_back(value[8 * b +: 8]);
      command.delete();
    end

    // read while bytes wait and no reply is due, else write the reply
    if (reply.size() > 0) begin
      host_oe_n <= 1'b1;
      host_rd_n <= 1'b1;
      host_wr_n <= !host_oe_n;
      bridge_byte <= reply[0];
    end else begin
      host_wr_n <= 1'b1;
      host_oe_n <= host_rxf_n;
      host_rd_n <= host_rxf_n || host_oe_n;
    end
  end

  // the tests
  initial begin
    logic [31:0] value;
    bit ok;
    int source;

    plant = $test$plusargs("plant");
    word_phase = -1;
    host_rd_n = 1'b1;
    host_wr_n = 1'b1;
    host_oe_n = 1'b1;
    model = new();
    traffic = new();

    // emulator: cells, credits, restart, idles
    $display("models: emulator against a loopback receiver");
    for (int lane = 0; lane < 10; lane++) begin
      emulator.skew_quarters[lane] = lane_skew_quarters();
      lane_delay[lane] = (emulator.skew_quarters[lane] + 1) / 4;
    end
    emulator.corrupt_idle_percent = 3;
    emulator.drift_period = 40_000.0;
    for (int f = 0; f < 400; f++)
      traffic.add_frame(0, 20 + f % 9, f % 8, 1 + $urandom_range(200), $urandom_range(9) == 0 ? 0 : -1);
    traffic.interleave(0, 5);
    emulator.traffic_enable = 1'b1;
    wait (emulator.state == emulator.SERVICE);
    $display("[%0t] models: emulator in service", $time);
    #20_000;
    hold_credits = 1'b1;
    #20_000;
    check("emulator stops at 128 outstanding cells", wire_count - credit_sent == longint'(LINK_FIFO_CELLS));
    hold_credits = 1'b0;
    #10_000;

    // restart in mid-traffic
    emulator.uncertain_window = 1'b1;
    emulator.expect_restart = 1'b1;
    ack_seen = 1'b0;
    restarting = 1'b1;
    wait (emulator.state != emulator.SERVICE);
    wait (emulator.state == emulator.SERVICE);
    $display("[%0t] models: emulator back in service after a restart", $time);
    wait (traffic.pending(0) == 0 && emulator.slot_cell == null);
    #2_000;
    check("good cells match the delivered and uncertain cells",
          good_cells >= model.cells_delivered && good_cells <= model.cells_delivered + model.cells_uncertain);
    check("bad CRC cells match", bad_cells == model.crc_drops[0] && bad_cells > 0);
    check("idle sent counts match", idle_mismatches == 0 && idle_gaps == 0);
    check("no overrun", overruns == 0);
    check("only corrupted idles were unknown", unknown_words <= emulator.corrupted_idles);
    check("emulator reported no error", model.errors.size() == 0);
    $display("models: %0d good, %0d bad, %0d dropped in restart, %0d idles (%0d corrupted), %0d restarts",
             good_cells, bad_cells, restart_cells, emulator.idle_words, emulator.corrupted_idles,
             emulator.restarts);

    // SRAM: read after write, byte writes, bursts, deselect and clock enable
    $display("models: SRAM");
    sram_clock_enable_n = 1'b0;
    sram_next = '{1'b0, 1'b0, 36'h0, 36'h0};
    sram_command(1, 1, 1, 18'h00005, 4'h0, 36'h1_2345_6789, 36'h0);
    sram_command(1, 1, 0, 18'h00005, 4'h0, 36'h0, 36'h1_2345_6789);
    sram_command(1, 1, 1, 18'h00005, 4'b1110, 36'hF_FFFF_FFFF, 36'h0);
    sram_command(1, 1, 0, 18'h00005, 4'h0, 36'h0, 36'h1_2345_67FF);
    sram_command(1, 1, 1, 18'h00008, 4'h0, 36'hA_AAAA_0000, 36'h0);
    sram_command(0, 1, 1, 18'h00000, 4'h0, 36'hA_AAAA_0001, 36'h0);
    sram_command(0, 1, 1, 18'h00000, 4'h0, 36'hA_AAAA_0002, 36'h0);
    sram_command(1, 0, 0, 18'h00000, 4'h0, 36'h0, 36'h0);
    sram_command(1, 1, 0, 18'h00008, 4'h0, 36'h0, 36'hA_AAAA_0000);
    sram_command(0, 1, 0, 18'h00000, 4'h0, 36'h0, 36'hA_AAAA_0001);
    sram_command(0, 1, 0, 18'h00000, 4'h0, 36'h0, plant ? 36'h0 : 36'hA_AAAA_0002);
    sram_command(1, 0, 0, 18'h00000, 4'h0, 36'h0, 36'h0);
    repeat (6) @(posedge sram_clk);
    check("SRAM reads return written data at two cycles", sram_mismatches == 0 && sram_reads_checked == 5);

    // RGMII: good frames pass, a bad FCS and a short gap are caught
    $display("models: RGMII receiver");
    begin
      int errors_before;
      model.expected.delete();
      source = 300;
      model.map_write(source, 0);
      for (int f = 0; f < 4; f++) traffic.add_frame(1, source, 1, f == 0 ? 1 : 100 * f);
      while (traffic.pending(1) > 0) model.cell_sent(traffic.queue[1].pop_front(), FATE_DELIVERED);
      errors_before = model.errors.size();
      for (int f = 0; f < 4; f++) begin
        ref_frame frame;
        frame = model.expected[(source << 3) | 1][0];
        rgmii_send(frame.data, 12, plant && f == 2);
      end
      check("RGMII frames received in order", model.errors.size() == errors_before &&
            model.frames_outstanding(1'b0) == 0);
      $display("models: %0d frames seen, %0d received, %0d outstanding", receiver.frames,
               model.frames_received, model.frames_outstanding(1'b0));
      traffic.add_frame(1, source, 1, 80);
      while (traffic.pending(1) > 0) model.cell_sent(traffic.queue[1].pop_front(), FATE_DELIVERED);
      rgmii_send(model.expected[(source << 3) | 1][0].data, 8, 1'b1);
      rgmii_send(model.expected[(source << 3) | 1][0].data, 12, 1'b0);
      check("RGMII damaged frame and short gap caught", model.errors.size() == errors_before + 2);
    end

    // USB host: writes, reads and a refused command
    $display("models: USB host");
    host.write_register(16'h0014, 32'hCAFE_0042, ok);
    check("host write acknowledged", ok);
    host.read_register(16'h0014, value, ok);
    check("host read returns the written value", ok && value == 32'hCAFE_0042);
    host.bad_command(ok);
    check("host bad command refused", ok);

    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "testbench model self-test failed");
    $finish;
  end

  initial begin
    #3_000_000;
    $fatal(1, "testbench model self-test timed out");
  end

endmodule
