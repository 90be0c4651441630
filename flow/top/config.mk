# ascella_rmi, four lanes around the spine

export DESIGN_NAME = ascella_rmi
export DESIGN_NICKNAME = ascella_rmi

include $(FLOW_DIR)/common.mk

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

LANE_LEF = $(LANE_VIEWS)/rmi_lane.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_MACRO).lef $(SRAM_DIR)/lef/$(MAX_MACRO).lef $(LANE_LEF)
# The lane's GDS comes from its routed layout; views of an earlier stage have none, and the
# top then stops at the GDS merge.
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_MACRO).gds $(SRAM_DIR)/gds/$(MAX_MACRO).gds \
  $(wildcard $(LANE_VIEWS)/rmi_lane.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(MAX_MACRO)_slow_1p08V_125C.lib $(LANE_VIEWS)/rmi_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(MAX_MACRO)_fast_1p32V_m55C.lib $(LANE_VIEWS)/rmi_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(MAX_MACRO)_typ_1p20V_25C.lib $(LANE_VIEWS)/rmi_lane_typ.lib

# Outline
# Width: the west channel, two lanes and the spine (an input buffer with 40 um of rows on each
# side). Height: two lanes and the middle channel. The lane sizes come from the lane's LEF. The
# core keeps two sites and one row inside the die, so that no rail ends outside it, and the
# outline is rounded up to whole sites and rows.
CHANNEL = 40
SPINE_MARGIN = 40
EDGE_X = 0.96
EDGE_Y = 3.78
ifeq ($(wildcard $(LANE_LEF)),)
$(error no lane views in $(LANE_VIEWS): make lane-abstract first)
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
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/top/pdn.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/top/release_bands.tcl

# Routing
# TopMetal2 carries the supply alone.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# The bus's crossing is kept on the layers that pass over the spine macros, where the router
# provides a way to do so (tools/). Left to itself, the global router sent half of the 145 bits
# round u_buf1 and u_buf0 through the 40 um strips, which then overflowed. Antenna diodes at
# the lanes' pins go in first (lane_diodes.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top/global_route_pre.tcl
# Loads are repaired once more after the timing repair of global routing, with 40% of each
# capacitance limit in hand for extraction (global_route_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top/global_route_post.tcl
export TOP_CAP_MARGIN = 40

# Placement
export PLACE_DENSITY = 0.45

# Scan
# As in the lane. Each top chain runs through one lane chain, whose length the lane's own
# chain file gives.
SCAN ?= 1
ifeq ($(SCAN),1)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch.tcl
export SCAN_CHAINS = 20
export SCAN_LANE_CHAINS = $(WORK_HOME)/results/$(PLATFORM)/rmi_lane/base/scan_chains.txt
endif
