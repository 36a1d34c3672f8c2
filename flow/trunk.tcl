# CLOCK TRUNK
# The trunk nets as scripts/check_rules.py counts them: the nets of the
# clock network from port clk whose every load is the input of a buffer or
# an inverter or the clock pin of a clock gate (clock gates found by their
# Liberty arcs, as in padding.tcl).
proc trunk_nets {} {
    set block [ord::get_db_block]
    set gates {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set roles {}
            foreach cell [get_lib_cells -quiet */[$master getName]] {
                foreach arcs [$cell timing_arc_sets] {
                    lappend roles [$arcs role]
                }
            }
            if {"Reg Clk to Q" ni $roles && "setup" in $roles && "combinational" in $roles && "Latch En to Q" ni $roles} {
                dict set gates [$master getName] 1
            }
        }
    }
    set trunk {}
    set seen {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set loads 0
        set tree_only 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $gates [$master getName]]} {
                set tree [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            } elseif {[$master isBlock]} {
                set tree 0
            } else {
                set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
                set tree [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
            }
            if {!$tree} {
                set tree_only 0
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$loads && $tree_only} {
            dict set trunk [$net getName] $net
        }
    }
    return $trunk
}

# CLOCK PINS UNDER RESERVED TRACKS
# The trunk-first route reaches each pin of a trunk net by a via stack on
# the pin. Where the pin lies within TRUNK_PIN_KEEPOUT um of a reserved
# Metal4 track's centre, the stack's Metal4 pad shorts the track's routing
# obstruction, and the net goes to the full route, which routes it on every
# layer. Run full-8's route stage left 97 trunk nets so, and they carried
# 353 of its 356 trunk shapes off Metal4 and Metal5; every one had a pin
# whose box reached no more than 0.3 um from a track's centre, and no
# trunk pin reaching 0.5 um or more was in a violation. So each cell with
# such a pin moves by whole sites to the nearest place where all its trunk
# pins are clear, and the cells are legalised by $legaliser with the moved
# ones locked. The legaliser's mirroring can put another pin under a
# track, so this repeats until nothing moves.
proc reserved_spans {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spans {}
    set channel [open [file join $::env(REPORTS) reserved_tracks.txt]]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
            continue
        }
        lassign $line x low high
        lappend spans [list [expr {round($x * $dbu)}] [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
    }
    close $channel
    if {![llength $spans]} {
        utl::error FLW 131 "no reserved track in [file join $::env(REPORTS) reserved_tracks.txt]"
    }
    return [lsort -integer -index 0 $spans]
}

# The names of the trunk pins of a cell, shifted by dx, that lie within
# keepout of a reserved span's centre.
proc blocked_pins {inst trunk spans keepout dx} {
    set blocked {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $trunk [$net getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] + $dx}]
        set x1 [expr {[$box xMax] + $dx}]
        foreach span $spans {
            lassign $span x low high
            if {$x > $x1 + $keepout} {
                break
            }
            if {$x < $x0 - $keepout || [$box yMax] <= $low || [$box yMin] >= $high} {
                continue
            }
            if {$x0 >= $x - $keepout && $x1 <= $x + $keepout} {
                lappend blocked [[$iterm getMTerm] getName]
            }
        }
    }
    return $blocked
}

