source [file join [file dirname [info script]] load.tcl]

set views [file join $::env(BUILD) views]

read_db [file join $::env(BUILD) 6_final.odb]
read_libraries

# NETLISTS
# Fill cells hold no device and no signal, so both netlists leave them out.
write_verilog -remove_cells $::env(FILL_CELLS) [file join $views $::env(TOP).v]
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) [file join $views $::env(TOP)_power.v]
