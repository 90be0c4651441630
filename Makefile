# ascella-rmi: model, synthesis, layout, checks and sign-off
#
#   make ci         what continuous integration runs (about 17 minutes; it aims at 20)
#   make signoff    every level from a clean checkout to GDS, then the sign-off command, our own
#                   checks and the scan patterns of releases 1.4 and 2.2 (ECO 3 on the tops of
#                   release 1.2 and release 2.0)
#   make handoff    the hand-off of releases 1.4 and 2.2, views and patterns (the earlier
#                   releases' stay as make handoff-1.1, handoff-1.2, handoff-b2, handoff-1.3 and
#                   handoff-2.1, the last two after make signoff-patterns-1.3-2.1)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PYTHONDONTWRITEBYTECODE := 1

BUILD := build
CI_OUT := $(BUILD)/ci
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW := $(MAKE) --no-print-directory -C flow WORK=$(FLOW_WORK)
LANE_PLACED := $(FLOW_WORK)/results/ihp-sg13g2/rmi_lane/base
TOP_PLACED := $(FLOW_WORK)/results/ihp-sg13g2/ascella_rmi/base

# The released top is ECO 1's layout (flow variant eco1) with its own sign-off run; our own
# checks and the hand-off read it. Release 1.0's top stays available as signoff-ascella_rmi.
RELEASE_TOP_VARIANT := eco1
FINAL_TOP_SIGNOFF := $(BUILD)/signoff/ascella_rmi-eco1
FINAL_TOP_CONFIG := signoff/ascella_rmi_eco1.toml
FINAL_TOP_DEF := $(BUILD)/eco1/final.def
FINAL_TOP_GDS := $(BUILD)/eco1/final.gds
FINAL_IDCODE := 20A51001
FINAL_RTL_DESIGN := $(BUILD)/eco1/ascella_rmi.json
TIMED_IDCODE := 20A51001
TIMED_CHAINS := $(abspath $(BUILD))/flow/results/ihp-sg13g2/ascella_rmi/$(RELEASE_TOP_VARIANT)/6_final.chains

# Tool-specific rules: synthesis, equivalence and the own simulations
include tools/synth.mk
include tools/equiv.mk
include tools/flow.mk
include tools/final_sim.mk
include tools/timing_sim.mk
include scripts/final_checks.mk
include b2/bench.mk
include scripts/final_checks_b2.mk
include scripts/routed_noise.mk
include tools/final_sim_b2.mk
include tools/timed_sim_b2.mk
include b2/handoff.mk
include patterns/patterns.mk

.PHONY: all ci lane-scan-check top-scan-check final-scan final-scan-check final-shift picture handoff layouts signoff-rmi_lane signoff-ascella_rmi lane-ci-checks model-check cases-check function-rmi_lane function-ascella_rmi \
  lane-place top-place floorplan-check early-rmi_lane early-ascella_rmi signoff handoff-bad-inputs

all: ci

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when their
# content changes, so a touched but unchanged file redoes nothing.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:
.PRECIOUS: $(BUILD)/stamps/%.sha

# Reference model
model-check:
	python3 model/check_model.py

# ECO 1's patched model
model-check-eco1: eco1-src
	python3 $(ECO1_SRC)/model/check_model.py

# The committed vectors must be what the generator writes
cases-check:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r -q -x 'floorplan_*' -x 'integration_*' -x 'ci_*' -x 'chains_*' -x 'scan_*' -x 'final_*' -x 'views_*' -x 'eco1_*' -x 'b2_*' tests/cases $(BUILD)/cases

# Sign-off's function checks on the sources
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
function-rmi_lane:
	signoff run signoff/rmi_lane.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/rmi_lane-function
function-ascella_rmi:
	signoff run signoff/ascella_rmi.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/ascella_rmi-function
function-ascella_rmi-eco1: eco1-src
	signoff run signoff/ascella_rmi_eco1.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/ascella_rmi-eco1-function

# Layout through placement
lane-place: build/rmi_lane/synth.v
	$(FLOW) lane-place
# The top is placed against the routed lane's views, as in make layouts, so that CI's checks
# of the placed top see the same placement as the final layout.
top-place: build/rmi_lane/synth.v build/ascella_rmi/synth.v
	$(FLOW) lane-final lane-abstract
	$(FLOW) top-place

floorplan-check:
	$(FLOW) lane-check top-check

# The placed chains of each level against the scan targets
lane-scan-check: lane-place
	$(FLOW) lane-scan-check SCAN_STAGE=3_place

