# CLOCK
create_clock -name clk -period $period [get_ports clk]
if {$mode eq "func"} {
    set_clock_uncertainty -setup 0.40 [get_clocks clk]
} else {
    set_clock_uncertainty -setup 1.50 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Hold test_mode and scan_en per mode, so the scan muxes are timed only in the mode that uses them.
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
set data_inputs [get_ports {rst_n test_mode scan_en scan_in[*] ts_valid ts_zone[*] ts_code[*] cfg_* ctl_* bin_rd_data[*] st_rd_data[*] ro_ready}]
# The views for the top are written with an undriven clock port, because write_timing_model adds the driver into every arc.
if {[info exists ::hist_lane_view] && $::hist_lane_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 $data_inputs
} else {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [concat $data_inputs [get_ports clk]]
}
# Output loads are the largest that the top's layout hangs on each group of pins, rounded up: release 1.1's final
# layout, and the routed 2.0 top for the bin bank's write port (28.8 fF at u_lane1/bin_wr_data[31]), the status
# flags (0.329 pF at u_lane1/sts_rebase_busy) and the readout outputs (0.244 pF at u_lane2/ro_data[21]).
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {st_rd_en st_rd_addr[*] bin_rd_en bin_rd_addr[*]}]
set_load 0.030 [get_ports bin_wr_*]
set_load 0.100 [get_ports st_wr_*]
set_load 0.150 [get_ports ts_ready]
set_load 0.340 [get_ports sts_*]
set_load 0.175 [get_ports {scan_out[*]}]
set_load 0.250 [get_ports {ro_valid ro_data[*] ro_last}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BUDGETS
# Each group's budget splits the measured path between the top and the partition so that both sides keep the
# margins of the specification (Partition budgets): 0.05 ns for setup at ss and 0.02 ns for hold at ff. The
# figures come from the budget check on a routed 2.0 top (specification, Partition budgets, Derivation). A
# negative -min gives the top that much hold room, which the partition pays from its own shortest path.

# TIMESTAMP LINK
set timestamp_in [get_ports {ts_valid ts_zone[*] ts_code[*]}]
set timestamp_out [get_ports ts_ready]
if {$mode eq "func"} {
    set timestamp_ns 10.05
} else {
    set timestamp_ns 26.5
}
set_input_delay {*}$outside -max $timestamp_ns $timestamp_in
set_input_delay {*}$outside -min -0.11 $timestamp_in
set_output_delay {*}$outside -max $timestamp_ns $timestamp_out
set_output_delay {*}$outside -min 0.0 $timestamp_out

# MEMORY READ PORTS
# The negative -min budgets on the memory ports give the top's short paths into the collars and the SRAM pins
# their hold margin at ff, where the partition has delay to spare.
# The bin banks' read registers sit on a gated read clock 0.7 ns after the partitions' registers, which their
# data budget carries.
set_input_delay {*}$outside -max 1.80 [get_ports {st_rd_data[*]}]
set_input_delay {*}$outside -max 2.6 [get_ports {bin_rd_data[*]}]
set_input_delay {*}$outside -min -0.08 [get_ports {st_rd_data[*] bin_rd_data[*]}]
set_output_delay {*}$outside -max 2.84 [get_ports {st_rd_en bin_rd_en}]
set_output_delay {*}$outside -min -0.30 [get_ports {st_rd_en bin_rd_en}]
set_output_delay {*}$outside -max 2.8 [get_ports {st_rd_addr[*] bin_rd_addr[*]}]
set_output_delay {*}$outside -min -0.26 [get_ports {st_rd_addr[*] bin_rd_addr[*]}]

# MEMORY WRITE PORTS
set_output_delay {*}$outside -max 3.5 [get_ports {st_wr_en st_wr_addr[*] st_wr_data[*] bin_wr_en bin_wr_addr[*] bin_wr_mask[*] bin_wr_data[*]}]
set_output_delay {*}$outside -min -0.22 [get_ports {st_wr_en st_wr_addr[*] st_wr_data[*] bin_wr_en bin_wr_addr[*] bin_wr_mask[*] bin_wr_data[*]}]

# RESET
# In the test modes the top's reset synchronizer passes its pin straight through, so the tester's timing applies.
if {$mode eq "func"} {
    set reset_ns 5.2
} else {
    set reset_ns 31.5
}
set_input_delay {*}$outside -max $reset_ns [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# REGISTER FILE AND SEQUENCER
# The scale and the rebase minimum feed long paths in the partition and keep the shorter budget.
set command_in [get_ports {ctl_* cfg_enable cfg_init_origin[*] cfg_ambient_shift[*]}]
set_input_delay {*}$outside -max 5.2 $command_in
set_input_delay {*}$outside -min -0.05 $command_in
set_input_delay {*}$outside -max 4.5 [get_ports {cfg_scale[*] cfg_rebase_min[*]}]
set_input_delay {*}$outside -min -0.05 [get_ports {cfg_scale[*] cfg_rebase_min[*]}]

# The status flags leave from registers, and the top takes most of the period for the sequencer's decision and
# the lane_start registers up to 2.3 mm away.
set_output_delay {*}$outside -max 10.6 [get_ports sts_*]
set_output_delay {*}$outside -min -0.03 [get_ports sts_*]

# READOUT
set_input_delay {*}$outside -max 5.2 [get_ports ro_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ro_ready]
set_output_delay {*}$outside -max 6.8 [get_ports ro_valid]
set_output_delay {*}$outside -min 0.0 [get_ports ro_valid]
set_output_delay {*}$outside -max 5.27 [get_ports {ro_data[*] ro_last}]
set_output_delay {*}$outside -min -0.03 [get_ports {ro_data[*] ro_last}]

# SCAN
# The scan pins carry nothing in the functional mode, and their paths across both levels are timed in the shift
# and capture modes by flat timing, so the functional delays below only keep the ports constrained.
if {$mode eq "func"} {
    set scan_ns 4.5
} else {
    set scan_ns 29.5
}
set_input_delay {*}$outside -max $scan_ns [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.14 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_ns [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
