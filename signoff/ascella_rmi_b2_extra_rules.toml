include = "signoff/ascella_rmi_b2.limits.toml"
name = "ascella_rmi_b2"
design = "designs/ascella_rmi_b2.json"
patience = 3

# The top B2's DRC with the kit's extra rules as well as the main deck. It is run on its
# own with --only drc, because the extra rules take most of an hour on one core here.
# The files and macros are those of signoff/ascella_rmi_b2.toml.
[files]
synth = "build/ascella_rmi_b2/synth.v"
def = "build/ascella_rmi_b2/final.def"
gds = "build/ascella_rmi_b2/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/b2/src/tb/models/sram_1p_model.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/b2/src/tb/models/sram_2p_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/b2/src/tb/models/sram_1p_256_model.v"]

[[macro]]
name = "rmi_lane_b2"
lef = "build/rmi_lane_b2/rmi_lane_b2.lef"
gds = "build/rmi_lane_b2/final.gds"
lib = { slow = "build/rmi_lane_b2/rmi_lane_b2_slow.lib", typical = "build/rmi_lane_b2/rmi_lane_b2_typ.lib", fast = "build/rmi_lane_b2/rmi_lane_b2_fast.lib" }
