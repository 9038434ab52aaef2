set build $::env(LANE_BUILD)
set mode $::env(MODE)
file mkdir $build/reports

# CORNERS
define_corners ss ff
read_liberty -corner ss $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $::env(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

read_db $build/10_final.odb
read_spef -corner ss $build/hist_lane_ss_100C_1v60.spef
read_spef -corner ff $build/hist_lane_ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc constraints/hist_lane/$mode.sdc

# REPORTS
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap input_pins} -digits 3 > $build/reports/final_${mode}_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 3 > $build/reports/final_${mode}_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -sort_by_slack -digits 3 > $build/reports/final_${mode}_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_${mode}_electrical.rpt
report_clock_latency -scenes ss -digits 3 > $build/reports/final_${mode}_latency.rpt
report_clock_latency -scenes ff -digits 3 >> $build/reports/final_${mode}_latency.rpt

set summary [open $build/reports/final_${mode}_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s %s  setup WNS %.3f  TNS %.3f  hold WNS %.3f  hold TNS %.3f" $mode $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $summary
