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

# Release 1.0's routed top is the start. The ECO adds cells named eco1_* (the new flops, and the
# patched and copied gates with their ties), the buffers of their repair, and removes the gates
# and buffers that its rewiring leaves without loads, listed by name; every other cell keeps its
# place, the clock tree keeps its cells and sinks, and the pins and outline stay.
[frozen]
start = "build/ascella_rmi/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco1_*",
  # removed by the ECO stage's sweep (flow/eco/frozen_except.py writes this list)
  "_07086_", "_07087_", "_07105_", "_07106_", "_07109_", "_07110_", "_07130_", "_07131_",
  "_07132_", "_07138_", "_07139_", "_07140_", "_07174_", "_07175_", "_07176_", "_07182_",
  "_07183_", "_07184_", "_07199_", "_07200_", "_07201_", "_07207_", "_07208_", "_07209_",
  "_07215_", "_07216_", "_07217_", "_07223_", "_07224_", "_07225_", "_07231_", "_07232_",
  "_07233_", "_07239_", "_07240_", "_07241_", "_07247_", "_07248_", "_07249_", "_07255_",
  "_07256_", "_07257_", "_07263_", "_07264_", "_07265_", "_07271_", "_07272_", "_07273_",
  "_07279_", "_07280_", "_07281_", "_07287_", "_07288_", "_09815_", "_10056_", "_11838_",
  "_11849_", "_11850_", "_11851_", "_11852_", "_11853_", "_11854_", "_11855_", "_11856_",
  "_11857_", "_11858_", "_11859_", "_11860_", "_11861_", "_11866_", "_11867_", "_11868_",
  "_11869_", "_11871_", "_11872_", "_12086_", "_12097_", "_12098_", "_12099_", "_12100_",
  "_12101_", "_12102_", "_12103_", "_12104_", "_12105_", "_12106_", "_12107_", "_12108_",
  "_12109_", "_12110_", "_12111_", "_12112_", "_12113_", "_12114_", "_12115_", "_12362_",
  "_12363_", "_12364_", "_12365_", "_12366_", "_12367_", "_12368_", "_12369_", "_12370_",
  "_12371_", "_12372_", "_12373_", "_12374_", "_12375_", "_12376_", "_12377_", "_12378_",
  "_12379_", "_12380_", "_12382_", "_12383_", "_12384_", "_12385_", "_12386_", "_12387_",
  "_12388_", "_12389_", "_12390_", "_12391_", "_12392_", "_12393_", "_12394_", "_12395_",
  "_12396_", "_12397_", "_12398_", "_12399_", "_12400_", "_12602_", "_12604_", "_12605_",
  "_12606_", "_12607_", "_12608_", "_12609_", "_12610_", "_12611_", "_12612_", "_12613_",
  "_12614_", "_12615_", "_12618_", "_12619_", "_12620_", "_12621_", "_12622_", "_12623_",
  "_12624_", "_12625_", "_12626_", "_12627_", "_12628_", "_12629_", "_12630_", "_12631_",
  "_12632_", "_12633_", "_12634_", "_12635_", "_12636_", "_12637_", "_12638_", "_12639_",
  "_12640_", "_12642_", "_12643_", "_12644_", "_12645_", "_12646_", "_13017_", "_13018_",
  "_13019_", "_13214_", "_13215_", "_13216_", "_13217_", "fanout6149", "fanout6216", "fanout6217",
  "rebuffer2053", "rebuffer2054", "rebuffer2055", "rebuffer2056", "rebuffer2057", "rebuffer2058", "rebuffer2059", "rebuffer2060",
  "rebuffer2061", "rebuffer3817", "rebuffer4038", "rebuffer4040", "rebuffer4043", "rebuffer4044",
]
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

# Each macro position with a stuck bit, read back through the TAP; lane 1's bank 1 at an even
# word address, which catches a mutant of the MBIST address that the odd default leaves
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
  "+test=mbist_fault +fault=u_lane1.u_bank1 +fault_addr=0a4",
  "+test=mbist_fault +fault=u_lane2.u_bank0",
  "+test=mbist_fault +fault=u_lane2.u_bank1",
  "+test=mbist_fault +fault=u_lane3.u_bank0",
  "+test=mbist_fault +fault=u_lane3.u_bank1",
]
