# Spare cells are named spare_<island>_<kind> by the placement stage of each level. A cell passes as a spare
# only if every input is tied by its island's own tie cell and no output has a load, so that a functional
# flop renamed spare_* is still counted as functional. Read by the targets, both floorplan checks and the
# hand-off's spare list.
proc spare_island {inst} {
    if {[regexp {^spare_(.+)_(flop|mux|aoi|nand|tie|nor|inv|buf|diode0|diode1)$} [$inst getName] -> island kind]} {
        return [list $island $kind]
    }
    return ""
}

# Empty for a proper spare, otherwise what makes it none
proc spare_fault {inst} {
    lassign [spare_island $inst] island kind
    if {$island eq ""} {
        return "not named as a spare"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            if {$net eq "NULL"} {
                return "supply pin $pin unconnected"
            }
        } elseif {[string match diode* $kind]} {
            if {[$iterm isInputSignal] && $net ne "NULL"} {
                return "$pin on [$net getName], a spare diode's pin stays open"
            }
        } elseif {$kind eq "tie"} {
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {![string match spare_${island}_* [$load_inst getName]] \
                        && ![string match *__diode_* [[$load_inst getMaster] getName]]} {
                    return "$pin drives [$load_inst getName]"
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                return "$pin open"
            }
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[$driver getInst] getName] eq "spare_${island}_tie"} {
                    set tied 1
                }
            }
            if {!$tied || [llength [$net getBTerms]] > 0} {
                return "$pin on [$net getName], not on the tie cell of island $island"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return "$pin drives [$net getName]"
        }
    }
    return ""
}
