set build $::env(LANE_BUILD)
file mkdir $build/reports

read_db $build/7_grt.odb

# DETAILED ROUTE
set_routing_layers -signal met1-met4 -clock met3-met4
set route_options [list -verbose 1 -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log]
detailed_route {*}$route_options

# ANTENNAS
# Wires on the final tracks can differ from the global route, so the check is repeated here and each repair
# is followed by another detailed route of the nets that got diodes.
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/route_antennas.rpt

if {![design_is_routed]} {
    error "hist_lane: nets are left unrouted"
}
report_design_area

write_db $build/8_route.odb
