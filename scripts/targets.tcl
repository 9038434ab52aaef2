set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set max_chains 20
set max_chain_length 1100
set max_channel_um 40.0
set utilization_band {40.0 45.0}
set aspect_band {1.5 1.7}
set max_sram_slew 0.5

proc cannot_run {message} {
    puts "FAIL $message"
    exit 2
}

# The latest stage from placement (5) on, and among sub-stages of one number (8_1_eco, 8_2_eco_clock,
# 8_route) the newest. A stage that make found unchanged keeps its old write time, so the time decides only
# within one number. A database older than the placement is left over from an earlier run.
proc latest_db {level} {
    set placed $::build/$level/5_place.odb
    set found ""
    set found_stage -1
    foreach path [glob -nocomplain $::build/$level/\[0-9\]*_*.odb] {
        if {![regexp {^(\d+)_} [file tail $path] -> stage] || $stage < 5} continue
        if {[file exists $placed] && [file mtime $path] < [file mtime $placed]} continue
        if {$stage > $found_stage || ($stage == $found_stage && [file mtime $path] > [file mtime $found])} {
            set found $path
            set found_stage $stage
        }
    }
    if {$found eq ""} {
        cannot_run "no placed database of $level under $::build/$level"
    }
    return $found
}

# DATABASES
# The top is read with its slow corner's views, for the SRAM input slew below.
set top_db [latest_db hist_top]
set lane_db [latest_db hist_lane]
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set slow_libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $build/hist_lane/hist_lane_ss_100C_1v60.lib]
foreach path [concat [list $top_db $lane_db $build/hist_top/scan_chains.txt $build/hist_lane/scan_chains.txt] $slow_libs] {
    if {![file exists $path]} {
        cannot_run "no $path"
    }
}
foreach path $slow_libs {
    read_liberty $path
}
read_db $top_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_database [odb::dbDatabase_create]
odb::read_db $lane_database $lane_db
set lane_block [[$lane_database getChip] getBlock]
puts "hist_top from $top_db, hist_lane from $lane_db"
if {[info exists ::env(TARGETS_CASE)]} {
    puts "case: $::env(TARGETS_CASE)"
    source $::env(TARGETS_CASE)
}

set rows {}
set misses 0
proc row {target limit measured pass} {
    global rows misses
    lappend rows [list $target $limit $measured [expr {$pass ? "ok" : "MISS"}]]
    if {!$pass} {
        incr misses
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# OUTLINE
set core [$block getCoreArea]
set aspect [expr {[$core dx] / double([$core dy])}]
row "core aspect ratio" "[lindex $aspect_band 0] to [lindex $aspect_band 1]" [format %.3f $aspect] \
    [expr {$aspect >= [lindex $aspect_band 0] && $aspect <= [lindex $aspect_band 1]}]

# FLAT UTILIZATION
# Standard cells of both levels with taps, without fill and decap, plus the SRAMs, over the top's core.
proc cell_area {target_block} {
    set area 0.0
    foreach inst [$target_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$area / ($::dbu * $::dbu)}]
}

set lanes {}
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "hist_lane"} {
        lappend lanes [list [um [[$inst getBBox] xMin]] $inst]
    } elseif {[string match sky130_sram_* [$master getName]]} {
        set sram_area [expr {$sram_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}
set lanes [lmap pair [lsort -real -index 0 $lanes] {lindex $pair 1}]
if {[llength $lanes] != 4} {
    cannot_run "[llength $lanes] hist_lane instances in $top_db, planned 4"
}

# The partition's database must be the one whose abstract the top placed, or the flat sum is meaningless.
set lane_master [[lindex $lanes 0] getMaster]
set lane_die [$lane_block getDieArea]
if {[$lane_die dx] != [$lane_master getWidth] || [$lane_die dy] != [$lane_master getHeight]} {
    cannot_run "$lane_db is [um [$lane_die dx]] x [um [$lane_die dy]] um, the abstract placed at the top\
        [um [$lane_master getWidth]] x [um [$lane_master getHeight]] um"
}
set top_area [cell_area $block]
set lane_area [cell_area $lane_block]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($top_area + 4 * $lane_area + $sram_area) / $core_area}]
row "flat utilization" "[lindex $utilization_band 0] to [lindex $utilization_band 1]%" \
    [format "%.1f%% (%.0f + 4 x %.0f + %.0f um2 over %.0f um2)" $utilization $top_area $lane_area $sram_area $core_area] \
    [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}]

