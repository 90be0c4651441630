# Derivative B2: top layout targets

TOP_B2_NETLIST ?= $(ROOT)/build/ascella_rmi_b2/synth.v
TOP_B2_SDC ?= $(ROOT)/constraints/ascella_rmi_b2.sdc
TOP_B2_RESULTS = $(RESULTS)/ascella_rmi_b2/base
TOP_B2_REPORTS = $(WORK)/reports/ihp-sg13g2/ascella_rmi_b2/base
TOP_B2_LOGS = $(WORK)/logs/ihp-sg13g2/ascella_rmi_b2/base

# Lane B2 views for the top. The lane's results, flow and routed views (LANE_B2_RESULTS,
# LANE_B2_FLOW, LANE_B2_ROUTED_VIEWS, LANE_B2_VIEW_FILES) come from b2_lane.mk.
LANE_B2_VIEW_SOURCE ?= 6_final
LANE_B2_VIEWS ?= $(WORK)/views/rmi_lane_b2
LANE_B2_CHAINS = $(LANE_B2_VIEWS)/rmi_lane_b2.chains

export TOP_B2_NETLIST TOP_B2_SDC LANE_B2_VIEWS LANE_B2_CHAINS

TOP_B2_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/top_b2/config.mk \
  -o $(TOP_B2_RESULTS)/1_2_yosys.v -o $(TOP_B2_RESULTS)/1_2_yosys.sdc
# The lane's own flow writes the views, with its logs and reports kept beside them.
LANE_B2_VIEW_FLOW = $(LANE_B2_FLOW) LOG_DIR=$(LANE_B2_VIEWS)/logs REPORTS_DIR=$(LANE_B2_VIEWS)/reports \
  OBJECTS_DIR=$(LANE_B2_VIEWS)/objects

.PHONY: top_b2-netlist top_b2-lane-views top_b2-place top_b2-check top_b2-timing top_b2-picture \
  top_b2-chains top_b2-scan-check

top_b2-netlist: $(TOP_B2_RESULTS)/1_2_yosys.v $(TOP_B2_RESULTS)/1_2_yosys.sdc

$(TOP_B2_RESULTS)/1_2_yosys.v: $(TOP_B2_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_B2_RESULTS)/1_2_yosys.sdc: $(TOP_B2_SDC)
	mkdir -p $(dir $@)
	cp $< $@

# Lane B2 views
# A routed lane lends its hand-off views (lane_b2-abstract), so that the top is laid out against
# what sign-off reads. A placed lane (LANE_B2_VIEW_SOURCE=3_place) gets views of its own, one
# corner to a session, so that the top can start before the lane is routed. The lane's chains
# and DEF go beside the views for the top's scan.
LANE_B2_VIEW_CORNERS = slow typ fast
LANE_B2_ROUTED = $(filter 6_final,$(LANE_B2_VIEW_SOURCE))
top_b2-lane-views: $(LANE_B2_VIEWS)/rmi_lane_b2.lef

