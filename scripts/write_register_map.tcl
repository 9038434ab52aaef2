#!/usr/bin/env tclsh
lassign $argv document rtl out
if {$out eq ""} {
    puts "usage: scripts/write_register_map.tcl DOCUMENT RTL OUTPUT"
    exit 2
}
foreach path [list $document $rtl] {
    if {![file exists $path]} {
        puts "FAIL cannot read $path"
        exit 2
    }
}

# LIST TABLES
# The rows of the first list-table under a section title, each row a list of cells. A cell runs on over
# lines indented deeper than its dash.
proc section_table {lines title} {
    set start [lsearch -exact $lines $title]
    if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
        error "no section $title"
    }
    set rows {}
    set inside 0
    foreach line [lrange $lines $start+2 end] {
        if {!$inside} {
            if {[regexp {^-+$} $line]} {
                break
            }
            if {[string match ".. list-table::*" $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^   \* - ?(.*)$} $line -> text]} {
            lappend rows [list $text]
        } elseif {[regexp {^     - ?(.*)$} $line -> text]} {
            lset rows end [concat [lindex $rows end] [list $text]]
        } elseif {[regexp {^       +(\S.*)$} $line -> text]} {
            set row [lindex $rows end]
            lset rows end end [string trim "[lindex $row end] $text"]
        } elseif {[llength $rows] && $line ne ""} {
            break
        }
    }
    if {![llength $rows]} {
        error "no list-table under $title"
    }
    return [lrange $rows 1 end]
}

proc plain {text} {
    string map {`` {}} $text
}

# Replaces the macro index m, bare or in an expression such as m-4 or <m-4>, by its value.
proc index_text {text m} {
    set result ""
    while {[regexp -indices {<?\ym(-\d+)?\y>?} $text span offset]} {
        lassign $span first last
        set value $m
        if {[lindex $offset 0] >= 0} {
            set value [expr "$m [string range $text {*}$offset]"]
        }
        append result [string range $text 0 $first-1] $value
        set text [string range $text $last+1 end]
    }
    return $result$text
}

set file [open $document]
set lines [split [read $file] "\n"]
close $file

# MACROS
set macros {}
foreach row [section_table $lines "Memory BIST"] {
    lassign $row range macro instance words
    if {![regexp {^(\d+) to (\d+)$} $range -> first last]} {
        set first $range
        set last $range
    }
    regexp {^(.*), ``(\w+)``$} $macro -> role cell
    for {set m $first} {$m <= $last} {incr m} {
        dict set macros $m "[plain [index_text $instance $m]]: [index_text $role $m], $cell, $words words"
    }
}

# REGISTERS
# The BIST registers, and BIST fields of other registers. An address or name left empty continues the row
# above it.
set fields {}
foreach row [section_table $lines "Registers"] {
    lassign $row address name bits access reset description
    if {$address ne ""} {
        set current_address $address
        set current_name [plain $name]
    }
    set field ""
    set meaning [plain $description]
    if {[regexp {^``(\w+)``:?\s*(.*)$} $description -> field rest]} {
        set meaning [plain $rest]
    }
    if {![string match BIST* $current_name] && ![string match BIST* $field]} continue
    lappend fields [list $current_address $current_name $field $bits $access $reset $meaning]
}

# RTL ADDRESSES
# Every BIST register of the document must sit where the register file decodes it, and every BIST
# address of the register file must be in the document.
set file [open $rtl]
set decoded {}
foreach line [split [read $file] "\n"] {
    if {[regexp {localparam logic \[9:0\] ADDR_(\w+)\s*=\s*10'h([0-9A-Fa-f]+);} $line -> name word]} {
        dict set decoded $name [format 0x%03X [expr {4 * "0x$word"}]]
    }
}
close $file
set documented {}
foreach entry $fields {
    lassign $entry address name
    regexp {^(0x[0-9A-Fa-f]+)} $address -> base
    set base [format 0x%03X $base]
    set register [regsub {\[m\]$} $name {}]
    dict set documented $base $register
    if {[dict exists $decoded $register] && [dict get $decoded $register] ne $base} {
        puts "FAIL $register at $base in $document, [dict get $decoded $register] in $rtl"
        exit 1
    }
}
dict for {name base} $decoded {
    if {[string match BIST* $name] && ![dict exists $documented $base]} {
        puts "FAIL ADDR_$name at $base in $rtl has no BIST register in $document"
        exit 1
    }
}

# MAP
# Per-macro registers and bits are written out once for each macro, with the macro they belong to.
proc csv {values} {
    join [lmap value $values {
        if {[regexp {[,"]} $value]} {
            set value "\"[string map {\" \"\"} $value]\""
        }
        set value
    }] ,
}

set rows {}
foreach entry $fields {
    lassign $entry address name field bits access reset meaning
    if {[regexp {^(0x[0-9A-Fa-f]+) \+ (\d+)m$} $address -> base step]} {
        set meaning [regsub { \(\d+ to \d+\)$} $meaning {}]
        dict for {m macro} $macros {
            lappend rows [list [format 0x%03X [expr {$base + $step * $m}]] [index_text $name $m] $field $bits $access \
                $reset [index_text $meaning $m] $macro]
        }
    } elseif {[string match "*one bit per macro*" $meaning] && [regexp {^(\d+):(\d+)$} $bits -> high low]} {
        dict for {m macro} $macros {
            lappend rows [list $address $name "$field\[$m\]" [expr {$low + $m}] $access $reset "macro $m failed" $macro]
        }
    } else {
        lappend rows [list $address $name $field $bits $access $reset $meaning ""]
    }
}

set map [open $out w]
puts $map "# Generated by scripts/write_register_map.tcl from $document (Registers, Memory BIST), addresses checked against $rtl. Do not edit."
puts $map [csv {address register field bits access reset description macro}]
foreach row [lsort -index 0 $rows] {
    puts $map [csv $row]
}
close $map
puts "register map: [llength $rows] rows, [dict size $macros] macros"
