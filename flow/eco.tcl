source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]

# ECO ON THE ROUTED DATABASE
# Timed on extracted wires, at the corners of ECO_CORNERS: hold repair
# (ECO_STEP hold), electrical and setup repair (setup), or both in one
# session (all). The flow runs setup at the slow corner and hold at the
# fast corner, each alone: with both corners in one session the fast corner
# gets cfg_clk's slow latency up to its gate, and hold repair then mends
# misses that neither corner alone has. One detailed route follows the
# repairs. Only the nets whose pins changed or moved lose their wires and
# are routed again.
set step $::env(ECO_STEP)
set corners $::env(ECO_CORNERS)
set tag [join [concat $step $corners] _]
open_back_stage $::env(ECO_SOURCE) $corners
set block [ord::get_db_block]

# The kit's extraction rules have one corner, whose SPEF serves each
# timing corner.
proc read_extracted {spef corners} {
    if {[llength $corners] == 1} {
        read_spef $spef
        return
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
# The source's parasitics come from a session of their own (extract.tcl),
# since extraction drops the detailed router's patches.
read_extracted [file join $::env(BUILD) $::env(ECO_SOURCE_SPEF)] $corners
report_stage_timing [file join $::env(REPORTS) eco_${tag}_before.txt]

# Each net's pins and their instances' places before the repair.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

remove_fillers
set before [net_pins]
# The routed database's guides were written before the detailed route's
# antenna round, so they miss its diodes, and repair_design then stops on
# a net whose global route reaches only some of its pins (RSZ-0074, second
# pass). The incremental route therefore starts from a global route of its
# own, with the adjustments of the global-route stage; the detailed wires
# stay as they are.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
foreach layer {Metal4 Metal5 TopMetal1} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_UPPER)
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file [file join $::env(REPORTS) congestion_eco_${tag}_start.rpt]
global_route -start_incremental
if {$step in {hold all}} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
        -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
}
if {$step in {setup all}} {
    repair_design -slew_margin 0 -cap_margin 0
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
}
# Legalisation without the mirroring pass of the placement stages: on the
# routed database that pass flipped 45,155 cells, whose nets then all lost
# their wires.
source [file join $::env(FLOW) padding.tcl]
detailed_placement
check_placement -verbose
set after [net_pins]
set rerouted 0
dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
utl::info FLW 95 "$rerouted nets to route again after the $step repair at the corners $corners"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) congestion_eco_$tag.rpt]
set route_args [list \
    -output_drc [file join $::env(REPORTS) eco_${tag}_drc.rpt] \
    -droute_end_iter $::env(ECO_DRT_END_ITERATION) \
    -verbose 1]
detailed_route {*}$route_args

# Antenna rounds (ECO_ANTENNA_ROUNDS) mend the nets that the routing
# stage's round left over the ratio. repair_antennas places its diodes
# itself, as in the routing stage; a placement check that fails after it is
# reported and left to sign-off's placement check, so that the routed
# database is still written.
set rounds 0
while {$rounds < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
    repair_antennas $::env(ANTENNA_CELL)
    if {[catch {check_placement -verbose} message]} {
        utl::warn FLW 97 "placement check after the ECO's antenna diodes: $message"
    }
    detailed_route {*}$route_args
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
