set build $::env(TOP_BUILD)
set lane_build $::env(LANE_BUILD)
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $build/5_place.odb
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Prints one line for an item, and below a FAIL the next few problems found.
proc check {item problems summary} {
    global failures
    if {[llength $problems] == 0} {
        puts "ok   $item: $summary"
        return
    }
    puts "FAIL $item: [lindex $problems 0]"
    foreach problem [lrange $problems 1 9] {
        puts "       $problem"
    }
    if {[llength $problems] > 10} {
        puts "       and [expr {[llength $problems] - 10}] more"
    }
    incr failures
}

set met2 [[$tech findLayer met2] getRoutingLevel]
set met4 [[$tech findLayer met4] getRoutingLevel]
set met5 [[$tech findLayer met5] getRoutingLevel]

proc um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {a b {margin 0}} {
    return [expr {[$a xMin] < [$b xMax] + $margin && [$a xMax] > [$b xMin] - $margin && \
                  [$a yMin] < [$b yMax] + $margin && [$a yMax] > [$b yMin] - $margin}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_size "[um [$die dx]] x [um [$die dy]]"
set core_size "[um [$core dx]] x [um [$core dy]]"
set problems {}
foreach {name box} [list die $die core $core] {
    set ratio [expr {[$box dx] / double([$box dy])}]
    if {$ratio < 1.5 || $ratio > 1.7} {
        lappend problems "$name aspect [format %.3f $ratio], outside 1.5 to 1.7"
    }
}
set planned [dict create]
set report [open $build/floorplan.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^(die|core) um +([0-9.]+) x ([0-9.]+)} $line -> name width height]} {
        dict set planned $name "[format %.2f $width] x [format %.2f $height]"
    }
}
close $report
foreach {name size} [list die $die_size core $core_size] {
    if {![dict exists $planned $name]} {
        lappend problems "no $name size in $build/floorplan.rpt"
    } elseif {[dict get $planned $name] ne $size} {
        lappend problems "$name $size um, floorplan stage reports [dict get $planned $name] um"
    }
}
check outline $problems "die $die_size um, core $core_size um, aspect [format %.3f [expr {[$core dx] / double([$core dy])}]]"

# UTILIZATION
# Both levels counted flat with taps, without fill and decap. The partition is read from its own placed
# database, whose outline must match the abstract that the top placed.
proc placed_area {target_block} {
    set area 0.0
    foreach inst [$target_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$area / ($::dbu * $::dbu)}]
}

