# ECO 3: the patched copies of the sources of both products
# Release 1.x takes release 1.1's sources (ECO 1's patches) and then eco/eco3/rtl.patch and
# bench.patch. B2 takes its own RTL with eco/eco3/rtl_b2.patch, and its bench copy
# (build/b2/src) with bench_b2.patch. The frozen sources stay as they are.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_SRC_B2 := $(ECO3)/src_b2
ECO3_PATCHES := eco/eco3/rtl.patch eco/eco3/bench.patch
ECO3_PATCHES_B2 := eco/eco3/rtl_b2.patch eco/eco3/bench_b2.patch
STAMP_INPUTS_eco3-src = $(ECO1_PATCHES) $(ECO3_PATCHES) designs/ascella_rmi.json scripts/eco_design.py \
  $(wildcard rtl/*.v tb/*.sv tb/*/*.sv tb/*/*.v model/*.py)
STAMP_INPUTS_eco3-src-b2 = $(B2_SRC_PATCHES) $(ECO3_PATCHES_B2) designs/ascella_rmi_b2.json scripts/eco_design.py \
  $(wildcard rtl/*.v tb/*.sv tb/*/*.sv tb/*/*.v model/*.py)

.PHONY: eco3-src function-ascella_rmi-eco3 function-ascella_rmi_b2-eco3
eco3-src: $(ECO3)/ascella_rmi.json $(ECO3)/ascella_rmi_b2.json

$(ECO3)/ascella_rmi.json: $(BUILD)/stamps/eco3-src.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model designs $(ECO3_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py designs/ascella_rmi.json $(ECO3_SRC) > $@

# B2's design names its bench in build/b2/src; the copy holds it under tb/
$(ECO3)/ascella_rmi_b2.json: $(BUILD)/stamps/eco3-src-b2.sha $(B2_SRC)/patches.sha
	rm -rf $(ECO3_SRC_B2)
	mkdir -p $(ECO3_SRC_B2)/designs
	cp -r rtl $(B2_SRC)/tb $(B2_SRC)/model $(ECO3_SRC_B2)/
	for patch in $(ECO3_PATCHES_B2); do patch -p1 -s -d $(ECO3_SRC_B2) < $$patch || exit 1; done
	sed 's|"$(B2_SRC)/|"|' designs/ascella_rmi_b2.json > $(ECO3_SRC_B2)/designs/ascella_rmi_b2.json
	python3 scripts/eco_design.py $(ECO3_SRC_B2)/designs/ascella_rmi_b2.json $(ECO3_SRC_B2) > $@

function-ascella_rmi-eco3: eco3-src
	signoff run signoff/ascella_rmi_eco3.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/ascella_rmi-eco3-function
function-ascella_rmi_b2-eco3: eco3-src
	signoff run signoff/ascella_rmi_b2_eco3.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/ascella_rmi_b2-eco3-function

# In CI, the top bench of both patched copies, with every new check; coverage and mutants
# follow in each sign-off run
.PHONY: bench-ascella_rmi-eco3 bench-ascella_rmi_b2-eco3
bench-ascella_rmi-eco3: eco3-src
	signoff run signoff/ascella_rmi_eco3.toml --only lock,design,bench --out $(CI_OUT)/ascella_rmi-eco3-bench
bench-ascella_rmi_b2-eco3: eco3-src
	signoff run signoff/ascella_rmi_b2_eco3.toml --only lock,design,bench --out $(CI_OUT)/ascella_rmi_b2-eco3-bench
ci: bench-ascella_rmi-eco3 bench-ascella_rmi_b2-eco3

# Hand-off of releases 1.4 and 2.2: the views of ECO 3's tops with their lanes (release 1.2's lane,
# release 2.0's lane), each in a folder of its own, checked against the layouts as the earlier
# releases' are. The lanes' views and netlists must equal those of release 1.2 and release 2.0.
HANDOFF_1_4 ?= $(BUILD)/handoff_1.4
HANDOFF_1_4_WORK ?= $(BUILD)/handoff_1.4_work
HANDOFF_2_2 ?= $(BUILD)/handoff_2.2
HANDOFF_2_2_WORK ?= $(BUILD)/handoff_2.2_work
HANDOFF_1_4_CHAINS = ODB_FILE=$(HANDOFF_RESULTS)/$$level/$$variant/6_final.odb CHAIN_FILE=$(HANDOFF_1_4)/$$level.chains \
  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/scan/write_chains.tcl > $(HANDOFF_1_4_WORK)/$$level.chains.log 2>&1

.PHONY: handoff-views-1.4 handoff-views-2.2
handoff-views-1.4: eco3 handoff-bad-inputs
	rm -rf $(HANDOFF_1_4) $(HANDOFF_1_4_WORK)
	mkdir -p $(HANDOFF_1_4) $(HANDOFF_1_4_WORK)
	for pair in rmi_lane:eco2 ascella_rmi:eco3; do level=$${pair%%:*}; variant=$${pair#*:}; \
	  for kind in odb def gds; do cp $(HANDOFF_RESULTS)/$$level/$$variant/6_final.$$kind $(HANDOFF_1_4)/$$level.$$kind || exit 1; done; \
	done
	python3 scripts/pin_order.py $(HANDOFF_1_4)/rmi_lane.def > $(HANDOFF_1_4)/rmi_lane.pins
	python3 scripts/pin_order.py --taps $(HANDOFF_1_4)/ascella_rmi.def > $(HANDOFF_1_4)/ascella_rmi.pins
	level=rmi_lane; variant=eco2; $(HANDOFF_1_4_CHAINS)
	level=ascella_rmi; variant=eco3; LANE_CHAIN_FILE=$(HANDOFF_1_4)/rmi_lane.chains $(HANDOFF_1_4_CHAINS)
	$(MAKE) --no-print-directory -C flow -j $(HANDOFF_JOBS) WORK=$(abspath $(HANDOFF_SOURCE)) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_1_4)) HANDOFF_WORK=$(abspath $(HANDOFF_1_4_WORK)) TOP_VARIANT=eco3 \
	  LANE_VIEWS=$(abspath $(FLOW_WORK))/views/rmi_lane_eco2 LANE_HANDOFF_VARIANT=eco2 handoff-views handoff-check
	test $$(grep -c '^ *rmi_lane ' $(HANDOFF_1_4)/ascella_rmi.v) -eq 4
	cmp $(HANDOFF_1_4)/rmi_lane.lef $(BUILD)/eco2/rmi_lane/rmi_lane.lef
	cmp $(HANDOFF_1_4)/rmi_lane.v $(FLOW_WORK)/views/rmi_lane_eco2/rmi_lane.v
	@echo "handoff 1.4: the lane's LEF and netlist equal release 1.2's"

handoff-views-2.2: eco3
	$(MAKE) --no-print-directory handoff-b2 HANDOFF_B2=$(HANDOFF_2_2) HANDOFF_B2_WORK=$(HANDOFF_2_2_WORK) \
	  HANDOFF_B2_TOP=$(HANDOFF_RESULTS)/ascella_rmi_b2/eco3 HANDOFF_B2_VARIANT=eco3
	@echo "handoff 2.2: views of ECO 3's top with release 2.0's lane in $(HANDOFF_2_2)"
