set build $::env(LANE_BUILD)
set platform $::env(PLATFORM_DIR)
file mkdir $build/reports

read_db $build/4_scan.odb
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_sdc constraints/hist_lane/func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}]

# CONSTRAINT CHECK
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "hist_lane: the SDC leaves endpoints or registers unconstrained"
}

# check_setup passes over a port that has no delay at all, so every port must start or end a timed path.
set untimed {}
foreach port [get_ports -filter "direction == output"] {
    if {[llength [find_timing_paths -to $port -path_delay max]] == 0} {
        lappend untimed [get_full_name $port]
    }
}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk test_mode scan_en}} continue
    if {[llength [find_timing_paths -from $port -path_delay max]] == 0} {
        lappend untimed [get_full_name $port]
    }
}
if {[llength $untimed] > 0} {
    error "hist_lane: no timed path through ports $untimed"
}

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# buffer_ports passes over inputs under case analysis, so the test controls get their buffers here.
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name ${port}_input
    }
}

# GLOBAL PLACEMENT
# Routability mode spreads the readout FIFO and its arithmetic, where the global route overflowed after repair.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -routability_driven -skip_initial_place -density 0.65

# SPARE ISLANDS
# Eight islands at the centres of a 4 x 2 grid over the core leave no point of it farther than 125 um from one.
source flow/common/spare_islands.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set column_width [expr {[ord::dbu_to_microns [$core dx]] / 4}]
set row_height [expr {[ord::dbu_to_microns [$core dy]] / 2}]
for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        add_spare_island r${row}c$column [expr {$core_x + ($column + 0.5) * $column_width}] \
            [expr {$core_y + ($row + 0.5) * $row_height}]
    }
}
finish_spare_islands

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 3 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/place_hold.rpt
report_design_area

# Path ends are read before any other timing query, which would free them.
set tns [sta::total_negative_slack_cmd max]
set summary [open $build/reports/place_paths.txt w]
puts $summary "total negative slack [format %.3f [sta::time_sta_ui $tns]] ns"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "%8.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

write_db $build/5_place.odb

# PICTURE
save_image -width 1200 $build/hist_lane_place.png
