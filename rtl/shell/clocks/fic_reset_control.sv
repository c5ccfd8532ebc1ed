// Domain reset control

module fic_reset_control (
  input  logic reset_n,

  // core and SRAM domain
  input  logic core_clk,
  input  logic core_locked,
  input  logic core_reset_command,
  output logic shell_rst_n,
  output logic core_rst_n,
  output logic sram_rst_n,

  // Ethernet domain
  input  logic ethernet_clk,
  input  logic ethernet_locked,
  input  logic ethernet_reset_command,
  output logic ethernet_rst_n,

  // host domain
  input  logic host_clk,
  output logic host_rst_n
);

  // power-up reset for the shell registers, never a host command
  fic_reset_sync shell_reset (
    .clk         (core_clk),
    .async_rst_n (reset_n),
    .rst_n       (shell_rst_n)
  );

  // register host commands so that reset inputs come from flops
  logic core_command;
  logic ethernet_command;

  always_ff @(posedge core_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) begin
      core_command     <= 1'b0;
      ethernet_command <= 1'b0;
    end else begin
      core_command     <= core_reset_command;
      ethernet_command <= ethernet_reset_command;
    end
  end

  // core and SRAM, released on a core edge
  logic core_request_n;

  assign core_request_n = reset_n && core_locked && !core_command;

  fic_reset_sync core_reset (
    .clk         (core_clk),
    .async_rst_n (core_request_n),
    .rst_n       (core_rst_n)
  );

  // Give the SRAM wrapper its own copy, released on the same core edge, so the release into
  // the SRAM clock does not ride on the core reset net with its thousands of loads
  fic_reset_sync #(
    .HOLD_HIGH (1'b1)
  ) sram_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_request_n),
    .rst_n       (sram_rst_n)
  );

  // Ethernet
  logic ethernet_request_n;

  assign ethernet_request_n = reset_n && ethernet_locked && !ethernet_command;

  fic_reset_sync ethernet_reset (
    .clk         (ethernet_clk),
    .async_rst_n (ethernet_request_n),
    .rst_n       (ethernet_rst_n)
  );

  // host
  fic_reset_sync host_reset (
    .clk         (host_clk),
    .async_rst_n (reset_n),
    .rst_n       (host_rst_n)
  );

endmodule