top-scan-check: top-place
	$(FLOW) top-scan-check SCAN_STAGE=3_place

# Constraints matched and complete, macros legal, supplies connected, on the placed lane
lane-ci-checks: lane-place
	$(FLOW) lane-run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks

# Constraints and taps of each placed level before routing
early-rmi_lane: lane-place
	$(FLOW) $(LANE_PLACED)/3_place.def
	signoff run signoff/rmi_lane.toml --early $(LANE_PLACED)/3_place.def --out $(CI_OUT)/rmi_lane-early
# The top's placed DEF needs the routed lane's views, so CI holds the top's synthesized
# netlist to its constraints instead.
early-ascella_rmi: build/ascella_rmi/synth.v
	signoff run signoff/ascella_rmi.toml --early build/ascella_rmi/synth.v --out $(CI_OUT)/ascella_rmi-early

ci: model-check model-check-eco1 cases-check function-rmi_lane function-ascella_rmi function-ascella_rmi-eco1 lane-place lane-ci-checks \
  equiv-lane-place top-place floorplan-check lane-scan-check top-scan-check early-rmi_lane early-ascella_rmi

# Every level from its netlist to GDS and views, then the sign-off command at each level,
# the lane first, since the top's levels check reads the lane's report
layouts: build/rmi_lane/synth.v build/ascella_rmi/synth.v
	$(FLOW) lane-final lane-abstract
	$(FLOW) top-final

signoff-rmi_lane:
	signoff run signoff/rmi_lane.toml --record
signoff-ascella_rmi:
	signoff run signoff/ascella_rmi.toml --record

# Our own checks of the final layouts: scan chains and shift, flat timing, IR drop in
# shift, current density, TopMetal2 spacing, layout figures, reset and MBIST runs
final-scan: final-scan-check final-shift
final-scan-check:
	$(FLOW) -k lane-scan-check top-scan-check SCAN_STAGE=6_final TOP_VARIANT=$(RELEASE_TOP_VARIANT)
final-shift:
	$(FLOW) -k lane-shift top-shift SCAN_STAGE=6_final TOP_VARIANT=$(RELEASE_TOP_VARIANT)

.PHONY: signoff-ascella_rmi-eco1
signoff-ascella_rmi-eco1:
	signoff run signoff/ascella_rmi_eco1.toml --record

# Release 1.1's own sign-off, kept as a target of its own; make signoff signs off release 1.2 in
# its place and checks that release 1.1's layouts rebuild as released
.PHONY: signoff-1.1
signoff-1.1: layouts eco1
	$(MAKE) --no-print-directory signoff-rmi_lane
	$(MAKE) --no-print-directory signoff-ascella_rmi-eco1
	$(MAKE) --no-print-directory -k final-scan final-checks final-sims final-mbist-kit-sim bench-mbist-kit-sim timed-sims \
	  equiv-eco1 noise-record-1.1 routed-noise-1.1

# Hand-off views of both levels, from the layouts
# HANDOFF_SOURCE is the flow folder whose routed layouts are handed off. HANDOFF_WORK keeps the
# reports and typical parasitics that stay out of the hand-off. Every run starts afresh.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(FLOW_WORK)
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_JOBS ?= 2
HANDOFF_RESULTS = $(abspath $(HANDOFF_SOURCE))/results/ihp-sg13g2
HANDOFF_VARIANT = $$([ $$level = rmi_lane ] && echo base || echo $(RELEASE_TOP_VARIANT))
HANDOFF_CHAINS = ODB_FILE=$(HANDOFF_RESULTS)/$$level/$(HANDOFF_VARIANT)/6_final.odb CHAIN_FILE=$(HANDOFF)/$$level.chains \
  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/scan/write_chains.tcl > $(HANDOFF_WORK)/$$level.chains.log 2>&1

