# B2's timed simulations with poppy, release 1.1's runs with B2's levels and macros (after tools/final_sim_b2.mk)

B2_TIMED_DIR ?= $(BUILD)/b2/timed
B2_TIMED_SRC ?= $(B2_TIMED_DIR)/src

# Inputs
B2_TIMED_LANE_NETLIST ?= $(B2_FINAL_LANE_NETLIST)
B2_TIMED_TOP_NETLIST ?= $(B2_FINAL_TOP_NETLIST)
B2_TIMED_LANE_SPEF_slow ?= $(B2_FINAL_LANE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
B2_TIMED_LANE_SPEF_fast ?= $(B2_FINAL_LANE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
B2_TIMED_TOP_SPEF_slow ?= $(B2_FINAL_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
B2_TIMED_TOP_SPEF_fast ?= $(B2_FINAL_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
B2_TIMED_LANE_LIB_slow ?= $(BUILD)/rmi_lane_b2/rmi_lane_b2_slow.lib
B2_TIMED_LANE_LIB_fast ?= $(BUILD)/rmi_lane_b2/rmi_lane_b2_fast.lib
B2_TIMED_CHAINS ?= $(B2_FINAL_TOP_CHAINS)
B2_TIMED_IDCODE ?= $(B2_FINAL_IDCODE)
# Release 1.1's IDCODE, which the bad-input run expects
B2_TIMED_WRONG_IDCODE = 20A51001

B2_TIMED_LANE_SDF_slow = $(B2_TIMED_DIR)/rmi_lane_b2_slow.sdf
B2_TIMED_LANE_SDF_fast = $(B2_TIMED_DIR)/rmi_lane_b2_fast.sdf
B2_TIMED_TOP_SDF_slow = $(B2_TIMED_DIR)/ascella_rmi_b2_slow.sdf
B2_TIMED_TOP_SDF_fast = $(B2_TIMED_DIR)/ascella_rmi_b2_fast.sdf

# The SDF script reads only release 1.1's two macros, so the lane's 256x64 macro comes in as the
# extra library. The kit's SRAM views stop at -55 C on the fast side.
B2_TIMED_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
B2_TIMED_SRAM_LIB_slow = $(B2_TIMED_SRAM_LIB)_slow_1p08V_125C.lib
B2_TIMED_SRAM_LIB_fast = $(B2_TIMED_SRAM_LIB)_fast_1p32V_m55C.lib

B2_TIMED_MODELS = $(TIMED_MODELS) $(TIMED_KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
B2_TIMED_NETLISTS = $(B2_TIMED_LANE_NETLIST) $(B2_TIMED_TOP_NETLIST)
B2_TIMED_SCAN_BENCH = $(B2_TIMED_SRC)/tb/final/final_scan_tb.sv
B2_TIMED_TAP_BENCH = $(B2_FINAL_TAP_BENCH) $(B2_FINAL_SRC)/tb/final/final_mbist_tb.sv

.PHONY: timed-sims-b2 timed-sdf-b2 timed-scan-zero-b2 timed-sim-bad-inputs-b2 timed-left-out-b2 \
  $(foreach corner,$(TIMED_CORNERS),timed-scan-$(corner)-b2 timed-tap-$(corner)-b2 timed-tap-bist-$(corner)-b2)

timed-sims-b2: $(foreach corner,$(TIMED_CORNERS),timed-scan-$(corner)-b2 timed-tap-$(corner)-b2)
timed-sdf-b2: $(foreach corner,$(TIMED_CORNERS),$(B2_TIMED_LANE_SDF_$(corner)) $(B2_TIMED_TOP_SDF_$(corner)))

# B2's copy of the timed scan bench
# b2/timed_b2.patch holds every difference from release 1.1's bench: the top's name and the
# lanes' four 256-word macros.
B2_TIMED_PATCHED := $(shell sed -n 's|^+++ b/||p' b2/timed_b2.patch)
$(B2_TIMED_SRC)/patch.sha: b2/timed_b2.patch $(B2_TIMED_PATCHED)
	rm -rf $(B2_TIMED_SRC)
	mkdir -p $(B2_TIMED_SRC)
	cp --parents $(B2_TIMED_PATCHED) $(B2_TIMED_SRC)/
	patch -p1 -s -d $(B2_TIMED_SRC) < b2/timed_b2.patch
	sha256sum b2/timed_b2.patch $(B2_TIMED_PATCHED) > $@

# SDF, one corner in each laypnr session
# The top's file leaves out the lane macros' own rows, which the lane's file replaces.
define b2_timed_sdf_rules
$(B2_TIMED_LANE_SDF_$(1)): $(B2_TIMED_LANE_NETLIST) $(B2_TIMED_LANE_SPEF_$(1))
	mkdir -p $$(@D)
	SDF_DESIGN=rmi_lane_b2 CORNER=$(1) SDF_NETLIST=$(B2_TIMED_LANE_NETLIST) SDF_PARASITICS=$(B2_TIMED_LANE_SPEF_$(1)) \
	  SDF_PARTITION_LIB=$(B2_TIMED_SRAM_LIB_$(1)) SDF_FILE=$$@ PDK_ROOT=$(PDK_ROOT) \
	  $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit scripts/write_sdf.tcl > $$@.log 2>&1 \
	  || { cat $$@.log; rm -f $$@; exit 1; }
	grep "^write sdf" $$@.log

$(B2_TIMED_TOP_SDF_$(1)): $(B2_TIMED_TOP_NETLIST) $(B2_TIMED_TOP_SPEF_$(1)) $(B2_TIMED_LANE_LIB_$(1))
	mkdir -p $$(@D)
	SDF_DESIGN=ascella_rmi_b2 CORNER=$(1) SDF_NETLIST=$(B2_TIMED_TOP_NETLIST) SDF_PARASITICS=$(B2_TIMED_TOP_SPEF_$(1)) \
	  SDF_PARTITION_LIB=$(B2_TIMED_LANE_LIB_$(1)) SDF_FILE=$$@.full PDK_ROOT=$(PDK_ROOT) \
	  $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit scripts/write_sdf.tcl > $$@.log 2>&1 \
	  || { cat $$@.log; exit 1; }
	grep "^write sdf" $$@.log
	python3 scripts/sdf_drop_cells.py $$@.full $$@ --celltype rmi_lane_b2
	rm -f $$@.full
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call b2_timed_sdf_rules,$(corner))))

# Zero-delay unload after the capture, the reference of the timed scan runs
$(B2_TIMED_DIR)/unload_zero.txt: $(B2_TIMED_SRC)/patch.sha $(B2_TIMED_NETLISTS) $(B2_TIMED_CHAINS)
	mkdir -p $(@D)
	$(TIMED_POPPY) -nospecify $(B2_TIMED_MODELS) $(B2_TIMED_NETLISTS) $(B2_TIMED_SCAN_BENCH) --top final_scan_tb \
	  +chains=$(B2_TIMED_CHAINS) +capture_out=$@.new > $(B2_TIMED_DIR)/scan_zero.log 2>&1 \
	  || { cat $(B2_TIMED_DIR)/scan_zero.log; exit 1; }
	grep "^final scan run" $(B2_TIMED_DIR)/scan_zero.log
	grep -q "final scan run: PASS" $(B2_TIMED_DIR)/scan_zero.log
	mv $@.new $@
timed-scan-zero-b2: $(B2_TIMED_DIR)/unload_zero.txt

# $(call b2_timed_scan,CORNER,TOP_SDF,LANE_SDF,LOG_STEM,NETLISTS) and
# $(call b2_timed_tap,CORNER,TOP_SDF,LANE_SDF,LOG_STEM,PLUSARGS)
b2_timed_scan = $(TIMED_POPPY) $(call timed_sdf,final_scan_tb,$(1),$(2),$(3)) -tchk_report $(4).violations \
  $(B2_TIMED_MODELS) $(5) $(B2_TIMED_SCAN_BENCH) --top final_scan_tb +chains=$(B2_TIMED_CHAINS) \
  +capture_reference=$(B2_TIMED_DIR)/unload_zero.txt > $(4).log 2>&1
b2_timed_tap = $(TIMED_POPPY) $(call timed_sdf,final_mbist_tb,$(1),$(2),$(3)) -tchk_report $(4).violations \
  $(B2_TIMED_MODELS) $(B2_TIMED_NETLISTS) $(B2_TIMED_TAP_BENCH) --top final_mbist_tb +timed $(5) > $(4).log 2>&1

# Shift through all 20 chains at 40 ns, then load, two captures at 8.5 ns and unload
define b2_timed_scan_rule
timed-scan-$(1)-b2: $(B2_TIMED_LANE_SDF_$(1)) $(B2_TIMED_TOP_SDF_$(1)) $(B2_TIMED_DIR)/unload_zero.txt
	$(call b2_timed_scan,$(1),$(B2_TIMED_TOP_SDF_$(1)),$(B2_TIMED_LANE_SDF_$(1)),$(B2_TIMED_DIR)/scan_$(1),$(B2_TIMED_NETLISTS)) \
	  || { grep -v "^\[sdf\]" $(B2_TIMED_DIR)/scan_$(1).log | tail -30; exit 1; }
	grep "^final scan run\|^poppy: warning" $(B2_TIMED_DIR)/scan_$(1).log
	$(TIMED_VERDICT) $(B2_TIMED_DIR)/scan_$(1).log $(B2_TIMED_DIR)/scan_$(1).violations 5 "final scan run: PASS"
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call b2_timed_scan_rule,$(corner))))

