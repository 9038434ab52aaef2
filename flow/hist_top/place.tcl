source flow/hist_top/views.tcl
source flow/common/spare_islands.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/4_scan.odb
# The placer's timing-driven rounds run repair_design and keep what it adds. Against the SRAM views' 0.5 ns
# input limit it put a buf_12 at the driver of 377 of the 448 SRAM inputs, 7,500 um2 more than the closure
# run, which the 45% utilization bound has no room for. Placement therefore reads the views without the limit,
# and the slow SRAM inputs get a buffer beside the pin once the cells are legal.
read_views open
read_sdc constraints/hist_top/func.sdc
set_parasitics

# CELL CHOICE
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__edfxtp_1 */sky130_fd_sc_hd__edfxbp_1}]

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# The command pins of a lane: west and east x and the top edge, in database units
proc lane_command_pins {lane} {
    set xs {}
    set top 0
    foreach iterm [$lane getITerms] {
        if {![string match ctl_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        set top [expr {max($top, [$box yMax])}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $top]
}

# Farthest distance (um) from a cell of each u_startN to its lane's command pins
proc start_distances {stage} {
    set block [ord::get_db_block]
    set report {}
    for {set n 0} {$n < 4} {incr n} {
        lassign [lane_command_pins [$block findInst u_lane$n]] pins_west pins_east pins_top
        set farthest 0
        foreach inst [unit_cells u_start$n/] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set dx [expr {$x < $pins_west ? $pins_west - $x : ($x > $pins_east ? $x - $pins_east : 0)}]
            set farthest [expr {max($farthest, hypot($dx, $y - $pins_top))}]
        }
        lappend report [format "%-20s u_start%d %7.1f um from the u_lane%d ctl pins" $stage $n \
            [expr {$farthest / double([$block getDbUnitsPerMicron])}] $n]
    }
    return $report
}

# FENCES
# The config bank is fenced as the views script describes. Each lane_start is fenced into 11 rows by 60 um, centred over its lane's command pins and starting at the
# first row above the lane's 5 um row cut, so its pulses reach the pins over less than 70 um.
# The global placer diverges (GPL-0304) on a fence in this floorplan, where it counts some 100,000 um2 of dummy
# cells in each one, so the fences are made after it. Until then the cells stand in rows inside their fence,
# FIRM, so that timing-driven placement buffers their nets from there.
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set fences {}
for {set n 0} {$n < 4} {incr n} {
    set lane [$block findInst u_lane$n]
    lassign [lane_command_pins $lane] pins_west pins_east pins_top
    set west [expr {($pins_west + $pins_east) / 2 - [ord::microns_to_dbu 30.0]}]
    set west [expr {[$core xMin] + $site * (($west - [$core xMin]) / $site)}]
    set south [expr {[[$lane getBBox] yMax] + [ord::microns_to_dbu 5.0]}]
    set south [expr {[$core yMin] + $row * int(ceil(($south - [$core yMin]) / double($row)))}]
    set east [expr {$west + $site * ([ord::microns_to_dbu 60.0] / $site)}]
    set north [expr {$south + 11 * $row}]
    lappend fences [list lane_start$n [unit_cells u_start$n/] [list $west $south $east $north]]
}
set bank_box [config_bank_box]
foreach fence $fences {
    lassign [lindex $fence 2] west south east north
    if {[lindex $bank_box 0] < $east && [lindex $bank_box 2] > $west} {
        error "place: the config bank's fence overlaps [lindex $fence 0]"
    }
}
lappend fences [list config_bank [config_bank_cells] $bank_box]
foreach fence $fences {
    seed_cells {*}[lrange $fence 1 2]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
set start_report [start_distances "global placement"]

# FENCES FOR LEGALIZATION
set groups {}
foreach fence $fences {
    dict set groups [lindex $fence 0] [fence_cells {*}$fence]
}

# SPARE ISLANDS
# One beside each collar and each lane_start, and one beside each of the other top units. The islands of the
# lane_start blocks join their fences.
foreach unit {bin_collar0 bin_collar1 bin_collar2 bin_collar3 state_collar0 state_collar1 state_collar2
              state_collar3 reg_file sequencer merger bist_ctrl} {
    add_spare_island $unit {*}[unit_spot [unit_cells u_$unit/]]
}
for {set n 0} {$n < 4} {incr n} {
    set group [dict get $groups lane_start$n]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    add_spare_island start$n [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $group
}
finish_spare_islands

# PORT BUFFERS AND REPAIR
# The SDC holds scan_en and test_mode constant, which would leave their nets (one load on every flop)
# unbuffered. They are freed for repair and held again for the reports.
# Routed wires of 1.5 mm and more came out 30% above their global-route capacitance in release build 2 and
# reached partition pins with over 1 ns of slew, where the partition's setup time grows with it. They also
# carried most of the antenna violations, so every net is buffered for its length before global route.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SRAM PIN BUFFERS
# The SRAM inputs are held to 0.5 ns from here on. Every one over half of that on this estimate gets a buffer
# beside the pin, which is then legalized.
estimate_parasitics -placement
puts "place: [buffer_sram_inputs 0.25] SRAM input pins behind a buf_2"
detailed_placement
check_placement -verbose

# The fences must hold after legalization.
lappend start_report {*}[start_distances legalization]
set start_file [open $reports/place_lane_start.rpt w]
puts $start_file [join $start_report "\n"]
close $start_file
puts [join $start_report "\n"]
foreach line [lrange $start_report 4 end] {
    if {[lindex $line 2] > 150.0} {
        error "place: $line, more than 150 um"
    }
}

# TIMING AT SS
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew cap fanout input_pin} -format full_clock_expanded > $reports/place_setup_ss.rpt
report_checks -scenes ss -path_delay max -format end -group_path_count 50 > $reports/place_setup_ends_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 10 > $reports/place_hold_ff.rpt
report_check_types -scenes ss -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
set setup_ss [sta::worst_slack_scene [sta::find_scene ss] max]
set hold_ff [sta::worst_slack_scene [sta::find_scene ff] min]
puts "place: worst setup slack at ss [format %.3f [sta::time_sta_ui $setup_ss]] ns, total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]] ns"
puts "place: worst hold slack at ff [format %.3f [sta::time_sta_ui $hold_ff]] ns"
report_design_area

write_db $build/5_place.odb

# CONGESTION ESTIMATE
# A global route of the placed cells, for its usage and overflow table in the log only. The routing stage
# starts again from 5_place.odb, and the report file is written only where a layer overflows.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

# PICTURE
# Drawn last, because the session ends once the image is written.
# The detailed view draws standard cells that are smaller than a pixel at this scale.
save_image -resolution 3.2 -display_option {Misc/Detailed\ view true} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Layers/met4 false} \
  -display_option {Layers/met5 false} $build/hist_top_place.png
