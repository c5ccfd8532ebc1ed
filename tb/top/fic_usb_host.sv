// USB FIFO bridge chip and host, synchronous FIFO mode

module fic_usb_host
  import fic_ref_pkg::*;
(
  output logic       host_clk,
  inout  wire  [7:0] host_data,
  output logic       host_rxf_n,
  output logic       host_txe_n,
  input  logic       host_rd_n,
  input  logic       host_wr_n,
  input  logic       host_oe_n,
  input  logic       host_siwu_n
);
  timeunit 1ns;
  timeprecision 1ps;

  // Models keep their state in blocking assignments within one process per edge, and their
  // delays are computed while running.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */

  localparam real HALF_PERIOD = 1.0e3 / 60.0 / 2.0;
  localparam logic [7:0] COMMAND_WRITE = 8'h57;
  localparam logic [7:0] COMMAND_READ  = 8'h52;
  localparam logic [7:0] REPLY_WRITE   = 8'h4B;
  localparam logic [7:0] REPLY_ERROR   = 8'h45;

  // settings
  real    reply_timeout = 50_000.0;
  int     receive_stall_percent = 10;
  int     transmit_stall_percent = 10;
  bit     clock_stopped;

  // chip buffers, host side
  logic [7:0] to_fpga[$];
  logic [7:0] from_fpga[$];
  logic [7:0] data_out;
  longint     transactions;
  longint     timeouts;

  assign host_data = !host_oe_n ? data_out : 8'bz;

  function automatic void report(string text);
    if (model != null) model.error($sformatf("host: %s", text));
    else $display("[%0t] ERROR host: %s", $time, text);
  endfunction

  initial begin
    host_clk = 1'b0;
    host_rxf_n = 1'b1;
    host_txe_n = 1'b1;
    data_out = 8'h00;
    forever begin
      #(HALF_PERIOD);
      if (!clock_stopped) host_clk = ~host_clk;
    end
  end

  // chip side of each clock edge
  always @(posedge host_clk) begin
    if (host_siwu_n !== 1'b1) report("SIWU# not held high");
    if (!host_rd_n && host_oe_n) report("RD# low without OE#");
    if (!host_wr_n && !host_oe_n) report("WR# and OE# low together");
    if (!host_rd_n && !host_oe_n && !host_rxf_n && to_fpga.size() > 0) void'(to_fpga.pop_front());
    if (!host_wr_n && !host_txe_n) begin
      if ($isunknown(host_data)) report("unknown byte written");
      else from_fpga.push_back(host_data);
    end
  end

  // outputs change shortly after the edge, in their own process so sampling sees the old values
  always @(posedge host_clk) begin
    #1;
    host_rxf_n = to_fpga.size() == 0 || $urandom_range(99) < receive_stall_percent;
    host_txe_n = $urandom_range(99) < transmit_stall_percent;
    data_out = to_fpga.size() > 0 ? to_fpga[0] : 8'h00;
  end

  task automatic wait_reply(int count, output bit ok);
    real limit;
    limit = $realtime + reply_timeout;
    ok = 1'b1;
    while (from_fpga.size() < count) begin
      if ($realtime > limit) begin
        ok = 1'b0;
        timeouts++;
        return;
      end
      #(2.0 * HALF_PERIOD);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, output bit ok);
    logic [7:0] reply;
    from_fpga.delete();
    to_fpga.push_back(COMMAND_WRITE);
    to_fpga.push_back(address[15:8]);
    to_fpga.push_back(address[7:0]);
    for (int b = 3; b >= 0; b--) to_fpga.push_back(value[8 * b +: 8]);
    wait_reply(1, ok);
    transactions++;
    if (!ok) begin
      report($sformatf("no reply to a write of %03h", address));
      to_fpga.delete();
      return;
    end
    reply = from_fpga.pop_front();
    if (reply != REPLY_WRITE) begin
      report($sformatf("write of %03h replied %02h", address, reply));
      ok = 1'b0;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit ok);
    from_fpga.delete();
    to_fpga.push_back(COMMAND_READ);
    to_fpga.push_back(address[15:8]);
    to_fpga.push_back(address[7:0]);
    wait_reply(4, ok);
    transactions++;
    value = 32'h0;
    if (!ok) begin
      report($sformatf("no reply to a read of %03h", address));
      to_fpga.delete();
      return;
    end
    for (int b = 3; b >= 0; b--) value[8 * b +: 8] = from_fpga.pop_front();
    if (from_fpga.size() != 0) report($sformatf("read of %03h: %0d extra bytes", address, from_fpga.size()));
  endtask

  // any other first byte is refused
  task automatic bad_command(output bit ok);
    from_fpga.delete();
    to_fpga.push_back(8'h13);
    wait_reply(1, ok);
    if (ok && from_fpga[0] != REPLY_ERROR) begin
      report($sformatf("bad command replied %02h", from_fpga[0]));
      ok = 1'b0;
    end
    from_fpga.delete();
  endtask

  // send a read and return once its first reply byte is in, leaving the rest in flight
  task automatic read_until_reply(input logic [15:0] address, output bit ok);
    from_fpga.delete();
    to_fpga.push_back(COMMAND_READ);
    to_fpga.push_back(address[15:8]);
    to_fpga.push_back(address[7:0]);
    wait_reply(1, ok);
    transactions++;
    if (!ok) report($sformatf("no reply to a read of %03h", address));
  endtask

  // stop the bridge clock with nothing queued; the chip drops what it holds
  task automatic stop_clock(input real duration);
    clock_stopped = 1'b1;
    to_fpga.delete();
    from_fpga.delete();
    host_rxf_n = 1'b1;
    data_out = 8'h00;
    $display("[%0t] host: clock stopped", $time);
    #(duration);
    clock_stopped = 1'b0;
    $display("[%0t] host: clock running again", $time);
  endtask

  // the FPGA was reset under the chip; its half-read reply is dropped
  function automatic void drop_reply();
    from_fpga.delete();
  endfunction

  // stop the bridge clock part way through a write; the chip drops what it holds
  task automatic stop_clock_in_write(input logic [15:0] address, input logic [31:0] value,
                                     input real duration);
    to_fpga.push_back(COMMAND_WRITE);
    to_fpga.push_back(address[15:8]);
    to_fpga.push_back(address[7:0]);
    for (int b = 3; b >= 0; b--) to_fpga.push_back(value[8 * b +: 8]);
    while (to_fpga.size() > 4) #(2.0 * HALF_PERIOD);
    clock_stopped = 1'b1;
    to_fpga.delete();
    from_fpga.delete();
    host_rxf_n = 1'b1;
    data_out = 8'h00;
    $display("[%0t] host: clock stopped after three bytes of a write", $time);
    #(duration);
    clock_stopped = 1'b0;
    $display("[%0t] host: clock running again", $time);
  endtask

endmodule
