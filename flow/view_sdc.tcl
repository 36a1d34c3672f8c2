source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]

set mode $::env(VIEW_MODE)
set views [file join $::env(BUILD) views]

# DESIGN AT SLOW
# The register clock pin nearest the mean clock arrival is found at the
# slow corner and written out by name, so the written SDC stands alone.
read_db [file join $::env(BUILD) 6_final.odb]
read_corner_libraries slow
read_spef [file join $views $::env(TOP)_slow.spef]

# CONSTRAINTS AS BUILT
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 [file join $views $::env(TOP)_$mode.sdc]
