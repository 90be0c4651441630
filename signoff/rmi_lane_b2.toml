include = "signoff/rmi_lane_b2.limits.toml"
design = "designs/rmi_lane_b2.json"

[files]
synth = "build/rmi_lane_b2/synth.v"
def = "build/rmi_lane_b2/final.def"
gds = "build/rmi_lane_b2/final.gds"

# Power and IR drop over the butterfly stages of the first pass
[power]
workload = "test=passes"
from_ns = "heavy_from_ns"
to_ns = "heavy_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/b2/src/tb/models/sram_1p_256_model.v"]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/rmi_lane_b2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmi_lane_b2.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rmi_lane_b2.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rmi_lane_b2.sdc"]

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
