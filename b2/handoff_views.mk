# B2 hand-off views, read by make after flow/Makefile (handoff-b2-views, handoff-b2-check)

HANDOFF_B2_DIR ?= $(ROOT)/build/handoff_b2
HANDOFF_B2_WORK ?= $(ROOT)/build/handoff_b2_work

HANDOFF_B2_LANE_VIEWS = $(HANDOFF_B2_DIR)/rmi_lane_b2.lef $(HANDOFF_CORNERS:%=$(HANDOFF_B2_DIR)/rmi_lane_b2_%.lib)
HANDOFF_B2_TOP_VIEWS = $(HANDOFF_B2_DIR)/ascella_rmi_b2.lef $(HANDOFF_CORNERS:%=$(HANDOFF_B2_DIR)/ascella_rmi_b2_%.lib)
HANDOFF_B2_VIEWS = $(HANDOFF_B2_LANE_VIEWS) $(HANDOFF_B2_TOP_VIEWS) \
  $(foreach level,rmi_lane_b2 ascella_rmi_b2,$(HANDOFF_B2_DIR)/$(level).v $(HANDOFF_B2_DIR)/$(level)_slow.spef \
    $(HANDOFF_B2_DIR)/$(level)_fast.spef) \
  $(LANE_HANDOFF_MODES:%=$(HANDOFF_B2_DIR)/rmi_lane_b2_%.sdc) $(TOP_HANDOFF_MODES:%=$(HANDOFF_B2_DIR)/ascella_rmi_b2_%.sdc)
HANDOFF_B2_REPORTS = $(foreach level,rmi_lane_b2 ascella_rmi_b2,$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_REPORT_MODES:%=$(HANDOFF_B2_WORK)/$(level)_$(corner)_%.ports)))

# Sessions log into the work folder, so that the flow's own logs and reports stay as the
# layout run left them. The top is the hold ECO's variant (release 2.0), or ECO 3's (release 2.2)
# with HANDOFF_B2_VARIANT=eco3, and reads the lane's hand-off views.
HANDOFF_B2_VARIANT ?= hold
LANE_B2_HANDOFF_FLOW = $(LANE_B2_FLOW) LOG_DIR=$(HANDOFF_B2_WORK)/logs/rmi_lane_b2 \
  REPORTS_DIR=$(HANDOFF_B2_WORK)/reports/rmi_lane_b2 OBJECTS_DIR=$(HANDOFF_B2_WORK)/objects/rmi_lane_b2
TOP_B2_HANDOFF_FLOW = $(TOP_B2_FLOW) FLOW_VARIANT=$(HANDOFF_B2_VARIANT) LANE_B2_VIEWS=$(HANDOFF_B2_DIR) \
  LOG_DIR=$(HANDOFF_B2_WORK)/logs/ascella_rmi_b2 REPORTS_DIR=$(HANDOFF_B2_WORK)/reports/ascella_rmi_b2 \
  OBJECTS_DIR=$(HANDOFF_B2_WORK)/objects/ascella_rmi_b2

.PHONY: handoff-b2-views handoff-b2-check
handoff-b2-views: $(HANDOFF_B2_VIEWS)

# Lane views and parasitics
# The lane's abstract and timing views are the ones the top was laid out with. They must be
# the routed lane's own, so that a top placed against an unrouted lane is never handed off.
$(HANDOFF_B2_LANE_VIEWS) $(HANDOFF_B2_WORK)/rmi_lane_b2_typ.spef &:
	mkdir -p $(HANDOFF_B2_DIR) $(HANDOFF_B2_WORK)
	for file in $(notdir $(HANDOFF_B2_LANE_VIEWS)); do \
	  cmp $(LANE_B2_VIEWS)/$$file $(LANE_B2_ROUTED_VIEWS)/$$file && cp $(LANE_B2_VIEWS)/$$file $(HANDOFF_B2_DIR) || exit 1; \
	done
	cp $(HANDOFF_CORNERS:%=$(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2_%.spef) $(HANDOFF_B2_WORK)
	cp $(LANE_B2_ROUTED_VIEWS)/rmi_lane_b2.v $(HANDOFF_B2_DIR)

# Top netlist and parasitics
$(HANDOFF_B2_WORK)/ascella_rmi_b2_typ.spef: $(FLOW_DIR)/handoff_layout.tcl
	mkdir -p $(@D) $(HANDOFF_B2_DIR)
	ODB_FILE=$(RESULTS)/ascella_rmi_b2/$(HANDOFF_B2_VARIANT)/6_final.odb VERILOG_FILE=$(HANDOFF_B2_DIR)/ascella_rmi_b2.v \
	  SPEF_STEM=$(HANDOFF_B2_WORK)/ascella_rmi_b2 $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) \
	  $(FLOW_DIR)/handoff_layout.tcl > $(HANDOFF_B2_WORK)/ascella_rmi_b2_layout.log 2>&1 \
	  || { tail -5 $(HANDOFF_B2_WORK)/ascella_rmi_b2_layout.log; exit 1; }

$(HANDOFF_B2_DIR)/%.v: $(HANDOFF_B2_WORK)/%_typ.spef
	test -s $@
$(HANDOFF_B2_DIR)/%_slow.spef $(HANDOFF_B2_DIR)/%_fast.spef &: $(HANDOFF_B2_WORK)/%_typ.spef
	cp $(HANDOFF_B2_WORK)/$*_slow.spef $(HANDOFF_B2_WORK)/$*_fast.spef $(@D)

