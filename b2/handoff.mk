# Derivative B2: hand-off views of rmi_lane_b2 and ascella_rmi_b2 (handoff-b2)

# The lane is the flow variant ring and the top the hold ECO's variant, as sign-off reads them.
# The views themselves are built by b2/handoff_views.mk inside the flow's make. Every run starts
# afresh.
HANDOFF_B2 ?= $(BUILD)/handoff_b2
HANDOFF_B2_WORK ?= $(BUILD)/handoff_b2_work
HANDOFF_B2_JOBS ?= 2
HANDOFF_B2_LANE = $(HANDOFF_RESULTS)/rmi_lane_b2/ring
HANDOFF_B2_TOP = $(HANDOFF_RESULTS)/ascella_rmi_b2/hold

.PHONY: handoff-b2
handoff-b2: layouts-b2
	rm -rf $(HANDOFF_B2) $(HANDOFF_B2_WORK)
	mkdir -p $(HANDOFF_B2) $(HANDOFF_B2_WORK)
	for kind in odb def gds; do \
	  cp $(HANDOFF_B2_LANE)/6_final.$$kind $(HANDOFF_B2)/rmi_lane_b2.$$kind || exit 1; \
	  cp $(HANDOFF_B2_TOP)/6_final.$$kind $(HANDOFF_B2)/ascella_rmi_b2.$$kind || exit 1; \
	done

	python3 scripts/pin_order.py $(HANDOFF_B2)/rmi_lane_b2.def > $(HANDOFF_B2)/rmi_lane_b2.pins
	python3 scripts/pin_order.py --taps $(HANDOFF_B2)/ascella_rmi_b2.def > $(HANDOFF_B2)/ascella_rmi_b2.pins

	ODB_FILE=$(HANDOFF_B2_LANE)/6_final.odb CHAIN_FILE=$(HANDOFF_B2)/rmi_lane_b2.chains \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/scan/write_chains.tcl > $(HANDOFF_B2_WORK)/rmi_lane_b2.chains.log 2>&1 \
	  || { tail -5 $(HANDOFF_B2_WORK)/rmi_lane_b2.chains.log; exit 1; }
	ODB_FILE=$(HANDOFF_B2_TOP)/6_final.odb CHAIN_FILE=$(HANDOFF_B2)/ascella_rmi_b2.chains \
	  LANE_CHAIN_FILE=$(HANDOFF_B2)/rmi_lane_b2.chains $(OPENROAD_EXE) -exit -no_init -threads 4 \
	  flow/scan/write_chains.tcl > $(HANDOFF_B2_WORK)/ascella_rmi_b2.chains.log 2>&1 \
	  || { tail -5 $(HANDOFF_B2_WORK)/ascella_rmi_b2.chains.log; exit 1; }

	$(MAKE) --no-print-directory -C flow -f Makefile -f $(abspath b2/handoff_views.mk) -j $(HANDOFF_B2_JOBS) \
	  WORK=$(abspath $(HANDOFF_SOURCE)) HANDOFF_B2_DIR=$(abspath $(HANDOFF_B2)) \
	  HANDOFF_B2_WORK=$(abspath $(HANDOFF_B2_WORK)) handoff-b2-views handoff-b2-check
	test $$(grep -c '^ *rmi_lane_b2 ' $(HANDOFF_B2)/ascella_rmi_b2.v) -eq 4

# The view check must fail on a fast view of the top that carries the slow corner's timing
# (the slow view renamed), and name the bus inputs' hold first.
	mkdir -p $(HANDOFF_B2_WORK)/bad
	sed 's/^library *( *ascella_rmi_b2_slow *)/library (ascella_rmi_b2_fast)/' $(HANDOFF_B2)/ascella_rmi_b2_slow.lib \
	  > $(HANDOFF_B2_WORK)/bad/ascella_rmi_b2_fast.lib
	! cmp -s $(HANDOFF_B2)/ascella_rmi_b2_slow.lib $(HANDOFF_B2_WORK)/bad/ascella_rmi_b2_fast.lib
	! python3 scripts/check_views.py --view $(HANDOFF_B2_WORK)/bad/ascella_rmi_b2_fast.lib \
	  $(foreach mode,flow func shift,--report $(HANDOFF_B2_WORK)/ascella_rmi_b2_fast_$(mode).ports) \
	  > $(HANDOFF_B2_WORK)/bad/views.log
	head -6 $(HANDOFF_B2_WORK)/bad/views.log
	grep -q "FAIL bus_in\[0\]: hold from clk rise" $(HANDOFF_B2_WORK)/bad/views.log

# Figures of the integration notes' B2 section
# integration_figures.py names the lane's master, so B2 runs a copy with b2/integration_figures.patch
# applied. The drop figures come from our own runs of the final layouts (final-b2).
INTEGRATION_B2_SRC = $(BUILD)/b2/handoff_src
INTEGRATION_B2_TOP_SIGNOFF ?= $(B2_FINAL_TOP_SIGNOFF)
INTEGRATION_FIGURES_B2 = PYTHONPATH=scripts python3 $(INTEGRATION_B2_SRC)/scripts/integration_figures.py \
  --def $(B2_FINAL_TOP_DEF) --top-report $(INTEGRATION_B2_TOP_SIGNOFF)/report.json \
  --timing $(INTEGRATION_B2_TOP_SIGNOFF)/timing --lane-report $(B2_FINAL_LANE_SIGNOFF)/report.json \
  --taps-report $(B2_FINAL_DIR)/ascella_rmi_b2_taps/report.json \
  --shift-report $(B2_FINAL_DIR)/ascella_rmi_b2_shift/report.json \
  --taps-config $(B2_FINAL_DIR)/variants/ascella_rmi_b2_taps.toml

$(INTEGRATION_B2_SRC)/patch.sha: b2/integration_figures.patch scripts/integration_figures.py
	rm -rf $(INTEGRATION_B2_SRC)
	mkdir -p $(INTEGRATION_B2_SRC)
	cp --parents scripts/integration_figures.py $(INTEGRATION_B2_SRC)/
	patch -p1 -s -d $(INTEGRATION_B2_SRC) < b2/integration_figures.patch
	sha256sum b2/integration_figures.patch scripts/integration_figures.py > $@

.PHONY: integration-figures-b2 integration-figures-b2-bad
integration-figures-b2: $(INTEGRATION_B2_SRC)/patch.sha
	$(INTEGRATION_FIGURES_B2)

# The same against release 1.1's five-tap report without its VSS item, where it must fail
integration-figures-b2-bad: $(INTEGRATION_B2_SRC)/patch.sha
	output=$$($(INTEGRATION_FIGURES_B2) --taps-report tests/cases/integration_bad_taps.json 2>&1); status=$$?; \
	echo "$$output" | tail -1; \
	test $$status -ne 0 && echo "$$output" | grep -q "has no item drop/VSS"
