# CLOCK BALANCE ON EXTRACTED WIRES
# Sourced by the ECO at the slow corner, with the routed database's
# extracted wires loaded. The tree builder balanced the clock gates' inputs
# against the free registers on placement wires; extracted, the output
# queue's gated entry trees arrive up to 0.4 ns after the register tree
# (run full-3e: arrivals from 3.06 to 3.93 ns at slow). Every group of
# register clock pins that arrives more than ECO_SKEW_TARGET before the
# latest register gets buffers in series ahead of it, at the highest level
# of the tree where the whole branch below can take the delay without
# passing the latest arrival. A second pass, on the arrivals that the first
# pass's buffers give, mends what the first one left.
#
# A delay on a branch comes off the setup slack of the paths that its
# registers launch. Run full-9's balance put two buffers (0.29 ns) ahead of
# u_rotator.s_0[21]_reg, whose path to sum_y_real_1[21]_reg then missed by
# 0.076 ns at sign-off. A branch therefore takes no more buffers than its
# worst launch slack allows down to ECO_SKEW_SETUP_FLOOR, and the rest of
# its delay passes to the branches below, unless a register would stay
# more than ECO_SKEW_LIMIT before the latest arrival.

# Register clock pins clocked by the tree: flops and SRAMs (edge-triggered
# registers to STA), not the clock gates' latches. Pins go by their
# database names, which get_pins takes as they are.
proc balance_register_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e3} {
            dict set pins [balance_iterm_name [sta::sta_to_db_pin $pin]] $time
        }
    }
    return $pins
}

# Worst setup slack of the paths that each register launches, by clock pin.
# A register with no timed output gets a large value.
proc balance_launch_slacks {pins} {
    set slacks {}
    foreach name [dict keys $pins] {
        set inst [[[ord::get_db_block] findITerm $name] getInst]
        set worst 1e3
        foreach output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        dict set slacks $name $worst
    }
    return $slacks
}

proc balance_iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The net below a load of the clock network: a buffer's or inverter's
# output, or a clock gate's gated clock. Empty for a register pin or any
# other load.
proc balance_below {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
    } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
    } else {
        return ""
    }
    set net [$output getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Earliest and latest register arrival below a load, and the worst launch
# slack there, memoised by pin name.
proc balance_span {iterm} {
    global balance_arrival balance_launch balance_memo
    set name [balance_iterm_name $iterm]
    if {[dict exists $balance_memo $name]} {
        return [dict get $balance_memo $name]
    }
    if {[dict exists $balance_arrival $name]} {
        set time [dict get $balance_arrival $name]
        set span [list $time $time [dict get $balance_launch $name]]
    } else {
        set span {}
        set net [balance_below $iterm]
        if {$net ne ""} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                lassign [balance_span $load] low high slack
                if {$low eq ""} {
                    continue
                }
                if {$span eq ""} {
                    set span [list $low $high $slack]
                } else {
                    lassign $span first last worst
                    set span [list [expr {min($first, $low)}] [expr {max($last, $high)}] [expr {min($worst, $slack)}]]
                }
            }
        }
    }
    dict set balance_memo $name $span
    return $span
}

