# Crosstalk on reset and control nets under the rule for routed layouts

ifndef NOISE_RUN
$(error scripts/routed_noise.mk is included after scripts/final_checks_b2.mk, whose noise variables it takes)
endif
include tools/router_noise_routed.mk

# Release 1.2's DEF and extractions, as release 1.1's: sign-off's at the slow corner and the flow's own
NOISE_DEF_rmi_lane_eco2 ?= $(BUILD)/eco2/rmi_lane/final.def
NOISE_SPEF_rmi_lane_eco2 ?= $(BUILD)/signoff/rmi_lane-eco2/parasitics/slow_1p08V_125C.spef \
  $(NOISE_RESULTS)/rmi_lane/eco2/6_final.spef
NOISE_DEF_ascella_rmi_eco2 ?= $(BUILD)/eco2/ascella_rmi/final.def
NOISE_SPEF_ascella_rmi_eco2 ?= $(BUILD)/signoff/ascella_rmi-eco2/parasitics/slow_1p08V_125C.spef \
  $(NOISE_RESULTS)/ascella_rmi/eco2/6_final.spef

# Releases 1.4 and 2.2: ECO 3's tops, with release 1.2's and 2.0's lanes
NOISE_DEF_ascella_rmi_eco3 ?= $(BUILD)/eco3/ascella_rmi/final.def
NOISE_SPEF_ascella_rmi_eco3 ?= $(BUILD)/signoff/ascella_rmi-eco3/parasitics/slow_1p08V_125C.spef \
  $(NOISE_RESULTS)/ascella_rmi/eco3/6_final.spef
NOISE_DEF_ascella_rmi_b2_eco3 ?= $(BUILD)/eco3/ascella_rmi_b2/final.def
NOISE_SPEF_ascella_rmi_b2_eco3 ?= $(BUILD)/signoff/ascella_rmi_b2-eco3/parasitics/slow_1p08V_125C.spef \
  $(NOISE_RESULTS)/ascella_rmi_b2/eco3/6_final.spef
NOISE_DEF_rmi_lane_eco3 ?= $(NOISE_DEF_rmi_lane_eco2)
NOISE_SPEF_rmi_lane_eco3 ?= $(NOISE_SPEF_rmi_lane_eco2)
NOISE_DEF_rmi_lane_b2_eco3 ?= $(NOISE_DEF_rmi_lane_b2)
NOISE_SPEF_rmi_lane_b2_eco3 ?= $(NOISE_SPEF_rmi_lane_b2)

# Lane input ports held through the top
# A lane's input port net is held by the top's driver through the top's wire to the lane's pin,
# worst over the four lanes, so each lane level names its top and each top the lane's cell.
NOISE_HOLD_TOP_rmi_lane_b2 = ascella_rmi_b2
NOISE_HOLD_TOP_rmi_lane = ascella_rmi_eco1
NOISE_HOLD_TOP_rmi_lane_eco2 = ascella_rmi_eco2
NOISE_LANE_CELL_ascella_rmi_b2 = rmi_lane_b2
NOISE_LANE_CELL_ascella_rmi_eco1 = rmi_lane
NOISE_LANE_CELL_ascella_rmi_eco2 = rmi_lane
NOISE_HOLD_TOP_rmi_lane_eco3 = ascella_rmi_eco3
NOISE_HOLD_TOP_rmi_lane_b2_eco3 = ascella_rmi_b2_eco3
NOISE_LANE_CELL_ascella_rmi_eco3 = rmi_lane
NOISE_LANE_CELL_ascella_rmi_b2_eco3 = rmi_lane_b2
NOISE_HOLD = $(if $(NOISE_HOLD_TOP_$(1)),$(NOISE_DIR)/$(NOISE_HOLD_TOP_$(1))/port_hold.tsv)

