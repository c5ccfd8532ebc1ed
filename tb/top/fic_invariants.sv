// Reassembly invariants

module fic_invariants;
endmodule
