include = ["signoff/ascella_rmi.limits.toml", "signoff/ascella_rmi_design.toml"]
name = "ascella_rmi-eco1"

# ECO 1 on release 1.0's routed top: the patched copy of the sources, its synthesis
# and the ECO stage's layout
design = "build/eco1/ascella_rmi.json"

[files]
synth = "build/eco1/ascella_rmi/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[decks]
extra_rules = false

# Each macro position with a stuck bit, read back through the TAP
[[extra_bench]]
top = "ascella_rmi_tb"
files = ["build/eco1/src/tb/rmi_tb_pkg.sv", "build/eco1/src/tb/rmi_tb_bus.sv", "build/eco1/src/tb/rmi_tb_register_port.sv", "build/eco1/src/tb/rmi_tb_result_sink.sv", "build/eco1/src/tb/rmi_tb_sample_source.sv", "build/eco1/src/tb/rmi_tb_tap.sv", "build/eco1/src/tb/ascella_rmi_tb.sv"]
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
