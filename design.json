{
  "top": "mda_top",
  "files": [
    "rtl/common/mda_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/corr/prefix_adder.sv",
    "rtl/corr/lag_lane.sv",
    "rtl/corr/lag_window.sv",
    "rtl/corr/read_prefetch.sv",
    "rtl/corr/corr_ctrl.sv",
    "rtl/corr/surface_ram.sv",
    "rtl/corr/surface_ctrl.sv",
    "rtl/corr/peak_divider.sv",
    "rtl/corr/peak_finder.sv",
    "rtl/corr/mda_corr.sv",
    "rtl/top/request_queue.sv",
    "rtl/top/bank_arbiter.sv",
    "rtl/top/look_bank.sv",
    "rtl/top/bank_writer.sv",
    "rtl/top/detector.sv",
    "rtl/top/ingest.sv",
    "rtl/top/read_router.sv",
    "rtl/top/pair_scheduler.sv",
    "rtl/top/pk_port.sv",
    "rtl/top/fit_divider.sv",
    "rtl/top/fit_multiplier.sv",
    "rtl/top/shift_fit.sv",
    "rtl/top/rp_frontend.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/mda_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "rp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mda_tb",
    "files": [
      "tb/mda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=looks",
      "+test=frames",
      "+test=fullscale",
      "+test=drops",
      "+test=regport",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mda_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "mda_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mda_top/config.mk",
    "sdc": [
      "constraints/mda_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_patch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
