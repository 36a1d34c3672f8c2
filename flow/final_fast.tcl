source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
open_back_stage 6_final.odb fast

# FAST CORNER
# Extracted again and scaled to sign-off's 0.88 times the nominal
# capacitance (see final.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef [file join $::env(BUILD) 6_final_fast.spef]
read_spef [file join $::env(BUILD) 6_final_fast.spef]
set report [file join $::env(REPORTS) final_timing_fast.txt]
report_stage_timing $report
report_clock_skew >> $report
