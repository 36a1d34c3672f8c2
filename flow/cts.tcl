source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
read_db [file join $::env(BUILD) 3_3_place_detail.odb]
read_corner_libraries slow
read_sdc $::env(SDC_FUNC)
apply_back_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers. Their clock pins leave the net for the build and
# hang on leaf nets of the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        lappend srams [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# TREE
# Leaf clusters of at most 8 sinks meet the kit's fanout limit. Nets above
# the leaf buffers route on the trunk layers set by set_routing_layers
# -clock, and their wires are estimated there.
set_wire_rc -clock -layer [lindex $::env(CLOCK_TRUNK_LAYERS) end]
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -tree_buf $::env(CTS_TREE_BUFFER) \
    -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load
source $::env(PLATFORM_DIR)/setRC.tcl

# GATED BRANCHES
# The tree builder balances each clock gate's input against the free
# registers and can leave a gate's registers late by a chain of delay
# buffers ahead of the gate. Such a chain, where each buffer drives only the
# next, is shortened until the gate's registers meet the median arrival of
# all registers.
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm Q] ne "NULL"} {
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[sinks_below [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
        lappend arrivals $time
    }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set channel [open [file join $::env(REPORTS) gate_balance.txt] w]
puts $channel [format "median register clock arrival %.3f ns (slow corner, placement wires)" $target]
set shortened 0
foreach gate [$block getInsts] {
    if {[$gate findITerm GCLK] eq "NULL"} {
        continue
    }
    set registers [sinks_below [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} {
        continue
    }
    set late [expr {[mean [lmap iterm $registers {arrival $iterm}]] - $target}]
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$late <= $::env(CTS_GATE_TOLERANCE) || ![llength $chain]} {
        continue
    }
    set step [expr {([arrival [$gate findITerm CLK]] - [arrival [[lindex $chain end] findITerm A]]) / [llength $chain]}]
    set count [expr {min([llength $chain], int(round($late / $step)))}]
    if {$count == 0} {
        continue
    }
    set feed [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
    set pin [$gate findITerm CLK]
    $pin disconnect
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    $pin connect $feed
    incr shortened $count
    puts $channel [format "%-40s registers %+.3f ns late, %d of %d delay buffers removed" \
        [$gate getName] $late $count [llength $chain]]
}
close $channel
utl::info FLW 61 "$shortened delay buffers removed ahead of clock gates"

# Each SRAM clock pin gets a buffer of its own beside it, at the level of
# the leaf buffers: its input joins the nearest net of the register tree that
# drives leaf buffers, leads back to the clk port through buffers only, and
# has room for one more load.
proc tree_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return gate
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [[$iterm getInst] findITerm Q] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set parents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    set leaf_buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        incr loads
        set sink [$iterm getInst]
        if {[string match sg13g2_buf_* [[$sink getMaster] getName]] && [is_leaf_net [[$sink findITerm X] getNet]]} {
            incr leaf_buffers
        }
    }
    if {$driver eq "" || $leaf_buffers == 0 || $loads >= $::env(CTS_CLUSTER_SIZE)} {
        continue
    }
    if {[tree_root $net] eq "port"} {
        lassign [$driver getAvgXY] found x y
        lappend parents [list $net $x $y]
    }
}

set buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set channel [open [file join $::env(REPORTS) sram_clock.txt] w]
set index 0
foreach sram $srams {
    lassign $sram pin old
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach parent $parents {
        lassign $parent net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 60 "no register tree net for [$macro getName]"
    }
    set box [$macro getBBox]
    set outside [expr {abs($py - [$box yMin]) < abs($py - [$box yMax]) ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
    set inst [odb::dbInst_create $block $buffer "sram_clkbuf_$index"]
    set net [odb::dbNet_create $block "sram_clk_$index"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $best
    [$inst findITerm X] connect $net
    $pin connect $net
    $inst setLocation $px $outside
    $inst setPlacementStatus PLACED
    set loads 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads >= $::env(CTS_CLUSTER_SIZE)} {
        set position [lsearch -index 0 $parents $best]
        set parents [lreplace $parents $position $position]
    }
    puts $channel [format "%-28s buffer sram_clkbuf_%d on %-36s driver %.0f um away" \
        [$macro getName] $index [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
close $channel
global_connect
legalise
# Clock cells with a pin under a reserved Metal4 track (trunk.tcl).
source [file join $::env(FLOW) trunk.tcl]
clear_trunk_pins "clock tree" legalise

# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
read_built_sdc
estimate_parasitics -placement
set report [file join $::env(REPORTS) cts_tree_timing.txt]
report_stage_timing $report
report_clock_skew >> $report
write_db [file join $::env(BUILD) 4_1_tree.odb]

