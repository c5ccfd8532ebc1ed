// Behavioral stand-in for the prototype top

// The file holds the stand-in and its parts, and the stand-in leaves the pins it has no use for.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */

// Link receiver stand-in
module fic_standin_link
  import fic_pkg::*;
  import fic_ref_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic       link_clk,
  input  logic [9:0] link_data,
  output logic       credit_clk,
  output logic       credit_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // Stand-ins keep their state in blocking assignments within one process per edge.
  /* verilator lint_off BLKSEQ */

  logic [15:0] history[10];
  longint      sample_count;
  longint      last_match[10];
  int          lane_delay[10];
  int          slowest;
  longint      word_origin;
  bit          aligned;
  bit          in_service;
  bit          restarted;
  bit          ack_seen;
  int          slot_word;
  logic [39:0] slot[LINK_SLOT_WORDS];
  ref_cell     fifo[$];
  longint      wire_count;
  longint      crc_drops;
  real         last_edge;

  function automatic void take_word(logic [39:0] word);
    // A slot ends early only on training words, since any payload word may look like a control field.
    if (word == LINK_TRAIN_0 || word == LINK_TRAIN_1) slot_word = 0;
    if (word[39:24] == LINK_RESTART_ACK && slot_word == 0 && aligned) ack_seen = 1'b1;
    if (!in_service) return;
    if (slot_word > 0) begin
      slot[slot_word] = word;
      slot_word++;
      if (slot_word == LINK_SLOT_WORDS) begin
        logic [CELL_BITS-1:0] bits;
        slot_word = 0;
        bits[511:488] = slot[0][23:0];
        for (int i = 1; i <= 12; i++) bits[487 - 40 * (i - 1) -: 40] = slot[i];
        bits[7:0] = slot[13][39:32];
        wire_count++;
        if (cell_crc(bits) != slot[13][31:0]) begin
          crc_drops++;
        end else begin
          ref_cell entry;
          entry = new();
          entry.link = LINK;
          entry.header = bits[511:448];
          entry.payload = bits[447:0];
          fifo.push_back(entry);
        end
      end
    end else if (word[39:24] == LINK_CELL_START) begin
      slot[0] = word;
      slot_word = 1;
    end
  endfunction

  // lanes on both clock edges, aligned on the training pattern
  always @(link_clk) begin
    sample_count++;
    last_edge = $realtime;
    for (int lane = 0; lane < 10; lane++) begin
      history[lane] = {history[lane][14:0], link_data[lane]};
      if (history[lane][7:0] == 8'b1111_0001) last_match[lane] = sample_count;
    end

    if (!aligned) begin
      longint earliest;
      longint latest;
      earliest = last_match[0];
      latest = last_match[0];
      for (int lane = 1; lane < 10; lane++) begin
        if (last_match[lane] < earliest) earliest = last_match[lane];
        if (last_match[lane] > latest) latest = last_match[lane];
      end
      if (earliest > 0 && latest == sample_count && latest - earliest <= 3) begin
        slowest = int'(latest - earliest);
        for (int lane = 0; lane < 10; lane++) lane_delay[lane] = int'(last_match[lane] - earliest);
        word_origin = sample_count;
        aligned = 1'b1;
      end
    end else if ((sample_count - word_origin) % 4 == 0) begin
      logic [39:0] word;
      for (int lane = 0; lane < 10; lane++) begin
        int offset;
        offset = slowest - lane_delay[lane];
        for (int j = 0; j < 4; j++) word[4 * lane + 3 - j] = history[lane][offset + 3 - j];
      end
      take_word(word);
    end
  end

  // restart: drop alignment and cells, send restart words until acknowledged
  function automatic void restart();
    aligned = 1'b0;
    in_service = 1'b0;
    ack_seen = 1'b0;
    restarted = 1'b0;
    slot_word = 0;
    foreach (last_match[lane]) last_match[lane] = 0;
  endfunction

  // credit words from the link clock halved
  logic half_clock;
  always @(posedge link_clk) half_clock <= !half_clock;
  assign credit_clk = !half_clock;

  logic [39:0] credit_word;
  int          credit_bit;
  always @(posedge half_clock) begin
    if (credit_bit == 0) begin
      logic [15:0] count;
      if (!restarted && ack_seen) begin
        restarted = 1'b1;
        in_service = 1'b1;
        wire_count = 0;
      end
      count = 16'(wire_count - longint'(fifo.size()));
      if (!restarted) credit_word = {CREDIT_SYNC, CREDIT_TYPE_RESTART, 4'h0, 16'h0, 8'h0};
      else credit_word = {CREDIT_SYNC, CREDIT_TYPE_COUNT, 4'h0, count, 8'h0};
      credit_word[7:0] = crc8({8'h0, credit_word[31:8]}, 24);
      credit_bit = 40;
    end
    credit_bit--;
    credit_data <= credit_word[credit_bit];
  end

endmodule

// RGMII transmitter stand-in
module fic_standin_transmitter
  import fic_ref_pkg::*;
(
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);
  timeunit 1ns;
  timeprecision 1ps;

  // The transmitter drives its pins with non-blocking assignments at clock edges, as a flop would.
  /* verilator lint_off INITIALDLY */

  ref_frame waiting[$];
  ref_frame sent[$];
  logic     clock;

  initial begin
    clock = 1'b0;
    forever #4 clock = ~clock;
  end
  always @(clock) txc <= #2 clock;

  initial begin
    tx_ctl = 1'b0;
    txd = 4'h0;
    forever begin
      @(posedge clock);
      if (waiting.size() > 0) begin
        ref_frame frame;
        byte unsigned bytes[$];
        byte unsigned data[$];
        logic [31:0] crc;
        frame = waiting.pop_front();
        data = frame.data;
        bytes.delete();
        while (data.size() < 60) data.push_back(8'h00);
        for (int i = 0; i < 7; i++) bytes.push_back(8'h55);
        bytes.push_back(8'hD5);
        crc = 32'hFFFF_FFFF;
        foreach (data[i]) begin
          bytes.push_back(data[i]);
          crc ^= {24'h0, data[i]};
          for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        crc = ~crc;
        for (int b = 0; b < 4; b++) bytes.push_back(crc[8 * b +: 8]);
        foreach (bytes[i]) begin
          txd <= bytes[i][3:0];
          tx_ctl <= 1'b1;
          @(negedge clock);
          txd <= bytes[i][7:4];
          @(posedge clock);
        end
        tx_ctl <= 1'b0;
        repeat (12) @(posedge clock);
        sent.push_back(frame);
      end
    end
  end

endmodule

// Prototype top stand-in
module fic_top_standin
  import fic_pkg::*;
  import fic_ref_pkg::*;
(
  input  logic        link_a_clk,
  input  logic [9:0]  link_a_data,
  output logic        link_a_credit_clk,
  output logic        link_a_credit_data,
  input  logic        link_b_clk,
  input  logic [9:0]  link_b_data,
  output logic        link_b_credit_clk,
  output logic        link_b_credit_data,
  output logic        sram_clk,
  input  logic        sram_clk_feedback,
  output logic [17:0] sram_address,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_write_n,
  output logic        sram_chip_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  input  logic        host_clk,
  inout  wire  [7:0]  host_data,
  input  logic        host_rxf_n,
  input  logic        host_txe_n,
  output logic        host_rd_n,
  output logic        host_wr_n,
  output logic        host_oe_n,
  output logic        host_siwu_n,
  input  logic        core_reference_clk,
  input  logic        egress_reference_clk,
  input  logic        reset_n
);
  timeunit 1ns;
  timeprecision 1ps;

  // Stand-ins keep their state in blocking assignments within one process per edge.
  /* verilator lint_off BLKSEQ */

  fic_standin_link #(.LINK(0)) link_a (
    .link_clk (link_a_clk), .link_data (link_a_data),
    .credit_clk (link_a_credit_clk), .credit_data (link_a_credit_data)
  );
  fic_standin_link #(.LINK(1)) link_b (
    .link_clk (link_b_clk), .link_data (link_b_data),
    .credit_clk (link_b_credit_clk), .credit_data (link_b_credit_data)
  );

  // SRAM idle
  assign sram_address = '0;
  assign sram_dq = 36'bz;
  assign sram_byte_write_n = 4'hF;
  assign sram_write_n = 1'b1;
  assign sram_chip_enable_n = 1'b1;
  assign sram_advance_load = 1'b0;
  assign sram_output_enable_n = 1'b1;
  assign sram_clock_enable_n = 1'b1;
  initial begin
    sram_clk = 1'b0;
    forever #3.333 sram_clk = ~sram_clk;
  end

  // core state
  fic_ref_model core_model;
  bit           core_ready;
  real          ready_time;
  int           map_entry[int];
  int           stored_port[int];
  int           frames_counted[int];
  int           map_index;
  int           timeout_ticks = TIMEOUT_DEFAULT_TICKS;
  longint       frames_sent;
  longint       port_frames[PORTS];
  longint       link_losses[LINKS];
  logic [1:0]   links_lost;
  ref_frame     port_queue[PORTS][$];

  real last_cell_time[int];
  int  plant;
  int  frames_routed;

  function automatic void take_cell(ref_cell entry);
    last_cell_time[entry.context_number()] = $realtime;
    core_model.cell_sent(entry, FATE_DELIVERED);
  endfunction

  // partial frames idle past the timeout are dropped
  function automatic void retire_old_frames();
    foreach (core_model.contexts[key])
      if (core_model.contexts[key].open && last_cell_time.exists(key) &&
          $realtime - last_cell_time[key] > 64_000.0 * real'(timeout_ticks)) begin
        core_model.drop_open(core_model.contexts[key], COUNT_DROP_TIMEOUT);
        core_model.counters[COUNT_RETIRES]++;
      end
  endfunction

  // one cell every 80 ns, links taking turns, after a shortened initialization
  initial begin
    real init_us;
    int  turn;
    int  sweep;
    core_model = new();
    init_us = 100.0;
    void'($value$plusargs("standin_init_us=%f", init_us));
    void'($value$plusargs("standin_plant=%d", plant));
    @(posedge reset_n);
    ready_time = $realtime + init_us * 1000.0;
    forever begin
      #80;
      core_ready = $realtime >= ready_time;
      if (!core_ready) continue;
      turn = 1 - turn;
      if ((turn == 0 || link_b.fifo.size() == 0) && link_a.fifo.size() > 0) take_cell(link_a.fifo.pop_front());
      else if (link_b.fifo.size() > 0) take_cell(link_b.fifo.pop_front());
      if (++sweep % 128 == 0) retire_old_frames();

      // completed frames take the stored port of their source
      foreach (core_model.expected[key]) begin
        while (core_model.expected[key].size() > 0) begin
          ref_frame frame;
          int source;
          frame = core_model.expected[key].pop_front();
          source = key >> 3;
          if (!frames_counted.exists(source) || frames_counted[source] == 0)
            stored_port[source] = map_entry.exists(source) ? map_entry[source] : 0;
          frames_counted[source] = frames_counted.exists(source) ? frames_counted[source] + 1 : 1;
          frames_routed++;

          // planted faults: the twentieth frame is damaged or lost
          if (plant == 1 && frames_routed == 20) begin
            ref_frame damaged;
            int last;
            damaged = new();
            damaged.context_number = frame.context_number;
            damaged.data = frame.data;
            last = damaged.data.size() - 1;
            damaged.data[last] = damaged.data[last] ^ 8'h40;
            frame = damaged;
          end
          if (plant == 2 && frames_routed == 20) begin
            frames_counted[source]--;
            continue;
          end
          port_queue[stored_port[source]].push_back(frame);
        end
      end
    end
  end

  // link loss after 1.3 us without a clock edge
  initial begin
    forever begin
      #100;
      if (link_a.last_edge > 0.0 && $realtime - link_a.last_edge > 1300.0 && !links_lost[0]) begin
        links_lost[0] = 1'b1;
        link_losses[0]++;
        link_a.restart();
      end
      if (link_b.last_edge > 0.0 && $realtime - link_b.last_edge > 1300.0 && !links_lost[1]) begin
        links_lost[1] = 1'b1;
        link_losses[1]++;
        link_b.restart();
      end
    end
  end

  // RGMII transmitters
  logic [3:0] port_txd[PORTS];
  bit         ethernet_flush[PORTS];
  logic       port_tx_ctl[PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : transmitters
    fic_standin_transmitter transmitter (
      .txc    (rgmii_txc[port]),
      .tx_ctl (port_tx_ctl[port]),
      .txd    (port_txd[port])
    );
    assign rgmii_tx_ctl[port] = port_tx_ctl[port];
    assign rgmii_txd[4 * port +: 4] = port_txd[port];

    // hand frames over and settle the ones sent; an Ethernet reset drops the waiting ones
    initial forever begin
      #100;
      if (ethernet_flush[port]) begin
        ethernet_flush[port] = 1'b0;
        while (port_queue[port].size() > 0) transmitter.waiting.push_back(port_queue[port].pop_front());
        while (transmitter.waiting.size() > 0) begin
          ref_frame frame;
          frame = transmitter.waiting.pop_front();
          core_model.count_drop(COUNT_DROP_EGRESS_RESET, frame.context_number);
          frames_counted[frame.context_number >> 3]--;
        end
      end
      while (port_queue[port].size() > 0) transmitter.waiting.push_back(port_queue[port].pop_front());
      while (transmitter.sent.size() > 0) begin
        ref_frame frame;
        frame = transmitter.sent.pop_front();
        port_frames[port]++;
        frames_sent++;
        frames_counted[frame.context_number >> 3]--;
      end
    end
  end

  // registers
  function automatic logic [31:0] register_read(logic [15:0] address);
    int index;
    case (address)
      16'h000: return FIC_ID_VALUE;
      16'h008: return {27'h0, core_ready, links_lost, link_b.in_service, link_a.in_service};
      16'h00C: return 32'(timeout_ticks);
      16'h010: return 32'(map_index);
      16'h014: return 32'({8'(frames_counted.exists(map_index) ? frames_counted[map_index] : 0),
                           5'h0, 3'(stored_port.exists(map_index) ? stored_port[map_index] : 0),
                           5'h0, 3'(map_entry.exists(map_index) ? map_entry[map_index] : 0)});
      16'h808: return 32'(link_a.crc_drops);
      16'h80C: return 32'(link_b.crc_drops);
      default: ;
    endcase
    if (address >= 16'h020 && address < 16'h040) return 32'd1024;
    if (address >= 16'h040 && address < 16'h060) return 32'h0;
    if (address >= 16'h840 && address < 16'h860) return 32'(port_frames[(address - 16'h840) / 4]);
    if (int'(address) >= 'h100 && int'(address) < 'h100 + 4 * COUNTERS) begin
      index = (int'(address) - 'h100) / 4;
      if (index == COUNT_FRAMES_SENT) return 32'(frames_sent);
      if (index == COUNT_LINK_LOSSES_A) return 32'(link_losses[0]);
      if (index == COUNT_LINK_LOSSES_B) return 32'(link_losses[1]);
      return 32'(core_model.counters[index]);
    end
    if (address >= 16'h400 && address < 16'h600)
      return 32'(core_model.priority_drops[(int'(address) - 'h400) / 32][(int'(address) / 4) % 8]);
    return 32'h0;
  endfunction

  // core reset: contexts, counters, map and queues start again, and the links retrain
  function automatic void core_reset();
    core_model = new();
    frames_counted.delete();
    stored_port.delete();
    map_entry.delete();
    last_cell_time.delete();
    timeout_ticks = TIMEOUT_DEFAULT_TICKS;
    frames_sent = 0;
    link_losses[0] = 0;
    link_losses[1] = 0;
    links_lost = '0;
    ready_time = $realtime + 100_000.0;
    link_a.fifo.delete();
    link_b.fifo.delete();
    link_a.restart();
    link_b.restart();
  endfunction

  function automatic void register_write(logic [15:0] address, logic [31:0] value);
    case (address)
      16'h004: begin
        if (value[0]) link_a.restart();
        if (value[1]) link_b.restart();
      end
      16'h008: links_lost = links_lost & ~value[3:2];
      16'h00C: timeout_ticks = value > 32'(TIMEOUT_MAX_TICKS) ? TIMEOUT_MAX_TICKS : int'(value);
      16'h010: map_index = int'(value);
      16'h014: map_entry[map_index] = int'(value[2:0]);
      16'h804: begin
        if (value[0]) core_reset();
        if (value[1]) foreach (ethernet_flush[port]) ethernet_flush[port] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // a lost host clock discards the command in flight
  real last_host_edge;
  always @(posedge host_clk) last_host_edge = $realtime;
  initial forever begin
    #200;
    if (last_host_edge > 0.0 && $realtime - last_host_edge > 1000.0) begin
      command.delete();
      reply.delete();
    end
  end

  // host bridge: read bytes while no reply is due, then write the reply
  logic [7:0] bridge_byte;
  logic [7:0] command[$];
  logic [7:0] reply[$];

  assign host_data = !host_wr_n ? bridge_byte : 8'bz;
  assign host_siwu_n = 1'b1;

  always @(posedge host_clk or negedge reset_n) begin
    if (!reset_n) begin
      host_rd_n <= 1'b1;
      host_wr_n <= 1'b1;
      host_oe_n <= 1'b1;
      command.delete();
      reply.delete();
    end else begin
      if (!host_rd_n && !host_oe_n && !host_rxf_n) command.push_back(host_data);
      if (!host_wr_n && !host_txe_n) void'(reply.pop_front());

      if (command.size() > 0 && command[0] != 8'h57 && command[0] != 8'h52) begin
        reply.push_back(8'h45);
        command.delete();
      end else if (command.size() == 7 && command[0] == 8'h57) begin
        register_write({command[1], command[2]}, {command[3], command[4], command[5], command[6]});
        reply.push_back(8'h4B);
        command.delete();
      end else if (command.size() == 3 && command[0] == 8'h52) begin
        logic [31:0] value;
        value = register_read({command[1], command[2]});
        for (int b = 3; b >= 0; b--) reply.push_back(value[8 * b +: 8]);
        command.delete();
      end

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
  end

endmodule
