# Derivative B2: lane layout targets

LANE_B2_NETLIST ?= $(ROOT)/build/rmi_lane_b2/synth.v
LANE_B2_SDC ?= $(ROOT)/constraints/rmi_lane_b2.sdc
export LANE_B2_NETLIST LANE_B2_SDC

# The floorplan candidate is the flow variant, so each keeps its results apart. The ring is
# the default since run r17, and the strip stays buildable for comparison.
LANE_B2_VARIANT ?= ring
LANE_B2_RESULTS = $(RESULTS)/rmi_lane_b2/$(LANE_B2_VARIANT)
LANE_B2_REPORTS = $(WORK)/reports/ihp-sg13g2/rmi_lane_b2/$(LANE_B2_VARIANT)
LANE_B2_LOGS = $(WORK)/logs/ihp-sg13g2/rmi_lane_b2/$(LANE_B2_VARIANT)

LANE_B2_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/lane_b2/config.mk FLOW_VARIANT=$(LANE_B2_VARIANT) \
  -o $(LANE_B2_RESULTS)/1_2_yosys.v -o $(LANE_B2_RESULTS)/1_2_yosys.sdc

B2_BANK_LEF = $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
B2_CHECK_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lef $(B2_BANK_LEF)

.PHONY: lane_b2-netlist lane_b2-place lane_b2-check lane_b2-supply lane_b2-timing lane_b2-study lane_b2-picture \
  lane_b2-scan-check lane_b2-ci-checks lane_b2-placed-def

lane_b2-netlist: $(LANE_B2_RESULTS)/1_2_yosys.v $(LANE_B2_RESULTS)/1_2_yosys.sdc

