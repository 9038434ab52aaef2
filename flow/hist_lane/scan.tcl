set build $::env(LANE_BUILD)

read_db $build/3_pdn.odb
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4
set max_chain_length 1100

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# SCAN FLOPS
# OpenDB swaps masters only between equal pin lists, so each flop is rebuilt under its own name with its scan twin.
set flop_names {}
foreach flop [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_property $flop full_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [regsub -all {([][])} [get_property $flop full_name] {\\\1}]]
    }
    lappend flop_names [$inst getName]
}

foreach name $flop_names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {__} [$master getName] {__s}]]
    if {$twin eq "NULL"} {
        error "hist_lane: no scan twin for [$master getName] ($name)"
    }
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_en
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
}
puts "hist_lane: [llength $flop_names] flops replaced by scan flops"

# TRIAL PLACEMENT
# A quick placement without the pins gives the locations that the chains are ordered by.
global_placement -skip_io -density 0.65

# CHAIN ORDER
# Chains take equal shares of the flops from south to north. Each runs east along the lower half of its
# band and back west along the upper half, so it starts and ends beside its ports on the west edge.
set located {}
foreach name $flop_names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend located [list $name $x $y]
}
set located [lsort -integer -index 2 $located]
set flop_total [llength $located]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_total / $chain_count}]
    set last [expr {($chain + 1) * $flop_total / $chain_count - 1}]
    set band [lrange $located $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $inward] {
        lappend order [lindex $entry 0]
    }

    # A chain ending on a synchronizer's first stage would capture a metastable value in every unload.
    if {[regexp {stage1} [lindex $order end]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    if {[llength $order] > $max_chain_length} {
        error "hist_lane: chain $chain holds [llength $order] flops, more than $max_chain_length"
    }
    lappend chains $order
}

# STITCHING
# Removes a net that drives nothing, with the buffers and tie cells behind it.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$used} continue
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            remove_dead_driver $input
        }
    }
}

set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    foreach name [lindex $chains $chain] {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm Q] connect $source
        }
    }

    # The RTL ties scan_out low, so the tie net is cut away before the chain's last flop drives the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} {
        lappend tie_nets [$scan_out getNet]
        $scan_out disconnect
    }
    $scan_out connect $source
}

foreach net [lsort -unique $tie_nets] {
    remove_dead_driver $net
}
global_connect

# CHAIN LIST
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# Generated by flow/hist_lane/scan.tcl; do not edit."
puts $chain_file "# chain, scan input, scan output, length, then the flops from scan input to scan output."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach name $order {
        puts $chain_file "  [string map {\\ {}} $name]"
    }
    puts "hist_lane: chain $chain has [llength $order] flops"
}
close $chain_file

write_db $build/4_scan.odb
