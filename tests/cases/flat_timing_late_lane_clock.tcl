# Bad input for scripts/flat_timing.sh: lane 2's registers clocked 2.5 ns late, as by a top clock tree that
# does not allow for the partition's own insertion delay.
set lane_clock [get_nets -of_objects [get_pins u_lane2/clk]]
if {[get_property [get_clocks clk] is_propagated]} {
    # The net into the lane's clock root is given 2.5 ns, in place of the tens of picoseconds that a
    # built tree gives it.
    set driver [get_pins -quiet -of_objects $lane_clock -filter "direction == output"]
    if {[llength $driver] == 0} {
        set driver [get_ports -of_objects $lane_clock]
    }
    foreach pin [get_pins -of_objects [get_nets u_lane2/clk] -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} continue
        set_assigned_delay -net -from $driver -to $pin 2.5
    }
} else {
    set late_pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match u_lane2/* [get_full_name $pin]]} {
            lappend late_pins $pin
        }
    }
    set_clock_latency 2.5 $late_pins
}
