source flow/hist_top/views.tcl
set build $::env(TOP_BUILD)

read_db $build/2_floorplan.odb
read_views

# SUPPLY NETS
# Standard cells, the SRAMs (vccd1, vssd1) and the partitions' own straps all join VDD and VSS.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground

# global_connect passes over do-not-touch cells (ODB-0383), so the REVISION tie cells that the floorplan
# marks are released for it and marked again. Without this their 32 supply pins stayed on no net, and
# sign-off's grid and IR checks failed on them (the top of make signoff at commit 9ce5bac).
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "pdn: [llength $kept] do-not-touch cells joined to the supplies"
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# met1 rails, met4 straps where the top has its own rows, and met5 straps across the whole block.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# MACRO GRIDS
# The met5 straps drop onto the SRAMs' met4 supply pins and the partitions' met4 straps where they cross.
set sram_masters {}
set lane_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match sky130_sram_* [$master getName]]} {
        lappend sram_masters [$master getName]
    } else {
        lappend lane_masters [$master getName]
    }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [lsort -unique $lane_masters] -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid lanes -layers {met4 met5}

pdngen

# FEED POINTS
# The block is fed where its met5 straps meet the west and east die edges, as the chip grid will feed it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met5 [$tech findLayer met5]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 5.0]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set feeds 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
            foreach {edge x1 x2} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                       east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {($edge eq "west" && [$wire xMin] == [$die xMin]) || ($edge eq "east" && [$wire xMax] == [$die xMax])} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
                    $pin setPlacementStatus FIRM
                    incr feeds
                }
            }
        }
    }
    if {$feeds == 0} {
        error "pdn: $name has no met5 strap that reaches the die edge"
    }
    puts "pdn: $name fed at $feeds strap ends"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
