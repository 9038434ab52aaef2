source flow/hist_top/views.tcl
set build $::env(TOP_BUILD)

read_db $build/3_pdn.odb
read_views

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop of the top gets its scan twin (dfrtp to sdfrtp and so on). The functional pins keep their
# nets, SCE takes scan_en, and SCD is stitched below.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![regexp {^sky130_fd_sc_hd__df} [$master getName]]} continue
    set twin [$db findMaster [regsub {__df} [$master getName] {__sdf}]]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$master getName] ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    lappend flops $flop
}
global_connect
puts "scan: [llength $flops] flops replaced"

# CLOCK DOMAINS
# Trace each flop's clock back through buffers, inverters and clock gates to its port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set domain [dict create clk {} pclk {}]
foreach flop $flops {
    set source [clock_source [$flop findITerm CLK]]
    if {![dict exists $domain $source]} {
        error "scan: [$flop getName] is clocked from '$source', not clk or pclk"
    }
    dict lappend domain $source $flop
}

# ROUGH PLACEMENT
# Chains are ordered by location, so the cells get a quick placement first. place.tcl places them again, with
# the config bank in its fence, where it stands here too.
seed_cells [config_bank_cells] [config_bank_box]
global_placement -density 0.55

# SYNCHRONIZER PAIRS
# A first stage is always followed by its own second stage in the chain, so it drives nothing but that
# flop and no chain ends on it.
proc second_stage {flop} {
    set net [[$flop findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
            return [$iterm getInst]
        }
    }
    error "scan: no second stage after [$flop getName]"
}

proc chain_units {flops} {
    set firsts {}
    foreach flop $flops {
        if {[string match *stage1* [$flop getName]]} {
            dict set firsts [second_stage $flop] $flop
        }
    }
    set units {}
    foreach flop $flops {
        if {[string match *stage1* [$flop getName]]} continue
        set location [$flop getLocation]
        set unit [list $flop]
        if {[dict exists $firsts $flop]} {
            set unit [list [dict get $firsts $flop] $flop]
        }
        lappend units [list [lindex $location 0] [lindex $location 1] $unit]
    }
    return $units
}

# ORDER
# Each chain takes a horizontal slice of its domain's flops, runs east along the lower half of the slice
# and back west along the upper half, so it starts and ends near its ports on the west edge.
proc serpentine {units} {
    set units [lsort -integer -index 1 $units]
    set half [expr {[llength $units] / 2}]
    set outward [lsort -integer -index 0 [lrange $units 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 0 [lrange $units $half end]]
    set order {}
    foreach unit [concat $outward $back] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

proc slices {units count} {
    set units [lsort -integer -index 1 $units]
    set size [expr {int(ceil([llength $units] / double($count)))}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        lappend result [lrange $units [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    }
    return $result
}

set chains {}
set index 16
foreach slice [slices [chain_units [dict get $domain clk]] 3] {
    lappend chains $index clk [serpentine $slice]
    incr index
}
lappend chains 19 pclk [serpentine [chain_units [dict get $domain pclk]]]

# STITCH
# The RTL ties the top's scan outputs low, so each output is moved from its tie net to the last flop.
set tie_nets {}
foreach {index clock order} $chains {
    if {[llength $order] > 1100} {
        error "scan: chain $index holds [llength $order] flops, more than 1,100"
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    lappend tie_nets [$output getNet]
    $output disconnect
    $output connect $previous
}

# Tie nets and tie cells left without a load are removed.
foreach net [lsort -unique $tie_nets] {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        odb::dbNet_destroy $net
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# CHAIN LIST
set list [open $build/scan_chains.txt w]
puts $list "# Generated by flow/hist_top/scan.tcl from $build/4_scan.odb. Do not edit."
puts $list "# chain  clock  scan in  scan out  flops, then the flops from scan in to scan out"
foreach {index clock order} $chains {
    puts $list "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order]"
    foreach flop $order {
        puts $list "  [$flop getName]"
    }
}
# Lane chains stay inside the partitions. Their ports are found from the nets of the top's scan ports.
for {set index 0} {$index < 20} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set lane_pin [[$iterm getMTerm] getName]
            set out_net [[$inst findITerm [regsub scan_in $lane_pin scan_out]] getNet]
            set out_port [lindex [lmap bterm [$out_net getBTerms] {$bterm getName}] 0]
            puts $list "chain $index clk scan_in\[$index\] $out_port partition [$inst getName] $lane_pin"
        }
    }
}
close $list

foreach {index clock order} $chains {
    puts "scan: chain $index ($clock) [llength $order] flops"
}
write_db $build/4_scan.odb
