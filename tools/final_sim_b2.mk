# Simulations of B2's final netlists with poppy, for make final-b2

BUILD ?= build
PDK_ROOT ?= /opt/pdk
B2_SRC ?= $(BUILD)/b2/src
B2_FINAL_DIR ?= $(BUILD)/b2/final
B2_FINAL_SRC ?= $(B2_FINAL_DIR)/src
B2_FINAL_LANE_SIGNOFF ?= $(BUILD)/signoff/rmi_lane_b2
B2_FINAL_TOP_SIGNOFF ?= $(BUILD)/signoff/ascella_rmi_b2

B2_FINAL_LANE_NETLIST ?= $(B2_FINAL_LANE_SIGNOFF)/layout/final.v
B2_FINAL_TOP_NETLIST ?= $(B2_FINAL_TOP_SIGNOFF)/layout/final.v
B2_FINAL_IDCODE ?= 10A52001
B2_KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
B2_KIT_CELLS = $(B2_KIT_VERILOG)/sg13g2_udp.v $(B2_KIT_VERILOG)/sg13g2_stdcell.v

.PHONY: final-shift-b2 final-lane-shift-b2 final-top-shift-b2 final-sims-b2 final-reset-sim-b2 final-mbist-sim-b2 \
  final-mbist-kit-sim-b2 bench-mbist-kit-sim-b2 final-sim-bad-inputs-b2 final-shift-bad-b2 final-lane-shift-bad-b2 \
  final-top-shift-bad-b2 final-kit-sim-bad-inputs-b2

# Scan shift through every chain, with stubs in place of the SRAMs
B2_SHIFT_DIR = $(B2_FINAL_DIR)/scan
B2_SHIFT_SIM = poppy sim -nospecify --threads 4 --seed 1 $(B2_KIT_CELLS) $(B2_FINAL_SRC)/tb/scan/sram_stubs.v \
  tb/scan/scan_shifter.sv

final-shift-b2: final-lane-shift-b2 final-top-shift-b2

final-lane-shift-b2: $(B2_FINAL_SRC)/patch.sha $(B2_SHIFT_DIR)/rmi_lane_b2.v $(B2_SHIFT_DIR)/rmi_lane_b2.chains
	$(B2_SHIFT_SIM) $(B2_SHIFT_DIR)/rmi_lane_b2.v $(B2_FINAL_SRC)/tb/scan/lane_shift_tb.sv --top lane_shift_tb \
	  +chains=$(B2_SHIFT_DIR)/rmi_lane_b2.chains > $(B2_SHIFT_DIR)/lane_shift.log 2>&1 \
	  || { tail -20 $(B2_SHIFT_DIR)/lane_shift.log; exit 1; }
	grep "^scan shift" $(B2_SHIFT_DIR)/lane_shift.log

final-top-shift-b2: $(B2_FINAL_SRC)/patch.sha $(B2_SHIFT_DIR)/rmi_lane_b2.v $(B2_SHIFT_DIR)/ascella_rmi_b2.v \
  $(B2_SHIFT_DIR)/ascella_rmi_b2.chains
	$(B2_SHIFT_SIM) $(B2_SHIFT_DIR)/rmi_lane_b2.v $(B2_SHIFT_DIR)/ascella_rmi_b2.v $(B2_FINAL_SRC)/tb/scan/scan_shift_tb.sv \
	  --top scan_shift_tb +chains=$(B2_SHIFT_DIR)/ascella_rmi_b2.chains > $(B2_SHIFT_DIR)/top_shift.log 2>&1 \
	  || { tail -20 $(B2_SHIFT_DIR)/top_shift.log; exit 1; }
	grep "^scan shift" $(B2_SHIFT_DIR)/top_shift.log

# Reset and MBIST runs of the final netlists, four-state from an unknown start, without timing
B2_FINAL_SIM = poppy sim -nospecify --threads 4 --seed 1 $(B2_KIT_CELLS) $(B2_SRC)/tb/models/sram_1p_model.v \
  $(B2_SRC)/tb/models/sram_2p_model.v $(B2_SRC)/tb/models/sram_1p_256_model.v
B2_FINAL_TAP_BENCH = $(B2_SRC)/tb/rmi_tb_pkg.sv $(B2_SRC)/tb/rmi_tb_tap.sv
B2_FINAL_NETLISTS = $(B2_FINAL_LANE_NETLIST) $(B2_FINAL_TOP_NETLIST)

final-sims-b2: final-reset-sim-b2 final-mbist-sim-b2

