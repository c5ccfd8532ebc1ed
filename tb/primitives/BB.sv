// BB testbench model

// Bidirectional pad: T high releases the pin. The output path is delayed by
// +pad_output_delay_ps (default 0), the pad clock-to-out in a board model.
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  int   output_delay_ps;
  logic pad_value;
  logic pad_enable;

  initial begin
    if (!$value$plusargs("pad_output_delay_ps=%d", output_delay_ps)) output_delay_ps = 0;
    pad_value  = 1'b0;
    pad_enable = 1'b0;
    forever begin
      pad_value  = I;
      pad_enable = !T;
      @(I or T);
      // the delay is skipped when zero
      // verilator lint_off ZERODLY
      if (output_delay_ps > 0) #(output_delay_ps * 1ps);
      // verilator lint_on ZERODLY
    end
  end

  assign B = pad_enable ? pad_value : 1'bz;
  assign O = B;

endmodule
