// RGMII transmit checker for one port

module fic_rgmii_receiver
  import fic_ref_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd
);
  timeunit 1ns;
  timeprecision 1ps;

  // Models keep their state in blocking assignments within one process per edge, and their
  // delays are computed while running.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */

  localparam int MINIMUM_GAP = 12;
  localparam int MINIMUM_FRAME = 64;
  localparam int MAXIMUM_FRAME = 1518 + 4;

  logic [3:0]   low_nibble;
  logic         enable;
  bit           in_frame;
  bit           seen_frame;
  bit           frame_error;
  int           gap;
  byte unsigned bytes[$];
  longint       frames;
  longint       fragments;
  longint       tx_errors;
  longint       byte_times;
  longint       busy_byte_times;

  // frames that a reset may cut, set by the testbench; each ends without a valid FCS
  int           cuts_allowed;
  longint       cut_frames;

  function automatic void report(string text);
    if (model != null) model.error($sformatf("port %0d: %s", PORT, text));
    else $display("[%0t] ERROR port %0d: %s", $time, PORT, text);
  endfunction

  function automatic logic [31:0] ethernet_crc(byte unsigned data[$], int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // check the preamble, SFD and FCS of a finished frame
  function automatic void frame_done();
    byte unsigned data[$];
    logic [31:0] crc;
    logic [31:0] fcs;
    int length;
    string problems[$];

    frames++;
    length = bytes.size() - 8;
    for (int i = 0; i < 7; i++)
      if (i >= bytes.size() || bytes[i] != 8'h55) begin
        problems.push_back($sformatf("preamble byte %0d is wrong", i));
        frame_error = 1'b1;
        break;
      end
    if (bytes.size() < 8 || bytes[7] != 8'hD5) begin
      problems.push_back("no SFD");
      frame_error = 1'b1;
    end
    if (length < MINIMUM_FRAME || length > MAXIMUM_FRAME) begin
      problems.push_back($sformatf("fragment: frame of %0d bytes with FCS", length));
      frame_error = 1'b1;
    end
    if (!frame_error) begin
      for (int i = 8; i < bytes.size() - 4; i++) data.push_back(bytes[i]);
      crc = ethernet_crc(data, data.size());
      fcs = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
      if (crc != fcs) begin
        problems.push_back($sformatf("fragment or damaged frame: FCS %08h, computed %08h, %0d bytes", fcs, crc, length));
        frame_error = 1'b1;
      end
    end
    if (frame_error && cuts_allowed > 0) begin
      cuts_allowed--;
      cut_frames++;
      $display("[%0t] port %0d: frame of %0d bytes cut by a reset", $time, PORT, bytes.size());
      return;
    end
    foreach (problems[i]) report(problems[i]);
    if (frame_error) fragments++;
    else if (model != null) model.frame_received(PORT, data);
  endfunction

  always @(posedge txc) begin
    low_nibble <= txd;
    enable <= tx_ctl;
  end

  always @(negedge txc) begin
    byte unsigned value;
    value = {txd, low_nibble};
    byte_times++;
    if (enable === 1'b1) busy_byte_times++;
    if ($isunknown(enable)) begin
      // control unknown before the MAC leaves reset is tolerated, never inside a frame
      if (in_frame) report("TX_CTL unknown inside a frame");
    end else if (enable) begin
      if (!in_frame) begin
        if (seen_frame && gap < MINIMUM_GAP) report($sformatf("gap of %0d bytes before a frame", gap));
        in_frame = 1'b1;
        frame_error = 1'b0;
        bytes.delete();
      end
      if (tx_ctl !== 1'b1) begin
        tx_errors++;
        report("TX_ER asserted in a frame");
        frame_error = 1'b1;
      end
      if ($isunknown({txd, low_nibble})) begin
        report("TXD unknown in a frame");
        frame_error = 1'b1;
      end
      bytes.push_back(value);
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        seen_frame = 1'b1;
        gap = 0;
        frame_done();
      end
      gap++;
    end
  end

endmodule
