`verilator_config

// The chip package holds every constant of the chip, and each unit imports it whole.
lint_off -rule UNUSEDPARAM -file "*rtl/core/fic_pkg.sv"
