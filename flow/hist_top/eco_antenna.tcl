source flow/hist_top/views.tcl
source flow/common/eco_steps.tcl
source flow/hist_top/antenna.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

# LAST ANTENNA ROUNDS
# A scripted ECO on the routed database of the repair round. Its five antenna rounds can leave nets over the
# rule, because each round's diodes move cells aside and the nets of those cells are routed again: in make
# signoff at commit 0954c78 the rounds went 25, 5, 4, 3, 2 and left one net (net2598 into
# u_lane3/cfg_scale[0], side ratio 4,273 on met3 against 400). This stage runs the same round (antenna_rounds
# in antenna.tcl) until no net is over the rule, at most eight times. A database with no violation passes through unchanged. Nets still over
# the rule after eight rounds are written to the summary and left to sign-off's antenna check, which fails on
# them.
read_db $build/8_1_eco.odb
set_routing_layers -signal met1-met5 -clock met3-met5
set route_options [list -verbose 1 -output_drc $reports/eco_antenna_drc.rpt -output_maze $reports/eco_antenna_maze.log]
set summary [open $reports/eco_antenna_summary.txt w]
set left [antenna_rounds 8 eco_antenna $route_options $summary]
close $summary
if {$left > 0} {
    puts "hist_top: WARNING $left nets over the antenna rule after the last antenna rounds, see $reports/eco_antenna.rpt"
}
write_db $build/8_2_antenna.odb
