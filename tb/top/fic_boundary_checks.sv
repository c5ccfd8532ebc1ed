// Domain boundary checks

module fic_boundary_checks;
endmodule
