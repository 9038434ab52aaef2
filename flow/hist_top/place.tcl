source flow/hist_top/views.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/4_scan.odb
read_views
read_sdc constraints/hist_top/func.sdc
set_parasitics

# CELL CHOICE
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__edfxtp_1 */sky130_fd_sc_hd__edfxbp_1}]

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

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
