`verilator_config

// The package also holds the constants of the control units.
lint_off -rule UNUSEDPARAM -file "*qru_pkg.sv"
