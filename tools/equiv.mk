# Equivalence of placed netlists with the RTL, by eqcheck

export PDK_ROOT ?= /opt/pdk

EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600

# A key of a design description, or one field of each entry under it
equiv_design = python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; \
  items = [value] if isinstance(value, str) else value; \
  print(" ".join(item[sys.argv[3]] if len(sys.argv) > 3 else item for item in items))'

equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_yaml_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(1))))]

# equiv-lane-place proves the placed lane equal to the RTL of designs/rmi_lane.json.
# Inputs, each with its default:
#   EQUIV_LANE_ODB    the layout flow's placed lane, build/flow/results/ihp-sg13g2/rmi_lane/base/3_place.odb
#   EQUIV_LANE_SYNTH  the synthesis folder of the same RTL, build/rmi_lane (its stages/ guide the search)
#   EQUIV_LANE_DIR    the run folder, build/ci/equiv-rmi_lane (report.json, eqcheck.log)
# The content stamp comes from the Makefile, which includes this file.
EQUIV_LANE_DESIGN = designs/rmi_lane.json
EQUIV_LANE_ODB ?= $(abspath build/flow/results/ihp-sg13g2/rmi_lane/base/3_place.odb)
EQUIV_LANE_SYNTH ?= build/rmi_lane
EQUIV_LANE_DIR ?= build/ci/equiv-rmi_lane

EQUIV_LANE_TOP = $(shell $(equiv_design) $(EQUIV_LANE_DESIGN) top)
EQUIV_LANE_CLOCKS = $(shell $(equiv_design) $(EQUIV_LANE_DESIGN) clocks port)
EQUIV_LANE_FILES = $(shell $(equiv_design) $(EQUIV_LANE_DESIGN) files)
EQUIV_LANE_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(shell $(equiv_design) $(EQUIV_LANE_DESIGN) macros),$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# scan_out carries nothing but the chains, which the RTL leaves to layout.
EQUIV_LANE_DROPPED = scan_out