# CHANNELS
for {set n 1} {$n < 4} {incr n} {
    set west [[lindex $lanes [expr {$n - 1}]] getBBox]
    set east [[lindex $lanes $n] getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    row "channel [[lindex $lanes [expr {$n - 1}]] getName] to [[lindex $lanes $n] getName]" \
        "at most $max_channel_um um" [format "%.2f um" $width] [expr {$width >= 0 && $width <= $max_channel_um}]
}

# CHAIN LISTS
# Names are compared without the escapes that the database keeps in front of brackets.
proc read_chains {path} {
    set chains [dict create]
    set partitions [dict create]
    set file [open $path]
    set current ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) .*partition (\S+) scan_in\[(\d+)\]$} $line -> index lane pin]} {
            dict set partitions $index "$lane $pin"
            set current ""
        } elseif {[regexp {^chain (\d+) .* (\d+)$} $line -> index length]} {
            dict set chains $index length $length
            dict set chains $index flops {}
            set current $index
        } elseif {$current ne "" && [regexp {^  (\S+)$} $line -> flop]} {
            dict update chains $current entry {
                dict lappend entry flops [string map {\\ {}} $flop]
            }
        }
    }
    close $file
    return [list $chains $partitions]
}
lassign [read_chains $build/hist_top/scan_chains.txt] top_chains partition_chains
lassign [read_chains $build/hist_lane/scan_chains.txt] lane_chains unused

# CHAIN COUNT AND LENGTHS
set chain_count [expr {[dict size $top_chains] + [dict size $partition_chains]}]
row "scan chains" "at most $max_chains" $chain_count [expr {$chain_count > 0 && $chain_count <= $max_chains}]