define NOISE_HOLD_RULE
$(NOISE_DIR)/$(1)/port_hold.tsv: scripts/lane_port_hold.py $(NOISE_DEF_$(1)) $(NOISE_SPEF_$(1)) $(NOISE_LIBS_$(1))
	mkdir -p $$(@D)
	python3 scripts/lane_port_hold.py --def $(NOISE_DEF_$(1)) $(addprefix --spef ,$(NOISE_SPEF_$(1))) \
	  $(addprefix --liberty ,$(NOISE_LIBS_$(1))) --port-driver $(NOISE_PORT_DRIVER) \
	  --lane $(NOISE_LANE_CELL_$(1)) --out $$@ > $$@.log || { cat $$@.log; exit 1; }
	cat $$@.log
endef
$(foreach top,ascella_rmi_b2 ascella_rmi_eco1 ascella_rmi_eco2 ascella_rmi_eco3 ascella_rmi_b2_eco3,$(eval $(call NOISE_HOLD_RULE,$(top))))

# $(call ROUTED_NOISE_RUN,LEVEL,SPEF,ROUTER_TSV,PLACED_TSV,PORT_HOLD) and $(call ROUTED_NOISE_CHECK,LEVEL,OPTIONS)
ROUTED_NOISE_RUN = python3 scripts/check_routed_noise.py --def $(NOISE_DEF_$(1)) $(addprefix --spef ,$(2)) \
  $(addprefix --liberty ,$(NOISE_LIBS_$(1))) $(addprefix --fast-liberty ,$(NOISE_FAST_LIBS_$(1))) \
  --port-driver $(NOISE_PORT_DRIVER) $(addprefix --port-hold ,$(5)) --router $(3) --router-placed $(4) \
  --bound $(CONTROL_NOISE_BOUND)
ROUTED_NOISE_INPUTS = $(addprefix $(NOISE_DIR)/$(1)/,router_routed.tsv router_placed.tsv router_routed_repaired.txt) \
  $(call NOISE_HOLD,$(1))
ROUTED_NOISE_CHECK = $(call ROUTED_NOISE_RUN,$(1),$(NOISE_SPEF_$(1)),$(NOISE_DIR)/$(1)/router_routed.tsv, \
  $(NOISE_DIR)/$(1)/router_placed.tsv,$(call NOISE_HOLD,$(1))) \
  --router-repaired $(NOISE_DIR)/$(1)/router_routed_repaired.txt $(2) --tsv $(NOISE_DIR)/$(1)/routed_table.tsv \
  > $(NOISE_DIR)/$(1)/routed.log || status=1; grep "^control noise: \|^FAIL\|^over" $(NOISE_DIR)/$(1)/routed.log;

# One target a release, each level checked even if another fails
# Release 1.1's layouts stay as released, so their nets are listed and not judged. Release
# 1.2's target is judged and waits for ECO 2's layouts.
ROUTED_NOISE_2.0 = rmi_lane_b2 ascella_rmi_b2
ROUTED_NOISE_1.1 = rmi_lane ascella_rmi_eco1
ROUTED_NOISE_1.2 = rmi_lane_eco2 ascella_rmi_eco2
ROUTED_NOISE_1.4 = rmi_lane_eco3 ascella_rmi_eco3
ROUTED_NOISE_2.2 = rmi_lane_b2_eco3 ascella_rmi_b2_eco3

.PHONY: routed-noise routed-noise-1.1 routed-noise-1.2 routed-noise-1.4 routed-noise-2.2 routed-noise-bad noise-bound-all \
  noise-bound-all-bad

routed-noise: $(foreach level,$(ROUTED_NOISE_2.0),$(call ROUTED_NOISE_INPUTS,$(level)))
	status=0; $(foreach level,$(ROUTED_NOISE_2.0),$(call ROUTED_NOISE_CHECK,$(level))) exit $$status

routed-noise-1.1: $(foreach level,$(ROUTED_NOISE_1.1),$(call ROUTED_NOISE_INPUTS,$(level)))
	status=0; $(foreach level,$(ROUTED_NOISE_1.1),$(call ROUTED_NOISE_CHECK,$(level),--record-only)) exit $$status

