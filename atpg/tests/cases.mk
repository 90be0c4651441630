# Pattern generator runs on its own test circuits, each checked against the classes worked by hand

ROOT ?= .
BUILD ?= build
PDK_ROOT ?= /opt/pdk

ATPG_CASES := atpg_gates atpg_seq atpg_sram
ATPG_CASE_DIR = $(ROOT)/atpg/tests
ATPG_CASE_OUT = $(BUILD)/atpg_cases
ATPG_CASE_CHECK = python3 $(ROOT)/scripts/check_atpg_cases.py
ATPG_CASE_CLASSES := DT,PT,TI,BL,UO,RE,AU

ATPG_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_CASE_LIBS_atpg_sram = --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: atpg-cases atpg-cases-bad $(addprefix atpg-run-,$(ATPG_CASES)) $(addprefix atpg-case-,$(ATPG_CASES))

atpg-cases: $(addprefix atpg-case-,$(ATPG_CASES))
	$(ATPG_CASE_CHECK) --classes $(ATPG_CASE_CLASSES) $(addprefix $(ATPG_CASE_OUT)/,$(ATPG_CASES))

$(addprefix atpg-case-,$(ATPG_CASES)): atpg-case-%: atpg-run-%
	$(ATPG_CASE_CHECK) --expect $(ATPG_CASE_DIR)/$*.expect $(ATPG_CASE_OUT)/$*

$(addprefix atpg-run-,$(ATPG_CASES)): atpg-run-%: $(ATPG_ENGINE)
	@test -n "$(ATPG_ENGINE)" || { echo "ATPG_ENGINE is not set"; exit 1; }
	rm -rf $(ATPG_CASE_OUT)/$*
	mkdir -p $(ATPG_CASE_OUT)
	python3 $(ROOT)/atpg/generate.py --engine $(ATPG_ENGINE) \
	  --netlist $(ATPG_CASE_DIR)/$*.v --top $* \
	  --liberty $(ATPG_CELL_LIB) $(ATPG_CASE_LIBS_$*) \
	  --chains $(ATPG_CASE_DIR)/$*.chains --tester $(ATPG_CASE_DIR)/$*.tester \
	  --threads 2 --seed 1 --backtrack-limit 1000 --out $(ATPG_CASE_OUT)/$* \
	  > $(ATPG_CASE_OUT)/$*.log 2>&1 || { tail -20 $(ATPG_CASE_OUT)/$*.log; exit 1; }

# The changed class must be named, so that a crash or a missing file cannot pass for the refusal
atpg-cases-bad: atpg-run-atpg_gates
	$(ATPG_CASE_CHECK) --expect $(ATPG_CASE_DIR)/bad/atpg_gates.expect $(ATPG_CASE_OUT)/atpg_gates \
	  > $(ATPG_CASE_OUT)/bad_expect.log 2>&1; status=$$?; cat $(ATPG_CASE_OUT)/bad_expect.log; \
	  test $$status -eq 1 && grep -q "u_nand_bc/Y stuck-at-1: expected DT," $(ATPG_CASE_OUT)/bad_expect.log