# Buffers in series ahead of a set of loads of one net, at the loads'
# centre. insert_buffer appends a number to the names that it is given, so
# each new buffer is found as the driver of the loads' new net.
proc balance_insert {pins count} {
    global balance_added
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x 0
    set y 0
    foreach pin $pins {
        set box [[[$block findITerm $pin] getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set location [list [expr {$x / double([llength $pins]) / $dbu}] [expr {$y / double([llength $pins]) / $dbu}]]
    # get_pins takes a database name with its escaped brackets only on its
    # own, not inside a list.
    set loads {}
    foreach pin $pins {
        lappend loads [get_pins $pin]
    }
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins $loads -location $location \
            -buffer_name skew_buffer -net_name skew_net
        incr balance_added
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
        if {[llength $driver] != 1} {
            utl::error FLW 91 "no single driver on the net of [get_full_name [lindex $loads 0]] after insert_buffer"
        }
        set loads [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    }
}

# The span of a net's pins in um. A net whose loads change loses its
# extracted wires and is timed on placement wires until it is routed again;
# on a long net that estimate strays (the first trial, ahead of the register
# tree's root on the net from the clock port, moved every arrival by
# 0.22 ns), so buffers go only on nets of at most ECO_SKEW_NET_SPAN, and a
# longer net passes the delay on to the nets below it.
proc balance_net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

proc balance_net {net added} {
    global balance_low balance_high balance_limit balance_step balance_groups balance_held
    set short [expr {[balance_net_span $net] <= $::env(ECO_SKEW_NET_SPAN)}]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [balance_span $load] low high slack
        if {$low eq ""} {
            continue
        }
        set need [expr {$balance_low - ($low + $added)}]
        if {$need <= 0} {
            continue
        }
        set wanted [expr {int(ceil($need / $balance_step))}]
        set room [expr {int(floor(($balance_high - ($high + $added)) / $balance_step))}]
        set count [expr {min($wanted, max($room, 0))}]
        set setup [expr {int(floor(($slack - $added - $::env(ECO_SKEW_SETUP_FLOOR)) / $balance_step))}]
        set forced [expr {int(ceil(($balance_limit - ($low + $added)) / $balance_step))}]
        if {$count > max($setup, $forced, 0)} {
            set count [expr {max($setup, $forced, 0)}]
            incr balance_held
        }
        set below [balance_below $load]
        if {!$short && $below ne ""} {
            set count 0
        }
        if {$count > 0} {
            dict lappend balance_groups [list [$net getName] $count] [balance_iterm_name $load]
            dict set ::balance_spans [balance_iterm_name $load] [format "%.3f..%.3f+%.2f, launch slack %.3f" $low $high $added $slack]
        }
        if {$count < $wanted} {
            if {$below ne ""} {
                balance_net $below [expr {$added + $count * $balance_step}]
            }
        }
    }
}

proc balance_pass {pass channel} {
    global balance_arrival balance_launch balance_memo balance_low balance_high balance_limit balance_step \
        balance_groups balance_added balance_held
    set balance_arrival [balance_register_pins]
    set balance_launch [balance_launch_slacks $balance_arrival]
    set balance_memo {}
    set balance_groups {}
    set balance_held 0
    set ::balance_spans {}
    set times [lsort -real [dict values $balance_arrival]]
    set latest [lindex $times end]
    set balance_low [expr {$latest - $::env(ECO_SKEW_TARGET)}]
    set balance_high [expr {$latest - $::env(ECO_SKEW_GUARD)}]
    set balance_limit [expr {$latest - $::env(ECO_SKEW_LIMIT)}]
    set balance_step $::env(ECO_SKEW_STEP)
    set early 0
    foreach time $times {
        if {$time < $balance_low} {
            incr early
        }
    }
    puts $channel [format "pass %d: %d register clock pins, arrivals %.3f to %.3f ns (skew %.3f), %d before %.3f" \
        $pass [llength $times] [lindex $times 0] $latest [expr {$latest - [lindex $times 0]}] $early $balance_low]
    set port [[ord::get_db_block] findBTerm $::env(CLOCK_PORT)]
    balance_net [$port getNet] 0.0
    puts $channel "  $balance_held loads given fewer buffers for the launch slack below them"
    set before $balance_added
    dict for {key pins} $balance_groups {
        lassign $key net count
        puts $channel [format "  %-48s %2d buffers ahead of %d loads (%s): %s" $net $count [llength $pins] \
            [dict get $::balance_spans [lindex $pins 0]] \
            [join [lrange $pins 0 3] " "][expr {[llength $pins] > 4 ? " ..." : ""}]]
        balance_insert $pins $count
    }
    return [expr {$balance_added - $before}]
}

set balance_added 0
set report [open [file join $::env(REPORTS) eco_${tag}_balance.txt] w]
puts $report "clock balance at the slow corner on extracted wires: target skew $::env(ECO_SKEW_TARGET) ns,\
limit $::env(ECO_SKEW_LIMIT) ns, launch slack kept $::env(ECO_SKEW_SETUP_FLOOR) ns,\
guard $::env(ECO_SKEW_GUARD) ns, $::env(ECO_SKEW_BUFFER) taken as $::env(ECO_SKEW_STEP) ns"
for {set pass 1} {$pass <= $::env(ECO_SKEW_PASSES)} {incr pass} {
    if {[balance_pass $pass $report] == 0} {
        break
    }
}
set times [lsort -real [dict values [balance_register_pins]]]
puts $report [format "after: arrivals %.3f to %.3f ns (skew %.3f), %d buffers added" \
    [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $balance_added]
close $report
utl::info FLW 94 "clock balance: $balance_added buffers, register arrivals [format %.3f [lindex $times 0]] to [format %.3f [lindex $times end]] ns"
