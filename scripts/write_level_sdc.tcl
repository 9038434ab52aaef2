set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# LIBRARIES
# One corner, with the SRAMs' typical views as the kit gives them, as sign-off reads a mode.
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $sram_dir/${name}_TT_1p8V_25C.lib
}
if {$level eq "hist_top"} {
    read_liberty $::env(LANE_BUILD)/hist_lane_$corner.lib
}

# FINAL DATABASE
read_db $build/10_final.odb
set spef $build/${level}_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "NOTE $level $mode $corner: no SPEF at this corner, port budgets refer to estimated clock arrivals"
}

# CONSTRAINTS
# The port budgets refer to the register nearest the mean clock arrival of the built tree, so the committed
# SDC is read on the final database and written out again as plain SDC.
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
write_sdc -digits 6 -no_timestamp $::env(SDC_OUT)
