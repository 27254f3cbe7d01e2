{
  "top": "mda_corr",
  "files": [
    "build/eco/tree/rtl/common/mda_pkg.sv",
    "build/eco/tree/rtl/common/clock_gate.sv",
    "build/eco/tree/rtl/corr/prefix_adder.sv",
    "build/eco/tree/rtl/corr/lag_lane.sv",
    "build/eco/tree/rtl/corr/lag_window.sv",
    "build/eco/tree/rtl/corr/read_prefetch.sv",
    "build/eco/tree/rtl/corr/corr_ctrl.sv",
    "build/eco/tree/rtl/corr/surface_ram.sv",
    "build/eco/tree/rtl/corr/surface_ctrl.sv",
    "build/eco/tree/rtl/corr/peak_divider.sv",
    "build/eco/tree/rtl/corr/peak_finder.sv",
    "build/eco/tree/rtl/corr/mda_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mda_tb",
    "files": [
      "build/eco/tree/rtl/common/reset_sync.sv",
      "build/eco/tree/rtl/common/sync_2ff.sv",
      "build/eco/tree/rtl/top/request_queue.sv",
      "build/eco/tree/rtl/top/bank_arbiter.sv",
      "build/eco/tree/rtl/top/look_bank.sv",
      "build/eco/tree/rtl/top/bank_writer.sv",
      "build/eco/tree/rtl/top/detector.sv",
      "build/eco/tree/rtl/top/ingest.sv",
      "build/eco/tree/rtl/top/read_router.sv",
      "build/eco/tree/rtl/top/pair_scheduler.sv",
      "build/eco/tree/rtl/top/pk_port.sv",
      "build/eco/tree/rtl/top/fit_divider.sv",
      "build/eco/tree/rtl/top/fit_multiplier.sv",
      "build/eco/tree/rtl/top/shift_fit.sv",
      "build/eco/tree/rtl/top/rp_frontend.sv",
      "build/eco/tree/rtl/top/reg_file.sv",
      "build/eco/tree/rtl/top/mda_top.sv",
      "build/eco/tree/tb/mda_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_corr0",
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=looks +cases=build/eco/tree/tests/cases",
      "+test=frames +cases=build/eco/tree/tests/cases",
      "+test=fullscale +cases=build/eco/tree/tests/cases",
      "+test=drops +cases=build/eco/tree/tests/cases",
      "+test=regport +cases=build/eco/tree/tests/cases",
      "+test=backpressure +cases=build/eco/tree/tests/cases",
      "+test=ends +cases=build/eco/tree/tests/cases",
      "+test=flat +cases=build/eco/tree/tests/cases",
      "+test=interleave +cases=build/eco/tree/tests/cases",
      "+test=void +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "build/eco/tree/doc/spec.rst",
  "model": "build/eco/tree/model/mda_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mda_corr/config.mk",
    "sdc": [
      "constraints/mda_corr.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
