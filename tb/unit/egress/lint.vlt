`verilator_config

// Each unit uses only part of the common package, so its unused constants are not findings.
lint_off -rule UNUSEDPARAM -file "*fic_pkg.sv"
