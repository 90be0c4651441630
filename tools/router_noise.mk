# laypnr's estimate of crosstalk ahead of set and reset pins, one level at a time
# A level NAME takes NOISE_ODB_NAME, NOISE_SDC_NAME and NOISE_LIBS_NAME (slow Liberty, standard
# cells first) and writes $(NOISE_DIR)/NAME/router.tsv for scripts/check_control_noise.py.

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

NOISE_DIR ?= $(BUILD)/noise
NOISE_ROUTER ?= laypnr
NOISE_ROUNDS ?= 20
NOISE_RC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
NOISE_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2
NOISE_STDCELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
NOISE_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
NOISE_FAST_STDCELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
NOISE_FAST_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_fast_1p32V_m55C.lib

# B2 lane and top
NOISE_ODB_rmi_lane_b2 ?= $(NOISE_RESULTS)/rmi_lane_b2/ring/6_final.odb
NOISE_SDC_rmi_lane_b2 ?= $(NOISE_RESULTS)/rmi_lane_b2/ring/6_1_fill.sdc
NOISE_LIBS_rmi_lane_b2 ?= $(NOISE_STDCELL_LIB) $(call NOISE_SRAM_LIB,RM_IHPSG13_1P_256x64_c2_bm_bist)
NOISE_FAST_LIBS_rmi_lane_b2 ?= $(NOISE_FAST_STDCELL_LIB) $(call NOISE_FAST_SRAM_LIB,RM_IHPSG13_1P_256x64_c2_bm_bist)
NOISE_ODB_ascella_rmi_b2 ?= $(NOISE_RESULTS)/ascella_rmi_b2/hold/6_final.odb
NOISE_SDC_ascella_rmi_b2 ?= $(NOISE_RESULTS)/ascella_rmi_b2/hold/6_1_fill.sdc
NOISE_LIBS_ascella_rmi_b2 ?= $(NOISE_STDCELL_LIB) $(call NOISE_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist) \
  $(call NOISE_SRAM_LIB,RM_IHPSG13_2P_512x32_c2_bm_bist) $(BUILD)/rmi_lane_b2/rmi_lane_b2_slow.lib
NOISE_FAST_LIBS_ascella_rmi_b2 ?= $(NOISE_FAST_STDCELL_LIB) \
  $(call NOISE_FAST_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist) \
  $(call NOISE_FAST_SRAM_LIB,RM_IHPSG13_2P_512x32_c2_bm_bist) $(BUILD)/rmi_lane_b2/rmi_lane_b2_fast.lib

# Release 1.1's lane and ECO'd top
NOISE_ODB_rmi_lane ?= $(NOISE_RESULTS)/rmi_lane/base/6_final.odb
NOISE_SDC_rmi_lane ?= $(NOISE_RESULTS)/rmi_lane/base/6_1_fill.sdc
NOISE_LIBS_rmi_lane ?= $(NOISE_STDCELL_LIB) $(call NOISE_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist)
NOISE_FAST_LIBS_rmi_lane ?= $(NOISE_FAST_STDCELL_LIB) $(call NOISE_FAST_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist)
NOISE_ODB_ascella_rmi_eco1 ?= $(NOISE_RESULTS)/ascella_rmi/eco1/6_final.odb
NOISE_SDC_ascella_rmi_eco1 ?= $(NOISE_RESULTS)/ascella_rmi/eco1/6_1_fill.sdc
NOISE_LIBS_ascella_rmi_eco1 ?= $(NOISE_STDCELL_LIB) $(call NOISE_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist) \
  $(call NOISE_SRAM_LIB,RM_IHPSG13_2P_512x32_c2_bm_bist) $(BUILD)/rmi_lane/rmi_lane_slow.lib
NOISE_FAST_LIBS_ascella_rmi_eco1 ?= $(NOISE_FAST_STDCELL_LIB) \
  $(call NOISE_FAST_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist) \
  $(call NOISE_FAST_SRAM_LIB,RM_IHPSG13_2P_512x32_c2_bm_bist) $(BUILD)/rmi_lane/rmi_lane_fast.lib

NOISE_LEVELS = rmi_lane_b2 ascella_rmi_b2 rmi_lane ascella_rmi_eco1

define NOISE_ROUTER_RULE
$(NOISE_DIR)/$(1)/router.tsv: $(NOISE_ODB_$(1)) $(NOISE_SDC_$(1)) $(NOISE_LIBS_$(1)) tools/router_noise.tcl
	mkdir -p $$(@D)
	NOISE_ODB=$(NOISE_ODB_$(1)) NOISE_SDC=$(NOISE_SDC_$(1)) NOISE_LIBS="$(NOISE_LIBS_$(1))" NOISE_RC=$(NOISE_RC) \
	  NOISE_ROUNDS=$(NOISE_ROUNDS) NOISE_TSV=$$@ $(NOISE_ROUTER) -threads 4 -no_init -no_splash -exit \
	  tools/router_noise.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	grep "^router noise:" $$@.log
endef
$(foreach level,$(NOISE_LEVELS),$(eval $(call NOISE_ROUTER_RULE,$(level))))
