# Synthesis of each level with gatesyn: make build/LEVEL/synth.v
# The RTL file list comes from designs/LEVEL.json.

export PDK_ROOT ?= /opt/pdk

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DESIGNS ?= designs
SYNTH_RTL ?= $(wildcard rtl/*.v)

# Inputs whose content decides each synthesis (see the content stamps in the Makefile)
STAMP_INPUTS_synth-rmi_lane = $(SYNTH_DESIGNS)/rmi_lane.json constraints/rmi_lane.sdc $(SYNTH_SCRIPT) $(SYNTH_RTL)
STAMP_INPUTS_synth-ascella_rmi = $(SYNTH_DESIGNS)/ascella_rmi.json constraints/ascella_rmi.sdc $(SYNTH_SCRIPT) $(SYNTH_RTL)

# Resets named to synthesis, and the hardened partition kept as a box at the top
SYNTH_OPTIONS_ascella_rmi := -reset rst_n -reset cfg_rst_n -reset trst_n -blackbox rmi_lane
SYNTH_OPTIONS_rmi_lane := -reset rst_n

# Derivative B2
# The lane's banks are 256x64 macros, which release 1.1's script does not read, so the lane
# is built by synth_b2.tcl with its macro named. The top B2 has release 1.1's macros.
SYNTH_SCRIPT_B2 := tools/synth_b2.tcl
STAMP_INPUTS_synth-rmi_lane_b2 = $(SYNTH_DESIGNS)/rmi_lane_b2.json constraints/rmi_lane_b2.sdc $(SYNTH_SCRIPT_B2) $(SYNTH_RTL)
STAMP_INPUTS_synth-ascella_rmi_b2 = $(SYNTH_DESIGNS)/ascella_rmi_b2.json constraints/ascella_rmi_b2.sdc $(SYNTH_SCRIPT) $(SYNTH_RTL)
SYNTH_OPTIONS_rmi_lane_b2 := -reset rst_n -macro RM_IHPSG13_1P_256x64_c2_bm_bist
SYNTH_OPTIONS_ascella_rmi_b2 := -reset rst_n -reset cfg_rst_n -reset trst_n -blackbox rmi_lane_b2
build/rmi_lane_b2/synth.v: SYNTH_SCRIPT := $(SYNTH_SCRIPT_B2)

build/%/synth.f: build/stamps/synth-%.sha
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGNS)/$*.json > $@

build/%/synth.v: build/%/synth.f build/stamps/synth-%.sha
	gatesyn --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) $* $< constraints/$*.sdc $(@D) $(SYNTH_OPTIONS_$*) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log

.PRECIOUS: build/%/synth.f
.PHONY: synth
synth: build/rmi_lane/synth.v build/ascella_rmi/synth.v

# ECO 1: the top of the patched copy, with the same script and options
build/eco1/ascella_rmi/synth.v: build/eco1/ascella_rmi.json $(SYNTH_SCRIPT) constraints/ascella_rmi.sdc
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(@D)/synth.f
	gatesyn --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) ascella_rmi $(@D)/synth.f constraints/ascella_rmi.sdc $(@D) \
		$(SYNTH_OPTIONS_ascella_rmi) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log

# ECO 3: the tops of both products' patched copies, with the same script and options. The copy
# is made again when the bench changes, so synthesis follows the content of the RTL and its
# patches alone.
STAMP_INPUTS_synth-eco3-ascella_rmi = eco/eco1/rtl.patch eco/eco3/rtl.patch $(SYNTH_SCRIPT) constraints/ascella_rmi.sdc $(SYNTH_RTL)
STAMP_INPUTS_synth-eco3-ascella_rmi_b2 = eco/eco3/rtl_b2.patch $(SYNTH_SCRIPT) constraints/ascella_rmi_b2.sdc $(SYNTH_RTL)
build/eco3/%/synth.v: build/stamps/synth-eco3-%.sha | build/eco3/%.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' build/eco3/$*.json > $(@D)/synth.f
	gatesyn --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) $* $(@D)/synth.f constraints/$*.sdc $(@D) \
		$(SYNTH_OPTIONS_$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log
