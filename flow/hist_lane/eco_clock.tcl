set build $::env(LANE_BUILD)
file mkdir $build/reports

# CORNERS
define_corners ss ff
read_liberty -corner ss $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $::env(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

read_db $build/8_1_eco.odb
set ::clock_tree_built 1
read_sdc constraints/hist_lane/func.sdc
source flow/hist_lane/rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -global_routing

# PORT REGISTERS
set port_registers {}
set inputs [lmap port [all_inputs -no_clocks] { if {[get_full_name $port] in {scan_en test_mode}} continue; set port }]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $endpoint]] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# LATE LEAVES
# Sign-off holds every port register to within 0.3 ns of the mean clock arrival at ss. The tree leaves a few
# leaves late (clknet_leaf_69_clk_regs reached peak_onehot[0] 0.31 ns after the mean), so the leaf buffer of
# each port register that arrives more than 0.25 ns after the mean is made one size stronger.
lassign [::clock_arrival::measure clk] clock latencies means
set mean [dict get $means ss]
set stronger {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaves {}
dict for {pin corners} $latencies {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $register] || [dict get $corners ss] - $mean < 0.25e-9} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_cells -of_objects $driver]
    if {[dict exists $stronger [get_property $leaf ref_name]]} {
        dict set leaves [get_full_name $leaf] [dict get $stronger [get_property $leaf ref_name]]
    }
}
puts "hist_lane: mean arrival [format %.3f [expr {$mean * 1e9}]] ns at ss, [dict size $leaves] leaf buffers made stronger"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

global_route -start_incremental
dict for {leaf master} $leaves {
    replace_cell $leaf $master
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $leaves [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
set touched {}
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hist_lane: [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE AND ANTENNAS
# Nets rerouted by the repair round can break the antenna rules again, so the check and its repair follow each route.
set route_options [list -verbose 1 -output_drc $build/reports/eco_clock_drc.rpt]
detailed_route {*}$route_options
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/eco_clock_antennas.rpt
if {![design_is_routed]} {
    error "hist_lane: nets are left unrouted after the clock round"
}

write_db $build/8_2_eco_clock.odb
