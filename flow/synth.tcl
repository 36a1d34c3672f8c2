yosys -import
package require json

# DESIGN
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set files {}
foreach file [dict get $design files] {
    lappend files [file join $::env(ROOT) $file]
}
set includes {}
foreach folder [dict get $design inc] {
    lappend includes -I [file join $::env(ROOT) $folder]
}
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]

# LIBRARIES
read_liberty -lib $::env(SLOW_LIB)
read_liberty -lib $::env(SRAM_SLOW_LIB)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# ELABORATION
read_slang --keep-hierarchy --ignore-assertions --top $top -j $::env(THREADS) {*}$includes {*}$files
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Registers are named after the wires they drive, one bit each, so that
# equivalence matches them by name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _latch t:\$_*DLATCH*
opt_clean -purge

# MAPPING
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt
setundef -zero
set constraints [file join $::env(BUILD) abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $::env(SLOW_LIB) {*}$dont_use \
    -constr $constraints -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS BY MODULE
tee -o [file join $::env(REPORTS) synth_stat_modules.txt] stat -liberty $::env(SLOW_LIB) -liberty $::env(SRAM_SLOW_LIB)
set stat [json::json2dict [tee -q -s result.string stat -json -liberty $::env(SLOW_LIB) -liberty $::env(SRAM_SLOW_LIB)]]

set areas {}
foreach library [list $::env(SLOW_LIB) $::env(SRAM_SLOW_LIB)] {
    set channel [open $library]
    foreach {match cell area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} [read $channel]] {
        dict set areas $cell $area
    }
    close $channel
}

# Slang names each elaborated instance's module MODULE$top.PATH, so the
# local counts add up to units by the first level of the path.
set units {}
dict for {name module} [dict get $stat modules] {
    set name [string trimleft $name \\]
    set path [lindex [split [lindex [split $name \$] end] .] 1]
    if {$path eq ""} {
        set path "(top)"
    }
    set kind [lindex [split $name \$] 0]
    if {![dict exists $units $path]} {
        dict set units $path [dict create kind $kind cells 0 buffers 0 registers 0 macros 0 area 0.0]
    }
    if {[llength [split [lindex [split $name \$] end] .]] == 2} {
        dict set units $path kind $kind
    }
    dict for {type count} [dict get $module num_cells_by_type] {
        if {[string match RM_* $type]} {
            dict with units $path { incr macros $count }
        } elseif {[string match sg13g2_* $type]} {
            dict with units $path {
                incr cells $count
                set area [expr {$area + $count * [dict get $areas $type]}]
            }
            if {[string match sg13g2_buf_* $type]} {
                dict with units $path { incr buffers $count }
            }
            if {[regexp {^sg13g2_s?df} $type]} {
                dict with units $path { incr registers $count }
            }
        }
    }
}
set channel [open [file join $::env(REPORTS) synth_stat.txt] w]
puts $channel [format "%-14s %-16s %8s %8s %10s %7s %12s" instance module cells buffers registers macros cell_area_um2]
set total [dict create cells 0 buffers 0 registers 0 macros 0 area 0.0]
foreach path [lsort [dict keys $units]] {
    dict with units $path {
        puts $channel [format "%-14s %-16s %8d %8d %10d %7d %12.1f" $path $kind $cells $buffers $registers $macros $area]
    }
    foreach key {cells buffers registers macros area} {
        dict set total $key [expr {[dict get $total $key] + [dict get $units $path $key]}]
    }
}
dict with total {
    puts $channel [format "%-14s %-16s %8d %8d %10d %7d %12.1f" total "" $cells $buffers $registers $macros $area]
    puts $channel "cells without buffers: [expr {$cells - $buffers}]"
}
close $channel

# FLATTEN
flatten
opt_clean -purge
hierarchy -check -top $top
check -assert -mapped
tee -o [file join $::env(REPORTS) synth_check.txt] check
tee -o [file join $::env(REPORTS) synth_stat_flat.txt] stat -liberty $::env(SLOW_LIB) -liberty $::env(SRAM_SLOW_LIB)
write_verilog -noattr -noexpr -nohex -nodec [file join $::env(BUILD) 1_synth.v]
