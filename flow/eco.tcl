source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
source [file join [file dirname [info script]] trunk.tcl]

# ECO ON THE ROUTED DATABASE
# Timed on extracted wires, at the corners of ECO_CORNERS. ECO_STEP lists
# the repairs: clock (the clock balance of balance.tcl), antenna (buffers
# at macro inputs over the antenna ratio), setup (electrical limits and
# setup), hold (hold repair, with the fast corner's misses from the hold
# views), ports (delay cells at input ports for scan shift) and electrical
# (the pins that electrical.sh found over a limit on the routed wires),
# done in that order. The flow runs one round at slow with all of them. A round
# has one corner loaded: with both corners in one session the fast corner
# gets cfg_clk's slow latency up to its gate, and hold repair then mends
# misses that neither corner alone has. Only the nets whose pins changed or
# moved lose their wires and are routed again.
set steps $::env(ECO_STEP)
set step [join $steps _]
set corners $::env(ECO_CORNERS)
# A closing round of electrical.sh names its reports and extraction by
# ECO_TAG.
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : [join [concat $steps $corners] _]}]
open_back_stage $::env(ECO_SOURCE) $corners
set block [ord::get_db_block]
# The round's repairs take no sg13g2_buf_1 (ECO_DONT_USE). Run full-7's
# setup repair strung two of them ahead of u_rotator.u1_0[23]_reg's loads,
# which drove 51 and 67 fF once routed at 0.45 and 0.51 ns each: its paths
# read +0.096 ns on placement wires and -0.273 ns after the route.
set_dont_use $::env(ECO_DONT_USE)

# The source's parasitics come from a session of their own (extract.tcl),
# since extraction drops the detailed router's patches.
set source_spef [file join $::env(BUILD) $::env(ECO_SOURCE_SPEF)]
read_extracted $source_spef $corners
report_stage_timing [file join $::env(REPORTS) eco_${tag}_before.txt]

remove_fillers
set before [net_pins]
# Each placed cell's master before the repair (see the legalisation below).
set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}
# The routed database's guides were written before the detailed route's
# antenna round, so they miss its diodes, and repair_design then stops on
# a net whose global route reaches only some of its pins (RSZ-0074, second
# pass). The incremental route therefore starts from a global route of its
# own, with the adjustments of the global-route stage; the detailed wires
# stay as they are.
set_grt_adjustments
# Nets that the round before left unrouted (ECO_ROUTE = 0) are routed
# here; that route may leave a few gcells over capacity (run full-4's hold
# round at fast: 4 gcells by one track each beside the queue), which the
# detailed route then resolves.
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file [file join $::env(REPORTS) congestion_eco_${tag}_start.rpt]
global_route -start_incremental
# Placement wires are estimated and the extracted ones read over them: a
# net that the repair changes loses its extracted wires and is then timed
# on placement wires. Without the estimate such a net had no wire at all
# (EST-0027): the setup round of run full-3e saw its read multiplexer met at
# +0.075 ns on new nets and missed by 0.604 ns once they were routed. The
# estimate comes after the fillers are removed, which leaves the estimator
# with changes that it has not seen (EST-0104 on the first buffer).
estimate_parasitics -placement
read_extracted $source_spef $corners

# ELECTRICAL LIMITS
# repair_design sizes its buffering by placement wires, so a net whose
# extracted capacitance is well above that estimate stays over its limit
# (run full-3e: 45 capacitance violations found, SRAM outputs among them,
# still there after the round). What is left over a limit on the extracted
# wires gets a buffer of its own, before and after repair_design. (Upsizing
# by swapMaster outside the resizer leaves the estimator with changes that
# it has not seen, and the next buffer stops on EST-0104.)
proc electrical_violators {} {
    set file [file join $::env(REPORTS) eco_electrical.tmp]
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
    set channel [open $file]
    set drivers {}
    set loads {}
    while {[gets $channel line] >= 0} {
        if {![string match "*(VIOLATED)" $line]} {
            continue
        }
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {[llength $pin] != 1} {
            utl::error FLW 93 "violator $name of the electrical report is not one pin"
        }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            dict set drivers [get_full_name $pin] $pin
        } else {
            dict set loads [get_full_name $net] [get_full_name $pin] $pin
        }
    }
    close $channel
    file delete $file
    return [list $drivers $loads]
}

proc electrical_location {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found px py
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set px [$box xMin]
            set py [$box yMin]
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}

# A driver over its capacitance or slew limit gets a buffer at its pin that
# drives the whole net; loads over the slew limit (an SRAM input's is
# 0.6 ns) get one buffer beside them, ahead of them on their net.
proc repair_electrical {} {
    buffer_electrical {*}[electrical_violators]
}