final-reset-sim-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_NETLISTS)
	$(B2_FINAL_SIM) $(B2_FINAL_NETLISTS) $(B2_FINAL_SRC)/tb/final/final_reset_tb.sv --top final_reset_tb \
	  > $(B2_FINAL_DIR)/reset_sim.log 2>&1 || { cat $(B2_FINAL_DIR)/reset_sim.log; exit 1; }
	cat $(B2_FINAL_DIR)/reset_sim.log
	grep -q "final reset run: PASS" $(B2_FINAL_DIR)/reset_sim.log

final-mbist-sim-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_NETLISTS) $(B2_FINAL_TAP_BENCH)
	$(B2_FINAL_SIM) $(B2_FINAL_NETLISTS) $(B2_FINAL_TAP_BENCH) $(B2_FINAL_SRC)/tb/final/final_mbist_tb.sv \
	  --top final_mbist_tb +idcode=$(B2_FINAL_IDCODE) > $(B2_FINAL_DIR)/mbist_sim.log 2>&1 \
	  || { cat $(B2_FINAL_DIR)/mbist_sim.log; exit 1; }
	cat $(B2_FINAL_DIR)/mbist_sim.log
	grep -q "final MBIST run: PASS" $(B2_FINAL_DIR)/mbist_sim.log

