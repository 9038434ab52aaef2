set build $::env(LEVEL_BUILD)
set source $::env(FILL_SOURCE)

read_db $build/$source.odb

# FILL
# Plain fill cells only, because decap cells placed after routing can break spacing to the routed wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/9_fill.odb
