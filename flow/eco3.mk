# ECO 3 on the routed tops of release 1.2 and release 2.0, as the flow variant eco3
# The plan compares each released top's own netlist with the patched RTL's synthesis, and the
# ECO stage applies it to the routed database. The lanes are not touched: release 1.x's top
# reads release 1.2's lane views, B2's top those of release 2.0's lane.

ECO3_FINAL = $(ROOT)/build/eco3
ECO3_HOLD_MARGIN = 0.1
ECO3_STAGE = flow/eco3/eco.tcl
ECO3_MATCH = python3 $(FLOW_DIR)/eco3/match_registers.py --prefix eco1

# The mend runs as the flow variant eco3_mend. A timing stage (flow/eco3/timing.tcl) then takes
# its routed top to the variant eco3: a flat run of that top with its four lanes, one session a
# mode at the fast corner (flat_hold.tcl), lists the top's endpoints under ECO3_FLAT_HOLD_MARGIN
# of hold, each of which gets a delay cell, and the plan flow/eco3/timing_LEVEL.txt names the
# buffers that the flat setup paths and the crosstalk check call for.
ECO3_FLAT_HOLD_MARGIN = 0.03
ECO3_TIMING_SETUP_ROOM = 1.0
ECO3_MODES = func shift capture mbist tap
ECO3_TIMING_RUN = RUN_SCRIPT=$(FLOW_DIR)/eco3/timing.tcl ECO_PREFIX=eco3 ECO_TIMING_SETUP_ROOM=$(ECO3_TIMING_SETUP_ROOM) \
  RUN_LOG_NAME_STEM=eco3_timing

# Flat hold list of a mended top: $(1) design, $(2) mended results, $(3) lane netlist, $(4) lane
# fast extraction, $(5) SDC, $(6) SRAM macros, $(7) list, $(8) the lane's LEF, whose rule writes
# the lane's netlist and extraction
define ECO3_FLAT_HOLD_RULE
$(2)/flat/$(1)_fast.spef: $(2)/6_1_fill.odb $(FLOW_DIR)/handoff_layout.tcl
	mkdir -p $$(@D)
	ODB_FILE=$$< VERILOG_FILE=$$(@D)/$(1).v SPEF_STEM=$$(@D)/$(1) \
	  $$(OPENROAD_EXE) -exit -no_init -threads $$(NUM_CORES) $$(FLOW_DIR)/handoff_layout.tcl \
	  > $$(@D)/layout.log 2>&1 || { tail -5 $$(@D)/layout.log; exit 1; }

$(7): $(2)/flat/$(1)_fast.spef $(FLOW_DIR)/eco3/flat_hold.tcl $(5) $(8)
	for mode in $$(ECO3_MODES); do \
	  DESIGN=$(1) SIGNOFF_MODE=$$$$mode HOLD_ECO_MARGIN=$$(ECO3_FLAT_HOLD_MARGIN) SRAM_MACROS="$(6)" \
	  LANE_NETLIST=$(3) LANE_PARASITICS=$(4) TOP_NETLIST=$(2)/flat/$(1).v TOP_PARASITICS=$$< LEVEL_SDC=$(5) \
	  HOLD_ECO_FILE=$(2)/flat/hold_$$$$mode.txt \
	    $$(OPENROAD_EXE) -exit -no_init -threads $$(NUM_CORES) $$(FLOW_DIR)/eco3/flat_hold.tcl \
	    > $(2)/flat/hold_$$$$mode.log 2>&1 || { tail -5 $(2)/flat/hold_$$$$mode.log; exit 1; }; \
	  grep -h FLW-0984 $(2)/flat/hold_$$$$mode.log || exit 1; \
	done
	{ echo "# Endpoints under $$(ECO3_FLAT_HOLD_MARGIN) ns of flat hold at the fast corner in any mode, worst slack first"; \
	  cat $$(foreach mode,$$(ECO3_MODES),$(2)/flat/hold_$$(mode).txt) | grep -v '^#' | sort -k3,3g | sort -u -k1,2 | sort -k3,3g; } > $$@.new
	mv $$@.new $$@
endef

# The stage starts from a copy of the released database and its constraints, and from a copy of
# the patched netlist whose registers carry the layout's names: ECO 1's prefix, and the
# TAP flops that now take the falling edge of tck under their old names, so that the plan
# rewires them instead of replacing them.

