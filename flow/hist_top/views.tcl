# LIBRARIES
# Slow and fast corners in one session. The SRAMs have a typical view only, read into both corners.
proc read_views {} {
    set lib_dir $::env(LIB_DIR)
    set sram_libs [glob $::env(SRAM_LIB_DIR)/sky130_sram_*.lib]
    define_corners ss ff
    foreach {corner name lane_lib} [list ss ss_100C_1v60 $::env(LANE_LIB_SLOW) ff ff_n40C_1v95 $::env(LANE_LIB_FAST)] {
        read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$name.lib
        read_liberty -corner $corner $lane_lib
        foreach lib $sram_libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_lef $::env(SRAM_DIR)/lef/$name.lef
    }
    read_lef $::env(LANE_LEF)
}

proc set_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
