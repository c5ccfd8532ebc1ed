// Pipelined no-turnaround SRAM, 256K x 36

module fic_sram_model
  import fic_ref_pkg::*;
#(
  // FPGA output register clock to pin, assumed, the middle of the SRAM budget's 2.0 to 3.8 ns
  parameter real FPGA_OUTPUT_DELAY = 2.9
) (
  input  logic        clk_out,
  input  logic [17:0] address_out,
  inout  wire  [35:0] dq,
  input  logic [3:0]  byte_write_n_out,
  input  logic        write_n_out,
  input  logic        chip_enable_n_out,
  input  logic        advance_load_out,
  input  logic        output_enable_n_out,
  input  logic        clock_enable_n_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // Delay the forwarded clock and everything else the FPGA drives by its output delay. The
  // wrapper's capture phase relies on that delay, so a model without it reads too early.
  logic        clk;
  logic [17:0] address;
  logic [3:0]  byte_write_n;
  logic        write_n;
  logic        chip_enable_n;
  logic        advance_load;
  logic        output_enable_n;
  logic        clock_enable_n;
  wire  [35:0] dq_at_sram;

  assign #(FPGA_OUTPUT_DELAY) clk             = clk_out;
  assign #(FPGA_OUTPUT_DELAY) address         = address_out;
  assign #(FPGA_OUTPUT_DELAY) byte_write_n    = byte_write_n_out;
  assign #(FPGA_OUTPUT_DELAY) write_n         = write_n_out;
  assign #(FPGA_OUTPUT_DELAY) chip_enable_n   = chip_enable_n_out;
  assign #(FPGA_OUTPUT_DELAY) advance_load    = advance_load_out;
  assign #(FPGA_OUTPUT_DELAY) output_enable_n = output_enable_n_out;
  assign #(FPGA_OUTPUT_DELAY) clock_enable_n  = clock_enable_n_out;
  assign #(FPGA_OUTPUT_DELAY) dq_at_sram      = dq;

  // Models keep their state in blocking assignments within one process per edge, and their
  // delays are computed while running.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */

  // board and data-sheet figures, all assumed
  real clock_flight = 0.5;
  real data_flight = 0.5;
  real clock_to_data = 3.0;
  real data_hold = 1.3;
  real clock_to_low_z = 1.0;

  logic [35:0] storage [1 << 18];

  // accepted operations: a read's data is driven after the next edge and sampled at the one
  // after, and a write's data is taken two edges after its address
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [17:0] address;
    logic [3:0]  byte_write_n;
  } operation_t;

  operation_t  stage[2];
  operation_t  last_load;
  logic [35:0] drive_value;
  logic        drive_enable;
  longint      reads;
  longint      writes;
  longint      deselects;
  longint      overlaps;

  assign dq = (drive_enable && !output_enable_n) ? drive_value : 36'bz;

  initial begin
    for (int i = 0; i < (1 << 18); i++) storage[i] = 36'h0;
    drive_enable = 1'b0;
    drive_value = 36'h0;
    stage[0] = '0;
    stage[1] = '0;
    last_load = '0;
  end

  function automatic void report(string text);
    if (model != null) model.error($sformatf("sram: %s", text));
    else $display("[%0t] ERROR sram: %s", $time, text);
  endfunction

  // merge enabled bytes of a write, nine bits each
  function automatic logic [35:0] merge(logic [35:0] old_value, logic [35:0] new_value, logic [3:0] enable_n);
    logic [35:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++) if (!enable_n[b]) result[9 * b +: 9] = new_value[9 * b +: 9];
    return result;
  endfunction

  // Sampling stays in a process without delays so that it sees the values from before the
  // edge, and the output timeline runs in its own process.
  logic        output_pending;
  logic        output_enable;
  logic        output_enable_previous;
  logic [35:0] output_value;

  initial begin
    output_enable = 1'b0;
    output_enable_previous = 1'b0;
  end

  always @(posedge clk) begin
    // leave high-Z at the clock to low-Z time, with unknown data until clock to data
    #(clock_flight + clock_to_low_z + data_flight);
    if (output_pending && output_enable && !drive_enable) begin
      drive_value = 36'hx;
      drive_enable = 1'b1;
    end

    #(data_hold - clock_to_low_z);
    if (output_pending) begin
      output_pending = 1'b0;
      if (output_enable) drive_value = 36'hx;
      else drive_enable = 1'b0;
      #(clock_to_data - data_hold);
      if (output_enable) begin
        drive_enable = 1'b1;
        drive_value = output_value;
      end
    end
  end

  always @(posedge clk) begin
    operation_t incoming;
    operation_t finishing;
    logic [35:0] write_data;

    if (!clock_enable_n) begin
      // take this edge's command
      incoming = '0;
      if (!advance_load) begin
        if (!chip_enable_n) begin
          incoming.valid = 1'b1;
          incoming.write = !write_n;
          incoming.address = address;
          incoming.byte_write_n = byte_write_n;
        end else begin
          deselects++;
        end
        last_load = incoming;
      end else if (last_load.valid) begin
        incoming = last_load;
        incoming.address[1:0] = last_load.address[1:0] + 2'd1;
        last_load = incoming;
      end
      if (^{advance_load, chip_enable_n, write_n, byte_write_n} === 1'bx)
        report("control input unknown at a clock edge");
      if (incoming.valid && ^incoming.address === 1'bx) report("address unknown at a clock edge");

      // write data arrives two edges after its address
      finishing = stage[1];
      if (finishing.valid && finishing.write) begin
        write_data = dq_at_sram;
        if (^write_data === 1'bx) report($sformatf("write data unknown for address %05h", finishing.address));
        storage[finishing.address] = merge(storage[finishing.address], write_data, finishing.byte_write_n);
        writes++;
      end

      // read data is driven after the next edge, so a write just before it is seen
      output_pending = 1'b1;
      output_enable_previous = output_enable;
      output_enable = stage[0].valid && !stage[0].write;
      output_value = storage[stage[0].address];
      if (output_enable) reads++;

      stage[1] = stage[0];
      stage[0] = incoming;
    end
  end

  // Watch the FPGA's DQ drivers at the SRAM pins. The net shows them only while this model is
  // off the bus, so each sample carries a flag that says whether it can be trusted.
  logic [35:0] fpga_drive;
  logic        fpga_visible;
  logic [35:0] fpga_drive_at_sram;
  logic        fpga_visible_at_sram;

  always_comb begin
    for (int i = 0; i < 36; i++) fpga_drive[i] = (dq[i] !== 1'bz);
    fpga_visible = !(drive_enable && !output_enable_n);
  end

  assign #(FPGA_OUTPUT_DELAY) fpga_drive_at_sram   = fpga_drive;
  assign #(FPGA_OUTPUT_DELAY) fpga_visible_at_sram = fpga_visible;

  // At the clock to low-Z time after an edge that loads read data, where the clock before
  // carried no read, both sides drive DQ if any FPGA driver is still on.
  always @(posedge clk) begin
    realtime edge_time;

    edge_time = $realtime;
    #(clock_to_low_z);
    if (output_enable && !output_enable_previous && !output_enable_n && fpga_visible_at_sram
        && |fpga_drive_at_sram) begin
      overlaps++;
      report($sformatf("FPGA and SRAM both drive DQ after the edge at %0t, read of %05h",
                       edge_time, stage[1].address));
    end
  end

endmodule
