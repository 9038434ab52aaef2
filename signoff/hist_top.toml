include = "signoff/hist_top.limits.toml"
design = "design.json"
# The top is 3.1 x 1.9 mm with four partitions and eight SRAMs: its DRC and LVS decks need longer than
# the default time-outs.
patience = 4

[files]
synth = "build/hist_top/1_synth.v"
odb = "build/hist_top/10_final.odb"
gds = "build/hist_top/hist_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hist_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hist_top/capture.sdc"]

# The layout is made with copies of the SRAM LEFs that give every input pin 0.06 um2 of gate area, so that
# the antenna check sees the channel nets into them.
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

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views limit input slew to 0.04 ns, beyond their own tables; held to the SDC's 1.5 ns here, while the flow holds every SRAM input to 0.5 ns at ss through its run-time views and make targets measures it"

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
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.3]

# The supplies are fed at their block pins, the met5 strap ends on the west and east die edges.
[power]
mode = "func"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2"]
modes = ["func"]
reason = "outside reset pin, released to clk by u_clk_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_pclk_side_reset.stage1", "u_apb_bridge.u_pclk_side_reset.stage2"]
modes = ["func"]
reason = "outside reset pin, released to pclk by the bridge's pclk-side reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.stage2"]
modes = ["func"]
reason = "the clk domain reset also holds the pclk side of the bridge, and its release is synchronized to pclk there"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge, two flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.reg_write", "u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata"]
reason = "holding registers, loaded a pclk cycle before the request rises and read only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "response registers, loaded a clk cycle before acknowledge rises and taken only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives both resets straight to the flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte address bits are not decoded, and no writable field lies above bit 15, so the bridge holds only apb_pwdata[15:0]"

# FAULTS
# The bridge of the bridge checker's fault target, whose live flop rises 63 edges late, so it refuses every
# request for 64 clk cycles after the clk reset. The bench must fail it on the first transfer after a
# release of rst_n that has to pass.
[[fault]]
name = "apb_bridge_late_live"
build = "python3 scripts/apb_bridge_late_live.py rtl/top/apb_bridge.sv rtl/top/apb_bridge.sv"
fails = "bench:run/test=resets"

# DONE held across an accepted start. The BIST run must fail it on the first read after its second start.
[[fault]]
name = "bist_done_kept"
patch = "tests/faults/done_kept.patch"
fails = "bench:run/test=bist"

# The lanes' cfg_enable driven by CTRL.ENABLE alone, so each lane opens at the end of its own readout while a
# held frame end waits. The held-frame run must fail it.
[[fault]]
name = "held_frame_open"
patch = "tests/faults/held_frame_open.patch"
fails = "bench:run/test=held"

# The descending March elements stop at word 1. The BIST run must fail it on the decoder couplings from word 1
# to word 0, which only a descending element that reads word 0 finds.
[[fault]]
name = "bist_down_end"
patch = "tests/faults/bist_down_end.patch"
fails = "bench:run/test=bist"
