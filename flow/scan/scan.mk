# Scan chain definitions, netlists and chain checks of the layouts, for flow/Makefile.
# SCAN_STAGE names the saved layout: 3_place for the placed design, 6_final for the final one.

SCAN_STAGE ?= 3_place
LANE_CHAIN_FILE = $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).chains
TOP_CHAIN_FILE = $(RELEASED_TOP)/$(SCAN_STAGE).chains
SCAN_SCRIPTS = $(FLOW_DIR)/scan/trace.tcl $(FLOW_DIR)/scan/cells.tcl

.PHONY: lane-chains top-chains lane-scan-check top-scan-check

lane-chains: $(LANE_RESULTS)/$(SCAN_STAGE).chains
top-chains: $(TOP_CHAIN_FILE)

$(LANE_RESULTS)/%.chains: $(LANE_RESULTS)/%.odb $(FLOW_DIR)/scan/write_chains.tcl $(SCAN_SCRIPTS)
	ODB_FILE=$< CHAIN_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_chains.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
$(RELEASED_TOP)/%.chains: $(RELEASED_TOP)/%.odb $(LANE_CHAIN_FILE) $(FLOW_DIR)/scan/write_chains.tcl $(SCAN_SCRIPTS)
	ODB_FILE=$< CHAIN_FILE=$@ LANE_CHAIN_FILE=$(LANE_CHAIN_FILE) $(OPENROAD_EXE) -exit -no_init \
	  $(FLOW_DIR)/scan/write_chains.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Netlists for the shift simulation
$(LANE_RESULTS)/%.netlist.v: $(LANE_RESULTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_netlist.tcl > $@.log 2>&1
$(RELEASED_TOP)/%.netlist.v: $(RELEASED_TOP)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_netlist.tcl > $@.log 2>&1

# Chain checks: count, lengths, link lengths, lockup latches, ports and coverage
lane-scan-check: $(LANE_RESULTS)/$(SCAN_STAGE).def $(LANE_RESULTS)/$(SCAN_STAGE).chains
	python3 $(ROOT)/scripts/check_chains.py --def $< $(CHECK_LEFS) --chains 5 \
	  --chain-file $(LANE_RESULTS)/$(SCAN_STAGE).chains

top-scan-check: $(RELEASED_TOP)/$(SCAN_STAGE).def $(TOP_CHAIN_FILE) $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).def
	python3 $(ROOT)/scripts/check_chains.py --def $< --lane-def $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).def \
	  $(CHECK_LEFS) --lef $(LANE_VIEWS)/rmi_lane.lef --chains 20 --chain-file $(TOP_CHAIN_FILE)
