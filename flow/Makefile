# Layout of rmi_lane and ascella_rmi on OpenROAD-flow-scripts (lane-final, lane-abstract, top-final)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(ROOT)/build/flow
NUM_CORES ?= 4

LANE_NETLIST ?= $(ROOT)/build/rmi_lane/synth.v
LANE_SDC ?= $(ROOT)/constraints/rmi_lane.sdc
TOP_NETLIST ?= $(ROOT)/build/ascella_rmi/synth.v
TOP_SDC ?= $(ROOT)/constraints/ascella_rmi.sdc

RESULTS = $(WORK)/results/ihp-sg13g2
LANE_RESULTS = $(RESULTS)/rmi_lane/base
TOP_RESULTS = $(RESULTS)/ascella_rmi/base
# The top's layout that checks and hand-off read: base, or an ECO's variant
TOP_VARIANT ?= base
RELEASED_TOP = $(RESULTS)/ascella_rmi/$(TOP_VARIANT)
LANE_VIEWS = $(WORK)/views/rmi_lane

export FLOW_DIR := $(ROOT)/flow
export LANE_NETLIST LANE_SDC TOP_NETLIST TOP_SDC LANE_VIEWS

# The platform bars the kit's clock gates, but the RTL's own sg13g2_slgcp_1 must stay. A list on
# make's command line replaces the platform's, which would otherwise be appended to ours.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

# The netlist comes from synthesis outside the stock flow: copy it in and keep make from
# rebuilding it.
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/lane/config.mk \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/top/config.mk \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: lane-netlist top-netlist lane-abstract lane-check top-check lane-timing top-timing \
  lane-picture top-picture lane-final top-final

lane-netlist: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
top-netlist: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_SDC)
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	cp $< $@

# Stages run by the stock flow, which rebuilds only what is out of date
$(LANE_RESULTS)/3_place.odb: lane-netlist
	$(LANE_FLOW) place
$(TOP_RESULTS)/3_place.odb: top-netlist $(LANE_VIEWS)/rmi_lane.lef
	$(TOP_FLOW) place

# Routed layouts, with the GDS merged by the stock flow
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds &: $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) finish
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds &: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) finish

# Results where sign-off reads them
LANE_FINAL = $(ROOT)/build/rmi_lane
TOP_FINAL = $(ROOT)/build/ascella_rmi
lane-final: $(LANE_FINAL)/final.def $(LANE_FINAL)/final.gds $(LANE_FINAL)/rmi_lane.lef
top-final: $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds

$(LANE_FINAL)/final.def: $(LANE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(LANE_FINAL)/final.gds: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(LANE_FINAL)/rmi_lane.lef: $(LANE_VIEWS)/rmi_lane.lef
	mkdir -p $(@D)
	cp $(LANE_VIEWS)/rmi_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/rmi_lane_$(corner).lib) $(@D)
$(TOP_FINAL)/final.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(TOP_FINAL)/final.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Lane views for the top, from the routed lane, one corner to a session
LANE_VIEW_SOURCE ?= 6_final
LANE_VIEW_CORNERS = slow typ fast
lane-abstract: $(LANE_VIEWS)/rmi_lane.lef
# A routed lane is extracted once for each corner first, as in its hand-off, so that the top
# is laid out and signed off against the views that it hands off.
LANE_VIEW_PARASITICS = $(if $(filter 6_final,$(LANE_VIEW_SOURCE)),VIEW_PARASITICS=$(LANE_VIEWS)/rmi_lane)
$(LANE_VIEWS)/rmi_lane.lef: $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb $(FLOW_DIR)/lane_views.tcl $(FLOW_DIR)/handoff_layout.tcl
	mkdir -p $(LANE_VIEWS)
	$(if $(LANE_VIEW_PARASITICS),ODB_FILE=$< VERILOG_FILE=$(LANE_VIEWS)/rmi_lane.v SPEF_STEM=$(LANE_VIEWS)/rmi_lane \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/handoff_layout.tcl \
	  > $(LANE_VIEWS)/rmi_lane_layout.log 2>&1 || { tail -5 $(LANE_VIEWS)/rmi_lane_layout.log; exit 1; })
	$(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/lane_views.tcl \
	  VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=$(corner) $(LANE_VIEW_PARASITICS) \
	  RUN_LOG_NAME_STEM=views_$(corner) && test -s $(LANE_VIEWS)/rmi_lane_$(corner).lib &&) true
	if [ -f $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).gds ]; then cp $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).gds $(LANE_VIEWS)/rmi_lane.gds; fi

