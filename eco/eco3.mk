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
