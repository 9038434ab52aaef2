source flow/hist_top/views.tcl
set out $::env(ECO_TOP)
set reports $out/reports
file mkdir $reports

# READ BACK
# The patched database keeps release 2.0's module hierarchy, which a design read from DEF would lose (the
# own scripts then cannot match the extraction's hierarchical names). So the changed nets' wiring is read
# from the spliced DEF and written into it, as the DEF reader would.
read_db $out/eco_patched.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $out/changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

set handle [open $out/eco_spliced.def]
set def [read $handle]
close $handle

proc net_wiring {def name} {
    set escaped [string map {[ \\[ ] \\] . \\. $ \\$} $name]
    if {![regexp -line -indices "^    - $escaped \[^\\n\]*" $def found]} {
        puts "FAIL $name is not in the spliced DEF"
        exit 1
    }
    set end [string first ";\n" $def [lindex $found 0]]
    set entry [string range $def [lindex $found 0] $end]
    set routed [string first "+ ROUTED " $entry]
    if {$routed < 0} {
        return {}
    }
    return [string range $entry [expr {$routed + 9}] end-1]
}

proc encode_wiring {net wiring} {
    global block tech
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path [split [regsub -all {\s+NEW\s+} [string trim $wiring] "\n"] "\n"] {
        set words [regexp -all -inline {\S+} $path]
        set layer [$tech findLayer [lindex $words 0]]
        if {$layer eq "NULL"} {
            puts "FAIL [$net getName]: no layer [lindex $words 0]"
            exit 1
        }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
        set index 1
        while {$index < [llength $words]} {
            set word [lindex $words $index]
            if {$word eq "("} {
                set close [lsearch -start $index $words ")"]
                set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
                set index [expr {$close + 1}]
            } elseif {$word eq "RECT"} {
                lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                set index [expr {$index + 7}]
            } elseif {[set via [$tech findVia $word]] ne "NULL"} {
                $encoder addTechVia $via
                incr index
            } elseif {[set via [$block findVia $word]] ne "NULL"} {
                $encoder addVia $via
                incr index
            } else {
                puts "FAIL [$net getName]: cannot read '$word' in its wiring"
                exit 1
            }
        }
    }
    $encoder end
}

foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL $name is not in the patched database"
        exit 1
    }
    if {[$net getWire] ne "NULL"} {
        puts "FAIL $name still has its old wire"
        exit 1
    }
    set wiring [net_wiring $def $name]
    if {$wiring ne ""} {
        encode_wiring $net $wiring
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        puts "FAIL $name has $pins pins and no wire"
        exit 1
    }
}

# ANTENNAS
# Only the changed nets have new wiring, so only they are checked. A violation is cured with the island's
# open diodes, which this script does not yet connect, so it stops here instead.
set antenna_nets 0
foreach name $changed {
    set count [check_antennas -net $name -report_file $reports/eco_antenna_[string map {/ _} $name].rpt]
    if {$count > 0} {
        puts "FAIL $name breaks the antenna rule"
        incr antenna_nets
    }
}
if {$antenna_nets > 0} {
    exit 1
}

# DATABASE, DEF AND NETLISTS
write_db $out/10_final.odb
write_def $out/10_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/hist_top.v
write_verilog -include_pwr_gnd $out/hist_top_pg.v

# PICTURE
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Layers/met5 false} $out/hist_top_route.png