# Placed layouts as DEF, for the floorplan check
$(LANE_RESULTS)/%.def: $(LANE_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1

SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CHECK_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

lane-check: $(LANE_RESULTS)/2_1_floorplan.def $(LANE_RESULTS)/3_place.def
	python3 $(ROOT)/scripts/check_floorplan.py --level lane --config $(FLOW_DIR)/lane/config.mk \
	  $(CHECK_LEFS) --floorplan $(LANE_RESULTS)/2_1_floorplan.def --placed $(LANE_RESULTS)/3_place.def

top-check: $(TOP_RESULTS)/3_place.def
	python3 $(ROOT)/scripts/check_floorplan.py --level top --config $(FLOW_DIR)/top/config.mk \
	  $(CHECK_LEFS) --lef $(LANE_VIEWS)/rmi_lane.lef --placed $(TOP_RESULTS)/3_place.def

lane-timing: $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_timing
	$(LANE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_5_place_dp RUN_LOG_NAME_STEM=3_5_timing
top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl PLACE_STAGE=3_5_place_dp RUN_LOG_NAME_STEM=3_5_timing

# Pictures of the placed layouts
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(patsubst --lef,,$(CHECK_LEFS))
lane-picture: $(LANE_RESULTS)/3_place.def
	klayout -zz -r $(FLOW_DIR)/picture.py -rd layout=$< -rd lefs="$(PICTURE_LEFS)" \
	  -rd png=$(WORK)/reports/ihp-sg13g2/rmi_lane/base/3_place.png > $(WORK)/logs/ihp-sg13g2/rmi_lane/base/picture.log 2>&1
top-picture: $(TOP_RESULTS)/3_place.def
	klayout -zz -r $(FLOW_DIR)/picture.py -rd layout=$< -rd lefs="$(PICTURE_LEFS) $(LANE_VIEWS)/rmi_lane.lef" \
	  -rd png=$(WORK)/reports/ihp-sg13g2/ascella_rmi/base/3_place.png > $(WORK)/logs/ihp-sg13g2/ascella_rmi/base/picture.log 2>&1

# Any stock target of one level, such as lane-floorplan, lane-do-3_3_place_gp or top-clean_place
lane-%: lane-netlist
	$(LANE_FLOW) $*
top-%: top-netlist $(LANE_VIEWS)/rmi_lane.lef
	$(TOP_FLOW) $*

# Hand-off views of both levels from the routed layouts, one corner or mode to a session
# The lane's LEF is the one that the top was laid out with. The top's views read the lane's
# hand-off views, and its abstract is written at the typical corner.
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_WORK ?= $(ROOT)/build/handoff_work
HANDOFF_CORNERS = slow typ fast
HANDOFF_REPORT_MODES = flow func shift
LANE_HANDOFF_MODES = func shift capture mbist
TOP_HANDOFF_MODES = func shift capture mbist tap
HANDOFF_LANE_VIEWS = $(HANDOFF_DIR)/rmi_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rmi_lane_%.lib)
HANDOFF_TOP_VIEWS = $(HANDOFF_DIR)/ascella_rmi.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ascella_rmi_%.lib)
HANDOFF_VIEWS = $(HANDOFF_LANE_VIEWS) $(HANDOFF_TOP_VIEWS) \
  $(foreach level,rmi_lane ascella_rmi,$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level)_slow.spef \
    $(HANDOFF_DIR)/$(level)_fast.spef) \
  $(LANE_HANDOFF_MODES:%=$(HANDOFF_DIR)/rmi_lane_%.sdc) $(TOP_HANDOFF_MODES:%=$(HANDOFF_DIR)/ascella_rmi_%.sdc)