# Release 1.1's hand-off stays available as its own target
.PHONY: handoff-1.1
handoff-1.1: layouts eco1 handoff-bad-inputs
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	for level in rmi_lane ascella_rmi; do \
	  for kind in odb def gds; do cp $(HANDOFF_RESULTS)/$$level/$(HANDOFF_VARIANT)/6_final.$$kind $(HANDOFF)/$$level.$$kind || exit 1; done; \
	done
	python3 scripts/pin_order.py $(HANDOFF)/rmi_lane.def > $(HANDOFF)/rmi_lane.pins
	python3 scripts/pin_order.py --taps $(HANDOFF)/ascella_rmi.def > $(HANDOFF)/ascella_rmi.pins
	level=rmi_lane; $(HANDOFF_CHAINS)
	level=ascella_rmi; LANE_CHAIN_FILE=$(HANDOFF)/rmi_lane.chains $(HANDOFF_CHAINS)
	$(MAKE) --no-print-directory -C flow -j $(HANDOFF_JOBS) WORK=$(abspath $(HANDOFF_SOURCE)) \
	  HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) TOP_VARIANT=$(RELEASE_TOP_VARIANT) \
	  handoff-views handoff-check
	test $$(grep -c '^ *rmi_lane ' $(HANDOFF)/ascella_rmi.v) -eq 4

# The view check must fail on its bad input, a fast view that carries the slow clock-to-output
handoff-bad-inputs:
	mkdir -p $(BUILD)
	! python3 scripts/check_views.py --view tests/cases/views_bad_fast.lib --report tests/cases/views_bad_fast.ports \
	  > $(BUILD)/handoff_bad.log
	cat $(BUILD)/handoff_bad.log
	grep -q "FAIL mag_valid: late from clk rise" $(BUILD)/handoff_bad.log

# ECO 1: the patched copy of the sources
# The frozen design's RTL, bench and model stay as they are; the ECO's changes are the
# patches in eco/eco1, applied in name order to a copy.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
STAMP_INPUTS_eco1-src = $(ECO1_PATCHES) designs/ascella_rmi.json scripts/eco_design.py \
  $(wildcard rtl/*.v tb/*.sv tb/*/*.sv tb/*/*.v model/*.py)

.PHONY: eco1-src model-check-eco1
eco1-src: $(ECO1)/ascella_rmi.json
$(ECO1)/ascella_rmi.json: $(BUILD)/stamps/eco1-src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model designs $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py designs/ascella_rmi.json $(ECO1_SRC) > $@

# ECO 1 on the routed top, from release 1.0's layouts
.PHONY: eco1
eco1: layouts $(ECO1)/ascella_rmi/synth.v
	$(FLOW) eco-final

# The README's picture of the routed top
picture:
	klayout -zz -r flow/gds_picture.py -rd gds=$(FINAL_TOP_GDS) \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=doc/layout.png
	klayout -zz -r flow/eco/eco_picture.py -rd layout=$(FINAL_TOP_DEF) -rd prefix=eco1_ -rd png=doc/eco1_cells.png \
	  -rd lefs="$(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
	  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  RM_IHPSG13_2P_512x32_c2_bm_bist.lef) $(BUILD)/rmi_lane/rmi_lane.lef" > $(BUILD)/eco1/picture.log 2>&1
	tail -1 $(BUILD)/eco1/picture.log

# Figures of the integration notes, from the routed top and its sign-off reports
.PHONY: integration-figures integration-figures-bad
INTEGRATION_FIGURES = python3 scripts/integration_figures.py --def $(FINAL_TOP_DEF) \
  --top-report $(FINAL_TOP_SIGNOFF)/report.json --timing $(FINAL_TOP_SIGNOFF)/timing
integration-figures:
	$(INTEGRATION_FIGURES)

# The same against a five-tap drop report without its VSS item, where it must fail
integration-figures-bad:
	output=$$($(INTEGRATION_FIGURES) --taps-report tests/cases/integration_bad_taps.json 2>&1); status=$$?; \
	echo "$$output" | tail -1; \
	test $$status -ne 0 && echo "$$output" | grep -q "has no item drop/VSS"

# Derivative B2
# The memory traffic of a B2 lane pass against the reference model, the same check on
# two bad mappings, where it must fail, and B2's fault vectors against their generator
.PHONY: b2-model-check b2-model-bad b2-cases-check
b2-model-check:
	python3 model/b2_traffic.py
b2-model-bad:
	! python3 model/b2_traffic.py --seeds 1 --hypotheses 1 --flip-bit 3 --flip-layout 9
	! python3 model/b2_traffic.py --seeds 1 --hypotheses 1 --shared-address
b2-cases-check:
	rm -rf $(BUILD)/b2/cases
	python3 model/b2_traffic.py --cases $(BUILD)/b2/cases
	for file in $(BUILD)/b2/cases/*; do cmp $$file tests/cases/$${file##*/} || exit 1; done
	test $$(ls tests/cases/b2_* | wc -l) -eq $$(ls $(BUILD)/b2/cases | wc -l)

