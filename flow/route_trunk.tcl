source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
source [file join [file dirname [info script]] trunk.tcl]
open_back_stage 5_1_grt.odb slow
set_thread_count $::env(ROUTE_THREADS)

# FILL
# Filler cells without decap go in before detailed routing.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# CLOCK TRUNK
# The trunk's own detailed route runs in a session of its own: a later
# detailed_route in the same session kept the trunk's layer range and
# stopped on the first guide above it (DRT-0155).
route_trunk_first [file join $::env(REPORTS) route_trunk_drc.rpt]
write_db [file join $::env(BUILD) 5_2_trunk.odb]