HANDOFF_REPORTS = $(foreach level,rmi_lane ascella_rmi,$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_REPORT_MODES:%=$(HANDOFF_WORK)/$(level)_$(corner)_%.ports)))
TOP_HANDOFF_FLOW = $(TOP_FLOW) LANE_VIEWS=$(HANDOFF_DIR) FLOW_VARIANT=$(TOP_VARIANT)
# The lane's layout that its constraints and port timing are resolved against: base, or an ECO's
LANE_HANDOFF_VARIANT ?= base
LANE_HANDOFF_FLOW = $(LANE_FLOW) FLOW_VARIANT=$(LANE_HANDOFF_VARIANT)

.PHONY: handoff-views handoff-check
handoff-views: $(HANDOFF_VIEWS)

# Netlists, and parasitics at the three corners, of which the typical stays out of the hand-off
# The lane's come from its views' extraction.
$(HANDOFF_WORK)/rmi_lane_typ.spef: $(LANE_VIEWS)/rmi_lane.lef
	mkdir -p $(@D) $(HANDOFF_DIR)
	cp $(LANE_VIEWS)/rmi_lane_slow.spef $(LANE_VIEWS)/rmi_lane_typ.spef $(LANE_VIEWS)/rmi_lane_fast.spef $(@D)
	cp $(LANE_VIEWS)/rmi_lane.v $(HANDOFF_DIR)/rmi_lane.v
$(HANDOFF_WORK)/ascella_rmi_typ.spef: $(FLOW_DIR)/handoff_layout.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)
	ODB_FILE=$(RELEASED_TOP)/6_final.odb VERILOG_FILE=$(HANDOFF_DIR)/ascella_rmi.v SPEF_STEM=$(HANDOFF_WORK)/ascella_rmi \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/handoff_layout.tcl \
	  > $(HANDOFF_WORK)/ascella_rmi_layout.log 2>&1 || { tail -5 $(HANDOFF_WORK)/ascella_rmi_layout.log; exit 1; }
$(HANDOFF_DIR)/%.v: $(HANDOFF_WORK)/%_typ.spef
	test -s $@
$(HANDOFF_DIR)/%_slow.spef $(HANDOFF_DIR)/%_fast.spef &: $(HANDOFF_WORK)/%_typ.spef
	cp $(HANDOFF_WORK)/$*_slow.spef $(HANDOFF_WORK)/$*_fast.spef $(@D)

# Abstracts and timing views
$(HANDOFF_DIR)/rmi_lane.lef:
	mkdir -p $(@D)
	cp $(LANE_VIEWS)/rmi_lane.lef $@
$(HANDOFF_DIR)/rmi_lane_%.lib: $(LANE_VIEWS)/rmi_lane.lef
	mkdir -p $(@D)
	cp $(LANE_VIEWS)/rmi_lane_$*.lib $@
