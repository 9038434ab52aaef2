set level $::env(LEVEL)
set database $::env(LEVEL_DB)
set stage_list $::env(STAGE_CHAINS)

foreach path [list $database $stage_list] {
    if {![file exists $path]} {
        puts "FAIL cannot read $path"
        exit 2
    }
}
read_db $database
set block [ord::get_db_block]

# NETLIST WALK
# Repair may have put buffers or delay cells into a scan path after stitching, so each path is followed
# through them to the next scan data pin, partition scan input or scan output. The list has no polarity
# column, so a path that reaches its scan pin through an inverter stops the walk.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc scan_sinks {net inverted} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^scan_in\[\d+\]$} $pin]} {
                lappend found [list partition [list $inst $pin] $inverted]
            }
        } elseif {$pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
            lappend found {*}[scan_sinks [output_net $inst] $inverted]
        } elseif {[regexp {__(inv|clkinv)} $master]} {
            lappend found {*}[scan_sinks [output_net $inst] [expr {!$inverted}]]
        }
    }
    return $found
}

source [file join [file dirname [info script]] clock_port.tcl]

proc flop_name {inst} {
    string map {\\ {}} [$inst getName]
}

# PARTITION CHAINS
# At the top a chain into a partition pin continues inside the partition, as its own traced list gives it.
set lane_chains {}
if {[info exists ::env(LANE_CHAINS)]} {
    set file [open $::env(LANE_CHAINS)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) } $line -> current]} {
            dict set lane_chains $current {}
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            dict lappend lane_chains $current $name
        }
    }
    close $file
}

# TRACE
set chains {}
set indices [lsort -integer [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set index
}]]
foreach index $indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set clocks {}
    set partition ""
    set scan_out ""
    while {$scan_out eq ""} {
        set sinks [scan_sinks $net 0]
        set after [expr {[llength $flops] ? [lindex $flops end] : "scan_in\[$index\]"}]
        if {[llength $sinks] != 1} {
            error "chain $index: after $after the scan path reaches [llength $sinks] scan inputs, not one"
        }
        lassign [lindex $sinks 0] kind target inverted
        if {$inverted} {
            error "chain $index: the scan path after $after is inverted"
        }
        switch $kind {
            flop {
                lappend flops [flop_name $target]
                lappend clocks [clock_port [[$target findITerm CLK] getNet]]
                set net [[$target findITerm Q] getNet]
            }
            partition {
                lassign $target inst pin
                regexp {\d+} $pin lane_index
                if {![dict exists $lane_chains $lane_index]} {
                    error "chain $index enters [$inst getName] $pin, and the partition's list has no chain $lane_index"
                }
                set partition "[$inst getName] chain $lane_index"
                foreach name [dict get $lane_chains $lane_index] {
                    lappend flops [$inst getName]/$name
                }
                lappend clocks [clock_port [[$inst findITerm clk] getNet]]
                set net [[$inst findITerm "scan_out\[$lane_index\]"] getNet]
            }
            port {
                set scan_out $target
            }
        }
        if {[llength $flops] > 20000} {
            error "chain $index does not end"
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        error "chain $index is clocked from '[join $clocks {', '}]', not one clock port"
    }
    dict set chains $index [dict create clock [lindex $clocks 0] scan_out $scan_out partition $partition flops $flops]
}

# SCAN STAGE LIST
# The stage that stitched the chains wrote its own list. Both must give the same order, because test
# patterns made from the scan stage's list would otherwise shift into the wrong flops.
set file [open $stage_list]
set stage {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) .*partition (\S+) (scan_in\[\d+\])$} $line -> current inst pin]} {
        regexp {\d+} $pin lane_index
        dict set stage $current "partition $inst chain $lane_index"
    } elseif {[regexp {^chain (\d+) } $line -> current]} {
        dict set stage $current {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend stage $current [string map {\\ {}} $name]
    }
}
close $file
if {[lsort -integer [dict keys $stage]] ne $indices} {
    error "the scan stage lists chains [lsort -integer [dict keys $stage]], the database has [join $indices { }]"
}
dict for {index entry} $chains {
    set listed [dict get $stage $index]
    if {[dict get $entry partition] ne ""} {
        set traced "partition [dict get $entry partition]"
    } else {
        set traced [dict get $entry flops]
    }
    if {$listed ne $traced} {
        for {set position 0} {[lindex $listed $position] eq [lindex $traced $position]} {incr position} {}
        error "chain $index differs from $stage_list at position $position:\
            '[lindex $listed $position]' listed, '[lindex $traced $position]' traced"
    }
}

# CHAIN LIST
set list [open $::env(CHAINS_OUT) w]
puts $list "# Generated by scripts/write_scan_chains.tcl from $database. Do not edit."
puts $list "# Traced from scan in to scan out through the final netlist and equal to the scan stage's list."
puts $list "# Flops are instances of the flat netlist, a partition's under its instance name, from scan in."
puts $list "# chain  clock  scan in  scan out  flops  partition chain"
dict for {index entry} $chains {
    set flops [dict get $entry flops]
    set header "chain $index [dict get $entry clock] scan_in\[$index\] [dict get $entry scan_out] [llength $flops]"
    if {[dict get $entry partition] ne ""} {
        append header " [dict get $entry partition]"
    }
    puts $list $header
    foreach flop $flops {
        puts $list "  $flop"
    }
    puts "$level: chain $index, [dict get $entry clock], [llength $flops] flops to [dict get $entry scan_out]"
}
close $list
