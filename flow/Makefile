# Layout of rmi_lane and ascella_rmi on OpenROAD-flow-scripts (lane-final, lane-abstract, top-final)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(ROOT)/build/flow
NUM_CORES ?= 4

LANE_NETLIST ?= $(ROOT)/build/rmi_lane/synth.v
LANE_SDC ?= $(ROOT)/constraints/rmi_lane.sdc
TOP_NETLIST ?= $(ROOT)/build/ascella_rmi/synth.v
TOP_SDC ?= $(ROOT)/constraints/ascella_rmi.sdc

RESULTS = $(WORK)/results/ihp-sg13g2
LANE_RESULTS = $(RESULTS)/rmi_lane/base
TOP_RESULTS = $(RESULTS)/ascella_rmi/base
LANE_VIEWS = $(WORK)/views/rmi_lane

export FLOW_DIR := $(ROOT)/flow
export LANE_NETLIST LANE_SDC TOP_NETLIST TOP_SDC LANE_VIEWS

# The platform bars the kit's clock gates, but the RTL's own sg13g2_slgcp_1 must stay. A list on
# make's command line replaces the platform's, which would otherwise be appended to ours.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

# The netlist comes from synthesis outside the stock flow: copy it in and keep make from
# rebuilding it.
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/lane/config.mk \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/top/config.mk \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: lane-netlist top-netlist lane-abstract lane-check top-check lane-timing top-timing \
  lane-picture top-picture lane-final top-final

lane-netlist: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
top-netlist: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_SDC)
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	cp $< $@

# Stages run by the stock flow, which rebuilds only what is out of date
$(LANE_RESULTS)/3_place.odb: lane-netlist
	$(LANE_FLOW) place
$(TOP_RESULTS)/3_place.odb: top-netlist $(LANE_VIEWS)/rmi_lane.lef
	$(TOP_FLOW) place

# Routed layouts, with the GDS merged by the stock flow
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds &: $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) finish
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds &: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) finish

# Results where sign-off reads them
LANE_FINAL = $(ROOT)/build/rmi_lane
TOP_FINAL = $(ROOT)/build/ascella_rmi
lane-final: $(LANE_FINAL)/final.def $(LANE_FINAL)/final.gds $(LANE_FINAL)/rmi_lane.lef
top-final: $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds

$(LANE_FINAL)/final.def: $(LANE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(LANE_FINAL)/final.gds: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(LANE_FINAL)/rmi_lane.lef: $(LANE_VIEWS)/rmi_lane.lef
	mkdir -p $(@D)
	cp $(LANE_VIEWS)/rmi_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/rmi_lane_$(corner).lib) $(@D)
$(TOP_FINAL)/final.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(TOP_FINAL)/final.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Lane views for the top, from the routed lane, one corner to a session
LANE_VIEW_SOURCE ?= 6_final
LANE_VIEW_CORNERS = slow typ fast
lane-abstract: $(LANE_VIEWS)/rmi_lane.lef
$(LANE_VIEWS)/rmi_lane.lef: $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb
	mkdir -p $(LANE_VIEWS)
	$(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/lane_views.tcl \
	  VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=$(corner) \
	  RUN_LOG_NAME_STEM=views_$(corner) && test -s $(LANE_VIEWS)/rmi_lane_$(corner).lib &&) true
	if [ -f $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).gds ]; then cp $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).gds $(LANE_VIEWS)/rmi_lane.gds; fi

# Placed layouts as DEF, for the floorplan check
$(LANE_RESULTS)/%.def: $(LANE_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1

SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CHECK_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

lane-check: $(LANE_RESULTS)/2_1_floorplan.def $(LANE_RESULTS)/3_place.def
	python3 $(ROOT)/scripts/check_floorplan.py --level lane --config $(FLOW_DIR)/lane/config.mk \
	  $(CHECK_LEFS) --floorplan $(LANE_RESULTS)/2_1_floorplan.def --placed $(LANE_RESULTS)/3_place.def

top-check: $(TOP_RESULTS)/3_place.def
	python3 $(ROOT)/scripts/check_floorplan.py --level top --config $(FLOW_DIR)/top/config.mk \
	  $(CHECK_LEFS) --lef $(LANE_VIEWS)/rmi_lane.lef --placed $(TOP_RESULTS)/3_place.def

lane-timing: $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_timing
	$(LANE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_5_place_dp RUN_LOG_NAME_STEM=3_5_timing
top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_5_place_dp RUN_LOG_NAME_STEM=3_5_timing

# Pictures of the placed layouts
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(patsubst --lef,,$(CHECK_LEFS))
lane-picture: $(LANE_RESULTS)/3_place.def
	klayout -zz -r $(FLOW_DIR)/picture.py -rd layout=$< -rd lefs="$(PICTURE_LEFS)" \
	  -rd png=$(WORK)/reports/ihp-sg13g2/rmi_lane/base/3_place.png > $(WORK)/logs/ihp-sg13g2/rmi_lane/base/picture.log 2>&1
top-picture: $(TOP_RESULTS)/3_place.def
	klayout -zz -r $(FLOW_DIR)/picture.py -rd layout=$< -rd lefs="$(PICTURE_LEFS) $(LANE_VIEWS)/rmi_lane.lef" \
	  -rd png=$(WORK)/reports/ihp-sg13g2/ascella_rmi/base/3_place.png > $(WORK)/logs/ihp-sg13g2/ascella_rmi/base/picture.log 2>&1

# Any stock target of one level, such as lane-floorplan, lane-do-3_3_place_gp or top-clean_place
lane-%: lane-netlist
	$(LANE_FLOW) $*
top-%: top-netlist $(LANE_VIEWS)/rmi_lane.lef
	$(TOP_FLOW) $*

# Scan chains, chain checks and the shift simulation
include $(FLOW_DIR)/scan/scan.mk
include $(ROOT)/tools/scan_sim.mk
