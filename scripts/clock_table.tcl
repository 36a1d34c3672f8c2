set corner $::env(CLOCK_TABLE_CORNER)
set_thread_count $::env(CLOCK_TABLE_THREADS)

# LIBERTY CORNERS
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_folder [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $corners $corner] cell_corner sram_corner

# DESIGN
read_db $::env(CLOCK_TABLE_ODB)
read_liberty [file join $platform lib sg13g2_stdcell_$cell_corner.lib]
set srams {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock] && [$master getName] ni $srams} {
            lappend srams [$master getName]
            read_liberty [file join $sram_folder [$master getName]_$sram_corner.lib]
        }
    }
}
read_spef $::env(CLOCK_TABLE_SPEF)

# CONSTRAINTS
# The functional SDC with an ideal edge at the clk pin and no derates, as
# the Liberty views count.
set channel [open $::env(CLOCK_TABLE_SDC)]
set kept {}
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
        lappend kept $line
    }
}
close $channel
set sdc [file join $::env(TMPDIR) clock_table_${corner}_[pid].sdc]
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc
set_propagated_clock [all_clocks]
sta::find_timing

proc arrival {pin side} {
    set vertex [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {\s(\S+)\s\^\s\(clock prop\)} [$path tag] -> clock]} {
        return {}
    }
    return [list $clock [sta::time_sta_ui [expr {[$path arrival] - [[lindex [get_clocks $clock] 0] time rise]}]]]
}

set result [open $::env(CLOCK_TABLE_RESULT) w]

# REGISTER CLOCK PINS
foreach pin [all_registers -clock_pins] {
    set kind [expr {[get_property [$pin instance] ref_name] in $srams ? "sram" : "flop"}]
    foreach side {min max} {
        set found [arrival $pin $side]
        if {[llength $found]} {
            puts $result [format "pin\t%s\t%s\t%s\t%.5f" [lindex $found 0] $kind $side [lindex $found 1]]
        }
    }
}

# DIVIDER GATE
set gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_clock*]
foreach {name port} {gate_input CLK gate_output GCLK} {
    foreach side {min max} {
        set found [arrival [get_pins -of_objects $gate -filter "lib_pin_name == $port"] $side]
        if {[llength $found]} {
            puts $result [format "%s\t%s\t-\t%s\t%.5f" $name [lindex $found 0] $side [lindex $found 1]]
        }
    }
}

# CFG_PHASE
foreach side {max min} {
    set path [lindex [find_timing_paths -to [get_ports cfg_phase] -path_delay $side] 0]
    puts $result [format "cfg_phase\t-\t-\t%s\t%.5f" $side [sta::time_sta_ui [$path data_arrival_time]]]
}
puts $result "done"
close $result
