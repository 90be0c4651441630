# Derivative B2: bench copies and function checks

# B2's benches and model are release 1.1's with ECO 1's patches, then b2/bench.patch, in a copy.
# The 256x64 SRAM model starts as a copy of the 512x64 one, so that the patch shows only
# what differs.
B2_SRC := $(BUILD)/b2/src
B2_SRC_PATCHES := eco/eco1/bench.patch eco/eco1/model.patch b2/bench.patch
STAMP_INPUTS_b2-src = $(B2_SRC_PATCHES) $(wildcard tb/*.sv tb/*/*.sv tb/*/*.v model/*.py)

.PHONY: b2-src function-rmi_lane_b2 function-ascella_rmi_b2
b2-src: $(B2_SRC)/patches.sha

# The stamp sits in the copy's folder rather than $(BUILD)/stamps, so that B2 writes only
# under $(BUILD)/b2
$(B2_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_b2-src) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B2_SRC)/patches.sha: $(B2_SRC)/inputs.sha
	rm -rf $(B2_SRC)/tb $(B2_SRC)/model
	cp -r tb model $(B2_SRC)/
	patch -p1 -s -d $(B2_SRC) < eco/eco1/bench.patch
	patch -p1 -s -d $(B2_SRC) < eco/eco1/model.patch
	cp $(B2_SRC)/tb/models/sram_1p_model.v $(B2_SRC)/tb/models/sram_1p_256_model.v
	patch -p1 -s -d $(B2_SRC) < b2/bench.patch
	sha256sum $(B2_SRC_PATCHES) > $@

# Sign-off's function checks on B2's sources
function-rmi_lane_b2: b2-src
	signoff run signoff/rmi_lane_b2.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/rmi_lane_b2-function
function-ascella_rmi_b2: b2-src
	signoff run signoff/ascella_rmi_b2.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/ascella_rmi_b2-function
