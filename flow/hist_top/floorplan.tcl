source flow/hist_top/views.tcl
set build $::env(TOP_BUILD)

read_physical
read_views
read_verilog $build/1_synth.v
link_design hist_top
read_sdc constraints/hist_top/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

proc snap_up {value grid {offset 0.0}} {
    return [expr {$offset + $grid * ceil(($value - $offset) / $grid - 1e-6)}]
}

proc snap_down {value grid {offset 0.0}} {
    return [expr {$offset + $grid * floor(($value - $offset) / $grid + 1e-6)}]
}

# Signal pins of a master on one edge, as x positions (south, north) or y positions (west, east).
# MX swaps the north and south edges.
proc edge_pins {master edge {orientation R0}} {
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set positions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        if {$orientation eq "MX"} {
            set y [expr {$height - $y}]
        }
        set distance [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
        if {$nearest eq $edge} {
            lappend positions [expr {$edge in {south north} ? $x : $y}]
        }
    }
    return $positions
}

# Pins of one list that face no pin of the other within 2 um, so their nets must run along the channel.
# Only pins between low and high count; a pin beyond the facing macro's side leaves straight into the gap.
proc unaligned {positions others shift {low -1e9} {high 1e9}} {
    set count 0
    foreach position $positions {
        if {$position < $low || $position > $high} continue
        set facing 0
        foreach other $others {
            if {abs($position - ($other + $shift)) < 2.0} {
                set facing 1
                break
            }
        }
        if {!$facing} {
            incr count
        }
    }
    return $count
}

# CHANNEL RULE
# A net that runs along a channel takes one track on the layers in that direction, and half of
# those tracks are counted as free after supply straps, vias and pin access.
set horizontal_pitch 0.68
set vertical_pitch [expr {1.0 / (1.0 / 0.46 + 1.0 / 0.92)}]
set track_use 0.5
set halo 5.0
proc channel {nets pitch} {
    return [expr {$nets * $pitch / $::track_use}]
}

# MACROS
set lanes [instances_of hist_lane]
set bin_banks [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
set state_memories [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $lanes] != 4 || [llength $bin_banks] != 4 || [llength $state_memories] != 4} {
    error "floorplan: expected four lanes, bin banks and state memories, found [llength $lanes], [llength $bin_banks], [llength $state_memories]"
}
set lane_master [[lindex $lanes 0] getMaster]
set bank_master [[lindex $bin_banks 0] getMaster]
set state_master [[lindex $state_memories 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set state_width [um [$state_master getWidth]]
set state_height [um [$state_master getHeight]]
set bank_inset [expr {($lane_width - $bank_width) / 2}]
set state_inset [expr {($lane_width - $state_width) / 2}]

# SYNTHESIZED AREA
set top_area 0.0
set top_cells 0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sky130_sram_* [$master getName]]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isBlock]} {
        set top_area [expr {$top_area + $area}]
        incr top_cells
    }
}
set stat [open $::env(LANE_SYNTH_STAT)]
set lane_area ""
foreach line [split [read $stat] "\n"] {
    regexp {Chip area for (?:top )?module '\\hist_lane': ([0-9.]+)} $line -> lane_area
}
close $stat
if {$lane_area eq ""} {
    error "floorplan: no hist_lane area in $::env(LANE_SYNTH_STAT)"
}

# Scan, taps, the clock tree and repair add 25 to 35% to the synthesized area; the middle is used.
set placed_area [expr {1.30 * ($top_area + [llength $lanes] * $lane_area)}]
set target_utilization 0.45
set area_core [expr {($placed_area + $sram_area) / $target_utilization}]

# ROW STACK
# South to north: south band, bin banks, bin read band, lanes, state read band, state memories, north band.
set bank_south [edge_pins $bank_master south]
set bank_north [edge_pins $bank_master north]
set bank_sides [expr {[llength [edge_pins $bank_master west]] + [llength [edge_pins $bank_master east]]}]
set lane_south [edge_pins $lane_master south]
set lane_north [edge_pins $lane_master north]
set state_south [edge_pins $state_master south MX]
set state_north [edge_pins $state_master north MX]

