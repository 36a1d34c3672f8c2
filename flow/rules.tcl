source [file join [file dirname [info script]] load.tcl]
open_stage 2_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# PADDING
source [file join [file dirname [info script]] padding.tcl]
set channel [open [file join $::env(REPORTS) padded_masters.txt] w]
dict for {name reason} $padded_masters {
    puts $channel [format "%-20s %s" $name $reason]
}
close $channel
utl::info FLW 20 "[dict size $padded_masters] masters padded one site left and right"

# RESERVED METAL4 TRACKS
# Every fourth Metal4 track, from the third of the grid, is left to the
# chip's routes between its two neighbours. An obstruction one wire wide
# covers each such track outside the SRAMs and their halos, so the router
# keeps its spacing from it and the kit's rules apply unchanged.
set metal4 [$tech findLayer Metal4]
set wire [$metal4 getWidth]
set die [$block getDieArea]
set halo [expr {round($::env(HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

set channel [open [file join $::env(REPORTS) reserved_tracks.txt] w]
puts $channel "# Metal4 x_um y_low_um y_high_um"
set tracks 0
set segments 0
set index 0
foreach x [[$block findTrackGrid $metal4] getGridX] {
    if {$index % 4 != 2} {
        incr index
        continue
    }
    incr index
    set left [expr {$x - $wire / 2}]
    set right [expr {$x + $wire / 2}]
    if {$left < [$die xMin] || $right > [$die xMax]} {
        continue
    }
    set free [list [list [$die yMin] [$die yMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$right <= $kx1 || $left >= $kx2} {
            continue
        }
        set remaining {}
        foreach span $free {
            lassign $span low high
            if {$ky1 > $low} {
                lappend remaining [list $low [expr {min($high, $ky1)}]]
            }
            if {$ky2 < $high} {
                lappend remaining [list [expr {max($low, $ky2)}] $high]
            }
        }
        set free $remaining
    }
    incr tracks
    foreach span $free {
        lassign $span low high
        if {$high - $low < $wire} {
            continue
        }
        odb::dbObstruction_create $block $metal4 $left $low $right $high
        puts $channel [format "%.3f %.3f %.3f" [expr {$x / double($dbu)}] \
            [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
        incr segments
    }
}
close $channel
utl::info FLW 21 "$tracks Metal4 tracks reserved in $segments segments outside the SRAMs and halos"

# ROUTING LAYERS
# TopMetal2 belongs to the chip. Metal1 is left to pin access and the rails.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)

set channel [open [file join $::env(REPORTS) rules.txt] w]
puts $channel "padded masters: [dict size $padded_masters], one site left and right"
puts $channel "reserved Metal4 tracks: $tracks in $segments segments, every fourth track from the third"
puts $channel "signal routing: $::env(MIN_LAYER) to $::env(MAX_LAYER)"
puts $channel "clock nets above the leaf buffers: $::env(CLOCK_TRUNK_LAYERS)"
close $channel

write_db [file join $::env(BUILD) 2_1_rules.odb]
