source flow/hist_top/views.tcl
source flow/common/eco_steps.tcl
source flow/hist_top/antenna.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

# LAST SETUP REPAIR
# A scripted ECO on the antenna-clean routed database, judged on its own extraction. The repair round before
# it works on placement estimates for the nets that it changes, which came out 0.4 to 0.5 ns short on the long
# configuration nets into the partitions: its report gave +0.260 ns at ss, and sign-off then read -0.156 ns
# (make signoff at 37b9afb) and -0.224 ns (the top of that build redone at 9fe2ff2) from
# u_reg_file/cfg_rebase_min[6] into u_lane3. Paths within the margin here get larger cells only: a resize
# keeps every net and its extracted wiring, so the session's timing stays that of the routed wires, and the
# detailed route afterwards reconnects the resized cells on their nets' own guides. A database that meets
# the margin passes through unchanged.
read_db $build/8_2_antenna.odb
read_views

# NAME CLASHES
# As in the extraction, so that the SPEF names match.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# PARASITICS BEFORE CONSTRAINTS
# The SDC times the ports from the clock's register nearest the mean arrival (at_mean_arrival), which it picks
# from the arrivals in force when it is read. Read before the extracted wiring, it picked
# u_state_collar1/u_test.check_value, whose extracted late arrival at ss is 5.795 ns against 5.089 ns at the
# register nearest the mean, and every timestamp input read 0.7 ns short (u_lane2/ts_zone[3] at -0.899 ns,
# run top-antenna-repair-1). Sign-off reads the wiring first, and so does this stage.
read_spef -corner ss $build/8_2_antenna_ss_100C_1v60.spef
read_spef -corner ff $build/8_2_antenna_ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc constraints/hist_top/func.sdc
set_parasitics
puts "budgets: [apply_partition_budgets] partition pin arcs set from their budgets"

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__edfxtp_1 */sky130_fd_sc_hd__edfxbp_1}]
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met5 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set margin 0.1
set hold_margin 0.03
set summary [open $reports/eco_timing_summary.txt w]
proc timing_line {label} {
    return [format "%s  ss setup %.3f TNS %.3f  ff hold %.3f" $label [sta::worst_slack -max -scene ss] \
        [sta::total_negative_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
}
puts $summary [timing_line extracted]
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap input_pins} -digits 3 \
  > $reports/eco_timing_setup_ss_extracted.rpt

# SLEW AFTER THE ANTENNA ROUNDS
# The antenna rounds hang diodes on long nets. On a 2.0 candidate eleven of them took the buf_8-driven write
# data net into the configuration bank to 1.80 ns at ss against the 1.5 ns limit. repair_design left that
# net as it was, so each net over a limit gets a buf_4 at the centre of its loads, which then carry the
# diodes on a short wire.
report_check_types -max_slew -max_capacitance -violators > $reports/eco_timing_electrical.rpt
set over_nets {}
set file [open $reports/eco_timing_electrical.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set net [get_nets -of_objects $pin]
        dict set over_nets [get_full_name $net] $net
    }
}
close $file
puts $summary "[dict size $over_nets] nets over a slew or capacitance limit"

# REDUNDANT PIN BUFFERS
# Global route puts a buffer beside some partition input pins (lane_pin*), and the repair round can then put
# a long net driver beside that buffer, which is left driving the long net driver alone. It only adds its own
# delay, 0.2 to 0.45 ns at ss, which took eleven timestamp and enable pin sides under the budget margin in a
# release 2.1 build. On a pin short of the setup margin that keeps 0.2 ns of hold at ff it is taken out, and
# its input net drives the long net driver.
set pin_buffers {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach iterm [[$block findInst $lane] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match long_net_driver* [$driver getName]]} continue
        set feed [[$driver findITerm A] getNet]
        set buffer ""
        set loads 0
        foreach candidate [$feed getITerms] {
            if {[$candidate isOutputSignal]} {
                set buffer [$candidate getInst]
            } elseif {[$candidate isInputSignal]} {
                incr loads
            }
        }
        if {$buffer eq "" || ![string match lane_pin* [$buffer getName]] || $loads != 1} continue
        set pin [get_pins "$lane/[[$iterm getMTerm] getName]"]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "INF" || $setup >= $margin || $hold eq "INF" || $hold < 0.2} continue
        lappend pin_buffers [$buffer getName] [get_full_name $pin] $setup $hold
    }
}
puts $summary "[expr {[llength $pin_buffers] / 4}] pin buffers to take out"

