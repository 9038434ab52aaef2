set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set results [open $::env(FIGURES_OUT) w]
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc cannot_run {message} {
    puts $::results "error $message"
    close $::results
    exit 2
}

# LIBRARIES
# One corner a session, with the SRAMs' typical views from the run-time copy that the layout used.
set inputs [list $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib $build/10_final.odb $build/${level}_$corner.spef \
    constraints/$level/$mode.sdc]
foreach name $sram_names {
    lappend inputs $::env(TOP_BUILD)/lib/${name}_TT_1p8V_25C.lib
}
if {$level eq "hist_top"} {
    lappend inputs $::env(LANE_BUILD)/hist_lane_$corner.lib
}
foreach path $inputs {
    if {![file exists $path] || [file size $path] == 0} {
        cannot_run "no $path"
    }
}
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach name $sram_names {
    read_liberty $::env(TOP_BUILD)/lib/${name}_TT_1p8V_25C.lib
}
if {$level eq "hist_top"} {
    read_liberty $::env(LANE_BUILD)/hist_lane_$corner.lib
}

# FINAL DATABASE
read_db $build/10_final.odb
read_spef $build/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
puts $results "session $level $mode $corner [file normalize $build/10_final.odb]"

# PINS
# Pin centres in um from the die's lower-left corner, with the edge that each pin touches.
if {$mode eq "func" && $corner eq "ss_100C_1v60"} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax] - [$die xMin]) / $units}]
    set height [expr {double([$die yMax] - [$die yMin]) / $units}]
    puts $results "die $level $width $height"
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set shapes [$term getBPins]
        if {[llength $shapes] != 1} {
            cannot_run "[$term getName] has [llength $shapes] pin shapes"
        }
        set boxes [[lindex $shapes 0] getBoxes]
        if {[llength $boxes] != 1} {
            cannot_run "[$term getName] has [llength $boxes] boxes"
        }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax] - 2 * [$die xMin]) / double($units) / 2}]
        set y [expr {([$box yMin] + [$box yMax] - 2 * [$die yMin]) / double($units) / 2}]
        if {[$box yMin] <= [$die yMin]} {
            set side south
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        } elseif {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } else {
            cannot_run "[$term getName] touches no die edge"
        }
        puts $results [format "pin %s %s %s %s %s %.3f %.3f" $level [$term getName] [string tolower [$term getIoType]] \
            $side [[$box getTechLayer] getName] $x $y]
    }
}

# PORT GROUPS
# The worst slack of each group, setup at ss and hold at ff; tt gives clock arrivals only.
switch -glob $corner {
    ss_* { set check setup; set delay max }
    ff_* { set check hold; set delay min }
    default { set check "" }
}

proc worst_end {args} {
    set ends [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return ""
    }
    return [lindex $ends 0]
}

proc group_slack {kind name direction ports} {
    if {[llength $ports] == 0} {
        cannot_run "group $name has no ports"
    }
    set end [worst_end [expr {$direction eq "in" ? "-from" : "-to"}] $ports]
    if {$end eq ""} {
        puts $::results "$kind $::level $::mode $::corner $::check $name none"
        return
    }
    set pin [expr {$direction eq "in" ? [get_property $end startpoint] : [get_property $end endpoint]}]
    puts $::results [format "%s %s %s %s %s %s %.4f %s" $kind $::level $::mode $::corner $::check $name \
        [get_property $end slack] [get_full_name $pin]]
}

# Partition pins by their budget, as the partition's SDC and the specification's partition budgets group them
set lane_groups {
    timestamp_in in {ts_valid ts_zone[*] ts_code[*]}
    timestamp_out out {ts_ready}
    state_read_data in {st_rd_data[*]}
    bin_read_data in {bin_rd_data[*]}
    read_enable out {st_rd_en bin_rd_en}
    read_address out {st_rd_addr[*] bin_rd_addr[*]}
    write out {st_wr_* bin_wr_*}
    configuration_in in {cfg_scale[*] cfg_rebase_min[*]}
    command_in in {ctl_* cfg_enable cfg_init_origin[*] cfg_ambient_shift[*]}
    status_out out {sts_*}
    readout_in in {ro_ready}
    readout_valid out {ro_valid}
    readout_data out {ro_data[*] ro_last}
    reset_in in {rst_n}
    scan_in in {scan_in[*]}
    scan_out out {scan_out[*]}
}
if {$level eq "hist_top"} {
    set port_groups {
        timestamp_in in {ts*_valid ts*_zone[*] ts*_code[*]}
        timestamp_out out {ts*_ready}
        stream_in in {m_axis_tready}
        stream_out out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
        sync_in in {sync_subframe sync_frame}
        apb_in in {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
        apb_out out {apb_prdata[*] apb_pready apb_pslverr}
        scan_in in {scan_in[*]}
        scan_out out {scan_out[*]}
        resets in {rst_n presetn}
    }
} else {
    set port_groups $lane_groups
}
set claimed {}
if {$check ne ""} {
    foreach {name direction patterns} $port_groups {
        set ports [get_ports -quiet $patterns]
        lappend claimed {*}[lmap port $ports {get_full_name $port}]
        group_slack port $name $direction $ports
    }
}

# Every signal port is in one group, so a new port cannot go unreported.
set exempt {clk pclk test_mode scan_en VDD VSS}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$check ne "" && $name ni $claimed && $name ni $exempt} {
        cannot_run "port $name is in no group"
    }
}