routed-noise-1.2: $(foreach level,$(ROUTED_NOISE_1.2),$(call ROUTED_NOISE_INPUTS,$(level)))
	status=0; $(foreach level,$(ROUTED_NOISE_1.2),$(call ROUTED_NOISE_CHECK,$(level))) exit $$status

routed-noise-1.4: $(foreach level,$(ROUTED_NOISE_1.4),$(call ROUTED_NOISE_INPUTS,$(level)))
	status=0; $(foreach level,$(ROUTED_NOISE_1.4),$(call ROUTED_NOISE_CHECK,$(level))) exit $$status

routed-noise-2.2: $(foreach level,$(ROUTED_NOISE_2.2),$(call ROUTED_NOISE_INPUTS,$(level)))
	status=0; $(foreach level,$(ROUTED_NOISE_2.2),$(call ROUTED_NOISE_CHECK,$(level))) exit $$status

# The bound over the receiving cells of every release
# The immunity sweep takes one top and its lanes at a time, so each release gets its own run,
# and release 1.2 has release 1.1's cells.
NOISE_BOUND_ALL = $(NOISE_DIR)/bound_all
NOISE_BOUND_DEFS_2.0 = $(NOISE_DEF_rmi_lane_b2) $(NOISE_DEF_ascella_rmi_b2)
NOISE_BOUND_DEFS_1.1 = $(NOISE_DEF_rmi_lane) $(NOISE_DEF_ascella_rmi_eco1)

define NOISE_BOUND_RULE
$(NOISE_BOUND_ALL)/$(1)/bound.txt: scripts/noise_immunity.py $(NOISE_BOUND_DEFS_$(1))
	mkdir -p $$(@D)
	PDK_ROOT=$(PDK_ROOT) python3 scripts/noise_immunity.py --jobs 4 --out $$(@D) \
	  $(addprefix --def ,$(NOISE_BOUND_DEFS_$(1))) > $$(@D)/bound.log 2>&1 || { tail -5 $$(@D)/bound.log; exit 1; }
endef
$(foreach release,2.0 1.1,$(eval $(call NOISE_BOUND_RULE,$(release))))

NOISE_BOUND_JUDGE = awk -v bound=$(CONTROL_NOISE_BOUND) ' \
  FNR == 1 { release = FILENAME; sub(/\/bound.txt$$/, "", release); sub(/.*\//, "", release) } \
  /^bound / { found++; print "noise bound: release " release " gives " $$2; if ($$2 + 0 < bound) low = 1 } \
  /^smallest excursion / { print "noise bound: release " release ", " $$0 } \
  END { \
    if (found != ARGC - 1) { print "noise bound: " ARGC - 1 - found " of " ARGC - 1 " runs give no bound"; exit 1 } \
    if (low) { print "noise bound: the kit gives less than the check'"'"'s " bound; exit 1 } \
  }'

noise-bound-all: $(NOISE_BOUND_ALL)/2.0/bound.txt $(NOISE_BOUND_ALL)/1.1/bound.txt
	$(NOISE_BOUND_JUDGE) $^

# The bound's verdict on a run under the check's bound and on a run without a bound line
noise-bound-all-bad:
	mkdir -p $(NOISE_BOUND_ALL)/bad/low $(NOISE_BOUND_ALL)/bad/none
	printf 'bound 0.30 of the supply\n' > $(NOISE_BOUND_ALL)/bad/low/bound.txt
	printf 'smallest excursion 0.396 of the supply\n' > $(NOISE_BOUND_ALL)/bad/none/bound.txt
	! $(NOISE_BOUND_JUDGE) $(NOISE_BOUND_ALL)/bad/low/bound.txt > $(NOISE_BOUND_ALL)/bad/low.log
	grep "^noise bound: the kit gives less than the check's" $(NOISE_BOUND_ALL)/bad/low.log
	! $(NOISE_BOUND_JUDGE) $(NOISE_BOUND_ALL)/bad/none/bound.txt > $(NOISE_BOUND_ALL)/bad/none.log
	grep "^noise bound: 1 of 1 runs give no bound" $(NOISE_BOUND_ALL)/bad/none.log

