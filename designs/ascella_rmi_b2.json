{
  "top": "ascella_rmi_b2",
  "files": [
    "rtl/rmi_sram_1p.v",
    "rtl/rmi_sram_1p_256.v",
    "rtl/rmi_sram_2p.v",
    "rtl/rmi_clock_gate.v",
    "rtl/rmi_clock_mux.v",
    "rtl/rmi_sync2.v",
    "rtl/rmi_reset_sync.v",
    "rtl/rmi_march.v",
    "rtl/rmi_march_b2.v",
    "rtl/rmi_lane_mbist_b2.v",
    "rtl/rmi_sincos.v",
    "rtl/rmi_rotator.v",
    "rtl/rmi_interp.v",
    "rtl/rmi_twiddle.v",
    "rtl/rmi_butterfly.v",
    "rtl/rmi_fft_b2.v",
    "rtl/rmi_magnitude.v",
    "rtl/rmi_lane_ctrl.v",
    "rtl/rmi_lane_b2.v",
    "rtl/rmi_bus_stage.v",
    "rtl/rmi_buf_band.v",
    "rtl/rmi_sample_in.v",
    "rtl/rmi_broadcast.v",
    "rtl/rmi_max_tracker.v",
    "rtl/rmi_result_out_b2.v",
    "rtl/rmi_regfile_b2.v",
    "rtl/rmi_cfg_port.v",
    "rtl/rmi_tap_b2.v",
    "rtl/rmi_top_mbist_b2.v",
    "rtl/ascella_rmi_b2.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5, "target_ns": 8.5},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ascella_rmi_tb",
    "files": [
      "build/b2/src/tb/rmi_tb_pkg.sv",
      "build/b2/src/tb/rmi_tb_bus.sv",
      "build/b2/src/tb/rmi_tb_register_port.sv",
      "build/b2/src/tb/rmi_tb_result_sink.sv",
      "build/b2/src/tb/rmi_tb_sample_source.sv",
      "build/b2/src/tb/rmi_tb_tap.sv",
      "build/b2/src/tb/ascella_rmi_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=framing",
      "+test=config",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=tap",
      "+test=mbist",
      "+test=mbist_fault +fault=u_bank1_1",
      "+test=ratio_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b2/src/model/rmi_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "rmi_lane_b2"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top_b2/config.mk", "sdc": ["constraints/ascella_rmi_b2.sdc"]},
  "goal": {"figure": "bench_max_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
