# Wiring of ECO 2 against release 1.1's final DEF, at each level

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

ECO2_WIRING_DIR ?= $(BUILD)/eco2/wiring
ECO2_WIRING_LEVELS = rmi_lane ascella_rmi
ECO2_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

ECO2_START_DEF_rmi_lane ?=
ECO2_FINAL_DEF_rmi_lane ?=
ECO2_NETS_rmi_lane ?=
ECO2_START_DEF_ascella_rmi ?=
ECO2_FINAL_DEF_ascella_rmi ?=
ECO2_NETS_ascella_rmi ?=

ECO2_WIRING = python3 scripts/check_eco_wiring.py --lef $(ECO2_TECH_LEF)

# Every variable of a level must be set, or its check stops here
eco2_wiring_inputs = $(foreach name,START_DEF FINAL_DEF NETS,\
  $(if $(ECO2_$(name)_$(1)),,$(error ECO2_$(name)_$(1) is not set)))

.PHONY: eco2-wiring eco2-wiring-bad $(ECO2_WIRING_LEVELS:%=eco2-wiring-%) $(ECO2_WIRING_LEVELS:%=eco2-wiring-bad-%)

eco2-wiring: $(ECO2_WIRING_LEVELS:%=eco2-wiring-%)

$(ECO2_WIRING_LEVELS:%=eco2-wiring-%): eco2-wiring-%:
	$(call eco2_wiring_inputs,$*)
	mkdir -p $(ECO2_WIRING_DIR)
	$(ECO2_WIRING) --level $*-eco2 --sdc constraints/$*.sdc --start $(ECO2_START_DEF_$*) \
	  --final $(ECO2_FINAL_DEF_$*) --nets $(ECO2_NETS_$*) --report $(ECO2_WIRING_DIR)/$*.tsv \
	  > $(ECO2_WIRING_DIR)/$*.log; status=$$?; cat $(ECO2_WIRING_DIR)/$*.log; exit $$status

# Bad inputs, made from each level's final DEF
# The clock copy must fail with exit 1 (exit 2 would be a reading fault) on a line that names
# the moved clock net. The listed copy must pass.
eco2-wiring-bad: $(ECO2_WIRING_LEVELS:%=eco2-wiring-bad-%)

$(ECO2_WIRING_LEVELS:%=eco2-wiring-bad-%): eco2-wiring-bad-%:
	$(call eco2_wiring_inputs,$*)
	python3 scripts/eco_wiring_bad.py --def $(ECO2_FINAL_DEF_$*) --nets $(ECO2_NETS_$*) --out $(ECO2_WIRING_DIR)/bad/$*
	$(ECO2_WIRING) --level $*-eco2 --sdc constraints/$*.sdc --start $(ECO2_START_DEF_$*) \
	  --final $(ECO2_WIRING_DIR)/bad/$*/clock.def --nets $(ECO2_NETS_$*) > $(ECO2_WIRING_DIR)/bad/$*/clock.log; \
	  status=$$?; cat $(ECO2_WIRING_DIR)/bad/$*/clock.log; test $$status -eq 1
	grep -F "FAIL clock net $$(cat $(ECO2_WIRING_DIR)/bad/$*/clock.net): " $(ECO2_WIRING_DIR)/bad/$*/clock.log
	$(ECO2_WIRING) --level $*-eco2 --sdc constraints/$*.sdc --start $(ECO2_START_DEF_$*) \
	  --final $(ECO2_WIRING_DIR)/bad/$*/listed.def --nets $(ECO2_NETS_$*) > $(ECO2_WIRING_DIR)/bad/$*/listed.log; \
	  status=$$?; cat $(ECO2_WIRING_DIR)/bad/$*/listed.log; exit $$status
