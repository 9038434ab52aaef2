source flow/hist_top/views.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/7_grt.odb
read_guides $build/7_grt.guide

# DETAILED ROUTE
set_routing_layers -signal met1-met5 -clock met3-met5
set route_options [list -verbose 1 -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log]
detailed_route {*}$route_options
write_db $build/8_route_clean.odb

# ANTENNAS
# Wires on their final tracks can differ from the global route, so the check is repeated, and every repair
# is followed by another detailed route of the nets that got diodes. After detailed routing the repair
# runs one iteration a round, as the router asks (GRT-0121). Its incremental global route has stopped on a
# heap underflow (GRT-0183) and left the new diodes unrouted, so the last routed database is kept then,
# with its violations in the report.
check_antennas -report_file $reports/route_antennas_first.rpt
for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas] == 0} break
    if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30} message]} {
        puts "hist_top: antenna repair stopped in round $round ($message), routed database of round [expr {$round - 1}] kept"
        file copy -force $build/8_route_clean.odb $build/8_route.odb
        exit
    }
    global_connect
    detailed_route {*}$route_options
    write_db $build/8_route_clean.odb
}
check_antennas -report_file $reports/route_antennas.rpt

if {![design_is_routed]} {
    error "hist_top: nets are left unrouted"
}
report_design_area

write_db $build/8_route.odb