set problems {}
set top_area [placed_area $block]
if {![file exists $lane_build/5_place.odb]} {
    error "check_top_floorplan: no placed partition at $lane_build/5_place.odb"
}
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_build/5_place.odb
set lane_block [[$lane_db getChip] getBlock]
set lane_area [placed_area $lane_block]
set lane_master [[ord::get_db] findMaster hist_lane]
set lane_die [$lane_block getDieArea]
if {[$lane_die dx] != [$lane_master getWidth] || [$lane_die dy] != [$lane_master getHeight]} {
    lappend problems "partition database is [um [$lane_die dx]] x [um [$lane_die dy]] um, its abstract\
        [um [$lane_master getWidth]] x [um [$lane_master getHeight]] um"
}
set lane_count [llength [instances_of hist_lane]]
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sky130_sram_* [$master getName]]} {
        set sram_area [expr {$sram_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($top_area + $lane_count * $lane_area + $sram_area) / $core_area}]
if {$utilization > 45.0 || $utilization < 40.0} {
    lappend problems "flat utilization [format %.1f $utilization]%, outside 40 to 45%"
}
check utilization $problems "flat [format %.1f $utilization]% = (top [format %.0f $top_area] + $lane_count x\
    [format %.0f $lane_area] + SRAM [format %.0f $sram_area] um2) / core [format %.0f $core_area] um2"

# MACROS
set lanes [instances_of hist_lane]
set bin_banks [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
set state_memories [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
set macros [concat $bin_banks $lanes $state_memories]

set problems {}
set rows [dict create lane $lanes bin $bin_banks state $state_memories]
foreach {kind prefix} {lane u_lane bin u_bin_collar state u_state_collar} {
    set names [lmap inst [dict get $rows $kind] {lindex [split [$inst getName] /] 0}]
    if {$names ne [list ${prefix}0 ${prefix}1 ${prefix}2 ${prefix}3]} {
        lappend problems "$kind row holds {$names}, planned ${prefix}0 to ${prefix}3"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macros} {
        lappend problems "unplanned macro [$inst getName] ([[$inst getMaster] getName])"
    }
}
check "macro set" $problems "4 hist_lane, 4 512x32 bin banks, 4 256x32 state memories"

set problems {}
foreach {insts orientation} [list $bin_banks R0 $lanes R0 $state_memories MX] {
    foreach inst $insts {
        if {[$inst getOrient] ne $orientation} {
            lappend problems "[$inst getName] in [$inst getOrient], planned $orientation"
        }
    }
}
check "macro orientation" $problems "bin banks R0, partitions R0, state memories MX"

set problems {}
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
}
check "macro status" $problems "all 12 FIRM or LOCKED"

# Rows from south to north, in quadrant order from west to east, each memory within its partition's span.
set problems {}
for {set n 0} {$n < 4 && $n < [llength $lanes]} {incr n} {
    set lane [[lindex $lanes $n] getBBox]
    if {$n > 0 && [$lane xMin] <= [[[lindex $lanes [expr {$n - 1}]] getBBox] xMin]} {
        lappend problems "u_lane$n is not east of u_lane[expr {$n - 1}]"
    }
    foreach memory [list [lindex $bin_banks $n] [lindex $state_memories $n]] side {south north} {
        if {$memory eq ""} continue
        set box [$memory getBBox]
        if {[$box xMin] < [$lane xMin] || [$box xMax] > [$lane xMax]} {
            lappend problems "[$memory getName] at x [um [$box xMin]] to [um [$box xMax]], outside u_lane$n\
                at [um [$lane xMin]] to [um [$lane xMax]]"
        }
        if {($side eq "south" && [$box yMax] > [$lane yMin]) || ($side eq "north" && [$box yMin] < [$lane yMax])} {
            lappend problems "[$memory getName] is not $side of u_lane$n"
        }
    }
}
foreach insts [list $bin_banks $lanes $state_memories] {
    set heights [lsort -unique [lmap inst $insts {[$inst getBBox] yMin}]]
    if {[llength $heights] > 1} {
        lappend problems "[lindex [split [[lindex $insts 0] getName] /] 0] row is not level (y [lmap y $heights {um $y}])"
    }
}
check "macro rows" $problems "bin banks at y [um [[[lindex $bin_banks 0] getBBox] yMin]], partitions at\
    [um [[[lindex $lanes 0] getBBox] yMin]], state memories at [um [[[lindex $state_memories 0] getBBox] yMin]] um,\
    lanes 0 to 3 west to east"

set problems {}
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set grid_um [format %.3f [expr {$grid / double($dbu)}]]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid != 0} {
            lappend problems "[$inst getName] off the $grid_um um grid at [format %.3f [expr {$x / double($dbu)}]], [format %.3f [expr {$y / double($dbu)}]]"
            break
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        if {[overlaps [[lindex $macros $i] getBBox] [[lindex $macros $j] getBBox]]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
check "macro legality" $problems "inside the core, on the $grid_um um grid, no overlap"

# CHANNELS
set problems {}
set widths {}
for {set n 1} {$n < [llength $lanes]} {incr n} {
    set width [expr {[[[lindex $lanes $n] getBBox] xMin] - [[[lindex $lanes [expr {$n - 1}]] getBBox] xMax]}]
    lappend widths [um $width]
    if {$width <= 0 || $width > 40 * $dbu} {
        lappend problems "channel west of u_lane$n is [um $width] um, planned at most 40 um"
    }
}
check "partition channels" $problems "[join $widths {, }] um"

# KEEP-OUTS
# The floorplan stage cuts rows 5 um around every macro and puts soft blockages in the partition channels
# and the bin bank gaps.
set halo [expr {5 * $dbu}]
set problems {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        if {[overlaps $box [$inst getBBox] [expr {$halo - 1}]]} {
            lappend problems "row [$row getName] within 5 um of [$inst getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[overlaps $box [$macro getBBox] [expr {$halo - 1}]]} {
            lappend problems "[$inst getName] within 5 um of [$macro getName]"
        }
    }
}
set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_blockages [$blockage getBBox]
    }
}
foreach insts [list $lanes $bin_banks] {
    for {set n 1} {$n < [llength $insts]} {incr n} {
        set west [[lindex $insts [expr {$n - 1}]] getBBox]
        set east [[lindex $insts $n] getBBox]
        set covered 0
        foreach box $soft_blockages {
            if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax] && [$box yMin] < [$east yMax] && [$box yMax] > [$east yMin]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend problems "no soft blockage between [[lindex $insts [expr {$n - 1}]] getName] and [[lindex $insts $n] getName]"
        }
    }
}
check keep-outs $problems "no row or cell within 5 um of a macro, [llength $soft_blockages] soft blockages in the channels and bank gaps"

