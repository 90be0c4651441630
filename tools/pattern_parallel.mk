# Parallel-load pattern runs, fault injection and their bad inputs, with poppy

SHELL := /bin/bash
PARALLEL_MK := $(lastword $(MAKEFILE_LIST))
ROOT ?= .
BUILD ?= build
PDK_ROOT ?= /opt/pdk
PRODUCT ?= release-1.3
THREADS ?= 4
PATTERN_DIR ?= $(BUILD)/patterns/$(PRODUCT)
PARALLEL_WORK ?= $(BUILD)/pattern_parallel/$(PRODUCT)

# Product
PARALLEL_HANDOFF_release-1.3 = $(BUILD)/handoff_1.2
PARALLEL_HANDOFF_release-2.1 = $(BUILD)/handoff_b2
PARALLEL_TOP_release-1.3 = ascella_rmi
PARALLEL_TOP_release-2.1 = ascella_rmi_b2
PARALLEL_LANE_release-1.3 = rmi_lane
PARALLEL_LANE_release-2.1 = rmi_lane_b2
PARALLEL_MACROS_release-1.3 = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
PARALLEL_MACROS_release-2.1 = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist
PARALLEL_TOP_release-1.4 = ascella_rmi
PARALLEL_TOP_release-2.2 = ascella_rmi_b2
PARALLEL_LANE_release-1.4 = rmi_lane
PARALLEL_LANE_release-2.2 = rmi_lane_b2
PARALLEL_MACROS_release-1.4 = $(PARALLEL_MACROS_release-1.3)
PARALLEL_MACROS_release-2.2 = $(PARALLEL_MACROS_release-2.1)

PARALLEL_HANDOFF ?= $(PARALLEL_HANDOFF_$(PRODUCT))
PARALLEL_TOP ?= $(PARALLEL_TOP_$(PRODUCT))
TOP_NETLIST ?= $(PARALLEL_HANDOFF)/$(PARALLEL_TOP).v
LANE_NETLIST ?= $(PARALLEL_HANDOFF)/$(PARALLEL_LANE_$(PRODUCT)).v
CHAIN_FILE ?= $(PARALLEL_HANDOFF)/$(PARALLEL_TOP).chains
TESTER_FILE ?= $(ROOT)/patterns/$(PRODUCT).tester
PATTERN_TABLE ?= $(PATTERN_DIR)/patterns.txt
PATTERN_FAULTS ?= $(PATTERN_DIR)/faults.txt
PATTERN_COVERAGE ?= $(PATTERN_DIR)/coverage.txt
NETLISTS = $(TOP_NETLIST) $(LANE_NETLIST)

# Kit models
PARALLEL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PARALLEL_CELL_LIB = $(PARALLEL_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PARALLEL_CELL_MODELS = $(PARALLEL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PARALLEL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PARALLEL_SRAM_MODELS = $(PARALLEL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PARALLEL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(PARALLEL_MACROS_$(PRODUCT)),$(PARALLEL_KIT)/sg13g2_sram/verilog/$(macro).v)
PARALLEL_BENCH = $(ROOT)/tb/patterns/parallel_patterns_tb.sv

# Each process keeps to one simulator path (--repeat), since the default second thread came and
# went with phases ten times slower. THREADS processes run side by side, and each variant of the
# design compiles into its own cache, once, before the processes that share it start.
PARALLEL_SIM = poppy sim -nospecify --threads 1 --build-threads 1 --repeat --seed 1 --timescale 1ns/1ps \
  +define+FUNCTIONAL $(PARALLEL_CELL_MODELS) $(PARALLEL_SRAM_MODELS)

GOOD_DIR = $(PARALLEL_WORK)/good
GOOD_SIM = $(PARALLEL_SIM) --cache $(GOOD_DIR)/cache +incdir+$(GOOD_DIR) $(NETLISTS) $(PARALLEL_BENCH) \
  --top parallel_patterns_tb
INJECT_DIR = $(PARALLEL_WORK)/inject
INJECT_SIM = $(PARALLEL_SIM) --cache $(INJECT_DIR)/cache +define+FAULT_SITES +incdir+$(GOOD_DIR) \
  +incdir+$(INJECT_DIR) $(INJECT_DIR)/injected.v $(PARALLEL_BENCH) --top parallel_patterns_tb
INJECT = python3 $(ROOT)/scripts/inject_faults.py
# The fault-free record runs its ranges beside the serial chain test.
INJECT_RANGES = $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 )))
INJECT_DESIGN = $(foreach netlist,$(NETLISTS),--netlist $(netlist)) --top $(PARALLEL_TOP) --liberty $(PARALLEL_CELL_LIB)

