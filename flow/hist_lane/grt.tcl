set build $::env(LANE_BUILD)
file mkdir $build/reports

# CORNERS
define_corners ss ff
read_liberty -corner ss $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $::env(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/hist_lane/func.sdc
source flow/hist_lane/rc.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}]
# Slow delay cells, as at the tree stage
set_dont_use [get_lib_cells {sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s6s_1}]

# TEST CONTROLS
# As after the tree, the shift and reset bypass paths are repaired with the test controls free.
unset_case_analysis [get_ports {scan_en test_mode}]

# ROUTING RESOURCES
# At 60% utilization the heavier tile settings (0.6, 0.45, 0.2, 0.15) still overflowed after 50 extra iterations.
# These keep a smaller share of met1 and met2 back for pin access.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
# The route is allowed to end congested so that the usage table and congestion map are written, and the stage fails below.
pin_access
tee -file $build/reports/grt_usage.rpt \
    "global_route -congestion_report_file $build/reports/grt_congestion.rpt -allow_congestion -verbose"

proc route_overflow {report} {
    set overflow -1
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    close $file
    if {$overflow != 0} {
        write_db $::env(LANE_BUILD)/7_grt_congested.odb
        error "hist_lane: global route overflow $overflow in $report (-1: no usage table)"
    }
}
route_overflow $build/reports/grt_usage.rpt

# REPAIR WITH ROUTE PARASITICS
# Wire load from the route leaves drivers sized at placement with slews up to 3 ns, so design and timing are repaired again here.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
tee -file $build/reports/grt_usage_design.rpt "global_route -end_incremental -verbose"
route_overflow $build/reports/grt_usage_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
tee -file $build/reports/grt_usage_timing.rpt "global_route -end_incremental -verbose"
route_overflow $build/reports/grt_usage_timing.rpt

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# The diodes and their detours bring back slew and setup misses, so repair runs once more and then the antennas.
# Hold is repaired last with a wider margin, because the setup pass eats into it and the top's flat timing
# reads hold a few picoseconds worse than the lane alone.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
tee -file $build/reports/grt_usage_antenna.rpt "global_route -end_incremental -verbose"
route_overflow $build/reports/grt_usage_antenna.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.rpt

# TIMING WITH ROUTE PARASITICS
# Hold is reported with the test controls free, and setup in the functional mode.
estimate_parasitics -global_routing
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 3 > $build/reports/grt_hold_ff_test.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap input_pins} -digits 3 > $build/reports/grt_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 3 > $build/reports/grt_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -sort_by_slack -digits 3 > $build/reports/grt_hold_ss.rpt
report_clock_latency -scenes ss -digits 3 > $build/reports/grt_latency.rpt
report_clock_latency -scenes ff -digits 3 >> $build/reports/grt_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.rpt
report_design_area

set summary [open $build/reports/grt_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s  setup WNS %.3f  TNS %.3f  hold WNS %.3f  hold TNS %.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $summary

write_db $build/7_grt.odb
