source flow/hist_top/views.tcl
source flow/common/eco_steps.tcl
source flow/hist_top/antenna.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/6_1_balance.odb
read_views
set ::clock_tree_built 1
read_sdc constraints/hist_top/func.sdc
set_parasitics
puts "budgets: [apply_partition_budgets] partition pin arcs set from their budgets"
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__edfxtp_1 */sky130_fd_sc_hd__edfxbp_1}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ROUTING RESOURCES
# The top uses under a tenth of each layer, but its congestion sits at the SRAM pin rows, where the macro
# pins take most of the tracks. A tile setting of 0.6 on met1 and 0.45 on met2 left those spots short and
# had not cleared after 50 extra iterations, so only a tenth is kept back.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met5 0.1

# GLOBAL ROUTE
# The route may end congested, so that the usage table and congestion map are written, and the stage then fails.
pin_access
tee -file $reports/grt_usage.rpt \
    "global_route -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose"

# Fails on any overflow in the usage table of the report. After jumpers the incremental route can wrap the
# usage counter of one gcell (release build 3, and 65,534 on met5 with 64,804 tracks of demand more than the
# route before it in the top of make signoff at commit 7577d03, where the route before had 0 overflow and met5
# 6% used). A gcell holds at most a few tracks, so an overflow of 60,000 or more on one layer, alone in the
# table and all in one gcell, is that wrap and not congestion; only the last route after the jumpers may pass
# it, and the log says so.
proc route_overflow {report {pass_wrap 0}} {
    set overflow -1
    set layers {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
            set overflow $total
        } elseif {[regexp {^(li1|met\d)\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> layer h v sum]} {
            if {$sum > 0} {
                lappend layers $layer [expr {max($h, $v)}] $sum
            }
        }
    }
    close $file
    if {$overflow == 0} {
        return
    }
    if {$pass_wrap && [llength $layers] == 3} {
        lassign $layers layer largest sum
        if {$largest >= 60000 && $sum == $largest && $overflow == $sum} {
            puts "grt: WARNING usage counter of one $layer gcell wrapped ($sum) in $report, passed as no overflow"
            return
        }
    }
    write_db $::env(TOP_BUILD)/7_grt_congested.odb
    error "hist_top: global route overflow $overflow in $report (-1: no usage table)"
}
route_overflow $reports/grt_usage.rpt

proc repair_and_reroute {report {pass_wrap 0}} {
    global_route -start_incremental
    detailed_placement
    tee -file $report "global_route -end_incremental -verbose [expr {$pass_wrap ? "-allow_congestion" : ""}]"
    route_overflow $report $pass_wrap
}

# SRAM PIN BUFFERS
# SRAM inputs still over half of their 0.5 ns on the global route, the margin of the repair below.
estimate_parasitics -global_routing
detailed_placement
puts "grt: [buffer_sram_inputs 0.25] SRAM input pins behind a buf_2"
puts "grt: [buffer_lane_inputs 0.6] partition input pins behind a buf_2"
repair_and_reroute $reports/grt_usage_sram_pins.rpt

# PARTITION OUTPUT DIODES
# Inside the partition the driver of an output pin may join it only on a layer above the pin's, and the pin's
# layer there may carry wire that the abstract does not show, so the abstract gives its pins no diffusion
# (scripts/pin_antenna.tcl) and check_antennas takes the top's wire on such a net as unprotected. A diode_2
# beside each output pin that drives the top is joined to the pin on the pin's layer at the latest, and lifts
# the allowed side-area ratio from that layer up, the partition's own wire included, to about 2,770.
global_route -start_incremental
puts "grt: [partition_output_diodes lane_out_diode] diodes beside partition output pins"
detailed_placement
tee -file $reports/grt_usage_output_diodes.rpt "global_route -end_incremental -verbose"
route_overflow $reports/grt_usage_output_diodes.rpt

# REPAIR WITH ROUTE PARASITICS
# scan_en is freed for the electrical repair, because it switches every cycle in shift mode.
estimate_parasitics -global_routing
# The slew margin leaves room for the antenna diodes that come after, which load the long nets.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 50 -cap_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_design -slew_margin 50 -cap_margin 30
repair_and_reroute $reports/grt_usage_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
repair_test_hold 0.05
repair_and_reroute $reports/grt_usage_timing.rpt

# ANTENNAS
# Most violations are a long run that reaches one small gate (an SRAM input carries 0.06 um2 from the run-time
# LEF copies, a partition pin 0.126 or 0.2475 um2). Once the driver joins the run, a diode raises the allowed
# side-area ratio by only about 174 over some 2,700, so such a net took up to 44 diodes. A jumper to the layer
# above next to the gate keeps the run off the gate at its own layer and costs no area, so jumpers go first
# and diodes take what they leave. On the closure placement jumpers cleared 361 of the 517 nets, and with the
# pin buffers below the diodes fell from 2,970 to 905. Release build 3 had met 65,534 overflow on met5 in the
# incremental route after jumpers. The closure placement showed none.
check_antennas -report_file $reports/grt_antennas_global.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 10 -jumper_only
check_antennas -report_file $reports/grt_antennas_jumpers.rpt

# PIN BUFFERS
# SRAM inputs sit on met3 and met4 at the macro edge, and the jumpers leave the long wire into them hanging on
# 0.06 um2, which took up to 54 diodes a net. A violating SRAM or partition input with 0.5 ns of setup slack
# gets a buf_2 beside it that drives the pin alone, and the wire into the buffer gets its jumpers.
set pin_nets [block_pin_nets [antenna_violations $reports/grt_antennas_jumpers.rpt] 0.5]
puts "grt: [llength $pin_nets] nets into SRAM and partition pins buffered"
add_antenna_cells [antenna_violations $reports/grt_antennas_jumpers.rpt] $pin_nets grt_pin
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 10 -jumper_only
check_antennas -report_file $reports/grt_antennas_buffers.rpt

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10 -diode_only
global_connect
check_antennas -report_file $reports/grt_antennas.rpt

# ELECTRICAL REPAIR AFTER THE DIODES
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20
repair_and_reroute $reports/grt_usage_antenna.rpt 1
check_placement -verbose
check_antennas -report_file $reports/grt_antennas_final.rpt

# TIMING WITH ROUTE PARASITICS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap input_pins} -digits 3 > $reports/grt_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 3 > $reports/grt_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -sort_by_slack -digits 3 > $reports/grt_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_design_area

set summary [open $reports/grt_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s  setup WNS %.3f  TNS %.3f  hold WNS %.3f  hold TNS %.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $summary

write_db $build/7_grt.odb
write_guides $build/7_grt.guide
