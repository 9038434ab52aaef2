set build $::env(LANE_BUILD)

read_db $build/9_fill.odb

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
write_verilog -remove_cells $physical_only $build/hist_lane.v
write_verilog -include_pwr_gnd $build/hist_lane_pg.v

# PICTURE
# The picture is cut to 32 colours, which keeps it under 300 KB.
save_image -width 900 $build/hist_lane_route_full.png
exec convert $build/hist_lane_route_full.png -colors 32 png8:$build/hist_lane_route.png
file delete $build/hist_lane_route_full.png
