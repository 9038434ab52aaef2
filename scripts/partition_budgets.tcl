set side $::env(BUDGET_SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set results [open $::env(BUDGET_OUT) w]
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set exempt {clk test_mode scan_en VDD VSS}
switch -glob $corner {
    ss_* { set check setup; set delay max }
    ff_* { set check hold; set delay min }
    default { error "no check at $corner" }
}

proc cannot_run {message} {
    puts $::results "error $message"
    close $::results
    exit 2
}

proc need {args} {
    foreach path $args {
        if {![file exists $path] || [file size $path] == 0} {
            cannot_run "no $path"
        }
    }
}

# OpenSTA gives INF or a huge number where it has no figure, which is written as none.
proc figure {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return [format %.4f $value]
}

proc signal_pins {lane direction} {
    set found {}
    foreach pin [get_pins $lane/* -filter "direction == $direction"] {
        set name [string range [get_full_name $pin] [string length $lane/] end]
        if {$name ni $::exempt} {
            lappend found $name $pin
        }
    }
    if {[llength $found] == 0} {
        cannot_run "$lane has no $direction pins"
    }
    return $found
}

# Worst path through a pin or one edge of it
proc worst_through {pin {edge ""} {from {}}} {
    set through [expr {$edge eq "" ? "-through" : "-${edge}_through"}]
    set start [expr {[llength $from] ? [list -from $from] : {}}]
    set ends [find_timing_paths {*}$start $through $pin -path_delay $::delay -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0 || [figure [get_property [lindex $ends 0] slack]] eq "none"} {
        return ""
    }
    return [lindex $ends 0]
}

proc slews {pin} {
    return [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
        figure [get_property $pin $property]
    }]
}

# LIBRARIES
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set top_build $::env(TOP_BUILD)
set lane_build $::env(LANE_BUILD)
need $lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
if {$side ne "lane"} {
    foreach name $sram_names {
        need $top_build/lib/${name}_TT_1p8V_25C.lib
        read_liberty $top_build/lib/${name}_TT_1p8V_25C.lib
    }
}
set ::clock_tree_built 1

# TOP SIDE
# For each edge at a partition pin: the top's latest (setup) or earliest (hold) arrival at an input, and the
# top's required time beyond an output, as the slack of the worst path through it plus its arrival there.
if {$side eq "top"} {
    need $lane_build/hist_lane_$corner.lib $top_build/10_final.odb $top_build/hist_top_$corner.spef \
        constraints/hist_top/$mode.sdc
    read_liberty $lane_build/hist_lane_$corner.lib
    read_db $top_build/10_final.odb
    read_spef $top_build/hist_top_$corner.spef
    read_sdc constraints/hist_top/$mode.sdc
    puts $results "session top $mode $corner $check [file normalize $top_build/10_final.odb]"
    sta::worst_slack_cmd $delay
    set scene [sta::cmd_scene]

    foreach lane $lanes {
        set clock_pin [get_pins $lane/clk]
        puts $results "clock $lane [figure [get_property $clock_pin arrival_min_rise]]\
            [figure [get_property $clock_pin arrival_max_rise]] [slews $clock_pin]"

        # Inputs, with their slews
        foreach {name pin} [signal_pins $lane input] {
            set arrivals [lmap edge {rise fall} {figure [get_property $pin arrival_${delay}_$edge]}]
            puts $results "in $lane $name $arrivals [slews $pin]"
        }

        # Outputs, with the pin and wire capacitance that each drives
        foreach {name pin} [signal_pins $lane output] {
            set net [get_nets -of_objects $pin]
            set own [[$pin liberty_port] capacitance $scene max]
            set loads [lmap min_max {min max} {
                format %.5f [expr {1e12 * ([$net pin_capacitance $scene $min_max] - $own
                    + [$net wire_capacitance $scene $min_max])}]
            }]
            # Only paths that the partition's registers launch count where there are any, because a path that the
            # top launches and feeds through the partition has the pessimism of its own common clock path removed.
            set required {}
            set endpoint none
            foreach edge {rise fall} {
                set end [worst_through $pin $edge $clock_pin]
                if {$end eq ""} {
                    set end [worst_through $pin $edge]
                }
                if {$end eq ""} {
                    lappend required none
                    continue
                }
                set at ""
                foreach point [get_property $end points] {
                    if {[get_full_name [get_property $point pin]] eq "$lane/$name"} {
                        set at [get_property $point arrival]
                    }
                }
                if {$at eq ""} {
                    cannot_run "the worst path through [get_full_name $pin] does not list the pin"
                }
                set slack [get_property $end slack]
                lappend required [figure [expr {$delay eq "max" ? $at + $slack : $at - $slack}]]
                set endpoint [get_full_name [get_property $end endpoint]]
            }
            puts $results "out $lane $name $required $loads $endpoint"
        }
    }
}

# PARTITION SIDE
# One instance of the partition with the slews and loads of its pins at the top. For each edge a pin gives its
# budget point (the SDC's input arrival or the output's required time, from the clock port) and its slack.
if {$side eq "lane"} {
    set lane $::env(LANE)
    set top_figures $::env(TOP_FIGURES)
    need $lane_build/10_final.odb $lane_build/hist_lane_$corner.spef constraints/hist_lane/$mode.sdc $top_figures
    read_db $lane_build/10_final.odb
    read_spef $lane_build/hist_lane_$corner.spef

    # Slews and loads at the top
    set slews {}
    set loads {}
    set source [open $top_figures]
    foreach line [split [read $source] \n] {
        if {[lindex $line 1] ne $lane} continue
        switch [lindex $line 0] {
            clock { dict set slews clk [lrange $line 4 7] }
            in { dict set slews [lindex $line 2] [lrange $line 5 8] }
            out { dict set loads [lindex $line 2] [lrange $line 5 6] }
        }
    }
    close $source
    if {![dict exists $slews clk]} {
        cannot_run "$top_figures has no clock line for $lane"
    }

    proc apply_slew {name port} {
        set values [dict get $::slews $name]
        if {"none" in $values} {
            cannot_run "$::top_figures has no slew for $::lane/$name"
        }
        foreach {rise_fall} {rise fall} {
            foreach min_max {min max} {
                set_input_transition -$rise_fall -$min_max [lindex $values 0] $port
                set values [lrange $values 1 end]
            }
        }
    }

    # Slews and loads on the ports
    apply_slew clk [get_ports clk]
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $exempt || $direction ni {input output}} continue
        dict set ports $name $port
        if {$direction eq "input"} {
            if {![dict exists $slews $name]} {
                cannot_run "$top_figures has no slew for $lane/$name"
            }
            apply_slew $name $port
        } else {
            if {![dict exists $loads $name] || "none" in [dict get $loads $name]} {
                cannot_run "$top_figures has no load for $lane/$name"
            }
            lassign [dict get $loads $name] low high
            set_load -min $low $port
            set_load -max $high $port
        }
    }

    # The SDC's own drivers and loads are skipped. OpenSTA keeps a driving cell ahead of any input transition,
    # and a load set after the first timing update leaves the reduced parasitics of the driving net stale.
    foreach command {set_driving_cell set_load} {
        rename ::$command ::partition_$command
        proc ::$command {args} {}
    }
    read_sdc constraints/hist_lane/$mode.sdc
    foreach command {set_driving_cell set_load} {
        rename ::$command {}
        rename ::partition_$command ::$command
    }
    puts $results "session lane $lane $mode $corner $check [file normalize $lane_build/10_final.odb]"

    # Budgets as the SDC set them
    set written [file rootname $::env(BUDGET_OUT)].sdc
    write_sdc -no_timestamp $written
    set source [open $written]
    set lines [split [read $source] \n]
    close $source
    set budget {}
    set uncertainty ""
    foreach line $lines {
        regexp {^set_clock_uncertainty -setup (\S+) (?:clk|\[get_clocks \{clk\}\])$} $line -> uncertainty
        if {![regexp {^set_(?:input|output)_delay\s+(\S+)\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> value names]} {
            continue
        }
        set sides [regexp -all -inline -- {-(?:min|max)\M} $line]
        if {[llength $sides] == 0} {
            set sides {-min -max}
        }
        foreach name $names {
            foreach min_max $sides {
                dict set budget $name [string range $min_max 1 end] $value
            }
        }
    }
    if {[dict size $budget] == 0} {
        cannot_run "no port budgets in $written"
    }
    if {$uncertainty eq ""} {
        cannot_run "no setup uncertainty on clk in $written"
    }
    puts $results [format "clock %.4f %.4f" [get_property [get_clocks clk] period] $uncertainty]

    if {[info exists ::env(BUDGET_CASE)] && $::env(BUDGET_CASE) ne ""} {
        sta::worst_slack_cmd $delay
        source $::env(BUDGET_CASE)
    }

    sta::worst_slack_cmd $delay

    # PATHS FROM PORT TO PORT
    dict for {name port} $ports {
        if {[get_property $port direction] ne "input"} continue
        if {![llength [find_timing_paths -from $port -to [all_outputs] -path_delay $delay]]} continue
        foreach from {rise fall} {
            foreach to {rise fall} {
                foreach end [find_timing_paths -${from}_from $port -${to}_to [all_outputs] -path_delay $delay \
                    -group_path_count 1000 -endpoint_path_count 1] {
                    set slack [figure [get_property $end slack]]
                    if {$slack ne "none"} {
                        puts $results "path $name $from [get_full_name [get_property $end endpoint]] $to $slack"
                    }
                }
            }
        }
    }

    # PINS
    set figures {}
    dict for {name port} $ports {
        set pin [sta::get_port_pin $port]
        set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
        set points {}
        set slacks {}
        foreach edge {rise fall} {
            set arrival [figure [get_property $pin arrival_${delay}_$edge]]
            set slack [figure [get_property $pin slack_${delay}_$edge]]
            lappend slacks $slack
            if {$direction eq "in"} {
                lappend points $arrival
            } elseif {$arrival eq "none" || $slack eq "none"} {
                lappend points none
            } else {
                lappend points [figure [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]]
            }
        }
        set value none
        if {[dict exists $budget $name $delay]} {
            set value [dict get $budget $name $delay]
        }
        dict set figures $name "$direction $value $points $slacks"
    }

    # Own slack of each pin, without the paths from port to port
    set_false_path -from [all_inputs -no_clocks] -to [all_outputs]
    sta::worst_slack_cmd $delay
    dict for {name port} $ports {
        set pin [sta::get_port_pin $port]
        set own [lmap edge {rise fall} {figure [get_property $pin slack_${delay}_$edge]}]
        puts $results "pin $name [dict get $figures $name] $own"
    }
}

# FLAT
# Worst slack through each partition pin, both levels' final netlists and extractions with the top's SDC
if {$side eq "flat"} {
    set top_netlist $top_build/hist_top.v
    set lane_netlist $lane_build/hist_lane.v
    need $top_netlist $lane_netlist $top_build/hist_top_$corner.spef $lane_build/hist_lane_$corner.spef \
        constraints/hist_top/$mode.sdc
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design hist_top
    foreach lane $lanes {
        set cell [get_cells -quiet $lane]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
            cannot_run "$lane is not linked to the hist_lane netlist"
        }
    }
    read_spef $top_build/hist_top_$corner.spef
    foreach lane $lanes {
        read_spef -path $lane $lane_build/hist_lane_$corner.spef
    }
    read_sdc constraints/hist_top/$mode.sdc
    puts $results "session flat $mode $corner $check [file normalize $top_netlist]"
    sta::worst_slack_cmd $delay

    foreach lane $lanes {
        foreach direction {input output} {
            foreach {name pin} [signal_pins $lane $direction] {
                set end [worst_through $pin]
                set slack [expr {$end eq "" ? "none" : [figure [get_property $end slack]]}]
                puts $results "pin $mode $corner $check $lane/$name $slack"
            }
        }
    }
}

puts $results end
close $results
