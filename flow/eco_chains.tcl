source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
source [file join [file dirname [info script]] trunk.tcl]

# BUFFER CHAINS ON THE ROUTED DATABASE
# Run full-8's ECO round ended at -0.180 ns at slow on its own extraction.
# Its worst path, u_rotator.x_0[20]_reg to u_rotator.sum_y_real_1[19]_reg,
# runs through four sg13g2_buf_2 rebuffers in series (rebuffer57256 to
# rebuffer57253), the last three each driven by the one before and driving
# one load of 3 to 4 fF for 0.11 ns: 0.33 ns that isolates no load and
# drives no long wire. The setup repair strung them and left them on the
# path. This stage takes such buffers off the paths that miss setup at the
# slow corner on the ECO's extracted wires, then routes the nets that
# changed (eco_route.tcl, with ECO_TARGET). A buffer goes when it lies on
# such a path, its input net has it as its only load and is driven by a
# buffer, and its output net drives one load on under ECO_CHAIN_LENGTH um
# of routed wire.
set steps $::env(ECO_STEP)
set corners $::env(ECO_CORNERS)
set tag [join [concat $steps $corners] _]
open_back_stage $::env(ECO_SOURCE) $corners
set block [ord::get_db_block]
read_extracted [file join $::env(BUILD) $::env(ECO_SOURCE_SPEF)] $corners
report_stage_timing [file join $::env(REPORTS) eco_${tag}_before.txt]

proc is_buffer_inst {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc chain_buffers {} {
    set found {}
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $::env(ECO_CHAIN_PATHS) \
        -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]] || ![is_buffer_inst $inst]
                || [[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            # The input net: this buffer its only load, a buffer its driver.
            set input ""
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    set input [$other getNet]
                }
            }
            if {$input eq "" || [llength [$input getBTerms]]} {
                continue
            }
            set loads 0
            set driver ""
            foreach other [$input getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                } elseif {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$loads != 1 || $driver eq "" || ![is_buffer_inst $driver]} {
                continue
            }
            # The output net: one load, a short routed wire.
            set output [$iterm getNet]
            set net [get_nets -of_objects $pin]
            if {[llength [$output getBTerms]] || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1
                || [$output getWire] eq "NULL"
                || [[$output getWire] length] >= $::env(ECO_CHAIN_LENGTH) * [[ord::get_db_block] getDbUnitsPerMicron]} {
                continue
            }
            dict set found [$inst getName] [get_property $path slack]
        }
    }
    return $found
}

remove_fillers
set before [net_pins]
set chains [chain_buffers]
set names [dict keys $chains]
utl::info FLW 117 "buffer chains: [llength $names] buffers in series on paths that miss setup: [lrange $names 0 19]"
# remove_buffers with no names takes off every buffer, the clock tree's too.
# Inside an incremental global route it stopped on the merged nets
# (GRT-0703), so the buffers go first and the global route follows.
if {[llength $names]} {
    remove_buffers {*}$names
}
# The routed database's guides miss the antenna rounds' diodes (eco.tcl),
# so the incremental route starts from a global route of its own.
set_grt_adjustments
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
global_route -start_incremental

# NETS ROUTED AGAIN BY NAME
# Run full-8's sign-off DRC found one Metal2 notch (M2.b, 0.205 um against
# 0.21 at 3308.16, 875.16 um) inside the wire of net _054089_, where the
# detailed router left a 5 nm jog; the router's own check skips that rule.
# The nets of ECO_REROUTE_NETS lose their wires and are routed again with
# the guides of the global route above. A name that the database does not
# have stops the stage, since the list then no longer fits the layout.
foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 122 "net $name of ECO_REROUTE_NETS is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 123 "[llength $::env(ECO_REROUTE_NETS)] nets routed again by name: $::env(ECO_REROUTE_NETS)"

# Each cell's master before the resizing, for the legalisation below.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 150 ps at the typical corner. Run
# full-8 had three over, at 163 ps (u_output.g_entry[38].entry[28]_reg and
# two more), on one leaf net whose sg13g2_buf_8 drives five registers
# across 460 um; at slow they read 0.204 to 0.216 ns, and the typical
# slew was 0.755 of the slow one there. A sg13g2_buf_16 in its place read
# 0.168 ns at slow. So the driver of each register clock pin over
# ECO_CLOCK_SLEW ns at slow becomes ECO_CLOCK_SLEW_BUFFER, unless it is
# that already.
proc clock_slew_drivers {} {
    set drivers {}
    # Registers only: sign-off's limit leaves the clock gates out.
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF" || $slew <= $::env(ECO_CLOCK_SLEW)} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        if {[get_property $inst ref_name] ne $::env(ECO_CLOCK_SLEW_BUFFER)
            && [get_property [get_lib_cells -of_objects $inst] is_buffer]} {
            dict set drivers [get_full_name $inst] $slew
        }
    }
    return $drivers
}
set slow_clocks [clock_slew_drivers]
dict for {name slew} $slow_clocks {
    replace_cell [get_cells $name] $::env(ECO_CLOCK_SLEW_BUFFER)
}
utl::info FLW 121 "clock pin slew: [dict size $slow_clocks] drivers of register clock pins over\
$::env(ECO_CLOCK_SLEW) ns made $::env(ECO_CLOCK_SLEW_BUFFER): [dict keys $slow_clocks]"

