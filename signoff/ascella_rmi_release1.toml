# Release 1.0's sources, bench and layout
design = "designs/ascella_rmi.json"

[files]
synth = "build/ascella_rmi/synth.v"
def = "build/ascella_rmi/final.def"
gds = "build/ascella_rmi/final.gds"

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
