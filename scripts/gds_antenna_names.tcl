# Names the gate regions of the GDS antenna check (scripts/gds_antenna.sh). A region inside a standard cell
# of the top is given the cell's input pin nearest to it and that pin's net; a region inside a macro is given
# the macro. One line for each pin and layer, with the worst ratio, worst first:
#   <cell>/<pin> (net <net>) <layer> ratio <ratio> allowed <limit>
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_at {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__fill_* [[$inst getMaster] getName]]} continue
            return $inst
        }
    }
    return NULL
}

set worst {}
set file [open $::env(REGIONS)]
foreach line [split [read $file] "\n"] {
    if {![regexp {^VIOLATION (\S+) ratio (\S+) allowed (\S+) gate_area \S+ diff_area \S+ at (\S+) (\S+)$} $line \
            -> layer ratio allowed x_um y_um]} continue
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set inst [inst_at $x $y]
    if {$inst eq "NULL"} {
        set name "no cell at $x_um $y_um"
    } elseif {[[$inst getMaster] isBlock]} {
        set name "inside [$inst getName] ([[$inst getMaster] getName]) at $x_um $y_um"
    } else {
        set best ""
        set best_distance -1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set box [$iterm getBBox]
            set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
            if {$best_distance < 0 || $dx + $dy < $best_distance} {
                set best_distance [expr {$dx + $dy}]
                set best $iterm
            }
        }
        if {$best eq ""} {
            set name "[$inst getName] (no input pin) at $x_um $y_um"
        } else {
            set name "[$inst getName]/[[$best getMTerm] getName] (net [[$best getNet] getName])"
        }
    }
    set key "$name $layer"
    if {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] < $ratio} {
        dict set worst $key [list $ratio $allowed]
    }
}
close $file

set lines {}
dict for {key value} $worst {
    lassign $value ratio allowed
    set split [string last " " $key]
    lappend lines [list $ratio [format "%s %s ratio %.0f allowed %.0f" [string range $key 0 [expr {$split - 1}]] \
      [string range $key [expr {$split + 1}] end] $ratio $allowed]]
}
set out [open $::env(NAMED) w]
foreach entry [lsort -real -decreasing -index 0 $lines] {
    puts $out [lindex $entry 1]
}
close $out
