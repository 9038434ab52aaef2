set level $::env(LEVEL)
set build $::env(BUILD)
set unit_stat $::env(UNIT_STAT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef

proc cannot_run {message} {
    puts "FAIL $message"
    exit 2
}

proc is_flop {cell} {
    return [regexp {__(s|e|se)?df} $cell]
}

foreach path [list $unit_stat $build/$level/1_synth.v $build/$level/10_final.odb] {
    if {![file exists $path]} {
        cannot_run "no $path"
    }
}

# LIBRARY
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
if {$level eq "hist_top"} {
    read_lef $sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_lef $sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    read_lef $build/hist_lane/hist_lane.lef
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc cell_area {cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        cannot_run "no LEF master $cell"
    }
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# UNITS
# A unit is a module of the level's own RTL folder. The wrappers of rtl/lib count with the unit that
# holds them, and SRAMs and partitions are left out.
set folder [dict get {hist_lane rtl/lane hist_top rtl/top} $level]
set units {}
foreach file [lsort [glob $folder/*.sv]] {
    set source [open $file]
    foreach {match name} [regexp -all -line -inline {^\s*module\s+(\w+)} [read $source]] {
        lappend units $name
    }
    close $source
}

# KEPT HIERARCHY
# Yosys names every kept module after its instance path (lane_fifo$hist_lane.u_readout.u_fifo).
set modules {}
set module ""
set stat [open $unit_stat]
while {[gets $stat line] >= 0} {
    if {[regexp {^=== (.*) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        if {$module ne ""} {
            dict set modules $module {}
        }
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+(sky130_fd_sc_hd__\S+)\s*$} $line -> count cell]} {
        dict lappend modules $module $cell $count
    }
}
close $stat
if {![dict exists $modules $level]} {
    cannot_run "no module $level in $unit_stat"
}

set instances {}
foreach name [dict keys $modules] {
    if {![regexp {^([^$]+)\$(.+)$} $name -> base path]} {
        set base $name
        set path $name
    }
    if {$base in $units} {
        dict set instances $path [dict create unit $base cells 0 flops 0 area 0.0]
    }
}

dict for {name cell_counts} $modules {
    set path [expr {[regexp {^[^$]+\$(.+)$} $name -> path] ? $path : $name}]
    set owner ""
    dict for {unit_path info} $instances {
        if {($path eq $unit_path || [string first "$unit_path." $path] == 0)
            && [string length $unit_path] > [string length $owner]} {
            set owner $unit_path
        }
    }
    if {$owner eq ""} {
        cannot_run "module $name lies outside every unit of $folder"
    }
    foreach {cell count} $cell_counts {
        dict with instances $owner {
            incr cells $count
            set area [expr {$area + $count * [cell_area $cell]}]
            if {[is_flop $cell]} {
                incr flops $count
            }
        }
    }
}

set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [concat $level [lsort [lsearch -all -inline -not $units $level]]] {
    set rows {}
    dict for {path info} $instances {
        if {[dict get $info unit] eq $unit} {
            lappend rows [list [dict get $info cells] [dict get $info flops] [dict get $info area]]
        }
    }
    if {[llength $rows] == 0} {
        puts "unit\t$level\t$unit\t0\t0\t0\t0\t0\t0\t0"
        continue
    }
    set figures {}
    foreach column {0 1 2} {
        set values [lsort -real [lmap row $rows {lindex $row $column}]]
        lappend figures [lindex $values 0] [lindex $values end]
    }
    puts "unit\t$level\t$unit\t[llength $rows]\t[join $figures \t]"
    foreach row $rows {
        incr total_cells [lindex $row 0]
        incr total_flops [lindex $row 1]
        set total_area [expr {$total_area + [lindex $row 2]}]
    }
}
puts "kept\t$level\t$total_cells\t$total_flops\t$total_area"

# FLOW NETLIST
# Linked flat, as the floorplan stage links it, so its names match the final database.
read_verilog $build/$level/1_synth.v
link_design $level
set synthesized {}
set flow_flops 0
set flow_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    dict set synthesized [$inst getName] 1
    set flow_area [expr {$flow_area + [cell_area [$master getName]]}]
    if {[is_flop [$master getName]]} {
        incr flow_flops
    }
}
puts "flow\t$level\t[dict size $synthesized]\t$flow_flops\t$flow_area"

# FINAL DATABASE
# Placed cells leave out taps, fill and decap. The cells of the spare islands (spare_<island>_<kind>), their
# open diodes among them, are counted apart from the repair diodes. A cell that synthesis did not write is
# counted by what it does.
set final [odb::dbDatabase_create]
odb::read_db $final $build/$level/10_final.odb
set placed [dict create placed 0 kept 0 buffers 0 delays 0 other 0 clock 0 spares 0 diodes 0 lanes 0]
foreach inst [[[$final getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" && [$master getName] eq "hist_lane"} {
        dict incr placed lanes
    }
    if {$type ni {CORE CORE_ANTENNACELL}} continue
    dict incr placed placed
    if {[string match spare_* [$inst getName]]} {
        dict incr placed spares
        continue
    }
    if {$type eq "CORE_ANTENNACELL"} {
        dict incr placed diodes
        continue
    }
    if {[dict exists $synthesized [$inst getName]]} {
        dict incr placed kept
        continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        dict incr placed clock
    } elseif {[regexp {__dly} [$master getName]]} {
        dict incr placed delays
    } elseif {[regexp {__(clk)?(buf|inv)} [$master getName]]} {
        dict incr placed buffers
    } else {
        dict incr placed other
    }
}
puts "placed\t$level\t[join [dict values $placed] \t]"
