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
# The top's functional SDC as signoff reads it, then the limits over it: the period must agree, and the
# uncertainties and the timestamp budgets are set again from the limits.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/hist_top/func.sdc
if {![info exists clk_outside]} {
    cannot_run "constraints/hist_top/func.sdc no longer sets clk_outside"
}
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(FLAT_PERIOD)) > 0.0005} {
    cannot_run "the SDC gives clk a period of $period ns, the limits $::env(FLAT_PERIOD) ns"
}
set_clock_uncertainty -setup $::env(FLAT_UNCERTAINTY_SETUP) [get_clocks clk]
set_clock_uncertainty -hold $::env(FLAT_UNCERTAINTY_HOLD) [get_clocks clk]
set_input_delay {*}$clk_outside -max $::env(FLAT_TS_INPUT) [get_ports {ts*_valid ts*_zone[*] ts*_code[*]}]
set_output_delay {*}$clk_outside -max $::env(FLAT_TS_OUTPUT) [get_ports ts*_ready]

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    source $::env(FLAT_CASE)
}

set paths [open $paths_file w]
puts $paths "Flat timing of hist_top, $check at $corner, $::env(FLAT_CLOCKS) clocks"
close $paths
report_parasitic_annotation >> $paths_file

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

# CLOCK ARRIVAL
# Late arrivals for setup and early ones for hold, at the active edge of each group's clock pins.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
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

close $results
