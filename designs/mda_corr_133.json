{
  "top": "mda_corr",
  "files": [
    "build/gating/tree/rtl/common/mda_pkg.sv",
    "build/gating/tree/rtl/common/clock_gate.sv",
    "build/gating/tree/rtl/corr/prefix_adder.sv",
    "build/gating/tree/rtl/corr/lag_lane.sv",
    "build/gating/tree/rtl/corr/lag_window.sv",
    "build/gating/tree/rtl/corr/read_prefetch.sv",
    "build/gating/tree/rtl/corr/corr_ctrl.sv",
    "build/gating/tree/rtl/corr/surface_ram.sv",
    "build/gating/tree/rtl/corr/surface_ctrl.sv",
    "build/gating/tree/rtl/corr/peak_divider.sv",
    "build/gating/tree/rtl/corr/peak_finder.sv",
    "build/gating/tree/rtl/corr/mda_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "build/gating/tree/rtl/common/reset_sync.sv",
      "build/gating/tree/rtl/common/sync_2ff.sv",
      "build/gating/tree/rtl/top/request_queue.sv",
      "build/gating/tree/rtl/top/bank_arbiter.sv",
      "build/gating/tree/rtl/top/look_bank.sv",
      "build/gating/tree/rtl/top/bank_writer.sv",
      "build/gating/tree/rtl/top/detector.sv",
      "build/gating/tree/rtl/top/ingest.sv",
      "build/gating/tree/rtl/top/read_router.sv",
      "build/gating/tree/rtl/top/pair_scheduler.sv",
      "build/gating/tree/rtl/top/pk_port.sv",
      "build/gating/tree/rtl/top/fit_divider.sv",
      "build/gating/tree/rtl/top/fit_multiplier.sv",
      "build/gating/tree/rtl/top/shift_fit.sv",
      "build/gating/tree/rtl/top/rp_frontend.sv",
      "build/gating/tree/rtl/top/reg_file.sv",
      "build/gating/tree/rtl/top/mda_top.sv",
      "build/gating/tree/tb/mda_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gating/tree/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_corr0",
    "plusargs": [
      "+test=workload +cases=build/gating/tree/tests/cases",
      "+test=looks +cases=build/gating/tree/tests/cases",
      "+test=frames +cases=build/gating/tree/tests/cases",
      "+test=fullscale +cases=build/gating/tree/tests/cases",
      "+test=drops +cases=build/gating/tree/tests/cases",
      "+test=regport +cases=build/gating/tree/tests/cases",
      "+test=backpressure +cases=build/gating/tree/tests/cases",
      "+test=ends +cases=build/gating/tree/tests/cases",
      "+test=flat +cases=build/gating/tree/tests/cases",
      "+test=interleave +cases=build/gating/tree/tests/cases",
      "+test=void +cases=build/gating/tree/tests/cases"
    ]
  },
  "spec": "build/gating/tree/doc/spec.rst",
  "model": "build/gating/tree/model/mda_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mda_corr_133/config.mk",
    "sdc": [
      "constraints/mda_corr_133.func.sdc"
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
