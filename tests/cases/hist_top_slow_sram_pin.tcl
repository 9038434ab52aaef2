# Bad input for scripts/targets.tcl, sourced after it has read the top: the driver of addr0[3] of lane 2's
# bin bank is given 1.2 ns of output slew, as a weak driver at the far end of a channel would have.
set pin [get_pins {u_bin_collar2/u_ram/u_macro/addr0[3]}]
set_assigned_transition 1.2 [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