# Release 1.1's sources and scripts stay as released: their digests at the release
# commit, and a check that the work tree still has them. Make includes gain B2's
# targets and are not listed.
RELEASE_1_1 := e7226a9
RELEASE_1_1_DIGESTS := runs/release-1.1.sha256
.PHONY: release-1.1-digests release-1.1-check
release-1.1-digests:
	git ls-tree -r --name-only $(RELEASE_1_1) -- rtl tb eco constraints flow signoff designs model scripts tools \
	  | grep -v -E '(\.mk|^flow/Makefile|^tools/README\.rst|^tools/check_tools\.sh|^signoff/pending)$$' \
	  | while read -r path; do printf '%s  %s\n' "$$(git show $(RELEASE_1_1):$$path | sha256sum | cut -d' ' -f1)" "$$path"; done \
	  > $(RELEASE_1_1_DIGESTS)
release-1.1-check:
	sha256sum --check --quiet $(RELEASE_1_1_DIGESTS)
	@echo "release 1.1: $$(wc -l < $(RELEASE_1_1_DIGESTS)) files as released"

# Release 2.0's sources and scripts in the same way, at its release commit
RELEASE_2_0 := 44ed047
RELEASE_2_0_DIGESTS := runs/release-2.0.sha256
.PHONY: release-2.0-digests release-2.0-check
release-2.0-digests:
	git ls-tree -r --name-only $(RELEASE_2_0) -- rtl tb b2 eco constraints flow signoff designs model scripts tools \
	  | grep -v -E '(\.mk|^flow/Makefile|^tools/README\.rst|^tools/check_tools\.sh|^signoff/pending)$$' \
	  | while read -r path; do printf '%s  %s\n' "$$(git show $(RELEASE_2_0):$$path | sha256sum | cut -d' ' -f1)" "$$path"; done \
	  > $(RELEASE_2_0_DIGESTS)
release-2.0-check:
	sha256sum --check --quiet $(RELEASE_2_0_DIGESTS)
	@echo "release 2.0: $$(wc -l < $(RELEASE_2_0_DIGESTS)) files as released"

# Release 1.2's sources and scripts in the same way, at its release commit; releases 1.3 and
# 2.1 add their patterns without changing them
RELEASE_1_2 := 111d349
RELEASE_1_2_DIGESTS := runs/release-1.2.sha256
.PHONY: release-1.2-digests release-1.2-check
release-1.2-digests:
	git ls-tree -r --name-only $(RELEASE_1_2) -- rtl tb b2 eco constraints flow signoff designs model scripts tools \
	  | grep -v -E '(\.mk|^flow/Makefile|^tools/README\.rst|^tools/check_tools\.sh|^signoff/pending)$$' \
	  | while read -r path; do printf '%s  %s\n' "$$(git show $(RELEASE_1_2):$$path | sha256sum | cut -d' ' -f1)" "$$path"; done \
	  > $(RELEASE_1_2_DIGESTS)
release-1.2-check:
	sha256sum --check --quiet $(RELEASE_1_2_DIGESTS)
	@echo "release 1.2: $$(wc -l < $(RELEASE_1_2_DIGESTS)) files as released"

# B2's lane through placement, with its checks, its early sign-off run and equivalence
.PHONY: lane_b2-place lane_b2-ci-checks early-rmi_lane_b2 early-ascella_rmi_b2 ci-b2
LANE_B2_PLACED := $(FLOW_WORK)/results/ihp-sg13g2/rmi_lane_b2/ring
lane_b2-place: build/rmi_lane_b2/synth.v
	$(FLOW) lane_b2-place
lane_b2-ci-checks: lane_b2-place
	$(FLOW) lane_b2-ci-checks lane_b2-supply lane_b2-check lane_b2-scan-check
early-rmi_lane_b2: lane_b2-place
	$(FLOW) lane_b2-placed-def
	signoff run signoff/rmi_lane_b2.toml --early $(LANE_B2_PLACED)/3_place.def --out $(CI_OUT)/rmi_lane_b2-early
early-ascella_rmi_b2: build/ascella_rmi_b2/synth.v
	signoff run signoff/ascella_rmi_b2.toml --early build/ascella_rmi_b2/synth.v --out $(CI_OUT)/ascella_rmi_b2-early