set south_band [expr {[channel [llength $bank_south] $horizontal_pitch] + $halo}]
set bank_span [list $bank_inset [expr {$bank_inset + $bank_width}]]
set state_span [list $state_inset [expr {$state_inset + $state_width}]]
set bin_read_nets [expr {[unaligned $lane_south $bank_north $bank_inset {*}$bank_span] + [unaligned $bank_north $lane_south [expr {-$bank_inset}]]}]
set bin_read_band [expr {[channel $bin_read_nets $horizontal_pitch] + 2 * $halo}]
set state_read_nets [expr {[unaligned $lane_north $state_south $state_inset {*}$state_span] + [unaligned $state_south $lane_north [expr {-$state_inset}]]}]
set state_read_band [expr {[channel $state_read_nets $horizontal_pitch] + 2 * $halo}]
set north_band [expr {[channel [llength $state_north] $horizontal_pitch] + $halo}]
set stack_height [expr {$south_band + $bank_height + $bin_read_band + $lane_height + $state_read_band + $state_height + $north_band}]

# COLUMNS
# The gap between two bin banks carries both banks' side pins and the lane pins that face no bank pin
# (timestamps up to the partition, writes down to port 0).
set gap_nets [expr {$bank_sides + [unaligned $lane_south $bank_north $bank_inset]}]
set bank_gap [expr {[channel $gap_nets $vertical_pitch] + 2 * $halo}]
# Partition channels stay plain and at most 40 um, with at least 20 um for the clock trunk and the BIST bus
# to the south collars.
set lane_channel [expr {min(40.0, max(20.0, $bank_gap - 2 * $bank_inset))}]

