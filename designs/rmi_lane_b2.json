{
  "top": "rmi_lane_b2",
  "files": [
    "rtl/rmi_sram_1p_256.v",
    "rtl/rmi_clock_gate.v",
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
    "rtl/rmi_lane_b2.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.5, "target_ns": 8.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rmi_lane_tb",
    "files": ["build/b2/src/tb/rmi_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=passes",
      "+test=stall",
      "+test=mbist",
      "+test=mbist +fault=u_bank0_0 +case=b2_bad_bank0_0",
      "+test=mbist +fault=u_bank0_1 +case=b2_bad_bank0_1",
      "+test=mbist +fault=u_bank1_0 +case=b2_bad_bank1_0",
      "+test=mbist +fault=u_bank1_1 +case=b2_bad_bank1_1",
      "+test=reset",
      "+test=mbist +fault=u_bank1_0 +fault_addr=000",
      "+test=mbist +fault=u_bank0_1 +fault_addr=0ff +fault_bit=63 +fault_value=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b2/src/model/rmi_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lane_b2/config.mk", "sdc": ["constraints/rmi_lane_b2.sdc"]},
  "goal": {"figure": "bench_max_hypothesis_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