ci-b2: release-1.1-check release-2.0-check release-1.2-check b2-model-check b2-model-bad b2-cases-check function-rmi_lane_b2 function-ascella_rmi_b2 \
  lane_b2-place lane_b2-ci-checks early-rmi_lane_b2 equiv-lane_b2-place early-ascella_rmi_b2
ci: ci-b2

# The pattern generator on its own small circuits, each fault class worked by hand
ci: atpg-cases atpg-cases-bad

# B2's lane from its netlist to GDS and views, then its sign-off run
.PHONY: layouts-b2 signoff-rmi_lane_b2
layouts-b2: build/rmi_lane_b2/synth.v build/ascella_rmi_b2/synth.v
	$(FLOW) lane_b2-final lane_b2-abstract
	$(FLOW) top_b2-final
signoff-rmi_lane_b2:
	signoff run signoff/rmi_lane_b2.toml --record
.PHONY: signoff-ascella_rmi_b2 signoff-b2
signoff-ascella_rmi_b2:
	signoff run signoff/ascella_rmi_b2.toml --record

# B2 in make signoff: both levels to GDS, the sign-off command on the lane and then the
# top, then our own checks of B2's final layouts, the runs with routed timing and the crosstalk
# check of the reset and control nets
signoff-b2: layouts-b2 b2-src
	$(MAKE) --no-print-directory signoff-rmi_lane_b2
	$(MAKE) --no-print-directory signoff-ascella_rmi_b2
	$(MAKE) --no-print-directory final-b2
	$(MAKE) --no-print-directory -k timed-sims-b2 timed-left-out-b2 timed-sim-bad-inputs-b2 noise-bound final-noise-b2 \
	  final-noise-bad-b2 routed-noise routed-noise-bad noise-bound-all-bad
# make signoff signs off the current products, releases 1.4 and 2.2, from their RTL; releases
# 1.2 and 2.0, with the patterns of releases 1.3 and 2.1, stay available as signoff-1.2,
# signoff-b2 and signoff-patterns-1.3-2.1
signoff: signoff-1.4 signoff-2.2

# Release 1.1's rebuilt layouts against those of its release run r15: the lane's DEF and
# LEF, release 1.0's routed top and the ECO'd top. The GDS files differ in their dates
# alone, so the DEFs stand for them.
.PHONY: release-1.1-layouts-check
release-1.1-layouts-check: layouts eco1
	sha256sum --check runs/r15-layouts.sha256
signoff: release-1.1-layouts-check

# B2's hand-off views (release 2.0) stay available as make handoff-b2

# Release 1.2: ECO 2 on release 1.1's routed lane and ECO'd top, metal alone
# Release 1.1's own checks run on the ECO 2 layouts with their own folders, sign-off runs and
# lane views.
ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2
ECO2_CHECK_VARS = FINAL_DIR=$(BUILD)/final-eco2 FINAL_LANE_SIGNOFF=$(BUILD)/signoff/rmi_lane-eco2 \
  FINAL_TOP_SIGNOFF=$(BUILD)/signoff/ascella_rmi-eco2 FINAL_LANE_CONFIG=signoff/rmi_lane_eco2.toml \
  FINAL_TOP_CONFIG=signoff/ascella_rmi_eco2.toml FINAL_LANE_DEF=$(BUILD)/eco2/rmi_lane/final.def \
  FINAL_TOP_DEF=$(BUILD)/eco2/ascella_rmi/final.def FINAL_LANE_LEF=$(BUILD)/eco2/rmi_lane/rmi_lane.lef \
  FINAL_TOP_GDS=$(BUILD)/eco2/ascella_rmi/final.gds FINAL_IDCODE=20A51001 FINAL_RTL_DESIGN=$(BUILD)/eco1/ascella_rmi.json \
  TIMED_DIR=$(BUILD)/timed-eco2 TIMED_IDCODE=20A51001 TIMED_CHAINS=$(ECO2_RESULTS)/ascella_rmi/eco2/6_final.chains \
  TIMED_LANE_LIB_slow=$(BUILD)/eco2/rmi_lane/rmi_lane_slow.lib TIMED_LANE_LIB_fast=$(BUILD)/eco2/rmi_lane/rmi_lane_fast.lib \
  'FINAL_DENSITY=python3 scripts/check_current_density_vias.py --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef'

