set build $::env(LEVEL_BUILD)

read_db $build/9_fill.odb
set block [ord::get_db_block]
set design [$block getName]

# NAME CLASHES
# The clock tree stage names some buffers and their output nets alike, which Verilog does not
# allow in one module, so those nets get a suffix before anything is written.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "final: net $name renamed ${name}_net"
    }
}

# A net inside the block that bears a port's name, while a port buffer drives the port from another net
# (the top's scan_out[16] behind its length buffer), reads as that port in the netlist. Sign-off's
# equivalence then found a loop and two drivers on the port, so such a net gets the suffix too.
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        $net rename [$net getName]_net
        puts "final: net [$port getName] renamed [$net getName]"
    }
}

# DATABASE AND DEF
# Both are written before any extraction, which drops the router's patches.
write_db $build/10_final.odb
write_def $build/10_final.def

# NETLISTS
# Taps and fill have no function, so the netlist for timing and simulation leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/$design.v
write_verilog -include_pwr_gnd $build/${design}_pg.v

# PICTURE
# The partition's picture is cut to 32 colours, which keeps it under 300 KB. The top's leaves out supplies,
# met5 and physical cells, so that the channels and their wiring show.
switch $design {
    hist_lane {
        save_image -width 900 $build/hist_lane_route_full.png
        exec convert $build/hist_lane_route_full.png -colors 32 png8:$build/hist_lane_route.png
        file delete $build/hist_lane_route_full.png
    }
    hist_top {
        save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
          -display_option {Instances/Physical/* false} -display_option {Layers/met5 false} $build/hist_top_route.png
    }
}