# The check against bad inputs, on release 2.0's lane with the flow's extraction
# A reset net with its couplings raised 20 times, a placement file that does not exist, a
# placement file that names a net of no such name, and a port hold that drives a port net over
# the bound. For the last, the port net with the most room between its charge and driven figures
# gets its coupling raised in a copy of the SPEF until its charge is just over the bound, so the
# real hold keeps it under and 10 Mohm puts it over. Sign-off's extraction gives the lane's port
# nets no coupling at all, so the flow's is taken. The router's script fails on an extraction
# without couplings.
ROUTED_NOISE_BAD = $(NOISE_DIR)/routed_bad
ROUTED_NOISE_BAD_LEVEL ?= rmi_lane_b2
ROUTED_NOISE_BAD_SPEF = $(lastword $(NOISE_SPEF_$(ROUTED_NOISE_BAD_LEVEL)))
ROUTED_NOISE_BAD_DIR = $(NOISE_DIR)/$(ROUTED_NOISE_BAD_LEVEL)
ROUTED_NOISE_BAD_HOLD = $(call NOISE_HOLD,$(ROUTED_NOISE_BAD_LEVEL))
ROUTED_NOISE_BAD_RUN = $(call ROUTED_NOISE_RUN,$(ROUTED_NOISE_BAD_LEVEL),$(1),$(2),$(3),$(4))
# A copy of a SPEF with one net's couplings, and its total, scaled by a factor
NOISE_SCALE_NET = awk -v net="$(1)" -v factor="$(2)" ' \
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
	  END { if (!done) exit 1 }'