ECO2_START_DEF_rmi_lane = $(BUILD)/rmi_lane/final.def
ECO2_FINAL_DEF_rmi_lane = $(BUILD)/eco2/rmi_lane/final.def
ECO2_NETS_rmi_lane = flow/eco2/rmi_lane_nets.txt
ECO2_START_DEF_ascella_rmi = $(BUILD)/eco1/final.def
ECO2_FINAL_DEF_ascella_rmi = $(BUILD)/eco2/ascella_rmi/final.def
ECO2_NETS_ascella_rmi = flow/eco2/ascella_rmi_nets.txt
include scripts/eco2_wiring.mk
ECO2_OLD_GDS_rmi_lane = $(BUILD)/rmi_lane/final.gds
ECO2_NEW_GDS_rmi_lane = $(BUILD)/eco2/rmi_lane/final.gds
ECO2_OLD_GDS_ascella_rmi = $(BUILD)/eco1/final.gds
ECO2_NEW_GDS_ascella_rmi = $(BUILD)/eco2/ascella_rmi/final.gds
ECO2_LANE_GDS = $(FLOW_WORK)/views/rmi_lane_eco2/rmi_lane.gds
include scripts/eco2_xor.mk

.PHONY: eco2 signoff-rmi_lane-eco2 signoff-ascella_rmi-eco2 signoff-1.2 final-1.2 eco2-netlists eco2-netlists-bad
eco2: layouts eco1
	$(FLOW) eco2-final

signoff-rmi_lane-eco2:
	signoff run signoff/rmi_lane_eco2.toml --record
signoff-ascella_rmi-eco2:
	signoff run signoff/ascella_rmi_eco2.toml --record

# A metal-only ECO keeps the netlists: each level's final netlist equals release 1.1's, as the
# layout writes them
eco2-netlists: eco2
	cmp $(ECO2_RESULTS)/rmi_lane/base/6_final.v $(ECO2_RESULTS)/rmi_lane/eco2/6_final.v
	cmp $(ECO2_RESULTS)/ascella_rmi/eco1/6_final.v $(ECO2_RESULTS)/ascella_rmi/eco2/6_final.v
	@echo "eco2 netlists: both levels equal release 1.1's"
eco2-netlists-bad: eco2
	mkdir -p $(BUILD)/eco2/bad
	sed '0,/ \.A(/s// .B(/' $(ECO2_RESULTS)/rmi_lane/eco2/6_final.v > $(BUILD)/eco2/bad/rmi_lane.v
	! cmp -s $(ECO2_RESULTS)/rmi_lane/base/6_final.v $(BUILD)/eco2/bad/rmi_lane.v

final-1.2: eco2
	status=0; \
	$(FLOW) -k eco2-scan-check eco2-shift || status=1; \
	$(MAKE) --no-print-directory -k $(ECO2_CHECK_VARS) final-checks final-sims final-mbist-kit-sim bench-mbist-kit-sim \
	  timed-sims final-bad-inputs || status=1; \
	$(MAKE) --no-print-directory -k eco2-netlists eco2-netlists-bad eco2-wiring eco2-wiring-bad eco2-xor eco2-xor-bad \
	  routed-noise-1.2 || status=1; \
	exit $$status

signoff-1.2: eco2
	$(MAKE) --no-print-directory signoff-rmi_lane-eco2
	$(MAKE) --no-print-directory signoff-ascella_rmi-eco2
	$(MAKE) --no-print-directory -k final-1.2

# Release 1.2's hand-off views, from ECO 2's layouts and release 1.2's lane views
# The netlists and the lane's LEF must equal release 1.1's, which a metal-only ECO keeps, and the
# mask layers that differ from release 1.1 come from the XOR.
HANDOFF_1_2 ?= $(BUILD)/handoff_1.2
HANDOFF_1_2_WORK ?= $(BUILD)/handoff_1.2_work
HANDOFF_1_2_CHAINS = ODB_FILE=$(HANDOFF_RESULTS)/$$level/eco2/6_final.odb CHAIN_FILE=$(HANDOFF_1_2)/$$level.chains \
  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/scan/write_chains.tcl > $(HANDOFF_1_2_WORK)/$$level.chains.log 2>&1

