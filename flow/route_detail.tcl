source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
open_back_stage 5_2_trunk.odb slow
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE
# The trunk nets keep the wires of their own route and have no guides, so
# the router leaves them as they are.
set route_args [list \
    -output_drc [file join $::env(REPORTS) route_drc.rpt] \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -drc_report_iter_step 10 \
    -verbose 1]
detailed_route_all "detailed route" {*}$route_args

# Each round of antenna repair routes the changed nets again.
set rounds 0
while {[check_antennas] && $rounds < $::env(DRT_ANTENNA_ROUNDS)} {
    remove_fillers
    repair_antennas_padded
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    detailed_route_all "antenna round" {*}$route_args
    incr rounds
}
check_antennas -report_file [file join $::env(REPORTS) route_antennas.txt]
utl::info FLW 80 "antenna repair rounds after detailed routing: $rounds"

write_db [file join $::env(BUILD) 5_2_route.odb]