routed-noise-bad: $(call ROUTED_NOISE_INPUTS,$(ROUTED_NOISE_BAD_LEVEL)) router-noise-routed-bad
	mkdir -p $(ROUTED_NOISE_BAD)
	$(call ROUTED_NOISE_BAD_RUN,$(ROUTED_NOISE_BAD_SPEF),$(ROUTED_NOISE_BAD_DIR)/router_routed.tsv, \
	  $(ROUTED_NOISE_BAD_DIR)/router_placed.tsv,$(ROUTED_NOISE_BAD_HOLD)) --record-only \
	  --tsv $(ROUTED_NOISE_BAD)/good.tsv > $(ROUTED_NOISE_BAD)/good.log
	awk -F '\t' 'NR > 1 && $$2 ~ /reset/ && $$12 == "-" && $$15 == "ok" { print $$1; exit }' \
	  $(ROUTED_NOISE_BAD)/good.tsv > $(ROUTED_NOISE_BAD)/net.txt
	test -s $(ROUTED_NOISE_BAD)/net.txt

	$(call NOISE_SCALE_NET,$$(cat $(ROUTED_NOISE_BAD)/net.txt),20) $(ROUTED_NOISE_BAD_SPEF) > $(ROUTED_NOISE_BAD)/reset.spef
	! $(call ROUTED_NOISE_BAD_RUN,$(ROUTED_NOISE_BAD)/reset.spef,$(ROUTED_NOISE_BAD_DIR)/router_routed.tsv, \
	  $(ROUTED_NOISE_BAD_DIR)/router_placed.tsv,$(ROUTED_NOISE_BAD_HOLD)) > $(ROUTED_NOISE_BAD)/reset.log
	grep -F "FAIL: $$(cat $(ROUTED_NOISE_BAD)/net.txt) (" $(ROUTED_NOISE_BAD)/reset.log | grep -F "(coupling, charge"
	rm $(ROUTED_NOISE_BAD)/reset.spef

	! $(call ROUTED_NOISE_BAD_RUN,$(ROUTED_NOISE_BAD_SPEF),$(ROUTED_NOISE_BAD_DIR)/router_routed.tsv, \
	  $(ROUTED_NOISE_BAD)/no_such_file.tsv,$(ROUTED_NOISE_BAD_HOLD)) > $(ROUTED_NOISE_BAD)/placed_missing.log
	grep -F "control noise: ERROR no file $(ROUTED_NOISE_BAD)/no_such_file.tsv" $(ROUTED_NOISE_BAD)/placed_missing.log

	printf 'net\tfigure\nno_such_net\t0.20\nsummary\tfound=1 flip=1 named=1 unnamed=0\n' > $(ROUTED_NOISE_BAD)/placed_stray.tsv
	! $(call ROUTED_NOISE_BAD_RUN,$(ROUTED_NOISE_BAD_SPEF),$(ROUTED_NOISE_BAD_DIR)/router_routed.tsv, \
	  $(ROUTED_NOISE_BAD)/placed_stray.tsv,$(ROUTED_NOISE_BAD_HOLD)) > $(ROUTED_NOISE_BAD)/placed_stray.log
	grep -F "FAIL: the router's placement estimate names no_such_net" $(ROUTED_NOISE_BAD)/placed_stray.log

	awk -F '\t' -v bound=$(CONTROL_NOISE_BOUND) ' \
	  NR > 1 && $$3 ~ /^port .*, top$$/ && $$10 != "-" && $$10 > 0 && $$9 < bound && $$9 / $$10 > best { \
	    best = $$9 / $$10; port = $$3; sub(/^port /, "", port); sub(/, top$$/, "", port); \
	    pick = $$1 "\t" port "\t" 1.1 * bound * ($$7 - $$6) / ($$6 * (1 - bound)) } \
	  END { if (best) print pick; else exit 1 }' $(ROUTED_NOISE_BAD)/good.tsv > $(ROUTED_NOISE_BAD)/port.txt
	$(call NOISE_SCALE_NET,$$(cut -f1 $(ROUTED_NOISE_BAD)/port.txt),$$(cut -f3 $(ROUTED_NOISE_BAD)/port.txt)) \
	  $(ROUTED_NOISE_BAD_SPEF) > $(ROUTED_NOISE_BAD)/coupling.spef
	$(call ROUTED_NOISE_BAD_RUN,$(ROUTED_NOISE_BAD)/coupling.spef,$(ROUTED_NOISE_BAD_DIR)/router_routed.tsv, \
	  $(ROUTED_NOISE_BAD_DIR)/router_placed.tsv,$(ROUTED_NOISE_BAD_HOLD)) --record-only \
	  --tsv $(ROUTED_NOISE_BAD)/coupling.tsv > $(ROUTED_NOISE_BAD)/coupling.log
	awk -F '\t' -v net="$$(cut -f1 $(ROUTED_NOISE_BAD)/port.txt)" -v bound=$(CONTROL_NOISE_BOUND) \
	  '$$1 == net && $$9 > bound && $$15 == "ok" { found = 1 } END { exit !found }' $(ROUTED_NOISE_BAD)/coupling.tsv
	awk -F '\t' -v OFS='\t' -v port="$$(cut -f2 $(ROUTED_NOISE_BAD)/port.txt)" 'NR > 1 && $$1 == port { $$2 = 10000000 } \
	  { print } END { if (NR < 2) exit 1 }' $(ROUTED_NOISE_BAD_HOLD) > $(ROUTED_NOISE_BAD)/port_hold_huge.tsv
	! cmp -s $(ROUTED_NOISE_BAD_HOLD) $(ROUTED_NOISE_BAD)/port_hold_huge.tsv
	! $(call ROUTED_NOISE_BAD_RUN,$(ROUTED_NOISE_BAD)/coupling.spef,$(ROUTED_NOISE_BAD_DIR)/router_routed.tsv, \
	  $(ROUTED_NOISE_BAD_DIR)/router_placed.tsv,$(ROUTED_NOISE_BAD)/port_hold_huge.tsv) > $(ROUTED_NOISE_BAD)/port_hold.log
	grep -F "FAIL: $$(cut -f1 $(ROUTED_NOISE_BAD)/port.txt) (" $(ROUTED_NOISE_BAD)/port_hold.log | grep -F "(coupling, charge"
	rm $(ROUTED_NOISE_BAD)/coupling.spef


# make noise-bound also covers the receiving cells of release 1.1, which release 1.2 keeps
noise-bound: noise-bound-all
