# ascella_rmi_b2, four B2 lanes around the spine

export DESIGN_NAME = ascella_rmi_b2
export DESIGN_NICKNAME = ascella_rmi_b2

include $(FLOW_DIR)/common.mk

export SYNTH_NETLIST_FILES = $(TOP_B2_NETLIST)
export SDC_FILE = $(TOP_B2_SDC)

LANE_LEF = $(LANE_B2_VIEWS)/rmi_lane_b2.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_MACRO).lef $(SRAM_DIR)/lef/$(MAX_MACRO).lef $(LANE_LEF)
# Views of a placed lane come without a GDS, and the top then stops at the GDS merge.
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_MACRO).gds $(SRAM_DIR)/gds/$(MAX_MACRO).gds \
  $(wildcard $(LANE_B2_VIEWS)/rmi_lane_b2.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(MAX_MACRO)_slow_1p08V_125C.lib $(LANE_B2_VIEWS)/rmi_lane_b2_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(MAX_MACRO)_fast_1p32V_m55C.lib $(LANE_B2_VIEWS)/rmi_lane_b2_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(MAX_MACRO)_typ_1p20V_25C.lib $(LANE_B2_VIEWS)/rmi_lane_b2_typ.lib

# Outline
# Width: the west channel, two lanes and the spine, which is an input buffer with 40 um of rows
# on each side. Height: two lanes and the middle channel. Both come from the lane's LEF. The core
# keeps two sites and one row inside the die, and the die is rounded up to whole sites and rows.
CHANNEL = 40
SPINE_MARGIN = 40
EDGE_X = 0.96
EDGE_Y = 3.78
ifeq ($(wildcard $(LANE_LEF)),)
$(error no lane B2 views in $(LANE_B2_VIEWS): make top_b2-lane-views first)
endif
OUTLINE := $(shell awk -v channel=$(CHANNEL) -v margin=$(SPINE_MARGIN) -v ex=$(EDGE_X) -v ey=$(EDGE_Y) \
  '/^ *SIZE/ { size[++n] = $$2 " " $$4 } \
   END { split(size[1], lane, " "); split(size[2], buf, " "); \
         width = channel + 2 * lane[1] + buf[1] + 2 * margin + ex; height = 2 * lane[2] + channel + 2 * ey; \
         width = 0.48 * int(width / 0.48 + 0.999); height = 3.78 * int(height / 3.78 + 0.999); \
         printf "%.2f %.2f %.2f %.2f", width, height, width - ex, height - ey }' \
  $(LANE_LEF) $(SRAM_DIR)/lef/$(BANK_MACRO).lef)
export DIE_AREA = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = $(EDGE_X) $(EDGE_Y) $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))
export TOP_CHANNEL = $(CHANNEL)

# Lanes, spine macros, pins and grid
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top_b2/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/top_b2/pins.tcl
export PDN_TCL = $(FLOW_DIR)/top_b2/pdn.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/top/release_bands.tcl

# Placement
export PLACE_DENSITY = 0.45

# Scan
# Each top chain runs through one lane chain, whose cells the lane's chain file gives.
SCAN ?= 1
ifeq ($(SCAN),1)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch.tcl
export SCAN_CHAINS = 20
export SCAN_LANE_CHAINS = $(LANE_B2_CHAINS)
endif

# Routing
# TopMetal2 carries the supply alone. Before global routing, antenna diodes go in at the lanes'
# pins and the bus's crossing is held to the layers over the spine macros. After it, loads are
# repaired again with 40% of each capacitance limit in hand.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top_b2/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top/global_route_post.tcl
export TOP_CAP_MARGIN = 40

# Reset and control nets get a strong repeater at least every 400 um before global routing
# (control_nets.tcl, from route_pre.tcl), those over 200 um the strongest driver, and those over
# 20 um wide spacing, which is given again before detailed routing to the nets that repair made.
export CONTROL_REPEAT_UM = 400
export CONTROL_REPEATER = sg13g2_buf_16
export CONTROL_STRONG_UM = 200
export CONTROL_SPACE_UM = 20
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/control_space.tcl
