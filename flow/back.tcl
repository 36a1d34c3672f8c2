# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast corner, each in a session with that corner alone: with both
# loaded, cfg_clk takes the slow latency up to its gate at the fast corner
# too, and hold repair then mends misses that are not there.
proc read_corner_libraries {{corners {slow fast}}} {
    if {[llength $corners] == 1} {
        set corner [string toupper $corners]
        read_liberty $::env(${corner}_LIB)
        read_liberty $::env(SRAM_${corner}_LIB)
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        set name [string toupper $corner]
        read_liberty -corner $corner $::env(${name}_LIB)
        read_liberty -corner $corner $::env(SRAM_${name}_LIB)
    }
}

# Padding holds in every session, so that each legalisation keeps it,
# the antenna rounds' diodes included.
proc apply_back_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
        -clock [join [list [lindex $::env(CLOCK_TRUNK_LAYERS) 0] [lindex $::env(CLOCK_TRUNK_LAYERS) end]] -]
    source [file join $::env(FLOW) padding.tcl]
}

# The tighter transition limit holds only while repair_design runs, so the
# checks and reports read the kit's limits. A design limit above the
# kit's leaves the kit's in force.
proc repair_data_nets {args} {
    set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
    repair_design {*}$args
    set_max_transition 100 [current_design]
}

# The SDC takes the mean clock arrival as the port reference once the tree
# is built.
proc read_built_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

proc open_back_stage {odb {corners {slow fast}}} {
    read_db [file join $::env(BUILD) $odb]
    read_corner_libraries $corners
    read_built_sdc
    apply_back_settings
}

# TIMING REPORT
# Setup and hold at the corners loaded, worst paths by name, and the
# electrical violators.
proc report_stage_timing {report} {
    set channel [open $report w]
    foreach {label value} [list \
        "setup WNS" [sta::worst_slack_cmd max] \
        "setup TNS" [sta::total_negative_slack_cmd max] \
        "hold WNS" [sta::worst_slack_cmd min] \
        "hold TNS" [sta::total_negative_slack_cmd min]] {
        puts $channel [format "%-10s %8.3f ns" $label [sta::time_sta_ui $value]]
    }
    foreach {kind count} {max 20 min 10} {
        set worst {}
        foreach path [lrange [find_timing_paths -path_delay $kind -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]] {
            lappend worst [list [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $channel "\n$count worst [dict get {max setup min hold} $kind] paths"
        puts $channel [format "%8s  %-50s %s" slack startpoint endpoint]
        foreach path $worst {
            puts $channel [format "%8.3f  %-50s %s" {*}$path]
        }
    }
    puts $channel ""
    close $channel
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# UTILISATION
# Standard cells without fill, plus the SRAMs, over the core.
proc report_utilisation {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set channel [open $report a]
    puts $channel [format "utilisation %.1f%%: %d cells %.0f um2, SRAMs %.0f um2, core %.0f um2" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] $cells $cell_area $macro_area $core_area]
    close $channel
}

proc legalise {} {
    source [file join $::env(FLOW) padding.tcl]
    detailed_placement
    optimize_mirroring
    check_placement -verbose
}

# Each net's pins and their instances' places.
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

# ANTENNA DIODES ON A ROUTED DATABASE
# repair_antennas puts its diodes against their neighbours whatever their
# padding (run full-5: 5 padded cells with a diode abutting, all from the
# last antenna round). The diodes are legalised with the other cells
# locked, then once more with the other cells free for the padding of
# locked cells, and each net whose pins moved loses its wires for the
# router. The router routes only nets with guides, and the trunk nets have
# none after their own route, so their cells stay locked in the second
# pass too (run full-7's route: two trunk nets of the queue's entry 11 were
# left without wires).
# The cells not named in old are legalised with the others locked, then
# once more with the others free, but for those named in held, so that
# the locked cells' padding is kept too.
proc legalise_new_cells {old {held {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $old [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        if {![dict exists $held [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc repair_antennas_padded {} {
    set block [ord::get_db_block]
    set before [net_pins]
    set old {}
    foreach inst [$block getInsts] {
        dict set old [$inst getName] 1
    }
    repair_antennas $::env(ANTENNA_CELL)
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] == 0} {
            foreach iterm [$net getITerms] {
                dict set held [[$iterm getInst] getName] 1
            }
        }
    }
    legalise_new_cells $old $held
    set moved 0
    dict for {name items} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $items} {
            set net [$block findNet $name]
            if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1} {
                utl::error FLW 112 "net $name changed in the antenna round but has no guides to be routed again"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr moved
        }
    }
    utl::info FLW 111 "antenna diodes legalised with their padding, [dict size $held] cells of nets without guides held; $moved nets to route again"
}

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

# The global-route adjustments of the global-route stage.
proc set_grt_adjustments {} {
    set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
    foreach layer {Metal4 Metal5 TopMetal1} {
        set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_UPPER)
    }
}

# NETS WITHOUT WIRES OR GUIDES
# The detailed router routes only nets with guides, so a net of two pins
# or more that has neither wires nor guides stays open. Run full-7's ECO
# left 11 clock nets so: delaynet_72_core_clk, whose pins moved, got no
# guides from the incremental global route, and ten trunk nets, which keep
# their own wires without guides, lost those wires in the detailed route
# after the antenna round's diodes. Such nets get guides from a global
# route of the whole block; the nets that keep their wires without guides
# lose the new guides again, so that the detailed router leaves them as
# they are. Returns the number of nets given guides.
proc guide_lost_nets {label} {
    set block [ord::get_db_block]
    set lost {}
    set kept {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2
            || [llength [$net getGuides]]} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend lost $net
        } else {
            lappend kept $net
        }
    }
    if {![llength $lost]} {
        utl::info FLW 113 "$label: no net without wires or guides"
        return 0
    }
    set names [lmap net [lrange $lost 0 9] {$net getName}]
    utl::warn FLW 114 "$label: [llength $lost] nets without wires or guides, routed again: $names"
    set_grt_adjustments
    global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
    foreach net $kept {
        $net clearGuides
    }
    set left {}
    foreach net $lost {
        if {![llength [$net getGuides]]} {
            lappend left [$net getName]
        }
    }
    if {[llength $left]} {
        utl::error FLW 115 "$label: [llength $left] nets still without guides after the global route: [lrange $left 0 9]"
    }
    return [llength $lost]
}

# A detailed route, then up to two more for the nets that it left without
# wires or guides (guide_lost_nets). A net still without wires after that
# is reported and left to sign-off's routing check.
proc detailed_route_all {label args} {
    detailed_route {*}$args
    for {set pass 1} {$pass <= 2} {incr pass} {
        if {![guide_lost_nets "$label, after route $pass"]} {
            return
        }
        detailed_route {*}$args
    }
    set block [ord::get_db_block]
    set open 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
            && [$net getWire] eq "NULL"} {
            incr open
        }
    }
    if {$open} {
        utl::warn FLW 116 "$label: $open nets without wires after three detailed routes"
    }
}
