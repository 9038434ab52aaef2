set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set results [open $::env(FLAT_RESULTS) w]
set paths_file $::env(FLAT_PATHS)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc cannot_run {message} {
    puts $::results "error $message"
    close $::results
    exit 2
}

# LIBRARIES
# The SRAMs have only a typical view, which is read at every corner.
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set inputs [list $lib_dir/sky130_fd_sc_hd__$corner.lib $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)]
foreach name $sram_names {
    lappend inputs $sram_dir/${name}_TT_1p8V_25C.lib
}
foreach path $inputs {
    if {![file exists $path]} {
        cannot_run "no $path"
    }
}
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
foreach name $sram_names {
    read_liberty $sram_dir/${name}_TT_1p8V_25C.lib
}

# NETLISTS
# The lane's own netlist is read ahead of the top, so each hist_lane instance links to it and not to a view.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hist_top
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        cannot_run "$lane is not linked to the hist_lane netlist"
    }
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The top's SDC of the mode as signoff reads it, then the limits over it: the periods must agree, and the
# uncertainties and port budgets are set again from the limits.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/hist_top/$mode.sdc
if {![info exists clk_outside]} {
    cannot_run "constraints/hist_top/$mode.sdc no longer sets clk_outside"
}
if {$mode eq "func"} {
    set period [get_property [get_clocks clk] period]
    if {abs($period - $::env(FLAT_PERIOD)) > 0.0005} {
        cannot_run "the SDC gives clk a period of $period ns, the limits $::env(FLAT_PERIOD) ns"
    }
    set_clock_uncertainty -setup $::env(FLAT_UNCERTAINTY_SETUP) [get_clocks clk]
    set_clock_uncertainty -hold $::env(FLAT_UNCERTAINTY_HOLD) [get_clocks clk]
    set_input_delay {*}$clk_outside -max $::env(FLAT_TS_INPUT) [get_ports {ts*_valid ts*_zone[*] ts*_code[*]}]
    set_output_delay {*}$clk_outside -max $::env(FLAT_TS_OUTPUT) [get_ports ts*_ready]
} else {
    foreach clock {clk pclk} {
        set period [get_property [get_clocks $clock] period]
        if {abs($period - $::env(FLAT_PERIOD)) > 0.0005} {
            cannot_run "the $mode SDC gives $clock a period of $period ns, the limits $::env(FLAT_PERIOD) ns"
        }
    }
    foreach name {pclk_outside clk_test_in clk_test_out pclk_test_in pclk_test_out} {
        if {![info exists $name]} {
            cannot_run "constraints/hist_top/$mode.sdc no longer sets $name"
        }
    }
    set_clock_uncertainty -setup $::env(FLAT_UNCERTAINTY_SETUP) [get_clocks {clk pclk}]
    set_clock_uncertainty -hold $::env(FLAT_UNCERTAINTY_HOLD) [get_clocks {clk pclk}]

    # Tester ports
    lassign [split $::env(FLAT_TEST_INPUT) ,] input_min input_max
    lassign [split $::env(FLAT_TEST_OUTPUT) ,] output_min output_max
    foreach {outside inputs outputs} [list $clk_outside $clk_test_in $clk_test_out \
        $pclk_outside $pclk_test_in $pclk_test_out] {
        set_input_delay {*}$outside -max $input_max $inputs
        set_input_delay {*}$outside -min $input_min $inputs
        set_output_delay {*}$outside -max $output_max $outputs
        set_output_delay {*}$outside -min $output_min $outputs
    }
}

# Budget reference registers
foreach clock {clk pclk} {
    if {![info exists ${clock}_outside]} continue
    set outside [set ${clock}_outside]
    set at [lsearch -exact $outside -reference_pin]
    set reference none
    if {$at >= 0} {
        set reference [get_full_name [lindex $outside [expr {$at + 1}]]]
    }
    puts $results "reference $clock $reference"
}

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    source $::env(FLAT_CASE)
}

set paths [open $paths_file w]
puts $paths "Flat timing of hist_top in the $mode mode, $check at $corner, $::env(FLAT_CLOCKS) clocks"
close $paths
report_parasitic_annotation >> $paths_file

# CASE ANALYSIS
# The top's test_mode and scan_en must reach every scan enable inside the linked lanes. Spare flops have their
# scan enable on a tie cell, so they are counted apart.
proc is_tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 0} {
            return 1
        }
    }
    return 0
}