# The same MBIST run, and the top bench's MBIST test on the RTL, with the kit's SRAM models
B2_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
B2_KIT_SRAM_MODELS = +define+FUNCTIONAL $(B2_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(B2_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(B2_KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(B2_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(B2_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
B2_FINAL_KIT_SIM = poppy sim -nospecify --threads 4 --seed 1 --timescale 1ns/1ps $(B2_KIT_CELLS) $(B2_KIT_SRAM_MODELS)

final-mbist-kit-sim-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_NETLISTS) $(B2_FINAL_TAP_BENCH)
	$(B2_FINAL_KIT_SIM) $(B2_FINAL_NETLISTS) $(B2_FINAL_TAP_BENCH) $(B2_FINAL_SRC)/tb/final/final_mbist_tb.sv \
	  --top final_mbist_tb +idcode=$(B2_FINAL_IDCODE) > $(B2_FINAL_DIR)/mbist_kit_sim.log 2>&1 \
	  || { cat $(B2_FINAL_DIR)/mbist_kit_sim.log; exit 1; }
	cat $(B2_FINAL_DIR)/mbist_kit_sim.log
	grep -q "final MBIST run: PASS" $(B2_FINAL_DIR)/mbist_kit_sim.log

B2_RTL_DESIGN ?= designs/ascella_rmi_b2.json
B2_RTL_FILES = $(shell python3 -c "import json; d = json.load(open('$(B2_RTL_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
B2_BENCH_KIT_SIM = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps $(B2_KIT_SRAM_MODELS) tb/models/kit_cells.v

bench-mbist-kit-sim-b2:
	mkdir -p $(B2_FINAL_DIR)
	$(B2_BENCH_KIT_SIM) $(B2_RTL_FILES) --top ascella_rmi_tb +test=mbist > $(B2_FINAL_DIR)/bench_mbist_kit_sim.log 2>&1 \
	  || { cat $(B2_FINAL_DIR)/bench_mbist_kit_sim.log; exit 1; }
	cat $(B2_FINAL_DIR)/bench_mbist_kit_sim.log
	grep -q "^BENCH PASS" $(B2_FINAL_DIR)/bench_mbist_kit_sim.log

# Bad inputs, where each run must fail
# The shift runs take chain files that give chain 0 one flop too many. The reset run takes a top
# whose cfg_ack flop never resets. The MBIST runs take a lane whose u_bank1_0 is written with 0
# in MBIST, so the status must show done and the four u_bank1_0 fail bits (8, 12, 16 and 20).
B2_FINAL_BAD_STATUS = MBIST_STATUS 0x111101, expected 0x000003
B2_FINAL_BAD = $(B2_FINAL_DIR)/bad

final-sim-bad-inputs-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_NETLISTS) $(B2_FINAL_TAP_BENCH)
	mkdir -p $(B2_FINAL_BAD)
	python3 tests/cases/final_netlist_bad.py $(B2_FINAL_TOP_NETLIST) $(B2_FINAL_BAD)/top.v \
	  'u_cfg_port.cfg_ack$$_DFFE_PN0P_' RESET_B 1
	! $(B2_FINAL_SIM) $(B2_FINAL_LANE_NETLIST) $(B2_FINAL_BAD)/top.v $(B2_FINAL_SRC)/tb/final/final_reset_tb.sv \
	  --top final_reset_tb > $(B2_FINAL_BAD)/reset_sim.log 2>&1
	grep "is x" $(B2_FINAL_BAD)/reset_sim.log
	python3 tests/cases/final_netlist_bad.py $(B2_FINAL_LANE_NETLIST) $(B2_FINAL_BAD)/lane.v u_bank1_0.u_mem A_BIST_DIN 0
	! $(B2_FINAL_SIM) $(B2_FINAL_BAD)/lane.v $(B2_FINAL_TOP_NETLIST) $(B2_FINAL_TAP_BENCH) \
	  $(B2_FINAL_SRC)/tb/final/final_mbist_tb.sv --top final_mbist_tb +idcode=$(B2_FINAL_IDCODE) \
	  > $(B2_FINAL_BAD)/mbist_sim.log 2>&1
	grep "$(B2_FINAL_BAD_STATUS)" $(B2_FINAL_BAD)/mbist_sim.log

final-shift-bad-b2: final-lane-shift-bad-b2 final-top-shift-bad-b2

final-lane-shift-bad-b2: $(B2_FINAL_SRC)/patch.sha $(B2_SHIFT_DIR)/rmi_lane_b2.v $(B2_FINAL_BAD)/rmi_lane_b2.chains
	! $(B2_SHIFT_SIM) $(B2_SHIFT_DIR)/rmi_lane_b2.v $(B2_FINAL_SRC)/tb/scan/lane_shift_tb.sv --top lane_shift_tb \
	  +chains=$(B2_FINAL_BAD)/rmi_lane_b2.chains > $(B2_FINAL_BAD)/lane_shift.log 2>&1
	grep "^scan shift: [0-9]* passed, [1-9][0-9]* failed" $(B2_FINAL_BAD)/lane_shift.log

final-top-shift-bad-b2: $(B2_FINAL_SRC)/patch.sha $(B2_SHIFT_DIR)/rmi_lane_b2.v $(B2_SHIFT_DIR)/ascella_rmi_b2.v \
  $(B2_FINAL_BAD)/ascella_rmi_b2.chains
	! $(B2_SHIFT_SIM) $(B2_SHIFT_DIR)/rmi_lane_b2.v $(B2_SHIFT_DIR)/ascella_rmi_b2.v $(B2_FINAL_SRC)/tb/scan/scan_shift_tb.sv \
	  --top scan_shift_tb +chains=$(B2_FINAL_BAD)/ascella_rmi_b2.chains > $(B2_FINAL_BAD)/top_shift.log 2>&1
	grep "^scan shift: [0-9]* passed, [1-9][0-9]* failed" $(B2_FINAL_BAD)/top_shift.log

# With the kit's models, and the top bench on RTL whose lane banks never write in MBIST
final-kit-sim-bad-inputs-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_NETLISTS) $(B2_FINAL_TAP_BENCH)
	mkdir -p $(B2_FINAL_BAD)
	python3 tests/cases/final_netlist_bad.py $(B2_FINAL_LANE_NETLIST) $(B2_FINAL_BAD)/lane.v u_bank1_0.u_mem A_BIST_DIN 0
	! $(B2_FINAL_KIT_SIM) $(B2_FINAL_BAD)/lane.v $(B2_FINAL_TOP_NETLIST) $(B2_FINAL_TAP_BENCH) \
	  $(B2_FINAL_SRC)/tb/final/final_mbist_tb.sv --top final_mbist_tb +idcode=$(B2_FINAL_IDCODE) \
	  > $(B2_FINAL_BAD)/mbist_kit_sim.log 2>&1
	grep "$(B2_FINAL_BAD_STATUS)" $(B2_FINAL_BAD)/mbist_kit_sim.log
	sed 's/\.A_BIST_WEN(bist_wen)/.A_BIST_WEN(1'"'"'b0)/' $(filter %/rmi_sram_1p_256.v,$(B2_RTL_FILES)) \
	  > $(B2_FINAL_BAD)/rmi_sram_1p_256.v
	! cmp -s $(filter %/rmi_sram_1p_256.v,$(B2_RTL_FILES)) $(B2_FINAL_BAD)/rmi_sram_1p_256.v
	$(B2_BENCH_KIT_SIM) $(B2_FINAL_BAD)/rmi_sram_1p_256.v $(filter-out %/rmi_sram_1p_256.v,$(B2_RTL_FILES)) \
	  --top ascella_rmi_tb +test=mbist > $(B2_FINAL_BAD)/bench_mbist_kit_sim.log 2>&1 || true
	grep "MBIST_STATUS" $(B2_FINAL_BAD)/bench_mbist_kit_sim.log
	! grep -q "^BENCH PASS" $(B2_FINAL_BAD)/bench_mbist_kit_sim.log