# What the chains leave over goes to sizing and pin swaps alone (no new
# buffers), at ECO_CHAIN_SETUP_MARGIN, on the placement wires of the
# changed nets and the extracted wires of the rest; the resized cells are
# then legalised with every other cell locked (as in eco.tcl).
estimate_parasitics -placement
read_extracted [file join $::env(BUILD) $::env(ECO_SOURCE_SPEF)] $corners
set_dont_use $::env(ECO_DONT_USE)
repair_timing -setup -setup_margin $::env(ECO_CHAIN_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
# WEAK DRIVERS
# Run full-8b ended at -0.029 ns on u_rotator.x_0[5]_reg to
# sum_y_real_1[21]_reg, where an sg13g2_xnor2_1 (_096264_) drives 45 fF at
# a slew of 0.61 ns for 0.58 ns, which the sizing above left as it was. On
# the paths still under ECO_WEAK_MARGIN, a logic cell whose output
# slew is over ECO_WEAK_SLEW ns takes the next drive strength of its
# function (_1 to _2, _2 to _4), where the kit has one; where it has none
# (the kit's xnor2 comes only as _1), an ECO_DRIVE_BUFFER at the cell's
# output drives its net.
# The step reads this stage's estimate: placement wires on the changed
# nets, the ECO's extraction on the rest. In run full-8c that estimate
# read the last failing endpoint, u_rotator.sum_y_real_1[21]_reg, at
# +0.054 ns, and the stage's own extraction after the route at -0.029 ns;
# the failing path from x_0[5]_reg read +0.128 ns in the estimate, which
# took another branch of the adder as the endpoint's worst. So
# ECO_WEAK_MARGIN is ECO_CHAIN_SETUP_MARGIN plus the endpoint's 0.083 ns,
# rounded up.
proc weak_drivers {} {
    set found {}
    set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_WEAK_MARGIN) \
        -group_path_count $::env(ECO_CHAIN_PATHS) -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $::env(ECO_WEAK_SLEW)
                || [llength [get_ports -quiet [get_full_name $pin]]]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[dict exists $found [get_full_name $cell]] || ![regexp {^(.*_)([124])$} $master -> stem drive]} {
                continue
            }
            set stronger [lindex [get_lib_cells -quiet */$stem[expr {$drive * 2}]] 0]
            set lib [lindex [get_lib_cells -of_objects $cell] 0]
            if {[get_property $lib is_buffer] || [get_property $lib is_inverter]
                || [llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]} {
                continue
            }
            if {$stronger eq ""} {
                dict set found [get_full_name $cell] [list buffer [get_full_name $pin]]
            } else {
                dict set found [get_full_name $cell] [list size [get_name $stronger]]
            }
        }
    }
    return $found
}
set weak [weak_drivers]
dict for {name move} $weak {
    lassign $move kind what
    if {$kind eq "size"} {
        replace_cell [get_cells $name] $what
    } else {
        set pin [get_pins $what]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net [get_nets -of_objects $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name weak_buffer -net_name weak_net
    }
}
utl::info FLW 124 "weak drivers: [dict size $weak] logic cells over $::env(ECO_WEAK_SLEW) ns on paths under $::env(ECO_WEAK_MARGIN) ns made\
stronger: [lrange [dict keys $weak] 0 9]"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
        && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# Clock cells with a pin under a reserved Metal4 track (trunk.tcl), moved
# without the mirroring pass; their nets are routed again with the others.
clear_trunk_pins "chain ECO" detailed_placement
check_placement -verbose
set after [net_pins]
set rerouted 0
set resized {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set resized [[$iterm getNet] getName] 1
            }
        }
    }
}
utl::info FLW 120 "sizing: [dict size $resized] nets on resized cells"
dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items || [dict exists $resized $name]} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
utl::info FLW 118 "$rerouted nets to route again after the buffer chains were taken off"
global_route -end_incremental
guide_lost_nets "chain ECO global route"

estimate_parasitics -placement
read_extracted [file join $::env(BUILD) $::env(ECO_SOURCE_SPEF)] $corners
report_stage_timing [file join $::env(REPORTS) eco_${tag}_repaired.txt]
# A resized clock buffer moves the pins of the trunk net ahead of it, so
# the trunk is routed first and alone here too, as in eco.tcl; the full
# route follows in a session of its own (eco_route.tcl).
route_trunk_first [file join $::env(REPORTS) eco_${tag}_trunk_drc.rpt]
write_db [file join $::env(BUILD) [file rootname $::env(ECO_TARGET)]_trunk.odb]
