# ECO 2 on release 1.1: supply shields beside the listed reset and control nets, in metal alone
# Each level starts from release 1.1's final DEF. The shields go into the supply nets, the
# stage checks the routing rules and hands the database to the stock final report and GDS
# merge as the flow variant eco2. The top reads release 1.2's lane views from a folder of
# their own and records their checksums.

ECO2_LANE = $(RESULTS)/rmi_lane/eco2
ECO2_TOP = $(RESULTS)/ascella_rmi/eco2
ECO2_LANE_VIEWS = $(WORK)/views/rmi_lane_eco2
ECO2_FINAL = $(ROOT)/build/eco2
ECO2_LANE_START = $(ROOT)/build/rmi_lane/final.def
ECO2_TOP_START = $(ROOT)/build/eco1/final.def
ECO2_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO2_SCRIPTS = $(FLOW_DIR)/eco2/shields.py $(FLOW_DIR)/eco2/layout.py
SHIELDS = python3 $(FLOW_DIR)/eco2/shields.py --tech-lef $(ECO2_PLATFORM)/lef/sg13g2_tech.lef \
  --cell-lef $(ECO2_PLATFORM)/lef/sg13g2_stdcell.lef
ECO2_LANE_FLOW = $(LANE_FLOW) FLOW_VARIANT=eco2
ECO2_TOP_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco2 LANE_VIEWS=$(ECO2_LANE_VIEWS)

.PHONY: eco2-lane eco2-top eco2-final
eco2-final: eco2-lane eco2-top
eco2-lane: $(ECO2_FINAL)/rmi_lane/final.def $(ECO2_FINAL)/rmi_lane/final.gds $(ECO2_FINAL)/rmi_lane/rmi_lane.lef
eco2-top: $(ECO2_FINAL)/ascella_rmi/final.def $(ECO2_FINAL)/ascella_rmi/final.gds

