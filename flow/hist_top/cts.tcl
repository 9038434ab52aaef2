source flow/hist_top/views.tcl
source flow/hist_top/clock.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/5_place.odb
read_views
read_sdc constraints/hist_top/func.sdc
set_parasitics
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__edfxtp_1 */sky130_fd_sc_hd__edfxbp_1}]
set_routing_layers -signal met1-met5 -clock met3-met5

puts "cts: hist_lane insertion delay [dict get $lane_insertion ss] ns at ss, [dict get $lane_insertion ff] ns at ff"

# MACRO CLOCK PINS
# Left to itself, the tree builder put the clock gates on a macro tree of their own and padded the register
# tree with seven clkbuf_16 to match it, 2.9 ns at ss. The tree is built here in parts instead, and the macro
# clock pins are taken off the net and joined below.
proc clock_pins_of {pattern} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
set clock_port_net [[$block findBTerm clk] getNet]
set sram_clock_pins [clock_pins_of sky130_sram_*]
set lane_clock_pins [clock_pins_of hist_lane]
foreach iterm [concat $sram_clock_pins $lane_clock_pins] {
    if {[$iterm getNet] ne $clock_port_net} {
        error "cts: [[$iterm getInst] getName] is not clocked straight from the clk port"
    }
    $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM and [llength $lane_clock_pins] partition clock pins taken off the net"

# The netlist's own clock inverters are split before the spine's are added, since the split would copy those too.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters

# CLOCK GATES
# The placer left some clock gates far from their registers, and an sdlclkp_1 then drove the long wire to its
# tree (1.5 ns of slew at u_bin_collar2/u_read0_gate). Every gate is moved to the centre of its registers and
# legalized with the rest below. Every gate also gets the strongest size, since timing repair would otherwise
# resize some of them after the branches are balanced.
#
# The capture registers of a collar's port 0 (dout0_q) are placed on both sides of their SRAM, beside dout0 on
# one edge and beside the compare logic on the other. Their centre then lies inside the macro, and with one gate
# legalized to one side, the tree of u_bin_collar2's gated net crossed the macro three times (gate south, tree
# root and leaf drivers north, 24 registers south), so those registers saw the clock 1.5 ns after the top's
# mean at ss in the closure run. Registers are therefore grouped by band, as the regions below are, and a group
# with an SRAM between it and the gate's largest group gets a copy of the gate at its own centre, with the same
# inputs and a gated net of its own.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set band_edges [lmap value {300 830 1280} {ord::microns_to_dbu $value}]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        lappend sram_boxes [$inst getBBox]
    }
}

proc band_of {y} {
    set band 0
    foreach edge $::band_edges {
        if {$y >= $edge} {
            incr band
        }
    }
    return $band
}

proc load_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc sram_between {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    foreach box $::sram_boxes {
        if {[$box yMin] >= min($y0, $y1) && [$box yMax] <= max($y0, $y1)
            && [$box xMin] <= max($x0, $x1) && [$box xMax] >= min($x0, $x1)} {
            return 1
        }
    }
    return 0
}

set moved_gates 0
set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach inst $gates {
    $inst swapMaster $gate_master
    set gated_net [[$inst findITerm GCLK] getNet]
    set bands [dict create]
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend bands [band_of [lindex [[$iterm getInst] getLocation] 1]] $iterm
    }
    if {[dict size $bands] == 0} continue
    set order [lsort -integer -decreasing -index 1 [lmap band [dict keys $bands] {
        list $band [llength [dict get $bands $band]]
    }]]
    set home [lindex $order 0 0]
    set kept [dict get $bands $home]
    foreach entry [lrange $order 1 end] {
        set band [lindex $entry 0]
        set members [dict get $bands $band]
        if {![sram_between [load_centre $kept] [load_centre $members]]} {
            set kept [concat $kept $members]
            continue
        }
        set copy [odb::dbInst_create $block $gate_master [$inst getName]_band$band 0 [$inst getModule]]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated_net getName]_band$band]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [load_centre $members] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr gate_copies
        puts [format "cts: %s copied for %d registers round %.0f %.0f um, %d stay with it" [$inst getName] \
            [llength $members] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [dict get $bands $home]]]
    }
    lassign [load_centre $kept] x y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu 50]} {
        $inst setLocation $x $y
        incr moved_gates
    }
}
puts "cts: $moved_gates clock gates moved to their registers, $gate_copies copies for registers across an SRAM"

