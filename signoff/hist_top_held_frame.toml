include = "signoff/hist_top_metal_eco.limits.toml"
design = "eco/held_frame.json"

# The repair of a held frame end has no layout: it does not fit in release 2.1's metal-only change. This
# configuration runs the bench and its fault on the patched RTL alone (make held-frame-bench).

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/hist_top/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_1rw1r_core.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/hist_top/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sram_1rw1r_core.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "hist_lane"
lef = "build/hist_lane/hist_lane.lef"
gds = "build/hist_lane/hist_lane.gds"
lib = { slow = "build/hist_lane/hist_lane_ss_100C_1v60.lib", typical = "build/hist_lane/hist_lane_tt_025C_1v80.lib", fast = "build/hist_lane/hist_lane_ff_n40C_1v95.lib" }

# FAULTS
# The lanes' cfg_enable driven by CTRL.ENABLE alone, as in release 2.0, so each lane opens at the end of its
# own readout while a held frame end waits. The held-frame run must fail it.
[[fault]]
name = "held_frame_open"
patch = "eco/fault_held_frame_open.patch"
fails = "bench:run/test=held"