# BUFFER PAIRS
# Likewise a buffer that drives only the input of another buffer beside it adds its own delay and nothing else:
# on run top-antenna-repair-2 the path into u_lane3/cfg_enable passed wire3004 (buf_16), whose only load was
# long_net_driver4416 34 um away, and resizing left that pin 0.043 ns under its budget, and the partition budget
# check read its top side at +0.022 ns against the margin of 0.05 ns. Each timestamp input passed the port's
# buffer (input*, buf_6), whose only load is a long net driver 10 to 30 um away, and u_lane2/ts_code[8] read
# +0.048 ns. A buffer whose output pin is short of the setup margin and keeps 0.2 ns of hold at ff is taken out
# when its one load is the input of a buffer within 50 um, and its input net then drives that buffer and any
# antenna diode on the net; the port so still sees one buffer input. Neither buffer of a pair may be already
# taken out, so that no path loses more than one buffer of a pair.
set taken {}
foreach {name pin setup hold} $pin_buffers {
    dict set taken $name 1
}
set pair_count 0
set reach [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    if {[dict exists $taken $name]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    set net [$output getNet]
    set feed [$input getNet]
    if {$net eq "NULL" || $feed eq "NULL" || [$net getSigType] ne "SIGNAL" || [$feed getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {![string match sky130_fd_sc_hd__buf_* [[$next getMaster] getName]] || [[$load getMTerm] getName] ne "A"} continue
    if {[dict exists $taken [$next getName]]} continue
    lassign [$output getAvgXY] found x0 y0
    lassign [$load getAvgXY] found_load x1 y1
    if {!$found || !$found_load || abs($x0 - $x1) + abs($y0 - $y1) > $reach} continue
    set pin [get_pins $name/X]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $setup >= $margin || $hold eq "INF" || $hold < 0.2} continue
    lappend pin_buffers $name "[$next getName]/A" $setup $hold
    dict set taken $name 1
    dict set taken [$next getName] 1
    incr pair_count
}
puts $summary "$pair_count buffers beside another buffer to take out"

if {[sta::worst_slack -max -scene ss] >= $margin && [sta::worst_slack -min -scene ff] >= 0 && [dict size $over_nets] == 0 \
        && [llength $pin_buffers] == 0} {
    puts $summary "setup at ss meets the margin of $margin ns and hold at ff is met, database unchanged"
    close $summary
    write_db $build/8_3_timing.odb
    exit
}

set before [cell_snapshot]
set routed_guides [snapshot_guides]
global_route -start_incremental
set rewired {}
foreach {name pin setup hold} $pin_buffers {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set feed [$input getNet]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    $input disconnect
    $output disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set rewired [$feed getName] $feed
    puts $summary "took out $name before $pin, setup [format %.3f $setup] hold [format %.3f $hold]"
}
dict for {name net} $over_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} continue
    set x 0.0
    set y 0.0
    foreach load $loads {
        lassign [sta::pin_location $load] load_x load_y
        set x [expr {$x + $load_x * 1e6 / [llength $loads]}]
        set y [expr {$y + $load_y * 1e6 / [llength $loads]}]
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name slew_repeater -net_name slew_repeater_net]
    puts $summary "$name: loads behind [get_full_name $buffer] at ([format %.1f $x], [format %.1f $y])"
}
repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
puts $summary [timing_line resized]
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap input_pins} -digits 3 \
  > $reports/eco_timing_setup_ss_resized.rpt

# HOLD AFTER THE ANTENNA ROUNDS
# The antenna rounds can lengthen or load a clock net. On run top-antenna-repair-2 the eco route's rounds put
# five diodes on clknet_4_12_0_clk_tap_reg_2_2, which also runs 420 um north to clock_split_33; its driver,
# a clkbuf_8 with 293 fF, then clocked u_state_collar1/u_test.check_value 0.40 ns after test_value on the
# neighbouring branch at ff, and sign-off read -0.019 ns of hold there in every mode. Hold at ff is
# repaired here with the repair round's margin, on the extracted wiring.
set hold_before [sta::worst_slack -min -scene ff]
if {$hold_before < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
    puts $summary [format "hold repair  ff hold %.3f before, %.3f after" $hold_before [sta::worst_slack -min -scene ff]]
    puts $summary [timing_line "hold repaired"]
}

set resized 0
dict for {name entry} $before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 2]} {
        puts $summary "resized $name [lindex $entry 2] to [[$inst getMaster] getName]"
        incr resized
    }
}
puts $summary "$resized cells resized"
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $summary "added [$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
puts $summary "$added cells added"
flush $summary

legalize_changed $before sky130_fd_sc_hd__conb_1
set touched [dict merge [changed_nets $before] $rewired]
puts $summary "[dict size $touched] nets routed again"
release_wires $touched
global_connect
end_incremental_keep_wires
restore_guides $routed_guides
unmark_congested_guides

set route_options [list -verbose 1 -output_drc $reports/eco_timing_drc.rpt -output_maze $reports/eco_timing_maze.log]
detailed_route {*}$route_options
if {![design_is_routed -verbose]} {
    error "hist_top: nets are left unrouted by the last setup repair's detailed route"
}
set left [antenna_rounds 8 eco_timing $route_options $summary]
close $summary
if {$left > 0} {
    puts "hist_top: WARNING $left nets over the antenna rule after the last setup repair, see $reports/eco_timing.rpt"
}
write_db $build/8_3_timing.odb
