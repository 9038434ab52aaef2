{
  "top": "hist_top",
  "files": [
    "build/held_frame/src/rtl/lane/lane_pkg.sv",
    "build/held_frame/src/rtl/lib/clock_gate.sv",
    "build/held_frame/src/rtl/lib/reset_sync.sv",
    "build/held_frame/src/rtl/lib/sram_bin.sv",
    "build/held_frame/src/rtl/lib/sram_state.sv",
    "build/held_frame/src/rtl/lib/sync_bit.sv",
    "build/held_frame/src/rtl/lib/tie_bit.sv",
    "build/held_frame/src/rtl/lane/hist_lane.sv",
    "build/held_frame/src/rtl/lane/lane_ambient.sv",
    "build/held_frame/src/rtl/lane/lane_arbiter.sv",
    "build/held_frame/src/rtl/lane/lane_bin_address.sv",
    "build/held_frame/src/rtl/lane/lane_collect.sv",
    "build/held_frame/src/rtl/lane/lane_control.sv",
    "build/held_frame/src/rtl/lane/lane_fifo.sv",
    "build/held_frame/src/rtl/lane/lane_ingress.sv",
    "build/held_frame/src/rtl/lane/lane_op_pipe.sv",
    "build/held_frame/src/rtl/lane/lane_readout.sv",
    "build/held_frame/src/rtl/lane/lane_readout_ctrl.sv",
    "build/held_frame/src/rtl/lane/lane_rebase_calc.sv",
    "build/held_frame/src/rtl/lane/lane_rebase_ctrl.sv",
    "build/held_frame/src/rtl/lane/lane_rmw.sv",
    "build/held_frame/src/rtl/top/apb_bridge.sv",
    "build/held_frame/src/rtl/top/bist_ctrl.sv",
    "build/held_frame/src/rtl/top/hist_top.sv",
    "build/held_frame/src/rtl/top/lane_start.sv",
    "build/held_frame/src/rtl/top/merger.sv",
    "build/held_frame/src/rtl/top/reg_file.sv",
    "build/held_frame/src/rtl/top/sequencer.sv",
    "build/held_frame/src/rtl/top/sram_collar_bin.sv",
    "build/held_frame/src/rtl/top/sram_collar_state.sv",
    "build/held_frame/src/rtl/top/sram_collar_test.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hist_top_tb",
    "files": [
      "build/held_frame/src/tb/sram_probe_pkg.sv",
      "build/held_frame/src/tb/hist_model_pkg.sv",
      "build/held_frame/src/tb/hist_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/held_frame/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=rebase",
      "+test=readout",
      "+test=bist",
      "+test=directed",
      "+test=resets",
      "+test=workload +seed=2",
      "+test=resets +seed=3",
      "+test=limits",
      "+test=frames",
      "+test=held",
      "+test=collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/held_frame/src/tb/hist_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "hist_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/hist_top/config.mk",
    "sdc": [
      "constraints/hist_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_timestamps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
