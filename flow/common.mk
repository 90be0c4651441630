# Settings shared by rmi_lane and ascella_rmi

export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
MAX_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist

# Corners
export CORNERS = slow fast

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Hold into the SRAMs needs margin beyond the flow's default
export HOLD_SLACK_MARGIN = 0.1

# Clock tree
# The kit's Liberty limits fanout to 8, clock nets included, so a leaf drives 8 sinks at most.
export CTS_CLUSTER_SIZE = 8
# Port budgets are set against the built tree, so the stock repair after the tree is skipped and
# post_cts.tcl repairs once the constraints are read again. The stock step no longer has SDC_FILE
# by then, so the path goes under a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)

# Fill
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so rows are filled with plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