proc buffer_electrical {drivers loads} {
    dict for {name driver} $drivers {
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net [get_nets -of_objects $driver] \
            -location [electrical_location [list $driver]] -buffer_name drive_buffer -net_name drive_net
    }
    dict for {net pins} $loads {
        set pins [dict values $pins]
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -load_pins $pins \
            -location [electrical_location $pins] -buffer_name load_buffer -net_name load_net
    }
    utl::info FLW 92 "electrical repair on extracted wires: [dict size $drivers] drivers and the slew-limited\
loads of [dict size $loads] nets buffered"
}

# ELECTRICAL LIMITS ON ROUTED WIRES (step electrical)
# The pins of the check views of electrical.sh (ECO_ELECTRICAL_VIEWS), over
# a limit at some corner in some mode on the routed wires, are buffered as
# in repair_electrical, and a driver over the fanout limit has its net
# split by repair_design. A clock net over a limit is not repaired here; it
# stays in the next check, and the closing loop then fails.
proc repair_electrical_views {} {
    set drivers {}
    set loads {}
    set fanout 0
    set clock {}
    foreach file $::env(ECO_ELECTRICAL_VIEWS) {
        set channel [open [file join $::env(BUILD) $file]]
        gets $channel header
        if {$header ne "corner\tmode\tkind\tpin\tlimit\tvalue\tslack"} {
            utl::error FLW 123 "electrical view $file has the header '$header'"
        }
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] corner mode kind name
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            }
            if {[llength $pin] != 1} {
                utl::error FLW 124 "pin $name of the electrical view $file is not one pin"
            }
            set net [get_nets -of_objects $pin]
            if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                dict set clock [get_full_name $pin] 1
                continue
            }
            if {$kind eq "fanout"} {
                incr fanout
            } elseif {[get_property $pin direction] eq "output"} {
                dict set drivers [get_full_name $pin] $pin
            } else {
                dict set loads [get_full_name $net] [get_full_name $pin] $pin
            }
        }
        close $channel
    }
    if {[dict size $clock]} {
        utl::warn FLW 125 "[dict size $clock] clock pins over a limit are not repaired: [lrange [dict keys $clock] 0 9]"
    }
    buffer_electrical $drivers $loads
    if {$fanout} {
        repair_data_nets -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    }
    utl::info FLW 126 "electrical views: [dict size $drivers] drivers and the loads of [dict size $loads] nets\
buffered, $fanout fanout violations given to repair_design"
}

proc repair_setup {} {
    repair_electrical
    repair_data_nets -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    repair_electrical
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
}
# FAST HOLD AT SLOW
# A round at slow also mends the hold misses of the fast corner that the
# hold views list (hold_view.tcl, one TSV per mode in ECO_HOLD_VIEWS):
# each capture clock pin gets a hold uncertainty raised so that the repair
# at slow adds enough delay for fast. An endpoint with slack f at fast and
# s at slow needs 2 (ECO_HOLD_FAST_TARGET - f) ns more at slow, taking a
# buffer's delay at fast as half of its delay at slow, within the 0.45 to
# 0.5 of the kit's buffers and delay cells; so its clock pin gets the
# SDC's hold uncertainty (ECO_HOLD_UNCERTAINTY) plus s + 2 (target - f) -
# ECO_HOLD_MARGIN, the largest over the pin's endpoints. Endpoints from
# the ports of the ports step, which get a delay cell, and output ports are
# left out. The raised uncertainties are removed again after the repair.
proc hold_view_lines {} {
    set lines {}
    foreach file $::env(ECO_HOLD_VIEWS) {
        set channel [open [file join $::env(BUILD) $file]]
        gets $channel header
        if {$header ne "mode\tslack\tstartpoint\tendpoint\tclock_pin"} {
            utl::error FLW 104 "hold view $file has the header '$header'"
        }
        while {[gets $channel line] >= 0} {
            lappend lines [split $line \t]
        }
        close $channel
    }
    return $lines
}

proc hold_view_pin {end} {
    set pin [get_pins -quiet $end]
    if {[llength $pin] != 1} {
        utl::error FLW 105 "hold view endpoint $end is not one pin"
    }
    return $pin
}

