source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] back.tcl]
open_back_stage 4_cts.odb slow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]

# ANTENNA CELLS AT THE SRAM EDGES
# The SRAM abstract carries no antenna values, so the router's check cannot
# see a long wire into an SRAM input or out of an SRAM output. Each SRAM input
# net gets a diode beside the pin, and each gate that an SRAM output drives
# gets one beside it.
set added 0
proc add_diode {net x y} {
    global block diode added
    set inst [odb::dbInst_create $block $diode "sram_antenna_$added"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
}

foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        set outside [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
        if {[$iterm isInputSignal]} {
            add_diode $net $x $outside
        } else {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    set cell [[$sink getInst] getBBox]
                    add_diode $net [$cell xMax] [$cell yMin]
                }
            }
        }
    }
}
utl::info FLW 70 "$added antenna cells at SRAM pins"
global_connect
legalise
# Clock cells with a pin under a reserved Metal4 track (trunk.tcl).
source [file join $::env(FLOW) trunk.tcl]
clear_trunk_pins "global route" legalise

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so they keep more room for the
# detailed router.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
foreach layer {Metal4 Metal5 TopMetal1} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_UPPER)
}
pin_access
set route_args [list -congestion_report_file [file join $::env(REPORTS) congestion.rpt] \
    -congestion_iterations $::env(GRT_ITERATIONS) -verbose]
if {$::env(GRT_ALLOW_CONGESTION)} {
    lappend route_args -allow_congestion
}
global_route {*}$route_args

estimate_parasitics -global_routing
report_stage_timing [file join $::env(REPORTS) grt_pre_repair_timing.txt]

# REPAIR
# With wires from the global route, electrical limits and setup are
# repaired at the slow corner and only the changed nets routed anew. Hold
# waits for the extracted wires of the routed database.
# On the full design repair_design with these wires ran for over 20 minutes
# without finishing its first pass, so the repair can be left to the ECO on
# the routed database.
if {$::env(GRT_REPAIR)} {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS)
    legalise
    clear_trunk_pins "global route repair" legalise
    global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) congestion_repair.rpt]
}

# ANTENNAS
# On the first pass, with overflow left, the incremental route after the
# first round of diodes ran for over 20 minutes without an end. On the third
# pass, routed without overflow, the rounds took a few minutes.
# The diodes go against their neighbours whatever their padding (run
# trunk-1, the clock-pin clearance on full-8's placement: one padded cell,
# _087164_, with a diode abutting, which stopped the stage at
# check_placement). So they are
# legalised with the other cells locked, then once more with every cell
# free for the padding of the locked ones, inside an incremental global
# route for the nets whose pins moved (as repair_antennas_padded does on
# the routed database).
if {$::env(GRT_ANTENNA_REPAIR)} {
    set old {}
    foreach inst [$block getInsts] {
        dict set old [$inst getName] 1
    }
    repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 20
    global_route -start_incremental
    legalise_new_cells $old
    global_route -end_incremental
}
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS) grt_antennas.txt]

estimate_parasitics -global_routing
set report [file join $::env(REPORTS) grt_timing.txt]
report_stage_timing $report
report_utilisation $report
report_design_area

write_db [file join $::env(BUILD) 5_1_grt.odb]
