include = "signoff/rmi_lane.limits.toml"
name = "rmi_lane-eco2"

# Release 1.2: ECO 2 on release 1.1's routed lane, with release 1.1's sources and netlist
design = "designs/rmi_lane.json"

[files]
synth = "build/rmi_lane/synth.v"
def = "build/eco2/rmi_lane/final.def"
gds = "build/eco2/rmi_lane/final.gds"

# Power and IR drop over the butterfly stages of the first pass
[power]
workload = "test=passes"
from_ns = "heavy_from_ns"
to_ns = "heavy_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_model.v"]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/rmi_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmi_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rmi_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rmi_lane.sdc"]

# Lane port budgets: every lane port is registered on the lane side, so the top and
# the lane each get half of the 8.5 ns period. Scan ports take the top's 45% share
# of the shift period.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout database"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's data across a clock or level crossing in shift"

# ECO 2 adds supply shields in the metal layers alone: every cell, its place and every
# connection, the pins and the clock tree stay release 1.1's.
[frozen]
start = "build/rmi_lane/final.def"
keep = ["netlist", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 2 shields release 1.1's reset and control nets with supply metal and changes no cell or connection"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The length of the ECO's net list (flow/eco2/rmi_lane_nets.txt)
[[goal]]
figure = "nets_rerouted"
max = 14