# The views are timed before this round's changes, the clock balance among
# them. An endpoint's fast slack is moved by half of the change of its slow
# slack since the round began (::hold_view_start), as for a buffer.
proc fast_hold_uncertainty {} {
    set extra {}
    set skipped 0
    foreach line [hold_view_lines] {
        lassign $line mode fast start end clock_pin
        if {$clock_pin eq "-" || [port_delayed $start]} {
            incr skipped
            continue
        }
        set slow [get_property [hold_view_pin $end] slack_min]
        if {[dict exists $::hold_view_start $end]} {
            set fast [expr {$fast + ($slow - [dict get $::hold_view_start $end]) / 2.0}]
        }
        set need [expr {$slow + 2.0 * ($::env(ECO_HOLD_FAST_TARGET) - $fast) - $::env(ECO_HOLD_MARGIN)}]
        if {$need > 0 && (![dict exists $extra $clock_pin] || [dict get $extra $clock_pin] < $need)} {
            dict set extra $clock_pin $need
        }
    }
    set largest 0.0
    dict for {clock_pin need} $extra {
        set largest [expr {max($largest, $need)}]
    }
    utl::info FLW 106 "fast hold: [dict size $extra] capture clock pins with raised hold uncertainty,\
by up to [format %.3f $largest] ns; $skipped endpoints left to the ports step or at output ports"
    return $extra
}

# A port of ECO_DELAY_PORTS that the ports step delays.
proc port_delayed {start} {
    global steps
    if {!("ports" in $steps) || [llength [get_ports -quiet $start]] != 1} {
        return 0
    }
    foreach pattern $::env(ECO_DELAY_PORTS) {
        if {[string match $pattern $start]} {
            return 1
        }
    }
    return 0
}

# Hold comes last, with no setup margin spent.
# The raise is worked out once, on the slow slack of the layout that the
# views timed; a later pass reuses it (worked out again on its own slow
# slack, the closing round of run full-5 raised up to 0.925 ns in its
# second pass, against 0.340 in its first).
proc repair_hold {} {
    if {![info exists ::fast_hold_extra]} {
        set ::fast_hold_extra {}
        if {[info exists ::env(ECO_HOLD_VIEWS)]} {
            set ::fast_hold_extra [fast_hold_uncertainty]
        }
    }
    dict for {clock_pin need} $::fast_hold_extra {
        set_clock_uncertainty -hold [expr {$::env(ECO_HOLD_UNCERTAINTY) + $need}] [get_pins $clock_pin]
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
        -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
    dict for {clock_pin need} $::fast_hold_extra {
        set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [get_pins $clock_pin]
    }
}

# PORT DELAY (step ports)
# In scan shift every functional input, the resets too, is timed against
# the mean arrival of core_clk, while the register file's registers sit on
# cfg_clk, later by the divider's gate; their hold from the AXI inputs and
# the resets' removal then miss (run full-4: -0.023 ns removal at fast from
# axi_aresetn; by our own timing of that layout in shift, up to -0.13 ns
# hold at fast from axi_arvalid and axi_awaddr). A session times one mode,
# and the functional one has these ports on cfg_clk with 7 ns outside and
# the resets without a hold check, so hold repair does not see them. Each
# input port of ECO_DELAY_PORTS gets a delay cell between the port and its
# input buffer, unless its setup slack at the loaded corner is under
# ECO_DELAY_SETUP_FLOOR.
proc delay_ports {} {
    set count 0
    set unused {}
    foreach port [get_ports $::env(ECO_DELAY_PORTS)] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        set name [get_full_name $port]
        set net [get_nets -quiet $name]
        set loads {}
        if {[llength $net] == 1} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {[llength $loads] == 0} {
            # A port that the design does not read (the AXI byte offset, the
            # unused write data bits) has no path to delay.
            lappend unused $name
            continue
        }
        set slack [get_property $port slack_max]
        if {$slack ne "INF" && $slack < $::env(ECO_DELAY_SETUP_FLOOR)} {
            utl::warn FLW 99 "port $name keeps no delay cell: setup slack $slack ns"
            continue
        }
        insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -net $net \
            -location [electrical_location $loads] -buffer_name port_delay -net_name port_delay_net
        incr count
    }
    utl::info FLW 101 "$count input ports given a $::env(ECO_DELAY_CELL) delay cell;\
[llength $unused] drive no cell: $unused"
}
# Legalisation without the mirroring pass of the placement stages: on the
# routed database that pass flipped 45,155 cells, whose nets then all lost
# their wires.
# Only new and resized cells move: the cells that the repair left as they
# were are locked around the legalisation. Unlocked, legalising the hold
# round of run full-5 moved the neighbours of its 300 new cells, and 3,297
# nets lost their wires; its detailed route was at 1,843 violations in its
# fourth iteration. Locked, 1,174 nets did, and the route ended clean in
# 16 minutes.
proc legalise_locked {} {
    set locked {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source [file join $::env(FLOW) padding.tcl]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 107 "legalised with [llength $locked] unchanged cells locked"
    # A locked padded cell keeps no free site against a new neighbour (run
    # full-5: 39 padding misses after the locked pass), so a second pass with
    # every cell free mends those; the rest is legal already and stays.
    detailed_placement
}

# ANTENNA PINS (step antenna)
# A macro input that stays over the antenna ratio after the antenna rounds
# (runs full-4 and full-5: bank 2's A_DIN[48], 424 on Metal3, which diodes
# did not mend) gets a buffer beside it, so that the long wire ends at the
# buffer's input, where the antenna round can put a diode. Other pins over
# the ratio are left to this round's antenna rounds.
proc buffer_antenna_pins {} {
    set file [file join $::env(REPORTS) eco_antenna_start.tmp]
    check_antennas -report_file $file
    set channel [open $file]
    set pins {}
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin [string map {\\ {}} $name]
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq ""} {
                utl::error FLW 108 "antenna report line without a pin: $line"
            }
            dict set pins $pin 1
        }
    }
    close $channel
    file delete $file
    set buffered 0
    set others 0
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {[llength $pin] != 1} {
            utl::error FLW 109 "antenna pin $name is not one pin"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock] || [get_property $pin direction] ne "input"} {
            incr others
            continue
        }
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -load_pins $pin \
            -location [electrical_location [list $pin]] -buffer_name antenna_buffer -net_name antenna_net
        incr buffered
    }
    utl::info FLW 110 "antenna: $buffered macro input pins over the ratio buffered, $others other pins left to the antenna rounds"
}

