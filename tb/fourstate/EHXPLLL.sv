// EHXPLLL model for Icarus

// Icarus 13 aborts on the string parameter compares in tb/primitives/EHXPLLL.sv,
// so the settings here are untyped parameters. Edge placement is the same: every
// output edge is counted in eighths of a VCO period from the lock time.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  input  wire RST,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Pick the feedback divider
  localparam FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
                            (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                            (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  function integer divider(input integer index);
    divider = index == 0 ? CLKOP_DIV : index == 1 ? CLKOS_DIV : index == 2 ? CLKOS2_DIV : CLKOS3_DIV;
  endfunction

  function integer cphase(input integer index);
    cphase = index == 0 ? CLKOP_CPHASE : index == 1 ? CLKOS_CPHASE : index == 2 ? CLKOS2_CPHASE : CLKOS3_CPHASE;
  endfunction

  function integer fphase(input integer index);
    fphase = index == 0 ? CLKOP_FPHASE : index == 1 ? CLKOS_FPHASE : index == 2 ? CLKOS2_FPHASE : CLKOS3_FPHASE;
  endfunction

  localparam [3:0] ENABLES = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                              CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  realtime reference_period = 0.0;
  realtime last_edge        = 0.0;
  realtime step             = 0.0;
  realtime start_time       = 0.0;
  integer  steady_edges     = 0;
  integer  generation       = 0;
  reg      locked           = 1'b0;
  reg [3:0] levels          = 4'b0;

  // Measure the reference and lock after 32 steady periods
  always @(posedge CLKI) begin : measure
    realtime period;
    period    = $realtime - last_edge;
    last_edge = $realtime;
    if (RST) begin
      locked       = 1'b0;
      steady_edges = 0;
    end else if (reference_period > 0.0 && period > 0.99 * reference_period
                 && period < 1.01 * reference_period) begin
      if (steady_edges < 32) steady_edges = steady_edges + 1;
    end else begin
      locked       = 1'b0;
      steady_edges = 0;
    end
    reference_period = period;
    if (!locked && steady_edges == 32) begin
      step       = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV) / 8.0;
      start_time = $realtime;
      generation = generation + 1;
      locked     = 1'b1;
    end
  end

  // Drop lock when the reference stops
  always begin
    wait (locked);
    #(reference_period / 2.0);
    if (RST || $realtime - last_edge > 2.0 * reference_period) begin
      locked       = 1'b0;
      steady_edges = 0;
    end
  end

  // Place the edges of each output
  for (genvar index = 0; index < 4; index++) begin : output_clock
    localparam integer PERIOD_STEPS = 8 * divider(index);
    localparam integer OFFSET_STEPS =
      (((cphase(index) - (divider(index) - 1)) * 8 + fphase(index)) % PERIOD_STEPS + PERIOD_STEPS) % PERIOD_STEPS;

    always begin : toggle
      integer  running;
      integer  edge_step;
      realtime event_time;
      wait (locked);
      running   = generation;
      edge_step = OFFSET_STEPS;
      while (locked && generation == running) begin
        event_time = start_time + edge_step * step;
        if (event_time > $realtime) #(event_time - $realtime);
        if (locked && generation == running) begin
          levels[index] = ENABLES[index] && !levels[index];
          edge_step     = edge_step + 4 * divider(index);
        end
      end
      levels[index] = 1'b0;
    end
  end

  assign CLKOP    = levels[0];
  assign CLKOS    = levels[1];
  assign CLKOS2   = levels[2];
  assign CLKOS3   = levels[3];
  assign CLKINTFB = levels[0];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;

endmodule