proc clear_trunk_pins {label legaliser} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keepout [expr {round($::env(TRUNK_PIN_KEEPOUT) * $dbu)}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set spans [reserved_spans]
    set core [$block getCoreArea]
    for {set pass 1} {$pass <= 6} {incr pass} {
        set trunk [trunk_nets]
        set cells {}
        dict for {name net} $trunk {
            foreach iterm [$net getITerms] {
                dict set cells [[$iterm getInst] getName] [$iterm getInst]
            }
        }
        set moved {}
        set stuck {}
        dict for {name inst} $cells {
            if {[$inst isFixed] || ![llength [blocked_pins $inst $trunk $spans $keepout 0]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set done 0
            foreach steps {1 -1 2 -2 3 -3 4 -4} {
                set dx [expr {$steps * $site}]
                if {$x + $dx < [$core xMin] || $x + $dx + $width > [$core xMax]} {
                    continue
                }
                if {![llength [blocked_pins $inst $trunk $spans $keepout $dx]]} {
                    $inst setLocation [expr {$x + $dx}] $y
                    lappend moved $inst
                    set done 1
                    break
                }
            }
            if {!$done} {
                lappend stuck $name
            }
        }
        utl::info FLW 130 "$label, pass $pass: [llength $moved] clock cells moved clear of the reserved tracks,\
[llength $stuck] without a clear place near: [lrange $stuck 0 9]"
        if {![llength $moved]} {
            return
        }
        foreach inst $moved {
            $inst setPlacementStatus LOCKED
        }
        $legaliser
        foreach inst $moved {
            $inst setPlacementStatus PLACED
        }
    }
    utl::warn FLW 132 "$label: clock cells still moved in the last pass"
}

# TRUNK FIRST
# set_routing_layers -clock reaches the global router only; the detailed
# router keeps every net to the one signal range and jogs trunk pins out on
# Metal2 and Metal3 inside the pin's gcell guide. So the trunk nets are
# routed first and alone with the trunk layers as the only routing layers,
# each pin reached by a via stack on it, while the other nets' guides are
# held back (a net without guides is not routed). A trunk net left in a
# violation (a pin under a reserved Metal4 track) loses its wires and is
# routed with the others. The rest lose their guides, so that the full
# route keeps their wires. It can still rip one up, and a net without
# guides is then left without wires (run full-7's ECO: ten trunk nets, in
# the detailed route after the antenna round's diodes); detailed_route_all
# (back.tcl) gives such nets guides and routes them again.
proc route_trunk_first {drc_report} {
    set block [ord::get_db_block]
    set trunk [trunk_nets]

    # A trunk net that the global router took above the trunk layers (run
    # full-7's ECO: a net of the queue's entry 11 on TopMetal1) stops the
    # trunk route (DRT-0155), so it goes to the full route with the others.
    set top [[[ord::get_db] getTech] findLayer [lindex $::env(CLOCK_TRUNK_LAYERS) end]]
    set above {}
    dict for {name net} $trunk {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] > [$top getRoutingLevel]} {
                dict set above $name 1
                break
            }
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || ([dict exists $trunk [$net getName]] && ![dict exists $above [$net getName]])} {
            continue
        }
        set rows {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend rows [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {[llength $rows]} {
            lappend held $net $rows
            $net clearGuides
        }
    }
    set layers [join [list [lindex $::env(CLOCK_TRUNK_LAYERS) 0] [lindex $::env(CLOCK_TRUNK_LAYERS) end]] -]
    set_routing_layers -signal $layers -clock $layers
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_TRUNK_END_ITERATION) -verbose 1
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $layers
    set failed {}
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        while {[gets $channel line] >= 0} {
            if {[regexp {srcs:(.*)} $line -> sources]} {
                foreach source [split [string trim $sources]] {
                    regsub {^net:} $source {} name
                    if {[dict exists $trunk $name]} {
                        dict set failed $name 1
                    }
                }
            }
        }
        close $channel
    }
    dict for {name net} $trunk {
        if {[dict exists $above $name]} {
            continue
        }
        if {[dict exists $failed $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        } elseif {[$net getWire] ne "NULL"} {
            $net clearGuides
        }
    }
    foreach {net rows} $held {
        foreach row $rows {
            lassign $row layer via x0 y0 x1 y1 congested jumper term
            set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            if {$jumper} {
                $guide setIsJumper 1
            }
            if {$term} {
                $guide setIsConnectedToTerm 1
            }
        }
    }
    utl::info FLW 82 "trunk first: [dict size $trunk] trunk nets on $layers, [dict size $failed] in violations and\
[dict size $above] with guides above $layers left to the full route"
}