# Patterns split into ranges, one process each; every log must end with its summary.
# $(1): simulator command, $(2): log folder, $(3): table, $(4): extra arguments of each run,
# $(5): number of processes
define parallel_ranges
	count=$$(grep -c '^pattern ' $(3)); test $$count -gt 0 || exit 1; \
	step=$$(( (count + $(5) - 1) / $(5) )); pids=""; \
	for range in $$(seq 0 $$(( $(5) - 1 ))); do \
	  first=$$(( range * step )); last=$$(( first + step - 1 )); \
	  $(1) +patterns=$(3) +first=$$first +last=$$last $(4) > $(2)/range$$range.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(2)/range*.log | awk -v count=$$count -v status=$$status ' \
	  /^parallel patterns/ { patterns += $$3; compares += $$5; mismatches += $$7; logs++ } \
	  /^mismatch / && shown < 20 { print; shown++ } \
	  END { printf "parallel patterns %d compares %d mismatches %d\n", patterns, compares, mismatches; \
	        if (logs != $(5) || patterns != count || compares == 0 || mismatches != 0 || status != 0) { \
	          printf "FAIL: %d of $(5) runs finished, %d of %d patterns, exit %d\n", logs, patterns, count, status; exit 1 } }'
endef

.PHONY: pattern-parallel pattern-inject pattern-inject-runs pattern-powerup-runs pattern-bad-inputs pattern-bad-expect pattern-bad-fault

