// USB FIFO bridge model, synchronous FIFO mode

module usb_fifo_model (
  input  logic       host_clk,
  inout  wire  [7:0] host_data,
  output logic       host_rxf_n,
  output logic       host_txe_n,
  input  logic       host_rd_n,
  input  logic       host_wr_n,
  input  logic       host_oe_n,
  input  logic       host_siwu_n,
  input  logic       fpga_driving
);

  byte unsigned to_fpga[$];
  byte unsigned from_fpga[$];
  int           errors;
  int           stall_percent;
  bit           oe_was_low;
  logic [7:0]   data_out;
  logic         data_enable;

  initial begin
    errors        = 0;
    stall_percent = 20;
    oe_was_low    = 0;
    host_rxf_n    = 1'b1;
    host_txe_n    = 1'b1;
    data_out      = '0;
    data_enable   = 1'b0;
  end

  assign host_data = data_enable ? data_out : 'z;

  // Transfer at the rising edge, then update flags and data
  always @(posedge host_clk) begin
    bit read_byte;

    if (!host_oe_n && fpga_driving) begin
      errors++;
      $display("%0t usb: bus driven from both sides", $time);
    end
    if (!host_rd_n && !oe_was_low) begin
      errors++;
      $display("%0t usb: RD# asserted without OE# a clock earlier", $time);
    end
    if (host_siwu_n !== 1'b1) begin
      errors++;
      $display("%0t usb: SIWU# not held high", $time);
    end
    oe_was_low = !host_oe_n;

    read_byte = !host_rd_n && !host_rxf_n;
    if (read_byte) void'(to_fpga.pop_front());
    if (!host_wr_n && !host_txe_n) from_fpga.push_back(host_data);

    #1;
    host_rxf_n  = to_fpga.size() == 0 || $urandom_range(99) < stall_percent;
    host_txe_n  = $urandom_range(99) < stall_percent;
    data_out    = to_fpga.size() != 0 ? to_fpga[0] : 8'h00;
  end

  // Follow OE# within the clock, as the bridge's output buffer does
  always @(host_oe_n) begin
    #1;
    data_enable = !host_oe_n;
    if (to_fpga.size() != 0) data_out = to_fpga[0];
  end

endmodule
