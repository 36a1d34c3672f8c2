# Every flop, clock gate and cell with five or more signal pins gets one
# site left and right before each legalisation.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        set roles {}
        foreach cell [get_lib_cells -quiet */[$master getName]] {
            foreach arcs [$cell timing_arc_sets] {
                lappend roles [$arcs role]
            }
        }
        if {"Reg Clk to Q" in $roles} {
            dict set padded_masters [$master getName] flop
        } elseif {"setup" in $roles && "combinational" in $roles && "Latch En to Q" ni $roles} {
            dict set padded_masters [$master getName] "clock gate"
        } elseif {$signals >= 5} {
            dict set padded_masters [$master getName] "$signals signal pins"
        }
    }
}
set_placement_padding -masters [dict keys $padded_masters] -left 1 -right 1
