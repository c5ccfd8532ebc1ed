// Link supervisor

module fic_link_supervisor
  import fic_pkg::*;
#(
  parameter int STEADY_CLOCKS = TICK_CLOCKS,
  parameter int HOLD_CLOCKS   = TICK_CLOCKS,
  parameter int EMPTY_CLOCKS  = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [LINKS-1:0]         link_clock_toggle,
  input  logic [LINKS-1:0]         link_fault,
  input  logic [LINKS-1:0]         link_in_service,
  input  logic [LINKS-1:0]         link_fifo_empty,
  input  logic [LINKS-1:0]         host_reset,
  output logic [LINKS-1:0]         link_hold_reset,
  output logic [LINKS-1:0]         link_lost,

  output logic [COUNTERS-1:0]      count_increment,
  output logic [LINKS-1:0]         trace_valid,
  output trace_record_t [LINKS-1:0] trace_record
);

  localparam int QUIET_BITS  = $clog2(LINK_LOSS_CLOCKS + 1);
  localparam int STEADY_BITS = $clog2(STEADY_CLOCKS + 1);
  localparam int HOLD_BITS   = $clog2(HOLD_CLOCKS + 1);
  localparam int EMPTY_BITS  = $clog2(EMPTY_CLOCKS + 1);

  logic [LINKS-1:0]                  toggle_previous;
  logic [LINKS-1:0]                  fault_previous;
  logic [LINKS-1:0]                  service_previous;
  logic [LINKS-1:0][QUIET_BITS-1:0]  quiet;
  logic [LINKS-1:0][STEADY_BITS-1:0] steady;
  logic [LINKS-1:0][HOLD_BITS-1:0]   held;
  logic [LINKS-1:0][EMPTY_BITS-1:0]  empty;

  logic [LINKS-1:0] clock_lost;
  logic [LINKS-1:0] fault_rise;
  logic [LINKS-1:0] service_rise;
  logic [LINKS-1:0] release_ok;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      clock_lost[l]   = quiet[l] == QUIET_BITS'(LINK_LOSS_CLOCKS - 1) && link_clock_toggle[l] == toggle_previous[l];
      fault_rise[l]   = link_fault[l] && !fault_previous[l];
      service_rise[l] = link_in_service[l] && !service_previous[l];
      release_ok[l]   = steady[l] == STEADY_BITS'(STEADY_CLOCKS) && held[l] == HOLD_BITS'(HOLD_CLOCKS)
                        && empty[l] == EMPTY_BITS'(EMPTY_CLOCKS) && !link_fault[l];
    end
  end

  assign link_lost = clock_lost | fault_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous  <= '0;
      fault_previous   <= '0;
      service_previous <= '0;
      quiet            <= '0;
      steady           <= '0;
      held             <= '0;
      empty            <= '0;
      link_hold_reset  <= '1;
    end else begin
      toggle_previous  <= link_clock_toggle;
      fault_previous   <= link_fault;
      service_previous <= link_in_service;

      for (int l = 0; l < LINKS; l++) begin
        // time since the last toggle, saturating at the loss limit
        if (link_clock_toggle[l] != toggle_previous[l])
          quiet[l] <= '0;
        else if (quiet[l] != QUIET_BITS'(LINK_LOSS_CLOCKS))
          quiet[l] <= quiet[l] + 1'b1;

        // count clocks of a running link clock
        if (quiet[l] == QUIET_BITS'(LINK_LOSS_CLOCKS))
          steady[l] <= '0;
        else if (steady[l] != STEADY_BITS'(STEADY_CLOCKS))
          steady[l] <= steady[l] + 1'b1;

        // count clocks of an empty link FIFO
        if (!link_fifo_empty[l])
          empty[l] <= '0;
        else if (empty[l] != EMPTY_BITS'(EMPTY_CLOCKS))
          empty[l] <= empty[l] + 1'b1;

        // hold the link, restarting the minimum on every new cause
        if (clock_lost[l] || fault_rise[l] || host_reset[l]) begin
          link_hold_reset[l] <= 1'b1;
          held[l]            <= '0;
        end else if (link_hold_reset[l]) begin
          if (held[l] != HOLD_BITS'(HOLD_CLOCKS)) held[l] <= held[l] + 1'b1;
          if (release_ok[l]) link_hold_reset[l] <= 1'b0;
        end
      end
    end
  end

  // count losses and trace loss and return to service
  always_comb begin
    count_increment = '0;
    count_increment[COUNT_LINK_LOSSES_A] = link_lost[0];
    count_increment[COUNT_LINK_LOSSES_B] = link_lost[1];
    for (int l = 0; l < LINKS; l++) begin
      trace_valid[l]                 = link_lost[l] || service_rise[l];
      trace_record[l]                = '0;
      trace_record[l].event_type     = link_lost[l] ? EVENT_LINK_LOST : EVENT_LINK_UP;
      trace_record[l].detail         = fault_rise[l] ? 4'd2 : link_lost[l] ? 4'd1 : 4'd0;
      trace_record[l].extra          = 13'(l);
    end
  end

endmodule