# PINS
# Sides and positions follow the pin table of the floorplan. The clocks, resets and test pins sit on the
# west edge level with the partitions, and the APB pins north of them.
set sides {
    south {ts[0-3]_*}
    north {m_axis_* sync_*}
    west {apb_* clk rst_n pclk presetn test_mode scan_en scan_in* scan_out*}
}
set lane_row [[lindex $lanes 0] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set side_problems {}
set layer_problems {}
set timestamp_spans [dict create]
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend side_problems "$name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $met2 || $level > $met5} {
                lappend layer_problems "$name on [[$box getTechLayer] getName], outside met2 to met5"
            }
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports

    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set box [[lindex $pins 0] getBBox]
    set distance [dict create \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$expected eq ""} {
        lappend side_problems "$name has no planned edge"
    } elseif {$side ne $expected} {
        lappend side_problems "$name on the $side edge, planned $expected"
    } elseif {$side eq "north" && abs($x - $middle) > 250 * $dbu} {
        lappend side_problems "$name [um [expr {$x - $middle}]] um from the middle of the north edge, planned within 250 um"
    } elseif {[string match apb_* $name] && $y < [$lane_row yMax]} {
        lappend side_problems "$name at y [um $y], planned north of the partitions"
    } elseif {$side eq "west" && ![string match apb_* $name] && ($y < [$lane_row yMin] || $y > [$lane_row yMax])} {
        lappend side_problems "$name at y [um $y], planned level with the partitions"
    }
    if {[regexp {^ts([0-3])_} $name -> lane]} {
        dict lappend timestamp_spans $lane $x
    }
}
check "pin edges" $side_problems "$signal_ports signal ports on their planned edges"
check "pin layers" $layer_problems "every pin on met2 to met5"

# Lane n comes in under the gap east of bin bank n, within the pitch from u_lanen to the next partition.
set problems {}
set spans {}
for {set n 0} {$n < 4} {incr n} {
    if {![dict exists $timestamp_spans $n]} {
        lappend problems "no ts${n}_* pin on the south edge"
        continue
    }
    set low [tcl::mathfunc::min {*}[dict get $timestamp_spans $n]]
    set high [tcl::mathfunc::max {*}[dict get $timestamp_spans $n]]
    lappend spans "ts$n [um $low] to [um $high]"
    if {$n >= [llength $lanes] || $n >= [llength $bin_banks]} continue
    set west [expr {max([[[lindex $bin_banks $n] getBBox] xMax], [[[lindex $lanes $n] getBBox] xMin])}]
    if {$n < 3} {
        set east [expr {min([[[lindex $bin_banks [expr {$n + 1}]] getBBox] xMin], [[[lindex $lanes [expr {$n + 1}]] getBBox] xMin])}]
    } else {
        set east [$die xMax]
    }
    if {$low < $west || $high > $east} {
        lappend problems "ts${n}_* at x [um $low] to [um $high], planned between [um $west] and [um $east]"
    }
}
check "timestamp pins" $problems "[join $spans {, }] um, lanes 0 to 3 west to east"

