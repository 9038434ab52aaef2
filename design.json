{
  "top": "hist_top",
  "files": [
    "rtl/lane/lane_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_bin.sv",
    "rtl/lib/sram_state.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/tie_bit.sv",
    "rtl/lane/hist_lane.sv",
    "rtl/lane/lane_ambient.sv",
    "rtl/lane/lane_arbiter.sv",
    "rtl/lane/lane_bin_address.sv",
    "rtl/lane/lane_collect.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/lane_ingress.sv",
    "rtl/lane/lane_op_pipe.sv",
    "rtl/lane/lane_readout.sv",
    "rtl/lane/lane_readout_ctrl.sv",
    "rtl/lane/lane_rebase_calc.sv",
    "rtl/lane/lane_rebase_ctrl.sv",
    "rtl/lane/lane_rmw.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/bist_ctrl.sv",
    "rtl/top/hist_top.sv",
    "rtl/top/lane_start.sv",
    "rtl/top/merger.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/sram_collar_bin.sv",
    "rtl/top/sram_collar_state.sv",
    "rtl/top/sram_collar_test.sv"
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
      "tb/sram_probe_pkg.sv",
      "tb/hist_model_pkg.sv",
      "tb/hist_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "tb/hist_model_pkg.sv",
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
