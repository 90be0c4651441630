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
