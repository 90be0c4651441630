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