# Release 1.x
ECO3_TOP = $(RESULTS)/ascella_rmi/eco3
ECO3_MEND = $(RESULTS)/ascella_rmi/eco3_mend
ECO3_REPORTS = $(WORK)/reports/ihp-sg13g2/ascella_rmi/eco3_mend
ECO3_NETLIST ?= $(ROOT)/build/eco3/ascella_rmi/synth.v
ECO3_TOP_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco3 LANE_VIEWS=$(ECO2_LANE_VIEWS)
ECO3_MEND_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco3_mend LANE_VIEWS=$(ECO2_LANE_VIEWS)
ECO3_LIBS = --lib $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib --lib $(SRAM_DIR)/lib/$(MAX_MACRO)_slow_1p08V_125C.lib \
  --lib $(ECO2_LANE_VIEWS)/rmi_lane_slow.lib

.PHONY: eco3-top eco3-top-b2
eco3-top: $(ECO3_FINAL)/ascella_rmi/final.def $(ECO3_FINAL)/ascella_rmi/final.gds

$(ECO3_TOP)/start.odb: $(ECO2_TOP)/6_final.odb $(ECO2_TOP)/6_1_fill.sdc
	mkdir -p $(@D)
	cp $(ECO2_TOP)/6_1_fill.sdc $(ECO3_TOP)/start.sdc
	cp $< $@

$(ECO3_TOP)/synth_named.v: $(ECO3_NETLIST) $(ECO2_TOP)/6_final.v $(FLOW_DIR)/eco3/match_registers.py
	mkdir -p $(@D)
	$(ECO3_MATCH) --old $(ECO2_TOP)/6_final.v --new $< --out $@ > $@.log || { cat $@.log; exit 1; }
	tail -1 $@.log

$(ECO3_TOP)/eco_plan.tcl: $(ECO3_TOP)/start.odb $(ECO3_TOP)/synth_named.v $(FLOW_DIR)/eco/eco_plan.py
	python3 $(FLOW_DIR)/eco/eco_plan.py --old $(ECO2_TOP)/6_final.v --new $(ECO3_TOP)/synth_named.v \
	  --layout $(ECO2_TOP)/6_final.def $(ECO3_LIBS) $(ECO_SCAN) --prefix eco3 --out $@ > $(@D)/eco_plan.log
	cat $(@D)/eco_plan.log

$(ECO3_MEND)/6_1_fill.odb: $(ECO3_TOP)/eco_plan.tcl $(ECO2_LANE)/6_final.chains $(ROOT)/$(ECO3_STAGE)
	rm -f $@
	$(ECO3_MEND_FLOW) run RUN_SCRIPT=$(ROOT)/$(ECO3_STAGE) ECO_START=../eco3/start ECO_PLAN=$< \
	  ECO_PREFIX=eco3 ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) LANE_CHAIN_FILE=$(ECO2_LANE)/6_final.chains \
	  RUN_LOG_NAME_STEM=eco3 > /dev/null
	test -s $@

$(eval $(call ECO3_FLAT_HOLD_RULE,ascella_rmi,$(ECO3_MEND),$(ECO2_LANE_VIEWS)/rmi_lane.v,$(ECO2_LANE_VIEWS)/rmi_lane_fast.spef,$(TOP_SDC),RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(ECO3_TOP)/eco_hold.txt,$(ECO2_LANE_VIEWS)/rmi_lane.lef))

$(ECO3_TOP)/6_1_fill.odb: $(ECO3_MEND)/6_1_fill.odb $(FLOW_DIR)/eco3/timing.tcl $(ECO3_TOP)/eco_hold.txt \
  $(FLOW_DIR)/eco3/timing_ascella_rmi.txt
	rm -f $@
	$(ECO3_TOP_FLOW) run $(ECO3_TIMING_RUN) ECO_START=../eco3_mend/6_1_fill \
	  ECO_TIMING_PLAN=$(FLOW_DIR)/eco3/timing_ascella_rmi.txt ECO_HOLD_FILE=$(ECO3_TOP)/eco_hold.txt > /dev/null
	test -s $@

$(ECO3_TOP)/6_final.odb $(ECO3_TOP)/6_final.gds &: $(ECO3_TOP)/6_1_fill.odb
	$(ECO3_TOP_FLOW) do-6_report do-gds

