# Spare cells are named spare_<island>_<kind> by the placement stage of each level. A cell passes as a spare
# only if every input is tied by its island's own tie cell and no output has a load, so that a functional
# flop renamed spare_* is still counted as functional. Read by the targets, both floorplan checks and the
# hand-off's spare list.
proc spare_name {name} {
    if {[regexp {^spare_(.+)_(flop|mux|aoi|nand|tie|nor|inv|buf|diode0|diode1)$} $name -> island kind]} {
        return [list $island $kind]
    }
    return ""
}

proc spare_island {inst} {
    return [spare_name [$inst getName]]
}

# Cells that a metal-only change has edited, as its change script lists them in spares_used.txt: one line
# for each cell with level, instance and kind (the spare kind of its name, or revision for a REVISION bit
# cell), and lines that start with # left out. Gives {level instance kind} for each cell, or an error naming
# the line.
proc read_spares_used {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set entries {}
    set seen [dict create]
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> level name kind]} {
            error "$path line $number: \"$line\" is not level, instance and kind"
        }
        if {$level ni {hist_lane hist_top}} {
            error "$path line $number: no level $level"
        }
        if {$kind eq "revision"} {
            if {![string match *u_revision_bit* $name]} {
                error "$path line $number: $name is no REVISION bit cell"
            }
        } elseif {[lindex [spare_name $name] 1] ne $kind} {
            error "$path line $number: $name is not named as a spare of kind $kind"
        }
        if {[dict exists $seen "$level $name"]} {
            error "$path line $number: $level $name listed twice"
        }
        dict set seen "$level $name" 1
        lappend entries [list $level $name $kind]
    }
    return $entries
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
