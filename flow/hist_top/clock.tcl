# PARTITION INSERTION DELAY
# The partition's registers see the clock its max_clock_tree_path after its pin, so its pin is balanced
# that much ahead of the top's registers.
proc insertion_delay {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set clock_pin [string first {pin("clk")} $text]
    set arc [string first max_clock_tree_path $text $clock_pin]
    if {$clock_pin < 0 || $arc < 0 || ![regexp -start $arc {values\s*\(\s*"\s*([-0-9.eE]+)} $text -> delay]} {
        error "clock: no max_clock_tree_path on clk in $lib_file"
    }
    return $delay
}
set lane_insertion [dict create ss [insertion_delay $::env(LANE_LIB_SLOW)] ff [insertion_delay $::env(LANE_LIB_FAST)]]

# TREE CELLS
proc place_new {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_stage {master_name name net_name x y upstream} {
    set inst [place_new $master_name $name $x $y]
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $upstream
    [$inst getFirstOutput] connect $net
    return [list $inst $net]
}

# ARRIVALS
proc top_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_lane* $name] || [string match */u_macro/* $name]} continue
        if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {pins property} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    return [expr {$total / [llength $pins]}]
}

# DELAY CELLS
# Longest first, with their delay at ss into a light load
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.87
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.48
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.33
    sky130_fd_sc_hd__clkbuf_2 0.17
}
set delay_count 0

# The longest delay cell that fits lag, or none
proc delay_cell_for {lag} {
    foreach {cell delay} $::delay_cells {
        if {$lag >= $delay + 0.05 || ($cell eq "sky130_fd_sc_hd__clkbuf_2" && $lag >= 0.12)} {
            return $cell
        }
    }
    return ""
}

# One delay cell ahead of the input A of inst; 0 when none fits lag.
proc delay_ahead_of {inst lag {prefix clk_delay}} {
    set cell [delay_cell_for $lag]
    if {$cell eq ""} {
        return 0
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    $input disconnect
    set name ${prefix}_[incr ::delay_count]
    lassign [add_stage $cell $name $name {*}[$inst getLocation] $upstream] cell net
    $input connect $net
    return 1
}

# REPORT
proc report_arrivals {file_name} {
    global lane_insertion
    set report [open $file_name w]
    puts $report [format "%-48s %10s %10s" pin "ss max" "ff min"]
    foreach pin [get_pins -hierarchical {u_lane*/clk */u_macro/clk0 */u_macro/clk1}] {
        set name [get_full_name $pin]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[string match u_lane*/clk $name]} {
            puts $report [format "%-48s %10.3f %10.3f   with insertion %.3f %.3f" $name $late $early \
                [expr {$late + [dict get $lane_insertion ss]}] [expr {$early + [dict get $lane_insertion ff]}]]
        } else {
            puts $report [format "%-48s %10.3f %10.3f" $name $late $early]
        }
    }
    set registers [top_register_pins]
    set late_values [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
    set early_values [lsort -real [lmap pin $registers {get_property $pin arrival_min_rise}]]
    puts $report [format "%-48s %10.3f %10.3f" "clk registers, earliest" [lindex $late_values 0] [lindex $early_values 0]]
    puts $report [format "%-48s %10.3f %10.3f" "clk registers, mean" [mean_arrival $registers arrival_max_rise] \
        [mean_arrival $registers arrival_min_rise]]
    puts $report [format "%-48s %10.3f %10.3f" "clk registers, latest" [lindex $late_values end] [lindex $early_values end]]
    close $report
}
