# Stuck-at scan patterns of releases 1.3 (release 1.2's layouts) and 2.1 (release 2.0's), made by
# the project's own generator in atpg/ from each product's final netlists and chain files

ATPG_ENGINE ?= $(BUILD)/atpg/engine
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_BACKTRACK_LIMIT ?= 100
PATTERNS ?= $(BUILD)/patterns
ATPG_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_CELL_LIB = $(ATPG_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
atpg_sram_libs = $(foreach macro,$(1),--liberty $(ATPG_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# Portable flags only: the engine must give the same files on every host
$(ATPG_ENGINE): atpg/engine.cpp
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ atpg/engine.cpp

.PHONY: atpg-engine
atpg-engine: $(ATPG_ENGINE)

include atpg/tests/cases.mk

PRODUCTS := release-1.3 release-2.1
PATTERN_TOP_release-1.3 = ascella_rmi
PATTERN_NETLISTS_release-1.3 = $(ECO2_RESULTS)/ascella_rmi/eco2/6_final.netlist.v $(ECO2_RESULTS)/rmi_lane/eco2/6_final.netlist.v
PATTERN_CHAINS_release-1.3 = $(ECO2_RESULTS)/ascella_rmi/eco2/6_final.chains
PATTERN_SRAMS_release-1.3 = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
PATTERN_TOP_release-2.1 = ascella_rmi_b2
PATTERN_NETLISTS_release-2.1 = $(B2_FINAL_SCAN)/ascella_rmi_b2.v $(B2_FINAL_SCAN)/rmi_lane_b2.v
PATTERN_CHAINS_release-2.1 = $(B2_FINAL_SCAN)/ascella_rmi_b2.chains
PATTERN_SRAMS_release-2.1 = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Releases 1.4 and 2.2: ECO 3's tops with release 1.2's and release 2.0's lanes
PRODUCTS += release-1.4 release-2.2
PATTERN_TOP_release-1.4 = ascella_rmi
PATTERN_NETLISTS_release-1.4 = $(ECO2_RESULTS)/ascella_rmi/eco3/6_final.netlist.v $(ECO2_RESULTS)/rmi_lane/eco2/6_final.netlist.v
PATTERN_CHAINS_release-1.4 = $(ECO2_RESULTS)/ascella_rmi/eco3/6_final.chains
PATTERN_SRAMS_release-1.4 = $(PATTERN_SRAMS_release-1.3)
PATTERN_TOP_release-2.2 = ascella_rmi_b2
PATTERN_NETLISTS_release-2.2 = $(BUILD)/eco3/final_b2/scan/ascella_rmi_b2.v $(BUILD)/eco3/final_b2/scan/rmi_lane_b2.v
PATTERN_CHAINS_release-2.2 = $(BUILD)/eco3/final_b2/scan/ascella_rmi_b2.chains
PATTERN_SRAMS_release-2.2 = $(PATTERN_SRAMS_release-2.1)

pattern_generate = python3 atpg/generate.py --engine $(ATPG_ENGINE) \
  $(foreach netlist,$(PATTERN_NETLISTS_$(1)),--netlist $(netlist)) --top $(PATTERN_TOP_$(1)) \
  --liberty $(ATPG_CELL_LIB) $(call atpg_sram_libs,$(PATTERN_SRAMS_$(1))) \
  --chains $(PATTERN_CHAINS_$(1)) --tester patterns/$(1).tester \
  --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --backtrack-limit $(ATPG_BACKTRACK_LIMIT) --out $(2)
PATTERN_FILES := patterns.txt patterns.stil faults.txt coverage.txt
PATTERN_CHECKS := table serial timed parallel inject

.PHONY: patterns $(addprefix patterns-,$(PRODUCTS)) $(addprefix patterns-rerun-,$(PRODUCTS))
patterns: $(addprefix patterns-,$(PRODUCTS))
$(addprefix patterns-,$(PRODUCTS)): patterns-%: $(PATTERNS)/%/coverage.txt
	grep "^test coverage" $(PATTERNS)/$*.log

.SECONDEXPANSION:
$(addsuffix /coverage.txt,$(addprefix $(PATTERNS)/,$(PRODUCTS))): $(PATTERNS)/%/coverage.txt: $(ATPG_ENGINE) \
  $$(PATTERN_NETLISTS_$$*) $$(PATTERN_CHAINS_$$*) patterns/%.tester atpg/generate.py atpg/model.py atpg/netlist.py \
  atpg/report.py atpg/write_stil.py
	rm -rf $(PATTERNS)/$*
	mkdir -p $(PATTERNS)/$*
	$(call pattern_generate,$*,$(PATTERNS)/$*) > $(PATTERNS)/$*.log 2>&1 || { tail -20 $(PATTERNS)/$*.log; exit 1; }

# A second run at the same thread count and seed must give the same files byte for byte
$(addprefix patterns-rerun-,$(PRODUCTS)): patterns-rerun-%: $(PATTERNS)/%/coverage.txt
	rm -rf $(PATTERNS)/rerun/$*
	mkdir -p $(PATTERNS)/rerun/$*
	$(call pattern_generate,$*,$(PATTERNS)/rerun/$*) > $(PATTERNS)/rerun/$*.log 2>&1 || { tail -20 $(PATTERNS)/rerun/$*.log; exit 1; }
	for file in $(PATTERN_FILES); do cmp $(PATTERNS)/$*/$$file $(PATTERNS)/rerun/$*/$$file || exit 1; done
	@echo "patterns $*: a rerun gave the same $(PATTERN_FILES)"

# Checks of each product's patterns on its final netlist, through the simulator's rules in tools/
PATTERN_SDF_DIR_release-1.3 = $(BUILD)/timed-eco2
PATTERN_SDF_DIR_release-2.1 = $(B2_TIMED_DIR)
PATTERN_SDF_DIR_release-1.4 = $(BUILD)/timed-eco3
PATTERN_SDF_DIR_release-2.2 = $(BUILD)/eco3/timed_b2
pattern_files = PRODUCT=$(1) ROOT=. BUILD=$(BUILD) PATTERN_DIR=$(PATTERNS)/$(1) \
  SERIAL_TOP_NETLIST=$(word 1,$(PATTERN_NETLISTS_$(1))) SERIAL_LANE_NETLIST=$(word 2,$(PATTERN_NETLISTS_$(1))) \
  SERIAL_CHAINS=$(PATTERN_CHAINS_$(1)) SERIAL_SDF_DIR_$(1)=$(PATTERN_SDF_DIR_$(1))
PATTERN_SERIAL = $(MAKE) --no-print-directory -f tools/pattern_serial.mk
pattern_parallel_files = PRODUCT=$(1) ROOT=. BUILD=$(BUILD) PATTERN_DIR=$(PATTERNS)/$(1) THREADS=4 \
  TOP_NETLIST=$(word 1,$(PATTERN_NETLISTS_$(1))) LANE_NETLIST=$(word 2,$(PATTERN_NETLISTS_$(1))) \
  CHAIN_FILE=$(PATTERN_CHAINS_$(1))
PATTERN_PARALLEL = $(MAKE) --no-print-directory -f tools/pattern_parallel.mk

STIL_READER = python3 tb/patterns/stil_reader.py
STIL_BAD_COPY = python3 tb/patterns/stil_bad_copy.py
STIL_TABLE_CHECK = python3 scripts/check_stil_table.py

.PHONY: $(foreach kind,$(PATTERN_CHECKS),$(addprefix pattern-$(kind)-,$(PRODUCTS)))

# The STIL file against the table; a table with one expected bit of pattern 1 flipped must fail,
# and the reader must refuse a string one character short, a waveform character that no table
# defines and a statement it does not know, each in the second load_unload call
$(addprefix pattern-table-,$(PRODUCTS)): pattern-table-%: $(PATTERNS)/%/coverage.txt
	mkdir -p $(PATTERNS)/$*/check/bad
	$(STIL_TABLE_CHECK) --stil $(PATTERNS)/$*/patterns.stil --table $(PATTERNS)/$*/patterns.txt \
	  --chains $(PATTERN_CHAINS_$*) > $(PATTERNS)/$*/check/stil_table.log 2>&1 || { cat $(PATTERNS)/$*/check/stil_table.log; exit 1; }
	cat $(PATTERNS)/$*/check/stil_table.log
	awk '$$1 == "pattern" { current = $$2 } \
	  !done && current == 1 && $$1 == "expect" && match($$3, /[01]/) { \
	    bit = substr($$3, RSTART, 1); $$3 = substr($$3, 1, RSTART - 1) (bit == "0" ? "1" : "0") substr($$3, RSTART + 1); \
	    done = 1 } { print }' $(PATTERNS)/$*/patterns.txt > $(PATTERNS)/$*/check/bad/flipped.txt
	! cmp -s $(PATTERNS)/$*/patterns.txt $(PATTERNS)/$*/check/bad/flipped.txt
	! $(STIL_TABLE_CHECK) --stil $(PATTERNS)/$*/patterns.stil --table $(PATTERNS)/$*/check/bad/flipped.txt \
	  --chains $(PATTERN_CHAINS_$*) > $(PATTERNS)/$*/check/bad/flipped.log 2>&1
	grep "^check_stil_table: pattern 1, chain [0-9]*, bit [0-9]* .*: the table expects" $(PATTERNS)/$*/check/bad/flipped.log
	grep "^check_stil_table: FAIL, 1 difference$$" $(PATTERNS)/$*/check/bad/flipped.log
	for case in shorten character statement; do \
	  $(STIL_BAD_COPY) $$case $(PATTERNS)/$*/patterns.stil $(PATTERNS)/$*/check/bad/reader_$$case.stil --call 1 || exit 1; \
	  ! $(STIL_READER) $(PATTERNS)/$*/check/bad/reader_$$case.stil --chain-test > $(PATTERNS)/$*/check/bad/reader_$$case.log 2>&1 || exit 1; \
	  cat $(PATTERNS)/$*/check/bad/reader_$$case.log; \
	done
	grep -q "disagree in length" $(PATTERNS)/$*/check/bad/reader_shorten.log
	grep -q "waveform character 'Q' of 'scan_in\[0\]' is not defined" $(PATTERNS)/$*/check/bad/reader_character.log
	grep -q "statement 'Stop' is not understood" $(PATTERNS)/$*/check/bad/reader_statement.log
	rm -f $(PATTERNS)/$*/check/bad/*.stil

$(addprefix pattern-serial-,$(PRODUCTS)): pattern-serial-%: $(PATTERNS)/%/coverage.txt
	$(PATTERN_SERIAL) $(call pattern_files,$*) serial-sram-start serial-zero serial-bad-inputs
$(addprefix pattern-timed-,$(PRODUCTS)): pattern-timed-%: $(PATTERNS)/%/coverage.txt
	$(PATTERN_SERIAL) $(call pattern_files,$*) serial-timed

# Every pattern with the scan cells loaded directly, and the fault-injection check of the
# classes, each with its bad inputs. The injection check follows the first, whose bench it shares.
$(addprefix pattern-parallel-,$(PRODUCTS)): pattern-parallel-%: $(PATTERNS)/%/coverage.txt
	$(PATTERN_PARALLEL) $(call pattern_parallel_files,$*) pattern-parallel pattern-bad-inputs
$(addprefix pattern-inject-,$(PRODUCTS)): pattern-inject-%: pattern-parallel-% $(PATTERNS)/%/coverage.txt
	$(PATTERN_PARALLEL) $(call pattern_parallel_files,$*) pattern-inject

# Hand-off of releases 1.3 and 2.1: each product's STIL file, pattern table, fault list with
# classes, coverage report and the chain file and tester model that the patterns were built from,
# in a folder of its own beside the views of release 1.2 or release 2.0, which stay as they are.
# The chain file must equal the release's own, views.sha256 ties the patterns to that release's
# views, and the hand-off's own copy of the STIL is checked against its table and run serially
# (the chain test, the first 3 and the last 3 patterns) on the release's final netlists from its
# hand-off folder.
HANDOFF_PATTERNS_release-1.3 = $(BUILD)/handoff_1.3
HANDOFF_PATTERNS_release-2.1 = $(BUILD)/handoff_2.1
HANDOFF_VIEWS_release-1.3 = $(BUILD)/handoff_1.2
HANDOFF_VIEWS_release-2.1 = $(BUILD)/handoff_b2
HANDOFF_VIEWS_TARGET_release-1.3 = handoff-1.2
HANDOFF_VIEWS_TARGET_release-2.1 = handoff-b2
PATTERN_LANE_release-1.3 = rmi_lane
PATTERN_LANE_release-2.1 = rmi_lane_b2
# Releases 1.4 and 2.2 as releases 1.3 and 2.1, beside the views of ECO 3's tops (eco/eco3.mk)
HANDOFF_PATTERNS_release-1.4 = $(BUILD)/handoff_1.4_patterns
HANDOFF_PATTERNS_release-2.2 = $(BUILD)/handoff_2.2_patterns
HANDOFF_VIEWS_release-1.4 = $(BUILD)/handoff_1.4
HANDOFF_VIEWS_release-2.2 = $(BUILD)/handoff_2.2
HANDOFF_VIEWS_TARGET_release-1.4 = handoff-views-1.4
HANDOFF_VIEWS_TARGET_release-2.2 = handoff-views-2.2
PATTERN_LANE_release-1.4 = rmi_lane
PATTERN_LANE_release-2.2 = rmi_lane_b2
HANDOFF_SERIAL_SELECT = --chain-test --first 3 --last 3

handoff_pattern_files = PRODUCT=$(1) ROOT=. BUILD=$(BUILD) PATTERN_DIR=$(HANDOFF_PATTERNS_$(1)) \
  SERIAL_STIL=$(HANDOFF_PATTERNS_$(1))/$(PATTERN_TOP_$(1))_stuck_at.stil \
  SERIAL_TABLE=$(HANDOFF_PATTERNS_$(1))/$(PATTERN_TOP_$(1))_stuck_at.txt \
  SERIAL_TOP_NETLIST=$(HANDOFF_VIEWS_$(1))/$(PATTERN_TOP_$(1)).v \
  SERIAL_LANE_NETLIST=$(HANDOFF_VIEWS_$(1))/$(PATTERN_LANE_$(1)).v \
  SERIAL_CHAINS=$(HANDOFF_PATTERNS_$(1))/$(PATTERN_TOP_$(1)).chains \
  SERIAL_DIR=$(BUILD)/handoff_patterns_work/$(1) 'SERIAL_ZERO_SELECT=$(HANDOFF_SERIAL_SELECT)'

# make handoff hands off the released products, releases 1.4 and 2.2. Releases 1.3 and 2.1 stay
# available on their own, once make signoff-patterns-1.3-2.1 has built their patterns.
.PHONY: handoff-1.3 handoff-2.1
handoff-1.3: handoff-patterns-release-1.3
handoff-2.1: handoff-patterns-release-2.1
.PHONY: handoff-1.4 handoff-2.2
handoff-1.4: handoff-patterns-release-1.4
handoff-2.2: handoff-patterns-release-2.2
handoff: handoff-1.4 handoff-2.2

.PHONY: $(addprefix handoff-patterns-,$(PRODUCTS))
$(addprefix handoff-patterns-,$(PRODUCTS)): handoff-patterns-%: $$(HANDOFF_VIEWS_TARGET_$$*) $(PATTERNS)/%/coverage.txt
	rm -rf $(HANDOFF_PATTERNS_$*) $(BUILD)/handoff_patterns_work/$*
	mkdir -p $(HANDOFF_PATTERNS_$*) $(BUILD)/handoff_patterns_work/$*
	cp $(PATTERNS)/$*/patterns.stil $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*)_stuck_at.stil
	cp $(PATTERNS)/$*/patterns.txt $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*)_stuck_at.txt
	cp $(PATTERNS)/$*/faults.txt $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*)_stuck_at_faults.txt
	cp $(PATTERNS)/$*/coverage.txt $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*)_stuck_at_coverage.txt
	cp $(PATTERN_CHAINS_$*) $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*).chains
	cp patterns/$*.tester $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*).tester
	cmp $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*).chains $(HANDOFF_VIEWS_$*)/$(PATTERN_TOP_$*).chains
	cd $(HANDOFF_VIEWS_$*) && sha256sum $$(ls | LC_ALL=C sort) > $(abspath $(HANDOFF_PATTERNS_$*))/views.sha256
	test $$(wc -l < $(HANDOFF_PATTERNS_$*)/views.sha256) -gt 30
	$(STIL_TABLE_CHECK) --stil $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*)_stuck_at.stil \
	  --table $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*)_stuck_at.txt --chains $(HANDOFF_PATTERNS_$*)/$(PATTERN_TOP_$*).chains \
	  > $(BUILD)/handoff_patterns_work/$*/stil_table.log 2>&1 || { cat $(BUILD)/handoff_patterns_work/$*/stil_table.log; exit 1; }
	cat $(BUILD)/handoff_patterns_work/$*/stil_table.log
	$(PATTERN_SERIAL) $(call handoff_pattern_files,$*) serial-zero
	@echo "handoff $*: patterns, fault list, coverage, chain file (equal to the release's) and tester model in $(HANDOFF_PATTERNS_$*)"
