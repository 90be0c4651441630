# rmi_lane_b2, B2's lane with four bank macros, placed four times at the top B2

export DESIGN_NAME = rmi_lane_b2
export DESIGN_NICKNAME = rmi_lane_b2

include $(FLOW_DIR)/common.mk

B2_BANK_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist

export SYNTH_NETLIST_FILES = $(LANE_B2_NETLIST)
export SDC_FILE = $(LANE_B2_SDC)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(B2_BANK_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(B2_BANK_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(B2_BANK_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(B2_BANK_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(B2_BANK_MACRO)_typ_1p20V_25C.lib

# Outline
# The core is sized from the netlist at 53% (cells and the four banks over the core).
# Height over width follows from the top B2's 1.2 to 1 outline around an 864 um spine.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.15
export CORE_MARGIN = 10.08

# Banks, pins and grid
# The flow variant names the floorplan: ring or strip.
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lane_b2/banks_$(FLOW_VARIANT).tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/lane/pins.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export PDN_TCL = $(FLOW_DIR)/lane_b2/pdn.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Reset and control nets get a strong repeater at least every 400 um before global routing, and those
# over 20 um wide spacing, which is given again before detailed routing to the nets that repair
# made.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/control_nets.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/control_space.tcl
export CONTROL_REPEAT_UM = 400
export CONTROL_REPEATER = sg13g2_buf_16
export CONTROL_SPACE_UM = 20

# Placement
export PLACE_DENSITY = 0.62

# Scan
# Flops become scan flops before the floorplan, so that the core is sized with them, and are
# stitched by place after global placement. SCAN=0 gives the layout without scan.
SCAN ?= 1
ifeq ($(SCAN),1)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch.tcl
export SCAN_CHAINS = 5
endif
