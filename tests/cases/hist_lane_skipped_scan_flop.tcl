# Bad input for scripts/scan_shift.sh: the lane with flop 200 of chain 2 left out of its chain, so the
# chain is one flop shorter than the chain list says.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set chain_list [open $::env(CASE_CHAINS)]
set flops {}
set current ""
foreach line [split [read $chain_list] "\n"] {
    if {[regexp {^chain (\d+) } $line -> current]} continue
    if {$current eq "2" && [regexp {^  (\S+)$} $line -> name]} {
        lappend flops $name
    }
}
close $chain_list

proc find_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# The flop after the skipped one takes the skipped flop's scan input.
set skipped [find_flop [lindex $flops 200]]
set next [find_flop [lindex $flops 201]]
set scan_input [[$skipped findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $scan_input
puts "case: [$next getName] now shifts from the scan input of [$skipped getName]"

write_db $::env(CASE_OUT)
