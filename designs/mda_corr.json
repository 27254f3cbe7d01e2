{
  "top": "mda_corr",
  "files": [
    "rtl/common/mda_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/corr/prefix_adder.sv",
    "rtl/corr/lag_lane.sv",
    "rtl/corr/lag_window.sv",
    "rtl/corr/read_prefetch.sv",
    "rtl/corr/corr_ctrl.sv",
    "rtl/corr/surface_ram.sv",
    "rtl/corr/surface_ctrl.sv",
    "rtl/corr/peak_divider.sv",
    "rtl/corr/peak_finder.sv",
    "rtl/corr/mda_corr.sv"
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
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/mda_model.py",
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
