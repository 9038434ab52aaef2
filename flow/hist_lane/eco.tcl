set build $::env(LANE_BUILD)
file mkdir $build/reports
source flow/common/eco_steps.tcl

# CORNERS
define_corners ss ff
read_liberty -corner ss $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $::env(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

read_db $build/8_route.odb
set ::clock_tree_built 1
read_sdc constraints/hist_lane/func.sdc
source flow/hist_lane/rc.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}]
# Slow delay cells, as at the tree stage
set_dont_use [get_lib_cells {sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s6s_1}]
set_routing_layers -signal met1-met4 -clock met3-met4
unset_case_analysis [get_ports {scan_en test_mode}]

# EXTRACTED PARASITICS
read_spef -corner ss $build/8_route_ss_100C_1v60.spef
read_spef -corner ff $build/8_route_ff_n40C_1v95.spef

set summary [open $build/reports/eco_summary.txt w]
proc slack_line {label} {
    set line $label
    foreach corner {ss ff} {
        append line [format "  %s setup %.3f TNS %.3f hold %.3f" $corner [sta::worst_slack -max -scene $corner] \
            [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    return $line
}
puts $summary [slack_line "routed"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical_before.rpt

# CELLS BEFORE REPAIR
set before [cell_snapshot]

# REPAIR
# Extracted wires load some drivers more than the route estimate did (38 slew and capacitance misses at ss), so
# the electrical repair runs here too, with a margin. Only the cells that repair adds or resizes may move, so
# every other cell is locked around legalization.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5

legalize_changed $before
set touched [changed_nets $before]
release_wires $touched
puts "hist_lane: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental

# DETAILED ROUTE
detailed_route -verbose 1 -output_drc $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "hist_lane: nets are left unrouted after the repair round"
}

estimate_parasitics -global_routing
puts $summary [slack_line "repaired, estimated"]
close $summary

write_db $build/8_1_eco.odb