set test_mode_value [expr {$mode eq "func" ? 0 : 1}]
set scan_enable_value [expr {$mode eq "shift" ? 1 : 0}]
set unreached {}
foreach lane $lanes {
    set enables [get_pins -quiet -of_objects [get_cells $lane/*] -filter "lib_pin_name == SCE"]
    set held 0
    set tied 0
    set missed {}
    foreach pin $enables {
        if {[is_tied $pin]} {
            incr tied
        } elseif {[sta::pin_sim_logic_value $pin] eq $scan_enable_value} {
            incr held
        } else {
            set value [sta::pin_sim_logic_value $pin]
            lappend missed "[get_full_name $pin] is at $value, scan_en at $scan_enable_value"
        }
    }
    lappend unreached {*}[lrange $missed 0 2]
    if {[llength $missed] > 3} {
        lappend unreached "[expr {[llength $missed] - 3}] more scan enables of $lane are not at $scan_enable_value"
    }
    if {$held == 0} {
        lappend unreached "no scan enable of $lane is at $scan_enable_value"
    }
    puts $results "case $lane scan_en $scan_enable_value enables [llength $enables] held $held tied $tied"

    # The lane netlist may leave test_mode without a load, so the value is also read on the pin's outer net.
    set inside [get_pins -quiet -of_objects [get_nets -quiet $lane/test_mode] -filter "direction == input"]
    set outside {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $lane/test_mode]]] {
        if {![get_property $pin is_hierarchical]} {
            lappend outside $pin
        }
    }
    set held 0
    foreach pin [concat $inside $outside] {
        if {[sta::pin_sim_logic_value $pin] eq $test_mode_value} {
            incr held
        } else {
            set value [sta::pin_sim_logic_value $pin]
            lappend unreached "[get_full_name $pin] is at $value, test_mode at $test_mode_value"
        }
    }
    if {$held == 0} {
        lappend unreached "test_mode reaches no pin at or inside $lane/test_mode"
    }
    puts $results "case $lane test_mode $test_mode_value loads [llength $inside] held $held"
}
if {[llength $unreached] > 0} {
    foreach problem [lrange $unreached 0 end-1] {
        puts $results "error $problem"
    }
    cannot_run [lindex $unreached end]
}

# PATH GROUPS
proc is_sram {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
        return 0
    }
    return [expr {[get_property $cell ref_name] in $::sram_names}]
}

# Writes the worst path of one group and appends it in full to the path report.
proc worst {group lane args} {
    set ends [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $ends] == 0} {
        puts $::results "path $group $lane none"
        return
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set estimate [expr {[is_sram $start] || [is_sram $finish]}]
    puts $::results "path $group $lane [get_property $end slack] $estimate [get_full_name $start] [get_full_name $finish]"
    set paths [open $::paths_file a]
    puts $paths "\n=== $group, $lane"
    close $paths
    report_checks {*}$args -path_delay $::delay -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> $::paths_file
}

# Macros of each kind in the order of their collars, so bank n and state memory n go with u_lanen.
proc macros_of {master} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        lappend found [list [get_full_name $cell] $cell]
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set bin_banks [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set state_memories [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $bin_banks] != 4 || [llength $state_memories] != 4} {
    cannot_run "found [llength $bin_banks] bin banks and [llength $state_memories] state memories, planned 4 of each"
}

proc macro_pins {macro patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_pins -of_objects $macro -filter "lib_pin_name =~ $pattern"]
    }
    return $found
}

if {$mode eq "func"} {
    for {set n 0} {$n < 4} {incr n} {
        set lane u_lane$n
        set bank [lindex $bin_banks $n]

        # Timestamp link through the partition
        worst timestamp_in $lane -from [get_ports "ts${n}_valid ts${n}_zone[*] ts${n}_code[*]"]
        worst timestamp_out $lane -to [get_ports ts${n}_ready]

        # Bin address: state read register, the lane's window test, bin bank read enable and address
        worst bin_address $lane -through [get_pins $lane/st_rd_data[*]] -to [macro_pins $bank {addr1* csb1}]

        # Read-modify-write: bin read register, the lane's increment, BIST mux, bin bank port 0
        worst read_modify_write $lane -through [get_pins $lane/bin_rd_data[*]] \
            -to [macro_pins $bank {din0* wmask0* addr0* csb0 web0}]

        # Every path across the partition edge
        set edge_pins [get_pins $lane/* -filter "direction != internal && name != clk"]
        worst partition_edge $lane -through $edge_pins
    }
}

# CLOCK ARRIVAL
# Late arrivals for setup and early ones for hold, at the active edge of each group's clock pins.
if {$mode eq "func" && $::env(FLAT_CLOCKS) eq "propagated"} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set groups [dict create]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[is_sram $pin]} continue
        if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
            dict lappend groups $lane [get_property $pin arrival_${side}_rise]
        } else {
            dict lappend groups top [get_property $pin arrival_${side}_rise]
        }
    }
    foreach macro [concat $bin_banks $state_memories] {
        foreach pin [macro_pins $macro {clk0 clk1}] {
            dict lappend groups sram [get_property $pin arrival_${side}_rise]
        }
    }
    foreach group {u_lane0 u_lane1 u_lane2 u_lane3 top sram} {
        if {![dict exists $groups $group]} {
            puts $results "skew $group none"
            continue
        }
        set times [dict get $groups $group]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $results [format "skew %s %d %.3f %.3f %.3f" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

# SCAN CHAINS
# Each lane chain from the top's scan_in through its scan_in pin to its first flop, and from its last flop
# through its scan_out pin to the top's scan_out. A chain with no such path cannot be judged.
proc chain_path {side pin} {
    set name [get_full_name $pin]
    set lane [lindex [split $name /] 0]
    set ends [find_timing_paths -through $pin -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $ends] == 0} {
        puts $::results "scan $side $name none"
        return "no $::check path through $name"
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_property $end endpoint]
    set finish_name [get_full_name $finish]
    puts $::results "scan $side $name [get_property $end slack] $start $finish_name"
    set paths [open $::paths_file a]
    puts $paths "\n=== scan $side, $name"
    close $paths
    report_checks -through $pin -path_delay $::delay -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> $::paths_file
    if {$side eq "in"} {
        if {[string first / $start] >= 0 || ![string match $lane/* $finish_name]
            || [catch {get_property $finish lib_pin_name} lib_pin] || $lib_pin ne "SCD"} {
            return "the path through $name runs from $start to $finish_name, not from a top port to a chain flop"
        }
    } elseif {![string match $lane/* $start] || [string first / $finish_name] >= 0} {
        return "the path through $name runs from $start to $finish_name, not from a chain flop to a top port"
    }
    return ""
}

if {$mode ne "func"} {
    set unjudged {}
    foreach lane $lanes {
        foreach side {in out} {
            set chain_pins [get_pins -quiet $lane/scan_$side\[*\]]
            if {[llength $chain_pins] == 0} {
                lappend unjudged "$lane has no scan_$side pins"
            }
            foreach pin $chain_pins {
                set problem [chain_path $side $pin]
                if {$problem ne ""} {
                    lappend unjudged $problem
                }
            }
        }
    }
    if {[llength $unjudged] > 0} {
        foreach problem [lrange $unjudged 0 end-1] {
            puts $results "error $problem"
        }
        cannot_run [lindex $unjudged end]
    }

    # Whole design
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        cannot_run "no $check path in the $mode mode"
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set estimate [expr {[is_sram $start] || [is_sram $finish]}]
    puts $results "worst [get_property $end slack] $estimate [get_full_name $start] [get_full_name $finish]"
    set paths [open $paths_file a]
    puts $paths "\n=== worst of the design"
    close $paths
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        >> $paths_file
}

# PARTITION PINS
# The worst path through each lane signal pin, one search per pin. The slack property of the leaf pins beside
# a lane pin is not used, because it differed by up to 0.18 ns from the worst path through them.
foreach lane $lanes {
    set signal_pins [get_pins $lane/* \
        -filter "direction != internal && name != clk && name != test_mode && name != scan_en"]
    if {[llength $signal_pins] == 0} {
        cannot_run "$lane has no signal pins"
    }
    foreach pin $signal_pins {
        set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack]
        set slack none
        if {[llength $ends] > 0} {
            set slack [get_property [lindex $ends 0] slack]
        }
        puts $results "pin $mode $corner $check [get_full_name $pin] $slack"
    }
}

close $results
