# Our own checks of the routed levels, for make signoff after both sign-off runs

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad

FINAL_DIR ?= $(BUILD)/final
FINAL_LANE_SIGNOFF ?= $(BUILD)/signoff/rmi_lane
FINAL_TOP_SIGNOFF ?= $(BUILD)/signoff/ascella_rmi
FINAL_LANE_CONFIG ?= signoff/rmi_lane.toml
FINAL_TOP_CONFIG ?= signoff/ascella_rmi.toml
FINAL_TOP_DEF ?= $(BUILD)/ascella_rmi/final.def
FINAL_LANE_DEF ?= $(BUILD)/rmi_lane/final.def
FINAL_LANE_LEF ?= $(BUILD)/rmi_lane/rmi_lane.lef

FINAL_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FINAL_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FINAL_LANE_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(FINAL_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
FINAL_TOP_LEFS = $(FINAL_LANE_LEFS) --lef $(FINAL_SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  --lef $(FINAL_LANE_LEF)

.PHONY: final-checks final-flat-timing final-margins final-offgrid final-ir final-ir-budget final-current-density final-tm2 final-figures final-bad-inputs \
  final-ir-budget-bad

final-checks: final-flat-timing final-margins final-ir final-ir-budget final-current-density final-tm2 final-offgrid final-figures

# Flat timing
# Each level's netlist and parasitics are sign-off's own (layout/final.v and parasitics/CORNER.spef),
# with the lane's extraction read once for each of the four copies.
FINAL_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
FINAL_MODES = func shift capture mbist tap

final-flat-timing: $(FINAL_LANE_SIGNOFF)/layout/final.v $(FINAL_TOP_SIGNOFF)/layout/final.v
	mkdir -p $(FINAL_DIR)/flat
	status=0; \
	for pair in $(FINAL_CORNERS); do corner=$${pair%%:*}; name=$${pair#*:}; \
	  for mode in $(FINAL_MODES); do \
	    SIGNOFF_MODE=$$mode CORNER=$$corner SDC_FILE=constraints/ascella_rmi.sdc REPORT_DIR=$(FINAL_DIR)/flat \
	    TOP_NETLIST=$(FINAL_TOP_SIGNOFF)/layout/final.v LANE_NETLIST=$(FINAL_LANE_SIGNOFF)/layout/final.v \
	    TOP_PARASITICS=$(FINAL_TOP_SIGNOFF)/parasitics/$$name.spef \
	    LANE_PARASITICS=$(FINAL_LANE_SIGNOFF)/parasitics/$$name.spef \
	      $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl \
	      > $(FINAL_DIR)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^read \(netlist\|spef\|sdc\)\|^flat " $(FINAL_DIR)/flat/$${mode}_$$corner.log \
	      || tail -5 $(FINAL_DIR)/flat/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Off-grid shapes of the top's GDS, lanes included, allowed only inside the kit's SRAMs
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINAL_TOP_GDS ?= $(BUILD)/ascella_rmi/final.gds
final-offgrid: $(FINAL_TOP_GDS)
	$(KLAYOUT_PYTHON) scripts/check_offgrid.py $(FINAL_TOP_GDS)

# Worst setup and hold paths of each level's sign-off run and of the flat timing
final-margins: final-flat-timing
	python3 scripts/worst_paths.py --report rmi_lane=$(FINAL_LANE_SIGNOFF)/report.json \
	  --report ascella_rmi=$(FINAL_TOP_SIGNOFF)/report.json --flat $(FINAL_DIR)/flat

# Static IR drop in scan shift, and at the workload's power with the chip's five taps per rail
# The top counts each lane at the power of the lane's own run in the same mode.
FINAL_VARIANTS = $(FINAL_DIR)/variants
FINAL_SIGNOFF_RUN = signoff run -j 4 --only power,ir

final-ir: $(FINAL_LANE_SIGNOFF)/report.json $(FINAL_TOP_DEF)
	python3 scripts/power_variant.py --config $(FINAL_LANE_CONFIG) --shift-bench tb/final/lane_shift_power_tb.sv \
	  --shift-top lane_shift_power_tb --out $(FINAL_VARIANTS)/rmi_lane_shift.toml
	$(FINAL_SIGNOFF_RUN) $(FINAL_VARIANTS)/rmi_lane_shift.toml --out $(FINAL_DIR)/rmi_lane_shift
	python3 scripts/power_variant.py --config $(FINAL_TOP_CONFIG) --taps $(FINAL_TOP_DEF) \
	  --macro-report rmi_lane=$(FINAL_LANE_SIGNOFF)/report.json --out $(FINAL_VARIANTS)/ascella_rmi_taps.toml
	$(FINAL_SIGNOFF_RUN) $(FINAL_VARIANTS)/ascella_rmi_taps.toml --out $(FINAL_DIR)/ascella_rmi_taps
	python3 scripts/power_variant.py --config $(FINAL_TOP_CONFIG) --taps $(FINAL_TOP_DEF) \
	  --shift-bench tb/final/top_shift_power_tb.sv --shift-top top_shift_power_tb \
	  --macro-report rmi_lane=$(FINAL_DIR)/rmi_lane_shift/report.json --out $(FINAL_VARIANTS)/ascella_rmi_shift.toml
	$(FINAL_SIGNOFF_RUN) $(FINAL_VARIANTS)/ascella_rmi_shift.toml --out $(FINAL_DIR)/ascella_rmi_shift

# The levels' drops add, at 1.25 times the workload's power and in shift
FINAL_IR_BUDGET = python3 scripts/check_ir_budget.py

final-ir-budget:
	$(FINAL_IR_BUDGET) --workload $(FINAL_DIR)/ascella_rmi_taps $(FINAL_LANE_SIGNOFF) \
	  --shift $(FINAL_DIR)/ascella_rmi_shift $(FINAL_DIR)/rmi_lane_shift

final-ir-budget-bad:
	python3 tests/cases/final_ir_bad.py $(FINAL_DIR)/bad/ir
	! $(FINAL_IR_BUDGET) --workload $(FINAL_DIR)/bad/ir/top $(FINAL_DIR)/bad/ir/lane \
	  --shift $(FINAL_DIR)/bad/ir/top_shift $(FINAL_DIR)/bad/ir/lane_shift > $(FINAL_DIR)/bad/ir_budget.log
	grep "^ir budget: workload VDD: .* OVER$$" $(FINAL_DIR)/bad/ir_budget.log
	! $(FINAL_IR_BUDGET) --workload $(FINAL_DIR)/bad/ir/top $(FINAL_DIR)/bad/ir/missing \
	  --shift $(FINAL_DIR)/bad/ir/top_shift $(FINAL_DIR)/bad/ir/lane_shift > $(FINAL_DIR)/bad/ir_budget_missing.log
	grep "^ir budget: no report in " $(FINAL_DIR)/bad/ir_budget_missing.log

# Supply current density, wherever a drop analysis ran
# The requirements state the limits at 1.25 times the workload's power, and in shift, which gets
# the same margin.
FINAL_DENSITY = python3 scripts/check_current_density.py --tech-lef $(FINAL_TECH_LEF)

final-current-density:
	$(FINAL_DENSITY) --scale 1.25 --def $(FINAL_LANE_SIGNOFF)/layout/final.def $(FINAL_LANE_LEFS) \
	  --current $(FINAL_LANE_SIGNOFF)/ir/VDD.current.csv --current $(FINAL_LANE_SIGNOFF)/ir/VSS.current.csv
	$(FINAL_DENSITY) --scale 1.25 --def $(FINAL_DIR)/rmi_lane_shift/layout/final.def $(FINAL_LANE_LEFS) \
	  --current $(FINAL_DIR)/rmi_lane_shift/ir/VDD.current.csv --current $(FINAL_DIR)/rmi_lane_shift/ir/VSS.current.csv
	$(FINAL_DENSITY) --scale 1.25 --def $(FINAL_DIR)/ascella_rmi_taps/layout/final.def $(FINAL_TOP_LEFS) \
	  --current $(FINAL_DIR)/ascella_rmi_taps/ir/VDD.current.csv --current $(FINAL_DIR)/ascella_rmi_taps/ir/VSS.current.csv
	$(FINAL_DENSITY) --scale 1.25 --def $(FINAL_DIR)/ascella_rmi_shift/layout/final.def $(FINAL_TOP_LEFS) \
	  --current $(FINAL_DIR)/ascella_rmi_shift/ir/VDD.current.csv --current $(FINAL_DIR)/ascella_rmi_shift/ir/VSS.current.csv

final-tm2: $(FINAL_TOP_DEF)
	python3 scripts/check_tm2_spacing.py --def $(FINAL_TOP_DEF)

final-figures: $(FINAL_LANE_DEF) $(FINAL_TOP_DEF)
	python3 scripts/check_layout_figures.py --lane-def $(FINAL_LANE_DEF) --top-def $(FINAL_TOP_DEF) \
	  --lef $(FINAL_TECH_LEF) $(FINAL_TOP_LEFS) --flat-log $(FINAL_DIR)/flat/func_slow.log \
	  --flat-log $(FINAL_DIR)/flat/func_fast.log

# Each check against its bad input in tests/cases, where it must fail
final-bad-inputs: final-ir-budget-bad $(FINAL_LANE_SIGNOFF)/layout/final.v $(FINAL_TOP_SIGNOFF)/layout/final.v
	mkdir -p $(FINAL_DIR)/bad
	! SIGNOFF_MODE=func CORNER=slow SDC_FILE=tests/cases/final_timing_bad.sdc REPORT_DIR=$(FINAL_DIR)/bad \
	  TOP_NETLIST=$(FINAL_TOP_SIGNOFF)/layout/final.v LANE_NETLIST=$(FINAL_LANE_SIGNOFF)/layout/final.v \
	  TOP_PARASITICS=$(FINAL_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  LANE_PARASITICS=$(FINAL_LANE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(FINAL_DIR)/bad/flat.log 2>&1
	grep "^flat timing func slow: setup -" $(FINAL_DIR)/bad/flat.log
	python3 tests/cases/final_current_bad.py $(FINAL_DIR)/bad/current
	! $(FINAL_DENSITY) --def $(FINAL_DIR)/bad/current/bad.def --current $(FINAL_DIR)/bad/current/VDD.current.csv
	! python3 scripts/check_tm2_spacing.py --def tests/cases/final_tm2_bad.def
	! python3 scripts/worst_paths.py --report bad=tests/cases/final_paths_bad.json
	$(KLAYOUT_PYTHON) tests/cases/final_offgrid_bad.py $(FINAL_DIR)/bad/offgrid.gds
	! $(KLAYOUT_PYTHON) scripts/check_offgrid.py $(FINAL_DIR)/bad/offgrid.gds
	! python3 scripts/check_layout_figures.py --lane-def $(FINAL_LANE_DEF) --top-def $(FINAL_TOP_DEF) \
	  --lef $(FINAL_TECH_LEF) $(FINAL_TOP_LEFS) --flat-log tests/cases/final_figures_bad.log