set lengths {}
set header_problems {}
foreach {name chains} [list hist_top $top_chains hist_lane $lane_chains] {
    dict for {index entry} $chains {
        set flops [dict get $entry flops]
        if {[llength $flops] != [dict get $entry length]} {
            lappend header_problems "$name chain $index"
        }
        lappend lengths [llength $flops]
    }
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
row "longest chain" "at most $max_chain_length flops" "$longest flops" \
    [expr {$longest > 0 && $longest <= $max_chain_length && [llength $header_problems] == 0}]

# FULL SCAN
# Every functional flop of each level is a scan flop on exactly one listed chain. Spare flops, which pass as
# spares only with every input tied and the output open, are counted apart and must be on no chain.
source [file join [file dirname [info script]] spare_cells.tcl]

# A spare that a metal-only change used is a functional cell from then on, and a used flop must be chained
# like any other. The change script lists them beside the top's final database.
set used_path $build/hist_top/spares_used.txt
set used [dict create hist_lane {} hist_top {}]
if {[file exists $used_path]} {
    if {[catch {read_spares_used $used_path} entries]} {
        cannot_run $entries
    }
    foreach entry $entries {
        lassign $entry level name kind
        set target_block [expr {$level eq "hist_top" ? $block : $lane_block}]
        if {[$target_block findInst $name] eq "NULL"} {
            cannot_run "$level $name, listed in $used_path, is not in its database"
        }
        dict lappend used $level $name
    }
    puts "used by a metal-only change ($used_path): [join [lmap entry $entries {lrange $entry 0 1}] {, }]"
}

proc scan_coverage {target_block chains used} {
    set listed [dict create]
    dict for {index entry} $chains {
        foreach flop [dict get $entry flops] {
            dict incr listed $flop
        }
    }
    set scan_flops 0
    set plain_flops 0
    set unlisted 0
    set spares 0
    set spare_problems {}
    foreach inst [$target_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match *clkp* [$master getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[spare_island $inst] ne "" && [$inst getName] ni $used} {
            incr spares
            set fault [spare_fault $inst]
            if {$fault ne ""} {
                lappend spare_problems "$name: $fault"
            } elseif {[dict exists $listed $name]} {
                lappend spare_problems "$name: on a chain"
            }
            continue
        }
        if {[$inst findITerm SCD] eq "NULL"} {
            incr plain_flops
            continue
        }
        incr scan_flops
        if {![dict exists $listed $name] || [dict get $listed $name] != 1} {
            incr unlisted
        }
    }
    return [list $scan_flops $plain_flops $unlisted [dict size $listed] $spares $spare_problems]
}
foreach {name target_block chains} [list hist_top $block $top_chains hist_lane $lane_block $lane_chains] {
    lassign [scan_coverage $target_block $chains [dict get $used $name]] scan_flops plain_flops unlisted listed spares \
        spare_problems
    row "full scan, $name" "functional flops chained" \
        "$scan_flops scan flops, $plain_flops without scan, $unlisted off the lists, $listed listed" \
        [expr {$scan_flops > 0 && $plain_flops == 0 && $unlisted == 0 && $listed == $scan_flops}]
    row "spare flops, $name" "tied, open, unchained" \
        [expr {[llength $spare_problems] ? [lindex $spare_problems 0] : "$spares spare flops"}] \
        [expr {$spares > 0 && [llength $spare_problems] == 0}]
}

# PARTITION CHAINS
# Each top chain 0 to 15 is one of the sixteen partition chains, and the lane's scan pins are on its west edge.
set expected {}
foreach lane $lanes {
    for {set pin 0} {$pin < 4} {incr pin} {
        lappend expected "[$lane getName] $pin"
    }
}
set found [lsort [dict values $partition_chains]]
row "partition chains" "4 in each partition" "[llength $found] listed" \
    [expr {$found eq [lsort $expected] && [dict size $lane_chains] == 4}]

set die [$lane_block getDieArea]
set off_west {}
set scan_pins 0
foreach bterm [$lane_block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    incr scan_pins
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [dict create \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    if {[lindex [lsort -stride 2 -index 1 -integer $distance] 0] ne "west"} {
        lappend off_west [$bterm getName]
    }
}
row "partition scan pins" "west edge" "[expr {$scan_pins - [llength $off_west]}] of $scan_pins on the west edge" \
    [expr {$scan_pins == 8 && [llength $off_west] == 0}]

# SRAM INPUT SLEW
# Every input pin of the eight SRAMs at ss in the functional mode, the clock pins once the tree is built. The
# final and the routed database are timed on their own extracted parasitics, any other on a placement
# estimate. The kit's views limit these pins to 0.04 ns, beyond their own tables, and this STA takes no limit
# on a macro pin, so the check is made here against 0.5 ns.
set spef_of_stage {10_final hist_top_ss_100C_1v60.spef 8_route 8_route_ss_100C_1v60.spef}
set stage [file rootname [file tail $top_db]]
if {[dict exists $spef_of_stage $stage]} {
    set spef $build/hist_top/[dict get $spef_of_stage $stage]
    if {![file exists $spef] || [file mtime $spef] < [file mtime $top_db]} {
        cannot_run "no extraction of $top_db at ss ($spef)"
    }
    read_spef $spef
    set parasitics "extracted"
} else {
    set rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {![file exists $rc_file]} {
        cannot_run "no $rc_file"
    }
    source $rc_file
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built [expr {[lindex [split $stage _] 0] >= 6}]
read_sdc constraints/hist_top/func.sdc
if {!$::clock_tree_built} {
    append parasitics ", clock pins left out before the tree"
}

set srams [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] != 8} {
    cannot_run "[llength $srams] SRAMs in $top_db, planned 8"
}
set sram_pins [get_pins -of_objects $srams -filter "direction == input"]
if {!$::clock_tree_built} {
    set data_pins {}
    foreach pin $sram_pins {
        if {![string match clk* [get_property $pin lib_pin_name]]} {
            lappend data_pins $pin
        }
    }
    set sram_pins $data_pins
}
set slow_pins {}
set worst_slew 0.0
set worst_pin ""
foreach pin $sram_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        cannot_run "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $max_sram_slew} {
        lappend slow_pins [list [get_full_name $pin] $slew]
    }
}
foreach entry [lsort -real -decreasing -index 1 $slow_pins] {
    puts [format "SRAM pin over %.1f ns: %s %.3f ns" $max_sram_slew {*}$entry]
}
row "SRAM input slew at ss" "at most $max_sram_slew ns" \
    [format "%d of %d pins over, worst %.3f ns at %s (%s)" [llength $slow_pins] [llength $sram_pins] $worst_slew \
        $worst_pin $parasitics] \
    [expr {[llength $slow_pins] == 0}]

# TABLE
puts [format "%-30s %-26s %-60s %s" target limit measured result]
foreach row $rows {
    puts [format "%-30s %-26s %-60s %s" {*}$row]
}
if {$misses > 0} {
    puts "targets: $misses missed"
    exit 1
}
puts "targets: all met"
