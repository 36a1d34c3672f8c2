source [file join [file dirname [info script]] load.tcl]
open_stage 2_2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# scan_replace crashes on IHP once the grid is built, so each flop is
# swapped for its scan twin here by hand. The twin keeps the flop's name and
# nets, its shift enable joins scan_en, and its scan input waits for the
# chains, which are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
        continue
    }
    set twin [$db findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
        utl::error FLW 40 "[$master getName] has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
utl::info FLW 41 "$swapped flops swapped for scan flops"

global_connect
report_design_area
write_db [file join $::env(BUILD) 3_1_scan.odb]
