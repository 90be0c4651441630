# Simulations of the final netlists with poppy, for make signoff after both sign-off runs. The kit's
# cell models run in four states from an unknown start, without timing (-nospecify).

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FINAL_DIR ?= $(BUILD)/final
FINAL_LANE_SIGNOFF ?= $(BUILD)/signoff/rmi_lane
FINAL_TOP_SIGNOFF ?= $(BUILD)/signoff/ascella_rmi

FINAL_LANE_NETLIST = $(FINAL_LANE_SIGNOFF)/layout/final.v
FINAL_TOP_NETLIST = $(FINAL_TOP_SIGNOFF)/layout/final.v
FINAL_KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FINAL_SIM = poppy sim -nospecify --threads 4 --seed 1 $(FINAL_KIT_VERILOG)/sg13g2_udp.v \
  $(FINAL_KIT_VERILOG)/sg13g2_stdcell.v tb/models/sram_1p_model.v tb/models/sram_2p_model.v
FINAL_TAP_BENCH = tb/rmi_tb_pkg.sv tb/rmi_tb_tap.sv

# The kit's own functional models of both macros, read where the kit installs them
FINAL_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FINAL_KIT_SRAM_MODELS = +define+FUNCTIONAL \
  $(FINAL_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(FINAL_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(FINAL_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(FINAL_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
FINAL_KIT_SIM = poppy sim -nospecify --threads 4 --seed 1 --timescale 1ns/1ps $(FINAL_KIT_VERILOG)/sg13g2_udp.v \
  $(FINAL_KIT_VERILOG)/sg13g2_stdcell.v $(FINAL_KIT_SRAM_MODELS)
FINAL_IDCODE ?= 10A51001

.PHONY: final-sims final-reset-sim final-mbist-sim final-sim-bad-inputs final-mbist-kit-sim bench-mbist-kit-sim \
  final-kit-sim-bad-inputs

final-sims: final-reset-sim final-mbist-sim

# Control outputs known once the resets act
final-reset-sim: $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)
	mkdir -p $(FINAL_DIR)
	$(FINAL_SIM) $^ tb/final/final_reset_tb.sv --top final_reset_tb > $(FINAL_DIR)/reset_sim.log 2>&1 \
	  || { cat $(FINAL_DIR)/reset_sim.log; exit 1; }
	cat $(FINAL_DIR)/reset_sim.log
	grep -q "final reset run: PASS" $(FINAL_DIR)/reset_sim.log

# IDCODE and MBIST on all 12 SRAMs through the TAP
final-mbist-sim: $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)
	mkdir -p $(FINAL_DIR)
	$(FINAL_SIM) $^ $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv --top final_mbist_tb +idcode=$(FINAL_IDCODE) > $(FINAL_DIR)/mbist_sim.log 2>&1 \
	  || { cat $(FINAL_DIR)/mbist_sim.log; exit 1; }
	cat $(FINAL_DIR)/mbist_sim.log
	grep -q "final MBIST run: PASS" $(FINAL_DIR)/mbist_sim.log

# The same with the kit's SRAM models
final-mbist-kit-sim: $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)
	mkdir -p $(FINAL_DIR)
	$(FINAL_KIT_SIM) $^ $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv --top final_mbist_tb +idcode=$(FINAL_IDCODE) \
	  > $(FINAL_DIR)/mbist_kit_sim.log 2>&1 || { cat $(FINAL_DIR)/mbist_kit_sim.log; exit 1; }
	cat $(FINAL_DIR)/mbist_kit_sim.log
	grep -q "final MBIST run: PASS" $(FINAL_DIR)/mbist_kit_sim.log

# The top bench's MBIST test on the RTL, with the kit's SRAM models in place of the bench models
FINAL_RTL_DESIGN ?= designs/ascella_rmi.json
FINAL_RTL_FILES = $(shell python3 -c "import json; d = json.load(open('$(FINAL_RTL_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
bench-mbist-kit-sim:
	mkdir -p $(FINAL_DIR)
	poppy sim --threads 4 --seed 1 --timescale 1ns/1ps $(FINAL_KIT_SRAM_MODELS) tb/models/kit_cells.v \
	  $(FINAL_RTL_FILES) --top ascella_rmi_tb +test=mbist > $(FINAL_DIR)/bench_mbist_kit_sim.log 2>&1 \
	  || { cat $(FINAL_DIR)/bench_mbist_kit_sim.log; exit 1; }
	cat $(FINAL_DIR)/bench_mbist_kit_sim.log
	grep -q "^BENCH PASS" $(FINAL_DIR)/bench_mbist_kit_sim.log

# Both runs on netlists with one pin tied off, where they must fail
final-sim-bad-inputs: $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)
	mkdir -p $(FINAL_DIR)/bad
	python3 tests/cases/final_netlist_bad.py $(FINAL_TOP_NETLIST) $(FINAL_DIR)/bad/top.v 'u_cfg_port.cfg_ack$$_DFFE_PN0P_' RESET_B 1
	! $(FINAL_SIM) $(FINAL_LANE_NETLIST) $(FINAL_DIR)/bad/top.v tb/final/final_reset_tb.sv --top final_reset_tb \
	  > $(FINAL_DIR)/bad/reset_sim.log 2>&1
	grep "is x" $(FINAL_DIR)/bad/reset_sim.log
	python3 tests/cases/final_netlist_bad.py $(FINAL_LANE_NETLIST) $(FINAL_DIR)/bad/lane.v u_bank1.u_mem A_BIST_WEN 0
	! $(FINAL_SIM) $(FINAL_DIR)/bad/lane.v $(FINAL_TOP_NETLIST) $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv \
	  --top final_mbist_tb +idcode=$(FINAL_IDCODE) > $(FINAL_DIR)/bad/mbist_sim.log 2>&1
	grep "MBIST_STATUS" $(FINAL_DIR)/bad/mbist_sim.log

# The kit-model runs on a lane netlist and on RTL whose bank 1 never writes in MBIST, where they must fail
final-kit-sim-bad-inputs: $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)
	mkdir -p $(FINAL_DIR)/bad
	python3 tests/cases/final_netlist_bad.py $(FINAL_LANE_NETLIST) $(FINAL_DIR)/bad/lane.v u_bank1.u_mem A_BIST_WEN 0
	! $(FINAL_KIT_SIM) $(FINAL_DIR)/bad/lane.v $(FINAL_TOP_NETLIST) $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv \
	  --top final_mbist_tb +idcode=$(FINAL_IDCODE) > $(FINAL_DIR)/bad/mbist_kit_sim.log 2>&1
	grep "MBIST_STATUS" $(FINAL_DIR)/bad/mbist_kit_sim.log
	sed 's/\.A_BIST_WEN(bist_wen)/.A_BIST_WEN(1'"'"'b0)/' $(filter %/rmi_sram_1p.v,$(FINAL_RTL_FILES)) \
	  > $(FINAL_DIR)/bad/rmi_sram_1p.v
	! cmp -s $(filter %/rmi_sram_1p.v,$(FINAL_RTL_FILES)) $(FINAL_DIR)/bad/rmi_sram_1p.v
	poppy sim --threads 4 --seed 1 --timescale 1ns/1ps $(FINAL_KIT_SRAM_MODELS) tb/models/kit_cells.v \
	  $(FINAL_DIR)/bad/rmi_sram_1p.v $(filter-out %/rmi_sram_1p.v,$(FINAL_RTL_FILES)) --top ascella_rmi_tb +test=mbist \
	  > $(FINAL_DIR)/bad/bench_mbist_kit_sim.log 2>&1 || true
	grep "MBIST_STATUS" $(FINAL_DIR)/bad/bench_mbist_kit_sim.log
	! grep -q "^BENCH PASS" $(FINAL_DIR)/bad/bench_mbist_kit_sim.log
