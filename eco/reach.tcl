set top $::env(TOP_BUILD)
set lane $::env(LANE_BUILD)
set out $::env(REACH_OUT)
set hold_out $::env(HOLD_REACH_OUT)
set cell_lib $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib

foreach path [list $top/10_final.odb $top/hist_top_ss_100C_1v60.spef $cell_lib $lane/hist_lane_ss_100C_1v60.lib] {
    if {![file exists $path]} {
        puts "FAIL cannot read $path"
        exit 2
    }
}

read_liberty $cell_lib
foreach lib [glob $top/lib/ss/*.lib] {
    read_liberty $lib
}
read_liberty $lane/hist_lane_ss_100C_1v60.lib
read_db $top/10_final.odb
read_spef $top/hist_top_ss_100C_1v60.spef
set block [ord::get_db_block]

# LIBERTY LIMITS
set handle [open $cell_lib]
set liberty [read $handle]
close $handle

proc liberty_value {cell pin attribute} {
    global liberty
    set start [string first "cell (\"sky130_fd_sc_hd__$cell\")" $liberty]
    set start [string first "pin (\"$pin\")" $liberty $start]
    set end [string first "pin (" $liberty [expr {$start + 1}]]
    if {$start < 0} {
        puts "FAIL no pin $pin of $cell in the ss library"
        exit 2
    }
    if {[regexp -start $start "\n\\s*$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $liberty -> value]} {
        if {$end < 0 || [string first $attribute $liberty $start] < $end} {
            return [expr {$value * 1000.0}]
        }
    }
    puts "FAIL no $attribute on $cell/$pin in the ss library"
    exit 2
}

# OBJECTS
source eco/common.tcl

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The partition's pin capacitance comes from its own ss view.
set handle [open $lane/hist_lane_ss_100C_1v60.lib]
set lane_liberty [read $handle]
close $handle

proc pin_ff {iterm} {
    global lane_liberty
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] getName] eq "hist_lane"} {
        set start [string first "pin(\"$pin\")" $lane_liberty]
        if {$start < 0 || ![regexp -start $start {capacitance : ([0-9.]+);} $lane_liberty -> value]} {
            puts "FAIL no capacitance on hist_lane/$pin in the partition's ss view"
            exit 2
        }
        return [expr {$value * 1000.0}]
    }
    liberty_value [cell_of $iterm] $pin capacitance
}

# Half the perimeter of the box around the driver and its loads, which no tree on them can undercut.
proc spread {driver loads} {
    lassign [centre $driver] xmin ymin
    set xmax $xmin
    set ymax $ymin
    foreach load $loads {
        lassign [centre $load] x y
        set xmin [expr {min($xmin, $x)}]
        set xmax [expr {max($xmax, $x)}]
        set ymin [expr {min($ymin, $y)}]
        set ymax [expr {max($ymax, $y)}]
    }
    expr {$xmax - $xmin + $ymax - $ymin}
}

proc cell_of {iterm} {
    regsub {^sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] {} name
    return $name
}

proc net_load {net} {
    set name [$net getName]
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        puts "FAIL no load reported for $name: $text"
        exit 2
    }
    if {$high eq ""} {
        set high $low
    }
    return [expr {$high * 1000.0}]
}

set done [only_inst $block {u_bist_ctrl/done$*}]
set clear [only_inst $block {u_bist_ctrl/bist_clear$*}]
set done_d [$done findITerm D]
set old_driver [driver_of [$done_d getNet]]
set clear_next [[$clear findITerm D] getNet]
set select_driver [driver_of $clear_next]

# Where bist_clear's next state comes from an inverter, its input is the active-low select of the change.
set inverse_driver ""
if {[string match *__inv_* [[[$select_driver getInst] getMaster] getName]]} {
    set inverse_net [[[$select_driver getInst] findITerm A] getNet]
    set inverse_driver [driver_of $inverse_net]
}

# Each new leg is priced at the worst of met1 to met3 in the platform's estimate (fF per um) over 1.5 times
# its Manhattan length, on top of the driver's present load. No buffer may be added or resized.
set wire_ff 0.215
set detour 1.5

# LEGS
set report [open $out w]
puts $report [format "%-10s %-20s %-30s %8s %9s %9s %9s %9s %s" island leg driver um present_fF leg_fF total_fF limit_fF result]
set closing {}
foreach island {bist_ctrl reg_file} {
    set mux [only_inst $block spare_${island}_mux]
    set legs [list \
        "old D to A0 or A1" $old_driver [$mux findITerm A0] [net_load [$done_d getNet]] \
        "select to S" $select_driver [$mux findITerm S] [net_load $clear_next] \
        "X to done D" [$mux findITerm X] $done_d 0.0]
    if {$inverse_driver ne ""} {
        lappend legs "inverse select to S" $inverse_driver [$mux findITerm S] [net_load $inverse_net]
    }
    set worst_margin 1e9
    foreach {leg driver load present} $legs {
        set length [distance $driver $load]
        set pin_ff [liberty_value [cell_of $load] [[$load getMTerm] getName] capacitance]
        set leg_ff [expr {$detour * $length * $wire_ff + $pin_ff}]
        set total [expr {$present + $leg_ff}]
        set limit [liberty_value [cell_of $driver] [[$driver getMTerm] getName] max_capacitance]
        set result [expr {$total <= $limit ? "closes" : "MISS"}]
        set worst_margin [expr {min($worst_margin, $limit - $total)}]
        puts $report [format "%-10s %-20s %-30s %8.1f %9.2f %9.2f %9.2f %9.2f %s" $island $leg \
            "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $length $present $leg_ff $total $limit $result]
    }
    if {$worst_margin >= 0} {
        lappend closing [list $island $worst_margin]
    }
}

# CHOICE
# The controller's own island comes first when both close, as its legs stay inside the controller.
if {[llength $closing] == 0} {
    puts $report "no island closes"
    close $report
    puts "FAIL no island closes every leg"
    exit 1
}
set chosen [lindex [lindex $closing 0] 0]
puts $report "chosen island: $chosen"
close $report

# INPUT HOLD
# The repair of a held frame end closes the lanes' inputs with held_next && readout: a nor2 of the
# sequencer's not held_next and not readout, and a mux that passes ENABLE, or the tie's 0 while the hold is
# on, to the four lane cfg_enable pins. Every net of the ENABLE tree above the last buffer before each lane
# reaches met4, which the change may not reroute, so the mux must drive the four pins themselves, with the
# island's buf_2 repeating it. Its A0 takes ENABLE from the last buffer nearest to the island. Each leg is
# priced as above over the half perimeter of its pins' box.
lassign [hold_inputs $block] not_held_next not_readout
set enable_q [[[only_inst $block {u_reg_file/cfg_enable$*}] findITerm Q] getNet]

proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_cell $inst buf] || [is_cell $inst clkbuf])} {
            lappend nets {*}[tree_nets [output_net $inst]]
        }
    }
    return $nets
}

set hold_report [open $hold_out w]
puts $hold_report "# Generated by eco/reach.tcl from $top/10_final.odb."
puts $hold_report "ENABLE tree:"
set lane_pins {}
set leaf_drivers {}
foreach net [tree_nets $enable_q] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_cell [$iterm getInst] diode]} continue
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] getName] eq "hist_lane"} {
            lappend lane_pins $iterm
            lappend leaf_drivers [driver_of $net]
        }
    }
    set upper [upper_layers $net]
    puts $hold_report [format "  %-18s %-30s %-9s %s" [$net getName] \
        "[[[driver_of $net] getInst] getName]/[[[driver_of $net] getMTerm] getName]" \
        [expr {[llength $upper] > 0 ? [join $upper ,] : "met1-3"}] [join $loads " "]]
}
if {[llength $lane_pins] != 4} {
    puts $hold_report "the ENABLE tree reaches [llength $lane_pins] lane pins, not 4"
    close $hold_report
    puts "FAIL the ENABLE tree reaches [llength $lane_pins] lane pins, not 4"
    exit 1
}

puts $hold_report [format "%-14s %-24s %-30s %8s %9s %9s %9s %9s %s" island leg driver um present_fF leg_fF total_fF limit_fF result]
set closing {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_mux$} [$inst getName] -> island]} continue
    set mux $inst
    set nor [only_inst $block spare_${island}_nor]
    set buffer [only_inst $block spare_${island}_buf]
    set leaf [lindex $leaf_drivers 0]
    foreach driver $leaf_drivers {
        if {[distance $driver [$mux findITerm A0]] < [distance $leaf [$mux findITerm A0]]} {
            set leaf $driver
        }
    }
    set worst 1e9
    foreach {leg driver loads present} [list \
            "not held_next to nor A" [driver_of $not_held_next] [list [$nor findITerm A]] [net_load $not_held_next] \
            "not readout to nor B" [driver_of $not_readout] [list [$nor findITerm B]] [net_load $not_readout] \
            "nor Y to mux S" [$nor findITerm Y] [list [$mux findITerm S]] 0.0 \
            "ENABLE to mux A0" $leaf [list [$mux findITerm A0]] [net_load [$leaf getNet]] \
            "mux X to buf A" [$mux findITerm X] [list [$buffer findITerm A]] 0.0 \
            "buf X to lane pins" [$buffer findITerm X] $lane_pins 0.0] {
        set length [spread $driver $loads]
        set leg_ff [expr {$detour * $length * $wire_ff}]
        foreach load $loads {
            set leg_ff [expr {$leg_ff + [pin_ff $load]}]
        }
        set total [expr {$present + $leg_ff}]
        set limit [liberty_value [cell_of $driver] [[$driver getMTerm] getName] max_capacitance]
        set worst [expr {min($worst, $limit - $total)}]
        puts $hold_report [format "%-14s %-24s %-30s %8.1f %9.2f %9.2f %9.2f %9.2f %s" $island $leg \
            "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $length $present $leg_ff $total $limit \
            [expr {$total <= $limit ? "closes" : "MISS"}]]
    }
    if {$worst >= 0} {
        lappend closing $island
    }
}
if {[llength $closing] == 0} {
    puts $hold_report "no island closes the input hold"
} else {
    puts $hold_report "islands that close the input hold: [join $closing {, }]"
}
close $hold_report

set handle [open $out]
puts -nonewline [read $handle]
close $handle
set handle [open $hold_out]
puts -nonewline [read $handle]
close $handle
