set top $::env(TOP_DIR)
set corner $::env(CORNER)
set sram_corner [string range $corner 0 1]

foreach path [list $top/10_final.odb $top/hist_top_$corner.spef] {
    if {![file exists $path]} {
        puts "FAIL cannot read $path"
        exit 2
    }
}
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(LANE_DIR)/hist_lane_$corner.lib
foreach lib [glob $top/lib/$sram_corner/sky130_sram_*.lib] {
    read_liberty $lib
}
read_db $top/10_final.odb
read_spef $top/hist_top_$corner.spef
read_sdc constraints/hist_top/func.sdc
set_propagated_clock [all_clocks]

set check [expr {$corner eq "ff_n40C_1v95" ? "min" : "max"}]
foreach pattern {u_bist_ctrl/done$*/D u_bist_ctrl/bist_clear$*/D} {
    set pin [get_pins $pattern]
    set slack [expr {min([get_property $pin slack_${check}_rise], [get_property $pin slack_${check}_fall])}]
    puts [format "%-12s %-13s %-5s %-36s %+.3f" $::env(LABEL) $corner [expr {$check eq "max" ? "setup" : "hold"}] \
        [get_full_name $pin] $slack]
}
