source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]

set corner $::env(VIEW_CORNER)
set views [file join $::env(BUILD) views]
set target [file join $views $::env(TOP)_$corner.lib]

# ONE CORNER
# A session with both corners loaded gives the fast view the slow corner's
# clock-to-output, so each corner has a session of its own.
read_db [file join $::env(BUILD) 6_final.odb]
read_corner_libraries $corner
read_spef [file join $views $::env(TOP)_$corner.spef]

# MODEL CONSTRAINTS
# The functional SDC as written for the views, with two changes. The port
# drive goes, because write_timing_model counts the clock port's driving
# cell into every arc. cfg_clk goes too: a clock that starts inside the
# block gives the ports of its registers no arc at all. Without it, clk
# reaches those registers through the divider's gate, and their arcs count
# from clk.
set channel [open [file join $views $::env(TOP)_func.sdc]]
set constraints {}
foreach line [split [read $channel] "\n"] {
    if {![string match set_driving_cell* $line] && ![string match *cfg_clk* $line]} {
        lappend constraints $line
    }
}
close $channel
set model_sdc [file join $::env(TMPDIR) $::env(TOP)_${corner}_model_[pid].sdc]
set channel [open $model_sdc w]
puts $channel [join $constraints "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $target

# SUPPLIES AND AREA
# The model lists the supply ports as plain inputs and gives the cells'
# area without a closing semicolon. The supplies become supply pins at the
# corner's voltage, and the area becomes the die's.
set channel [open $target]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
regsub {area : [0-9.]+ *\n} $text "area : $area;\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    regsub "pin\\(\"$supply\"\\) \{\[^\}\]*\}" $text \
        "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : $supply;\n    \}" text
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
