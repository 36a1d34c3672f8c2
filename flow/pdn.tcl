source [file join [file dirname [info script]] load.tcl]
open_stage 2_1_rules.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set metal4 [$tech findLayer Metal4]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RESERVED TRACKS
set spans {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal4} {
        dict lappend spans [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
    }
}
set reserved [lsort -integer [dict keys $spans]]
set track_step [expr {[lindex $reserved 1] - [lindex $reserved 0]}]

# CORE GRID
# The TopMetal1 straps are the block's supply pins. Each strap's centre lies
# midway between two reserved tracks, and its stacks down to the rails are
# two cuts wide, so their Metal4 shapes stay clear of the reserved tracks.
set strap_width 2.2
set strap_pitch [expr {40 * $track_step / double($dbu)}]
set core_lx [[$block getCoreArea] xMin]
set centre [expr {[lindex $reserved 0] + $track_step / 2}]
set strap_offset [expr {(($centre - $core_lx) % $track_step + 10 * $track_step) / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM GRID
# Metal5 straps cross each SRAM's upright VDD!, VDDARRAY! and VSS! pins on
# Metal4 and reach up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# pdngen tests each crossing of a strap and a rail as a whole against the
# obstructions, not the two-cut stack it then draws, so the reservation is
# lifted while the grid is drawn and put back after it. The check below
# holds the stacks to it.
set lifted {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal4} {
        lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
pdngen
foreach box $lifted {
    odb::dbObstruction_create $block $metal4 {*}$box
}

# CHECKS
# Every Metal4 shape of the grid, via stacks included, must keep the
# layer's spacing from the wire on each reserved track.
set spacing [$metal4 getSpacing]
set half_wire [expr {[$metal4 getWidth] / 2}]
set shapes 0
set overlaps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set boxes {}
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] vx vy
                foreach cut [$via getBoxes] {
                    if {[$cut getTechLayer] eq $metal4} {
                        lappend boxes [list [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] \
                            [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $metal4} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $boxes {
                incr shapes
                lassign $shape x1 y1 x2 y2
                set reach [expr {$spacing + $half_wire}]
                set first [expr {int(ceil(($x1 - $reach - [lindex $reserved 0]) / double($track_step)))}]
                set last [expr {int(floor(($x2 + $reach - [lindex $reserved 0]) / double($track_step)))}]
                for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
                    set x [expr {[lindex $reserved 0] + $k * $track_step}]
                    if {![dict exists $spans $x]} {
                        continue
                    }
                    foreach span [dict get $spans $x] {
                        if {$y2 > [lindex $span 0] && $y1 < [lindex $span 1]} {
                            lappend overlaps [list [$net getName] $shape]
                        }
                    }
                }
            }
        }
    }
}
set channel [open [file join $::env(REPORTS) pdn_reserved_tracks.txt] w]
puts $channel "grid Metal4 shapes: $shapes"
puts $channel "shapes within spacing of a reserved track: [llength $overlaps]"
foreach overlap $overlaps {
    puts $channel $overlap
}
close $channel
utl::info FLW 30 "$shapes Metal4 grid shapes, [llength $overlaps] within spacing of a reserved track"
if {[llength $overlaps]} {
    utl::error FLW 31 "the grid's Metal4 shapes touch reserved tracks"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db [file join $::env(BUILD) 2_2_pdn.odb]