# The timing stage must refuse a delay cell in front of an input without the setup room for it:
# its bad input puts one in front of the stream count's worst flat setup endpoint.
.PHONY: eco3-timing-bad
eco3-timing-bad: $(ECO3_MEND)/6_1_fill.odb
	mkdir -p $(RESULTS)/ascella_rmi/eco3_timing_bad
	printf '%s\n' '# bad input: no setup room here' 'eco1_u_result_out.stream_sent[2]$$_DFFE_PN0P_ D -0.262' \
	  > $(RESULTS)/ascella_rmi/eco3_timing_bad/eco_hold.txt
	! $(TOP_FLOW) FLOW_VARIANT=eco3_timing_bad LANE_VIEWS=$(ECO2_LANE_VIEWS) run $(ECO3_TIMING_RUN) \
	  ECO_START=../eco3_mend/6_1_fill ECO_TIMING_PLAN=$(FLOW_DIR)/eco3/timing_ascella_rmi_b2.txt \
	  ECO_HOLD_FILE=$(RESULTS)/ascella_rmi/eco3_timing_bad/eco_hold.txt > $(RESULTS)/ascella_rmi/eco3_timing_bad/run.log 2>&1
	grep -h "FLW-0973\|FLW-0971" $(RESULTS)/ascella_rmi/eco3_timing_bad/run.log
	grep -q "delayed inputs have less than" $(RESULTS)/ascella_rmi/eco3_timing_bad/run.log
	test ! -e $(RESULTS)/ascella_rmi/eco3_timing_bad/6_1_fill.odb

# Each sign-off configuration's [frozen] except list must name exactly what the ECO stage reports
# (flow/eco3/frozen_except.py without --check rewrites it), and the check must fail on a copy of
# the list without the registers that changed clock edge.
ECO3_EXCEPT = python3 $(FLOW_DIR)/eco3/frozen_except.py --check --prefix eco3
ECO3_EXCEPT_BAD = sed '/other clock edge/,+1d' $(1) > $(2) && ! $(ECO3_EXCEPT) --cells $(3) --config $(2)

$(ECO3_FINAL)/ascella_rmi/final.def: $(ECO3_TOP)/6_final.odb $(FLOW_DIR)/eco3/frozen_except.py
	$(ECO3_EXCEPT) --cells $(ECO3_REPORTS)/eco_cells.txt --config $(ROOT)/signoff/ascella_rmi_eco3.toml
	mkdir -p $(@D)
	$(call ECO3_EXCEPT_BAD,$(ROOT)/signoff/ascella_rmi_eco3.toml,$(@D)/except_bad.toml,$(ECO3_REPORTS)/eco_cells.txt)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(ECO3_FINAL)/ascella_rmi/final.gds: $(ECO3_TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# B2
ECO3_TOP_B2 = $(RESULTS)/ascella_rmi_b2/eco3
ECO3_MEND_B2 = $(RESULTS)/ascella_rmi_b2/eco3_mend
ECO3_REPORTS_B2 = $(WORK)/reports/ihp-sg13g2/ascella_rmi_b2/eco3_mend
ECO3_NETLIST_B2 ?= $(ROOT)/build/eco3/ascella_rmi_b2/synth.v
ECO3_TOP_B2_FLOW = $(TOP_B2_FLOW) FLOW_VARIANT=eco3
ECO3_MEND_B2_FLOW = $(TOP_B2_FLOW) FLOW_VARIANT=eco3_mend
ECO3_LIBS_B2 = --lib $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib --lib $(SRAM_DIR)/lib/$(MAX_MACRO)_slow_1p08V_125C.lib \
  --lib $(LANE_B2_VIEWS)/rmi_lane_b2_slow.lib

eco3-top-b2: $(ECO3_FINAL)/ascella_rmi_b2/final.def $(ECO3_FINAL)/ascella_rmi_b2/final.gds

$(ECO3_TOP_B2)/start.odb: $(TOP_B2_ECO_RESULTS)/6_final.odb $(TOP_B2_ECO_RESULTS)/6_1_fill.sdc
	mkdir -p $(@D)
	cp $(TOP_B2_ECO_RESULTS)/6_1_fill.sdc $(ECO3_TOP_B2)/start.sdc
	cp $< $@

$(ECO3_TOP_B2)/synth_named.v: $(ECO3_NETLIST_B2) $(TOP_B2_ECO_RESULTS)/6_final.v $(FLOW_DIR)/eco3/match_registers.py
	mkdir -p $(@D)
	$(ECO3_MATCH) --old $(TOP_B2_ECO_RESULTS)/6_final.v --new $< --out $@ > $@.log || { cat $@.log; exit 1; }
	tail -1 $@.log

$(ECO3_TOP_B2)/eco_plan.tcl: $(ECO3_TOP_B2)/start.odb $(ECO3_TOP_B2)/synth_named.v $(FLOW_DIR)/eco/eco_plan.py
	python3 $(FLOW_DIR)/eco/eco_plan.py --old $(TOP_B2_ECO_RESULTS)/6_final.v --new $(ECO3_TOP_B2)/synth_named.v \
	  --layout $(TOP_B2_ECO_RESULTS)/6_final.def $(ECO3_LIBS_B2) $(ECO_SCAN) --prefix eco3 --out $@ > $(@D)/eco_plan.log
	cat $(@D)/eco_plan.log

$(ECO3_MEND_B2)/6_1_fill.odb: $(ECO3_TOP_B2)/eco_plan.tcl $(LANE_B2_CHAINS) $(ROOT)/$(ECO3_STAGE)
	rm -f $@
	$(ECO3_MEND_B2_FLOW) run RUN_SCRIPT=$(ROOT)/$(ECO3_STAGE) ECO_START=../eco3/start ECO_PLAN=$< \
	  ECO_PREFIX=eco3 ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) LANE_CHAIN_FILE=$(LANE_B2_CHAINS) \
	  RUN_LOG_NAME_STEM=eco3 > /dev/null
	test -s $@

