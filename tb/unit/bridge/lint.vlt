`verilator_config
// fic_pkg holds constants for every unit, and one unit uses only a few of them
lint_off -rule UNUSEDPARAM -file "*rtl/core/fic_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/fic_pkg.sv"
