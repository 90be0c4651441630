include = "signoff/ascella_rmi.limits.toml"
design = "designs/ascella_rmi.json"
patience = 3

[files]
synth = "build/ascella_rmi/synth.v"
def = "build/ascella_rmi/final.def"
gds = "build/ascella_rmi/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_model.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_2p_model.v"]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/ascella_rmi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ascella_rmi.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ascella_rmi.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ascella_rmi.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/ascella_rmi.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout database"

# Each macro position with a stuck bit, read back through the TAP
[[extra_bench]]
top = "ascella_rmi_tb"
files = ["tb/rmi_tb_pkg.sv", "tb/rmi_tb_bus.sv", "tb/rmi_tb_register_port.sv", "tb/rmi_tb_result_sink.sv", "tb/rmi_tb_sample_source.sv", "tb/rmi_tb_tap.sv", "tb/ascella_rmi_tb.sv"]
plusargs = [
  "+test=mbist_fault +fault=u_buf0",
  "+test=mbist_fault +fault=u_buf1",
  "+test=mbist_fault +fault=u_max0",
  "+test=mbist_fault +fault=u_max1",
  "+test=mbist_fault +fault=u_lane0.u_bank0",
  "+test=mbist_fault +fault=u_lane0.u_bank1",
  "+test=mbist_fault +fault=u_lane1.u_bank0",
  "+test=mbist_fault +fault=u_lane1.u_bank1",
  "+test=mbist_fault +fault=u_lane2.u_bank0",
  "+test=mbist_fault +fault=u_lane2.u_bank1",
  "+test=mbist_fault +fault=u_lane3.u_bank0",
  "+test=mbist_fault +fault=u_lane3.u_bank1",
]

# The hardened partition, placed four times, with the views of its routed layout
[[macro]]
name = "rmi_lane"
lef = "build/rmi_lane/rmi_lane.lef"
gds = "build/rmi_lane/final.gds"
lib = { slow = "build/rmi_lane/rmi_lane_slow.lib", typical = "build/rmi_lane/rmi_lane_typ.lib", fast = "build/rmi_lane/rmi_lane_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's data across a clock or level crossing in shift"
