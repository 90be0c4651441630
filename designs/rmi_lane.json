{
  "top": "rmi_lane",
  "files": [
    "rtl/rmi_sram_1p.v",
    "rtl/rmi_clock_gate.v",
    "rtl/rmi_march.v",
    "rtl/rmi_lane_mbist.v",
    "rtl/rmi_sincos.v",
    "rtl/rmi_rotator.v",
    "rtl/rmi_interp.v",
    "rtl/rmi_twiddle.v",
    "rtl/rmi_butterfly.v",
    "rtl/rmi_fft.v",
    "rtl/rmi_magnitude.v",
    "rtl/rmi_lane_ctrl.v",
    "rtl/rmi_lane.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.5, "target_ns": 8.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rmi_lane_tb",
    "files": ["tb/rmi_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=passes",
      "+test=stall",
      "+test=mbist",
      "+test=mbist +fault=u_bank0 +case=bad_bank0",
      "+test=mbist +fault=u_bank1 +case=bad_bank1",
      "+test=reset",
      "+test=mbist +fault=u_bank1 +fault_addr=000",
      "+test=mbist +fault=u_bank0 +fault_addr=1ff +fault_bit=63 +fault_value=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmi_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/rmi_lane.sdc"]},
  "goal": {"figure": "bench_max_hypothesis_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
