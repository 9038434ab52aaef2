set build $::env(LANE_BUILD)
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

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc note {message} {
    puts "ok   $message"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {abs($die_width - 720.0) > 0.01} {
    fail "die width $die_width um, planned 720 um"
} else {
    note "die 720 x $die_height um"
}

# UTILIZATION
set cell_area 0.0
set unplaced 0
set outside_core 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside_core
    }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {$utilization < 55.0 || $utilization > 60.0} {
    fail "utilization [format %.1f $utilization]% outside 55 to 60%"
} else {
    note "utilization [format %.1f $utilization]% with taps"
}

# KEEP-OUTS
# The band between die and core edges stays free for pin access, and no cell sits under a placement blockage.
if {$unplaced > 0} {
    fail "$unplaced instances unplaced"
}
if {$outside_core > 0} {
    fail "$outside_core instances in the band outside the core"
} else {
    note "no instance outside the core"
}
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            fail "[$inst getName] overlaps a placement blockage"
        }
    }
}

# PIN SIDES
set sides {
    south {clk ts_* bin_*}
    north {st_* ro_* ctl_* cfg_* sts_*}
    west {rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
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
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set distance [dict create \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$expected eq ""} {
        fail "$name has no planned side"
        incr misplaced
    } elseif {$side ne $expected} {
        fail "$name on the $side edge, planned $expected"
        incr misplaced
    }
    if {$layer ni {met2 met3 met4}} {
        fail "$name on $layer, outside met2 to met4"
        incr misplaced
    }
}
if {$misplaced == 0} {
    note "$signal_ports signal ports on their planned edges and layers"
}

# ROUTING LAYERS
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_layer ne "met4"} {
    fail "top routing layer $top_layer, planned met4"
} else {
    note "routing met1 to met4"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                fail "[$net getName] has met5 shapes"
                break
            }
        }
    }
}

# SCAN CHAINS
# Follows a net through repair and port buffers to the scan inputs and ports that it reaches.
proc scan_loads {net} {
    set flops {}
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
            if {$pin eq "SCD"} {
                lappend flops $inst
            } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [list $flops $ports]
}

# Spare flops are on no chain, and are held to the spare rule instead.
source [file join [file dirname [info script]] spare_cells.tcl]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[spare_island $inst] ne ""} {
        incr spare_flops
        set fault [spare_fault $inst]
        if {$fault ne ""} {
            fail "spare flop [$inst getName]: $fault"
        }
        continue
    }
    incr scan_flops
}
note "$spare_flops spare flops"
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ends {}
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [scan_loads $net] flops ends
        if {[llength $flops] != 1} break
        incr length
        set last [lindex $flops 0]
        set net [[$last findITerm Q] getNet]
    }
    if {"scan_out\[$chain\]" ni $ends} {
        fail "chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
    } elseif {$length > 1100} {
        fail "chain $chain holds $length flops, more than 1100"
    } elseif {[regexp {stage1} [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    } else {
        note "chain $chain: $length flops"
    }
    incr chained $length
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
        fail "[$inst getName] has no scan enable"
    }
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: $database passes"
