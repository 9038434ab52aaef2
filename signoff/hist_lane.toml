include = "signoff/hist_lane.limits.toml"
design = "designs/hist_lane.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_1rw1r_core.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sram_1rw1r_core.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[files]
synth = "build/hist_lane/1_synth.v"
odb = "build/hist_lane/10_final.odb"
gds = "build/hist_lane/hist_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/hist_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hist_lane/capture.sdc"]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ts_valid", "ts_zone", "ts_code"]
modes = ["func"]
input_ns = [-0.11, 10.05]

[[timing.port]]
name = ["ts_ready"]
modes = ["func"]
output_ns = [0.0, 10.05]

[[timing.port]]
name = ["st_rd_data"]
modes = ["func"]
input_ns = [-0.08, 1.80]

[[timing.port]]
name = ["bin_rd_data"]
modes = ["func"]
input_ns = [-0.08, 2.6]

[[timing.port]]
name = ["st_rd_en", "bin_rd_en"]
modes = ["func"]
output_ns = [-0.30, 2.84]

[[timing.port]]
name = ["st_rd_addr", "bin_rd_addr"]
modes = ["func"]
output_ns = [-0.26, 2.8]

[[timing.port]]
name = ["st_wr_*", "bin_wr_*"]
modes = ["func"]
output_ns = [-0.22, 3.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["ctl_*", "cfg_enable", "cfg_init_origin", "cfg_ambient_shift"]
modes = ["func"]
input_ns = [-0.05, 5.2]

[[timing.port]]
name = ["cfg_scale", "cfg_rebase_min"]
modes = ["func"]
input_ns = [-0.05, 4.5]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [-0.03, 10.6]

[[timing.port]]
name = ["ro_ready"]
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["ro_valid"]
modes = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["ro_data", "ro_last"]
modes = ["func"]
output_ns = [-0.03, 5.27]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.14, 4.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ts_valid", "ts_zone", "ts_code"]
modes = ["shift", "capture"]
input_ns = [-0.11, 26.5]

[[timing.port]]
name = ["ts_ready"]
modes = ["shift", "capture"]
output_ns = [0.0, 26.5]

[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 31.5]

[[timing.port]]
name = ["scan_in"]
modes = ["shift", "capture"]
input_ns = [-0.14, 29.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift", "capture"]
output_ns = [0.0, 29.5]

[[timing.port]]
name = ["st_rd_data"]
modes = ["shift", "capture"]
input_ns = [-0.08, 1.80]

[[timing.port]]
name = ["bin_rd_data"]
modes = ["shift", "capture"]
input_ns = [-0.08, 2.6]

[[timing.port]]
name = ["st_rd_en", "bin_rd_en"]
modes = ["shift", "capture"]
output_ns = [-0.30, 2.84]

[[timing.port]]
name = ["st_rd_addr", "bin_rd_addr"]
modes = ["shift", "capture"]
output_ns = [-0.26, 2.8]

[[timing.port]]
name = ["st_wr_*", "bin_wr_*"]
modes = ["shift", "capture"]
output_ns = [-0.22, 3.5]

[[timing.port]]
name = ["ctl_*", "cfg_enable", "cfg_init_origin", "cfg_ambient_shift"]
modes = ["shift", "capture"]
input_ns = [-0.05, 5.2]

[[timing.port]]
name = ["ro_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["cfg_scale", "cfg_rebase_min"]
modes = ["shift", "capture"]
input_ns = [-0.05, 4.5]

[[timing.port]]
name = ["sts_*"]
modes = ["shift", "capture"]
output_ns = [-0.03, 10.6]

[[timing.port]]
name = ["ro_valid"]
modes = ["shift", "capture"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["ro_data", "ro_last"]
modes = ["shift", "capture"]
output_ns = [-0.03, 5.27]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane takes its reset already synchronized from the top, so it has no reset bypass that test_mode would drive; the port stays in the partition's test interface, which the top wires to every lane"
