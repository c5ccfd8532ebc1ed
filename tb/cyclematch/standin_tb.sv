// Stand-in core testbench for the cycle match

module standin_tb;

  import fic_pkg::*;

  // verilator lint_off BLKSEQ
  // The traffic generator keeps its cell state in variables that it updates in place once a clock.

  logic                      clk;
  // verilator lint_off SYNCASYNCNET
  // The core resets asynchronously, and the stand-in releases the reset on a clock edge.
  logic                      rst_n;
  // verilator lint_on SYNCASYNCNET
  logic [LINKS-1:0]          link_beat_valid;
  logic [LINKS-1:0][127:0]   link_beat_data;
  logic [LINKS-1:0]          link_beat_ready;
  logic [LINKS-1:0]          link_clock_toggle;
  logic [LINKS-1:0]          link_fault;
  logic [LINKS-1:0]          link_in_service;
  logic [LINKS-1:0]          link_fifo_empty;
  // verilator lint_off UNUSEDSIGNAL
  // Core outputs that the stand-in does not react to
  logic [LINKS-1:0]          link_hold_reset;
  logic [1:0][127:0]         egress_data;
  logic [1:0]                egress_first;
  logic [1:0][3:0]           egress_last_bytes;
  logic [1:0]                egress_bad;
  logic [31:0]               reg_response_data;
  logic                      reg_response_valid;
  logic [PORTS-1:0]          egress_flush_hold;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                egress_valid;
  logic [1:0][2:0]           egress_port;
  logic [1:0]                egress_last;
  logic [PORTS-1:0]          egress_ready;
  logic [PORTS-1:0][9:0]     egress_free_beats;
  logic [PORTS-1:0]          egress_frame_sent;
  logic [PORTS-1:0]          egress_frame_flushed;
  logic                      reg_request_valid;
  logic                      reg_request_write;
  logic [11:0]               reg_request_address;
  logic [31:0]               reg_request_data;
  logic                      t2_request_valid;
  logic                      t2_request_write;
  logic [CONTEXT_BITS-1:0]   t2_request_context;
  logic [CONTEXT_STATE_BITS-1:0] t2_request_data;
  logic                      t2_response_valid;
  logic [CONTEXT_STATE_BITS-1:0] t2_response_data;

  fic_core u_core (.*);

  // The behavioral tier-2 macro stands in for the SRAM wrapper.
  fic_t2_macro u_t2 (
    .clk,
    .request_valid(t2_request_valid),
    .request_write(t2_request_write),
    .request_context(t2_request_context),
    .request_data(t2_request_data),
    .response_valid(t2_response_valid),
    .response_data(t2_response_data)
  );

  int unsigned cycles;
  int unsigned now;

  initial begin
    clk = 1'b0;
    now = 0;
    cycles = 80000;
    void'($value$plusargs("cycles=%d", cycles));
    $display("standin: %0d core clocks", cycles);
  end

  always #10 clk = ~clk;

  // Build a cell of context (source, priority) with the given sequence and flags
  function automatic logic [CELL_BITS-1:0] make_cell(logic [SOURCE_BITS-1:0] source,
                                                     logic [PRIORITY_BITS-1:0] priority_level,
                                                     logic [SEQUENCE_BITS-1:0] sequence_number,
                                                     bit first, bit last);
    cell_header_t header;
    logic [CELL_BITS-1:0] cell_value;
    header = '0;
    header.source          = source;
    header.priority_level  = priority_level;
    header.sequence_number = sequence_number;
    header.first           = first;
    header.last            = last;
    header.byte_count      = 6'd56;
    for (int word = 0; word < CELL_BITS / 32; word++) cell_value[word * 32 +: 32] = $urandom;
    cell_value[511:448] = header;
    return cell_value;
  endfunction

  // Per-link cell source: three contexts per link, frames of one to three cells
  logic [LINKS-1:0][CELL_BITS-1:0] cell_bits;
  int   beat_index [LINKS];
  int   sequence_of [LINKS][3];
  int   cells_left [LINKS][3];

  task automatic next_cell(int link);
    int slot;
    bit first;
    slot = int'($urandom % 3);
    first = cells_left[link][slot] == 0;
    if (first) cells_left[link][slot] = 1 + int'($urandom % 3);
    cells_left[link][slot]--;
    cell_bits[link] = make_cell(SOURCE_BITS'(link * 100 + slot), PRIORITY_BITS'(slot),
                                SEQUENCE_BITS'(sequence_of[link][slot]), first, cells_left[link][slot] == 0);
    sequence_of[link][slot]++;
    beat_index[link] = 0;
  endtask

  int unsigned frames_to_send [PORTS];
  int unsigned register_step;

  // Drive the core inputs on the rising edge, as the shell's registers would
  always @(posedge clk) begin
    now <= now + 1;
    rst_n <= now >= 8;
    link_fault <= '0;
    link_in_service <= (now >= 200) ? '1 : '0;
    link_clock_toggle <= now[1] ? 2'b11 : 2'b00;
    egress_ready <= '1;
    egress_free_beats <= {PORTS{10'd512}};
    egress_frame_flushed <= '0;

    // Offer cells, one beat per handshake
    for (int link = 0; link < LINKS; link++) begin
      if (now < 300) begin
        link_beat_valid[link] <= 1'b0;
        if (now == 0) begin
          for (int slot = 0; slot < 3; slot++) begin
            sequence_of[link][slot] = 0;
            cells_left[link][slot] = 0;
          end
          next_cell(link);
        end
      end else begin
        if (link_beat_valid[link] && link_beat_ready[link]) begin
          if (beat_index[link] == BEATS_PER_CELL - 1) next_cell(link);
          else beat_index[link]++;
        end
        link_beat_valid[link] <= 1'b1;
        link_beat_data[link] <= cell_bits[link][(BEATS_PER_CELL - 1 - beat_index[link]) * 128 +: 128];
      end
      link_fifo_empty[link] <= now < 300;
    end

    // Report each frame sent a while after its last beat
    egress_frame_sent <= '0;
    for (int lane = 0; lane < 2; lane++)
      if (egress_valid[lane] && egress_last[lane]) frames_to_send[egress_port[lane]]++;
    for (int port = 0; port < PORTS; port++)
      if (frames_to_send[port] != 0 && ($urandom % 16) == 0) begin
        frames_to_send[port]--;
        egress_frame_sent[port] <= 1'b1;
      end

    // Read and write a few registers, one request at a time
    reg_request_valid <= 1'b0;
    if (now >= 100 && now % 500 == 0 && !reg_request_valid) begin
      register_step++;
      reg_request_valid   <= 1'b1;
      reg_request_write   <= register_step % 3 == 1;
      reg_request_address <= (register_step % 3 == 0) ? REG_ID : (register_step % 3 == 1) ? REG_TIMEOUT : REG_STATUS;
      reg_request_data    <= 32'd100 + register_step;
    end

    if (now % 10000 == 0) $display("standin: cycle %0d", now);
    if (now == cycles) begin
      $display("standin: done after %0d cycles", now);
      $finish;
    end
  end

  initial begin
    rst_n = 1'b0;
    link_beat_valid = '0;
    link_beat_data = '0;
    link_fault = '0;
    link_in_service = '0;
    link_clock_toggle = '0;
    link_fifo_empty = '1;
    egress_ready = '0;
    egress_free_beats = '0;
    egress_frame_sent = '0;
    egress_frame_flushed = '0;
    reg_request_valid = 1'b0;
    reg_request_write = 1'b0;
    reg_request_address = '0;
    reg_request_data = '0;
    register_step = 0;
    for (int port = 0; port < PORTS; port++) frames_to_send[port] = 0;
  end

  // verilator lint_on BLKSEQ

endmodule
