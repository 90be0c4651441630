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
