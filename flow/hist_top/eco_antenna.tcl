source flow/hist_top/views.tcl
source flow/common/eco_steps.tcl
source flow/hist_top/antenna.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

# LAST ANTENNA ROUNDS
# A scripted ECO on the routed database of the repair round. Its five antenna rounds can leave nets over the
# rule, because each round's diodes move cells aside and the nets of those cells are routed again: in make
# signoff at commit 0954c78 the rounds went 25, 5, 4, 3, 2 and left one net (net2598 into
# u_lane3/cfg_scale[0], side ratio 4,273 on met3 against 400). This stage runs the same round until no net is
# over the rule, at most eight times. A database with no violation passes through unchanged. Nets still over
# the rule after eight rounds are written to the summary and left to sign-off's antenna check, which fails on
# them.
read_db $build/8_1_eco.odb
set_routing_layers -signal met1-met5 -clock met3-met5
set route_options [list -verbose 1 -output_drc $reports/eco_antenna_drc.rpt -output_maze $reports/eco_antenna_maze.log]
set summary [open $reports/eco_antenna_summary.txt w]
for {set round 1} {$round <= 8} {incr round} {
    check_antennas -report_file $reports/eco_antenna_round$round.rpt
    set violations [antenna_violations $reports/eco_antenna_round$round.rpt]
    puts $summary "round $round: [dict size $violations] nets over the rule"
    flush $summary
    if {[dict size $violations] == 0} break
    set with_diodes [nets_with_diodes $violations]
    set before_diodes [cell_snapshot]
    set round_guides [snapshot_guides]
    add_antenna_cells $violations [lsort -unique [concat $with_diodes [heavy_nets $violations]]] eco_antenna${round}_diode 1
    # As in the repair round: nets that have no wires ahead of repair_antennas lose the wires that it makes
    # from the global route (ODB-0232 otherwise).
    set unwired [unwired_nets]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -diode_only
    global_connect
    clear_wires [dict merge $unwired [changed_nets $before_diodes]]
    puts "antenna: round $round, [dict size [unwired_nets]] nets without wires before its detailed route"
    restore_guides $round_guides
    unmark_congested_guides
    detailed_route {*}$route_options
    if {![design_is_routed -verbose]} {
        error "hist_top: nets are left unrouted by last antenna round $round"
    }
}
check_antennas -report_file $reports/eco_antenna.rpt
set left [dict size [antenna_violations $reports/eco_antenna.rpt]]
puts $summary "after the last round: $left nets over the rule"
close $summary
if {$left > 0} {
    puts "hist_top: WARNING $left nets over the antenna rule after the last antenna rounds, see $reports/eco_antenna.rpt"
}
write_db $build/8_2_antenna.odb
