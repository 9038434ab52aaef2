set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "hist_lane"}]
set database [expr {[info exists ::env(LEVEL_DB)] ? $::env(LEVEL_DB) : "$build/$level/5_place.odb"}]
if {![file exists $database]} {
    puts "FAIL cannot read $database"
    exit 2
}
source [file join [file dirname [info script]] spare_cells.tcl]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ISLANDS AND REGISTERS
# An island stands at the centre of the box around its cells.
set boxes [dict create]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [spare_island $inst] island kind
    if {$island ne ""} {
        set box [$inst getBBox]
        if {[dict exists $boxes $island]} {
            lassign [dict get $boxes $island] x1 y1 x2 y2
            dict set boxes $island [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } elseif {![$master isBlock] && [$master isSequential] && ![string match *clkp* [$master getName]]} {
        lappend registers $inst
    }
}
if {[dict size $boxes] == 0 || [llength $registers] == 0} {
    puts "FAIL $database holds [dict size $boxes] spare islands and [llength $registers] registers"
    exit 2
}
set islands {}
dict for {island box} $boxes {
    lassign $box x1 y1 x2 y2
    lappend islands [list $island [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] \
        [expr {max($x2 - $x1, $y2 - $y1) / $dbu}]]
}

# DISTANCES
set farthest {"" "" 0 0}
set farthest_manhattan 0
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest ""
    foreach entry $islands {
        lassign $entry island ix iy
        set distance [expr {hypot($x - $ix, $y - $iy) / $dbu}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $island $distance [expr {(abs($x - $ix) + abs($y - $iy)) / $dbu}]]
        }
    }
    lassign $nearest island distance manhattan
    if {$distance > [lindex $farthest 2]} {
        set farthest [list [$inst getName] $island $distance $manhattan]
    }
    set farthest_manhattan [expr {max($farthest_manhattan, $manhattan)}]
}

puts "$level from $database"
foreach entry [lsort -index 0 $islands] {
    lassign $entry island x y span
    puts [format "island %-14s at %7.1f %7.1f um, cells within %5.1f um" $island [expr {$x / $dbu}] [expr {$y / $dbu}] $span]
}
lassign $farthest name island distance manhattan
puts [format "%s: %d registers, %d islands; farthest register %s, %.1f um from island %s (%.1f um Manhattan);\
    largest Manhattan distance to the nearest island %.1f um" $level [llength $registers] [llength $islands] $name \
    $distance $island $manhattan $farthest_manhattan]
