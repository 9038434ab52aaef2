set build $::env(LANE_BUILD)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib

# SOURCE DATABASE
# The routed lane gives the views with its built tree and extracted wiring. The placed lane, with ideal clocks
# and estimated wiring, serves only while the partition has no route.
if {$::env(ABSTRACT_SOURCE) eq "routed"} {
    read_db $build/10_final.odb
    read_spef $build/hist_lane_$corner.spef
    set ::clock_tree_built 1
} else {
    read_db $build/5_place.odb
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set hist_lane_view 1
read_sdc constraints/hist_lane/func.sdc

# TIMING VIEW
write_timing_model -library_name hist_lane_$corner -cell_name hist_lane $build/hist_lane_$corner.lib

if {$corner ne "ss_100C_1v60"} {
    exit
}

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $build/hist_lane_abstract.lef

# PIN ANTENNA AREAS
source scripts/pin_antenna.tcl
write_pin_antenna_lef $build/hist_lane_abstract.lef $build/hist_lane.lef [list $platform/lef/sky130_fd_sc_hd_merged.lef]