# Bench for the product
$(GOOD_DIR)/parallel_access.svh: $(NETLISTS) $(CHAIN_FILE) $(TESTER_FILE) $(ROOT)/tb/patterns/parallel_bench.py
	mkdir -p $(@D)
	python3 $(ROOT)/tb/patterns/parallel_bench.py $(foreach netlist,$(NETLISTS),--netlist $(netlist)) \
	  --chains $(CHAIN_FILE) --tester $(TESTER_FILE) --liberty $(PARALLEL_CELL_LIB) \
	  --cell-models $(PARALLEL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --out $@

# Every pattern on the final netlists
pattern-parallel: $(GOOD_DIR)/parallel_access.svh $(PATTERN_TABLE)
	rm -rf $(GOOD_DIR)/logs $(GOOD_DIR)/cache
	mkdir -p $(GOOD_DIR)/logs
	$(GOOD_SIM) +patterns=$(PATTERN_TABLE) +first=0 +last=0 > $(GOOD_DIR)/logs/compile.log 2>&1 \
	  || { tail -20 $(GOOD_DIR)/logs/compile.log; exit 1; }
	start=$$(date +%s); \
	( $(call parallel_ranges,$(GOOD_SIM),$(GOOD_DIR)/logs,$(PATTERN_TABLE),,$(THREADS)) ) | tee $(GOOD_DIR)/summary.txt; \
	status=$${PIPESTATUS[0]}; \
	echo "wall $$(( $$(date +%s) - start )) s with $(THREADS) processes" | tee -a $(GOOD_DIR)/summary.txt; \
	exit $$status

# Sample, its netlists and the fault-free runs that record where each site leaves its stuck value
$(INJECT_DIR)/sample.txt: $(PATTERN_FAULTS) $(PATTERN_COVERAGE) $(NETLISTS) $(ROOT)/scripts/inject_faults.py
	rm -rf $(INJECT_DIR)
	mkdir -p $(INJECT_DIR)
	set -o pipefail; $(INJECT) sample --faults $(PATTERN_FAULTS) --coverage $(PATTERN_COVERAGE) $(INJECT_DESIGN) --seed 1 \
	  --out $(INJECT_DIR) | tee $(INJECT_DIR)/sample.log

$(INJECT_DIR)/excite/done: $(INJECT_DIR)/sample.txt $(GOOD_DIR)/parallel_access.svh $(PATTERN_TABLE)
	rm -rf $(@D) $(INJECT_DIR)/cache
	mkdir -p $(@D)
	$(INJECT_SIM) +patterns=$(PATTERN_TABLE) +first=0 +last=0 > $(@D)/compile.log 2>&1 \
	  || { tail -20 $(@D)/compile.log; exit 1; }
	$(INJECT_SIM) +patterns=$(PATTERN_TABLE) +mode=chain +excite=$(@D)/chain.txt > $(@D)/chain.log 2>&1 & chain=$$!; \
	( $(call parallel_ranges,$(INJECT_SIM),$(@D),$(PATTERN_TABLE),+excite=$(@D)/$$range.txt,$(INJECT_RANGES)) ) \
	  | tee $(@D)/summary.txt; status=$${PIPESTATUS[0]}; \
	wait $$chain || { tail -20 $(@D)/chain.log; exit 1; }; exit $$status
	grep -q "^chain test compares [1-9][0-9]* mismatches 0" $(@D)/chain.log
	touch $@

$(INJECT_DIR)/plan/runs.mk: $(INJECT_DIR)/excite/done
	rm -rf $(@D)
	set -o pipefail; $(INJECT) plan --sample $(INJECT_DIR)/sample.txt --table $(PATTERN_TABLE) $(INJECT_DESIGN) --chains $(CHAIN_FILE) \
	  --tester $(TESTER_FILE) \
	  $(foreach range,$(shell seq 0 $$(( $(INJECT_RANGES) - 1 ))),--excitation $(INJECT_DIR)/excite/$(range).txt) \
	  --chain-excitation $(INJECT_DIR)/excite/chain.txt --out $(@D) | tee $(INJECT_DIR)/plan.log

# Each sampled fault against its class; fails on any disagreement
pattern-inject: $(INJECT_DIR)/plan/runs.mk
	rm -rf $(INJECT_DIR)/logs
	mkdir -p $(INJECT_DIR)/logs
	cp $(INJECT_DIR)/plan/runs.mk $(INJECT_DIR)/logs/runs.mk
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(PARALLEL_MK) -j $(THREADS) pattern-inject-runs \
	  ROOT=$(ROOT) BUILD=$(BUILD) PRODUCT=$(PRODUCT) PATTERN_DIR=$(PATTERN_DIR) PARALLEL_WORK=$(PARALLEL_WORK) \
	  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) CHAIN_FILE=$(CHAIN_FILE) THREADS=$(THREADS) \
	  INJECT_RUN_LIST=$(INJECT_DIR)/logs/runs.mk || exit 1; \
	echo "fault runs: wall $$(( $$(date +%s) - start )) s with $(THREADS) processes" | tee $(INJECT_DIR)/time.txt
	rm -rf $(INJECT_DIR)/powerup
	set -o pipefail; $(INJECT) powerup --sample $(INJECT_DIR)/sample.txt --plan $(INJECT_DIR)/plan/plan.txt \
	  --logs $(INJECT_DIR)/logs --chains $(CHAIN_FILE) --bench parallel_patterns_tb --instance dut \
	  --out $(INJECT_DIR)/powerup | tee $(INJECT_DIR)/powerup.log
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(PARALLEL_MK) -j $(THREADS) pattern-powerup-runs \
	  ROOT=$(ROOT) BUILD=$(BUILD) PRODUCT=$(PRODUCT) PATTERN_DIR=$(PATTERN_DIR) PARALLEL_WORK=$(PARALLEL_WORK) \
	  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) CHAIN_FILE=$(CHAIN_FILE) THREADS=$(THREADS) \
	  POWERUP_RUN_LIST=$(INJECT_DIR)/powerup/runs.mk || exit 1; \
	echo "power-up runs: wall $$(( $$(date +%s) - start )) s with $(THREADS) processes" | tee -a $(INJECT_DIR)/time.txt
	$(INJECT) judge --sample $(INJECT_DIR)/sample.txt --plan $(INJECT_DIR)/plan/plan.txt --logs $(INJECT_DIR)/logs \
	  --powerup-plan $(INJECT_DIR)/powerup/plan.txt --powerup-logs $(INJECT_DIR)/powerup \
	  --out $(INJECT_DIR)/summary.txt
	# Bad input: the first power-up fault's run from 1 with its opposite values taken out must fail
	rm -rf $(INJECT_DIR)/powerup_bad
	mkdir -p $(INJECT_DIR)/powerup_bad
	cp $(INJECT_DIR)/powerup/*.log $(INJECT_DIR)/powerup_bad/
	run=$$(awk '$$1 == "powerup" && $$4 == 1 { print $$2; exit }' $(INJECT_DIR)/powerup/plan.txt); \
	test -n "$$run" || { echo "no power-up fault in the sample: the bad input cannot be made"; exit 1; }; \
	sed -E 's/^(chain test chain [0-9]+) opposite [0-9]+/\1 opposite 0/' $(INJECT_DIR)/powerup/$$run.log \
	  > $(INJECT_DIR)/powerup_bad/$$run.log; \
	! $(INJECT) judge --sample $(INJECT_DIR)/sample.txt --plan $(INJECT_DIR)/plan/plan.txt --logs $(INJECT_DIR)/logs \
	  --powerup-plan $(INJECT_DIR)/powerup/plan.txt --powerup-logs $(INJECT_DIR)/powerup_bad \
	  --out $(INJECT_DIR)/powerup_bad/summary.txt > $(INJECT_DIR)/powerup_bad/judge.log 2>&1
	grep "^disagreement: fault [0-9]* DT .*scan cell started at 0: opposite [1-9][0-9]* .*at 1: opposite 0 " \
	  $(INJECT_DIR)/powerup_bad/summary.txt

# The sub-make reads a copy of the run list, which no rule here remakes.
ifdef INJECT_RUN_LIST
include $(INJECT_RUN_LIST)
endif

# A run's verdict is the judge's, from the log; a run that stops without its summary fails there.
pattern-inject-runs: $(foreach run,$(INJECT_RUNS),$(INJECT_DIR)/logs/$(run).log)

$(INJECT_DIR)/logs/%.log:
	$(INJECT_SIM) $(INJECT_ARGS_$*) > $@.part 2>&1 || true
	mv $@.part $@

# A power-up run starts its one scan cell at 0 or 1 (the simulator's two-state part), everything
# else unknown as in the other runs; each compiles on its own, without the shared cache.
ifdef POWERUP_RUN_LIST
include $(POWERUP_RUN_LIST)
endif

pattern-powerup-runs: $(foreach run,$(POWERUP_RUNS),$(INJECT_DIR)/powerup/$(run).log)

$(INJECT_DIR)/powerup/%.log:
	$(PARALLEL_SIM) +define+FAULT_SITES +incdir+$(GOOD_DIR) +incdir+$(INJECT_DIR) $(INJECT_DIR)/injected.v \
	  $(PARALLEL_BENCH) --top parallel_patterns_tb --two-state=$(POWERUP_VALUE_$*) \
	  --two-state-scope '$(POWERUP_SCOPE_$*)' $(POWERUP_ARGS_$*) > $@.part 2>&1 || true
	mv $@.part $@

# Bad inputs, each of which must make its run fail
pattern-bad-inputs: pattern-bad-expect pattern-bad-fault

pattern-bad-expect: $(GOOD_DIR)/parallel_access.svh $(PATTERN_TABLE)
	mkdir -p $(PARALLEL_WORK)/bad
	awk '/^pattern / { pattern = $$2 } \
	  !done && $$1 == "expect" && pattern > 0 && match($$3, /[01]/) { \
	    bit = substr($$3, RSTART, 1); $$3 = substr($$3, 1, RSTART - 1) (bit == "0" ? "1" : "0") substr($$3, RSTART + 1); \
	    done = 1; print pattern > "$(PARALLEL_WORK)/bad/flipped_pattern" } { print }' \
	  $(PATTERN_TABLE) > $(PARALLEL_WORK)/bad/flipped.txt
	! cmp -s $(PATTERN_TABLE) $(PARALLEL_WORK)/bad/flipped.txt
	pattern=$$(cat $(PARALLEL_WORK)/bad/flipped_pattern); \
	! $(GOOD_SIM) +patterns=$(PARALLEL_WORK)/bad/flipped.txt +first=$$pattern +last=$$pattern \
	  > $(PARALLEL_WORK)/bad/flipped.log 2>&1
	grep "^parallel patterns 1 compares [1-9][0-9]* mismatches 1$$" $(PARALLEL_WORK)/bad/flipped.log

pattern-bad-fault: $(GOOD_DIR)/parallel_access.svh $(PATTERN_TABLE) $(PATTERN_FAULTS)
	mkdir -p $(PARALLEL_WORK)/bad
	awk '$$1 == "DT" && $$3 == "out" && $$5 ~ /^p[1-9][0-9]*$$/ { print $$4, $$2, substr($$5, 2); exit }' \
	  $(PATTERN_FAULTS) > $(PARALLEL_WORK)/bad/fault.txt
	test -s $(PARALLEL_WORK)/bad/fault.txt
	read site stuck pattern < $(PARALLEL_WORK)/bad/fault.txt; \
	$(INJECT) fixed --faults $(PATTERN_FAULTS) --site $$site --stuck $$stuck $(INJECT_DESIGN) \
	  --out $(PARALLEL_WORK)/bad/faulty.v && \
	! $(PARALLEL_SIM) +incdir+$(GOOD_DIR) $(PARALLEL_WORK)/bad/faulty.v $(PARALLEL_BENCH) --top parallel_patterns_tb \
	  +patterns=$(PATTERN_TABLE) +first=$$pattern +last=$$pattern > $(PARALLEL_WORK)/bad/faulty.log 2>&1
	grep "^parallel mismatches opposite [1-9]" $(PARALLEL_WORK)/bad/faulty.log
