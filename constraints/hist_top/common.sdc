# The mode file sets mode (func, shift or capture), clk_period and pclk_period before sourcing this one.

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
if {$mode eq "func"} {
    set_clock_uncertainty -setup 0.40 [get_clocks clk]
    set_clock_uncertainty -setup 1.20 [get_clocks pclk]
} else {
    set_clock_uncertainty -setup 1.50 [get_clocks {clk pclk}]
}
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10% and every SRAM path is an estimate.
set sram_masters [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# The partition's timing view gives the setup check of each input without the partition's own 5% on the paths
# behind it, so the top read +0.193 ns on u_lane3/cfg_rebase_min[5] where flat timing of both netlists found
# -0.070 ns (make signoff at commit 9ce5bac). With the late derate on the view's checks the top reads -0.069 ns
# there, and +0.113 ns on u_lane2/cfg_rebase_min[6] against +0.132 ns in flat timing.
set lane_masters [get_lib_cells -quiet */hist_lane]
if {[llength $lane_masters] > 0} {
    set_timing_derate -late 1.05 -cell_check $lane_masters
}

# TEST CONTROLS
# Hold test_mode and scan_en per mode, so the scan muxes and the reset bypass are timed only where they are used.
switch $mode {
    func {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# ELECTRICAL
# The SRAM views limit address and mask slew to 0.04 ns, which no cell can drive over a channel, and a limit
# on a macro pin is refused here. Those pins are held to the standard cells' own 1.5 ns limit in the SDC, and
# to 0.5 ns by the flow's run-time copies of the views.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# PORT GROUPS
set timestamp_in [get_ports {ts*_valid ts*_zone[*] ts*_code[*]}]
set timestamp_out [get_ports ts*_ready]
set stream_in [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set sync_in [get_ports {sync_subframe sync_frame}]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18]}]
set pclk_scan_in [get_ports {scan_in[19]}]
set pclk_scan_out [get_ports {scan_out[19]}]

if {$mode eq "func"} {

    # TIMESTAMP LANES
    set_input_delay {*}$clk_outside -max 8.7 $timestamp_in
    set_input_delay {*}$clk_outside -min 0.0 $timestamp_in
    set_output_delay {*}$clk_outside -max 8.7 $timestamp_out
    set_output_delay {*}$clk_outside -min 0.0 $timestamp_out

    # READOUT STREAM
    set_input_delay {*}$clk_outside -max 5.3 $stream_in
    set_input_delay {*}$clk_outside -min 0.0 $stream_in
    set_output_delay {*}$clk_outside -max 5.3 $stream_out
    set_output_delay {*}$clk_outside -min 0.0 $stream_out

    # SUBFRAME SYNC
    set_input_delay {*}$clk_outside -max 6.7 $sync_in
    set_input_delay {*}$clk_outside -min 0.0 $sync_in

    # APB
    set_input_delay {*}$pclk_outside -max 18.0 $apb_in
    set_input_delay {*}$pclk_outside -min 0.0 $apb_in
    set_output_delay {*}$pclk_outside -max 18.0 $apb_out
    set_output_delay {*}$pclk_outside -min 0.0 $apb_out

    # SCAN PORTS
    # The chains carry nothing while scan_en is 0, and flat timing times them across both levels in the test
    # modes. The clk ports keep a quarter of the period each way and the pclk ports half, so that they stay
    # timed without an exception. Half a period failed on scan_out[14] by 0.18 ns after routing, since the last
    # flop of a u_lane3 chain reaches it across the die and the partitions are clocked 0.28 ns after the top.
    set_input_delay {*}$clk_outside -max 3.3 $clk_scan_in
    set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
    set_output_delay {*}$clk_outside -max 3.3 $clk_scan_out
    set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
    set_input_delay {*}$pclk_outside -max 20.0 $pclk_scan_in
    set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_in
    set_output_delay {*}$pclk_outside -max 20.0 $pclk_scan_out
    set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_out

    # RESETS
    # Both resets are asserted asynchronously and released through reset_sync. Each is referred to its own
    # clock only to keep it constrained, and the bound below replaces the cycle check.
    set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
    set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
    set_max_delay -ignore_clock_latency 13.333 -from [get_ports {rst_n presetn}]
    # Hold is not checked on the asynchronous assertion, because reset_sync times the release.
    set_false_path -hold -from [get_ports {rst_n presetn}]

    # APB CROSSINGS
    # The bridge passes held registers by a four-phase handshake through two-flop synchronizers. The holding
    # registers are stable for more than two clk cycles before the clk side uses them, and the response
    # registers for two pclk cycles. The same bounds cover clk_rst_n into the pclk side reset synchronizer.
    set_max_delay -ignore_clock_latency 26.7 -from [get_clocks pclk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency 80.0 -from [get_clocks clk] -to [get_clocks pclk]
    # Hold is not checked between the unrelated clocks, because the synchronizers absorb any arrival.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

} else {

    # TESTER PORTS
    # In the test modes the tester drives every port, the resets included, at 25 ns against the 50 ns clocks.
    set clk_test_in [concat $timestamp_in $stream_in $sync_in $clk_scan_in [get_ports rst_n]]
    set clk_test_out [concat $timestamp_out $stream_out $clk_scan_out]
    set pclk_test_in [concat $apb_in $pclk_scan_in [get_ports presetn]]
    set pclk_test_out [concat $apb_out $pclk_scan_out]
    set_input_delay {*}$clk_outside -max 25.0 $clk_test_in
    set_input_delay {*}$clk_outside -min 0.0 $clk_test_in
    set_output_delay {*}$clk_outside -max 25.0 $clk_test_out
    set_output_delay {*}$clk_outside -min 0.0 $clk_test_out
    set_input_delay {*}$pclk_outside -max 25.0 $pclk_test_in
    set_input_delay {*}$pclk_outside -min 0.0 $pclk_test_in
    set_output_delay {*}$pclk_outside -max 25.0 $pclk_test_out
    set_output_delay {*}$pclk_outside -min 0.0 $pclk_test_out

    # RESET PINS TO THE APB OUTPUTS
    # test_mode passes both reset pins straight to the reset of the bridge's pclk side, which forces apb_pready
    # and apb_pslverr high and clears apb_prdata, so the pins reach those outputs through gates alone. The test
    # program must change a reset pin at least one cycle before it strobes the APB outputs ("Interface of
    # hist_top", section Scan), and these paths get two cycles. The scan shift bench holds its tester to that
    # rule with tests/scan_shift/reset_strobe_check.sv, which fails on a strobe at the first pclk edge after
    # a change.
    set_multicycle_path -setup 2 -from [get_ports {rst_n presetn}] -to $apb_out
    set_multicycle_path -hold 1 -from [get_ports {rst_n presetn}] -to $apb_out
}
