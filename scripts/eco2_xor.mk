# Mask-layer XOR of release 1.2 against release 1.1, lane and top

BUILD ?= build
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

ECO2_OLD_GDS_rmi_lane ?=
ECO2_NEW_GDS_rmi_lane ?=
ECO2_OLD_GDS_ascella_rmi ?=
ECO2_NEW_GDS_ascella_rmi ?=
ECO2_LANE_GDS ?=
ECO2_LANE_CELL ?= rmi_lane
ECO2_XOR_THREADS ?= 8

ECO2_XOR_DIR = $(BUILD)/eco2/xor
ECO2_XOR = $(KLAYOUT_PYTHON) scripts/check_mask_xor.py --threads $(ECO2_XOR_THREADS)
eco2_xor_need = $(foreach name,$(1),$(if $($(name)),,$(error $(name) is not set)))

.PHONY: eco2-xor eco2-xor-bad

eco2-xor:
	$(call eco2_xor_need,ECO2_OLD_GDS_rmi_lane ECO2_NEW_GDS_rmi_lane ECO2_OLD_GDS_ascella_rmi \
	  ECO2_NEW_GDS_ascella_rmi ECO2_LANE_GDS)
	mkdir -p $(ECO2_XOR_DIR)
	$(ECO2_XOR) --old $(ECO2_OLD_GDS_rmi_lane) --new $(ECO2_NEW_GDS_rmi_lane) --allow metal \
	  --report $(ECO2_XOR_DIR)/rmi_lane.txt
	$(ECO2_XOR) --old $(ECO2_OLD_GDS_ascella_rmi) --new $(ECO2_NEW_GDS_ascella_rmi) --allow metal \
	  --inner-cell $(ECO2_LANE_CELL) --inner-gds $(ECO2_LANE_GDS) --report $(ECO2_XOR_DIR)/ascella_rmi.txt

# Bad inputs
# Each case must end in exit status 1 with its own failure, so a run that cannot read its
# inputs (status 2) does not pass for a caught fault.
ECO2_XOR_BAD = $(ECO2_XOR_DIR)/bad

eco2-xor-bad:
	$(call eco2_xor_need,ECO2_OLD_GDS_rmi_lane ECO2_OLD_GDS_ascella_rmi ECO2_LANE_GDS)
	mkdir -p $(ECO2_XOR_BAD)
	$(KLAYOUT_PYTHON) scripts/mask_xor_bad.py moved-cell $(ECO2_OLD_GDS_rmi_lane) $(ECO2_XOR_BAD)/rmi_lane_moved.gds
	status=0; $(ECO2_XOR) --old $(ECO2_OLD_GDS_rmi_lane) --new $(ECO2_XOR_BAD)/rmi_lane_moved.gds --allow metal \
	  > $(ECO2_XOR_BAD)/moved_cell.txt || status=$$?; test $$status -eq 1
	grep "^  Activ.drawing .* front-end  not allowed$$" $(ECO2_XOR_BAD)/moved_cell.txt
	grep "^mask xor: FAIL, old/new differ on front-end layers$$" $(ECO2_XOR_BAD)/moved_cell.txt
	status=0; $(ECO2_XOR) --old $(ECO2_OLD_GDS_ascella_rmi) --new $(ECO2_OLD_GDS_ascella_rmi) --allow metal \
	  --inner-cell $(ECO2_LANE_CELL) --inner-gds $(ECO2_LANE_GDS) > $(ECO2_XOR_BAD)/old_lane_in_top.txt || status=$$?; \
	  test $$status -eq 1
	grep "^mask xor: FAIL, $(ECO2_LANE_CELL) inside the new layout differs from " $(ECO2_XOR_BAD)/old_lane_in_top.txt
