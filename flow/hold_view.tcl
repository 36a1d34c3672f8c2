source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]

# HOLD VIEW AT FAST
# The hold round repairs at slow (eco.tcl), so it is told here which
# endpoints miss or nearly miss hold at fast: one mode per session
# (HOLD_VIEW_MODE, with its SDC), the source's wires from its SPEF at
# fast's capacitance scale, and a TSV of mode, fast slack, startpoint,
# endpoint and capture clock pin for each endpoint under HOLD_VIEW_SLACK ns.
read_db [file join $::env(BUILD) $::env(HOLD_VIEW_SOURCE)]
read_corner_libraries fast
set ::clock_tree_built 1
set mode $::env(HOLD_VIEW_MODE)
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_propagated_clock [all_clocks]
read_spef [file join $::env(BUILD) $::env(HOLD_VIEW_SPEF)]

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_VIEW_SLACK) -sort_by_slack]
set channel [open [file join $::env(BUILD) $::env(HOLD_VIEW_TSV)] w]
puts $channel "mode\tslack\tstartpoint\tendpoint\tclock_pin"
foreach path $paths {
    # An output port has no capture clock pin, and the property then names
    # some other register's clock pin.
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq "" || ![string match */* [get_full_name [get_property $path endpoint]]]} {
        set clock_pin -
    }
    puts $channel [join [list $mode [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {$clock_pin eq "-" ? "-" : [get_full_name $clock_pin]}]] \t]
}
close $channel
utl::info FLW 103 "hold view at fast in $mode: [llength $paths] endpoints under $::env(HOLD_VIEW_SLACK) ns"
