# SNAPSHOT
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $cells
}

# Signal and clock nets on every cell that is new, resized, moved or flipped since the snapshot
proc changed_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq \
                [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# LEGALIZATION
# Only the cells that repair adds or resizes may move, so every other cell is locked around it. Cells of the
# masters in free_masters stay movable, because the legalizer does not keep a new cell off a locked cell's
# padding (conb_1 at the top, DPL-0011).
proc legalize_changed {before {free_masters {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] in $free_masters} continue
        if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# TOUCHED NETS
# The router keeps the wires of every net, so the nets of new, resized or moved cells lose theirs and are
# routed again from the incremental global route.
proc release_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
