source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]

# TIMING REPAIR
# One corner a session: electrical limits and setup at the slow corner,
# hold at the fast corner, then setup again at the slow corner for what the
# hold buffers took. Wires are estimated from the placement.
set step $::env(REPAIR_STEP)
set corner [dict get {setup slow hold fast final slow} $step]
open_back_stage $::env(REPAIR_SOURCE) $corner
estimate_parasitics -placement
switch $step {
    setup {
        repair_data_nets -slew_margin 10 -cap_margin 10
        repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
    }
    hold {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
    }
    final {
        repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffer_removal
    }
}
legalise
# Clock cells with a pin under a reserved Metal4 track (trunk.tcl).
source [file join $::env(FLOW) trunk.tcl]
clear_trunk_pins "repair $step" legalise
estimate_parasitics -placement
set report [file join $::env(REPORTS) cts_${step}_timing.txt]
report_stage_timing $report
report_utilisation $report
write_db [file join $::env(BUILD) $::env(REPAIR_TARGET)]