$(LANE_B2_VIEWS)/rmi_lane_b2.lef: $(LANE_B2_RESULTS)/$(LANE_B2_VIEW_SOURCE).odb $(FLOW_DIR)/top_b2/lane_views.tcl \
  $(if $(LANE_B2_ROUTED),$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.lef)
	mkdir -p $(LANE_B2_VIEWS)
	rm -f $(LANE_B2_VIEWS)/rmi_lane_b2.lef $(LANE_B2_VIEWS)/rmi_lane_b2_*.lib $(LANE_B2_VIEWS)/rmi_lane_b2.gds
	$(if $(LANE_B2_ROUTED),cp $(LANE_B2_VIEW_FILES) $(LANE_B2_VIEWS), \
	  $(foreach corner,$(LANE_B2_VIEW_CORNERS),$(LANE_B2_VIEW_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/top_b2/lane_views.tcl \
	  VIEW_SOURCE=$(LANE_B2_VIEW_SOURCE) VIEW_DIR=$(LANE_B2_VIEWS) VIEW_CORNER=$(corner) \
	  RUN_LOG_NAME_STEM=views_$(corner) > /dev/null && test -s $(LANE_B2_VIEWS)/rmi_lane_b2_$(corner).lib &&) true)
	ODB_FILE=$< CHAIN_FILE=$(LANE_B2_CHAINS) $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_chains.tcl \
	  > $(LANE_B2_CHAINS).log 2>&1 || { tail -5 $(LANE_B2_CHAINS).log; exit 1; }
	ODB_FILE=$< DEF_FILE=$(LANE_B2_VIEWS)/rmi_lane_b2.def $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl \
	  > $(LANE_B2_VIEWS)/rmi_lane_b2.def.log 2>&1
	if [ -f $(LANE_B2_RESULTS)/$(LANE_B2_VIEW_SOURCE).gds ]; then \
	  cp $(LANE_B2_RESULTS)/$(LANE_B2_VIEW_SOURCE).gds $(LANE_B2_VIEWS)/rmi_lane_b2.gds; fi
	test -s $@

# Placement by the stock flow, and any other stock target such as top_b2-floorplan or
# top_b2-do-3_3_place_gp
$(TOP_B2_RESULTS)/3_place.odb: top_b2-netlist $(LANE_B2_VIEWS)/rmi_lane_b2.lef
	$(TOP_B2_FLOW) place
top_b2-place: $(TOP_B2_RESULTS)/3_place.odb

top_b2-%: top_b2-netlist $(LANE_B2_VIEWS)/rmi_lane_b2.lef
	$(TOP_B2_FLOW) $*

$(TOP_B2_RESULTS)/%.def: $(TOP_B2_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1

# Floorplan check and placed timing at the slow corner
TOP_B2_LEFS = $(CHECK_LEFS) --lef $(LANE_B2_VIEWS)/rmi_lane_b2.lef
top_b2-check: $(TOP_B2_RESULTS)/3_place.def
	python3 $(ROOT)/scripts/check_top_b2_floorplan.py --config $(FLOW_DIR)/top_b2/config.mk \
	  $(TOP_B2_LEFS) --placed $<

top_b2-timing: $(TOP_B2_RESULTS)/3_place.odb
	$(TOP_B2_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_timing
	$(TOP_B2_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_5_place_dp RUN_LOG_NAME_STEM=3_5_timing

top_b2-picture: $(TOP_B2_RESULTS)/3_place.def
	mkdir -p $(TOP_B2_REPORTS) $(TOP_B2_LOGS)
	klayout -zz -r $(FLOW_DIR)/picture.py -rd layout=$< -rd lefs="$(PICTURE_LEFS) $(LANE_B2_VIEWS)/rmi_lane_b2.lef" \
	  -rd png=$(TOP_B2_REPORTS)/3_place.png > $(TOP_B2_LOGS)/picture.log 2>&1

# Scan chains of the placed top, traced through the lanes' own chains
TOP_B2_CHAIN_FILE = $(TOP_B2_RESULTS)/$(SCAN_STAGE).chains
top_b2-chains: $(TOP_B2_CHAIN_FILE)

$(TOP_B2_RESULTS)/%.chains: $(TOP_B2_RESULTS)/%.odb $(LANE_B2_VIEWS)/rmi_lane_b2.lef $(FLOW_DIR)/scan/write_chains.tcl \
  $(SCAN_SCRIPTS)
	ODB_FILE=$< CHAIN_FILE=$@ LANE_CHAIN_FILE=$(LANE_B2_CHAINS) $(OPENROAD_EXE) -exit -no_init \
	  $(FLOW_DIR)/scan/write_chains.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

top_b2-scan-check: $(TOP_B2_RESULTS)/$(SCAN_STAGE).def $(TOP_B2_CHAIN_FILE)
	python3 $(ROOT)/scripts/check_chains.py --def $< --lane-def $(LANE_B2_VIEWS)/rmi_lane_b2.def \
	  $(TOP_B2_LEFS) --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --chains 20 \
	  --chain-file $(TOP_B2_CHAIN_FILE)

# Routing
# The stock flow routes on from the clock tree, with B2's own hook before global routing.
TOP_B2_FLOW += PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/top_b2/route_pre.tcl

$(TOP_B2_RESULTS)/6_final.odb $(TOP_B2_RESULTS)/6_final.gds &: $(TOP_B2_RESULTS)/3_place.odb \
  $(FLOW_DIR)/top_b2/route_pre.tcl $(FLOW_DIR)/control_nets.tcl $(FLOW_DIR)/control_space.tcl \
  $(FLOW_DIR)/control_find.tcl
	$(TOP_B2_FLOW) finish

# Hold ECO on the routed top, as the flow variant hold
# A flat run of the routed top with the lanes' netlist and extraction lists the register inputs
# under 25 ps of hold at the fast corner (hold_list.tcl). Each gets a delay cell (eco_hold.tcl),
# and the final report and the GDS merge are the stock flow's.
TOP_B2_ECO_RESULTS = $(RESULTS)/ascella_rmi_b2/hold
TOP_B2_ECO_FLOW = $(TOP_B2_FLOW) FLOW_VARIANT=hold
TOP_B2_HOLD_LIST = $(TOP_B2_RESULTS)/eco_hold.txt
HOLD_ECO_MARGIN = 0.025

TOP_B2_FLAT = $(TOP_B2_RESULTS)/flat

# Netlist and extraction of the routed top as sign-off makes them
$(TOP_B2_FLAT)/ascella_rmi_b2_fast.spef: $(TOP_B2_RESULTS)/6_final.odb $(FLOW_DIR)/handoff_layout.tcl
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$(@D)/ascella_rmi_b2.v SPEF_STEM=$(@D)/ascella_rmi_b2 \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/handoff_layout.tcl \
	  > $(@D)/layout.log 2>&1 || { tail -5 $(@D)/layout.log; exit 1; }

$(TOP_B2_HOLD_LIST): $(TOP_B2_FLAT)/ascella_rmi_b2_fast.spef $(FLOW_DIR)/top_b2/hold_list.tcl $(TOP_B2_SDC) \
  $(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.lef
	LANE_NETLIST=$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.v LANE_PARASITICS=$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2_fast.spef \
	TOP_NETLIST=$(TOP_B2_FLAT)/ascella_rmi_b2.v TOP_PARASITICS=$< LEVEL_SDC=$(TOP_B2_SDC) \
	HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) HOLD_ECO_FILE=$@.new \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/top_b2/hold_list.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	grep FLW-0994 $@.log
	mv $@.new $@

$(TOP_B2_ECO_RESULTS)/6_1_fill.odb: $(TOP_B2_RESULTS)/6_final.odb $(FLOW_DIR)/top_b2/eco_hold.tcl $(TOP_B2_HOLD_LIST)
	rm -f $@
	$(TOP_B2_ECO_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/top_b2/eco_hold.tcl ECO_START=../base/6_final \
	  ECO_HOLD_FILE=$(TOP_B2_HOLD_LIST) RUN_LOG_NAME_STEM=eco_hold > /dev/null
	test -s $@

$(TOP_B2_ECO_RESULTS)/6_final.odb $(TOP_B2_ECO_RESULTS)/6_final.gds &: $(TOP_B2_ECO_RESULTS)/6_1_fill.odb
	$(TOP_B2_ECO_FLOW) do-6_report do-gds

# Results where sign-off reads them
TOP_B2_FINAL = $(ROOT)/build/ascella_rmi_b2
.PHONY: top_b2-final top_b2-routed-picture
top_b2-final: $(TOP_B2_FINAL)/final.def $(TOP_B2_FINAL)/final.gds

$(TOP_B2_FINAL)/final.def: $(TOP_B2_ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(TOP_B2_FINAL)/final.gds: $(TOP_B2_ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Picture of the routed top
top_b2-routed-picture: $(TOP_B2_FINAL)/final.gds
	klayout -zz -r $(FLOW_DIR)/gds_picture.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd png=$(ROOT)/doc/b2_top_routed.png
