set database $::env(LEVEL_DB)
set out $::env(LEVEL_OUT)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

foreach path [list $database $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib] {
    if {![file exists $path]} {
        puts "FAIL cannot read $path"
        exit 2
    }
}
read_db $database
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $sram_dir/${name}_TT_1p8V_25C.lib
}
if {[info exists ::env(LANE_LIB)]} {
    read_liberty $::env(LANE_LIB)
}

# NAME CLASHES
# A net inside the block that bears a port's name, while a port buffer drives the port from another net, reads
# as that port in the netlist and gives the port two drivers. The final stage renames such nets, but a placed
# database can still hold one (scan_out[16] of the top after a length buffer), so it is renamed here too, in
# this session only.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        $net rename [$net getName]_net
        puts "netlist: net [$port getName] renamed [$net getName]"
    }
}

# NETLIST
# Taps, fill and decap have no signal pins. Antenna diodes stay, because they load their nets.
set name [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : "netlist"}]
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {__(tapvpwrvgnd|fill|decap)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out/$name.v

# POWER NETLIST
# For layout and LVS every cell stays, with its supply pins.
if {[info exists ::env(LEVEL_POWER)] && $::env(LEVEL_POWER)} {
    write_verilog -include_pwr_gnd $out/${name}_pg.v
}

# ESTIMATED PARASITICS
# Only for a database that has no extracted SPEF yet. The platform's wire RC serves every corner.
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF)} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement -spef_file $out/estimated.spef
}