set west_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(u_apb_bridge|u_reg_file|u_bist_ctrl|u_clk_reset_sync)[./]} [$inst getName]]} {
        set master [$inst getMaster]
        set west_area [expr {$west_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set west_band [expr {$bank_gap - $bank_inset + $west_area / ($stack_height * 0.5)}]
set east_band [expr {$bank_gap - $bank_inset}]
set stack_width [expr {$west_band + 4 * $lane_width + 3 * $lane_channel + $east_band}]

# OUTLINE
# A 1.6:1 core that is the larger of the area target and the macro stack; spare height goes to the north band.
set core_width [expr {max($stack_width, sqrt(1.6 * $area_core), 1.6 * $stack_height)}]
set margin_x 5.52
set margin_y 5.44
set site_width 0.46
set row_height 2.72
set core_width [snap_up $core_width [expr {2 * $site_width}]]
set core_height [snap_up [expr {$core_width / 1.6}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# ROUTING LAYERS
set tech [$db getTech]
$block setMinRoutingLayer [[$tech findLayer met1] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer met5] getRoutingLevel]
set_routing_layers -signal met1-met5 -clock met3-met5

# MACRO PLACEMENT
# Lanes sit on the met4 track pitch and the row grid, so their met2 and met3 pins land on the top's tracks.
# SRAM top edges sit 0.8 um above a multiple of 6.9 um, a spacing that routed over these macros where
# 2.5 and 3.6 um overflowed.
proc sram_top {y height} {
    return [expr {[snap_up [expr {$y + $height}] 6.9 0.8] - $height}]
}
set bank_y [sram_top [expr {$margin_y + $south_band}] $bank_height]
set lane_y [snap_up [expr {$bank_y + $bank_height + $bin_read_band}] $row_height $margin_y]
set state_y [sram_top [expr {$lane_y + $lane_height + $state_read_band}] $state_height]
set lane_pitch [expr {$lane_width + $lane_channel}]

# place_macro moves a macro onto its pins' track grid, which lifted the SRAMs 0.29 to 0.67 um off these rows.
# The lower-left corner is set in the database instead, on the manufacturing grid.
proc place_at {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

set placement {}
for {set n 0} {$n < 4} {incr n} {
    set lane_x [snap_up [expr {$margin_x + $west_band + $n * $lane_pitch}] 0.92]
    place_at [lindex $lanes $n] $lane_x $lane_y R0
    place_at [lindex $bin_banks $n] [expr {$lane_x + $bank_inset}] $bank_y R0
    place_at [lindex $state_memories $n] [expr {$lane_x + $state_inset}] $state_y MX
    lappend placement $lane_x
}
foreach inst [concat $lanes $bin_banks $state_memories] {
    $inst setPlacementStatus FIRM
}

# HALOS AND TAPS
# Rows are cut 5 um around every macro. Taps at 14 um keep every cell within the 15 um rule.
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# CHANNEL BLOCKAGES
# The placer would fill the narrow channels with logic and choke their mouths. Soft blockages keep the
# global placer out and still let repair put buffers there.
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setSoft
}
set bank_top [expr {$bank_y + $bank_height}]
set state_top [expr {$state_y + $state_height}]
for {set n 0} {$n < 3} {incr n} {
    set east_of_lane [expr {[lindex $placement $n] + $lane_width}]
    set west_of_next [lindex $placement [expr {$n + 1}]]
    soft_blockage $east_of_lane $lane_y $west_of_next [expr {$lane_y + $lane_height}]
    soft_blockage [expr {$east_of_lane - $bank_inset + $halo}] $bank_y [expr {$west_of_next + $bank_inset - $halo}] $bank_top
}

# PINS
proc ports_matching {patterns} {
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

# Timestamp lane n comes in under the gap east of bin bank n, where its nets rise to the partition.
for {set n 0} {$n < 4} {incr n} {
    set gap_west [expr {[lindex $placement $n] + $lane_width - $bank_inset + $halo}]
    set gap_east [expr {$n < 3 ? [lindex $placement [expr {$n + 1}]] + $bank_inset - $halo : $die_width - 2.0}]
    set_io_pin_constraint -region bottom:$gap_west-$gap_east -pin_names [ports_matching [list "ts${n}_*"]]
}

# Readout and sync leave from the north edge over the middle of the block, where the merger and sequencer sit.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region top:[expr {$middle - 250}]-[expr {$middle + 250}] -pin_names [ports_matching {m_axis_* sync_*}]

# The west edge takes the APB in its northern half, and the clocks, resets and test pins level with the
# partition row, where lane 0's scan ports face the west band.
set_io_pin_constraint -region left:[expr {$lane_y + $lane_height}]-[expr {$die_height - 20}] -pin_names [ports_matching {apb_*}]
set_io_pin_constraint -region left:$lane_y-[expr {$lane_y + $lane_height}] \
    -pin_names [ports_matching {clk rst_n pclk presetn test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# REVISION TIE CELLS
# Repair must never remove, merge or resize these cells, since a metal-only change rewires them to set a new
# revision. They are still placed and legalized like any other cell.
set revision_cells {}
foreach inst [instances_of sky130_fd_sc_hd__conb_1] {
    if {[string match u_reg_file/u_revision_bit*.u_cell [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend revision_cells [$inst getName]
    }
}
if {[llength $revision_cells] != 8} {
    error "floorplan: expected eight REVISION tie cells, found [llength $revision_cells]: $revision_cells"
}

# RECORD
set utilization [expr {100 * ($placed_area + $sram_area) / ($core_width * $core_height)}]
set report [open $build/floorplan.rpt w]
foreach {label value} [list \
    "top cells" $top_cells \
    "top synthesized area um2" [format %.0f $top_area] \
    "lane synthesized area um2" [format %.0f $lane_area] \
    "expected placed area um2" [format %.0f $placed_area] \
    "SRAM area um2" [format %.0f $sram_area] \
    "core for 45% um2" [format %.0f $area_core] \
    "south band um" [format %.1f $south_band] \
    "bin read band um (nets)" "[format %.1f $bin_read_band] ($bin_read_nets)" \
    "state read band um (nets)" "[format %.1f $state_read_band] ($state_read_nets)" \
    "north band um (minimum)" [format %.1f $north_band] \
    "bank gap um (nets)" "[format %.1f $bank_gap] ($gap_nets)" \
    "lane channel um" [format %.1f $lane_channel] \
    "west units area um2" [format %.0f $west_area] \
    "west band um" [format %.1f $west_band] \
    "east band um" [format %.1f $east_band] \
    "stack width um" [format %.1f $stack_width] \
    "stack height um" [format %.1f $stack_height] \
    "core um" "[format %.2f $core_width] x [format %.2f $core_height]" \
    "die um" "[format %.2f $die_width] x [format %.2f $die_height]" \
    "bank, lane, state rows y um" "[format %.2f $bank_y] [format %.2f $lane_y] [format %.2f $state_y]" \
    "lane x um" [lmap x $placement {format %.2f $x}] \
    "flat utilization estimate %" [format %.1f $utilization]] {
    puts $report [format "%-32s %s" $label $value]
    puts "floorplan: $label: $value"
}
close $report

write_db $build/2_floorplan.odb
