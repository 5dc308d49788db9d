{
  "top": "vrs_slice",
  "files": [
    "rtl/vrs_pkg.sv",
    "rtl/vrs_clock_gate.sv",
    "rtl/vrs_sram_512x32.sv",
    "rtl/vrs_column_sum.sv",
    "rtl/vrs_bank.sv",
    "rtl/vrs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.81, "target_ns": 7.81}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "vrs_slice_tb",
    "files": [
      "model/vrs_slice_model_pkg.sv",
      "tb/vrs_slice_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clear",
      "+test=reset_core",
      "+test=forward",
      "+test=pairs",
      "+test=saturate",
      "+test=columns",
      "+test=random +split=0 +slice=1",
      "+test=random +split=1 +slice=2",
      "+test=random +split=2 +slice=3",
      "+test=random +split=3 +slice=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrs_slice_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout/settings_vrs_slice.tcl",
    "sdc": ["flow/constraints/vrs_slice_func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
