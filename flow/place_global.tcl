source [file join [file dirname [info script]] load.tcl]
open_stage 3_1_scan.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK PORT REGISTERS
# Each SRAM output's capture flop stands at its pin's edge, just outside
# the halo, in PORT_REGISTER_ROWS rows taken in turn by bit, and is FIRM
# from here on. Left to the placer, these flops drifted up to 280 um from
# their pins, and bank 4's A_DOUT[17] went over the SRAM's 64 fF limit at
# slow. A blockage one site wide on either side keeps their padding free.
# The right one stands a site further out, for a resize to the next drive
# strength, which is a site wider.
set halo [expr {round($::env(HALO) * $dbu)}]
set port_rows $::env(PORT_REGISTER_ROWS)
set pinned 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set box [$sram getBBox]
    set placed {}
    foreach iterm [$sram getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[[[lindex $loads 0] getInst] getMaster] findMTerm D]} {
            utl::error FLW 52 "[$sram getName]/A_DOUT\[$bit\] does not drive one flop's D pin"
        }
        set flop [[lindex $loads 0] getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$below && [$row_box yMax] <= [$box yMin] - $halo} {
                lappend rows [list [$row_box yMax] $row]
            } elseif {!$below && [$row_box yMin] >= [$box yMax] + $halo} {
                lappend rows [list [expr {-[$row_box yMin]}] $row]
            }
        }
        set row [lindex [lsort -real -decreasing -index 0 $rows] [expr {$bit % $port_rows}] 1]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set width [[$flop getMaster] getWidth]
        set x [expr {[$row_box xMin] + round(($pin_x - $width / 2.0 - [$row_box xMin]) / $site) * $site}]
        if {[dict exists $placed $row]} {
            foreach other [dict get $placed $row] {
                if {$x < [lindex $other 1] + 3 * $site && [lindex $other 0] < $x + $width + 3 * $site} {
                    utl::error FLW 53 "[$flop getName] overlaps another port register of [$sram getName]"
                }
            }
        }
        dict lappend placed $row [list $x [expr {$x + $width}]]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        odb::dbBlockage_create $block [expr {$x - $site}] [$row_box yMin] $x [$row_box yMax]
        odb::dbBlockage_create $block [expr {$x + $width + $site}] [$row_box yMin] [expr {$x + $width + 2 * $site}] [$row_box yMax]
        incr pinned
    }
}
utl::info FLW 54 "$pinned bank port registers placed at their SRAM pins"

# GLOBAL PLACEMENT
set placement_args [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
# Routability-driven placement inflates the cells in bins that the
# congestion estimate finds overfull; the first full pass, placed without
# it, left its global-route overflow in the output queue's region.
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
    lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# TIE CELLS
# Synthesis leaves one tie cell in each module, which holds the reset pin of
# every flop without a reset and the SRAMs' idle pins. Each pin gets its own
# tie cell beside it.
repair_tie_fanout */sg13g2_tielo/L_LO
repair_tie_fanout */sg13g2_tiehi/L_HI

# SCAN CHAINS
# A flop whose output feeds only the data input of another flop, such as a
# synchroniser's first stage, is kept directly ahead of it in its chain, so
# that no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        lappend flops $inst
    }
}
set successor {}
set followed {}
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
        set next [[lindex $sinks 0] getInst]
        if {[$next findITerm SCD] ne "NULL" && $next ne $inst} {
            dict set successor $inst $next
            dict set followed $next 1
        }
    }
}

# Runs of such flops go into the chains as one unit, at the place of their
# first flop.
set units {}
foreach inst $flops {
    if {[dict exists $followed $inst]} {
        continue
    }
    set run [list $inst]
    while {[dict exists $successor [lindex $run end]] && [dict get $successor [lindex $run end]] ni $run} {
        lappend run [dict get $successor [lindex $run end]]
    }
    set box [$inst getBBox]
    lappend units [list [$box yMin] [$box xMin] $run]
}
set chained 0
foreach unit $units {
    incr chained [llength [lindex $unit 2]]
}
if {$chained != [llength $flops]} {
    utl::error FLW 50 "[llength $flops] scan flops but $chained in runs"
}

# The strip is cut into twice as many bands as chains, by height, with equal
# counts of flops. Chain k runs east along band 2k and back west along band
# 2k+1, so it starts and ends near its pins on the west edge.
set chains $::env(SCAN_CHAINS)
set bands [expr {2 * $chains}]
set units [lsort -real -index 0 $units]
set band_units [lrepeat $bands {}]
set band 0
set count 0
foreach unit $units {
    if {$count >= ($band + 1) * double($chained) / $bands && $band < $bands - 1} {
        incr band
    }
    lset band_units $band [concat [lindex $band_units $band] [list $unit]]
    incr count [llength [lindex $unit 2]]
}

set channel [open [file join $::env(REPORTS) scan_chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach unit [lsort -real -index 1 [lindex $band_units [expr {2 * $chain}]]] {
        lappend order {*}[lindex $unit 2]
    }
    foreach unit [lsort -real -decreasing -index 1 [lindex $band_units [expr {2 * $chain + 1}]]] {
        lappend order {*}[lindex $unit 2]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $net
        }
    }

    # The RTL ties the scan outputs low until the chains are stitched.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL"} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts $channel [format "chain %d: %d flops, %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $channel
utl::info FLW 51 "$chained scan flops stitched into $chains chains"

# PORT BUFFERS
# buffer_ports leaves out the inputs held by case analysis, so scan_en and
# test_mode get their buffers by name.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $port \
        -buffer_name "${port}_buffer" -net_name "${port}_buffered"
}

# REPAIR
# repair_design passes over nets held by case analysis, and the scan enable
# reaches every flop, so the case analysis is lifted while the design is
# repaired and the SDC read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FUNC)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect

write_db [file join $::env(BUILD) 3_2_place_global.odb]
