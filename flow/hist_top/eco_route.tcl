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
# Up to five rounds (antenna_rounds). Three rounds once left one net over the rule (scan_en into
# u_bin_collar2/u_test.u_result_gate on met2) once the SRAM inputs had pin buffers, and a fourth cleared it.
# Nets still over the rule pass to the last antenna stage.
set summary [open $reports/eco_route_antenna_summary.txt w]
antenna_rounds 5 eco_route $route_options $summary
close $summary
if {![design_is_routed -verbose]} {
    error "hist_top: nets are left unrouted after the repair round"
}

write_db $build/8_1_eco.odb
