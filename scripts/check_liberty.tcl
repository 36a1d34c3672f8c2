set corner $::env(LIBERTY_CORNER)
set load $::env(LIBERTY_LOAD)
set_thread_count $::env(LIBERTY_THREADS)

# LIBERTY CORNERS
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $corners $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_corner sram_corner

# DESIGN
# The final netlist, with the views of each SRAM master that it names.
set sram_root [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set channel [open $::env(LIBERTY_NETLIST)]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
close $channel
read_lef [file join $platform lef sg13g2_tech.lef]
read_lef [file join $platform lef sg13g2_stdcell.lef]
read_liberty [file join $platform lib sg13g2_stdcell_$cell_corner.lib]
foreach sram $srams {
    read_lef [file join $sram_root lef $sram.lef]
    read_liberty [file join $sram_root lib ${sram}_$sram_corner.lib]
}
read_verilog $::env(LIBERTY_NETLIST)
link_design $::env(LIBERTY_TOP)
read_spef $::env(LIBERTY_SPEF)

# CONSTRAINTS
# The block's own timing as a model gives it: the functional SDC's clock,
# case analysis and exceptions, with the port drive, the port delays and
# loads, the derates and the uncertainty left out, and with cfg_clk traced
# from clk through the divider's gate. Each input then counts from a clk
# edge at the port, and each output is timed into the given load. The
# resets' bound of one period to their synchronisers gives way to the
# ordinary setup check there, which is what a model states for them.
set channel [open $::env(LIBERTY_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load|set_timing_derate|set_clock_uncertainty|set_max_delay)\M} $line]} {
        continue
    }
    if {[string match *cfg_clk* $line]} {
        continue
    }
    lappend kept $line
}
set sdc [file join $::env(TMPDIR) check_liberty_${corner}_[pid].sdc]
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $sdc
file delete $sdc
set_propagated_clock [all_clocks]

set clock_port [get_ports $::env(LIBERTY_CLOCK_PORT)]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    error "expected one clock once cfg_clk is left out, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set period [$clock period]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne [get_full_name $clock_port]} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]
set_load $load [all_outputs]

# Capture edge and its time
proc capture_edge {path check period} {
    set time [[$path target_clk_edge] time]
    set edge [expr {abs($time) < 1e-15 ? "rise" : "fall"}]
    if {$check eq "setup"} {
        return [list $edge [expr {$edge eq "rise" ? $period : $time}]]
    }
    return [list $edge [expr {$edge eq "rise" ? 0.0 : $time - $period}]]
}

set result [open $::env(LIBERTY_RESULT) w]
puts $result "clock [get_name $clock] period [sta::time_sta_ui $period]"

# PORTS
foreach port [get_ports *] {
    puts $result [format "port\t%s\t%s\t-\t0\t-" [get_full_name $port] [get_property $port direction]]
}

# INPUTS
# With the input at the clk edge at time 0, an input's setup to a capture
# edge at time T is T less the setup slack, and its hold after an edge at
# time T is the negated hold slack less T. The figure of the port is the
# worst over its register endpoints, per input transition and capture edge.
# The Liberty gives clock edges at the port, so T carries no latency.
foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {check side} {setup max hold min} {
            set worst {}
            foreach path [find_timing_paths -${transition}_from $port -path_delay $side \
                              -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
                if {[[[$path vertex] pin] is_top_level_port] || [$path is_unconstrained]
                    || [$path target_clk_edge] eq "NULL"} {
                    continue
                }
                set slack [sta::time_sta_ui [$path slack]]
                lassign [capture_edge $path $check $period] edge time
                set time [sta::time_sta_ui $time]
                set figure [expr {$check eq "setup" ? $time - $slack : -$slack - $time}]
                if {![dict exists $worst $edge] || $figure > [lindex [dict get $worst $edge] 0]} {
                    dict set worst $edge [list $figure [get_full_name [get_property $path endpoint]]]
                }
            }
            dict for {edge entry} $worst {
                puts $result [format "%s\t%s\t%s\t%s\t%.5f\t%s" $check $name $transition $edge {*}$entry]
            }
        }
    }
}

# OUTPUTS
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {side kind} {max latest min earliest} {
            set path [lindex [find_timing_paths -${transition}_to $port -path_delay $side] 0]
            if {$path eq "" || [$path is_unconstrained]} {
                continue
            }
            set figure [sta::time_sta_ui [$path data_arrival_time]]
            puts $result [format "%s\t%s\t%s\trise\t%.5f\t%s" $kind $name $transition $figure \
                              [get_full_name [get_property $path startpoint]]]
        }
    }
}
puts $result "done"
close $result