$(HANDOFF_DIR)/ascella_rmi_%.lib: $(HANDOFF_WORK)/ascella_rmi_typ.spef $(HANDOFF_LANE_VIEWS) $(FLOW_DIR)/handoff_views.tcl
	$(TOP_HANDOFF_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/handoff_views.tcl SIGNOFF_MODE=flow VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  VIEW_PARASITICS=$(HANDOFF_WORK)/ascella_rmi RUN_LOG_NAME_STEM=handoff_views_$* > $(HANDOFF_WORK)/ascella_rmi_$*_views.log
	test -s $@
$(HANDOFF_DIR)/ascella_rmi.lef: $(HANDOFF_WORK)/ascella_rmi_typ.spef $(HANDOFF_LANE_VIEWS) $(FLOW_DIR)/handoff_views.tcl
	$(TOP_HANDOFF_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/handoff_views.tcl SIGNOFF_MODE=flow VIEW_CORNER=typ VIEW_ABSTRACT=1 \
	  VIEW_DIR=$(@D) VIEW_PARASITICS=$(HANDOFF_WORK)/ascella_rmi RUN_LOG_NAME_STEM=handoff_abstract \
	  > $(HANDOFF_WORK)/ascella_rmi_abstract.log
	test -s $@

# Constraints of each mode, resolved against the layout. Each file is read back, and the worst
# slacks at both corners must come out the same from it.
define handoff_sdc
	$(1) run RUN_SCRIPT=$(FLOW_DIR)/handoff_sdc.tcl SIGNOFF_MODE=$(2) VIEW_SDC=$(3) \
	  VIEW_PARASITICS=$(HANDOFF_WORK)/$(4) RUN_LOG_NAME_STEM=handoff_sdc_$(2) > $(HANDOFF_WORK)/$(4)_$(2)_sdc.log
	$(1) run RUN_SCRIPT=$(FLOW_DIR)/handoff_sdc.tcl SIGNOFF_MODE=$(2) VIEW_SDC=$(3) VIEW_SDC_READ=1 \
	  VIEW_PARASITICS=$(HANDOFF_WORK)/$(4) RUN_LOG_NAME_STEM=handoff_sdc_$(2)_read > $(HANDOFF_WORK)/$(4)_$(2)_sdc_read.log
	grep '^handoff sdc' $(HANDOFF_WORK)/$(4)_$(2)_sdc.log > $(HANDOFF_WORK)/$(4)_$(2)_sdc.slack
	test $$(grep -c ' slack -\?[0-9]' $(HANDOFF_WORK)/$(4)_$(2)_sdc.slack) -eq 4
	grep '^handoff sdc' $(HANDOFF_WORK)/$(4)_$(2)_sdc_read.log | diff $(HANDOFF_WORK)/$(4)_$(2)_sdc.slack -
endef
$(HANDOFF_DIR)/rmi_lane_%.sdc: $(HANDOFF_WORK)/rmi_lane_typ.spef $(LANE_SDC) $(FLOW_DIR)/handoff_sdc.tcl
	$(call handoff_sdc,$(LANE_HANDOFF_FLOW),$*,$@,rmi_lane)
$(HANDOFF_DIR)/ascella_rmi_%.sdc: $(HANDOFF_WORK)/ascella_rmi_typ.spef $(HANDOFF_LANE_VIEWS) $(TOP_SDC) \
  $(FLOW_DIR)/handoff_sdc.tcl
	$(call handoff_sdc,$(TOP_HANDOFF_FLOW),$*,$@,ascella_rmi)

# Views against the port timing of their layouts, and the top's abstract against its DEF
# Each view is written in the flow's mode, where test_mode and scan_en are free. An arc that
# the flow's constraints time only as a crossing is checked in func (the register port against
# cfg_clk) or shift (scan_out, which only shift times).
handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	status=0; \
	for level in rmi_lane ascella_rmi; do for corner in $(HANDOFF_CORNERS); do \
	  python3 $(ROOT)/scripts/check_views.py --view $(HANDOFF_DIR)/$${level}_$$corner.lib \
	    $(foreach mode,$(HANDOFF_REPORT_MODES),--report $(HANDOFF_WORK)/$${level}_$${corner}_$(mode).ports) || status=1; \
	done; done; \
	python3 $(ROOT)/scripts/check_views.py --lef $(HANDOFF_DIR)/ascella_rmi.lef --def $(RELEASED_TOP)/6_final.def \
	  --taps || status=1; \
	exit $$status

$(HANDOFF_WORK)/rmi_lane_%.ports: $(HANDOFF_WORK)/rmi_lane_typ.spef $(FLOW_DIR)/handoff_ports.tcl $(FLOW_DIR)/handoff_load.tcl
	$(LANE_HANDOFF_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/handoff_ports.tcl VIEW_CORNER=$(word 1,$(subst _, ,$*)) \
	  SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) VIEW_REPORT=$@ VIEW_PARASITICS=$(HANDOFF_WORK)/rmi_lane \
	  RUN_LOG_NAME_STEM=handoff_ports_$* > $(HANDOFF_WORK)/rmi_lane_$*_ports.log
$(HANDOFF_WORK)/ascella_rmi_%.ports: $(HANDOFF_WORK)/ascella_rmi_typ.spef $(HANDOFF_LANE_VIEWS) $(FLOW_DIR)/handoff_ports.tcl
	$(TOP_HANDOFF_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/handoff_ports.tcl VIEW_CORNER=$(word 1,$(subst _, ,$*)) \
	  SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) VIEW_REPORT=$@ VIEW_PARASITICS=$(HANDOFF_WORK)/ascella_rmi \
	  RUN_LOG_NAME_STEM=handoff_ports_$* > $(HANDOFF_WORK)/ascella_rmi_$*_ports.log

# ECO 1 on release 1.0's routed top, as the flow variant eco1
# The plan compares the released top's netlist with the patched RTL's, and the ECO stage
# applies it to the routed database (flow/eco). The final report and the GDS merge are the
# stock flow's.
ECO_VARIANT = eco1
ECO_NETLIST ?= $(ROOT)/build/eco1/ascella_rmi/synth.v
ECO_RESULTS = $(RESULTS)/ascella_rmi/$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ECO_LIBS = --lib $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib --lib $(SRAM_DIR)/lib/$(MAX_MACRO)_slow_1p08V_125C.lib \
  --lib $(LANE_VIEWS)/rmi_lane_slow.lib
ECO_HOLD_MARGIN = 0.1
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_MACRO ?= RM_IHPSG13_1P_512x64_c2_bm_bist
MAX_MACRO ?= RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: eco-final
eco-final: $(ROOT)/build/eco1/final.def $(ROOT)/build/eco1/final.gds

# The old netlist is the routed layout's own, since the flow's repairs renamed and restructured
# synthesis's gates; only its nets can be taken as they are. Scan exists only there.
ECO_SCAN = --scan 'scan_out*' --scan 'u_lane*/scan_in*' --scan 'scan_lockup_*'
$(ECO_RESULTS)/eco_plan.tcl: $(RESULTS)/ascella_rmi/base/6_final.odb $(ECO_NETLIST) $(FLOW_DIR)/eco/eco_plan.py
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/eco/eco_plan.py --old $(RESULTS)/ascella_rmi/base/6_final.v --new $(ECO_NETLIST) \
	  --layout $(RESULTS)/ascella_rmi/base/6_final.def $(ECO_LIBS) $(ECO_SCAN) --prefix $(ECO_VARIANT) --out $@ \
	  > $(@D)/eco_plan.log
	cat $(@D)/eco_plan.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_plan.tcl $(RESULTS)/ascella_rmi/base/6_final.odb $(LANE_RESULTS)/6_final.chains \
  $(FLOW_DIR)/eco/eco.tcl $(FLOW_DIR)/eco/eco1_hold.txt
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco/eco.tcl ECO_START=../base/6_final ECO_PLAN=$< \
	  ECO_HOLD_FILE=$(FLOW_DIR)/eco/eco1_hold.txt \
	  ECO_PREFIX=$(ECO_VARIANT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LANE_CHAIN_FILE=$(LANE_RESULTS)/6_final.chains \
	  RUN_LOG_NAME_STEM=eco > /dev/null
	test -s $@

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds &: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds

# The sign-off configuration's [frozen] except list must name exactly the cells that the ECO
# removed (flow/eco/frozen_except.py without --check rewrites it), and the check must fail on a
# list that misses them.
ECO_EXCEPT = python3 $(FLOW_DIR)/eco/frozen_except.py --check --prefix $(ECO_VARIANT) \
  --cells $(WORK)/reports/ihp-sg13g2/ascella_rmi/$(ECO_VARIANT)/eco_cells.txt
$(ROOT)/build/eco1/final.def: $(ECO_RESULTS)/6_final.odb
	$(ECO_EXCEPT) --config $(ROOT)/signoff/ascella_rmi_eco1.toml
	! $(ECO_EXCEPT) --config $(ROOT)/tests/cases/eco1_except_bad.toml
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $@.log 2>&1
$(ROOT)/build/eco1/final.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Scan chains, chain checks and the shift simulation
include $(FLOW_DIR)/scan/scan.mk
include $(ROOT)/tools/scan_sim.mk

# Derivative B2's levels
include $(ROOT)/flow/b2_lane.mk
include $(ROOT)/flow/b2_top.mk

# Release 1.2: ECO 2 on release 1.1
include $(ROOT)/flow/eco2.mk

# ECO 3 on the routed tops of release 1.2 and release 2.0
include $(ROOT)/flow/eco3.mk
