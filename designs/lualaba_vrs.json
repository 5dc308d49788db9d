{
  "top": "lualaba_vrs",
  "files": [
    "rtl/vrs_pkg.sv",
    "rtl/vrs_sync.sv",
    "rtl/vrs_reset_sync.sv",
    "rtl/vrs_clock_gate.sv",
    "rtl/vrs_clock_mux.sv",
    "rtl/vrs_sram_512x32.sv",
    "rtl/vrs_8b10b_decoder.sv",
    "rtl/vrs_lane_rx.sv",
    "rtl/vrs_elastic_buffer.sv",
    "rtl/vrs_deskew.sv",
    "rtl/vrs_unpack.sv",
    "rtl/vrs_sine_table.sv",
    "rtl/vrs_sweep.sv",
    "rtl/vrs_retire_scheduler.sv",
    "rtl/vrs_weight.sv",
    "rtl/vrs_column_sum.sv",
    "rtl/vrs_bank.sv",
    "rtl/vrs_slice.sv",
    "rtl/vrs_divider.sv",
    "rtl/vrs_normalizer.sv",
    "rtl/vrs_regs.sv",
    "rtl/lualaba_vrs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.81, "target_ns": 7.81},
    {"port": "rx_clk0", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk1", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk2", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk3", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lualaba_vrs_tb",
    "files": ["model/vrs_model_pkg.sv", "tb/vrs_lane_phy.sv", "tb/lualaba_vrs_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=lanes,lane_counters,marker_code",
      "+test=reset_core,offset_after_reset,reset_invert",
      "+test=reset_lane",
      "+test=pitch2_limit",
      "+test=pitch2_beyond",
      "+test=pitch2_flat",
      "+test=registers,register_map",
      "+test=sweep,phase_offset,offset_timing",
      "+test=flush_ring,flush_torn,flush_again",
      "+test=saturate,flush_popped,flush_dropped",
      "+test=pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrs_model_pkg.sv",
  "macros": ["vrs_slice", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout/settings_lualaba_vrs.tcl",
    "sdc": ["flow/constraints/lualaba_vrs_func.sdc"]
  },
  "goal": {"figure": "bench_mpixel_per_s", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