# CLOCK REGIONS
# The top's registers sit in every band of the die, from the west units to the collars beside each SRAM.
# Their clock pins are grouped by region, on a grid of eight columns and the four bands of the macro stack,
# with the clock gates apart from the flops, so that a gated branch is balanced as a whole. Each group gets a
# tap net of its own, and a group of fewer than four flops joins the nearest larger one.
set core [$block getCoreArea]
set column_width [expr {([$core xMax] - [$core xMin]) / 8}]

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups [dict create]
foreach iterm [$clock_port_net getITerms] {
    lassign [pin_location $iterm] x y
    set kind [expr {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] ? "gate" : "reg"}]
    set column [expr {min(7, max(0, ($x - [$core xMin]) / $column_width))}]
    dict lappend groups ${kind}_${column}_[band_of $y] $iterm
}

proc group_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_location $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

foreach name [dict keys $groups] {
    set members [dict get $groups $name]
    if {[llength $members] >= 4 || [string match gate_* $name]} continue
    lassign [group_centre $members] x y
    set best ""
    set best_distance 1e18
    dict for {other others} $groups {
        if {$other eq $name || [llength $others] < 4 || [string match gate_* $other]} continue
        lassign [group_centre $others] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        dict set groups $best [concat [dict get $groups $best] $members]
        dict unset groups $name
    }
}

# CLOCK SPINE
# The spine runs east from the clk port along the state read band, the row of the port, with a stage every
# 750 um. Its root is a clkbuf_16, which loads the port less, and its other stages are clkinv_16, which reach
# about twice as far as a clkbuf_16 in the same time at ss.
# Each region's feeder stands on the spine above the region's centre and drives the wire to a buffer at that
# centre, which drives the region's tap net, so the spine carries no branch wire. A feeder inverts where the
# spine before it has inverted an odd number of times. The tap nets are driven by buffers, because the tree
# builder refuses a net driven by an inverter (CTS-0056).
proc feeder_cell {inversions} {
    return [expr {$inversions % 2 ? "sky130_fd_sc_hd__clkinv_8" : "sky130_fd_sc_hd__clkbuf_16"}]
}

set lane_top 0
foreach iterm $lane_clock_pins {
    set lane_top [expr {max($lane_top, [[[$iterm getInst] getBBox] yMax])}]
}
set state_bottom 1e12
foreach iterm $sram_clock_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] > $lane_top} {
        set state_bottom [expr {min($state_bottom, [$box yMin])}]
    }
}
set spine_y [expr {($lane_top + $state_bottom) / 2}]
set spine_pitch [ord::microns_to_dbu 750]
set spine_x0 [expr {[$core xMin] + [ord::microns_to_dbu 5]}]

