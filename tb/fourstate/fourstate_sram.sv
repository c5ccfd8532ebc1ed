// Tier-2 SRAM responder for the four-state run

module fourstate_sram (
  input  wire        clk_out,
  input  wire [17:0] address_out,
  inout  wire [35:0] dq,
  input  wire        write_n_out,
  input  wire        chip_enable_n_out,
  input  wire        output_enable_n_out
);
  timeunit 1ns;
  timeprecision 1ps;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */

  // Delay everything the FPGA drives by its output delay (assumed 2.9 ns), because the capture
  // phase of the wrapper relies on it
  wire        clk;
  wire [17:0] address;
  wire        write_n;
  wire        chip_enable_n;
  wire        output_enable_n;
  wire [35:0] dq_at_sram;

  assign #2.9 clk             = clk_out;
  assign #2.9 address         = address_out;
  assign #2.9 write_n         = write_n_out;
  assign #2.9 chip_enable_n   = chip_enable_n_out;
  assign #2.9 output_enable_n = output_enable_n_out;
  assign #2.9 dq_at_sram      = dq;

  // Storage starts unknown, so a read of a word that tier-2 initialization did not write
  // returns X
  reg [35:0] storage [0:262143];

  reg        stage_valid [0:1];
  reg        stage_write [0:1];
  reg [17:0] stage_address [0:1];
  reg        read_pending = 1'b0;
  reg [35:0] read_value;
  reg        drive_enable = 1'b0;
  reg [35:0] drive_value = 36'h0;
  integer    reads = 0;
  integer    writes = 0;

  assign dq = (drive_enable && !output_enable_n) ? drive_value : 36'bz;

  initial begin
    stage_valid[0] = 1'b0;
    stage_valid[1] = 1'b0;
    stage_write[0] = 1'b0;
    stage_write[1] = 1'b0;
  end

  // Take write data two edges after its address, and drive read data after the next edge
  always @(posedge clk) begin
    if (stage_valid[1] && stage_write[1]) begin
      storage[stage_address[1]] = dq_at_sram;
      writes = writes + 1;
    end

    read_pending = stage_valid[0] && !stage_write[0];
    read_value   = storage[stage_address[0]];
    if (read_pending) reads = reads + 1;

    stage_valid[1]   = stage_valid[0];
    stage_write[1]   = stage_write[0];
    stage_address[1] = stage_address[0];
    stage_valid[0]   = chip_enable_n == 1'b0;
    stage_write[0]   = write_n == 1'b0;
    stage_address[0] = address;
  end

  // Release the old word after the hold time and drive the new one after the clock to data
  // time, with 0.5 ns of flight each way (all assumed). The gap between them is left released
  // rather than unknown, so only the design can put an X on DQ.
  always @(posedge clk) begin
    #2.3;
    drive_enable = 1'b0;
    #1.7;
    if (read_pending) begin
      drive_value  = read_value;
      drive_enable = 1'b1;
    end
  end

endmodule
