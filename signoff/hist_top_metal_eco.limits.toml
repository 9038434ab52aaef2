kind = "block"
kit = "sky130hd"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

[[timing.port]]
name = ["ts*_valid", "ts*_zone", "ts*_code"]
modes = ["func"]
input_ns = [0.0, 8.7]

[[timing.port]]
name = ["ts*_ready"]
modes = ["func"]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["sync_*"]
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_timestamps_per_cycle"
min = 3.99

[[goal]]
figure = "bench_count_latency_cycles"
max = 6

[[goal]]
figure = "bench_rebase_cycles"
max = 1280

[[goal]]
figure = "bench_readout_cycles"
max = 2800

[[goal]]
figure = "bench_bist_cycles"
max = 12000

# Outline at RTL freeze, 3,093.96 x 1,939.36 um
[[goal]]
figure = "die_area_um2"
max = 6000310