set spine_nets {}
set upstream $clock_port_net
for {set stage 0} {$spine_x0 + $stage * $spine_pitch < [$core xMax] - [ord::microns_to_dbu 300]} {incr stage} {
    lassign [add_stage [expr {$stage ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}] clk_spine_$stage clk_spine_$stage [expr {$spine_x0 + $stage * $spine_pitch}] $spine_y $upstream] \
        inst upstream
    lappend spine_nets $upstream
}
puts "cts: clock spine of [llength $spine_nets] stages at y [format %.1f [ord::dbu_to_microns $spine_y]] um"

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# FEEDERS
set branches {}
set tap_nets {}
dict for {name members} $groups {
    lassign [group_centre $members] x y
    set stage [expr {max(0, min([llength $spine_nets] - 1, ($x - $spine_x0) / $spine_pitch))}]
    lassign [add_stage [feeder_cell $stage] clk_feed_$name clk_branch_$name $x $spine_y [lindex $spine_nets $stage]] feeder net
    lassign [add_stage sky130_fd_sc_hd__clkbuf_8 clk_root_$name clk_tap_$name $x $y $net] root net
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend branches [list $name $feeder region {}]
    puts [format "cts: tap %s, %d pins round %.0f %.0f um" $name [llength $members] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# PARTITION CHAIN
# The partition pins lie in a row on the partitions' south edges and set the depth of the whole tree, because
# their registers see the clock 2.3 ns after the pin at ss. They get a chain of their own from the clk port
# along the bin read band, built like the spine, with a stage and a feeder beside each pin.
set lane_clock_pins [lsort -command {apply {{a b} {expr {[lindex [centre_of [list $a]] 0] - [lindex [centre_of [list $b]] 0]}}}} $lane_clock_pins]
lassign [add_stage sky130_fd_sc_hd__clkbuf_16 clk_chain_root clk_chain_root $spine_x0 $spine_y $clock_port_net] inst upstream
set inversions 0
foreach iterm $lane_clock_pins {
    lassign [centre_of [list $iterm]] x y
    set lane [[$iterm getInst] getName]
    set y [expr {$y - [ord::microns_to_dbu 12]}]
    lassign [add_stage sky130_fd_sc_hd__clkinv_16 clk_chain_$lane clk_chain_$lane $x $y $upstream] inst upstream
    incr inversions
    lassign [add_stage [feeder_cell $inversions] clk_feed_$lane clk_$lane $x $y $upstream] feeder net
    $iterm connect $net
    lappend branches [list $lane $feeder lane [get_pins $lane/[[$iterm getMTerm] getName]]]
}
global_connect

# REGION TREES
# The tree builder gets the tap nets, the gated nets and the pclk tree. Given this list it leaves the spine
# alone and does not balance the branches, which is done below. Non-default rules are left off the clock
# nets, because the antenna repair after detailed routing stopped on one of them (GRT-0183).
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# Dummy loads are left out, because the tree builder finds no layout for its inverter here (CTS-0118).
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets [list [[[$block findBTerm pclk] getNet] getName]]] \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr none \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

# ARRIVALS
set ::clock_tree_built 1
read_sdc constraints/hist_top/func.sdc


# LEAF SLEW
# The tree builder ends its trees on leaf nets of up to 15 sinks, which in the sparser regions spread over a few
# hundred um and reach 0.24 ns of clock pin slew at tt, against the 0.15 ns limit. The sinks of a leaf net with
# more than 0.19 ns at ss are split in halves across their longer side until each part has at most four sinks
# within 60 um, and each part gets a clkbuf_8 at its centre. A leaf whose sinks span over 200 um is split too,
# whatever its estimate, because such a net crossed a macro row in release build 2 and reached 377 ps at tt
# after routing while its placement estimate stayed under 0.19 ns at ss.
proc split_sinks {iterms} {
    set xs [lmap iterm $iterms {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_location $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1 || ([llength $iterms] <= 4 && $width + $height <= [ord::microns_to_dbu 60])} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [pin_location $a] $axis] - [lindex [pin_location $b] $axis]}}} $axis] $iterms]
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]]] [split_sinks [lrange $ordered $half end]]]
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
estimate_parasitics -placement
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
            if {[dict exists $register_pins $iterm]} {
                set worst [expr {max($worst, [get_property [dict get $register_pins $iterm] slew_max_rise])}]
            }
        }
    }
    if {$driver eq "NULL" || [llength $sinks] <= 1} continue
    set xs [lmap iterm $sinks {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [pin_location $iterm] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set leaf [expr {[llength [lsearch -all -inline -not -exact [lmap iterm $sinks {dict exists $register_pins $iterm}] 1]] == 0}]
    if {([llength $sinks] <= 4 || $worst <= 0.19) && !($leaf && $span > [ord::microns_to_dbu 200])} continue
    if {![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
    foreach part [split_sinks $sinks] {
        lassign [group_centre $part] x y
        lassign [add_stage sky130_fd_sc_hd__clkbuf_8 clock_split_[incr split_count] clock_split_$split_count $x $y $net] buffer part_net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $part_net
        }
    }
    puts [format "cts: %s split, %d sinks over %.0f um, %.3f ns slew at ss" [$net getName] [llength $sinks] \
        [ord::dbu_to_microns $span] $worst]
}
global_connect

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin is driven by a buffer beside the driver of the leaf net with the nearest flop, among
# leaf nets whose loads are all flops, so it is never behind a clock gate. The buffer keeps the pin's wire off
# the leaf net, whose flops would otherwise see its slew.
# The bin banks' clk0 sits low on their west edge, among the port 0 pins, where every flop nearby is gated,
# so its nearest leaf is across the macro. A pin more than 300 um from its buffer gets a second one beside it.
# The bare wire, with the antenna diodes that its length drew, reached 0.94 ns at
# u_bin_collar0/u_ram/u_macro/clk0 at ss in the closure run, and the SRAM inputs are held to 0.5 ns.
proc ungated_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^sky130_fd_sc_hd__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set leaf_nets {}
foreach net [$block getNets] {
    set driver NULL
    set flops {}
    set others 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![$master isBlock] && [$master isSequential] && ![string match *dlclkp* [$master getName]]
                  && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend flops [[$iterm getInst] getLocation]
        } else {
            incr others
        }
    }
    if {$driver eq "NULL" || [llength $flops] == 0 || $others > 0} continue
    if {[ungated_port $net] ne "clk"} continue
    lappend leaf_nets [list $net $flops]
}

