source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
open_back_stage $::env(FINAL_SOURCE) slow

set block [ord::get_db_block]

# RESERVED TRACKS
# The Metal4 obstructions only steered the router off the chip's tracks.
# The final database and its abstract leave the tracks free and unobstructed.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal4} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
utl::info FLW 90 "$removed reserved-track obstructions removed"

# PORT-REGISTER BLOCKAGES
# The one-site placement blockages beside each bank port register only
# kept its padding free through placement and the repair rounds. A site
# left empty between two cells breaks the kit's rule pSD.b (pSD space
# 0.31 um) wherever a neighbour's pSD reaches 0.12 um or more past its
# boundary (sg13g2_buf_2, _buf_8, _a21o_2, _ebufn_2, _slgcp_1,
# _decap_4 and others), so the blockages go and those sites are filled
# like every other free site. Fill cells hold Metal1 only on the rails,
# which the routes keep clear.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set freed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == $site && [$blockage getInstance] eq "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr freed
    }
}
if {$freed == 0} {
    utl::error FLW 91 "no port-register blockage found"
}
utl::info FLW 92 "$freed port-register blockages removed"
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# SUPPLIES
# Filler cells and antenna diodes go in after the last global_connect of
# the routing stage, so their supply pins are joined here.
global_connect

# VIEWS
write_db [file join $::env(BUILD) 6_final.odb]
write_def [file join $::env(BUILD) 6_final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $::env(BUILD) 6_final.v]
file copy -force $::env(SDC_FUNC) [file join $::env(BUILD) 6_final.sdc]

# PARASITICS AND TIMING
# The kit's extraction rules have one corner, at nominal capacitance
# (6_final.spef, which is also the typical corner's). Sign-off takes the
# slow corner's capacitance at 1.12 times that and the fast corner's at
# 0.88 times, and so do the views for the own checks at those corners:
# 6_final_slow.spef here, 6_final_fast.spef in the fast corner's session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(BUILD) 6_final.spef]
file copy -force [file join $::env(BUILD) 6_final.spef] [file join $::env(BUILD) 6_final_typ.spef]
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [file join $::env(BUILD) 6_final_slow.spef]
read_spef [file join $::env(BUILD) 6_final_slow.spef]
set report [file join $::env(REPORTS) final_timing_slow.txt]
report_stage_timing $report
report_utilisation $report
report_clock_skew >> $report
report_design_area
