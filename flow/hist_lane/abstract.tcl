set build $::env(LANE_BUILD)
set corner $::env(CORNER)

read_db $build/5_place.odb
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
set hist_lane_view 1
read_sdc constraints/hist_lane/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name hist_lane_$corner -cell_name hist_lane $build/hist_lane_$corner.lib

# LEF ABSTRACT
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $build/hist_lane.lef
}
