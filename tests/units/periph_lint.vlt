`verilator_config

// The kit's cell models are read for their ports only.
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -rule UNUSEDPARAM -file "*qru_pkg.sv"
