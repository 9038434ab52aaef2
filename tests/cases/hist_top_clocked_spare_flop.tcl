# Bad input for scripts/targets.tcl, sourced after it has read the top: the register file's spare flop
# moved from its tie net onto the clock net of a functional flop beside it, so it is a clock sink.
set block [ord::get_db_block]
set spare [$block findInst spare_reg_file_flop]
if {$spare eq "NULL"} {
    error "no spare_reg_file_flop"
}
set clock_net NULL
foreach inst [$block getInsts] {
    if {[string match u_reg_file/* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set clock_net [[$inst findITerm CLK] getNet]
        break
    }
}
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock_net
puts "case: spare_reg_file_flop clocked from [$clock_net getName]"
