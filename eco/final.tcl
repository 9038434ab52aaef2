source flow/hist_top/views.tcl
set out $::env(ECO_TOP)
set reports $out/reports
file mkdir $reports

# READ BACK
read_physical
read_def $out/eco_spliced.def
set block [ord::get_db_block]

# The DEF carries no do-not-touch, so the start database's cells get it again.
set handle [open $out/dont_touch.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL $name is not in the read-back design"
        exit 1
    }
    $inst setDoNotTouch 1
}
close $handle

# CHANGED NETS
set handle [open $out/changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL $name is not in the read-back design"
        exit 1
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