foreach iterm $sram_clock_pins {
    lassign [centre_of [list $iterm]] pin_x pin_y
    set best NULL
    set best_distance 1e18
    foreach leaf $leaf_nets {
        lassign $leaf net flops
        foreach location $flops {
            lassign $location x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "cts: no register leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach candidate [$best getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    set name [string map {/ _} clk_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    lassign [add_stage sky130_fd_sc_hd__clkbuf_8 $name $name {*}[[$driver getInst] getLocation] $best] buffer net
    lassign [[$driver getInst] getLocation] buffer_x buffer_y
    if {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) > [ord::microns_to_dbu 300]} {
        lassign [add_stage sky130_fd_sc_hd__clkbuf_8 ${name}_pin ${name}_pin $pin_x $pin_y $net] buffer net
        puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets a second buffer beside the pin"
    }
    $iterm connect $net
    puts [format "cts: %s/%s behind a buffer on %s, nearest flop %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect


# BRANCH BALANCE
# Every branch is brought to the latest one at ss by delay cells ahead of its feeder, to within about 0.1 ns. A region counts the
# mean arrival at its registers, and a partition its pin plus the insertion delay of its view, so that its
# registers see the clock with the top's.
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match *dlclkp* [$master getName]]} {
            set pins [concat $pins [registers_below [[$inst findITerm GCLK] getNet]]]
        } elseif {[$master isSequential]} {
            lappend pins $iterm
        } else {
            set pins [concat $pins [registers_below [[$inst getFirstOutput] getNet]]]
        }
    }
    return $pins
}

set branches [lmap branch $branches {
    lassign $branch name feeder kind pins
    if {$kind eq "region"} {
        set pins [lmap iterm [registers_below [[$feeder getFirstOutput] getNet]] {dict get $register_pins $iterm}]
    }
    list $name $feeder $kind $pins
}]

proc branch_arrivals {} {
    global branches lane_insertion
    set arrivals {}
    foreach branch $branches {
        lassign $branch name feeder kind pins
        if {$kind eq "lane"} {
            dict set arrivals $name [expr {[get_property $pins arrival_max_rise] + [dict get $lane_insertion ss]}]
        } else {
            dict set arrivals $name [mean_arrival $pins arrival_max_rise]
        }
    }
    return $arrivals
}


estimate_parasitics -placement
set arrivals [branch_arrivals]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "cts: branches from %.3f to %.3f ns at ss before balancing" [tcl::mathfunc::min {*}[dict values $arrivals]] $target]
dict for {name arrival} $arrivals {
    puts [format "cts:   %-16s %.3f" $name $arrival]
}
for {set round 1} {$round <= 12} {incr round} {
    set inserted 0
    foreach branch $branches {
        lassign $branch name feeder kind pins
        set lag [expr {$target - [dict get $arrivals $name]}]
        incr inserted [delay_ahead_of $feeder $lag]
    }
    if {$inserted == 0} break
    global_connect
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
}
puts [format "cts: branches from %.3f to %.3f ns at ss after %d delay cells" [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]] $delay_count]
foreach branch $branches {
    lassign $branch name feeder kind pins
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts [format "cts:   %-16s %6.3f  %6.3f to %6.3f over %d pins" $name [dict get $arrivals $name] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# LEAF TRIM
# The split leaves come out up to 0.3 ns later than the other leaves of their branch. Every leaf net whose
# registers arrive 0.12 ns or more before the target gets delay cells ahead of its driver as well.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[dict exists $register_pins $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [dict get $register_pins $iterm]
        }
    }
    if {$driver eq "NULL" || [llength $pins] == 0} continue
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
    if {[get_full_name [lindex [get_property [lindex $pins 0] clocks] 0]] ne "clk"} continue
    lappend leaves [list $driver $pins]
}
set trimmed_count $delay_count
for {set round 1} {$round <= 4} {incr round} {
    set inserted 0
    foreach leaf $leaves {
        lassign $leaf driver pins
        incr inserted [delay_ahead_of $driver [expr {$target - [mean_arrival $pins arrival_max_rise]}]]
    }
    if {$inserted == 0} break
    global_connect
    estimate_parasitics -placement
}
puts "cts: [expr {$delay_count - $trimmed_count}] delay cells on [llength $leaves] leaf nets"

