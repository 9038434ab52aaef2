source flow/hist_top/views.tcl
source flow/hist_top/clock.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/6_cts.odb
read_views
set ::clock_tree_built 1
read_sdc constraints/hist_top/func.sdc
set_parasitics
set block [ord::get_db_block]
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met5 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PARTITION CLOCK BALANCE
# The tree stage balances each partition pin on placement estimates, which read the partition chain 0.37 ns
# later than extraction did in release build 2. There the partitions' registers saw the clock 0.66 to 0.84 ns
# ahead of the top's, and every path from the top into a partition lost that much. On global-route parasitics,
# which came within 0.15 ns of extraction on these nets, each partition pin is delayed until its registers (pin
# plus the view's insertion delay) see the clock with the mean of the top's registers. This runs as a stage of
# its own, because repair after these edits in one session stopped on an inconsistent parasitics state
# (EST-0104), even after a new global route.
# On the final extraction of release 1.1 the partitions' registers still saw the clock 0.28 ns (without
# derates) ahead of the mean of the top's registers, after this stage had put them within 0.1 ns of it on
# global-route parasitics. The inputs of the partitions paid for that in their budgets, so each partition is
# aimed that much after the top's mean.
set partition_lag 0.28
pin_access
set balance [open $reports/balance.rpt w]
for {set round 1} {$round <= 4} {incr round} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set top_mean [mean_arrival [top_register_pins] arrival_max_rise]
    puts $balance [format "round %d  top registers, mean arrival at ss %.3f ns" $round $top_mean]
    set lags {}
    foreach pin [get_pins u_lane*/clk] {
        set lane [get_full_name [get_cells -of_objects $pin]]
        set arrival [expr {[get_property $pin arrival_max_rise] + [dict get $lane_insertion ss]}]
        puts $balance [format "round %d  %-8s registers at %.3f ns" $round $lane $arrival]
        set lag [expr {$top_mean + $partition_lag - $arrival}]
        if {[delay_cell_for $lag] ne ""} {
            dict set lags $lane $lag
        }
    }
    if {[dict size $lags] == 0} break
    dict for {lane lag} $lags {
        delay_ahead_of [$block findInst clk_feed_$lane] $lag clk_lane_delay
    }
    global_connect
    detailed_placement
}
close $balance
check_placement -verbose

write_db $build/6_1_balance.odb