# Top abstract and timing views
$(HANDOFF_B2_DIR)/ascella_rmi_b2_%.lib: $(HANDOFF_B2_WORK)/ascella_rmi_b2_typ.spef $(HANDOFF_B2_LANE_VIEWS) \
  $(FLOW_DIR)/handoff_views.tcl
	$(TOP_B2_HANDOFF_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/handoff_views.tcl SIGNOFF_MODE=flow VIEW_CORNER=$* \
	  VIEW_DIR=$(@D) VIEW_PARASITICS=$(HANDOFF_B2_WORK)/ascella_rmi_b2 RUN_LOG_NAME_STEM=handoff_views_$* \
	  > $(HANDOFF_B2_WORK)/ascella_rmi_b2_$*_views.log
	test -s $@
$(HANDOFF_B2_DIR)/ascella_rmi_b2.lef: $(HANDOFF_B2_WORK)/ascella_rmi_b2_typ.spef $(HANDOFF_B2_LANE_VIEWS) \
  $(FLOW_DIR)/handoff_views.tcl
	$(TOP_B2_HANDOFF_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/handoff_views.tcl SIGNOFF_MODE=flow VIEW_CORNER=typ \
	  VIEW_ABSTRACT=1 VIEW_DIR=$(@D) VIEW_PARASITICS=$(HANDOFF_B2_WORK)/ascella_rmi_b2 \
	  RUN_LOG_NAME_STEM=handoff_abstract > $(HANDOFF_B2_WORK)/ascella_rmi_b2_abstract.log
	test -s $@

# Constraints of each mode, written and read back by release 1.1's recipe
$(HANDOFF_B2_DIR)/%.sdc: HANDOFF_WORK = $(HANDOFF_B2_WORK)
$(HANDOFF_B2_DIR)/rmi_lane_b2_%.sdc: $(HANDOFF_B2_WORK)/rmi_lane_b2_typ.spef $(LANE_B2_SDC) $(FLOW_DIR)/handoff_sdc.tcl
	$(call handoff_sdc,$(LANE_B2_HANDOFF_FLOW),$*,$@,rmi_lane_b2)
$(HANDOFF_B2_DIR)/ascella_rmi_b2_%.sdc: $(HANDOFF_B2_WORK)/ascella_rmi_b2_typ.spef $(HANDOFF_B2_LANE_VIEWS) \
  $(TOP_B2_SDC) $(FLOW_DIR)/handoff_sdc.tcl
	$(call handoff_sdc,$(TOP_B2_HANDOFF_FLOW),$*,$@,ascella_rmi_b2)

# Port timing of each level by corner and mode
$(HANDOFF_B2_WORK)/rmi_lane_b2_%.ports: $(HANDOFF_B2_WORK)/rmi_lane_b2_typ.spef $(FLOW_DIR)/handoff_ports.tcl \
  $(FLOW_DIR)/handoff_load.tcl
	$(LANE_B2_HANDOFF_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/handoff_ports.tcl VIEW_CORNER=$(word 1,$(subst _, ,$*)) \
	  SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) VIEW_REPORT=$@ VIEW_PARASITICS=$(HANDOFF_B2_WORK)/rmi_lane_b2 \
	  RUN_LOG_NAME_STEM=handoff_ports_$* > $(HANDOFF_B2_WORK)/rmi_lane_b2_$*_ports.log
$(HANDOFF_B2_WORK)/ascella_rmi_b2_%.ports: $(HANDOFF_B2_WORK)/ascella_rmi_b2_typ.spef $(HANDOFF_B2_LANE_VIEWS) \
  $(FLOW_DIR)/handoff_ports.tcl $(FLOW_DIR)/handoff_load.tcl
	$(TOP_B2_HANDOFF_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/handoff_ports.tcl VIEW_CORNER=$(word 1,$(subst _, ,$*)) \
	  SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) VIEW_REPORT=$@ VIEW_PARASITICS=$(HANDOFF_B2_WORK)/ascella_rmi_b2 \
	  RUN_LOG_NAME_STEM=handoff_ports_$* > $(HANDOFF_B2_WORK)/ascella_rmi_b2_$*_ports.log

# Views against the port timing of their layouts, and both abstracts against their DEFs
# The DEFs are the hand-off's own copies. Only the top's abstract carries the chip's taps.
handoff-b2-check: $(HANDOFF_B2_VIEWS) $(HANDOFF_B2_REPORTS)
	status=0; \
	for level in rmi_lane_b2 ascella_rmi_b2; do for corner in $(HANDOFF_CORNERS); do \
	  python3 $(ROOT)/scripts/check_views.py --view $(HANDOFF_B2_DIR)/$${level}_$$corner.lib \
	    $(foreach mode,$(HANDOFF_REPORT_MODES),--report $(HANDOFF_B2_WORK)/$${level}_$${corner}_$(mode).ports) || status=1; \
	done; done; \
	python3 $(ROOT)/scripts/check_views.py --lef $(HANDOFF_B2_DIR)/rmi_lane_b2.lef \
	  --def $(HANDOFF_B2_DIR)/rmi_lane_b2.def || status=1; \
	python3 $(ROOT)/scripts/check_views.py --lef $(HANDOFF_B2_DIR)/ascella_rmi_b2.lef \
	  --def $(HANDOFF_B2_DIR)/ascella_rmi_b2.def --taps || status=1; \
	exit $$status