# ROUTING LAYERS
set problems {}
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$lowest ne "met1" || $highest ne "met5"} {
    lappend problems "routing layers $lowest to $highest, planned met1 to met5"
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [expr {[$shape isVia] ? "" : [$shape getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $met5} {
                lappend problems "[$net getName] has shapes on [$layer getName]"
                break
            }
        }
    }
}
# Routed signal wires are not decoded here, so a routed database is refused rather than passed.
if {$routed > 0} {
    lappend problems "$routed signal nets carry routing, which this check does not read"
}
foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getRoutingLevel] > $met4} {
                lappend problems "hist_lane pin [$mterm getName] on [[$box getTechLayer] getName], above met4"
            }
        }
    }
}
foreach box [$lane_master getObstructions] {
    if {[[$box getTechLayer] getRoutingLevel] > $met4} {
        lappend problems "hist_lane obstruction on [[$box getTechLayer] getName], above met4"
        break
    }
}
check "routing layers" $problems "top $lowest to $highest, partition abstract within met1 to met4, nothing above met5"

# SCAN CHAINS
# Follows a net through repair and port buffers to the scan inputs, partition pins and ports that it reaches.
proc scan_loads {net} {
    set flops {}
    set partition_pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend partition_pins "[$inst getName]/$pin"
            } elseif {$pin eq "SCD"} {
                lappend flops $inst
            } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [list $flops $partition_pins $ports]
}

# Follows a net back through buffers to the partition pin that drives it.
proc partition_driver {net} {
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return "[$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

source [file join [file dirname [info script]] clock_port.tcl]

# Reads a chain list into chain number -> {clock flops length}.
proc read_chains {path} {
    set chains [dict create]
    set file [open $path]
    set current ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) (clk|pclk) scan_in\[\d+\] scan_out\[\d+\] partition} $line]} {
            set current ""
        } elseif {[regexp {^chain (\d+) (?:(clk|pclk) )?scan_in\[\d+\] scan_out\[\d+\] (\d+)$} $line -> index clock length]} {
            set current $index
            dict set chains $index [list $clock {} $length]
        } elseif {$current ne "" && [regexp {^  (\S+)$} $line -> flop]} {
            dict set chains $current [list $clock [concat [lindex [dict get $chains $current] 1] [list $flop]] $length]
        }
    }
    close $file
    return $chains
}

set top_chains [read_chains $build/scan_chains.txt]
set lane_chains [read_chains $lane_build/scan_chains.txt]
set scan_in_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set scan_out_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]

set count_problems {}
set length_problems {}
set clock_problems {}
set end_problems {}
set lengths {}
set chained 0

# Partition chains: each top port pair reaches one partition chain, whose length comes from its own list.
for {set index 0} {$index < 16} {incr index} {
    set lane "u_lane[expr {$index / 4}]"
    set pin [expr {$index % 4}]
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        lappend count_problems "no scan port pair $index"
        continue
    }
    set reached [lindex [scan_loads [$in_bterm getNet]] 1]
    set driver [partition_driver [$out_bterm getNet]]
    if {$reached ne [list "$lane/scan_in\[$pin\]"] || $driver ne "$lane/scan_out\[$pin\]"} {
        lappend count_problems "chain $index runs from {$reached} to {$driver}, planned $lane/scan_in\[$pin\] to scan_out\[$pin\]"
        continue
    }
    if {![dict exists $lane_chains $pin]} {
        lappend count_problems "chain $pin missing from $lane_build/scan_chains.txt"
        continue
    }
    lassign [dict get $lane_chains $pin] clock flops length
    if {[llength $flops] != $length} {
        lappend length_problems "partition chain $pin lists [llength $flops] flops, its header says $length"
    }
    if {[llength $flops] > 1100} {
        lappend length_problems "chain $index holds [llength $flops] flops, more than 1100"
    }
    if {[string match *stage1* [lindex $flops end]]} {
        lappend end_problems "chain $index ends on the synchronizer stage $lane/[lindex $flops end]"
    }
    lappend lengths [llength $flops]
}

