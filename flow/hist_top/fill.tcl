set build $::env(TOP_BUILD)

read_db $build/8_1_eco.odb

# FILL
# Plain fill cells only, because decap cells placed after routing can break spacing to the routed wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/9_fill.odb
