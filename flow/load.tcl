set_thread_count $::env(THREADS)

proc read_libraries {} {
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_SLOW_LIB)
}

proc open_stage {odb} {
    read_db [file join $::env(BUILD) $odb]
    read_libraries
    read_sdc $::env(SDC_FUNC)
}
