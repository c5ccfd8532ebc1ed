// Egress port, bridge with RGMII pins

module fic_egress_port #(
  parameter int PORT = 0
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              write_rst_n,
  input  logic [1:0]        egress_valid,
  input  logic [1:0][2:0]   egress_port,
  input  logic [1:0][127:0] egress_data,
  input  logic [1:0]        egress_first,
  input  logic [1:0]        egress_last,
  input  logic [1:0][3:0]   egress_last_bytes,
  input  logic [1:0]        egress_bad,
  output logic              egress_ready,
  output logic [9:0]        egress_free_beats,
  output logic              egress_frame_sent,
  output logic              egress_frame_flushed,
  input  logic              egress_flush_hold,
  output logic              frame_transmitted,

  input  logic              ethernet_clk,
  input  logic              ethernet_clk90,
  input  logic              ethernet_rst_n,
  input  logic              mac_hold,
  output logic              mac_idle,
  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd
);

  logic [7:0] tx_data;
  logic       tx_enable;
  logic       tx_error;

  fic_egress_bridge #(
    .PORT (PORT)
  ) bridge (
    .core_clk,
    .core_rst_n,
    .write_rst_n,
    .egress_valid,
    .egress_port,
    .egress_data,
    .egress_first,
    .egress_last,
    .egress_last_bytes,
    .egress_bad,
    .egress_ready,
    .egress_free_beats,
    .egress_frame_sent,
    .egress_frame_flushed,
    .egress_flush_hold,
    .frame_transmitted,
    .ethernet_clk,
    .ethernet_rst_n,
    .mac_hold,
    .mac_idle,
    .tx_data,
    .tx_enable,
    .tx_error
  );

  fic_rgmii_transmit pins (
    .ethernet_clk,
    .ethernet_clk90,
    .tx_data,
    .tx_enable,
    .tx_error,
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd
  );

endmodule
