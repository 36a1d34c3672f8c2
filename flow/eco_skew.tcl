source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
source [file join [file dirname [info script]] trunk.tcl]

# USEFUL SKEW ON THE ROUTED DATABASE
# Run full-10's chain stage ended at -0.052 ns at slow on 4 endpoints
# (u_angle.norm_a[16]_reg, b_imag[11]_reg and two rotator sums), while the
# paths that each of those registers launches keep 0.79 to 6.4 ns. Sizing
# cannot reach them, so the capture clock of such a register is delayed by
# one buffer ahead of its clock pin. A register qualifies when an endpoint
# on it misses ECO_USEFUL_TARGET, its own launch slack keeps
# ECO_USEFUL_SETUP_FLOOR after the delay, its hold slack at slow is at
# least ECO_USEFUL_HOLD_FLOOR on every pin, and its worst hold slack at
# fast in the chain stage's hold views is at least
# ECO_USEFUL_FAST_HOLD_FLOOR.
set steps $::env(ECO_STEP)
set corners $::env(ECO_CORNERS)
set tag [join [concat $steps $corners] _]
open_back_stage $::env(ECO_SOURCE) $corners
set block [ord::get_db_block]
read_extracted [file join $::env(BUILD) $::env(ECO_SOURCE_SPEF)] $corners
report_stage_timing [file join $::env(REPORTS) eco_${tag}_before.txt]

# WORST FAST HOLD SLACK BY CLOCK PIN
set fast_hold {}
foreach file $::env(ECO_HOLD_VIEWS) {
    set channel [open [file join $::env(BUILD) $file]]
    gets $channel header
    if {$header ne "mode\tslack\tstartpoint\tendpoint\tclock_pin"} {
        utl::error FLW 140 "hold view $file has the header '$header'"
    }
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] mode slack start end clock
        if {![dict exists $fast_hold $clock] || $slack < [dict get $fast_hold $clock]} {
            dict set fast_hold $clock $slack
        }
    }
    close $channel
}

# CANDIDATE REGISTERS
# The endpoints are read out first, since each find_timing_paths frees
# the paths of the one before.
set ends {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_USEFUL_TARGET) \
    -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
}
set registers {}
set refused {}
foreach item $ends {
    lassign $item end end_slack
    if {![string match */* [get_full_name $end]]} {
        continue
    }
    # Registers go by their database names, which get_pins takes as they are.
    set cell [get_cells -of_objects $end]
    set inst [[sta::sta_to_db_pin $end] getInst]
    set name [$inst getName]
    if {[dict exists $registers $name] || [dict exists $refused $name]} {
        continue
    }
    set reason ""
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
        set reason "no single clock pin"
    } elseif {[dict exists $fast_hold $name/CLK] && [dict get $fast_hold $name/CLK] < $::env(ECO_USEFUL_FAST_HOLD_FLOOR)} {
        set reason "hold slack [dict get $fast_hold $name/CLK] ns at fast"
    } else {
        # By paths, not pin slacks: the slack of a pin held by case analysis
        # (SCE in func) crashes the session.
        foreach launch [find_timing_paths -path_delay max -from $cell -group_path_count 1] {
            set slack [get_property $launch slack]
            if {$slack < $::env(ECO_USEFUL_DELAY) + $::env(ECO_USEFUL_SETUP_FLOOR)} {
                set reason "launch slack [format %.3f $slack] ns"
            }
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach hold [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
                set slack [get_property $hold slack]
                if {$slack < $::env(ECO_USEFUL_HOLD_FLOOR)} {
                    set reason "hold slack [format %.3f $slack] ns at [get_full_name $pin]"
                }
            }
        }
    }
    if {$reason eq ""} {
        dict set registers $name $end_slack
    } else {
        dict set refused $name $reason
    }
}
dict for {name reason} $refused {
    utl::warn FLW 141 "useful skew: $name left as it is ($reason)"
}

# DELAY BUFFERS
remove_fillers
set before [net_pins]
set old {}
foreach inst [$block getInsts] {
    dict set old [$inst getName] 1
}
set_grt_adjustments
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
dict for {name slack} $registers {
    set box [[$block findInst $name] getBBox]
    insert_buffer -buffer_cell $::env(ECO_USEFUL_BUFFER) -load_pins [get_pins $name/CLK] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
        -buffer_name useful_skew -net_name useful_skew_net
}
utl::info FLW 142 "useful skew: [dict size $registers] capture clock pins delayed by one $::env(ECO_USEFUL_BUFFER):\
[lrange [dict keys $registers] 0 9]"
# Every other cell stays where it is in both passes.
legalise_new_cells $old $old
clear_trunk_pins "useful skew" detailed_placement
check_placement -verbose
set rerouted 0
dict for {name items} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
utl::info FLW 143 "$rerouted nets to route again after the useful skew"
global_route -end_incremental
guide_lost_nets "useful skew global route"

estimate_parasitics -placement
read_extracted [file join $::env(BUILD) $::env(ECO_SOURCE_SPEF)] $corners
report_stage_timing [file join $::env(REPORTS) eco_${tag}_repaired.txt]
route_trunk_first [file join $::env(REPORTS) eco_${tag}_trunk_drc.rpt]
write_db [file join $::env(BUILD) [file rootname $::env(ECO_TARGET)]_trunk.odb]
