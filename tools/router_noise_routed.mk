# laypnr's estimate of crosstalk ahead of set and reset pins on a routed level, from its own extraction
# A level NAME takes the variables of tools/router_noise.mk and writes $(NOISE_DIR)/NAME/router_routed.tsv,
# and router_placed.tsv from placement parasitics, both listed beside the extraction, which judges.

ifeq ($(NOISE_LEVELS),)
include tools/router_noise.mk
endif

NOISE_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
NOISE_RCX_OPTIONS ?= -for_timing -exact -pairs
NOISE_VIEWS ?= $(BUILD)/flow/views

# Release 1.2's lane and top
NOISE_ODB_rmi_lane_eco2 ?= $(NOISE_RESULTS)/rmi_lane/eco2/6_final.odb
NOISE_SDC_rmi_lane_eco2 ?= $(NOISE_RESULTS)/rmi_lane/eco2/6_1_fill.sdc
NOISE_LIBS_rmi_lane_eco2 ?= $(NOISE_LIBS_rmi_lane)
NOISE_FAST_LIBS_rmi_lane_eco2 ?= $(NOISE_FAST_LIBS_rmi_lane)
NOISE_ODB_ascella_rmi_eco2 ?= $(NOISE_RESULTS)/ascella_rmi/eco2/6_final.odb
NOISE_SDC_ascella_rmi_eco2 ?= $(NOISE_RESULTS)/ascella_rmi/eco2/6_1_fill.sdc
NOISE_LIBS_ascella_rmi_eco2 ?= $(NOISE_STDCELL_LIB) $(call NOISE_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist) \
  $(call NOISE_SRAM_LIB,RM_IHPSG13_2P_512x32_c2_bm_bist) $(NOISE_VIEWS)/rmi_lane_eco2/rmi_lane_slow.lib
NOISE_FAST_LIBS_ascella_rmi_eco2 ?= $(NOISE_FAST_STDCELL_LIB) \
  $(call NOISE_FAST_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist) \
  $(call NOISE_FAST_SRAM_LIB,RM_IHPSG13_2P_512x32_c2_bm_bist) $(NOISE_VIEWS)/rmi_lane_eco2/rmi_lane_fast.lib

# Releases 1.4 and 2.2: ECO 3's tops, and each release's lane as a level of its own, since its
# port nets are held through the new top
NOISE_ODB_ascella_rmi_eco3 ?= $(NOISE_RESULTS)/ascella_rmi/eco3/6_final.odb
NOISE_SDC_ascella_rmi_eco3 ?= $(NOISE_RESULTS)/ascella_rmi/eco3/6_1_fill.sdc
NOISE_LIBS_ascella_rmi_eco3 ?= $(NOISE_LIBS_ascella_rmi_eco2)
NOISE_FAST_LIBS_ascella_rmi_eco3 ?= $(NOISE_FAST_LIBS_ascella_rmi_eco2)
NOISE_ODB_ascella_rmi_b2_eco3 ?= $(NOISE_RESULTS)/ascella_rmi_b2/eco3/6_final.odb
NOISE_SDC_ascella_rmi_b2_eco3 ?= $(NOISE_RESULTS)/ascella_rmi_b2/eco3/6_1_fill.sdc
NOISE_LIBS_ascella_rmi_b2_eco3 ?= $(NOISE_LIBS_ascella_rmi_b2)
NOISE_FAST_LIBS_ascella_rmi_b2_eco3 ?= $(NOISE_FAST_LIBS_ascella_rmi_b2)
NOISE_ODB_rmi_lane_eco3 ?= $(NOISE_ODB_rmi_lane_eco2)
NOISE_SDC_rmi_lane_eco3 ?= $(NOISE_SDC_rmi_lane_eco2)
NOISE_LIBS_rmi_lane_eco3 ?= $(NOISE_LIBS_rmi_lane_eco2)
NOISE_FAST_LIBS_rmi_lane_eco3 ?= $(NOISE_FAST_LIBS_rmi_lane_eco2)
NOISE_ODB_rmi_lane_b2_eco3 ?= $(NOISE_ODB_rmi_lane_b2)
NOISE_SDC_rmi_lane_b2_eco3 ?= $(NOISE_SDC_rmi_lane_b2)
NOISE_LIBS_rmi_lane_b2_eco3 ?= $(NOISE_LIBS_rmi_lane_b2)
NOISE_FAST_LIBS_rmi_lane_b2_eco3 ?= $(NOISE_FAST_LIBS_rmi_lane_b2)

NOISE_ROUTED_LEVELS = $(NOISE_LEVELS) rmi_lane_eco2 ascella_rmi_eco2 rmi_lane_eco3 ascella_rmi_eco3 \
  rmi_lane_b2_eco3 ascella_rmi_b2_eco3

# Both estimates come from one session, each with the list of nets that its repair changed
# $(call NOISE_ROUTED_SESSION,LEVEL,FOLDER,EXTRACTION_OPTIONS)
NOISE_ROUTED_OUT = $(addprefix $(2)/,router_routed.tsv router_placed.tsv router_routed_repaired.txt \
  router_placed_repaired.txt)
NOISE_ROUTED_SESSION = NOISE_ODB=$(NOISE_ODB_$(1)) NOISE_SDC=$(NOISE_SDC_$(1)) NOISE_LIBS="$(NOISE_LIBS_$(1))" \
  NOISE_RC=$(NOISE_RC) NOISE_RCX_RULES=$(NOISE_RCX_RULES) NOISE_RCX_OPTIONS="$(3)" NOISE_ROUNDS=$(NOISE_ROUNDS) \
  $(join NOISE_TSV= NOISE_PLACED_TSV= NOISE_REPAIRED= NOISE_PLACED_REPAIRED=,$(NOISE_ROUTED_OUT)) \
  $(NOISE_ROUTER) -threads 4 -no_init -no_splash -exit tools/router_noise_routed.tcl > $(2)/router_routed.log 2>&1

define NOISE_ROUTED_RULE
$(call NOISE_ROUTED_OUT,$(1),$(NOISE_DIR)/$(1)) &: $(NOISE_ODB_$(1)) $(NOISE_SDC_$(1)) $(NOISE_LIBS_$(1)) \
  tools/router_noise_routed.tcl
	mkdir -p $(NOISE_DIR)/$(1)
	$(call NOISE_ROUTED_SESSION,$(1),$(NOISE_DIR)/$(1),$(NOISE_RCX_OPTIONS)) \
	  || { tail -20 $(NOISE_DIR)/$(1)/router_routed.log; exit 1; }
	grep "^router noise" $(NOISE_DIR)/$(1)/router_routed.log
endef
$(foreach level,$(NOISE_ROUTED_LEVELS),$(eval $(call NOISE_ROUTED_RULE,$(level))))

# The script against an extraction whose couplings are folded into ground
NOISE_ROUTED_BAD_LEVEL ?= rmi_lane_b2
NOISE_ROUTED_BAD = $(NOISE_DIR)/routed_bad/no_pairs

.PHONY: router-noise-routed-bad
router-noise-routed-bad: $(NOISE_ODB_$(NOISE_ROUTED_BAD_LEVEL)) $(NOISE_SDC_$(NOISE_ROUTED_BAD_LEVEL)) \
  tools/router_noise_routed.tcl
	mkdir -p $(NOISE_ROUTED_BAD)
	! $(call NOISE_ROUTED_SESSION,$(NOISE_ROUTED_BAD_LEVEL),$(NOISE_ROUTED_BAD),-for_timing -exact)
	grep "the routed extraction holds no couplings" $(NOISE_ROUTED_BAD)/router_routed.log