# Lane
# The nets marked reroute in the list are routed again with room for shields, the others held
$(ECO2_LANE)/rerouted.odb $(ECO2_LANE)/rerouted.def &: $(LANE_RESULTS)/6_final.odb $(FLOW_DIR)/eco2/rmi_lane_nets.txt \
  $(FLOW_DIR)/eco2/reroute.tcl
	mkdir -p $(ECO2_LANE)
	$(ECO2_LANE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco2/reroute.tcl ECO2_START=../base/6_final.odb \
	  ECO2_SDC=../base/6_final.sdc ECO2_REROUTE=$(FLOW_DIR)/eco2/rmi_lane_nets.txt ECO2_OUT=$(ECO2_LANE)/rerouted \
	  RUN_LOG_NAME_STEM=eco2_reroute > /dev/null
	test -s $(ECO2_LANE)/rerouted.def

$(ECO2_LANE)/shields.txt: $(ECO2_LANE)/rerouted.def $(FLOW_DIR)/eco2/rmi_lane_nets.txt $(ECO2_SCRIPTS)
	$(SHIELDS) --def $< --lef $(SRAM_DIR)/lef/$(BANK_MACRO).lef --nets $(FLOW_DIR)/eco2/rmi_lane_nets.txt \
	  --shapes $@ --report $(@D)/shields.tsv > $(@D)/shields.log || { cat $(@D)/shields.log; rm -f $@; exit 1; }
	tail -1 $(@D)/shields.log

$(ECO2_LANE)/6_1_fill.odb: $(ECO2_LANE)/shields.txt $(ECO2_LANE)/rerouted.odb $(FLOW_DIR)/eco2/load.tcl
	rm -f $@
	$(ECO2_LANE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco2/load.tcl ECO2_SHAPES=$< ECO2_START=rerouted.odb ECO2_SDC=../base/6_final.sdc \
	  RUN_LOG_NAME_STEM=eco2 > /dev/null
	test -s $@

$(ECO2_LANE)/6_final.odb $(ECO2_LANE)/6_final.gds &: $(ECO2_LANE)/6_1_fill.odb
	$(ECO2_LANE_FLOW) do-6_report do-gds

$(ECO2_FINAL)/rmi_lane/final.def: $(ECO2_LANE)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(ECO2_FINAL)/rmi_lane/final.gds: $(ECO2_LANE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Release 1.2's lane views, one corner to a session, in their own folder
$(ECO2_LANE_VIEWS)/rmi_lane.lef: $(ECO2_LANE)/6_final.odb $(ECO2_LANE)/6_final.gds $(FLOW_DIR)/lane_views.tcl \
  $(FLOW_DIR)/handoff_layout.tcl
	rm -rf $(ECO2_LANE_VIEWS)
	mkdir -p $(ECO2_LANE_VIEWS)
	ODB_FILE=$< VERILOG_FILE=$(ECO2_LANE_VIEWS)/rmi_lane.v SPEF_STEM=$(ECO2_LANE_VIEWS)/rmi_lane \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/handoff_layout.tcl \
	  > $(ECO2_LANE_VIEWS)/rmi_lane_layout.log 2>&1 || { tail -5 $(ECO2_LANE_VIEWS)/rmi_lane_layout.log; exit 1; }
	$(foreach corner,$(LANE_VIEW_CORNERS),$(ECO2_LANE_FLOW) LANE_VIEWS=$(ECO2_LANE_VIEWS) run \
	  RUN_SCRIPT=$(FLOW_DIR)/lane_views.tcl VIEW_SOURCE=6_final VIEW_DIR=$(ECO2_LANE_VIEWS) VIEW_CORNER=$(corner) \
	  VIEW_PARASITICS=$(ECO2_LANE_VIEWS)/rmi_lane RUN_LOG_NAME_STEM=views_$(corner) \
	  && test -s $(ECO2_LANE_VIEWS)/rmi_lane_$(corner).lib &&) true
	cp $(ECO2_LANE)/6_final.gds $(ECO2_LANE_VIEWS)/rmi_lane.gds
$(ECO2_FINAL)/rmi_lane/rmi_lane.lef: $(ECO2_LANE_VIEWS)/rmi_lane.lef
	mkdir -p $(@D)
	cp $(ECO2_LANE_VIEWS)/rmi_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(ECO2_LANE_VIEWS)/rmi_lane_$(corner).lib) $(@D)

# Top, against release 1.2's lane views
$(ECO2_TOP)/rerouted.odb $(ECO2_TOP)/rerouted.def &: $(RESULTS)/ascella_rmi/eco1/6_final.odb \
  $(FLOW_DIR)/eco2/ascella_rmi_nets.txt $(FLOW_DIR)/eco2/reroute.tcl $(ECO2_LANE_VIEWS)/rmi_lane.lef
	mkdir -p $(ECO2_TOP)
	$(ECO2_TOP_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco2/reroute.tcl ECO2_START=../eco1/6_final.odb \
	  ECO2_SDC=../eco1/6_1_fill.sdc ECO2_REROUTE=$(FLOW_DIR)/eco2/ascella_rmi_nets.txt ECO2_OUT=$(ECO2_TOP)/rerouted \
	  RUN_LOG_NAME_STEM=eco2_reroute > /dev/null
	test -s $(ECO2_TOP)/rerouted.def

$(ECO2_TOP)/shields.txt: $(ECO2_TOP)/rerouted.def $(FLOW_DIR)/eco2/ascella_rmi_nets.txt $(ECO2_SCRIPTS) \
  $(ECO2_LANE_VIEWS)/rmi_lane.lef
	$(SHIELDS) --def $< --lef $(SRAM_DIR)/lef/$(BANK_MACRO).lef --lef $(SRAM_DIR)/lef/$(MAX_MACRO).lef \
	  --lef $(ECO2_LANE_VIEWS)/rmi_lane.lef --nets $(FLOW_DIR)/eco2/ascella_rmi_nets.txt \
	  --shapes $@ --report $(@D)/shields.tsv > $(@D)/shields.log || { cat $(@D)/shields.log; rm -f $@; exit 1; }
	tail -1 $(@D)/shields.log

$(ECO2_TOP)/6_1_fill.odb: $(ECO2_TOP)/shields.txt $(ECO2_TOP)/rerouted.odb $(FLOW_DIR)/eco2/load.tcl
	rm -f $@
	$(ECO2_TOP_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco2/load.tcl ECO2_SHAPES=$< ECO2_START=rerouted.odb ECO2_SDC=../eco1/6_1_fill.sdc \
	  RUN_LOG_NAME_STEM=eco2 > /dev/null
	test -s $@

# The lane views that the top's timing and GDS merge read
$(ECO2_TOP)/6_final.odb $(ECO2_TOP)/6_final.gds &: $(ECO2_TOP)/6_1_fill.odb
	cd $(ECO2_LANE_VIEWS) && sha256sum rmi_lane.lef rmi_lane.gds $(foreach corner,$(LANE_VIEW_CORNERS),rmi_lane_$(corner).lib) \
	  > $(ECO2_TOP)/lane_views.sha256
	$(ECO2_TOP_FLOW) do-6_report do-gds
	cat $(ECO2_TOP)/lane_views.sha256

$(ECO2_FINAL)/ascella_rmi/final.def: $(ECO2_TOP)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(ECO2_FINAL)/ascella_rmi/final.gds: $(ECO2_TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Scan chains of release 1.2's layouts: chain checks and the shift simulation
ECO2_SHIFT_DIR = $(WORK)/scan_sim_eco2
.PHONY: eco2-scan-check eco2-shift

$(ECO2_LANE)/6_final.chains: $(ECO2_LANE)/6_final.odb $(FLOW_DIR)/scan/write_chains.tcl $(SCAN_SCRIPTS)
	ODB_FILE=$< CHAIN_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_chains.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
$(ECO2_TOP)/6_final.chains: $(ECO2_TOP)/6_final.odb $(ECO2_LANE)/6_final.chains $(FLOW_DIR)/scan/write_chains.tcl $(SCAN_SCRIPTS)
	ODB_FILE=$< CHAIN_FILE=$@ LANE_CHAIN_FILE=$(ECO2_LANE)/6_final.chains $(OPENROAD_EXE) -exit -no_init \
	  $(FLOW_DIR)/scan/write_chains.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
$(ECO2_LANE)/6_final.netlist.v: $(ECO2_LANE)/6_final.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_netlist.tcl > $@.log 2>&1
$(ECO2_TOP)/6_final.netlist.v: $(ECO2_TOP)/6_final.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_netlist.tcl > $@.log 2>&1

eco2-scan-check: $(ECO2_LANE)/6_final.chains $(ECO2_TOP)/6_final.chains
	python3 $(ROOT)/scripts/check_chains.py --def $(ECO2_LANE)/6_final.def $(CHECK_LEFS) --chains 5 \
	  --chain-file $(ECO2_LANE)/6_final.chains
	python3 $(ROOT)/scripts/check_chains.py --def $(ECO2_TOP)/6_final.def --lane-def $(ECO2_LANE)/6_final.def \
	  $(CHECK_LEFS) --lef $(ECO2_LANE_VIEWS)/rmi_lane.lef --chains 20 --chain-file $(ECO2_TOP)/6_final.chains

eco2-shift: $(ECO2_LANE)/6_final.netlist.v $(ECO2_TOP)/6_final.netlist.v $(ECO2_LANE)/6_final.chains $(ECO2_TOP)/6_final.chains
	mkdir -p $(ECO2_SHIFT_DIR)
	cd $(ECO2_SHIFT_DIR) && $(SCAN_SIM) $(ECO2_LANE)/6_final.netlist.v $(SCAN_TB)/lane_shift_tb.sv --top lane_shift_tb \
	  +chains=$(ECO2_LANE)/6_final.chains > lane_shift.log 2>&1 || { tail -20 lane_shift.log; exit 1; }
	grep "^scan shift" $(ECO2_SHIFT_DIR)/lane_shift.log
	cd $(ECO2_SHIFT_DIR) && $(SCAN_SIM) $(ECO2_LANE)/6_final.netlist.v $(ECO2_TOP)/6_final.netlist.v \
	  $(SCAN_TB)/scan_shift_tb.sv --top scan_shift_tb +chains=$(ECO2_TOP)/6_final.chains > top_shift.log 2>&1 \
	  || { tail -20 top_shift.log; exit 1; }
	grep "^scan shift" $(ECO2_SHIFT_DIR)/top_shift.log
