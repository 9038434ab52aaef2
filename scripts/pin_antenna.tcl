# PIN ANTENNA AREAS
# write_abstract_lef gives no antenna figures, so the level above would see no gate behind an input pin and
# check nothing on that net. Each signal pin of the block in the session gets the gate and diffusion areas
# that the given LEFs list for the pins on its net.
proc write_pin_antenna_lef {abstract lef cell_lefs} {
    set cell_areas {}
    foreach path $cell_lefs {
        set file [open $path]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
            if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
            if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
                dict set cell_areas $master/$pin $kind $area
            }
        }
        close $file
    }

    set block [ord::get_db_block]
    set pin_areas {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        set gate 0.0
        set diff 0.0
        foreach iterm [[$bterm getNet] getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $cell_areas $key GATE]} {
                set gate [expr {$gate + [dict get $cell_areas $key GATE]}]
            }
            if {[dict exists $cell_areas $key DIFF]} {
                set diff [expr {$diff + [dict get $cell_areas $key DIFF]}]
            }
        }
        dict set pin_areas [$bterm getName] [list $gate $diff]
    }

    set source [open $abstract]
    set target [open $lef w]
    set current ""
    foreach line [split [string trimright [read $source] "\n"] "\n"] {
        puts $target $line
        if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
            set current $pin
        }
        if {[regexp {^\s+USE (SIGNAL|CLOCK)} $line] && [dict exists $pin_areas $current]} {
            lassign [dict get $pin_areas $current] gate diff
            if {$gate > 0} {
                puts $target [format "    ANTENNAGATEAREA %.4f ;" $gate]
            }
            if {$diff > 0} {
                puts $target [format "    ANTENNADIFFAREA %.4f ;" $diff]
            }
        }
    }
    close $source
    close $target
}
