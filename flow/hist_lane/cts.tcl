set build $::env(LANE_BUILD)
file mkdir $build/reports

# CORNERS
define_corners ss ff
read_liberty -corner ss $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $::env(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

read_db $build/5_place.odb
read_sdc constraints/hist_lane/func.sdc
source flow/hist_lane/rc.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}]
# The slowest delay cells cost far more setup at ss than the hold that they buy at ff. Behind the timestamp
# inputs, hold repair at the tree stage put in dlygate4sd3_1 (1.17 ns at ss) and left 0.01 ns of setup, and the
# inputs missed it by 0.045 ns after routing. Without these three cells the same repair left 0.29 ns.
set_dont_use [get_lib_cells {sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s6s_1}]
set_routing_layers -signal met1-met4 -clock met3-met4

# CLOCK TREE
# The tree's nets get no non-default rule, because global route stopped on one during repair (GRT-0183, heap
# underflow on a gated clock net).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# PROPAGATED CLOCK
# The SDC is read again with the tree in place, so that the port delays count from the mean register arrival.
set ::clock_tree_built 1
read_sdc constraints/hist_lane/func.sdc
estimate_parasitics -placement

# TEST CONTROLS
# Under case analysis the scan_en net is never buffered, and its 1,790 loads then switch in 38 ns in shift mode.
# Both test controls stay free through repair, so the enable gets a buffer tree like any other net and the
# shift and reset bypass paths get hold repair at the functional period.
unset_case_analysis [get_ports {scan_en test_mode}]

# TIMING REPAIR
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical_shift.rpt
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Hold is reported with the test controls free, and setup in the functional mode.
estimate_parasitics -placement
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 3 > $build/reports/cts_hold_ff_test.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap input_pins} -digits 3 > $build/reports/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 3 > $build/reports/cts_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -sort_by_slack -digits 3 > $build/reports/cts_hold_ss.rpt

# The skew report takes the clock gates' enable checks as endpoints, so the register spread is read from the latency report.
report_clock_skew -setup -digits 3 > $build/reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $build/reports/cts_skew.rpt
report_clock_latency -scenes ss -digits 3 > $build/reports/cts_latency.rpt
report_clock_latency -scenes ff -digits 3 >> $build/reports/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
report_design_area

set summary [open $build/reports/cts_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s  setup WNS %.3f  TNS %.3f  hold WNS %.3f  hold TNS %.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $summary

write_db $build/6_cts.odb
