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
    "top": "lualaba_vrs_tb",
    "files": [
      "rtl/vrs_sync.sv",
      "rtl/vrs_reset_sync.sv",
      "rtl/vrs_clock_mux.sv",
      "rtl/vrs_8b10b_decoder.sv",
      "rtl/vrs_lane_rx.sv",
      "rtl/vrs_elastic_buffer.sv",
      "rtl/vrs_deskew.sv",
      "rtl/vrs_unpack.sv",
      "rtl/vrs_sine_table.sv",
      "rtl/vrs_sweep.sv",
      "rtl/vrs_retire_scheduler.sv",
      "rtl/vrs_weight.sv",
      "rtl/vrs_divider.sv",
      "rtl/vrs_normalizer.sv",
      "rtl/vrs_regs.sv",
      "rtl/lualaba_vrs.sv",
      "model/vrs_model_pkg.sv",
      "tb/vrs_lane_phy.sv",
      "tb/lualaba_vrs_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=pitch2_limit",
      "+test=pitch2_beyond",
      "+test=pitch2_flat",
      "+test=registers",
      "+test=sweep",
      "+test=flush_ring",
      "+test=saturate",
      "+test=pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrs_model_pkg.sv",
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
