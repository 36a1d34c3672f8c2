source [file join [file dirname [info script]] load.tcl]
open_stage 3_2_place_global.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DETAILED PLACEMENT
# Legalising with the padding moves cells by a few um, which costs some
# slack and slew, so the design is repaired once more and the new cells
# legalised.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
# Slow corner, ideal clocks, the SDC's derates and uncertainty, with wires
# estimated from the placement.
estimate_parasitics -placement
set report [file join $::env(REPORTS) place_timing.txt]
set channel [open $report w]
foreach {label value} [list \
    "setup WNS" [sta::worst_slack_cmd max] \
    "setup TNS" [sta::total_negative_slack_cmd max] \
    "hold WNS" [sta::worst_slack_cmd min]] {
    puts $channel [format "%-10s %8.3f ns" $label [sta::time_sta_ui $value]]
}

# Path ends last only until the next timing query, so their names are taken
# at once.
set worst {}
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
    lappend worst [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $channel "\n20 worst setup paths"
puts $channel [format "%8s  %-50s %s" slack startpoint endpoint]
foreach path $worst {
    puts $channel [format "%8.3f  %-50s %s" {*}$path]
}
puts $channel ""
close $channel
foreach path $worst {
    report_checks -path_delay max -from [lindex $path 1] -to [lindex $path 2] \
        -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns

# UTILISATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set channel [open $report a]
puts $channel [format "utilisation %.1f%%: cells %.0f um2, SRAMs %.0f um2, core %.0f um2" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
close $channel
report_design_area

write_db [file join $::env(BUILD) 3_3_place_detail.odb]
write_def [file join $::env(BUILD) 3_3_place_detail.def]