# IDCODE at a 50 ns tck and the MBIST run on all 20 SRAMs through the TAP
define b2_timed_tap_rule
timed-tap-$(1)-b2: $(B2_TIMED_LANE_SDF_$(1)) $(B2_TIMED_TOP_SDF_$(1)) $(B2_FINAL_SRC)/patch.sha $(B2_SRC)/patches.sha \
  $(B2_TIMED_NETLISTS)
	$(call b2_timed_tap,$(1),$(B2_TIMED_TOP_SDF_$(1)),$(B2_TIMED_LANE_SDF_$(1)),$(B2_TIMED_DIR)/tap_$(1),+idcode=$(B2_TIMED_IDCODE)) \
	  || { grep -v "^\[sdf\]" $(B2_TIMED_DIR)/tap_$(1).log | tail -30; exit 1; }
	grep "^final MBIST run\|^poppy: warning" $(B2_TIMED_DIR)/tap_$(1).log
	$(TIMED_VERDICT) $(B2_TIMED_DIR)/tap_$(1).log $(B2_TIMED_DIR)/tap_$(1).violations 5 "final MBIST run: PASS"
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call b2_timed_tap_rule,$(corner))))

# What the SDF leaves out, measured
# The kit's SRAM Liberty has no arc from a BIST clock to the read data, so the MBIST runs read
# with the model's 1 ns. The second pair of TAP runs copies each macro's functional clock arcs
# to its BIST clock, which gives MBIST reads their real delay.
B2_TIMED_FIGURES = python3 b2/timed_sdf_b2.py
define b2_timed_bist_rule
$(B2_TIMED_DIR)/bist/ascella_rmi_b2_$(1).sdf: $(B2_TIMED_TOP_SDF_$(1))
	mkdir -p $$(@D)
	$(B2_TIMED_FIGURES) bist-arcs $$< $$@
