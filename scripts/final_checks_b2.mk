# B2's own checks of the routed levels, for make signoff after both B2 sign-off runs

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad

B2_FINAL_DIR ?= $(BUILD)/b2/final
B2_FINAL_SRC ?= $(B2_FINAL_DIR)/src
B2_FINAL_LANE_SIGNOFF ?= $(BUILD)/signoff/rmi_lane_b2
B2_FINAL_TOP_SIGNOFF ?= $(BUILD)/signoff/ascella_rmi_b2
B2_FINAL_LANE_CONFIG = signoff/rmi_lane_b2.toml
B2_FINAL_TOP_CONFIG = signoff/ascella_rmi_b2.toml
B2_FINAL_LANE_DEF ?= $(BUILD)/rmi_lane_b2/final.def
B2_FINAL_LANE_LEF ?= $(BUILD)/rmi_lane_b2/rmi_lane_b2.lef
B2_FINAL_TOP_DEF ?= $(BUILD)/ascella_rmi_b2/final.def
B2_FINAL_TOP_GDS ?= $(BUILD)/ascella_rmi_b2/final.gds
# The top's final layout is the flow variant of its hold ECO, as build/ascella_rmi_b2/final.def is
B2_FINAL_TOP_VARIANT ?= hold
B2_FINAL_LANE_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/rmi_lane_b2/ring
B2_FINAL_TOP_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/ascella_rmi_b2/$(B2_FINAL_TOP_VARIANT)

