set top $::env(TOP_DIR)
foreach path [list $top/10_final.odb $::env(LANE_DIR)/hist_lane_ss_100C_1v60.lib] {
    if {![file exists $path]} {
        puts "FAIL cannot read $path"
        exit 2
    }
}
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(LANE_DIR)/hist_lane_ss_100C_1v60.lib
foreach lib [glob $top/lib/ss/sky130_sram_*.lib] {
    read_liberty $lib
}
read_db $top/10_final.odb
set block [ord::get_db_block]
source eco/common.tcl
read_sdc constraints/hist_top/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Both cases are timed on placement estimates, since the chain has no wires.
proc arrivals {label} {
    estimate_parasitics -placement
    foreach lane {0 1 2 3} {
        sta::redirect_string_begin
        report_checks -to u_lane$lane/cfg_enable -path_delay max -digits 3
        set text [sta::redirect_string_end]
        if {![regexp {Startpoint: (\S+)} $text -> start]
                || ![regexp {([0-9.]+)\s+[0-9.]+\s+clock network delay} $text -> clock]
                || ![regexp {([0-9.]+)\s+data arrival time} $text -> arrival]} {
            puts "FAIL no path to u_lane$lane/cfg_enable: $text"
            exit 1
        }
        puts [format "%-12s u_lane%d/cfg_enable  from %-38s clock %6.3f  arrival %6.3f  after the clock %6.3f" \
            $label $lane $start $clock $arrival [expr {$arrival - $clock}]]
    }
}
arrivals release_2.0

# HOLD CHAIN
# A mux beside each lane between its last ENABLE buffer and its pin, and the hold of a nor2 in the
# sequencer's island repeated east by buf_2 cells of other islands. Nothing is routed or written.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
proc spare {island kind} {
    global block
    return [only_inst $block spare_${island}_$kind]
}
proc drive {driver pin loads name} {
    global block
    set net [odb::dbNet_create $block $name]
    [$driver findITerm $pin] connect $net
    foreach {inst input} $loads {
        [$inst findITerm $input] disconnect
        [$inst findITerm $input] connect $net
    }
}

lassign [hold_inputs $block] not_held_next not_readout
set nor [spare sequencer nor]
foreach {input net} [list A $not_held_next B $not_readout] {
    [$nor findITerm $input] disconnect
    [$nor findITerm $input] connect $net
}
drive $nor Y [list [spare sequencer buf] A] chain_hold0
drive [spare sequencer buf] X [list [spare state_collar0 mux] S [spare bist_ctrl buf] A] chain_hold1
drive [spare bist_ctrl buf] X [list [spare state_collar1 buf] A] chain_hold2
drive [spare state_collar1 buf] X [list [spare state_collar1 mux] S [spare start1 buf] A] chain_hold3
drive [spare start1 buf] X [list [spare state_collar2 buf] A] chain_hold4
drive [spare state_collar2 buf] X [list [spare state_collar2 mux] S [spare start2 buf] A] chain_hold5
drive [spare start2 buf] X [list [spare state_collar3 mux] S] chain_hold6
foreach lane {0 1 2 3} {
    set lane_inst [$block findInst u_lane$lane]
    set mux [spare state_collar$lane mux]
    [$mux findITerm A0] disconnect
    [$mux findITerm A0] connect [[$lane_inst findITerm cfg_enable] getNet]
    drive $mux X [list $lane_inst cfg_enable] chain_enable$lane
}
arrivals hold_chain

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [string trim [sta::redirect_string_end]]
puts "hold_chain   slew and capacitance violators: [expr {$violators eq "" ? "none" : $violators}]"