$(B2_TIMED_DIR)/bist/rmi_lane_b2_$(1).sdf: $(B2_TIMED_LANE_SDF_$(1))
	mkdir -p $$(@D)
	$(B2_TIMED_FIGURES) bist-arcs $$< $$@

timed-tap-bist-$(1)-b2: $(B2_TIMED_DIR)/bist/ascella_rmi_b2_$(1).sdf $(B2_TIMED_DIR)/bist/rmi_lane_b2_$(1).sdf \
  $(B2_FINAL_SRC)/patch.sha $(B2_SRC)/patches.sha $(B2_TIMED_NETLISTS)
	$(call b2_timed_tap,$(1),$(B2_TIMED_DIR)/bist/ascella_rmi_b2_$(1).sdf,$(B2_TIMED_DIR)/bist/rmi_lane_b2_$(1).sdf,$(B2_TIMED_DIR)/bist/tap_$(1),+idcode=$(B2_TIMED_IDCODE)) \
	  || { grep -v "^\[sdf\]" $(B2_TIMED_DIR)/bist/tap_$(1).log | tail -30; exit 1; }
	grep "^final MBIST run" $(B2_TIMED_DIR)/bist/tap_$(1).log
	$(TIMED_VERDICT) $(B2_TIMED_DIR)/bist/tap_$(1).log $(B2_TIMED_DIR)/bist/tap_$(1).violations 5 "final MBIST run: PASS"
