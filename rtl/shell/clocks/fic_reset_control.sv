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
  // verilator lint_off SYNCASYNCNET
  output logic ethernet_rst_n,
  // verilator lint_on SYNCASYNCNET
  output logic ethernet_write_rst_n,
  output logic ethernet_hold,
  input  logic [7:0] ethernet_idle,

  // host domain
  input  logic host_clk,
  output logic host_rst_n,
  output logic host_handshake_rst_n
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

  // Start both clear, because they gate the core and Ethernet requests before the PLL clocks run
  initial begin
    core_command     = 1'b0;
    ethernet_command = 1'b0;
  end

  always_ff @(posedge core_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) core_command <= 1'b0;
    else              core_command <= core_reset_command;
  end

  // A commanded Ethernet reset first holds every MAC at its next frame boundary and waits for
  // all of them to go idle, so no frame is cut on the wire. A lock loss still resets at once.
  // The MACs must stay idle for the settle time before the reset, because the count of a frame
  // that has just left takes about five core clocks to reach the bridge's core side, and a reset
  // inside that window reports the frame as discarded although it was sent.
  localparam int HOLD_SETTLE_CLOCKS  = 8;
  localparam int HOLD_TIMEOUT_CLOCKS = 1024;

  logic        ethernet_stopping;
  logic [10:0] ethernet_stop_clocks;
  logic [3:0]  ethernet_idle_clocks;
  logic        ethernet_hold_request;
  logic [7:0]  ethernet_idle_seen;

  fic_bit_sync #(
    .WIDTH (8)
  ) ethernet_idle_sync (
    .clk      (core_clk),
    .rst_n    (shell_rst_n),
    .async_in (ethernet_idle),
    .sync_out (ethernet_idle_seen)
  );

  always_ff @(posedge core_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) begin
      ethernet_stopping     <= 1'b0;
      ethernet_stop_clocks  <= '0;
      ethernet_idle_clocks  <= '0;
      ethernet_hold_request <= 1'b0;
      ethernet_command      <= 1'b0;
    end else begin
      ethernet_command <= 1'b0;
      if (ethernet_reset_command && !ethernet_stopping) begin
        ethernet_stopping     <= 1'b1;
        ethernet_hold_request <= 1'b1;
        ethernet_stop_clocks  <= '0;
        ethernet_idle_clocks  <= '0;
      end else if (ethernet_stopping) begin
        ethernet_stop_clocks <= ethernet_stop_clocks + 1'b1;

        // count clocks with every MAC idle, restarting on any frame
        if (!(&ethernet_idle_seen))
          ethernet_idle_clocks <= '0;
        else if (ethernet_idle_clocks != 4'(HOLD_SETTLE_CLOCKS))
          ethernet_idle_clocks <= ethernet_idle_clocks + 1'b1;

        if (ethernet_idle_clocks == 4'(HOLD_SETTLE_CLOCKS) || ethernet_stop_clocks == 11'(HOLD_TIMEOUT_CLOCKS)) begin
          ethernet_stopping     <= 1'b0;
          ethernet_hold_request <= 1'b0;
          ethernet_command      <= 1'b1;
        end
      end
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
  // A lock loss resets the domain some core clocks late. The MACs have no clock by then, and
  // the delay lets the count of a frame that has just left reach the bridges' core side, which
  // would otherwise report the frame as discarded although it was sent. The delay runs on the
  // core clock, so a loss while the core PLL is also unlocked resets at once.
  localparam int LOCK_LOSS_CLOCKS = 8;

  logic       ethernet_lock_seen;
  logic [3:0] ethernet_unlocked_clocks;
  logic       ethernet_lock_lost;

  // The request holds itself, so it is read as a level as well as driving the reset
  // verilator lint_off SYNCASYNCNET
  logic       ethernet_request_n;
  // verilator lint_on SYNCASYNCNET

  fic_bit_sync ethernet_lock_sync (
    .clk      (core_clk),
    .rst_n    (shell_rst_n),
    .async_in (ethernet_locked),
    .sync_out (ethernet_lock_seen)
  );

  // Start lost, because the Ethernet request holds from the first core edge, before the shell
  // reset has cleared this flop
  initial ethernet_lock_lost = 1'b1;

  // count out every loss, however short, then hold until lock returns
  always_ff @(posedge core_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) begin
      ethernet_unlocked_clocks <= '0;
      ethernet_lock_lost       <= 1'b1;
    end else if (ethernet_unlocked_clocks == 4'(LOCK_LOSS_CLOCKS)) begin
      ethernet_unlocked_clocks <= '0;
      ethernet_lock_lost       <= 1'b1;
    end else if (!ethernet_lock_seen || ethernet_unlocked_clocks != '0) begin
      ethernet_unlocked_clocks <= ethernet_unlocked_clocks + 1'b1;
    end else begin
      ethernet_lock_lost <= 1'b0;
    end
  end

  // Hold the Ethernet reset request until the core clock has seen the domain in reset. The
  // bridges' write sides are reset from the core edge of the request until the core clock has
  // seen the domain leave reset, so they learn of every Ethernet reset, however short its
  // cause, on their own clock. With both PLLs unlocked the core clock cannot be trusted, so the
  // request is set at once and is held until the core clock runs again.
  logic ethernet_reset_seen_n;
  logic ethernet_request_next_n;
  wire  ethernet_cause_n = reset_n && (ethernet_locked || core_locked);

  initial begin
    ethernet_request_n   = 1'b0;
    ethernet_write_rst_n = 1'b0;
  end

  assign ethernet_request_next_n = !ethernet_command && !ethernet_lock_lost
                                   && (ethernet_request_n || !ethernet_reset_seen_n);

  always_ff @(posedge core_clk or negedge ethernet_cause_n) begin
    if (!ethernet_cause_n) ethernet_request_n <= 1'b0;
    else                   ethernet_request_n <= ethernet_request_next_n;
  end

  always_ff @(posedge core_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) ethernet_write_rst_n <= 1'b0;
    else              ethernet_write_rst_n <= ethernet_request_next_n && ethernet_reset_seen_n;
  end

  fic_reset_sync ethernet_reset (
    .clk         (ethernet_clk),
    .async_rst_n (ethernet_request_n),
    .rst_n       (ethernet_rst_n)
  );

  // see the domain reset on the core clock
  fic_bit_sync ethernet_reset_status_sync (
    .clk      (core_clk),
    .rst_n    (shell_rst_n),
    .async_in (ethernet_rst_n),
    .sync_out (ethernet_reset_seen_n)
  );

  fic_bit_sync ethernet_hold_sync (
    .clk      (ethernet_clk),
    .rst_n    (ethernet_rst_n),
    .async_in (ethernet_hold_request),
    .sync_out (ethernet_hold)
  );

  // Watch the host clock from the core clock, because a host domain whose clock stopped in the
  // middle of a command would finish that command with the bytes that come after the stop
  localparam int HOST_LOSS_CLOCKS   = 32;
  localparam int HOST_STEADY_CLOCKS = 64;

  logic       host_clock_toggle;
  logic [1:0] host_toggle_sync;
  logic       host_toggle_last;
  logic [5:0] host_quiet_clocks;
  logic [6:0] host_steady_clocks;
  logic       host_clock_lost;

  always_ff @(posedge host_clk or negedge reset_n) begin
    if (!reset_n) host_clock_toggle <= 1'b0;
    else          host_clock_toggle <= !host_clock_toggle;
  end

  logic host_clock_lost_next;

  always_comb begin
    host_clock_lost_next = host_clock_lost;
    if (host_quiet_clocks == 6'(HOST_LOSS_CLOCKS))         host_clock_lost_next = 1'b1;
    else if (host_steady_clocks == 7'(HOST_STEADY_CLOCKS)) host_clock_lost_next = 1'b0;
  end

  always_ff @(posedge core_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) begin
      host_toggle_sync   <= '0;
      host_toggle_last   <= 1'b0;
      host_quiet_clocks  <= '0;
      host_steady_clocks <= '0;
      host_clock_lost    <= 1'b0;
    end else begin
      host_toggle_sync <= {host_toggle_sync[0], host_clock_toggle};
      host_toggle_last <= host_toggle_sync[1];

      // count clocks without a toggle, and clocks of steady toggling
      if (host_toggle_sync[1] != host_toggle_last) begin
        host_quiet_clocks <= '0;
        if (host_steady_clocks != 7'(HOST_STEADY_CLOCKS)) host_steady_clocks <= host_steady_clocks + 1'b1;
      end else if (host_quiet_clocks != 6'(HOST_LOSS_CLOCKS)) begin
        host_quiet_clocks <= host_quiet_clocks + 1'b1;
      end

      if (host_quiet_clocks >= 6'd4) host_steady_clocks <= '0;

      host_clock_lost <= host_clock_lost_next;
    end
  end

  // Reset the core side of the host bridge handshake from the same core edge as the host
  // domain, and release it when the loss ends. The host domain leaves reset later, on its own
  // clock, and both sides then start from idle toggles.
  initial host_handshake_rst_n = 1'b0;

  always_ff @(posedge core_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) host_handshake_rst_n <= 1'b0;
    else              host_handshake_rst_n <= !host_clock_lost_next;
  end

  // host, held in reset while its clock is lost
  logic host_request_n;

  assign host_request_n = reset_n && !host_clock_lost;

  fic_reset_sync host_reset (
    .clk         (host_clk),
    .async_rst_n (host_request_n),
    .rst_n       (host_rst_n)
  );

endmodule
