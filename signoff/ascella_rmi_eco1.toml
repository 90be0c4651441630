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

# Release 1.0's routed top is the start. The ECO adds cells named eco1_* (the new flops, the
# patched and copied gates, their ties and the buffers of their repair) and removes the gates
# that its rewiring leaves without loads; every other cell keeps its place, the clock tree keeps
# its cells and sinks, and the pins and outline stay.
[frozen]
start = "build/ascella_rmi/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_*"]
reason = "ECO 1 adds the THRESHOLD and DETECTIONS logic and the IDCODE version on release 1.0's routed top"

# Bounds on the change, from the ECO stage's plan: 566 cells placed (55 flops and 511 gates),
# with repair buffers and ties up to 800, about 200 gates swept, and the nets of the new cells
# with their neighbours routed again. Old cells are neither moved nor resized.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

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
