source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]

# ECO ROUTE
# The detailed route of the ECO round's database after its trunk route.
set steps $::env(ECO_STEP)
set corners $::env(ECO_CORNERS)
# A closing round of electrical.sh names its reports and extraction by
# ECO_TAG.
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : [join [concat $steps $corners] _]}]
open_back_stage [file rootname $::env(ECO_TARGET)]_trunk.odb $corners
set_thread_count $::env(ROUTE_THREADS)
set route_args [list \
    -output_drc [file join $::env(REPORTS) eco_${tag}_drc.rpt] \
    -droute_end_iter $::env(ECO_DRT_END_ITERATION) \
    -verbose 1]
detailed_route_all "detailed route" {*}$route_args

# Antenna rounds (ECO_ANTENNA_ROUNDS) mend the nets that the routing
# stage's round left over the ratio, the second only if the first leaves
# one. A placement check that fails after a round is reported and left to
# sign-off's placement check, so that the routed database is still
# written.
set rounds 0
while {$rounds < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
    repair_antennas_padded
    if {[catch {check_placement -verbose} message]} {
        utl::warn FLW 97 "placement check after the ECO's antenna diodes: $message"
    }
    detailed_route_all "antenna round" {*}$route_args
    incr rounds
}
utl::info FLW 96 "antenna repair rounds in the ECO: $rounds"
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 98 "placement check of the ECO database: $message"
}
check_antennas -report_file [file join $::env(REPORTS) eco_${tag}_antennas.txt]
write_db [file join $::env(BUILD) $::env(ECO_TARGET)]

# Timing on the repaired wires, extracted after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $::env(ECO_CAP_SCALE) -gndc_factor $::env(ECO_CAP_SCALE)
set spef [file join $::env(BUILD) eco_$tag.spef]
write_spef $spef
read_extracted $spef $corners
set report [file join $::env(REPORTS) eco_${tag}_after.txt]
report_stage_timing $report
report_utilisation $report
