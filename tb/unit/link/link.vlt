`verilator_config

// The shared package holds constants for every unit, and the link unit uses only a few
lint_off -rule UNUSEDPARAM -file "*rtl/core/fic_pkg.sv"
