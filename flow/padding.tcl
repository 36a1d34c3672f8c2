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

# The output queue's cells get wider padding, so that the region where its
# entries, read multiplexer and gated clock trees meet the pre_ pins keeps
# routing room. Instance padding takes the place of the master's.
set queue_cells [get_cells -quiet $::env(QUEUE_CELLS)]
if {[llength $queue_cells]} {
    set_placement_padding -instances $queue_cells \
        -left $::env(QUEUE_PADDING) -right $::env(QUEUE_PADDING)
}
utl::info FLW 80 "[llength $queue_cells] output queue cells padded by $::env(QUEUE_PADDING) sites"
