source flow/hist_top/views.tcl
source flow/common/eco_steps.tcl
source flow/hist_top/antenna.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

read_db $build/8_1_eco_unrouted.odb
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The router can stop on a pin of a net that the repair never touched (DRT-1231), when a new or moved cell
# beside it takes its access. A session that stopped so leaves those pins in the release file, and their nets
# lose their wires here too, so that the router reaches the pins afresh.
set released 0
if {[file exists $::env(ECO_RELEASE_PINS)]} {
    set file [open $::env(ECO_RELEASE_PINS)]
    foreach name [split [string trim [read $file]] "\n"] {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]]
        }
        if {$inst eq "NULL"} {
            error "eco_route: no instance for pin $name"
        }
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    close $file
}
puts "eco_route: $released nets released for pins without access"

# DETAILED ROUTE
set_routing_layers -signal met1-met5 -clock met3-met5
set route_options [list -verbose 1 -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log]
detailed_route {*}$route_options
if {![design_is_routed -verbose]} {
    error "hist_top: nets are left unrouted by the repair round's detailed route"
}
write_db $build/8_1_eco_routed.odb

# ANTENNAS
# Up to five rounds of repair, each followed by a detailed route. Every detailed_route call reroutes what
# lost its wires, and only those nets can carry new violations. The margin is the repair round's, so that
# routed nets that pass keep their wires. Three rounds left one net over the rule (scan_en into
# u_bin_collar2/u_test.u_result_gate on met2) once the SRAM inputs had pin buffers, and a fourth cleared it.
for {set round 1} {$round <= 5} {incr round} {
    check_antennas -report_file $reports/eco_antennas_round$round.rpt
    set violations [antenna_violations $reports/eco_antennas_round$round.rpt]
    if {[dict size $violations] == 0} break
    set with_diodes [nets_with_diodes $violations]
    set before_diodes [cell_snapshot]
    set round_guides [snapshot_guides]
    add_antenna_cells $violations [lsort -unique [concat $with_diodes [heavy_nets $violations]]] eco_route${round}_diode 1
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
        error "hist_top: nets are left unrouted by antenna round $round"
    }
}
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed -verbose]} {
    error "hist_top: nets are left unrouted after the repair round"
}

write_db $build/8_1_eco.odb
