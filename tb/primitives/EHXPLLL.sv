// EHXPLLL testbench model

// The VCO period is the reference period times CLKI_DIV, divided by CLKFB_DIV
// and by the divider of the output that closes the feedback loop. Output
// phases count in eighths of a VCO period from CPHASE = DIV - 1, which is zero
// phase, so one CPHASE step is 360/DIV degrees and one FPHASE step an eighth
// of that. All times come from the measured reference, so the model works at
// any time unit, but it needs a time precision of 1 ps or finer.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  // verilator lint_off UNUSEDPARAM
  // trims, muxes, standby and dynamic phase are accepted and not modelled
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
  // verilator lint_on UNUSEDPARAM
) (
  input  logic CLKI,
  // verilator lint_off UNUSEDSIGNAL
  // feedback is taken from FEEDBK_PATH, and the dynamic controls are not modelled
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  // verilator lint_on UNUSEDSIGNAL
  input  logic RST,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Settings are read through functions, not local parameters, so that the
  // model can stand in as a black box for synthesis with the cell's own
  // parameter list.
  function automatic int divider(input int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int offset_steps(input int index);
    int cphase;
    int fphase;
    int period_steps;
    case (index)
      0:       begin cphase = CLKOP_CPHASE;  fphase = CLKOP_FPHASE;  end
      1:       begin cphase = CLKOS_CPHASE;  fphase = CLKOS_FPHASE;  end
      2:       begin cphase = CLKOS2_CPHASE; fphase = CLKOS2_FPHASE; end
      default: begin cphase = CLKOS3_CPHASE; fphase = CLKOS3_FPHASE; end
    endcase
    period_steps = 8 * divider(index);
    return (((cphase - (divider(index) - 1)) * 8 + fphase) % period_steps + period_steps) % period_steps;
  endfunction

  function automatic bit enabled(input int index);
    case (index)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  function automatic int feedback_divider();
    if (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  realtime reference_period;
  realtime last_edge;
  realtime step;
  realtime start_time;
  int      steady_edges;
  int      generation;
  logic    locked;

  // Set by a testbench to hold the PLL out of lock, as a lost reference would
  bit      unlock_hold;

  initial begin
    reference_period = 0.0;
    last_edge        = 0.0;
    step             = 0.0;
    start_time       = 0.0;
    steady_edges     = 0;
    generation       = 0;
    locked           = 1'b0;
    unlock_hold      = 1'b0;
  end

  // measure the reference and lock after 32 steady periods
  initial begin
    forever begin
      realtime period;

      @(posedge CLKI);
      period    = $realtime - last_edge;
      last_edge = $realtime;

      if (RST || unlock_hold) begin
        locked       = 1'b0;
        steady_edges = 0;
      end else if (reference_period > 0.0 && period > 0.99 * reference_period
                   && period < 1.01 * reference_period) begin
        if (steady_edges < 32) steady_edges++;
      end else begin
        locked       = 1'b0;
        steady_edges = 0;
      end
      reference_period = period;

      if (!locked && steady_edges == 32) begin
        step       = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_divider()) / 8.0;
        start_time = $realtime;
        generation++;
        locked     = 1'b1;
      end
    end
  end

  // Delays below come from the measured reference and are never zero once
  // locked, which Verilator cannot see.
  // verilator lint_off ZERODLY

  // drop lock when the reference stops or RST is asserted
  initial begin
    forever begin
      wait (locked);
      #(reference_period / 2.0);
      if (RST || unlock_hold || $realtime - last_edge > 2.0 * reference_period) begin
        locked       = 1'b0;
        steady_edges = 0;
      end
    end
  end

  // Place every output edge from the lock time, in eighths of a VCO period,
  // so rounding never accumulates. One process serves all four outputs.
  logic [3:0] levels;

  initial begin
    levels = '0;
    forever begin
      int      running;
      longint  next_step [4];
      longint  now_step;
      realtime event_time;

      wait (locked);
      running = generation;
      for (int i = 0; i < 4; i++) next_step[i] = longint'(offset_steps(i));

      while (locked && generation == running) begin
        now_step = next_step[0];
        for (int i = 1; i < 4; i++) if (next_step[i] < now_step) now_step = next_step[i];
        event_time = start_time + real'(now_step) * step;
        if (event_time > $realtime) #(event_time - $realtime);
        if (!locked || generation != running) break;
        for (int i = 0; i < 4; i++) begin
          if (next_step[i] == now_step) begin
            levels[i]    = enabled(i) && !levels[i];
            next_step[i] = now_step + 4 * divider(i);
          end
        end
      end
      levels = '0;
    end
  end

  // verilator lint_on ZERODLY

  assign CLKOP    = levels[0];
  assign CLKOS    = levels[1];
  assign CLKOS2   = levels[2];
  assign CLKOS3   = levels[3];
  assign CLKINTFB = levels[0];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;

endmodule
