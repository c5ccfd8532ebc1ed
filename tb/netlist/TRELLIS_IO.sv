// TRELLIS_IO netlist model

// Synthesis turns every BB of the design into a bidirectional TRELLIS_IO. Map it back onto the
// project's BB model, because the library model tests T against Z, which Verilator refuses on a
// pin that reaches the top level.
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);
  if (DIR == "BIDIR") begin : g_bidir
    BB pad (.I(I), .T(T), .O(O), .B(B));
  end else begin : g_other
    initial $fatal(1, "TRELLIS_IO model supports DIR \"BIDIR\" only, got %s", DIR);
  end
endmodule
