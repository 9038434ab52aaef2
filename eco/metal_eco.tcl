set source $::env(SOURCE_DB)
set out $::env(ECO_TOP)

# The island is the one that the reach measurement chose.
set handle [open $out/reach.txt]
if {![regexp -line {^chosen island: (\S+)$} [read $handle] -> island]} {
    puts "FAIL no island chosen in $out/reach.txt"
    exit 1
}
close $handle

if {![file exists $source]} {
    puts "FAIL cannot read $source"
    exit 2
}
read_db $source
set block [ord::get_db_block]

# OBJECTS
source eco/common.tcl

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "FAIL [$inst getName]/$name is missing or open"
        exit 1
    }
    return $iterm
}

set done [only_inst $block {u_bist_ctrl/done$*}]
set clear [only_inst $block {u_bist_ctrl/bist_clear$*}]
set mux [only_inst $block spare_${island}_mux]
set tie [only_inst $block spare_${island}_tie]
set revision [only_inst $block u_reg_file/u_revision_bit0.u_cell]

set done_d [pin $done D]
set old_next [$done_d getNet]
set clear_next [[pin $clear D] getNet]
set tied [[pin $tie LO] getNet]
foreach name {A0 A1 S} {
    if {[[pin $mux $name] getNet] ne $tied} {
        puts "FAIL [$mux getName]/$name is not on [$tied getName]"
        exit 1
    }
}
if {[[$mux findITerm X] getNet] ne "NULL"} {
    puts "FAIL [$mux getName]/X already drives [[[$mux findITerm X] getNet] getName]"
    exit 1
}
set revision_low [[pin $revision LO] getNet]
set revision_high [[pin $revision HI] getNet]
set revision_loads {}
foreach iterm [$revision_low getITerms] {
    if {[$iterm isInputSignal]} {
        lappend revision_loads $iterm
    }
}
if {[llength $revision_loads] == 0} {
    puts "FAIL [$revision_low getName] has no load"
    exit 1
}

# SELECT
# The mux selects on bist_clear's next state, (state == IDLE) && start. Where that net reaches met4 and is
# driven by an inverter, the inverter's input serves as an active-low select with the mux inputs swapped.
set select $clear_next
set clear_input A1
set hold_input A0
if {[llength [upper_layers $clear_next]] > 0} {
    set inverter NULL
    foreach iterm [$clear_next getITerms] {
        if {[$iterm isOutputSignal]} {
            set inverter [$iterm getInst]
        }
    }
    if {![string match *__inv_* [[$inverter getMaster] getName]]} {
        puts "FAIL [$clear_next getName] reaches [upper_layers $clear_next] and its driver is no inverter"
        exit 1
    }
    set select [[pin $inverter A] getNet]
    set clear_input A0
    set hold_input A1
    puts "metal_eco: [$clear_next getName] reaches [upper_layers $clear_next], select taken from [$select getName] at [$inverter getName]/A"
}

# The change may only need new masks from met1 to met3, so no net that it reroutes may reach via3 today.
set changed [list $old_next $select $tied $revision_low $revision_high]
foreach net $changed {
    if {[llength [upper_layers $net]] > 0} {
        puts "FAIL [$net getName] has shapes on [upper_layers $net] in the start database"
        exit 1
    }
}

# CONNECTIONS
# The spares and REVISION cells are do-not-touch, so the flag is lifted on exactly the two edited cells.
set edited [list $mux $revision]
foreach inst $edited {
    $inst setDoNotTouch 0
}

set next [odb::dbNet_create $block eco_done_next]
$done_d disconnect
$done_d connect $next
[$mux findITerm X] connect $next
[$mux findITerm $hold_input] disconnect
[$mux findITerm $hold_input] connect $old_next
[$mux findITerm S] disconnect
[$mux findITerm S] connect $select

foreach iterm $revision_loads {
    $iterm disconnect
    $iterm connect $revision_high
}

foreach inst $edited {
    $inst setDoNotTouch 1
}
lappend changed $next

# OLD WIRES
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# RECORDS
set handle [open $out/changed_nets.txt w]
foreach net $changed {
    puts $handle [$net getName]
}
close $handle

set handle [open $out/spares_used.txt w]
puts $handle "# Written by eco/metal_eco.tcl: cells of the spare islands and REVISION bits that release 2.1 uses."
puts $handle "hist_top [$mux getName] mux"
puts $handle "hist_top [$revision getName] revision"
close $handle


puts "metal_eco: [$mux getName] on [$old_next getName] ($hold_input), [$select getName] (S), [$tied getName] ($clear_input), [$next getName] (X)"
puts "metal_eco: [llength $revision_loads] load of [$revision_low getName] moved to [$revision_high getName]"
write_db $out/eco_patched.odb
write_def $out/eco_patched.def