.PHONY: handoff-1.2
handoff-1.2: eco2 handoff-bad-inputs eco2-xor
	rm -rf $(HANDOFF_1_2) $(HANDOFF_1_2_WORK)
	mkdir -p $(HANDOFF_1_2) $(HANDOFF_1_2_WORK)
	for level in rmi_lane ascella_rmi; do \
	  for kind in odb def gds; do cp $(HANDOFF_RESULTS)/$$level/eco2/6_final.$$kind $(HANDOFF_1_2)/$$level.$$kind || exit 1; done; \
	  cp $(BUILD)/eco2/xor/$$level.txt $(HANDOFF_1_2)/$$level.mask_layers.txt || exit 1; \
	done
	python3 scripts/pin_order.py $(HANDOFF_1_2)/rmi_lane.def > $(HANDOFF_1_2)/rmi_lane.pins
	python3 scripts/pin_order.py --taps $(HANDOFF_1_2)/ascella_rmi.def > $(HANDOFF_1_2)/ascella_rmi.pins
	level=rmi_lane; $(HANDOFF_1_2_CHAINS)
	level=ascella_rmi; LANE_CHAIN_FILE=$(HANDOFF_1_2)/rmi_lane.chains $(HANDOFF_1_2_CHAINS)
	$(MAKE) --no-print-directory -C flow -j $(HANDOFF_JOBS) WORK=$(abspath $(HANDOFF_SOURCE)) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_1_2)) HANDOFF_WORK=$(abspath $(HANDOFF_1_2_WORK)) TOP_VARIANT=eco2 \
	  LANE_VIEWS=$(abspath $(FLOW_WORK))/views/rmi_lane_eco2 LANE_HANDOFF_VARIANT=eco2 handoff-views handoff-check
	test $$(grep -c '^ *rmi_lane ' $(HANDOFF_1_2)/ascella_rmi.v) -eq 4
	cmp $(HANDOFF_1_2)/rmi_lane.lef $(BUILD)/rmi_lane/rmi_lane.lef
	cmp $(HANDOFF_1_2)/rmi_lane.v $(FLOW_WORK)/views/rmi_lane/rmi_lane.v
	ODB_FILE=$(HANDOFF_RESULTS)/ascella_rmi/eco1/6_final.odb VERILOG_FILE=$(HANDOFF_1_2_WORK)/release_1.1_ascella_rmi.v \
	  SPEF_STEM=$(HANDOFF_1_2_WORK)/release_1.1_ascella_rmi $(OPENROAD_EXE) -exit -no_init -threads 4 \
	  flow/handoff_layout.tcl > $(HANDOFF_1_2_WORK)/release_1.1_ascella_rmi.log 2>&1
	cmp $(HANDOFF_1_2)/ascella_rmi.v $(HANDOFF_1_2_WORK)/release_1.1_ascella_rmi.v
	@echo "handoff 1.2: netlists of both levels and the lane's LEF equal release 1.1's"

# Picture of the top's west middle channel, release 1.1 above and release 1.2 below, with the
# shields and stubs that ECO 2 adds in blue
.PHONY: picture-eco2
picture-eco2:
	klayout -zz -r flow/eco2/picture.py -rd before=$(BUILD)/eco1/final.gds -rd after=$(BUILD)/eco2/ascella_rmi/final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd box=100,1202,150,1222 -rd png=doc/eco2_west_channel.png

# Stuck-at patterns of both products and their checks, after the sign-off of the layouts whose
# files they read and leave as they are: releases 1.4 and 2.2 in make signoff, and releases 1.3
# and 2.1 from releases 1.2 and 2.0. PATTERN_JOBS checks run side by side (the generator keeps
# its own pinned thread count); the longest go first.
PATTERN_JOBS ?= 4
PATTERN_SIGNOFF = $(MAKE) --no-print-directory -k -j $(PATTERN_JOBS) \
  $(foreach product,$(1),pattern-inject-$(product) pattern-timed-$(product)) \
  $(foreach product,$(1),pattern-serial-$(product) pattern-table-$(product)) \
  $(foreach product,$(1),patterns-rerun-$(product))
.PHONY: signoff-patterns signoff-patterns-1.3-2.1
signoff-patterns:
	$(call PATTERN_SIGNOFF,release-2.2 release-1.4)
signoff-patterns-1.3-2.1:
	$(call PATTERN_SIGNOFF,release-2.1 release-1.3)
signoff: signoff-patterns

# Releases 1.4 and 2.2: ECO 3 on the routed tops of releases 1.2 and 2.0
include eco/eco3.mk

.PHONY: eco3 signoff-ascella_rmi-eco3 signoff-ascella_rmi_b2-eco3 final-1.4 final-2.2 signoff-1.4 signoff-2.2
eco3: eco2 layouts-b2 build/eco3/ascella_rmi/synth.v build/eco3/ascella_rmi_b2/synth.v
	$(FLOW) eco3-top eco3-top-b2

