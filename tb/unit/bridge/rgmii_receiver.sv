// RGMII receiver model

module rgmii_receiver (
  input logic       rgmii_txc,
  input logic       rgmii_tx_ctl,
  input logic [3:0] rgmii_txd
);

  typedef byte unsigned byte_queue_t[$];

  localparam int MIN_GAP = 12;

  byte_queue_t frames[$];
  byte unsigned bytes[$];
  int          good_frames;
  int          aborted_frames;
  int          errors;
  int          min_gap;
  int          gap;
  bit          in_frame;
  bit          seen_frame;
  bit          error_seen;
  bit          allow_abort;
  logic [3:0]  low_nibble;
  logic        enable;

  initial begin
    good_frames    = 0;
    aborted_frames = 0;
    errors         = 0;
    min_gap        = 1 << 30;
    gap            = 0;
    in_frame       = 0;
    seen_frame     = 0;
    allow_abort    = 0;
  end

  // Check CRC by the residue over data and FCS
  function automatic bit fcs_good(input byte unsigned data[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc == 32'hDEBB_20E3;
  endfunction

  task automatic finish_frame();
    byte unsigned body[$];
    bit           preamble_good;

    preamble_good = bytes.size() >= 8 && bytes[7] == 8'hD5;
    for (int i = 0; i < 7 && i < bytes.size(); i++)
      if (bytes[i] != 8'h55) preamble_good = 0;
    for (int i = 8; i < bytes.size(); i++) body.push_back(bytes[i]);

    if (preamble_good && !error_seen && body.size() >= 64 && fcs_good(body)) begin
      repeat (4) void'(body.pop_back());
      frames.push_back(body);
      good_frames++;
    end else begin
      aborted_frames++;
      if (!allow_abort) begin
        errors++;
        $display("%0t receiver: bad frame, %0d bytes, preamble %0d, error %0d, fcs %0d",
                 $time, bytes.size(), preamble_good, error_seen, fcs_good(body));
      end
    end
  endtask

  // Take the low nibble and TX_EN at the rising edge
  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    enable     = rgmii_tx_ctl;
  end

  // Take the high nibble and TX_EN xor TX_ER at the falling edge
  always @(negedge rgmii_txc) begin
    if (enable === 1'b1) begin
      if (!in_frame) begin
        in_frame   = 1;
        error_seen = 0;
        bytes.delete();
        if (seen_frame && gap < min_gap) min_gap = gap;
        if (seen_frame && gap < MIN_GAP && !allow_abort) begin
          errors++;
          $display("%0t receiver: gap of %0d bytes", $time, gap);
        end
      end
      bytes.push_back({rgmii_txd, low_nibble});
      if (rgmii_tx_ctl !== 1'b1) error_seen = 1;
    end else begin
      if (in_frame) begin
        in_frame   = 0;
        seen_frame = 1;
        gap        = 0;
        finish_frame();
      end
      gap++;
    end
  end

endmodule
