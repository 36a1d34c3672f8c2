source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]

# ELECTRICAL CHECK ON ROUTED WIRES
# One corner and one mode a session (CHECK_CORNER, CHECK_MODE with its
# SDC), the database's routed wires from its SPEF at that corner's
# capacitance scale (CHECK_SPEF), and every pin over the Liberty's or the
# SDC's slew, capacitance or fanout limit written to CHECK_TSV: corner,
# mode, kind, pin, limit, value and slack. The worst slack of each kind,
# as a fraction of its limit, goes to the log. The closing loop of
# electrical.sh repairs what is listed and checks again.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
read_db [file join $::env(BUILD) $::env(CHECK_SOURCE)]
read_corner_libraries $corner
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_propagated_clock [all_clocks]
read_spef [file join $::env(BUILD) $::env(CHECK_SPEF)]

set report [file join $::env(REPORTS) [file rootname [file tail $::env(CHECK_TSV)]].rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $report

# Each violator line is 'pin limit value slack (VIOLATED)' under the
# heading of its kind; any other line that is not a heading, a rule or a
# column title stops the check.
set kinds {"max slew" slew "max capacitance" capacitance "max fanout" fanout}
set channel [open $report]
set kind ""
set rows {}
while {[gets $channel line] >= 0} {
    set text [string trim $line]
    if {$text eq "" || [regexp {^-+$} $text] || [regexp {^Pin\s+Limit\s} $text]} {
        continue
    }
    if {[dict exists $kinds $text]} {
        set kind [dict get $kinds $text]
        continue
    }
    if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $text -> pin limit value slack]} {
        lappend rows [list $corner $mode $kind $pin $limit $value $slack]
        continue
    }
    # The report leaves the slack column empty for a fanout one over its
    # limit.
    if {$kind eq "fanout" && [regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+\(VIOLATED\)$} $text -> pin limit value]} {
        lappend rows [list $corner $mode $kind $pin $limit $value [expr {$limit - $value}]]
        continue
    }
    close $channel
    utl::error FLW 120 "unparsed line in the electrical report $report: '$line'"
}
close $channel

set counts {slew 0 capacitance 0 fanout 0}
foreach row $rows {
    dict incr counts [lindex $row 2]
}
# The report lists violators only; the counts of the checker itself must
# agree with it.
foreach {kind count} [list slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]] {
    if {$count != [dict get $counts $kind]} {
        utl::error FLW 121 "$kind: $count violations counted, [dict get $counts $kind] read from $report"
    }
}

# Fanout is counted as sign-off counts it, without the antenna diodes
# (ANTENNA_CELL) that the antenna rounds put on a net: at the routed stage
# of run full-18, 8 nets were over the limit of 8 only by their diodes.
set kept {}
set diode_only 0
foreach row $rows {
    lassign $row corner mode kind name limit
    if {$kind ne "fanout"} {
        lappend kept $row
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
        utl::error FLW 127 "fanout violator $name is not one pin"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
            incr loads
        }
    }
    if {$loads > $limit} {
        lappend kept [list $corner $mode $kind $name $limit $loads [expr {$limit - $loads}]]
    } else {
        incr diode_only
    }
}
set rows $kept
dict set counts fanout 0
foreach row $rows {
    if {[lindex $row 2] eq "fanout"} {
        dict incr counts fanout
    }
}

set channel [open [file join $::env(BUILD) $::env(CHECK_TSV)] w]
puts $channel "corner\tmode\tkind\tpin\tlimit\tvalue\tslack"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
utl::info FLW 122 [format "electrical at %s in %s: %d slew, %d capacitance, %d fanout violations\
(%d more nets over the fanout limit only by antenna diodes); worst slack over limit, with the diodes:\
slew %.4f, capacitance %.4f, fanout %.4f" $corner $mode \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] $diode_only \
    [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit] [sta::max_fanout_check_slack_limit]]