signoff-ascella_rmi-eco3:
	signoff run signoff/ascella_rmi_eco3.toml --record
signoff-ascella_rmi_b2-eco3:
	signoff run signoff/ascella_rmi_b2_eco3.toml --record

# Our own checks of release 1.4, as of release 1.2 with ECO 3's top
ECO3_CHECK_VARS = FINAL_DIR=$(BUILD)/final-eco3 FINAL_LANE_SIGNOFF=$(BUILD)/signoff/rmi_lane-eco2 \
  FINAL_TOP_SIGNOFF=$(BUILD)/signoff/ascella_rmi-eco3 FINAL_LANE_CONFIG=signoff/rmi_lane_eco2.toml \
  FINAL_TOP_CONFIG=signoff/ascella_rmi_eco3.toml FINAL_LANE_DEF=$(BUILD)/eco2/rmi_lane/final.def \
  FINAL_TOP_DEF=$(BUILD)/eco3/ascella_rmi/final.def FINAL_LANE_LEF=$(BUILD)/eco2/rmi_lane/rmi_lane.lef \
  FINAL_TOP_GDS=$(BUILD)/eco3/ascella_rmi/final.gds FINAL_IDCODE=20A51001 FINAL_RTL_DESIGN=$(BUILD)/eco3/ascella_rmi.json \
  TIMED_DIR=$(BUILD)/timed-eco3 TIMED_IDCODE=20A51001 TIMED_CHAINS=$(ECO2_RESULTS)/ascella_rmi/eco3/6_final.chains \
  TIMED_LANE_LIB_slow=$(BUILD)/eco2/rmi_lane/rmi_lane_slow.lib TIMED_LANE_LIB_fast=$(BUILD)/eco2/rmi_lane/rmi_lane_fast.lib \
  'FINAL_DENSITY=python3 scripts/check_current_density_vias.py --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef' \
  'TIMED_VERDICT=bash tools/timed_verdict_settle.sh'

final-1.4: eco3
	status=0; \
	$(FLOW) -k eco3-scan-check eco3-shift eco3-timing-bad || status=1; \
	$(MAKE) --no-print-directory -k $(ECO3_CHECK_VARS) final-checks final-sims final-mbist-kit-sim bench-mbist-kit-sim \
	  timed-sims final-bad-inputs || status=1; \
	$(MAKE) --no-print-directory -k equiv-eco3 equiv-eco3-bad routed-noise-1.4 || status=1; \
	exit $$status

signoff-1.4: eco3
	$(MAKE) --no-print-directory signoff-rmi_lane-eco2
	$(MAKE) --no-print-directory signoff-ascella_rmi-eco3
	$(MAKE) --no-print-directory -k final-1.4

# Release 2.2's own checks, as release 2.0's with ECO 3's top
ECO3_B2_VARS = B2_FINAL_DIR=$(BUILD)/eco3/final_b2 B2_FINAL_TOP_SIGNOFF=$(BUILD)/signoff/ascella_rmi_b2-eco3 \
  B2_FINAL_TOP_CONFIG=signoff/ascella_rmi_b2_eco3.toml B2_FINAL_TOP_DEF=$(BUILD)/eco3/ascella_rmi_b2/final.def \
  B2_FINAL_TOP_GDS=$(BUILD)/eco3/ascella_rmi_b2/final.gds B2_FINAL_TOP_VARIANT=eco3 \
  B2_RTL_DESIGN=$(BUILD)/eco3/ascella_rmi_b2.json B2_TIMED_DIR=$(BUILD)/eco3/timed_b2 \
  'TIMED_VERDICT=bash tools/timed_verdict_settle.sh'

final-2.2: eco3
	status=0; \
	$(MAKE) --no-print-directory $(ECO3_B2_VARS) final-b2 || status=1; \
	$(MAKE) --no-print-directory -k $(ECO3_B2_VARS) timed-sims-b2 timed-left-out-b2 timed-sim-bad-inputs-b2 \
	  timed-verdict-settle-bad-b2 || status=1; \
	$(MAKE) --no-print-directory -k equiv-eco3-b2 equiv-eco3-b2-bad routed-noise-2.2 || status=1; \
	exit $$status

signoff-2.2: eco3
	$(MAKE) --no-print-directory signoff-rmi_lane_b2
	$(MAKE) --no-print-directory signoff-ascella_rmi_b2-eco3
	$(MAKE) --no-print-directory -k final-2.2