# THE REPAIRS
# In that order: clock, setup, hold and ports, then legalisation. With
# ECO_PASSES above 1, setup and hold are repaired again after each
# legalisation, with the new nets' placement wires estimated where the
# legaliser put their cells: locked neighbours can push a new cell away
# from where the repair had it (run full-5: up to 124 um), and the repair
# then read those nets short (full-5's round ended at +0.188 ns on its
# estimate and read -0.116 ns once routed).
set ::hold_view_start {}
if {[info exists ::env(ECO_HOLD_VIEWS)]} {
    foreach line [hold_view_lines] {
        set end [lindex $line 3]
        if {[lindex $line 4] ne "-" && ![dict exists $::hold_view_start $end]} {
            dict set ::hold_view_start $end [get_property [hold_view_pin $end] slack_min]
        }
    }
}
if {"clock" in $steps} {
    source [file join $::env(FLOW) balance.tcl]
}
if {"antenna" in $steps} {
    buffer_antenna_pins
}
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass > 1} {
        estimate_parasitics -placement
        read_extracted $source_spef $corners
    }
    if {"setup" in $steps} {
        repair_setup
    }
    if {"hold" in $steps} {
        repair_hold
    }
    if {$pass == 1 && "ports" in $steps} {
        delay_ports
    }
    if {"electrical" in $steps} {
        repair_electrical_views
    }
    # The setup and hold repairs can leave a net over the fanout limit
    # (run full-5's closing round: fanout53031 at 9 loads), so each pass
    # ends with the electrical repair.
    if {"setup" in $steps || "hold" in $steps} {
        repair_data_nets -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    }
    if {$pass == $passes} {
        report_stage_timing [file join $::env(REPORTS) eco_${tag}_repaired.txt]
    }
    legalise_locked
}
# Clock cells with a pin under a reserved Metal4 track (trunk.tcl), moved
# without the mirroring pass; their nets are routed again with the others.
clear_trunk_pins "ECO" detailed_placement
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

# A round with ECO_ROUTE = 0 stops here and writes its database without
# routing: the changed nets keep neither wires nor guides, so that the next
# round's global route routes them and its detailed route takes them with
# its own. The hold rounds go so, one at slow and one at fast, with one
# detailed route.
if {!$::env(ECO_ROUTE)} {
    dict for {name items} $after {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            $net clearGuides
        }
    }
    write_db [file join $::env(BUILD) $::env(ECO_TARGET)]
    report_stage_timing [file join $::env(REPORTS) eco_${tag}_after.txt]
    report_utilisation [file join $::env(REPORTS) eco_${tag}_after.txt]
    exit
}
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) congestion_eco_$tag.rpt]
# The incremental route can miss a changed net (run full-7: one clock net).
guide_lost_nets "ECO global route"

# The trunk's route, in this session, and then the full route in a session
# of its own (eco_route.tcl), as in the routing stages.
route_trunk_first [file join $::env(REPORTS) eco_${tag}_trunk_drc.rpt]
write_db [file join $::env(BUILD) [file rootname $::env(ECO_TARGET)]_trunk.odb]
