// ECLKSYNCB testbench model

// The edge clock stops low. STOP is sampled on the falling edge of the
// input so the output never carries a runt pulse.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stopped;

  // Power up running, as after configuration
  initial stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule
