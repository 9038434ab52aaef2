# SPARE ISLANDS
# Each island holds one cell of every kind below, named spare_<island>_<kind>, so that a metal-only change
# finds its gates, a flop and two diodes for its own antenna repair within a few microns of each other.
set spare_kinds {
    flop   sky130_fd_sc_hd__sdfrtp_1
    mux    sky130_fd_sc_hd__mux2_1
    aoi    sky130_fd_sc_hd__a21oi_1
    nand   sky130_fd_sc_hd__nand2_1
    tie    sky130_fd_sc_hd__conb_1
    nor    sky130_fd_sc_hd__nor2_1
    inv    sky130_fd_sc_hd__inv_2
    buf    sky130_fd_sc_hd__buf_2
    diode0 sky130_fd_sc_hd__diode_2
    diode1 sky130_fd_sc_hd__diode_2
}

# Places one island as a row of cells from x, y (um), every input on the island's tie cell LO output and every
# output open. The flop's reset is tied active as well, so netlist simulations see a known Q. Cells join the
# group, if one is given.
proc add_spare_island {island x y {group NULL}} {
    global spare_kinds
    set db [ord::get_db]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]

    set net [odb::dbNet_create $block spare_${island}_tied]
    set px [expr {[$core xMin] + $site * int(([ord::microns_to_dbu $x] - [$core xMin]) / $site)}]
    set py [expr {[$core yMin] + $row * int(([ord::microns_to_dbu $y] - [$core yMin]) / $row)}]
    set cells {}
    foreach {kind master_name} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare island $island: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_${island}_$kind]
        if {$kind eq "tie"} {
            incr px $site
        }
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        incr px [$master getWidth]
        if {$kind eq "tie"} {
            incr px $site
            [$inst findITerm LO] connect $net
        }
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend cells $inst
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![string match *__diode_* [[$inst getMaster] getName]]} {
                $iterm connect $net
            }
        }
    }
    return $cells
}

# Supplies first, since global_connect passes over dont_touch cells (ODB-0383). Then every spare but the
# flops is dont_touch. The tree builder stops on a dont_touch flop (ODB-0370), and with its clock tied the
# flop is no sink anyway.
proc finish_spare_islands {} {
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *__sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Cells of the instances whose names start with the prefix, macros aside
proc unit_cells {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    return $cells
}

# The location (um) of the unit's cell nearest the median of its cells, which is always a placeable spot
# beside the unit, even where its cells lie on both sides of a macro.
proc unit_spot {cells} {
    set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 1}]]
    set middle [expr {[llength $cells] / 2}]
    set mx [lindex $xs $middle]
    set my [lindex $ys $middle]
    set best ""
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set spot [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    return $spot
}
