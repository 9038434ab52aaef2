set build $::env(LANE_BUILD)
set platform $::env(PLATFORM_DIR)
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $build/1_synth.v
link_design hist_lane
read_sdc constraints/hist_lane/func.sdc

# CELL COUNT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
}

set flop_count 0
set scan_area 0.0
foreach flop [all_registers -edge_triggered -cells] {
    set master [[ord::get_db] findMaster [get_property $flop ref_name]]
    set twin [[ord::get_db] findMaster [regsub {__} [$master getName] {__s}]]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    incr flop_count
}
puts "hist_lane: $cell_count cells, $flop_count flops, [format %.0f $cell_area] um2 synthesized, [format %.0f $scan_area] um2 more for scan"

# OUTLINE
# Repair and port buffers add about 3% to the scanned area once the rebase decision takes two cycles
# (10% before, when repair fought a 3 ns miss), and the taps take 1.6% of the core.
set target_utilization 0.575
set core_width [expr {714.48 - 5.52}]
set row_height 2.72
set placed_area [expr {($cell_area + $scan_area) * 1.03}]
set core_height [expr {$placed_area / ($target_utilization - 0.016) / $core_width}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_top [expr {5.44 + $rows * $row_height}]
set die_height [expr {$core_top + 5.44}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 720.0 $die_height] \
    -core_area [list 5.52 5.44 714.48 $core_top]
source $platform/make_tracks.tcl
puts "hist_lane: die 720.0 x [format %.2f $die_height] um, $rows rows, planned utilization [format %.1f [expr {100 * $placed_area / ($core_width * $rows * $row_height) + 1.6}]]% with taps"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer met1] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer met4] getRoutingLevel]
set_routing_layers -signal met1-met4 -clock met3-met4

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# SRAM PIN POSITIONS
# The SRAMs are read into a scratch database, so the lane's own library holds no macro.
set scratch [odb::dbDatabase_create]
odb::read_lef $scratch $platform/lef/sky130_fd_sc_hd.tlef
set bin_bank [[odb::read_lef $scratch $sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set state_memory [[odb::read_lef $scratch $sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]

# Both memories are centred on the lane: the bin bank (R0) below and the state memory (MX) above.
set bin_offset [expr {(720.0 - [$bin_bank getWidth] / double($dbu)) / 2}]
set state_offset [expr {(720.0 - [$state_memory getWidth] / double($dbu)) / 2}]

proc lane_pins {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc pin_x {master pin offset} {
    set box [[$master findMTerm $pin] getBBox]
    set x [expr {$offset + ([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    return [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
}

# SOUTH EDGE
# place_pin centres a pin on its location, so each fixed pin is pushed inside the die edge to keep it whole.
foreach bit {0 1} {
    place_pin -pin_name "bin_rd_addr\[$bit\]" -layer met2 -force_to_die_boundary -location [list [pin_x $bin_bank "addr1\[$bit\]" $bin_offset] 0]
}
for {set bit 0} {$bit < 32} {incr bit} {
    place_pin -pin_name "bin_rd_data\[$bit\]" -layer met2 -force_to_die_boundary -location [list [pin_x $bin_bank "dout1\[$bit\]" $bin_offset] 0]
}
# The lane's clock pin sits beside the bin bank's read clock, so the top's tree reaches both from one branch.
place_pin -pin_name clk -layer met2 -force_to_die_boundary -location [list [expr {[pin_x $bin_bank clk1 $bin_offset] + 4.6}] 0]

set_io_pin_constraint -region bottom:2-150 -pin_names [lane_pins bin_wr_*]
set_io_pin_constraint -region bottom:625-668 -pin_names [lane_pins ts_*]
set_io_pin_constraint -region bottom:682-718 -pin_names [lane_pins {bin_rd_en {bin_rd_addr\[[2-8]\]}}]

# NORTH EDGE
place_pin -pin_name {st_rd_addr[0]} -layer met2 -force_to_die_boundary -location [list [pin_x $state_memory {addr1[0]} $state_offset] $die_height]
for {set bit 0} {$bit < 32} {incr bit} {
    place_pin -pin_name "st_rd_data\[$bit\]" -layer met2 -force_to_die_boundary -location [list [pin_x $state_memory "dout1\[$bit\]" $state_offset] $die_height]
}

set_io_pin_constraint -region top:2-115 -pin_names [lane_pins st_wr_*]
set_io_pin_constraint -region top:125-255 -pin_names [lane_pins cfg_*]
set_io_pin_constraint -region top:605-640 -pin_names [lane_pins {st_rd_en {st_rd_addr\[[1-7]\]}}]
set_io_pin_constraint -region top:645-718 -pin_names [lane_pins {ro_* ctl_* sts_*}]

# WEST EDGE
# Each chain's ports sit at the middle of the quarter of the lane that the chain covers.
set quarter [expr {$die_height / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
    set middle [expr {($chain + 0.5) * $quarter}]
    set_io_pin_constraint -region left:[expr {$middle - 6}]-[expr {$middle + 6}] -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set_io_pin_constraint -region left:[expr {2 * $quarter - 5}]-[expr {2 * $quarter + 5}] -pin_names {scan_en test_mode rst_n}

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# INGRESS REGION
# The skid and ready registers are held to a strip at the south edge beside the timestamp pins, because the
# partition keeps only 2.0 ns of the timestamp budget.
set ingress_left 720.0
set ingress_right 0.0
foreach name [lane_pins ts_*] {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set ingress_left [expr {min($ingress_left, [$box xMin] / double($dbu))}]
    set ingress_right [expr {max($ingress_right, [$box xMax] / double($dbu))}]
}
set ingress_left [expr {max(5.52, $ingress_left - 40.0)}]
set ingress_right [expr {min(714.48, $ingress_right + 40.0)}]
set ingress_top [expr {5.44 + 8 * $row_height}]
set ingress [odb::dbRegion_create $block ingress]
odb::dbBox_create $ingress [expr {round($ingress_left * $dbu)}] [expr {round(5.44 * $dbu)}] \
    [expr {round($ingress_right * $dbu)}] [expr {round($ingress_top * $dbu)}]
set ingress_group [odb::dbGroup_create $ingress ingress]
foreach inst [$block getInsts] {
    if {[string match {u_ingress.*} [$inst getName]]} {
        $ingress_group addInst $inst
    }
}
puts "hist_lane: ingress region [format %.1f $ingress_left] to [format %.1f $ingress_right] um, [llength [$ingress_group getInsts]] registers"

write_db $build/2_floorplan.odb