# Top chains: traced flop by flop in the placed database and compared with the chain list. Spare flops are
# on no chain, and are held to the spare rule instead.
source [file join [file dirname [info script]] spare_cells.tcl]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL"} continue
    if {[spare_island $inst] ne ""} {
        set fault [spare_fault $inst]
        if {$fault ne ""} {
            lappend count_problems "spare flop [$inst getName]: $fault"
        }
        continue
    }
    incr scan_flops
}
foreach {index planned_clock} {16 clk 17 clk 18 clk 19 pclk} {
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    if {$in_bterm eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
        lappend count_problems "no scan port pair $index"
        continue
    }
    set net [$in_bterm getNet]
    set order {}
    set ports {}
    while {$net ne "NULL" && [llength $order] <= $scan_flops} {
        lassign [scan_loads $net] flops partition_pins ports
        if {[llength $flops] != 1} break
        lappend order [lindex $flops 0]
        set net [[[lindex $flops 0] findITerm Q] getNet]
    }
    if {"scan_out\[$index\]" ni $ports} {
        lappend count_problems "chain $index does not reach scan_out\[$index\] ([llength $order] flops traced)"
        continue
    }
    incr chained [llength $order]
    lappend lengths [llength $order]
    if {[llength $order] > 1100} {
        lappend length_problems "chain $index holds [llength $order] flops, more than 1100"
    }
    set names [lmap flop $order {$flop getName}]
    if {![dict exists $top_chains $index]} {
        lappend count_problems "chain $index missing from $build/scan_chains.txt"
    } elseif {[lindex [dict get $top_chains $index] 1] ne $names} {
        lappend length_problems "chain $index in the database differs from $build/scan_chains.txt"
    } elseif {[lindex [dict get $top_chains $index] 0] ne $planned_clock} {
        lappend clock_problems "chain $index listed on [lindex [dict get $top_chains $index] 0], planned $planned_clock"
    }
    set clocks [dict create]
    foreach flop $order {
        dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
    }
    if {[dict keys $clocks] ne [list $planned_clock]} {
        lappend clock_problems "chain $index clocked by {$clocks}, planned $planned_clock only"
    }
    if {[string match *stage1* [[lindex $order end] getName]]} {
        lappend end_problems "chain $index ends on the synchronizer stage [[lindex $order end] getName]"
    }
}
foreach lane $lanes {
    set source [clock_port [[$lane findITerm clk] getNet]]
    if {$source ne "clk"} {
        lappend clock_problems "[$lane getName]/clk traced to '$source', planned clk"
    }
}
if {$chained != $scan_flops} {
    lappend count_problems "$chained of the top's $scan_flops scan flops are on a chain"
}
if {$scan_in_bits != 20 || $scan_out_bits != 20 || [llength $lengths] != 20} {
    lappend count_problems "[llength $lengths] chains on $scan_in_bits scan inputs and $scan_out_bits outputs, planned 20"
}

check "scan chains" $count_problems "[llength $lengths] chains, 16 in the partitions and 4 at the top ($chained top flops)"
check "chain lengths" $length_problems "longest [tcl::mathfunc::max 0 {*}$lengths] flops, top chains match the chain list"
check "chain clocks" $clock_problems "chains 16 to 18 on clk, 19 on pclk, partitions on clk"
check "chain ends" $end_problems "no chain ends on a synchronizer first stage"

if {$failures > 0} {
    puts "check_top_floorplan: $failures failures in $database"
    exit 1
}
puts "check_top_floorplan: $database passes"