$(eval $(call ECO3_FLAT_HOLD_RULE,ascella_rmi_b2,$(ECO3_MEND_B2),$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.v,$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2_fast.spef,$(TOP_B2_SDC),RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(ECO3_TOP_B2)/eco_hold.txt,$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.lef))

$(ECO3_TOP_B2)/6_1_fill.odb: $(ECO3_MEND_B2)/6_1_fill.odb $(FLOW_DIR)/eco3/timing.tcl $(ECO3_TOP_B2)/eco_hold.txt \
  $(FLOW_DIR)/eco3/timing_ascella_rmi_b2.txt
	rm -f $@
	$(ECO3_TOP_B2_FLOW) run $(ECO3_TIMING_RUN) ECO_START=../eco3_mend/6_1_fill \
	  ECO_TIMING_PLAN=$(FLOW_DIR)/eco3/timing_ascella_rmi_b2.txt ECO_HOLD_FILE=$(ECO3_TOP_B2)/eco_hold.txt > /dev/null
	test -s $@

$(ECO3_TOP_B2)/6_final.odb $(ECO3_TOP_B2)/6_final.gds &: $(ECO3_TOP_B2)/6_1_fill.odb
	$(ECO3_TOP_B2_FLOW) do-6_report do-gds

$(ECO3_FINAL)/ascella_rmi_b2/final.def: $(ECO3_TOP_B2)/6_final.odb $(FLOW_DIR)/eco3/frozen_except.py
	$(ECO3_EXCEPT) --cells $(ECO3_REPORTS_B2)/eco_cells.txt --config $(ROOT)/signoff/ascella_rmi_b2_eco3.toml
	mkdir -p $(@D)
	$(call ECO3_EXCEPT_BAD,$(ROOT)/signoff/ascella_rmi_b2_eco3.toml,$(@D)/except_bad.toml,$(ECO3_REPORTS_B2)/eco_cells.txt)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(ECO3_FINAL)/ascella_rmi_b2/final.gds: $(ECO3_TOP_B2)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Scan chains of release 1.4's top: chain checks and the shift simulation, with release 1.2's lane
ECO3_SHIFT_DIR = $(WORK)/scan_sim_eco3
.PHONY: eco3-scan-check eco3-shift

$(ECO3_TOP)/6_final.chains: $(ECO3_TOP)/6_final.odb $(ECO2_LANE)/6_final.chains $(FLOW_DIR)/scan/write_chains.tcl $(SCAN_SCRIPTS)
	ODB_FILE=$< CHAIN_FILE=$@ LANE_CHAIN_FILE=$(ECO2_LANE)/6_final.chains $(OPENROAD_EXE) -exit -no_init \
	  $(FLOW_DIR)/scan/write_chains.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
$(ECO3_TOP)/6_final.netlist.v: $(ECO3_TOP)/6_final.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/scan/write_netlist.tcl > $@.log 2>&1

eco3-scan-check: $(ECO3_TOP)/6_final.chains
	python3 $(ROOT)/scripts/check_chains.py --def $(ECO3_TOP)/6_final.def --lane-def $(ECO2_LANE)/6_final.def \
	  $(CHECK_LEFS) --lef $(ECO2_LANE_VIEWS)/rmi_lane.lef --chains 20 --chain-file $(ECO3_TOP)/6_final.chains

eco3-shift: $(ECO2_LANE)/6_final.netlist.v $(ECO3_TOP)/6_final.netlist.v $(ECO3_TOP)/6_final.chains
	mkdir -p $(ECO3_SHIFT_DIR)
	cd $(ECO3_SHIFT_DIR) && $(SCAN_SIM) $(ECO2_LANE)/6_final.netlist.v $(ECO3_TOP)/6_final.netlist.v \
	  $(SCAN_TB)/scan_shift_tb.sv --top scan_shift_tb +chains=$(ECO3_TOP)/6_final.chains > top_shift.log 2>&1 \
	  || { tail -20 top_shift.log; exit 1; }
	grep "^scan shift" $(ECO3_SHIFT_DIR)/top_shift.log
