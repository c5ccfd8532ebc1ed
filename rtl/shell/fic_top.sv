// Egress reassembly prototype top level

module fic_top (
  // link A, left side, LVDS (positive leg named)
  input  logic        link_a_clk,
  input  logic [9:0]  link_a_data,
  output logic        link_a_credit_clk,
  output logic        link_a_credit_data,

  // link B, right side, LVDS
  input  logic        link_b_clk,
  input  logic [9:0]  link_b_data,
  output logic        link_b_credit_clk,
  output logic        link_b_credit_data,

  // tier-2 SRAM, pipelined, no turnaround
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

  // RGMII transmit, eight ports
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  // USB FIFO host bridge, synchronous mode
  input  logic        host_clk,
  inout  wire  [7:0]  host_data,
  input  logic        host_rxf_n,
  input  logic        host_txe_n,
  output logic        host_rd_n,
  output logic        host_wr_n,
  output logic        host_oe_n,
  output logic        host_siwu_n,

  // board clocks and reset
  input  logic        core_reference_clk,
  input  logic        egress_reference_clk,
  input  logic        reset_n
);

  import fic_pkg::*;

  // clocks
  logic sram_clock;
  logic core_clk;
  logic capture_clk;
  logic core_locked;
  logic ethernet_clk;
  logic ethernet_clk_90;
  logic egress_locked;

  fic_core_pll core_pll (
    .reference_clk (core_reference_clk),
    .sram_clk      (sram_clock),
    .core_clk      (core_clk),
    .capture_clk   (capture_clk),
    .locked        (core_locked)
  );

  fic_egress_pll egress_pll (
    .reference_clk   (egress_reference_clk),
    .ethernet_clk    (ethernet_clk),
    .ethernet_clk_90 (ethernet_clk_90),
    .locked          (egress_locked)
  );

  // resets
  logic shell_rst_n;
  logic core_rst_n;
  logic sram_rst_n;
  // The reset control also samples the Ethernet reset as a level, on the core clock
  // verilator lint_off SYNCASYNCNET
  logic ethernet_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic ethernet_write_rst_n;
  logic host_rst_n;
  logic host_handshake_rst_n;
  logic core_reset_command;
  logic ethernet_reset_command;
  logic ethernet_hold;
  logic [7:0] ethernet_idle;

  fic_reset_control resets (
    .reset_n                (reset_n),
    .core_clk               (core_clk),
    .core_locked            (core_locked),
    .core_reset_command     (core_reset_command),
    .shell_rst_n            (shell_rst_n),
    .core_rst_n             (core_rst_n),
    .sram_rst_n             (sram_rst_n),
    .ethernet_clk           (ethernet_clk),
    .ethernet_locked        (egress_locked),
    .ethernet_reset_command (ethernet_reset_command),
    .ethernet_rst_n         (ethernet_rst_n),
    .ethernet_write_rst_n   (ethernet_write_rst_n),
    .ethernet_hold          (ethernet_hold),
    .ethernet_idle          (ethernet_idle),
    .host_clk               (host_clk),
    .host_rst_n             (host_rst_n),
    .host_handshake_rst_n   (host_handshake_rst_n)
  );

  // fabric links
  logic [LINKS-1:0]         link_beat_valid;
  logic [LINKS-1:0][127:0]  link_beat_data;
  logic [LINKS-1:0]         link_beat_ready;
  logic [LINKS-1:0]         link_clock_toggle;
  logic [LINKS-1:0]         link_fault;
  logic [LINKS-1:0]         link_in_service;
  logic [LINKS-1:0]         link_aligned;
  logic [LINKS-1:0]         link_fifo_empty;
  logic [LINKS-1:0]         link_hold_reset;
  logic [LINKS-1:0][31:0]   crc_drops;
  logic [LINKS-1:0][31:0]   lost_cells;

  fic_link_receiver link_a (
    .forwarded_clk     (link_a_clk),
    .lane_data         (link_a_data),
    .credit_clk        (link_a_credit_clk),
    .credit_data       (link_a_credit_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_hold_reset   (link_hold_reset[0]),
    .link_beat_valid   (link_beat_valid[0]),
    .link_beat_data    (link_beat_data[0]),
    .link_beat_ready   (link_beat_ready[0]),
    .link_clock_toggle (link_clock_toggle[0]),
    .link_fault        (link_fault[0]),
    .link_in_service   (link_in_service[0]),
    .link_aligned      (link_aligned[0]),
    .link_fifo_empty   (link_fifo_empty[0]),
    .crc_drops         (crc_drops[0]),
    .lost_cells        (lost_cells[0])
  );

  fic_link_receiver link_b (
    .forwarded_clk     (link_b_clk),
    .lane_data         (link_b_data),
    .credit_clk        (link_b_credit_clk),
    .credit_data       (link_b_credit_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_hold_reset   (link_hold_reset[1]),
    .link_beat_valid   (link_beat_valid[1]),
    .link_beat_data    (link_beat_data[1]),
    .link_beat_ready   (link_beat_ready[1]),
    .link_clock_toggle (link_clock_toggle[1]),
    .link_fault        (link_fault[1]),
    .link_in_service   (link_in_service[1]),
    .link_aligned      (link_aligned[1]),
    .link_fifo_empty   (link_fifo_empty[1]),
    .crc_drops         (crc_drops[1]),
    .lost_cells        (lost_cells[1])
  );

  // core
  logic [1:0]                    egress_valid;
  logic [1:0][2:0]               egress_port;
  logic [1:0][127:0]             egress_data;
  logic [1:0]                    egress_first;
  logic [1:0]                    egress_last;
  logic [1:0][3:0]               egress_last_bytes;
  logic [1:0]                    egress_bad;
  logic [PORTS-1:0]              egress_ready;
  logic [PORTS-1:0][9:0]         egress_free_beats;
  logic [PORTS-1:0]              egress_frame_sent;
  logic [PORTS-1:0]              egress_frame_flushed;
  logic [PORTS-1:0]              egress_flush_hold;
  logic [PORTS-1:0]              frame_transmitted;
  logic                          reg_request_valid;
  logic                          reg_request_write;
  logic [11:0]                   reg_request_address;
  logic [31:0]                   reg_request_data;
  logic                          reg_response_valid;
  logic [31:0]                   reg_response_data;
  logic                          t2_request_valid;
  logic                          t2_request_write;
  logic [CONTEXT_BITS-1:0]       t2_request_context;
  logic [CONTEXT_STATE_BITS-1:0] t2_request_data;
  logic                          t2_response_valid;
  logic [CONTEXT_STATE_BITS-1:0] t2_response_data;

  fic_core core (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .link_beat_valid      (link_beat_valid),
    .link_beat_data       (link_beat_data),
    .link_beat_ready      (link_beat_ready),
    .link_clock_toggle    (link_clock_toggle),
    .link_fault           (link_fault),
    .link_in_service      (link_in_service),
    .link_fifo_empty      (link_fifo_empty),
    .link_hold_reset      (link_hold_reset),
    .egress_valid         (egress_valid),
    .egress_port          (egress_port),
    .egress_data          (egress_data),
    .egress_first         (egress_first),
    .egress_last          (egress_last),
    .egress_last_bytes    (egress_last_bytes),
    .egress_bad           (egress_bad),
    .egress_ready         (egress_ready),
    .egress_free_beats    (egress_free_beats),
    .egress_frame_sent    (egress_frame_sent),
    .egress_frame_flushed (egress_frame_flushed),
    .egress_flush_hold    (egress_flush_hold),
    .reg_request_valid    (reg_request_valid),
    .reg_request_write    (reg_request_write),
    .reg_request_address  (reg_request_address),
    .reg_request_data     (reg_request_data),
    .reg_response_valid   (reg_response_valid),
    .reg_response_data    (reg_response_data),
    .t2_request_valid     (t2_request_valid),
    .t2_request_write     (t2_request_write),
    .t2_request_context   (t2_request_context),
    .t2_request_data      (t2_request_data),
    .t2_response_valid    (t2_response_valid),
    .t2_response_data     (t2_response_data)
  );

  // tier-2 SRAM
  logic [31:0] sram_phase_errors;

  fic_sram_wrapper sram (
    .clk                  (core_clk),
    .rst_n                (sram_rst_n),
    .request_valid        (t2_request_valid),
    .request_write        (t2_request_write),
    .request_context      (t2_request_context),
    .request_data         (t2_request_data),
    .response_valid       (t2_response_valid),
    .response_data        (t2_response_data),
    .phase_errors         (sram_phase_errors),
    .sram_clk             (sram_clock),
    .capture_clk          (capture_clk),
    .sram_clk_out         (sram_clk),
    .sram_address         (sram_address),
    .sram_dq              (sram_dq),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_write_n         (sram_write_n),
    .sram_chip_enable_n   (sram_chip_enable_n),
    .sram_advance_load    (sram_advance_load),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_clock_enable_n  (sram_clock_enable_n)
  );

  // Read data is captured on CLKOS2 at a fixed phase, so the SRAM clock
  // feedback pin is not used by this revision.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_feedback;
  assign unused_feedback = sram_clk_feedback;
  // verilator lint_on UNUSEDSIGNAL

  // egress ports, each taking its own beats from both lanes
  for (genvar port = 0; port < PORTS; port++) begin : egress
    fic_egress_port #(
      .PORT (port)
    ) bridge (
      .core_clk             (core_clk),
      .core_rst_n           (core_rst_n),
      .write_rst_n          (ethernet_write_rst_n),
      .egress_valid         (egress_valid),
      .egress_port          (egress_port),
      .egress_data          (egress_data),
      .egress_first         (egress_first),
      .egress_last          (egress_last),
      .egress_last_bytes    (egress_last_bytes),
      .egress_bad           (egress_bad),
      .egress_ready         (egress_ready[port]),
      .egress_free_beats    (egress_free_beats[port]),
      .egress_frame_sent    (egress_frame_sent[port]),
      .egress_frame_flushed (egress_frame_flushed[port]),
      .egress_flush_hold    (egress_flush_hold[port]),
      .frame_transmitted    (frame_transmitted[port]),
      .ethernet_clk         (ethernet_clk),
      .ethernet_clk90       (ethernet_clk_90),
      .ethernet_rst_n       (ethernet_rst_n),
      .mac_hold             (ethernet_hold),
      .mac_idle             (ethernet_idle[port]),
      .rgmii_txc            (rgmii_txc[port]),
      .rgmii_tx_ctl         (rgmii_tx_ctl[port]),
      .rgmii_txd            (rgmii_txd[4*port +: 4])
    );
  end

  // host bridge and shell registers
  logic        shell_request_valid;
  logic        shell_request_write;
  logic [11:0] shell_request_address;
  logic [31:0] shell_request_data;
  logic [31:0] shell_response_data;

  fic_host_bridge host (
    .host_clk              (host_clk),
    .host_rst_n            (host_rst_n),
    .host_data             (host_data),
    .host_rxf_n            (host_rxf_n),
    .host_txe_n            (host_txe_n),
    .host_rd_n             (host_rd_n),
    .host_wr_n             (host_wr_n),
    .host_oe_n             (host_oe_n),
    .host_siwu_n           (host_siwu_n),
    .core_clk              (core_clk),
    .handshake_rst_n       (host_handshake_rst_n),
    .core_rst_n            (core_rst_n),
    .reg_request_valid     (reg_request_valid),
    .reg_request_write     (reg_request_write),
    .reg_request_address   (reg_request_address),
    .reg_request_data      (reg_request_data),
    .reg_response_valid    (reg_response_valid),
    .reg_response_data     (reg_response_data),
    .shell_request_valid   (shell_request_valid),
    .shell_request_write   (shell_request_write),
    .shell_request_address (shell_request_address),
    .shell_request_data    (shell_request_data),
    .shell_response_data   (shell_response_data)
  );

  fic_shell_registers #(
    .COUNT_BITS (32)
  ) shell_registers (
    .clk                    (core_clk),
    .rst_n                  (shell_rst_n),
    .count_rst_n            (core_rst_n),
    .request_valid          (shell_request_valid),
    .request_write          (shell_request_write),
    .request_address        (shell_request_address),
    .request_data           (shell_request_data),
    .response_data          (shell_response_data),
    .core_pll_lock          (core_locked),
    .egress_pll_lock        (egress_locked),
    .link_aligned           (link_aligned),
    .core_reset_command     (core_reset_command),
    .ethernet_reset_command (ethernet_reset_command),
    .crc_drops              (crc_drops),
    .lost_cells             (lost_cells),
    .sram_phase_errors      (sram_phase_errors),
    .frame_transmitted      (frame_transmitted)
  );

endmodule
