# Timed simulations of the final netlists with poppy: SDF of both routed levels at the slow and
# fast corners, written by laypnr from sign-off's netlists and extraction, with the kit's cell and
# SRAM models and their timing checks. Included after tools/final_sim.mk.
#
# Every input is a variable, so that a top from an ECO runs with its own netlist, SDF, chain
# file and IDCODE against the same lane:
#   make timed-sims TIMED_TOP_NETLIST=... TIMED_TOP_SPEF_slow=... TIMED_TOP_SPEF_fast=... \
#     TIMED_CHAINS=... TIMED_IDCODE=20A51001

TIMED_DIR ?= $(BUILD)/timed
TIMED_CORNERS = slow fast

TIMED_LANE_NETLIST ?= $(FINAL_LANE_NETLIST)
TIMED_TOP_NETLIST ?= $(FINAL_TOP_NETLIST)
TIMED_LANE_SPEF_slow ?= $(FINAL_LANE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TIMED_LANE_SPEF_fast ?= $(FINAL_LANE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
TIMED_TOP_SPEF_slow ?= $(FINAL_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TIMED_TOP_SPEF_fast ?= $(FINAL_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
TIMED_LANE_LIB_slow ?= $(BUILD)/rmi_lane/rmi_lane_slow.lib
TIMED_LANE_LIB_fast ?= $(BUILD)/rmi_lane/rmi_lane_fast.lib
TIMED_LANE_SDF_slow ?= $(TIMED_DIR)/rmi_lane_slow.sdf
TIMED_LANE_SDF_fast ?= $(TIMED_DIR)/rmi_lane_fast.sdf
TIMED_TOP_SDF_slow ?= $(TIMED_DIR)/ascella_rmi_slow.sdf
TIMED_TOP_SDF_fast ?= $(TIMED_DIR)/ascella_rmi_fast.sdf
TIMED_CHAINS ?= $(BUILD)/handoff/ascella_rmi.chains
TIMED_IDCODE ?= 10A51001
# The other revision's IDCODE, which the bad-input run expects
TIMED_WRONG_IDCODE = $(if $(filter 10A51001,$(TIMED_IDCODE)),20A51001,10A51001)

# Each corner's SDF is read at its own end of the triplets: the slow corner's late values, the
# fast corner's early ones.
TIMED_PICK_slow = max
TIMED_PICK_fast = min

# The kit's SRAM models in their timed form (no FUNCTIONAL), so that their checks run too
TIMED_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TIMED_MODELS = $(FINAL_KIT_VERILOG)/sg13g2_udp.v $(FINAL_KIT_VERILOG)/sg13g2_stdcell.v \
  $(TIMED_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(TIMED_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(TIMED_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(TIMED_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
TIMED_POPPY = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps

# Delay files of one run: the top's at the bench's instance, the lane's at each of its four copies.
# INTERCONNECT rows that end on the top's own ports need -sdf_port_wires.
timed_sdf = -sdf_port_wires -sdf $(TIMED_PICK_$(2)):$(1).dut=$(3) \
  $(foreach lane,0 1 2 3,-sdf $(TIMED_PICK_$(2)):$(1).dut.u_lane$(lane)=$(4))

# Pass or fail of a timed run, from its log, its violation report and its PASS line
TIMED_VERDICT = bash tools/timed_verdict.sh

.PHONY: timed-sims timed-sdf timed-scan-zero timed-sim-bad-inputs \
  $(foreach corner,$(TIMED_CORNERS),timed-scan-$(corner) timed-tap-$(corner))

timed-sims: $(foreach corner,$(TIMED_CORNERS),timed-scan-$(corner) timed-tap-$(corner))
timed-sdf: $(foreach corner,$(TIMED_CORNERS),$(TIMED_LANE_SDF_$(corner)) $(TIMED_TOP_SDF_$(corner)))

# SDF, one corner in each laypnr session
# The top's file leaves out the lane macros' own rows, which the lane's file replaces.
$(TIMED_DIR)/rmi_lane_%.sdf: $(TIMED_LANE_NETLIST)
	mkdir -p $(@D)
	SDF_DESIGN=rmi_lane CORNER=$* SDF_NETLIST=$(TIMED_LANE_NETLIST) SDF_PARASITICS=$(TIMED_LANE_SPEF_$*) \
	  SDF_FILE=$@ PDK_ROOT=$(PDK_ROOT) $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit scripts/write_sdf.tcl \
	  > $(TIMED_DIR)/rmi_lane_$*.sdf.log 2>&1 || { cat $(TIMED_DIR)/rmi_lane_$*.sdf.log; rm -f $@; exit 1; }
	grep "^write sdf" $(TIMED_DIR)/rmi_lane_$*.sdf.log

$(TIMED_DIR)/ascella_rmi_%.sdf: $(TIMED_TOP_NETLIST)
	mkdir -p $(@D)
	SDF_DESIGN=ascella_rmi CORNER=$* SDF_NETLIST=$(TIMED_TOP_NETLIST) SDF_PARASITICS=$(TIMED_TOP_SPEF_$*) \
	  SDF_PARTITION_LIB=$(TIMED_LANE_LIB_$*) SDF_FILE=$@.full PDK_ROOT=$(PDK_ROOT) \
	  $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit scripts/write_sdf.tcl \
	  > $(TIMED_DIR)/ascella_rmi_$*.sdf.log 2>&1 || { cat $(TIMED_DIR)/ascella_rmi_$*.sdf.log; exit 1; }
	grep "^write sdf" $(TIMED_DIR)/ascella_rmi_$*.sdf.log
	python3 scripts/sdf_drop_cells.py $@.full $@ --celltype rmi_lane
	rm -f $@.full

# Zero-delay unload after the capture, the reference of the timed scan runs
$(TIMED_DIR)/unload_zero.txt: $(TIMED_LANE_NETLIST) $(TIMED_TOP_NETLIST) $(TIMED_CHAINS) tb/final/final_scan_tb.sv
	mkdir -p $(@D)
	$(TIMED_POPPY) -nospecify $(TIMED_MODELS) $(TIMED_LANE_NETLIST) $(TIMED_TOP_NETLIST) tb/final/final_scan_tb.sv \
	  --top final_scan_tb +chains=$(TIMED_CHAINS) +capture_out=$@.new > $(TIMED_DIR)/scan_zero.log 2>&1 \
	  || { cat $(TIMED_DIR)/scan_zero.log; exit 1; }
	grep "^final scan run" $(TIMED_DIR)/scan_zero.log
	grep -q "final scan run: PASS" $(TIMED_DIR)/scan_zero.log
	mv $@.new $@
timed-scan-zero: $(TIMED_DIR)/unload_zero.txt

# Shift through all 20 chains at 40 ns, then load, two captures at 8.5 ns and unload
define timed_scan_rule
timed-scan-$(1): $(TIMED_LANE_SDF_$(1)) $(TIMED_TOP_SDF_$(1)) $(TIMED_DIR)/unload_zero.txt
	$(TIMED_POPPY) $(call timed_sdf,final_scan_tb,$(1),$(TIMED_TOP_SDF_$(1)),$(TIMED_LANE_SDF_$(1))) \
	  -tchk_report $(TIMED_DIR)/scan_$(1).violations $(TIMED_MODELS) $(TIMED_LANE_NETLIST) $(TIMED_TOP_NETLIST) \
	  tb/final/final_scan_tb.sv --top final_scan_tb +chains=$(TIMED_CHAINS) \
	  +capture_reference=$(TIMED_DIR)/unload_zero.txt > $(TIMED_DIR)/scan_$(1).log 2>&1 \
	  || { grep -v "^\[sdf\]" $(TIMED_DIR)/scan_$(1).log | tail -30; exit 1; }
	grep "^final scan run\|^poppy: warning" $(TIMED_DIR)/scan_$(1).log
	$(TIMED_VERDICT) $(TIMED_DIR)/scan_$(1).log $(TIMED_DIR)/scan_$(1).violations 5 "final scan run: PASS"
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_scan_rule,$(corner))))

# IDCODE at a 50 ns tck and the MBIST run through the TAP
define timed_tap_rule
timed-tap-$(1): $(TIMED_LANE_SDF_$(1)) $(TIMED_TOP_SDF_$(1)) $(TIMED_LANE_NETLIST) $(TIMED_TOP_NETLIST)
	mkdir -p $(TIMED_DIR)
	$(TIMED_POPPY) $(call timed_sdf,final_mbist_tb,$(1),$(TIMED_TOP_SDF_$(1)),$(TIMED_LANE_SDF_$(1))) \
	  -tchk_report $(TIMED_DIR)/tap_$(1).violations $(TIMED_MODELS) $(TIMED_LANE_NETLIST) $(TIMED_TOP_NETLIST) \
	  $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv --top final_mbist_tb +timed +idcode=$(TIMED_IDCODE) \
	  > $(TIMED_DIR)/tap_$(1).log 2>&1 || { grep -v "^\[sdf\]" $(TIMED_DIR)/tap_$(1).log | tail -30; exit 1; }
	grep "^final MBIST run\|^poppy: warning" $(TIMED_DIR)/tap_$(1).log
	$(TIMED_VERDICT) $(TIMED_DIR)/tap_$(1).log $(TIMED_DIR)/tap_$(1).violations 5 "final MBIST run: PASS"
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_tap_rule,$(corner))))

# Bad inputs, each of which must fail its check: the lane's extraction cut after 199 nets (the
# SDF writer's check of unannotated drivers), a lane SDF three times too slow (timing checks
# and the unload against the zero-delay run), a lockup latch whose data pin is unknown (unknown
# bits on scan_out), the wrong IDCODE, and 30 ns more on the buffer that drives tdo, which brings
# tdo past the low half of tck.
TIMED_BAD = $(TIMED_DIR)/bad
timed-sim-bad-inputs: $(TIMED_LANE_SDF_slow) $(TIMED_TOP_SDF_slow) $(TIMED_DIR)/unload_zero.txt
	mkdir -p $(TIMED_BAD)
	awk '/^\*D_NET/ { nets++ } nets < 200' $(TIMED_LANE_SPEF_slow) > $(TIMED_BAD)/rmi_lane_part.spef
	! SDF_DESIGN=rmi_lane CORNER=slow SDF_NETLIST=$(TIMED_LANE_NETLIST) SDF_PARASITICS=$(TIMED_BAD)/rmi_lane_part.spef \
	  SDF_FILE=$(TIMED_BAD)/rmi_lane_part.sdf PDK_ROOT=$(PDK_ROOT) $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit \
	  scripts/write_sdf.tcl > $(TIMED_BAD)/rmi_lane_part.sdf.log 2>&1
	grep "^write sdf rmi_lane slow: [1-9][0-9]* drivers without parasitics" $(TIMED_BAD)/rmi_lane_part.sdf.log
	python3 tests/cases/final_sdf_late.py $(TIMED_LANE_SDF_slow) $(TIMED_BAD)/rmi_lane_late.sdf 3
	$(TIMED_POPPY) $(call timed_sdf,final_scan_tb,slow,$(TIMED_TOP_SDF_slow),$(TIMED_BAD)/rmi_lane_late.sdf) \
	  -tchk_report $(TIMED_BAD)/scan_late.violations $(TIMED_MODELS) $(TIMED_LANE_NETLIST) $(TIMED_TOP_NETLIST) \
	  tb/final/final_scan_tb.sv --top final_scan_tb +chains=$(TIMED_CHAINS) \
	  +capture_reference=$(TIMED_DIR)/unload_zero.txt > $(TIMED_BAD)/scan_late.log 2>&1 || true
	grep "bits differ" $(TIMED_BAD)/scan_late.log
	! $(TIMED_VERDICT) $(TIMED_BAD)/scan_late.log $(TIMED_BAD)/scan_late.violations 5 "final scan run: PASS"
	python3 tests/cases/final_netlist_bad.py $(TIMED_TOP_NETLIST) $(TIMED_BAD)/top_lockup.v scan_lockup_3_1 D x
	$(TIMED_POPPY) $(call timed_sdf,final_scan_tb,slow,$(TIMED_TOP_SDF_slow),$(TIMED_LANE_SDF_slow)) \
	  -tchk_report $(TIMED_BAD)/scan_lockup.violations $(TIMED_MODELS) $(TIMED_LANE_NETLIST) $(TIMED_BAD)/top_lockup.v \
	  tb/final/final_scan_tb.sv --top final_scan_tb +chains=$(TIMED_CHAINS) \
	  +capture_reference=$(TIMED_DIR)/unload_zero.txt > $(TIMED_BAD)/scan_lockup.log 2>&1 || true
	grep "chain 3: .* bits out wrong" $(TIMED_BAD)/scan_lockup.log
	grep "unknown bits unloaded" $(TIMED_BAD)/scan_lockup.log
	! $(TIMED_VERDICT) $(TIMED_BAD)/scan_lockup.log $(TIMED_BAD)/scan_lockup.violations 5 "final scan run: PASS"
	$(TIMED_POPPY) $(call timed_sdf,final_mbist_tb,slow,$(TIMED_TOP_SDF_slow),$(TIMED_LANE_SDF_slow)) \
	  -tchk_report $(TIMED_BAD)/tap_idcode.violations $(TIMED_MODELS) $(TIMED_LANE_NETLIST) $(TIMED_TOP_NETLIST) \
	  $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv --top final_mbist_tb +timed +idcode=$(TIMED_WRONG_IDCODE) \
	  > $(TIMED_BAD)/tap_idcode.log 2>&1 || true
	grep -i "IDCODE 0x$(TIMED_IDCODE), expected 0x$(TIMED_WRONG_IDCODE)" $(TIMED_BAD)/tap_idcode.log
	! $(TIMED_VERDICT) $(TIMED_BAD)/tap_idcode.log $(TIMED_BAD)/tap_idcode.violations 5 "final MBIST run: PASS"
	python3 tests/cases/final_sdf_late.py $(TIMED_TOP_SDF_slow) $(TIMED_BAD)/ascella_rmi_late.sdf +30 tdo
	$(TIMED_POPPY) $(call timed_sdf,final_mbist_tb,slow,$(TIMED_BAD)/ascella_rmi_late.sdf,$(TIMED_LANE_SDF_slow)) \
	  -tchk_report $(TIMED_BAD)/tap_late.violations $(TIMED_MODELS) $(TIMED_LANE_NETLIST) $(TIMED_TOP_NETLIST) \
	  $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv --top final_mbist_tb +timed +idcode=$(TIMED_IDCODE) \
	  > $(TIMED_BAD)/tap_late.log 2>&1 || true
	grep -m 3 "tdo changed .* after the falling edge of tck" $(TIMED_BAD)/tap_late.log
	! $(TIMED_VERDICT) $(TIMED_BAD)/tap_late.log $(TIMED_BAD)/tap_late.violations 5 "final MBIST run: PASS"
