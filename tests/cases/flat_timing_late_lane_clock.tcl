# Bad input for scripts/flat_timing.sh: lane 2's registers clocked 2.5 ns late, as by a top clock tree that
# does not allow for the partition's own insertion delay.
set late_lane u_lane2
set lane_clock [get_nets -of_objects [get_pins $late_lane/clk]]
if {[get_property [get_clocks clk] is_propagated]} {

    # BOARD CLOCK
    # The port budgets are referred to the register nearest the mean clock arrival. When that register is in
    # the late lane, the fault would carry every budget along with it, so the budgets are moved first to the
    # register outside the lane whose clean arrival is nearest. The board keeps the clock of the clean tree.
    set reference_at [lsearch -exact $clk_outside -reference_pin]
    if {$reference_at >= 0} {
        set reference [lindex $clk_outside [expr {$reference_at + 1}]]
        set reference_name [get_full_name $reference]
    }
    if {$reference_at >= 0 && [string match $late_lane/* $reference_name]} {
        set target [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2}]
        set substitute ""
        foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
            if {[string match $late_lane/* [get_full_name $pin]]} continue
            if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set offset [expr {abs(([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $target)}]
            if {$substitute eq "" || $offset < $nearest} {
                set substitute $pin
                set nearest $offset
            }
        }
        if {$substitute eq ""} {
            cannot_run "no register outside $late_lane to refer the port budgets to"
        }
        puts [format "NOTE port budgets moved from %s to %s, %.3f ns apart" $reference_name \
            [get_full_name $substitute] $nearest]

        # Each budget is given again with -add_delay and its own value, which only changes its reference pin.
        set budgets [file rootname $::env(FLAT_RESULTS)]
        set old_reference "-reference_pin \[get_pins {$reference_name}\]"
        write_sdc -no_timestamp ${budgets}_clean.sdc
        set sdc [open ${budgets}_clean.sdc]
        foreach line [split [read $sdc] \n] {
            if {[regexp {^set_(input|output)_delay } $line] && [string first $old_reference $line] >= 0} {
                eval [string map [list $old_reference "-reference_pin $substitute"] $line]
            }
        }
        close $sdc

        write_sdc -no_timestamp ${budgets}_case.sdc
        set sdc [open ${budgets}_case.sdc]
        set left 0
        foreach line [split [read $sdc] \n] {
            if {[string first $old_reference $line] >= 0} {
                incr left
            }
        }
        close $sdc
        if {$left > 0} {
            cannot_run "$left port budgets still refer to $reference_name after the case moved them"
        }
    }

    # LATE CLOCK
    # The net into the lane's clock root is given 2.5 ns, in place of the tens of picoseconds that a
    # built tree gives it.
    set driver [get_pins -quiet -of_objects $lane_clock -filter "direction == output"]
    if {[llength $driver] == 0} {
        set driver [get_ports -of_objects $lane_clock]
    }
    foreach pin [get_pins -of_objects [get_nets $late_lane/clk] -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} continue
        set_assigned_delay -net -from $driver -to $pin 2.5
    }
} else {
    set late_pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match $late_lane/* [get_full_name $pin]]} {
            lappend late_pins $pin
        }
    }
    set_clock_latency 2.5 $late_pins
}
