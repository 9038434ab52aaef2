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
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TIMESTAMP LINK
set timestamp_in [get_ports {ts_valid ts_zone[*] ts_code[*]}]
set timestamp_out [get_ports ts_ready]
if {$mode eq "func"} {
    set timestamp_ns 10.0
} else {
    set timestamp_ns 26.3
}
set_input_delay {*}$outside -max $timestamp_ns $timestamp_in
set_input_delay {*}$outside -min 0.0 $timestamp_in
set_output_delay {*}$outside -max $timestamp_ns $timestamp_out
set_output_delay {*}$outside -min 0.0 $timestamp_out

# STATE MEMORY READ PORT
set_input_delay {*}$outside -max 0.80 [get_ports {st_rd_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {st_rd_data[*]}]
set_output_delay {*}$outside -max 0.70 [get_ports {st_rd_en st_rd_addr[0]}]
set_output_delay {*}$outside -max 0.90 [get_ports {st_rd_addr[1] st_rd_addr[2] st_rd_addr[3]}]
set_output_delay {*}$outside -max 0.95 [get_ports {st_rd_addr[4] st_rd_addr[5] st_rd_addr[6] st_rd_addr[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {st_rd_en st_rd_addr[*]}]

# STATE MEMORY WRITE PORT
set_output_delay {*}$outside -max 1.40 [get_ports {st_wr_en st_wr_addr[*] st_wr_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {st_wr_en st_wr_addr[*] st_wr_data[*]}]

# BIN BANK READ PORT
set_input_delay {*}$outside -max 0.80 [get_ports {bin_rd_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {bin_rd_data[*]}]
set_output_delay {*}$outside -max 0.70 [get_ports {bin_rd_en bin_rd_addr[0] bin_rd_addr[1]}]
set_output_delay {*}$outside -max 0.90 [get_ports {bin_rd_addr[2] bin_rd_addr[3] bin_rd_addr[4] bin_rd_addr[5] bin_rd_addr[6]}]
set_output_delay {*}$outside -max 0.95 [get_ports {bin_rd_addr[7] bin_rd_addr[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bin_rd_en bin_rd_addr[*]}]

# BIN BANK WRITE PORT
set_output_delay {*}$outside -max 1.40 [get_ports {bin_wr_en bin_wr_addr[*] bin_wr_mask[*] bin_wr_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bin_wr_en bin_wr_addr[*] bin_wr_mask[*] bin_wr_data[*]}]

# RESET
# In the test modes the top's reset synchronizer passes its pin straight through, so the tester's timing applies.
if {$mode eq "func"} {
    set reset_ns 4.5
} else {
    set reset_ns 29.5
}
set_input_delay {*}$outside -max $reset_ns [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# REGISTER FILE AND SEQUENCER
set top_in [get_ports {cfg_* ctl_*}]
set_input_delay {*}$outside -max 4.5 $top_in
set_input_delay {*}$outside -min 0.0 $top_in
set_output_delay {*}$outside -max 4.5 [get_ports sts_*]
set_output_delay {*}$outside -min 0.0 [get_ports sts_*]

# READOUT
set_input_delay {*}$outside -max 4.7 [get_ports ro_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ro_ready]
set_output_delay {*}$outside -max 5.2 [get_ports {ro_valid ro_data[*] ro_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {ro_valid ro_data[*] ro_last}]

# SCAN
if {$mode eq "func"} {
    set scan_ns 4.5
} else {
    set scan_ns 29.5
}
set_input_delay {*}$outside -max $scan_ns [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_ns [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
