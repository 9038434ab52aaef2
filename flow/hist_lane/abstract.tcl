set build $::env(LANE_BUILD)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib

# SOURCE DATABASE
# The routed lane gives the views with its built tree and extracted wiring. The placed lane, with ideal clocks
# and estimated wiring, serves only while the partition has no route.
if {$::env(ABSTRACT_SOURCE) eq "routed"} {
    read_db $build/10_final.odb
    read_spef $build/hist_lane_$corner.spef
    set ::clock_tree_built 1
} else {
    read_db $build/5_place.odb
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set hist_lane_view 1
read_sdc constraints/hist_lane/func.sdc

# TIMING VIEW
write_timing_model -library_name hist_lane_$corner -cell_name hist_lane $build/hist_lane_$corner.lib

# BUDGET POINTS
# The top's repair stages time each pin against its budget (flow/hist_top/views.tcl). A pin's point is the time,
# from the clk port's edge, at which the budget puts the data there: an input's arrival, an output's required
# time. Both the latest (setup) and the earliest (hold) are written, for each edge of the data.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set points [open $build/hist_lane_budget_points_$corner.txt w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk test_mode scan_en} || $direction ni {input output}} continue
    set pin [sta::get_port_pin $port]
    set line [list [expr {$direction eq "input" ? "in" : "out"}] $name]
    foreach delay {max min} {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_${delay}_$edge]
            if {$direction eq "output"} {
                set slack [get_property $pin slack_${delay}_$edge]
                set arrival [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
            }
            lappend line [format %.4f $arrival]
        }
    }
    puts $points [join $line]
}
close $points

if {$corner ne "ss_100C_1v60"} {
    exit
}

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $build/hist_lane_abstract.lef

# PIN ANTENNA AREAS
source scripts/pin_antenna.tcl
write_pin_antenna_lef $build/hist_lane_abstract.lef $build/hist_lane.lef [list $platform/lef/sky130_fd_sc_hd_merged.lef]
