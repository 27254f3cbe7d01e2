{
  "top": "mda_corr",
  "files": [
    "build/eco2/tree/rtl/common/mda_pkg.sv",
    "build/eco2/tree/rtl/common/clock_gate.sv",
    "build/eco2/tree/rtl/corr/prefix_adder.sv",
    "build/eco2/tree/rtl/corr/lag_lane.sv",
    "build/eco2/tree/rtl/corr/lag_window.sv",
    "build/eco2/tree/rtl/corr/read_prefetch.sv",
    "build/eco2/tree/rtl/corr/corr_ctrl.sv",
    "build/eco2/tree/rtl/corr/surface_ram.sv",
    "build/eco2/tree/rtl/corr/surface_ctrl.sv",
    "build/eco2/tree/rtl/corr/peak_divider.sv",
    "build/eco2/tree/rtl/corr/peak_finder.sv",
    "build/eco2/tree/rtl/corr/mda_corr.sv"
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
      "build/eco2/tree/rtl/common/reset_sync.sv",
      "build/eco2/tree/rtl/common/sync_2ff.sv",
      "build/eco2/tree/rtl/top/request_queue.sv",
      "build/eco2/tree/rtl/top/bank_arbiter.sv",
      "build/eco2/tree/rtl/top/look_bank.sv",
      "build/eco2/tree/rtl/top/bank_writer.sv",
      "build/eco2/tree/rtl/top/detector.sv",
      "build/eco2/tree/rtl/top/ingest.sv",
      "build/eco2/tree/rtl/top/read_router.sv",
      "build/eco2/tree/rtl/top/pair_scheduler.sv",
      "build/eco2/tree/rtl/top/pk_port.sv",
      "build/eco2/tree/rtl/top/fit_divider.sv",
      "build/eco2/tree/rtl/top/fit_multiplier.sv",
      "build/eco2/tree/rtl/top/shift_fit.sv",
      "build/eco2/tree/rtl/top/rp_frontend.sv",
      "build/eco2/tree/rtl/top/reg_file.sv",
      "build/eco2/tree/rtl/top/mda_top.sv",
      "build/eco2/tree/tb/mda_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tree/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_corr0",
    "plusargs": [
      "+test=workload +cases=build/eco2/tree/tests/cases",
      "+test=looks +cases=build/eco2/tree/tests/cases",
      "+test=frames +cases=build/eco2/tree/tests/cases",
      "+test=fullscale +cases=build/eco2/tree/tests/cases",
      "+test=drops +cases=build/eco2/tree/tests/cases",
      "+test=regport +cases=build/eco2/tree/tests/cases",
      "+test=backpressure +cases=build/eco2/tree/tests/cases",
      "+test=ends +cases=build/eco2/tree/tests/cases",
      "+test=flat +cases=build/eco2/tree/tests/cases",
      "+test=interleave +cases=build/eco2/tree/tests/cases",
      "+test=void +cases=build/eco2/tree/tests/cases"
    ]
  },
  "spec": "build/eco2/tree/doc/spec.rst",
  "model": "build/eco2/tree/model/mda_model.py",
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