$(LANE_B2_RESULTS)/1_2_yosys.v: $(LANE_B2_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(LANE_B2_RESULTS)/1_2_yosys.sdc: $(LANE_B2_SDC)
	mkdir -p $(dir $@)
	cp $< $@

$(LANE_B2_RESULTS)/3_place.odb: lane_b2-netlist
	$(LANE_B2_FLOW) place
lane_b2-place: $(LANE_B2_RESULTS)/3_place.odb

$(LANE_B2_RESULTS)/%.def: $(LANE_B2_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
lane_b2-placed-def: $(LANE_B2_RESULTS)/3_place.def

# Floorplan targets
lane_b2-check: $(LANE_B2_RESULTS)/2_1_floorplan.def $(LANE_B2_RESULTS)/3_place.def
	python3 $(ROOT)/scripts/check_floorplan_b2.py --config $(FLOW_DIR)/lane_b2/config.mk --variant $(LANE_B2_VARIANT) \
	  $(B2_CHECK_LEFS) --floorplan $(LANE_B2_RESULTS)/2_1_floorplan.def --placed $(LANE_B2_RESULTS)/3_place.def

# Every supply pin shape of every bank reached by the grid
lane_b2-supply: $(LANE_B2_RESULTS)/3_place.odb
	$(LANE_B2_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/lane_b2/bank_supply.tcl RUN_LOG_NAME_STEM=bank_supply

# Constraints matched and complete, macros legal, supplies connected
lane_b2-ci-checks: $(LANE_B2_RESULTS)/3_place.odb
	$(LANE_B2_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

lane_b2-timing: $(LANE_B2_RESULTS)/3_place.odb
	$(LANE_B2_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_timing
	$(LANE_B2_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_5_place_dp RUN_LOG_NAME_STEM=3_5_timing

# Figures of the floorplan study: bank wire lengths and global-route congestion
lane_b2-study: $(LANE_B2_RESULTS)/3_place.odb
	$(LANE_B2_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/lane_b2/study.tcl RUN_LOG_NAME_STEM=study

# Picture of the placed lane: cells, banks, access registers and pins, without the grid
LANE_B2_PICTURE ?= $(LANE_B2_REPORTS)/3_place.png
lane_b2-picture: $(LANE_B2_RESULTS)/3_place.def
	klayout -zz -r $(FLOW_DIR)/lane_b2/picture.py -rd layout=$< \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(B2_BANK_LEF)" \
	  -rd png=$(LANE_B2_PICTURE) > $(LANE_B2_LOGS)/picture.log 2>&1
	tail -1 $(LANE_B2_LOGS)/picture.log

# Chains of the placed lane against the scan targets
LANE_B2_SCAN_STAGE ?= 3_place
$(LANE_B2_RESULTS)/%.chains: $(LANE_B2_RESULTS)/%.odb $(FLOW_DIR)/scan/write_chains.tcl $(SCAN_SCRIPTS)
	ODB_FILE=$< CHAIN_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_chains.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
lane_b2-scan-check: $(LANE_B2_RESULTS)/$(LANE_B2_SCAN_STAGE).def $(LANE_B2_RESULTS)/$(LANE_B2_SCAN_STAGE).chains
	python3 $(ROOT)/scripts/check_chains.py --def $< $(B2_CHECK_LEFS) --chains 5 \
	  --chain-file $(LANE_B2_RESULTS)/$(LANE_B2_SCAN_STAGE).chains

# Any stock target of the B2 lane, such as lane_b2-floorplan or lane_b2-clean_place
lane_b2-%: lane_b2-netlist
	$(LANE_B2_FLOW) $*

# Routed lane
$(LANE_B2_RESULTS)/6_final.odb $(LANE_B2_RESULTS)/6_final.gds &: $(LANE_B2_RESULTS)/3_place.odb \
  $(FLOW_DIR)/control_nets.tcl $(FLOW_DIR)/control_space.tcl $(FLOW_DIR)/control_find.tcl
	$(LANE_B2_FLOW) finish

# Views from the routed lane, extracted once for each corner and written one corner to a session
LANE_B2_ROUTED_VIEWS = $(WORK)/views/rmi_lane_b2_routed
LANE_B2_VIEW_FILES = $(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.lef \
  $(foreach corner,slow typ fast,$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2_$(corner).lib)

.PHONY: lane_b2-abstract lane_b2-final
lane_b2-abstract: $(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.lef

$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.lef: $(LANE_B2_RESULTS)/6_final.odb $(FLOW_DIR)/lane_b2/views.tcl \
  $(FLOW_DIR)/handoff_layout.tcl
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$(@D)/rmi_lane_b2.v SPEF_STEM=$(@D)/rmi_lane_b2 \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/handoff_layout.tcl \
	  > $(@D)/rmi_lane_b2_layout.log 2>&1 || { tail -5 $(@D)/rmi_lane_b2_layout.log; exit 1; }
	rm -f $(LANE_B2_VIEW_FILES)
	for corner in slow typ fast; do \
	  $(LANE_B2_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/lane_b2/views.tcl VIEW_SOURCE=6_final VIEW_DIR=$(@D) \
	    VIEW_CORNER=$$corner VIEW_PARASITICS=$(@D)/rmi_lane_b2 RUN_LOG_NAME_STEM=views_$$corner \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -5 $(@D)/views_$$corner.log; exit 1; }; \
	  test -s $(@D)/rmi_lane_b2_$$corner.lib || exit 1; \
	done
	test -s $@

# Results where sign-off reads them
LANE_B2_FINAL ?= $(ROOT)/build/rmi_lane_b2
lane_b2-final: $(LANE_B2_FINAL)/final.def $(LANE_B2_FINAL)/final.gds $(LANE_B2_FINAL)/rmi_lane_b2.lef

$(LANE_B2_FINAL)/final.def: $(LANE_B2_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(LANE_B2_FINAL)/final.gds: $(LANE_B2_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(LANE_B2_FINAL)/rmi_lane_b2.lef: $(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.lef
	mkdir -p $(@D)
	cp $(LANE_B2_VIEW_FILES) $(@D)

# Picture of the routed lane
.PHONY: lane_b2-routed-picture
lane_b2-routed-picture: $(LANE_B2_FINAL)/final.gds
	klayout -zz -r $(FLOW_DIR)/gds_picture.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd png=$(ROOT)/doc/b2_lane_routed.png
