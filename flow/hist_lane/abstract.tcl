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

if {$corner ne "ss_100C_1v60"} {
    exit
}

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $build/hist_lane_abstract.lef

# PIN ANTENNA AREAS
# The abstract carries no antenna figures, so the top would see no gate behind an input pin and check nothing
# on that net. Each pin gets the gate and diffusion areas that the cell LEF gives for the pins on its net.
set cell_areas {}
set file [open $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach line [split [read $file] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
        dict set cell_areas $master/$pin $kind $area
    }
}
close $file

set block [ord::get_db_block]
set pin_areas {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $cell_areas $key GATE]} {
            set gate [expr {$gate + [dict get $cell_areas $key GATE]}]
        }
        if {[dict exists $cell_areas $key DIFF]} {
            set diff [expr {$diff + [dict get $cell_areas $key DIFF]}]
        }
    }
    dict set pin_areas [$bterm getName] [list $gate $diff]
}

set source [open $build/hist_lane_abstract.lef]
set lef [open $build/hist_lane.lef w]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    puts $lef $line
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        set current $pin
    }
    if {[regexp {^\s+USE (SIGNAL|CLOCK)} $line] && [dict exists $pin_areas $current]} {
        lassign [dict get $pin_areas $current] gate diff
        if {$gate > 0} {
            puts $lef [format "    ANTENNAGATEAREA %.4f ;" $gate]
        }
        if {$diff > 0} {
            puts $lef [format "    ANTENNADIFFAREA %.4f ;" $diff]
        }
    }
}
close $source
close $lef
