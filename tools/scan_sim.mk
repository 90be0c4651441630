# Scan shift simulation of the layout netlists with poppy, for flow/Makefile after
# flow/scan/scan.mk. The kit's cell models run in four states, so an unknown value that
# reaches a scan output fails the run.

KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_TB = $(ROOT)/tb/scan
SCAN_SIM_DIR = $(WORK)/scan_sim
SCAN_SIM = poppy sim -nospecify --threads 4 --seed 1 $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
  $(SCAN_TB)/sram_stubs.v $(SCAN_TB)/scan_shifter.sv

.PHONY: lane-shift top-shift

lane-shift: $(LANE_RESULTS)/$(SCAN_STAGE).netlist.v $(LANE_RESULTS)/$(SCAN_STAGE).chains
	mkdir -p $(SCAN_SIM_DIR)
	cd $(SCAN_SIM_DIR) && $(SCAN_SIM) $< $(SCAN_TB)/lane_shift_tb.sv --top lane_shift_tb \
	  +chains=$(LANE_RESULTS)/$(SCAN_STAGE).chains > lane_shift.log 2>&1 || { tail -20 lane_shift.log; exit 1; }
	grep "^scan shift" $(SCAN_SIM_DIR)/lane_shift.log

top-shift: $(RELEASED_TOP)/$(SCAN_STAGE).netlist.v $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).netlist.v $(TOP_CHAIN_FILE)
	mkdir -p $(SCAN_SIM_DIR)
	cd $(SCAN_SIM_DIR) && $(SCAN_SIM) $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).netlist.v $< $(SCAN_TB)/scan_shift_tb.sv \
	  --top scan_shift_tb +chains=$(TOP_CHAIN_FILE) > top_shift.log 2>&1 || { tail -20 top_shift.log; exit 1; }
	grep "^scan shift" $(SCAN_SIM_DIR)/top_shift.log
