`verilator_config
// The package holds constants for every unit, and each unit uses a few.
lint_off -rule UNUSEDPARAM -file "*rtl/core/fic_pkg.sv"
// The ODDRX1F model accepts GSR for port compatibility and does not model it.
lint_off -rule UNUSEDPARAM -file "*tb/primitives/ODDRX1F.sv"
