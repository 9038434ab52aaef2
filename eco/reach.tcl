set top $::env(TOP_BUILD)
set lane $::env(LANE_BUILD)
set out $::env(REACH_OUT)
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    puts "FAIL no driver on [$net getName]"
    exit 2
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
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
set handle [open $out]
puts -nonewline [read $handle]
close $handle
