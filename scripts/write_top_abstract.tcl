source scripts/pin_antenna.tcl
set build $::env(TOP_BUILD)
set lane_build $::env(LANE_BUILD)
set out $::env(HANDOFF)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# Only this corner's views are loaded, because with several corners the fast view takes the slow
# clock-to-output. The SRAMs have a typical view alone, read from the run-time copy that the layout used.
set sram_views {}
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
read_liberty $lane_build/hist_lane_$corner.lib
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $build/lib/${name}_TT_1p8V_25C.lib
    lappend sram_views ${name}_TT_1p8V_25C
}

# FINAL DATABASE
read_db $build/10_final.odb
set spef $build/hist_top_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted parasitics"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement, since the build has no SPEF at this corner"
}
set ::clock_tree_built 1

# CONSTRAINTS
# The SDC drives every input with buf_4, clk and pclk included. write_timing_model would count that driver
# into every arc, so the clock ports are kept out of set_driving_cell while the view is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in {clk pclk}} continue
        set port
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc constraints/hist_top/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# TIMING VIEW
# The library's comment attribute names the typical-only SRAM views, so that the estimate travels with the file.
set model $out/hist_top_$corner.model.lib
write_timing_model -library_name hist_top_$corner -cell_name hist_top $model
set note "hist_top func mode at $corner on $parasitics. The SRAMs have typical-only views\
    ([join $sram_views {, }]) at every corner, so arcs through them are estimates."
set source [open $model]
set text [read $source]
close $source
if {[regsub {\n  comment\s*: "";} $text "\n  comment : \"$note\";" text] != 1} {
    error "no empty comment attribute in the header of $model"
}
set target [open $out/hist_top_$corner.lib w]
puts -nonewline $target $text
close $target
file delete $model

if {$corner ne "ss_100C_1v60"} {
    exit
}

# LEF ABSTRACT
# Pins on the top's nets reach standard cells and the partitions' own pins, whose areas the partition LEF gives.
set abstract $out/hist_top_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
write_pin_antenna_lef $abstract $out/hist_top.lef \
    [list $platform/lef/sky130_fd_sc_hd_merged.lef $lane_build/hist_lane.lef]
file delete $abstract