# CLOCK CROSSINGS IN TEST MODE
# The test modes time clk and pclk as one clock, so the paths between them rest on their phase at the pins.
if {$level eq "hist_top" && $mode ne "func" && $check ne ""} {
    foreach {from to} {pclk clk clk pclk} {
        set end [worst_end -from [get_clocks $from] -to [get_clocks $to]]
        if {$end eq ""} {
            cannot_run "no $check path from $from to $to in $mode"
        }
        puts $results [format "crossing %s %s %s %s %s %.4f %s %s" $mode $corner $check $from $to \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
}

# CELLS OF THE CLOCK TREE AND OF REPAIR
# Instances by the name that the flow's stage gave them, and every clock buffer and diode by master. The
# cells of the spare islands (spare_<island>_<kind>) are counted apart, before any other class.
if {$level eq "hist_top" && $mode eq "func" && $corner eq "ss_100C_1v60"} {
    set classes {
        spare_ spare
        clk_spine_ spine
        clk_lane_delay_ lane_delay
        clk_delay_ tree_delay
        clock_split_ leaf_split
        clk_far_feed far_feed
        clk_far_leaf far_leaf
        far_leaf_hold far_leaf_hold
        long_net_driver long_net_driver
        long_net_repeater long_net_repeater
        eco_diode_buffer_ diode_buffer
        _diode_buffer_ diode_buffer
    }
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        regsub {^sky130_fd_sc_hd__} $master {} master
        set class ""
        foreach {prefix label} $classes {
            if {[string first $prefix $name] >= 0} {
                set class $label
                break
            }
        }
        if {$class eq "" && [regexp {^(clkbuf|clkinv|clkdlybuf|dlygate|diode)} $master]} {
            set class other
        }
        if {$class ne ""} {
            dict incr counts "$class $master"
        }
    }
    dict for {key count} $counts {
        puts $results "cells $key $count"
    }
}

# CLOCK ARRIVALS
# Rise arrivals at each register's clock pin with the derates removed, in the functional mode at every corner.
if {$mode eq "func"} {
    unset_timing_derate
    set period [get_property [get_clocks clk] period]
    puts $results "period $level clk $period"

    proc is_macro {pin} {
        set cell [get_cells -of_objects $pin]
        return [expr {[get_property $cell ref_name] in [concat $::sram_names hist_lane]}]
    }

    proc summary {kind name times} {
        if {[llength $times] == 0} {
            cannot_run "no clock arrivals for $kind $name"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $::results [format "%s %s %s %s %d %.4f %.4f %.4f" $kind $::level $::corner $name [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        return $mean
    }

    set collar_registers {}
    foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
        set times {}
        set by_instance {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[is_macro $pin]} continue
            set time [get_property $pin arrival_max_rise]
            set name [get_full_name $pin]
            lappend times $time
            dict set by_instance $name $time
            if {[regexp {^(u_(?:bin|state)_collar[0-3])/(dout0_q|rd_data)\[} $name -> collar register]} {
                dict lappend collar_registers "$collar [dict get {dout0_q capture rd_data read} $register]" $time
            }
        }
        set mean [summary arrival $clock $times]

        # Registers far from the mean, counted by the unit that holds them
        set far {}
        dict for {name time} $by_instance {
            if {abs($time - $mean) <= 0.5} continue
            set unit [lindex [split $name /] 0]
            dict lappend far $unit $time
        }
        dict for {unit late} $far {
            puts $results [format "far %s %s %s %s %d %.4f %.4f" $level $corner $clock $unit [llength $late] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
        }
    }

    if {$level eq "hist_top"} {
        # SRAM and partition clock pins
        set sram_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] \
            -filter "lib_pin_name =~ clk*"]
        summary arrival sram_clk [lmap pin $sram_pins {get_property $pin arrival_max_rise}]
        foreach lane $lanes {
            puts $results [format "clock_pin %s %s %s %.4f" $level $corner $lane \
                [get_property [get_pins $lane/clk] arrival_max_rise]]
        }

        # Collar capture and read registers
        foreach collar {u_bin_collar0 u_bin_collar1 u_bin_collar2 u_bin_collar3
            u_state_collar0 u_state_collar1 u_state_collar2 u_state_collar3} {
            foreach kind {capture read} {
                if {![dict exists $collar_registers "$collar $kind"]} {
                    cannot_run "no $kind registers in $collar"
                }
                summary collar_$kind $collar [dict get $collar_registers "$collar $kind"]
            }
        }
    }
}

close $results
