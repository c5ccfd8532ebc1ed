// Shell registers

module fic_shell_registers
  import fic_pkg::*;
#(
  parameter int COUNT_BITS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             count_rst_n,

  // register port from the host bridge
  input  logic                             request_valid,
  input  logic                             request_write,
  input  logic [11:0]                      request_address,
  input  logic [31:0]                      request_data,
  output logic [31:0]                      response_data,

  // status, asynchronous
  input  logic                             core_pll_lock,
  input  logic                             egress_pll_lock,
  input  logic [LINKS-1:0]                 link_aligned,

  // reset commands, one clock each
  output logic                             core_reset_command,
  output logic                             ethernet_reset_command,

  // event counts and pulses, core clock
  input  logic [LINKS-1:0][COUNT_BITS-1:0] crc_drops,
  input  logic [LINKS-1:0][COUNT_BITS-1:0] lost_cells,
  input  logic [COUNT_BITS-1:0]            sram_phase_errors,
  input  logic [PORTS-1:0]                 frame_transmitted
);

  localparam int SOURCES = 2 * LINKS + 1;

  // Synchronize status
  logic [3:0] status_meta;
  logic [3:0] status_sync;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_meta <= '0;
      status_sync <= '0;
    end else begin
      status_meta <= {link_aligned, egress_pll_lock, core_pll_lock};
      status_sync <= status_meta;
    end
  end

  // Counters
  logic [SOURCES-1:0][COUNT_BITS-1:0] count_now;
  logic [SOURCES-1:0][COUNT_BITS-1:0] count_last;
  logic [SOURCES-1:0][31:0]           count_register;
  logic [PORTS-1:0][31:0]             frames_sent;

  assign count_now = {sram_phase_errors, lost_cells, crc_drops};

  wire write = request_valid && request_write;

  // Add each clock's increment to the register or to the value written
  logic [SOURCES-1:0][31:0] count_next;
  logic [PORTS-1:0][31:0]   frames_next;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      logic [COUNT_BITS-1:0] increment;
      increment     = count_now[i] - count_last[i];
      count_next[i] = (write && request_address == SHELL_CRC_DROPS_A + 12'(4 * i)
                       ? request_data : count_register[i]) + 32'(increment);
    end
    for (int p = 0; p < PORTS; p++)
      frames_next[p] = (write && request_address == SHELL_EGRESS_FRAMES_BASE + 12'(4 * p)
                        ? request_data : frames_sent[p]) + 32'(frame_transmitted[p]);
  end

  // Clear the link and SRAM counters with the core reset, because their sources clear with it.
  // On the shell reset alone, a core reset would subtract the old count from the register.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      count_last     <= '0;
      count_register <= '0;
    end else begin
      count_last     <= count_now;
      count_register <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frames_sent <= '0;
    else        frames_sent <= frames_next;
  end

  // Issue reset commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_command     <= 1'b0;
      ethernet_reset_command <= 1'b0;
    end else begin
      core_reset_command     <= write && request_address == SHELL_CONTROL && request_data[0];
      ethernet_reset_command <= write && request_address == SHELL_CONTROL && request_data[1];
    end
  end

  // Read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (request_valid) begin
      response_data <= '0;
      if (request_address == SHELL_STATUS) response_data <= {28'h0, status_sync};
      for (int i = 0; i < SOURCES; i++)
        if (request_address == SHELL_CRC_DROPS_A + 12'(4 * i)) response_data <= count_register[i];
      for (int p = 0; p < PORTS; p++)
        if (request_address == SHELL_EGRESS_FRAMES_BASE + 12'(4 * p)) response_data <= frames_sent[p];
    end
  end

endmodule
