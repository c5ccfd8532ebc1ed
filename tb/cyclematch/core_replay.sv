// Core replay testbench

module core_replay;

  import fic_pkg::*;

  // verilator lint_off UNUSEDSIGNAL
  // Core outputs are observed by the tracers only.
  logic                      clk;
  // verilator lint_off SYNCASYNCNET
  // The recorded reset is applied after a clock edge, as the prototype's reset synchronizer does.
  logic                      rst_n;
  // verilator lint_on SYNCASYNCNET
  logic [LINKS-1:0]          link_beat_valid;
  logic [LINKS-1:0][127:0]   link_beat_data;
  logic [LINKS-1:0]          link_beat_ready;
  logic [LINKS-1:0]          link_clock_toggle;
  logic [LINKS-1:0]          link_fault;
  logic [LINKS-1:0]          link_in_service;
  logic [LINKS-1:0]          link_fifo_empty;
  logic [LINKS-1:0]          link_hold_reset;
  logic [1:0]                egress_valid;
  logic [1:0][2:0]           egress_port;
  logic [1:0][127:0]         egress_data;
  logic [1:0]                egress_first;
  logic [1:0]                egress_last;
  logic [1:0][3:0]           egress_last_bytes;
  logic [1:0]                egress_bad;
  logic [PORTS-1:0]          egress_ready;
  logic [PORTS-1:0][9:0]     egress_free_beats;
  logic [PORTS-1:0]          egress_frame_sent;
  logic [PORTS-1:0]          egress_frame_flushed;
  logic [PORTS-1:0]          egress_flush_hold;
  logic                      reg_request_valid;
  logic                      reg_request_write;
  logic [11:0]               reg_request_address;
  logic [31:0]               reg_request_data;
  logic                      reg_response_valid;
  logic [31:0]               reg_response_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                      t2_request_valid;
  logic                      t2_request_write;
  logic [CONTEXT_BITS-1:0]   t2_request_context;
  logic [CONTEXT_STATE_BITS-1:0] t2_request_data;
  logic                      t2_response_valid;
  logic [CONTEXT_STATE_BITS-1:0] t2_response_data;

  fic_core u_core (.*);

  logic t2_macro_valid;

  fic_t2_macro u_t2 (
    .clk,
    .request_valid(t2_request_valid),
    .request_write(t2_request_write),
    .request_context(t2_request_context),
    .request_data(t2_request_data),
    .response_valid(t2_macro_valid),
    .response_data(t2_response_data)
  );

  // The SRAM wrapper shares the core reset and loses the reads in flight when it is asserted.
  // The behavioral macro has no reset, so its responses to reads made before a reset are
  // dropped here.
  logic [T2_LATENCY-1:0] t2_reads_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) t2_reads_live <= '0;
    else        t2_reads_live <= {t2_reads_live[T2_LATENCY-2:0], t2_request_valid && !t2_request_write};
  end

  assign t2_response_valid = t2_macro_valid && t2_reads_live[T2_LATENCY-1];

  // Tier-2 responses come from the behavioral macro, so the recorded ones are read and dropped.
  // verilator lint_off UNUSEDSIGNAL
  logic                          recorded_t2_valid;
  logic [CONTEXT_STATE_BITS-1:0] recorded_t2_data;
  // verilator lint_on UNUSEDSIGNAL

  int          record_file;
  int unsigned record_cycle;
  int unsigned lines;

  // Read one record line into the core inputs, or return 0 at the end
  function automatic int read_line();
    int fields;
    fields = $fscanf(record_file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                     record_cycle, rst_n, link_beat_valid, link_beat_data, link_clock_toggle,
                     link_fault, link_in_service, link_fifo_empty, egress_ready, egress_free_beats,
                     egress_frame_sent, egress_frame_flushed, reg_request_valid, reg_request_write,
                     reg_request_address, reg_request_data, recorded_t2_valid, recorded_t2_data);
    if (fields <= 0) return 0;
    if (fields != 18) $fatal(1, "core_replay: record line %0d has %0d fields, expected 18", lines + 1, fields);
    return 1;
  endfunction

  initial clk = 1'b0;

  // Open the record and apply its first line before the first edge
  initial begin
    string path;
    if (!$value$plusargs("cyclematch_inputs=%s", path)) $fatal(1, "core_replay: +cyclematch_inputs=<file> is needed");
    record_file = $fopen(path, "r");
    if (record_file == 0) $fatal(1, "core_replay: cannot open %s", path);
    lines = 0;
    if (read_line() == 0) $fatal(1, "core_replay: %s is empty", path);
    lines = 1;
    cyclematch_pkg::cycle = record_cycle;
    $display("core_replay: replaying %s from cycle %0d", path, record_cycle);
  end

  always #10 clk = ~clk;

  // verilator lint_off BLKSEQ
  // The replay sets the recorded values in place, a delay after the edge, as a testbench driver.
  // Apply each later line just after the rising edge before the one that samples it, as the
  // prototype's registers change, so the recorder and tracers see it settled at the falling edge.
  always @(posedge clk) begin
    #1;
    if (read_line() == 0) begin
      $display("core_replay: replayed %0d cycles", lines);
      $finish;
    end else begin
      lines++;
      if (record_cycle != cyclematch_pkg::cycle)
        $fatal(1, "core_replay: record line %0d is cycle %0d, core is at cycle %0d", lines, record_cycle,
               cyclematch_pkg::cycle);
      if (lines % 20000 == 0) $display("core_replay: cycle %0d", record_cycle);
    end
  end

  // verilator lint_on BLKSEQ

endmodule
