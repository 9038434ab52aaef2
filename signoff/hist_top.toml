include = "signoff/hist_top.limits.toml"
design = "design.json"

[files]
synth = "build/hist_top/1_synth.v"
odb = "build/hist_top/5_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/hist_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hist_top/capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_1rw1r_core.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sram_1rw1r_core.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "hist_lane"
lef = "build/hist_lane/hist_lane.lef"
lib = { slow = "build/hist_lane/hist_lane_ss_100C_1v60.lib", typical = "build/hist_lane/hist_lane_tt_025C_1v80.lib", fast = "build/hist_lane/hist_lane_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views limit input slew to 0.04 ns, beyond their own tables; held to the SDC's 1.5 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties the top's scan outputs low"

# Scan ports in the functional mode: the pclk chain against pclk, the others against clk.
[[timing.port]]
name = ["scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.7]
