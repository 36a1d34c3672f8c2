source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]

# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the detailed router's patches from the database
# in memory, so a stage that writes a database reads its parasitics from
# this session's SPEF and extracts only after it has written.
open_back_stage $::env(EXTRACT_SOURCE) slow
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The kit's rules are nominal. Sign-off takes the slow corner's
# capacitance at 1.12 times theirs and the fast corner's at 0.88 times, so
# the ECO rounds read a SPEF scaled to their corner.
if {[info exists ::env(EXTRACT_CAP_SCALE)]} {
    adjust_rc -cc_factor $::env(EXTRACT_CAP_SCALE) -gndc_factor $::env(EXTRACT_CAP_SCALE)
}
write_spef [file join $::env(BUILD) $::env(EXTRACT_SPEF)]
