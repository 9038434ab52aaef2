set build $::env(LANE_BUILD)
file mkdir $build/reports
source flow/common/eco_steps.tcl

# CORNERS
define_corners ss ff
read_liberty -corner ss $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $::env(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

set source $::env(ECO_SOURCE)
set result $::env(ECO_RESULT)
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc constraints/hist_lane/func.sdc
source flow/hist_lane/rc.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}]
# Slow delay cells, as at the tree stage
set_dont_use [get_lib_cells {sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s6s_1}]
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# PORT REGISTERS
set port_registers {}
set inputs [lmap port [all_inputs -no_clocks] { if {[get_full_name $port] in {scan_en test_mode}} continue; set port }]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $endpoint]] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
unset_case_analysis [get_ports {scan_en test_mode}]

# EXTRACTED PARASITICS
# The round reads the parasitics extracted from the database it starts from, with the rules of sign-off, so that
# its electrical and clock checks see the wires and diodes of the previous routing as sign-off will.
read_spef -corner ss $build/${source}_ss_100C_1v60.spef
read_spef -corner ff $build/${source}_ff_n40C_1v95.spef

# LATE CLOCK PATHS
# Sign-off holds every port register to within 0.3 ns of the mean arrival. For each port register more than
# 0.25 ns after the mean at ss, the nearest cell on its clock path that has a stronger size is upsized. Behind
# the FIFO entries' clock gates the leaves are clkbuf_16 already, but the gate (sdlclkp_1) drives a clkbuf_16
# with a slow edge, and its _4 size takes 0.17 ns off.
set stronger {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_4
    sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4
}

proc late_cells {port_registers stronger summary} {
    lassign [::clock_arrival::measure clk] clock latencies means
    set mean [dict get $means ss]
    set cells {}
    set late 0
    set worst 0
    dict for {pin corners} $latencies {
        set register [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $port_registers $register]} continue
        set offset [expr {abs([dict get $corners ss] - $mean)}]
        set worst [expr {max($worst, $offset)}]
        if {[dict get $corners ss] - $mean < 0.25e-9} continue
        incr late
        set sink $pin
        while {1} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
            if {$driver eq ""} break
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[dict exists $stronger $master]} {
                dict set cells [get_full_name $cell] [dict get $stronger $master]
                break
            }
            set sink [get_pins -quiet -of_objects $cell -filter "direction == input && name == A"]
            if {$sink eq ""} {
                set sink [get_pins -quiet -of_objects $cell -filter "direction == input && name == CLK"]
            }
            if {$sink eq ""} break
        }
    }
    puts $summary [format "  mean %.3f ns at ss, worst port register %.3f ns from it, %d late, %d clock cells made stronger" \
        [expr {$mean * 1e9}] [expr {$worst * 1e9}] $late [dict size $cells]]
    return $cells
}

proc slack_line {} {
    set line ""
    foreach corner {ss ff} {
        append line [format "  %s setup %.3f hold %.3f" $corner [sta::worst_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner]]
    }
    return $line
}

# REPAIR
# A round with no pin over its slew or capacitance limit, no late or slow clock pin to strengthen and setup
# above its margin writes its database unchanged. Otherwise it repairs, routes again and repairs antennas, and the next round judges that
# routing on its own extraction. Changes made by the last round are judged by sign-off alone.
set summary [open $build/reports/${result}_summary.txt w]
set report $build/reports/${result}_electrical.rpt
report_check_types -max_slew -max_capacitance -violators -scene ss > $report
set violators [regexp -all {VIOLATED} [read [set channel [open $report]]]]
close $channel
puts $summary "$source, extracted:[slack_line]"
puts $summary "  $violators slew and capacitance checks over the limit at ss"
set cells [late_cells $port_registers $stronger $summary]

# SLOW CLOCK PINS
# Sign-off holds every register clock pin to 150 ps at tt. This session loads ss and ff only, so a register
# clock pin over 0.2 ns at ss has the cell that drives its net made stronger. On the partition of make signoff
# at commit 9ce5bac, clock pins over 0.12 ns at ss had 1.57 to 1.66 times their tt slew, so 0.2 ns at ss
# stands for at most 0.13 ns at tt. There the tree stage had put u_readout/peak_onehot[4] on a leaf 156 um
# away (clkbuf_leaf_71_clk_regs, clkbuf_8, 80 fF with a 0.30 ns input slew at tt), which reached 154 ps at tt
# (0.256 ns at ss), while every other clock pin stayed under 110 ps; the clkbuf_16 takes it to 104 ps.
set slow_pins 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.2} continue
    incr slow_pins
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[dict exists $stronger $master]} {
        dict set cells [get_full_name $cell] [dict get $stronger $master]
    }
}
puts $summary [format "  %d register clock pins over 0.2 ns at ss" $slow_pins]

# SETUP
# A round also repairs setup when the extraction leaves less than 0.05 ns at ss. The repair round before it
# judged setup on global-route estimates, and the wires it routes again can come back longer: in run
# lane-spares-1 it upsized u_rebase/u_calc/_6385_ (xor2_1 to xor2_2) on a net of 36 fF at -0.025 ns, the
# routed net came back at 63 fF, and the extraction read -0.111 ns at ss.
set setup [sta::worst_slack -max -scene ss]
set repair_setup [expr {$setup < 0.05}]
if {$repair_setup} {
    puts $summary [format "  setup %.3f ns at ss, under the 0.05 ns margin: setup repair" $setup]
}
close $summary

if {$violators > 0 || [dict size $cells] > 0 || $repair_setup} {
    set before [cell_snapshot]

    global_route -start_incremental
    dict for {cell master} $cells {
        replace_cell $cell $master
    }
    repair_design -slew_margin 10 -cap_margin 10
    if {$repair_setup} {
        repair_timing -setup -setup_margin 0.05 -repair_tns 100
    }
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

    legalize_changed $before
    set touched [changed_nets $before]
    release_wires $touched
    puts "hist_lane: [dict size $touched] nets routed again"
    global_connect
    global_route -end_incremental

    # DETAILED ROUTE AND ANTENNAS
    set route_options [list -verbose 1 -output_drc $build/reports/${result}_drc.rpt]
    detailed_route {*}$route_options
    for {set pass 1} {$pass <= 3} {incr pass} {
        if {[check_antennas] == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
        global_connect
        detailed_route {*}$route_options
    }
}

check_antennas -report_file $build/reports/${result}_antennas.rpt
if {![design_is_routed]} {
    error "hist_lane: nets are left unrouted after the clock round"
}

write_db $build/$result.odb
