`verilator_config

// The unit uses only part of the package of chip constants, so its unused constants are not findings.
lint_off -rule UNUSEDPARAM -file "*fic_pkg.sv"
