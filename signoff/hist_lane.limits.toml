kind = "block"
kit = "sky130hd"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]
