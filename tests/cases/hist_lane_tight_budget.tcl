# Bad input for scripts/partition_budgets.sh: the output budget of ro_valid in u_lane3's setup sessions set
# 0.2 ns past what the pin's slack leaves, so that its partition side must miss.
if {$lane eq "u_lane3" && $check eq "setup"} {
    set port [get_ports ro_valid]
    set slack [get_property [sta::get_port_pin $port] slack_max]
    set_output_delay {*}$outside -max [expr {[dict get $budget ro_valid max] + $slack + 0.2}] $port
}