# Inputs whose content decides the check (see the content stamps in the Makefile)
STAMP_INPUTS_equiv-rmi_lane = $(EQUIV_LANE_DESIGN) $(wildcard rtl/*.v) tools/equiv.mk \
  tools/equiv_netlist.tcl tools/equiv_job.yaml

.PHONY: equiv-lane-place
equiv-lane-place: $(EQUIV_LANE_DIR)/equivalent

# eqcheck refuses a path through a link and inputs beside its job, so it runs in the real
# folder with its inputs one level down, in in/.
$(EQUIV_LANE_DIR)/equivalent: $(EQUIV_LANE_ODB) $(EQUIV_LANE_SYNTH)/synth.v build/stamps/equiv-rmi_lane.sha
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp -r $(EQUIV_LANE_SYNTH)/stages $(@D)/in/stages
	gatesyn ref --top $(EQUIV_LANE_TOP) $(addprefix --lib ,$(EQUIV_LANE_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_LANE_DROPPED)) --findings $(@D)/in/ref.found \
	  -o $(@D)/in/ref.v $(EQUIV_LANE_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	NETLIST_ODB=$(EQUIV_LANE_ODB) NETLIST_OUT=$(@D)/in/placed.v NETLIST_DROPPED="$(EQUIV_LANE_DROPPED)" \
	  laypnr -exit -no_init -threads $(EQUIV_THREADS) tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }
	sed -e "s|@TOP@|$(EQUIV_LANE_TOP)|" -e "s|@LIBERTY@|$(call equiv_yaml_list,$(EQUIV_LANE_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_yaml_list,$(EQUIV_LANE_CLOCKS))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) || exit 1; start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out; \
	  echo "equivalence of the placed lane: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
	touch $@

# equiv-eco1 proves ECO 1's routed top equal to the patched RTL of build/eco1/ascella_rmi.json,
# with the lanes as black boxes at their layout boundary. equiv-eco1-bad runs the same job on a
# copy of the netlist with one gate of the patched read mux changed, where it must fail.
# Inputs, each with its default:
#   EQUIV_ECO1_ODB      the ECO stage's final top, build/flow/results/ihp-sg13g2/ascella_rmi/eco1/6_final.odb
#   EQUIV_ECO1_SYNTH    the synthesis folder of the patched top, build/eco1/ascella_rmi (its stages/)
#   EQUIV_ECO1_DIR      the run folder, build/equiv-eco1 (report.json, eqcheck.log)
EQUIV_ECO1_DESIGN = build/eco1/ascella_rmi.json
EQUIV_ECO1_ODB ?= $(abspath build/flow/results/ihp-sg13g2/ascella_rmi/eco1/6_final.odb)
EQUIV_ECO1_SYNTH ?= build/eco1/ascella_rmi
EQUIV_ECO1_DIR ?= build/equiv-eco1
EQUIV_ECO1_INPUTS = $(EQUIV_ECO1_DIR)-inputs
EQUIV_ECO1_BAD_DIR = $(EQUIV_ECO1_DIR)-bad

EQUIV_ECO1_TOP = $(shell $(equiv_design) $(EQUIV_ECO1_DESIGN) top)
EQUIV_ECO1_CLOCKS = $(shell $(equiv_design) $(EQUIV_ECO1_DESIGN) clocks port)
EQUIV_ECO1_FILES = $(shell $(equiv_design) $(EQUIV_ECO1_DESIGN) files)
EQUIV_ECO1_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(filter RM_%,$(shell $(equiv_design) $(EQUIV_ECO1_DESIGN) macros)),$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_ECO1_BOXES = rmi_lane
EQUIV_ECO1_LANES = 4
EQUIV_ECO1_DROPPED = scan_out

EQUIV_ECO1_BAD_GATE = eco1__12426_
EQUIV_ECO1_BAD_CELL = sg13g2_or2_1

.PHONY: equiv-eco1 equiv-eco1-bad
equiv-eco1: $(EQUIV_ECO1_DIR)/equivalent
equiv-eco1-bad: $(EQUIV_ECO1_BAD_DIR)/refuted

# Reference, netlist and search hints, shared by both runs
# The lanes' scan inputs come from the top's chains in the layout and are tied low in the RTL.
# The copy of the netlist ties them low as well. This is safe because a lane with scan_en low
# ignores scan_in, which equiv-lane-place checks with scan_in left free.
# The ECO stage puts eco1_ in front of the names of the registers it adds. The copy drops it,
# so that they pair by name with the RTL's registers and with the synthesis stages.
$(EQUIV_ECO1_INPUTS)/ready: $(EQUIV_ECO1_DESIGN) $(EQUIV_ECO1_SYNTH)/synth.v $(EQUIV_ECO1_ODB) \
  tools/equiv.mk tools/equiv_netlist.tcl tools/equiv_top_job.yaml
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(EQUIV_ECO1_SYNTH)/stages $(@D)/stages
	gatesyn ref --top $(EQUIV_ECO1_TOP) $(addprefix --lib ,$(EQUIV_ECO1_LIBS)) $(addprefix --blackbox ,$(EQUIV_ECO1_BOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_ECO1_DROPPED)) --threads $(EQUIV_THREADS) --findings $(@D)/ref.found \
	  -o $(@D)/ref.v $(EQUIV_ECO1_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	NETLIST_ODB=$(EQUIV_ECO1_ODB) NETLIST_OUT=$(@D)/netlist.v NETLIST_DROPPED="$(EQUIV_ECO1_DROPPED)" \
	  laypnr -exit -no_init -threads $(EQUIV_THREADS) tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }
	perl -0 -pi -e 's/\.scan_in\((\{[^}]*\}|[^()]*)\)/.scan_in(5'"'"'b00000)/g' $(@D)/netlist.v
	test $$(grep -c "\.scan_in(5'b00000)" $(@D)/netlist.v) -eq $(EQUIV_ECO1_LANES)
	sed -i 's/\\eco1_u_/\\u_/g' $(@D)/netlist.v
	sed -e "s|@TOP@|$(EQUIV_ECO1_TOP)|" -e "s|@LIBERTY@|$(call equiv_yaml_list,$(EQUIV_ECO1_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_yaml_list,$(EQUIV_ECO1_CLOCKS))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_top_job.yaml > $(@D)/job.yaml
	touch $@

# eqcheck runs in the real folder with its inputs one level down, in in/.
$(EQUIV_ECO1_DIR)/equivalent: $(EQUIV_ECO1_INPUTS)/ready
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp -r $(EQUIV_ECO1_INPUTS)/stages $(EQUIV_ECO1_INPUTS)/ref.v $(EQUIV_ECO1_INPUTS)/ref.v.boxes \
	  $(EQUIV_ECO1_INPUTS)/netlist.v $(@D)/in/
	cp $(EQUIV_ECO1_INPUTS)/job.yaml $(@D)/job.yaml
	cd $$(realpath $(@D)) || exit 1; start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out; \
	  echo "equivalence of the ECO 1 top: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
	touch $@

# Only exit 1, a difference found, counts here. A refused job or a run out of budget is no
# evidence that the check sees the changed gate.
$(EQUIV_ECO1_BAD_DIR)/refuted: $(EQUIV_ECO1_INPUTS)/ready tests/cases/eco1_netlist_bad.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp -r $(EQUIV_ECO1_INPUTS)/stages $(EQUIV_ECO1_INPUTS)/ref.v $(EQUIV_ECO1_INPUTS)/ref.v.boxes $(@D)/in/
	python3 tests/cases/eco1_netlist_bad.py --instance $(EQUIV_ECO1_BAD_GATE) --cell $(EQUIV_ECO1_BAD_CELL) \
	  $(EQUIV_ECO1_INPUTS)/netlist.v $(@D)/in/netlist.v
	cp $(EQUIV_ECO1_INPUTS)/job.yaml $(@D)/job.yaml
	cd $$(realpath $(@D)) || exit 1; start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out; \
	  echo "equivalence of the changed ECO 1 top: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 1
	touch $@

# equiv-lane_b2-place proves the placed B2 lane equal to the RTL of designs/rmi_lane_b2.json, with
# the lane's own job file. Inputs, each with its default:
#   EQUIV_LANE_B2_ODB    the layout flow's placed B2 lane in its default floorplan,
#                        build/flow/results/ihp-sg13g2/rmi_lane_b2/ring/3_place.odb
#   EQUIV_LANE_B2_SYNTH  the synthesis folder of the same RTL, build/rmi_lane_b2 (its stages/)
#   EQUIV_LANE_B2_DIR    the run folder, build/ci/equiv-rmi_lane_b2 (report.json, eqcheck.log)
EQUIV_LANE_B2_DESIGN = designs/rmi_lane_b2.json
EQUIV_LANE_B2_ODB ?= $(abspath build/flow/results/ihp-sg13g2/rmi_lane_b2/ring/3_place.odb)
EQUIV_LANE_B2_SYNTH ?= build/rmi_lane_b2
EQUIV_LANE_B2_DIR ?= build/ci/equiv-rmi_lane_b2
EQUIV_LANE_B2_JOB = tools/equiv_lane_b2_job.yaml

EQUIV_LANE_B2_TOP = $(shell $(equiv_design) $(EQUIV_LANE_B2_DESIGN) top)
EQUIV_LANE_B2_CLOCKS = $(shell $(equiv_design) $(EQUIV_LANE_B2_DESIGN) clocks port)
EQUIV_LANE_B2_FILES = $(shell $(equiv_design) $(EQUIV_LANE_B2_DESIGN) files)
EQUIV_LANE_B2_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(shell $(equiv_design) $(EQUIV_LANE_B2_DESIGN) macros),$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_LANE_B2_DROPPED = scan_out

STAMP_INPUTS_equiv-rmi_lane_b2 = $(EQUIV_LANE_B2_DESIGN) $(wildcard rtl/*.v) tools/equiv.mk \
  tools/equiv_netlist.tcl $(EQUIV_LANE_B2_JOB)

.PHONY: equiv-lane_b2-place
equiv-lane_b2-place: $(EQUIV_LANE_B2_DIR)/equivalent

$(EQUIV_LANE_B2_DIR)/equivalent: $(EQUIV_LANE_B2_ODB) $(EQUIV_LANE_B2_SYNTH)/synth.v build/stamps/equiv-rmi_lane_b2.sha
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp -r $(EQUIV_LANE_B2_SYNTH)/stages $(@D)/in/stages
	gatesyn ref --top $(EQUIV_LANE_B2_TOP) $(addprefix --lib ,$(EQUIV_LANE_B2_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_LANE_B2_DROPPED)) --findings $(@D)/in/ref.found \
	  -o $(@D)/in/ref.v $(EQUIV_LANE_B2_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	NETLIST_ODB=$(EQUIV_LANE_B2_ODB) NETLIST_OUT=$(@D)/in/placed.v NETLIST_DROPPED="$(EQUIV_LANE_B2_DROPPED)" \
	  laypnr -exit -no_init -threads $(EQUIV_THREADS) tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }
	sed -e "s|@TOP@|$(EQUIV_LANE_B2_TOP)|" -e "s|@LIBERTY@|$(call equiv_yaml_list,$(EQUIV_LANE_B2_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_yaml_list,$(EQUIV_LANE_B2_CLOCKS))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_LANE_B2_JOB) > $(@D)/job.yaml
	cd $$(realpath $(@D)) || exit 1; start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out; \
	  echo "equivalence of the placed B2 lane: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
	touch $@

# equiv-eco3 and equiv-eco3-b2 prove ECO 3's routed tops equal to the patched RTL of
# build/eco3/ascella_rmi.json and build/eco3/ascella_rmi_b2.json, as equiv-eco1 does, and
# equiv-eco3-bad must fail on a copy with one of ECO 3's gates changed. The ECO stage keeps
# the layout's register names (ECO 1's prefix, and the TAP flops that changed edge), so the copy
# of the netlist takes synthesis's names back from the stage's renaming log, and the register
# that ECO 3 adds loses its eco3_ prefix.
#   $(call EQUIV_ECO3_RULE,NAME,DESIGN,ODB,SYNTH,LANE,RENAMES,BAD_GATE,BAD_CELL)
EQUIV_ECO3_RESULTS = $(abspath build/flow/results/ihp-sg13g2)
define EQUIV_ECO3_RULE
$(1)_DIR = build/$(1)
$(1)_INPUTS = build/$(1)-inputs
$(1)_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: $(1) $(1)-bad
$(1): build/$(1)/equivalent
$(1)-bad: build/$(1)-bad/refuted

build/$(1)-inputs/ready: $(2) $(4)/synth.v $(3) $(6) tools/equiv.mk tools/equiv_netlist.tcl tools/equiv_top_job.yaml
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r $(4)/stages $$(@D)/stages
	gatesyn ref --top $$(shell $$(equiv_design) $(2) top) $$(addprefix --lib ,$$($(1)_LIBS)) --blackbox $(5) \
	  --remove-port scan_out --threads $$(EQUIV_THREADS) --findings $$(@D)/ref.found \
	  -o $$(@D)/ref.v $$(shell $$(equiv_design) $(2) files) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }
	NETLIST_ODB=$(3) NETLIST_OUT=$$(@D)/netlist.v NETLIST_DROPPED=scan_out \
	  laypnr -exit -no_init -threads $$(EQUIV_THREADS) tools/equiv_netlist.tcl > $$(@D)/netlist.log 2>&1 \
	  || { tail -20 $$(@D)/netlist.log; exit 1; }
	perl -0 -pi -e 's/\.scan_in\((\{[^}]*\}|[^()]*)\)/.scan_in(5'"'"'b00000)/g' $$(@D)/netlist.v
	test $$$$(grep -c "\.scan_in(5'b00000)" $$(@D)/netlist.v) -eq 4
	sed -n 's/^match_registers: \(.*\) takes the layout.s name \(.*\)$$$$/\2\t\1/p' $(6) > $$(@D)/renames.tsv
	perl -pi -e 'BEGIN { open(M, "$$(@D)/renames.tsv"); while (<M>) { chomp; ($$$$a, $$$$b) = split /\t/; $$$$m{$$$$a} = $$$$b } } \
	  s/\\(\S+)(\s)/exists $$$$m{$$$$1} ? "\\$$$$m{$$$$1}$$$$2" : "\\$$$$1$$$$2"/ge' $$(@D)/netlist.v
	sed -i 's/\\eco3_u_/\\u_/g' $$(@D)/netlist.v
	sed -e "s|@TOP@|$$(shell $$(equiv_design) $(2) top)|" -e "s|@LIBERTY@|$$(call equiv_yaml_list,$$($(1)_LIBS))|" \
	  -e "s|@CLOCKS@|$$(call equiv_yaml_list,$$(shell $$(equiv_design) $(2) clocks port))|" -e "s|@THREADS@|$$(EQUIV_THREADS)|" \
	  -e "s|@BUDGET@|$$(EQUIV_BUDGET_S)|" tools/equiv_top_job.yaml > $$(@D)/job.yaml
	touch $$@

build/$(1)/equivalent: build/$(1)-inputs/ready
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp -r $$(<D)/stages $$(<D)/ref.v $$(<D)/ref.v.boxes $$(<D)/netlist.v $$(@D)/in/
	cp $$(<D)/job.yaml $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) || exit 1; start=$$$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -h 'Verdict' eqcheck.out; \
	  echo "equivalence of $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  test $$$$status -eq 0
	touch $$@

build/$(1)-bad/refuted: build/$(1)-inputs/ready tests/cases/eco1_netlist_bad.py
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp -r $$(<D)/stages $$(<D)/ref.v $$(<D)/ref.v.boxes $$(@D)/in/
	python3 tests/cases/eco1_netlist_bad.py --instance $(7) --cell $(8) $$(<D)/netlist.v $$(@D)/in/netlist.v
	cp $$(<D)/job.yaml $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) || exit 1; start=$$$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -h 'Verdict' eqcheck.out; \
	  echo "equivalence of $(1) with $(7) changed: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  test $$$$status -eq 1
	touch $$@
endef

EQUIV_ECO3_BAD_GATE ?= eco3__12610_
EQUIV_ECO3_B2_BAD_GATE ?= eco3__12959_
$(eval $(call EQUIV_ECO3_RULE,equiv-eco3,build/eco3/ascella_rmi.json,$(EQUIV_ECO3_RESULTS)/ascella_rmi/eco3/6_final.odb,build/eco3/ascella_rmi,rmi_lane,$(EQUIV_ECO3_RESULTS)/ascella_rmi/eco3/synth_named.v.log,$(EQUIV_ECO3_BAD_GATE),sg13g2_nor2_1))
$(eval $(call EQUIV_ECO3_RULE,equiv-eco3-b2,build/eco3/ascella_rmi_b2.json,$(EQUIV_ECO3_RESULTS)/ascella_rmi_b2/eco3/6_final.odb,build/eco3/ascella_rmi_b2,rmi_lane_b2,$(EQUIV_ECO3_RESULTS)/ascella_rmi_b2/eco3/synth_named.v.log,$(EQUIV_ECO3_B2_BAD_GATE),sg13g2_nor2_1))
