# PIN ANTENNA AREAS
# write_abstract_lef gives no antenna figures, so the level above would see no gate behind an input pin and
# check nothing on that net. Each signal pin of the block in the session gets the gate area that the given
# LEFs list for the pins on its net, and an input pin with no gate on its net gets 0.06 um2, so that every net
# into the block is checked. No pin gets a diffusion area: check_antennas counts a pin's diffusion from the
# pin's own layer, while inside the block the driver or diode may join the pin only on a higher layer, and the
# top's GDS showed gates over the rule on such nets that the check had passed.
proc write_pin_antenna_lef {abstract lef cell_lefs} {
    set cell_areas {}
    foreach path $cell_lefs {
        set file [open $path]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
            if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
            if {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
                dict set cell_areas $master/$pin $area
            }
        }
        close $file
    }

    set block [ord::get_db_block]
    set pin_areas {}
    set directions {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set iterms {}
        if {[$bterm getNet] ne "NULL"} {
            set iterms [[$bterm getNet] getITerms]
        }
        foreach iterm $iterms {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $cell_areas $key]} {
                set gate [expr {$gate + [dict get $cell_areas $key]}]
            }
        }
        dict set pin_areas [$bterm getName] $gate
        dict set directions [$bterm getName] [$bterm getIoType]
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
            set gate [dict get $pin_areas $current]
            if {$gate == 0 && [dict get $directions $current] eq "INPUT"} {
                set gate 0.06
            }
            if {$gate > 0} {
                puts $target [format "    ANTENNAGATEAREA %.4f ;" $gate]
            }
        }
    }
    close $source
    close $target
}
