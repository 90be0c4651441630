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

.PHONY: final-sims final-reset-sim final-mbist-sim final-sim-bad-inputs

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
	$(FINAL_SIM) $^ $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv --top final_mbist_tb > $(FINAL_DIR)/mbist_sim.log 2>&1 \
	  || { cat $(FINAL_DIR)/mbist_sim.log; exit 1; }
	cat $(FINAL_DIR)/mbist_sim.log
	grep -q "final MBIST run: PASS" $(FINAL_DIR)/mbist_sim.log

# Both runs on netlists with one pin tied off, where they must fail
final-sim-bad-inputs: $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)
	mkdir -p $(FINAL_DIR)/bad
	python3 tests/cases/final_netlist_bad.py $(FINAL_TOP_NETLIST) $(FINAL_DIR)/bad/top.v 'u_cfg_port.cfg_ack$$_DFFE_PN0P_' RESET_B 1
	! $(FINAL_SIM) $(FINAL_LANE_NETLIST) $(FINAL_DIR)/bad/top.v tb/final/final_reset_tb.sv --top final_reset_tb \
	  > $(FINAL_DIR)/bad/reset_sim.log 2>&1
	grep "is x" $(FINAL_DIR)/bad/reset_sim.log
	python3 tests/cases/final_netlist_bad.py $(FINAL_LANE_NETLIST) $(FINAL_DIR)/bad/lane.v u_bank1.u_mem A_BIST_WEN 0
	! $(FINAL_SIM) $(FINAL_DIR)/bad/lane.v $(FINAL_TOP_NETLIST) $(FINAL_TAP_BENCH) tb/final/final_mbist_tb.sv \
	  --top final_mbist_tb > $(FINAL_DIR)/bad/mbist_sim.log 2>&1
	grep "MBIST_STATUS" $(FINAL_DIR)/bad/mbist_sim.log
