# LIBRARIES
# Slow and fast corners in one session. The SRAMs have a typical view only, and each corner reads its own
# renamed copy of it, because a second read of one library name is refused (STA-1140). The open copies lack
# the 0.5 ns limit on the SRAM inputs.
proc read_views {{sram_views ""}} {
    set lib_dir $::env(LIB_DIR)
    define_corners ss ff
    foreach {corner name lane_lib} [list ss ss_100C_1v60 $::env(LANE_LIB_SLOW) ff ff_n40C_1v95 $::env(LANE_LIB_FAST)] {
        read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$name.lib
        read_liberty -corner $corner $lane_lib
        foreach lib [glob [file join $::env(SRAM_LIB_DIR) $sram_views $corner sky130_sram_*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_lef $::env(TOP_LEF_DIR)/$name.lef
    }
    read_lef $::env(LANE_LEF)
}

proc set_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# MODES
# read_sdc adds to the constraints in force, so the functional exceptions on the reset pins and between the
# clocks are taken off before another mode is read.
proc read_mode {mode} {
    unset_path_exceptions -from [get_ports {rst_n presetn}]
    unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
    unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
    read_sdc constraints/hist_top/$mode.sdc
}

# Hold repair in the test modes, where rst_n and presetn reach the flops' reset pins straight and the bridge
# crossings are timed as ordinary paths, and then back to the functional mode.
proc repair_test_hold {margin} {
    foreach mode {capture shift} {
        read_mode $mode
        repair_timing -hold -hold_margin $margin -max_buffer_percent 20
    }
    read_mode func
}

# PARTITION BUDGETS
# The partition's view gives its own timing, which leaves the top free to spend what the partition does not, so
# the top's side of a budget moved by up to 0.7 ns from one layout to the next. The repair stages time each
# partition pin against its budget instead, with the margin of the specification (Partition budgets): an input's
# setup and hold checks and an output's clock-to-output delays are set from the point that the partition's
# abstract stage writes for the pin, and the SDC's derates on the view are divided out. The scan pins carry no
# functional budget and keep the view's own timing. Sign-off and the hand-off read the view unchanged.
proc apply_partition_budgets {} {
    set period [get_property [get_clocks clk] period]
    set setup_uncertainty 0.40
    set hold_uncertainty 0.05
    set setup_margin 0.05
    set hold_margin 0.02
    set lanes [get_cells -filter "ref_name == hist_lane" *]
    if {[llength $lanes] != 4} {
        error "apply_partition_budgets: [llength $lanes] partitions found, 4 expected"
    }
    set count 0
    suppress_msg 2516
    foreach {scene corner} {ss ss_100C_1v60 ff ff_n40C_1v95} {
        set path [file join [file dirname $::env(LANE_LIB_SLOW)] hist_lane_budget_points_$corner.txt]
        if {![file exists $path]} {
            error "apply_partition_budgets: no $path"
        }
        set source [open $path]
        set lines [split [string trim [read $source]] \n]
        close $source
        foreach line $lines {
            if {[llength $line] != 6} {
                error "apply_partition_budgets: unparsed line in $path: $line"
            }
            lassign $line direction name late_rise late_fall early_rise early_fall
            if {[string match scan_* $name]} continue
            foreach lane $lanes {
                set clock_pin [get_pins [get_full_name $lane]/clk]
                set pin [get_pins [get_full_name $lane]/$name]
                set edges 0
                foreach edge {rise fall} {
                    set late [set late_$edge]
                    set early [set early_$edge]
                    if {$direction eq "in" && $scene eq "ss"} {
                        set value [expr {($period - $setup_uncertainty - $late + $setup_margin) / 1.05}]
                        set commands [list [list set_assigned_check -setup] [list set_assigned_check -recovery]]
                    } elseif {$direction eq "in"} {
                        set value [expr {$early - $hold_uncertainty + $hold_margin}]
                        set commands [list [list set_assigned_check -hold] [list set_assigned_check -removal]]
                    } elseif {$scene eq "ss"} {
                        set value [expr {($late + $setup_margin) / 1.05}]
                        set commands [list [list set_assigned_delay -cell]]
                    } else {
                        set value [expr {($early - $hold_margin) / 0.95}]
                        set commands [list [list set_assigned_delay -cell]]
                    }
                    set min_max [expr {$scene eq "ss" ? "-max" : "-min"}]
                    # The view has some checks for one edge of the data only (rst_n, STA-2516 otherwise), or as
                    # recovery and removal.
                    foreach command $commands {
                        if {![catch {{*}$command -$edge -scene $scene $min_max -from $clock_pin -to $pin $value}]} {
                            incr edges
                            incr count
                            break
                        }
                    }
                }
                if {$edges == 0} {
                    error "apply_partition_budgets: the view has no arc from clk to [get_full_name $pin] at $scene"
                }
            }
        }
    }
    unsuppress_msg 2516
    return $count
}

# SRAM PIN BUFFERS
# A buf_2 beside each SRAM input (clocks aside) whose slew is over limit, 8 um out towards its driver, so that
# the pin sees a short wire and the channel wire ends on the buffer, where the cells' own 1.5 ns limit
# applies. insert_buffer before a single load asks the legalizer for a spot off the macro, and crashed in
# Opendp::pointOffMacro where the legalizer had not yet been set up in the session, so the caller runs a
# detailed placement first. Buffers and nets take different names, since insert_buffer counts each apart and
# a net named like an instance cannot be written to Verilog (232 clashes on the placed top of a CI run, where
# the netlist of the scan shift check did not compile).
proc buffer_input_pins {pins limit name} {
    set count 0
    foreach pin $pins {
        if {[get_property $pin slew_max] <= $limit} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        lassign [lmap value [sta::pin_location $pin] {expr {$value * 1e6}}] pin_x pin_y
        lassign [lmap value [sta::pin_location $driver] {expr {$value * 1e6}}] driver_x driver_y
        set step [expr {min(1.0, 8.0 / max(1.0, abs($driver_x - $pin_x) + abs($driver_y - $pin_y)))}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pin \
          -location [list [expr {$pin_x + ($driver_x - $pin_x) * $step}] [expr {$pin_y + ($driver_y - $pin_y) * $step}]] \
          -buffer_name $name -net_name ${name}_net
        incr count
    }
    return $count
}

proc buffer_sram_inputs {limit} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"] {
        if {![string match clk* [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
    return [buffer_input_pins $pins $limit sram_pin]
}

# PARTITION INPUT SLEW
# The partition's side of a budget is timed with the real slew at its pins, which reached 1.24 ns on the
# configuration pins of a 2.0 candidate top (u_lane0/cfg_rebase_min[3] missed by 0.010 ns at 0.94 ns). Inputs
# over the limit get the same buf_2 beside the pin as the SRAM inputs.
proc buffer_lane_inputs {limit} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hist_lane" *] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {clk test_mode scan_en} && ![string match scan_in* [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
    return [buffer_input_pins $pins $limit lane_pin]
}

# CONFIGURATION BANK
# The configuration registers drive the cfg_* pins of all four lanes, which lie 2.25 mm apart at the west ends of
# u_lane0 and u_lane3. Held beside the register file's other logic at the west end, they reached u_lane3
# through six buffers and 5.65 ns of route in release 1.1. They are fenced with their clock gates into the
# first rows above the lane row, halfway between the cfg pins of u_lane0 and u_lane3, so no pin is more than
# about 1.15 mm away.
proc config_bank_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match {u_reg_file/cfg_*} $name] || [regexp {^u_reg_file/u_[a-z_]+_gate[./]} $name]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] != 51} {
        error "config bank: [llength $cells] cells, planned 47 registers and 4 clock gates"
    }
    return $cells
}