# PCLK LATENCY
# In the test modes both clocks come from the tester at 20 MHz, and the bridge crossings are timed as ordinary
# paths between them. The pclk tree is delayed at its port to the mean arrival of clk at ss, since 3 ns of
# difference between the trees broke hold on those paths.
set pclk_pins {}
foreach pin [all_registers -clock pclk -clock_pins] {
    if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pclk_pins $pin
    }
}
set clk_mean [mean_arrival [top_register_pins] arrival_max_rise]
set pclk_port_net [[$block findBTerm pclk] getNet]
lassign [centre_of [$pclk_port_net getITerms]] pclk_x pclk_y
set pclk_delays 0
for {set round 1} {$round <= 8} {incr round} {
    set lag [expr {$clk_mean - [mean_arrival $pclk_pins arrival_max_rise]}]
    set chosen [delay_cell_for $lag]
    if {$chosen eq ""} break
    set loads [$pclk_port_net getITerms]
    lassign [add_stage $chosen clk_delay_[incr delay_count] clk_delay_$delay_count $pclk_x $pclk_y $pclk_port_net] cell net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    incr pclk_delays
    global_connect
    estimate_parasitics -placement
}
puts [format "cts: pclk registers at %.3f ns at ss after %d delay cells, clk registers at %.3f ns" \
    [mean_arrival $pclk_pins arrival_max_rise] $pclk_delays $clk_mean]

detailed_placement

# PROPAGATED CLOCK
# The SDC is read again with the tree in place, so that the port delays count from the mean register arrival.
read_sdc constraints/hist_top/func.sdc
estimate_parasitics -placement

# ARRIVALS BEFORE REPAIR
report_arrivals $reports/cts_arrivals_tree.rpt
puts "budgets: [apply_partition_budgets] partition pin arcs set from their budgets"

# SRAM PIN BUFFERS
# The run-time SRAM views hold every input pin to 0.5 ns. Left to repair_design in trial runs, the channel
# nets into the pins took buf_12 at their drivers in the placer's repair (377 of 448 pins) and then buf_12,
# buf_16 and buf_6 repeaters, up to 11,000 um2 more than the closure run, which the 45% utilization bound has
# no room for. The placement stage therefore puts a buf_2 beside every SRAM input over half the limit, and
# this stage and the global route stage add one wherever their own estimate is over.
puts "cts: [buffer_sram_inputs 0.25] SRAM input pins behind a buf_2"
puts "cts: [buffer_lane_inputs 0.6] partition input pins behind a buf_2"
estimate_parasitics -placement

# SCAN ENABLE FANOUT
# Under case analysis the scan_en net is never buffered, although it switches every cycle in shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
repair_design -max_wire_length 800
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
repair_test_hold 0.05

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_arrivals $reports/cts_arrivals.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap input_pins} -digits 3 > $reports/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 3 > $reports/cts_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -sort_by_slack -digits 3 > $reports/cts_hold_ss.rpt
report_clock_skew -setup -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.rpt
report_clock_latency -scenes ss -digits 3 > $reports/cts_latency.rpt
report_clock_latency -scenes ff -digits 3 >> $reports/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area

set summary [open $reports/cts_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s  setup WNS %.3f  TNS %.3f  hold WNS %.3f  hold TNS %.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $summary

write_db $build/6_cts.odb
