# Bad input for scripts/flat_timing.sh: the net into u_lane1/scan_in[2] takes 25 ns, as a scan input routed
# round the block without repeaters would. The tester's 25 ns and the 1.5 ns uncertainty leave 23.5 ns of the
# 50 ns test period, so that chain must fail its shift setup check whatever the route.
set slow_pin [get_pins "u_lane1/scan_in\[2\]"]
set outer_net [get_nets -of_objects $slow_pin]
set driver [get_pins -quiet -of_objects $outer_net -filter "direction == output"]
if {[llength $driver] == 0} {
    set driver [get_ports -quiet -of_objects $outer_net]
}
set loads [get_pins -quiet -of_objects [get_nets "u_lane1/scan_in\[2\]"] -filter "direction == input"]
if {[llength $driver] != 1 || [llength $loads] == 0} {
    cannot_run "no single driver or no load on the net through u_lane1/scan_in\[2\]"
}
foreach load $loads {
    set_assigned_delay -net -from $driver -to $load 25.0
}