# The bank's fence in database units: 100 um wide and 15 rows high, from the first row 5 um above the lane row.
# It reaches 20 um east of the middle, which keeps it clear of u_lane1's lane_start fence. At 11 rows (59.5%
# full) the global route stage's antenna diodes beside the registers' scan inputs left no room for
# u_reg_file/cfg_scale[7] (DPL-0017); with four more rows that stage ended.
proc config_bank_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set xs {}
    set top 0
    foreach lane {u_lane0 u_lane3} {
        set inst [$block findInst $lane]
        foreach iterm [$inst getITerms] {
            if {![string match cfg_* [[$iterm getMTerm] getName]]} continue
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set west [expr {$middle - [ord::microns_to_dbu 80.0]}]
    set west [expr {[$core xMin] + $site * (($west - [$core xMin]) / $site)}]
    set east [expr {$west + $site * ([ord::microns_to_dbu 100.0] / $site)}]
    set south [expr {$top + [ord::microns_to_dbu 5.0]}]
    set south [expr {[$core yMin] + $row * int(ceil(($south - [$core yMin]) / double($row)))}]
    return [list $west $south $east [expr {$south + 15 * $row}]]
}

# Stands cells in rows inside a box (database units), from its top row down, FIRM, so that a placement
# without the fence buffers their nets from there.
proc seed_cells {cells box} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $box west south east north
    set x $west
    set y [expr {$north - $row}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $east} {
            set x $west
            set y [expr {$y - $row}]
        }
        if {$y < $south} {
            error "seed_cells: [llength $cells] cells do not fit the box $box"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $site}]
    }
}

# An exclusive region and group for the cells, which become PLACED again.
proc fence_cells {name cells box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
        $inst setPlacementStatus PLACED
    }
    return $group
}