B2_FINAL_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
B2_FINAL_LANE_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(B2_FINAL_SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
B2_FINAL_TOP_LEFS = $(B2_FINAL_LANE_LEFS) --lef $(B2_FINAL_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef $(B2_FINAL_SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --lef $(B2_FINAL_LANE_LEF)

.PHONY: final-b2 final-scan-b2 final-scan-check-b2 final-lane-scan-check-b2 final-top-scan-check-b2 \
  final-checks-b2 final-flat-timing-b2 final-margins-b2 final-ir-b2 final-lane-ir-b2 final-top-ir-b2 \
  final-ir-budget-b2 final-current-density-b2 final-lane-current-density-b2 final-top-current-density-b2 \
  final-tm2-b2 final-offgrid-b2 final-figures-b2 final-bad-inputs-b2

# All B2 checks of the final layouts, each run even if another fails
final-b2:
	$(MAKE) --no-print-directory -k final-scan-b2 final-checks-b2 final-sims-b2 final-mbist-kit-sim-b2 \
	  bench-mbist-kit-sim-b2

# B2's copies of the final benches and of two scripts
# b2/final.patch holds every difference from release 1.1's files: module names, the third
# SRAM, the 22-bit MBIST status and the lane's name in the figures.
B2_FINAL_PATCHED := $(shell sed -n 's|^+++ b/||p' b2/final.patch)
$(B2_FINAL_SRC)/patch.sha: b2/final.patch $(B2_FINAL_PATCHED)
	rm -rf $(B2_FINAL_SRC)
	mkdir -p $(B2_FINAL_SRC)
	cp --parents $(B2_FINAL_PATCHED) $(B2_FINAL_SRC)/
	patch -p1 -s -d $(B2_FINAL_SRC) < b2/final.patch
	sha256sum b2/final.patch $(B2_FINAL_PATCHED) > $@

# Scan chains of the final layouts
# Chain files and netlists are written from the flow's final databases into B2_FINAL_DIR, so the
# flow's results stay as the layout run left them.
B2_FINAL_SCAN = $(B2_FINAL_DIR)/scan
B2_FINAL_LANE_CHAINS = $(B2_FINAL_SCAN)/rmi_lane_b2.chains
B2_FINAL_TOP_CHAINS = $(B2_FINAL_SCAN)/ascella_rmi_b2.chains

final-scan-b2: final-scan-check-b2 final-shift-b2
final-scan-check-b2: final-lane-scan-check-b2 final-top-scan-check-b2

$(B2_FINAL_LANE_CHAINS): $(B2_FINAL_LANE_RESULTS)/6_final.odb flow/scan/write_chains.tcl
	mkdir -p $(@D)
	ODB_FILE=$< CHAIN_FILE=$@ $(OPENROAD_EXE) -exit -no_init flow/scan/write_chains.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
$(B2_FINAL_TOP_CHAINS): $(B2_FINAL_TOP_RESULTS)/6_final.odb $(B2_FINAL_LANE_CHAINS) flow/scan/write_chains.tcl
	mkdir -p $(@D)
	ODB_FILE=$< CHAIN_FILE=$@ LANE_CHAIN_FILE=$(B2_FINAL_LANE_CHAINS) $(OPENROAD_EXE) -exit -no_init \
	  flow/scan/write_chains.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(B2_FINAL_SCAN)/rmi_lane_b2.v: $(B2_FINAL_LANE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit -no_init flow/scan/write_netlist.tcl > $@.log 2>&1
$(B2_FINAL_SCAN)/ascella_rmi_b2.v: $(B2_FINAL_TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit -no_init flow/scan/write_netlist.tcl > $@.log 2>&1

final-lane-scan-check-b2: $(B2_FINAL_LANE_DEF) $(B2_FINAL_LANE_CHAINS)
	python3 scripts/check_chains.py --def $< $(B2_FINAL_LANE_LEFS) --chains 5 --chain-file $(B2_FINAL_LANE_CHAINS)

final-top-scan-check-b2: $(B2_FINAL_TOP_DEF) $(B2_FINAL_TOP_CHAINS) $(B2_FINAL_LANE_DEF)
	python3 scripts/check_chains.py --def $< --lane-def $(B2_FINAL_LANE_DEF) $(B2_FINAL_TOP_LEFS) --chains 20 \
	  --chain-file $(B2_FINAL_TOP_CHAINS)

# Flat timing, as release 1.1's, with B2's constraints and names
B2_FINAL_FLAT = $(B2_FINAL_DIR)/flat

final-checks-b2: final-flat-timing-b2 final-margins-b2 final-ir-b2 final-ir-budget-b2 final-current-density-b2 \
  final-tm2-b2 final-offgrid-b2 final-figures-b2

final-flat-timing-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_LANE_SIGNOFF)/layout/final.v $(B2_FINAL_TOP_SIGNOFF)/layout/final.v
	mkdir -p $(B2_FINAL_FLAT)
	status=0; \
	for pair in $(FINAL_CORNERS); do corner=$${pair%%:*}; name=$${pair#*:}; \
	  for mode in $(FINAL_MODES); do \
	    SIGNOFF_MODE=$$mode CORNER=$$corner SDC_FILE=constraints/ascella_rmi_b2.sdc REPORT_DIR=$(B2_FINAL_FLAT) \
	    TOP_NETLIST=$(B2_FINAL_TOP_SIGNOFF)/layout/final.v LANE_NETLIST=$(B2_FINAL_LANE_SIGNOFF)/layout/final.v \
	    TOP_PARASITICS=$(B2_FINAL_TOP_SIGNOFF)/parasitics/$$name.spef \
	    LANE_PARASITICS=$(B2_FINAL_LANE_SIGNOFF)/parasitics/$$name.spef \
	      $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit $(B2_FINAL_SRC)/scripts/flat_timing.tcl \
	      > $(B2_FINAL_FLAT)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^read \(netlist\|spef\|sdc\)\|^flat " $(B2_FINAL_FLAT)/$${mode}_$$corner.log \
	      || tail -5 $(B2_FINAL_FLAT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

final-margins-b2: final-flat-timing-b2
	python3 scripts/worst_paths.py --report rmi_lane_b2=$(B2_FINAL_LANE_SIGNOFF)/report.json \
	  --report ascella_rmi_b2=$(B2_FINAL_TOP_SIGNOFF)/report.json --flat $(B2_FINAL_FLAT)

# Static IR drop in scan shift, and at the workload's power with the chip's five taps per rail
# The top counts each lane at the power of the lane's run in the same mode, so the lane's shift
# run comes first.
B2_FINAL_VARIANTS = $(B2_FINAL_DIR)/variants

final-ir-b2: final-lane-ir-b2 final-top-ir-b2

final-lane-ir-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_LANE_SIGNOFF)/report.json
	python3 scripts/power_variant.py --config $(B2_FINAL_LANE_CONFIG) \
	  --shift-bench $(B2_FINAL_SRC)/tb/final/lane_shift_power_tb.sv --shift-top lane_shift_power_tb \
	  --out $(B2_FINAL_VARIANTS)/rmi_lane_b2_shift.toml
	$(FINAL_SIGNOFF_RUN) $(B2_FINAL_VARIANTS)/rmi_lane_b2_shift.toml --out $(B2_FINAL_DIR)/rmi_lane_b2_shift

final-top-ir-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_LANE_SIGNOFF)/report.json $(B2_FINAL_TOP_DEF)
	python3 scripts/power_variant.py --config $(B2_FINAL_TOP_CONFIG) --taps $(B2_FINAL_TOP_DEF) \
	  --macro-report rmi_lane_b2=$(B2_FINAL_LANE_SIGNOFF)/report.json --out $(B2_FINAL_VARIANTS)/ascella_rmi_b2_taps.toml
	$(FINAL_SIGNOFF_RUN) $(B2_FINAL_VARIANTS)/ascella_rmi_b2_taps.toml --out $(B2_FINAL_DIR)/ascella_rmi_b2_taps
	python3 scripts/power_variant.py --config $(B2_FINAL_TOP_CONFIG) --taps $(B2_FINAL_TOP_DEF) \
	  --shift-bench $(B2_FINAL_SRC)/tb/final/top_shift_power_tb.sv --shift-top top_shift_power_tb \
	  --macro-report rmi_lane_b2=$(B2_FINAL_DIR)/rmi_lane_b2_shift/report.json \
	  --out $(B2_FINAL_VARIANTS)/ascella_rmi_b2_shift.toml
	$(FINAL_SIGNOFF_RUN) $(B2_FINAL_VARIANTS)/ascella_rmi_b2_shift.toml --out $(B2_FINAL_DIR)/ascella_rmi_b2_shift

# The levels' drops add, at 1.25 times the workload's power and in shift
final-ir-budget-b2:
	$(FINAL_IR_BUDGET) --workload $(B2_FINAL_DIR)/ascella_rmi_b2_taps $(B2_FINAL_LANE_SIGNOFF) \
	  --shift $(B2_FINAL_DIR)/ascella_rmi_b2_shift $(B2_FINAL_DIR)/rmi_lane_b2_shift

# Supply current density at 1.25 times each run's power, wherever a drop analysis ran
final-current-density-b2: final-lane-current-density-b2 final-top-current-density-b2

final-lane-current-density-b2:
	$(FINAL_DENSITY) --scale 1.25 --def $(B2_FINAL_LANE_SIGNOFF)/layout/final.def $(B2_FINAL_LANE_LEFS) \
	  --current $(B2_FINAL_LANE_SIGNOFF)/ir/VDD.current.csv --current $(B2_FINAL_LANE_SIGNOFF)/ir/VSS.current.csv
	$(FINAL_DENSITY) --scale 1.25 --def $(B2_FINAL_DIR)/rmi_lane_b2_shift/layout/final.def $(B2_FINAL_LANE_LEFS) \
	  --current $(B2_FINAL_DIR)/rmi_lane_b2_shift/ir/VDD.current.csv \
	  --current $(B2_FINAL_DIR)/rmi_lane_b2_shift/ir/VSS.current.csv

final-top-current-density-b2:
	$(FINAL_DENSITY) --scale 1.25 --def $(B2_FINAL_DIR)/ascella_rmi_b2_taps/layout/final.def $(B2_FINAL_TOP_LEFS) \
	  --current $(B2_FINAL_DIR)/ascella_rmi_b2_taps/ir/VDD.current.csv \
	  --current $(B2_FINAL_DIR)/ascella_rmi_b2_taps/ir/VSS.current.csv
	$(FINAL_DENSITY) --scale 1.25 --def $(B2_FINAL_DIR)/ascella_rmi_b2_shift/layout/final.def $(B2_FINAL_TOP_LEFS) \
	  --current $(B2_FINAL_DIR)/ascella_rmi_b2_shift/ir/VDD.current.csv \
	  --current $(B2_FINAL_DIR)/ascella_rmi_b2_shift/ir/VSS.current.csv

# TopMetal2 spacing, off-grid shapes with the lanes flattened in, and the layout figures
final-tm2-b2: $(B2_FINAL_TOP_DEF)
	python3 scripts/check_tm2_spacing.py --def $(B2_FINAL_TOP_DEF)

final-offgrid-b2: $(B2_FINAL_TOP_GDS)
	$(KLAYOUT_PYTHON) scripts/check_offgrid.py $(B2_FINAL_TOP_GDS)

final-figures-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_LANE_DEF) $(B2_FINAL_TOP_DEF)
	python3 $(B2_FINAL_SRC)/scripts/check_layout_figures.py --lane-def $(B2_FINAL_LANE_DEF) \
	  --top-def $(B2_FINAL_TOP_DEF) --lef $(FINAL_TECH_LEF) $(B2_FINAL_TOP_LEFS) \
	  --flat-log $(B2_FINAL_FLAT)/func_slow.log --flat-log $(B2_FINAL_FLAT)/func_fast.log

# Each check against a bad input, where it must fail
# The chain check and the shift runs take a chain file that gives chain 0 one flop too many.
# The other cases are release 1.1's, run with B2's scripts and layouts.
B2_FINAL_BAD = $(B2_FINAL_DIR)/bad

$(B2_FINAL_BAD)/%.chains: $(B2_FINAL_SCAN)/%.chains
	mkdir -p $(@D)
	awk '$$1 == "chain" && $$2 == 0 { $$5 += 1 } { print }' $< > $@
	! cmp -s $< $@

.PHONY: final-scan-check-bad-b2 final-lane-scan-check-bad-b2 final-top-scan-check-bad-b2 final-timing-bad-b2 \
  final-layout-bad-b2 final-ir-budget-bad-b2
final-bad-inputs-b2: final-scan-check-bad-b2 final-shift-bad-b2 final-timing-bad-b2 final-ir-budget-bad-b2 \
  final-layout-bad-b2 final-sim-bad-inputs-b2 final-kit-sim-bad-inputs-b2

final-scan-check-bad-b2: final-lane-scan-check-bad-b2 final-top-scan-check-bad-b2

final-lane-scan-check-bad-b2: $(B2_FINAL_LANE_DEF) $(B2_FINAL_BAD)/rmi_lane_b2.chains
	! python3 scripts/check_chains.py --def $< $(B2_FINAL_LANE_LEFS) --chains 5 \
	  --chain-file $(B2_FINAL_BAD)/rmi_lane_b2.chains > $(B2_FINAL_BAD)/lane_chains.log
	grep "^FAIL: chain 0 has [0-9]* flops, the chain file says" $(B2_FINAL_BAD)/lane_chains.log

final-top-scan-check-bad-b2: $(B2_FINAL_TOP_DEF) $(B2_FINAL_BAD)/ascella_rmi_b2.chains $(B2_FINAL_LANE_DEF)
	! python3 scripts/check_chains.py --def $< --lane-def $(B2_FINAL_LANE_DEF) $(B2_FINAL_TOP_LEFS) --chains 20 \
	  --chain-file $(B2_FINAL_BAD)/ascella_rmi_b2.chains > $(B2_FINAL_BAD)/top_chains.log
	grep "^FAIL: chain 0 has [0-9]* flops, the chain file says" $(B2_FINAL_BAD)/top_chains.log

# A setup uncertainty on clk that no path can meet, and a worst-path report with a negative slack
final-timing-bad-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_LANE_SIGNOFF)/layout/final.v $(B2_FINAL_TOP_SIGNOFF)/layout/final.v
	mkdir -p $(B2_FINAL_BAD)
	! SIGNOFF_MODE=func CORNER=slow SDC_FILE=tests/cases/final_timing_bad.sdc REPORT_DIR=$(B2_FINAL_BAD) \
	  TOP_NETLIST=$(B2_FINAL_TOP_SIGNOFF)/layout/final.v LANE_NETLIST=$(B2_FINAL_LANE_SIGNOFF)/layout/final.v \
	  TOP_PARASITICS=$(B2_FINAL_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  LANE_PARASITICS=$(B2_FINAL_LANE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit $(B2_FINAL_SRC)/scripts/flat_timing.tcl \
	  > $(B2_FINAL_BAD)/flat.log 2>&1
	grep "^flat timing func slow: setup -" $(B2_FINAL_BAD)/flat.log
	! python3 scripts/worst_paths.py --report rmi_lane_b2=$(B2_FINAL_LANE_SIGNOFF)/report.json \
	  --report bad=tests/cases/final_paths_bad.json > $(B2_FINAL_BAD)/paths.log
	grep "^worst paths: FAIL" $(B2_FINAL_BAD)/paths.log

final-ir-budget-bad-b2:
	python3 tests/cases/final_ir_bad.py $(B2_FINAL_BAD)/ir
	! $(FINAL_IR_BUDGET) --workload $(B2_FINAL_BAD)/ir/top $(B2_FINAL_BAD)/ir/lane \
	  --shift $(B2_FINAL_BAD)/ir/top_shift $(B2_FINAL_BAD)/ir/lane_shift > $(B2_FINAL_BAD)/ir_budget.log
	grep "^ir budget: workload VDD: .* OVER$$" $(B2_FINAL_BAD)/ir_budget.log
	! $(FINAL_IR_BUDGET) --workload $(B2_FINAL_BAD)/ir/top $(B2_FINAL_BAD)/ir/missing \
	  --shift $(B2_FINAL_BAD)/ir/top_shift $(B2_FINAL_BAD)/ir/lane_shift > $(B2_FINAL_BAD)/ir_budget_missing.log
	grep "^ir budget: no report in " $(B2_FINAL_BAD)/ir_budget_missing.log

# Current density over its limit, TopMetal2 lines too close, an off-grid shape, and a flat log
# without clock figures
final-layout-bad-b2: $(B2_FINAL_SRC)/patch.sha $(B2_FINAL_LANE_DEF) $(B2_FINAL_TOP_DEF)
	python3 tests/cases/final_current_bad.py $(B2_FINAL_BAD)/current
	! $(FINAL_DENSITY) --def $(B2_FINAL_BAD)/current/bad.def --current $(B2_FINAL_BAD)/current/VDD.current.csv
	! python3 scripts/check_tm2_spacing.py --def tests/cases/final_tm2_bad.def
	$(KLAYOUT_PYTHON) tests/cases/final_offgrid_bad.py $(B2_FINAL_BAD)/offgrid.gds
	! $(KLAYOUT_PYTHON) scripts/check_offgrid.py $(B2_FINAL_BAD)/offgrid.gds
	! python3 $(B2_FINAL_SRC)/scripts/check_layout_figures.py --lane-def $(B2_FINAL_LANE_DEF) \
	  --top-def $(B2_FINAL_TOP_DEF) --lef $(FINAL_TECH_LEF) $(B2_FINAL_TOP_LEFS) \
	  --flat-log tests/cases/final_figures_bad.log

# Crosstalk on reset, set, enable and test-control nets
# Each level's router estimate, with two extractions of its final layout: sign-off's at the slow
# corner and the flow's own, which keeps small couplings that sign-off's folds into ground. A
# net takes the worse of the two. The bound is the specification's, a share of the supply,
# and the input ports are held by the driving cell that the constraints give them.
include tools/router_noise.mk

CONTROL_NOISE_BOUND ?= 0.35
NOISE_PORT_DRIVER ?= sg13g2_buf_4/X
NOISE_DEF_rmi_lane_b2 ?= $(B2_FINAL_LANE_DEF)
NOISE_SPEF_rmi_lane_b2 ?= $(B2_FINAL_LANE_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(B2_FINAL_LANE_RESULTS)/6_final.spef
NOISE_DEF_ascella_rmi_b2 ?= $(B2_FINAL_TOP_DEF)
NOISE_SPEF_ascella_rmi_b2 ?= $(B2_FINAL_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(B2_FINAL_TOP_RESULTS)/6_final.spef
NOISE_DEF_rmi_lane ?= $(FINAL_LANE_DEF)
NOISE_SPEF_rmi_lane ?= $(FINAL_LANE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  $(NOISE_RESULTS)/rmi_lane/base/6_final.spef
NOISE_DEF_ascella_rmi_eco1 ?= $(FINAL_TOP_DEF)
NOISE_SPEF_ascella_rmi_eco1 ?= $(FINAL_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  $(NOISE_RESULTS)/ascella_rmi/eco1/6_final.spef

# $(call NOISE_RUN,LEVEL,SPEF,ROUTER_TSV) and $(call NOISE_CHECK,LEVEL) with the level's own inputs
NOISE_RUN = python3 scripts/check_control_noise.py --def $(NOISE_DEF_$(1)) $(addprefix --spef ,$(2)) \
  $(addprefix --liberty ,$(NOISE_LIBS_$(1))) $(addprefix --fast-liberty ,$(NOISE_FAST_LIBS_$(1))) \
  --port-driver $(NOISE_PORT_DRIVER) --router $(3) --bound $(CONTROL_NOISE_BOUND)
NOISE_CHECK = $(call NOISE_RUN,$(1),$(NOISE_SPEF_$(1)),$(NOISE_DIR)/$(1)/router.tsv) --tsv $(NOISE_DIR)/$(1)/table.tsv

.PHONY: final-noise-b2 final-noise-bad-b2 noise-record-1.1

final-noise-b2: $(NOISE_DIR)/rmi_lane_b2/router.tsv $(NOISE_DIR)/ascella_rmi_b2/router.tsv
	set -o pipefail; status=0; \
	$(call NOISE_CHECK,rmi_lane_b2) --rows 20 | tee $(NOISE_DIR)/rmi_lane_b2/check.log || status=1; \
	$(call NOISE_CHECK,ascella_rmi_b2) --rows 20 | tee $(NOISE_DIR)/ascella_rmi_b2/check.log || status=1; \
	exit $$status

# Release 1.1's layouts stay as released, so their nets over the bound are only listed
noise-record-1.1: $(NOISE_DIR)/rmi_lane/router.tsv $(NOISE_DIR)/ascella_rmi_eco1/router.tsv
	$(call NOISE_CHECK,rmi_lane) --record-only > $(NOISE_DIR)/rmi_lane/record.txt \
	  || { tail -5 $(NOISE_DIR)/rmi_lane/record.txt; exit 1; }
	$(call NOISE_CHECK,ascella_rmi_eco1) --record-only > $(NOISE_DIR)/ascella_rmi_eco1/record.txt \
	  || { tail -5 $(NOISE_DIR)/ascella_rmi_eco1/record.txt; exit 1; }
	grep -h "^control noise:" $(NOISE_DIR)/rmi_lane/record.txt $(NOISE_DIR)/ascella_rmi_eco1/record.txt

# The check against bad inputs, on the B2 lane
# The worst reset net that passes, has a driven figure and is not named by the router is picked
# from a first run. It then gets 20 times its coupling in a copy of the SPEF, which must put both
# its charge and its driven figure over the bound, a router figure of 0.9, no SPEF net at all, and
# a router file that names a net of no such name.
NOISE_BAD = $(NOISE_DIR)/bad
NOISE_BAD_LEVEL ?= rmi_lane_b2
NOISE_BAD_SPEF = $(firstword $(NOISE_SPEF_$(NOISE_BAD_LEVEL)))
NOISE_BAD_ROUTER = $(NOISE_DIR)/$(NOISE_BAD_LEVEL)/router.tsv

final-noise-bad-b2: $(NOISE_BAD_ROUTER)
	mkdir -p $(NOISE_BAD)
	$(call NOISE_RUN,$(NOISE_BAD_LEVEL),$(NOISE_BAD_SPEF),$(NOISE_BAD_ROUTER)) --record-only \
	  --tsv $(NOISE_BAD)/good.tsv > $(NOISE_BAD)/good.log
	awk -F '\t' 'NR > 1 && $$2 ~ /reset/ && $$10 != "-" && $$12 == "-" && $$14 == "ok" && $$6 > 0 { print $$1; exit }' \
	  $(NOISE_BAD)/good.tsv > $(NOISE_BAD)/net.txt
	test -s $(NOISE_BAD)/net.txt

	awk -v net="$$(cat $(NOISE_BAD)/net.txt)" -v factor=20 ' \
	  /^\*NAME_MAP/ { map = 1 } \
	  /^\*D_NET/ { map = 0 } \
	  map && NF == 2 { name = $$2; gsub(/\\/, "", name); if (name == net) id = $$1 } \
	  /^\*D_NET/ && ($$2 == id || $$2 == net) { held = 1; count = 0; added = 0 } \
	  held { \
	    line[++count] = $$0; \
	    if ($$1 == "*CAP") caps = 1; else if ($$1 ~ /^\*/) caps = 0; \
	    else if (caps && NF == 4) { added += $$4 * (factor - 1); line[count] = $$1 " " $$2 " " $$3 " " $$4 * factor } \
	    if ($$1 == "*END") { \
	      split(line[1], head, " "); line[1] = head[1] " " head[2] " " head[3] + added; \
	      for (i = 1; i <= count; i++) print line[i]; held = 0; done = 1 \
	    } \
	    next \
	  } \
	  { print } \
	  END { if (!done) exit 1 }' $(NOISE_BAD_SPEF) > $(NOISE_BAD)/coupling.spef
	! $(call NOISE_RUN,$(NOISE_BAD_LEVEL),$(NOISE_BAD)/coupling.spef,$(NOISE_BAD_ROUTER)) \
	  --tsv $(NOISE_BAD)/coupling.tsv > $(NOISE_BAD)/coupling.log
	grep -F "FAIL: $$(cat $(NOISE_BAD)/net.txt) (" $(NOISE_BAD)/coupling.log | grep -F "(coupling, charge"
	awk -F '\t' -v net="$$(cat $(NOISE_BAD)/net.txt)" -v bound=$(CONTROL_NOISE_BOUND) \
	  '$$1 == net && $$9 > bound && $$10 != "-" && $$10 > bound { found = 1 } END { exit !found }' \
	  $(NOISE_BAD)/coupling.tsv

	printf 'net\tfigure\n%s\t0.90\nsummary\tfound=1 flip=1 named=1 unnamed=0\n' "$$(cat $(NOISE_BAD)/net.txt)" \
	  > $(NOISE_BAD)/router_over.tsv
	! $(call NOISE_RUN,$(NOISE_BAD_LEVEL),$(NOISE_BAD_SPEF),$(NOISE_BAD)/router_over.tsv) > $(NOISE_BAD)/router_over.log
	grep -F "FAIL: $$(cat $(NOISE_BAD)/net.txt) (" $(NOISE_BAD)/router_over.log | grep -F "0.900 of the supply (router)"

	awk -v net="$$(cat $(NOISE_BAD)/net.txt)" ' \
	  /^\*NAME_MAP/ { map = 1 } \
	  /^\*D_NET/ { map = 0 } \
	  map && NF == 2 { name = $$2; gsub(/\\/, "", name); if (name == net) id = $$1 } \
	  /^\*D_NET/ && ($$2 == id || $$2 == net) { skip = 1; done = 1 } \
	  !skip { print } \
	  skip && /^\*END/ { skip = 0 } \
	  END { if (!done) exit 1 }' $(NOISE_BAD_SPEF) > $(NOISE_BAD)/missing.spef
	! $(call NOISE_RUN,$(NOISE_BAD_LEVEL),$(NOISE_BAD)/missing.spef,$(NOISE_BAD_ROUTER)) > $(NOISE_BAD)/missing.log
	grep -F "FAIL: control net $$(cat $(NOISE_BAD)/net.txt) is not in" $(NOISE_BAD)/missing.log

	printf 'net\tfigure\nno_such_net\t0.20\nsummary\tfound=1 flip=1 named=1 unnamed=0\n' > $(NOISE_BAD)/router_stray.tsv
	! $(call NOISE_RUN,$(NOISE_BAD_LEVEL),$(NOISE_BAD_SPEF),$(NOISE_BAD)/router_stray.tsv) > $(NOISE_BAD)/router_stray.log
	grep -F "FAIL: the router names no_such_net, which is not a control net" $(NOISE_BAD)/router_stray.log
	rm $(NOISE_BAD)/coupling.spef $(NOISE_BAD)/missing.spef

# The bound from the kit's cells: DC sweeps of every reset, enable and scan-enable pin that B2
# uses, and of the buffers and inverters ahead of them, at every process corner. The
# specification's bound must lie at or under the smallest excursion that disturbs a cell.
.PHONY: noise-bound
noise-bound: $(NOISE_DIR)/bound.txt
	awk -v bound=$(CONTROL_NOISE_BOUND) '/^bound / { found = 1; if ($$2 + 0 < bound) { print "noise bound: the kit gives " $$2 ", under the check'"'"'s " bound; exit 1 } } \
	  END { if (!found) { print "noise bound: no bound line"; exit 1 } }' $<
	head -3 $<

$(NOISE_DIR)/bound.txt $(NOISE_DIR)/table.tsv &: scripts/noise_immunity.py $(B2_FINAL_LANE_DEF) $(B2_FINAL_TOP_DEF)
	mkdir -p $(NOISE_DIR)
	PDK_ROOT=$(PDK_ROOT) python3 scripts/noise_immunity.py --jobs 4 --out $(NOISE_DIR) \
	  --def $(B2_FINAL_LANE_DEF) --def $(B2_FINAL_TOP_DEF) > $(NOISE_DIR)/bound.log 2>&1 \
	  || { tail -5 $(NOISE_DIR)/bound.log; exit 1; }
