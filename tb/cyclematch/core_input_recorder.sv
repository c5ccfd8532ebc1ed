// Core input recorder

module core_input_recorder
  import fic_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic [LINKS-1:0]          link_beat_valid,
  input logic [LINKS-1:0][127:0]   link_beat_data,
  input logic [LINKS-1:0]          link_clock_toggle,
  input logic [LINKS-1:0]          link_fault,
  input logic [LINKS-1:0]          link_in_service,
  input logic [LINKS-1:0]          link_fifo_empty,
  input logic [PORTS-1:0]          egress_ready,
  input logic [PORTS-1:0][9:0]     egress_free_beats,
  input logic [PORTS-1:0]          egress_frame_sent,
  input logic [PORTS-1:0]          egress_frame_flushed,
  input logic                      reg_request_valid,
  input logic                      reg_request_write,
  input logic [11:0]               reg_request_address,
  input logic [31:0]               reg_request_data,
  input logic                      t2_response_valid,
  input logic [CONTEXT_STATE_BITS-1:0] t2_response_data
);

  int    record_file = 0;
  string record_path;

  // Name the core and open the record named by +cyclematch_record. The block declares nothing,
  // so %m names this instance and not an unnamed block inside it.
  initial begin
    cyclematch_pkg::core_path = cyclematch_pkg::parent_path($sformatf("%m"));
    if ($value$plusargs("cyclematch_record=%s", record_path)) begin
      record_file = $fopen(record_path, "w");
      if (record_file == 0) $fatal(1, "cyclematch: cannot open record %s", record_path);
      $display("cyclematch: recording core inputs of %s to %s", cyclematch_pkg::core_path, record_path);
    end
  end

  // Count core clocks
  always @(posedge clk) cyclematch_pkg::cycle <= cyclematch_pkg::cycle + 1;

  // Record the inputs that the next rising edge samples. Every input is synchronous to the core
  // clock, so the value at the falling edge is the one the core sees. Tier-2 read data is
  // recorded as zero without its valid, because the SRAM wrapper shows the data bus there,
  // write data included, and the replay's macro shows its last read.
  always @(negedge clk) begin
    if (record_file != 0)
      $fdisplay(record_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                cyclematch_pkg::cycle, rst_n, link_beat_valid, link_beat_data, link_clock_toggle,
                link_fault, link_in_service, link_fifo_empty, egress_ready, egress_free_beats,
                egress_frame_sent, egress_frame_flushed, reg_request_valid, reg_request_write,
                reg_request_address, reg_request_data, t2_response_valid,
                t2_response_valid ? t2_response_data : '0);
  end

  final begin
    if (record_file != 0) $fclose(record_file);
  end

endmodule
