source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
open_back_stage 5_2_trunk.odb slow
set_thread_count $::env(ROUTE_THREADS)

# TRUNK WIRES THROUGH THE ANTENNA REPAIR
# The antenna repair takes the wires of some nets routed without guides
# (the clock trunk), or gives them guides, although their pins stay as
# they were. On run full-14 it did so to 12 trunk nets, which the route
# then routed again on every layer: 317 of the stage's 353 trunk shapes
# off Metal4 and Metal5. So each such net's wiring is copied before the
# repair, and a net whose pins the repair left as they were gets its copy
# back and no guides; the route mends any violation around it. A trial
# on full-14's 5_2_trunk.odb gave 36 such shapes, with no router
# violation and no net left without wires (run record trunk-repair).
proc hold_trunk_before_repair {} {
    set block [ord::get_db_block]
    set held {}
    set pins [net_pins]
    suppress_message ODB 62
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getGuides]] || [$net getWire] eq "NULL"} {
            continue
        }
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set held [$net getName] [list $copy [dict get $pins [$net getName]]]
    }
    unsuppress_message ODB 62
    return $held
}

proc restore_trunk_after_repair {label held} {
    set block [ord::get_db_block]
    set pins [net_pins]
    set restored {}
    set changed 0
    suppress_message ODB 62
    dict for {name entry} $held {
        lassign $entry copy items
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict get $pins $name] ne $items} {
            incr changed
        } elseif {[$net getWire] eq "NULL" || [llength [$net getGuides]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net clearGuides
            set wire [odb::dbWire_create $net]
            $wire append $copy
            lappend restored $name
        }
        odb::dbWire_destroy $copy
    }
    unsuppress_message ODB 62
    utl::info FLW 145 "$label: [dict size $held] nets held, $changed with changed pins, [llength $restored] given back their wires: [lrange $restored 0 19]"
}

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
    set held [hold_trunk_before_repair]
    repair_antennas_padded
    restore_trunk_after_repair "antenna round" $held
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    detailed_route_all "antenna round" {*}$route_args
    incr rounds
}
check_antennas -report_file [file join $::env(REPORTS) route_antennas.txt]
utl::info FLW 80 "antenna repair rounds after detailed routing: $rounds"

write_db [file join $::env(BUILD) 5_2_route.odb]