endef
$(foreach corner,$(TIMED_CORNERS),$(eval $(call b2_timed_bist_rule,$(corner))))

timed-left-out-b2: timed-sims-b2 $(foreach corner,$(TIMED_CORNERS),timed-tap-bist-$(corner)-b2)
	$(B2_TIMED_FIGURES) left-out $(foreach corner,$(TIMED_CORNERS),--top-sdf $(corner)=$(B2_TIMED_TOP_SDF_$(corner)) \
	  --lane-sdf $(corner)=$(B2_TIMED_LANE_SDF_$(corner)) --log $(corner)=$(B2_TIMED_DIR)/scan_$(corner).log \
	  --log $(corner)=$(B2_TIMED_DIR)/tap_$(corner).log) --top-netlist $(B2_TIMED_TOP_NETLIST)

# Bad inputs, each of which must fail its check: the lane's extraction cut after 199 nets, a lane
# SDF three times too slow, the first lockup latch of the top's chain file with an unknown data
# pin, release 1.1's IDCODE, and 30 ns more on the buffer that drives tdo.
B2_TIMED_BAD = $(B2_TIMED_DIR)/bad
timed-sim-bad-inputs-b2: $(B2_TIMED_LANE_SDF_slow) $(B2_TIMED_TOP_SDF_slow) $(B2_TIMED_DIR)/unload_zero.txt \
  $(B2_FINAL_SRC)/patch.sha $(B2_SRC)/patches.sha
	mkdir -p $(B2_TIMED_BAD)
	awk '/^\*D_NET/ { nets++ } nets < 200' $(B2_TIMED_LANE_SPEF_slow) > $(B2_TIMED_BAD)/rmi_lane_b2_part.spef
	! SDF_DESIGN=rmi_lane_b2 CORNER=slow SDF_NETLIST=$(B2_TIMED_LANE_NETLIST) \
	  SDF_PARASITICS=$(B2_TIMED_BAD)/rmi_lane_b2_part.spef SDF_PARTITION_LIB=$(B2_TIMED_SRAM_LIB_slow) \
	  SDF_FILE=$(B2_TIMED_BAD)/rmi_lane_b2_part.sdf PDK_ROOT=$(PDK_ROOT) \
	  $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit scripts/write_sdf.tcl > $(B2_TIMED_BAD)/rmi_lane_b2_part.sdf.log 2>&1
	grep "^write sdf rmi_lane_b2 slow: [1-9][0-9]* drivers without parasitics" $(B2_TIMED_BAD)/rmi_lane_b2_part.sdf.log

	python3 tests/cases/final_sdf_late.py $(B2_TIMED_LANE_SDF_slow) $(B2_TIMED_BAD)/rmi_lane_b2_late.sdf 3
	$(call b2_timed_scan,slow,$(B2_TIMED_TOP_SDF_slow),$(B2_TIMED_BAD)/rmi_lane_b2_late.sdf,$(B2_TIMED_BAD)/scan_late,$(B2_TIMED_NETLISTS)) \
	  || true
	grep "^final scan run: unload against .* [1-9][0-9]* bits differ" $(B2_TIMED_BAD)/scan_late.log
	! $(TIMED_VERDICT) $(B2_TIMED_BAD)/scan_late.log $(B2_TIMED_BAD)/scan_late.violations 5 "final scan run: PASS"

	awk '/^chain / { chain = $$2 } $$1 == "lockup" && $$2 !~ /\// { print chain, $$2; exit }' $(B2_TIMED_CHAINS) \
	  > $(B2_TIMED_BAD)/lockup.txt
	read chain name < $(B2_TIMED_BAD)/lockup.txt && \
	  python3 tests/cases/final_netlist_bad.py $(B2_TIMED_TOP_NETLIST) $(B2_TIMED_BAD)/top_lockup.v $$name D x
	$(call b2_timed_scan,slow,$(B2_TIMED_TOP_SDF_slow),$(B2_TIMED_LANE_SDF_slow),$(B2_TIMED_BAD)/scan_lockup,$(B2_TIMED_LANE_NETLIST) $(B2_TIMED_BAD)/top_lockup.v) \
	  || true
	read chain name < $(B2_TIMED_BAD)/lockup.txt && grep "chain $$chain: .* bits out wrong" $(B2_TIMED_BAD)/scan_lockup.log
	grep "unknown bits unloaded" $(B2_TIMED_BAD)/scan_lockup.log
	! $(TIMED_VERDICT) $(B2_TIMED_BAD)/scan_lockup.log $(B2_TIMED_BAD)/scan_lockup.violations 5 "final scan run: PASS"

	$(call b2_timed_tap,slow,$(B2_TIMED_TOP_SDF_slow),$(B2_TIMED_LANE_SDF_slow),$(B2_TIMED_BAD)/tap_idcode,+idcode=$(B2_TIMED_WRONG_IDCODE)) \
	  || true
	grep -i "IDCODE 0x$(B2_TIMED_IDCODE), expected 0x$(B2_TIMED_WRONG_IDCODE)" $(B2_TIMED_BAD)/tap_idcode.log
	! $(TIMED_VERDICT) $(B2_TIMED_BAD)/tap_idcode.log $(B2_TIMED_BAD)/tap_idcode.violations 5 "final MBIST run: PASS"

	python3 tests/cases/final_sdf_late.py $(B2_TIMED_TOP_SDF_slow) $(B2_TIMED_BAD)/ascella_rmi_b2_late.sdf +30 tdo
	$(call b2_timed_tap,slow,$(B2_TIMED_BAD)/ascella_rmi_b2_late.sdf,$(B2_TIMED_LANE_SDF_slow),$(B2_TIMED_BAD)/tap_late,+idcode=$(B2_TIMED_IDCODE)) \
	  || true
	grep -m 3 "tdo changed .* after the falling edge of tck" $(B2_TIMED_BAD)/tap_late.log
	! $(TIMED_VERDICT) $(B2_TIMED_BAD)/tap_late.log $(B2_TIMED_BAD)/tap_late.violations 5 "final MBIST run: PASS"

# The verdict with the settling window (tools/timed_verdict_settle.sh) against a copy of a run's
# report with one row just after the window, which must fail, and one just before it, which
# must not count
.PHONY: timed-verdict-settle-bad-b2
timed-verdict-settle-bad-b2: $(B2_TIMED_DIR)/tap_slow.violations
	mkdir -p $(B2_TIMED_BAD)/settle
	cp $< $(B2_TIMED_BAD)/settle/before.violations
	printf '199999\tfinal_mbist_tb.dut.u_tap.mbist_run\tsg13g2_dfrbpq_1\t$$recovery\t199800\t199999\t208\t9\n' \
	  >> $(B2_TIMED_BAD)/settle/before.violations
	bash tools/timed_verdict_settle.sh $(B2_TIMED_DIR)/tap_slow.log $(B2_TIMED_BAD)/settle/before.violations 5 \
	  "final MBIST run: PASS"
	cp $< $(B2_TIMED_BAD)/settle/after.violations
	printf '200000\tfinal_mbist_tb.dut.u_tap.mbist_run\tsg13g2_dfrbpq_1\t$$recovery\t199800\t200000\t208\t8\n' \
	  >> $(B2_TIMED_BAD)/settle/after.violations
	! bash tools/timed_verdict_settle.sh $(B2_TIMED_DIR)/tap_slow.log $(B2_TIMED_BAD)/settle/after.violations 5 \
	  "final MBIST run: PASS" > $(B2_TIMED_BAD)/settle/after.log
	grep "^timed run: FAIL, 1 timing-check violations" $(B2_TIMED_BAD)/settle/after.log
