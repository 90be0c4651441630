# The STIL file run serially through the final netlists' chains with poppy, and its check against the table

ROOT ?= .
BUILD ?= build
PDK_ROOT ?= /opt/pdk
PRODUCT ?= release-1.3
PATTERN_DIR ?= $(BUILD)/patterns/$(PRODUCT)
SERIAL_DIR ?= $(BUILD)/serial/$(PRODUCT)

# Products
SERIAL_TOP_release-1.3 = ascella_rmi
SERIAL_LANE_release-1.3 = rmi_lane
SERIAL_HANDOFF_release-1.3 = $(BUILD)/handoff_1.2
SERIAL_SDF_DIR_release-1.3 = $(BUILD)/timed-eco2
SERIAL_TOP_release-2.1 = ascella_rmi_b2
SERIAL_LANE_release-2.1 = rmi_lane_b2
SERIAL_HANDOFF_release-2.1 = $(BUILD)/handoff_b2
SERIAL_SDF_DIR_release-2.1 = $(BUILD)/b2/timed
SERIAL_TOP_release-1.4 = ascella_rmi
SERIAL_LANE_release-1.4 = rmi_lane
SERIAL_SDF_DIR_release-1.4 = $(BUILD)/timed-eco3
SERIAL_TOP_release-2.2 = ascella_rmi_b2
SERIAL_LANE_release-2.2 = rmi_lane_b2
SERIAL_SDF_DIR_release-2.2 = $(BUILD)/eco3/timed_b2

SERIAL_TOP = $(SERIAL_TOP_$(PRODUCT))
SERIAL_LANE = $(SERIAL_LANE_$(PRODUCT))
SERIAL_TOP_NETLIST ?= $(SERIAL_HANDOFF_$(PRODUCT))/$(SERIAL_TOP).v
SERIAL_LANE_NETLIST ?= $(SERIAL_HANDOFF_$(PRODUCT))/$(SERIAL_LANE).v
SERIAL_CHAINS ?= $(SERIAL_HANDOFF_$(PRODUCT))/$(SERIAL_TOP).chains
SERIAL_TESTER ?= $(ROOT)/patterns/$(PRODUCT).tester
SERIAL_TOP_SDF_slow ?= $(SERIAL_SDF_DIR_$(PRODUCT))/$(SERIAL_TOP)_slow.sdf
SERIAL_TOP_SDF_fast ?= $(SERIAL_SDF_DIR_$(PRODUCT))/$(SERIAL_TOP)_fast.sdf
SERIAL_LANE_SDF_slow ?= $(SERIAL_SDF_DIR_$(PRODUCT))/$(SERIAL_LANE)_slow.sdf
SERIAL_LANE_SDF_fast ?= $(SERIAL_SDF_DIR_$(PRODUCT))/$(SERIAL_LANE)_fast.sdf
SERIAL_STIL = $(PATTERN_DIR)/patterns.stil
SERIAL_TABLE = $(PATTERN_DIR)/patterns.txt
SERIAL_NETLISTS = $(SERIAL_LANE_NETLIST) $(SERIAL_TOP_NETLIST)

# Patterns of each run: the chain test, then the first and last ones in the file's order
SERIAL_ZERO_SELECT = --chain-test --first 16 --last 16
SERIAL_TIMED_SELECT = --chain-test --first 6 --last 2
SERIAL_READER = python3 $(ROOT)/tb/patterns/stil_reader.py
SERIAL_BAD_COPY = python3 $(ROOT)/tb/patterns/stil_bad_copy.py
SERIAL_TABLE_CHECK = python3 $(ROOT)/scripts/check_stil_table.py

# Kit models: cells, and the SRAMs in functional form for zero delay, in timed form with SDF
SERIAL_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SERIAL_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SERIAL_SRAM_MODELS = $(SERIAL_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SERIAL_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SERIAL_KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SERIAL_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SERIAL_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SERIAL_POPPY = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps
SERIAL_CELLS = $(SERIAL_KIT_CELLS)/sg13g2_udp.v $(SERIAL_KIT_CELLS)/sg13g2_stdcell.v
SERIAL_BENCH = +define+SERIAL_TOP=$(SERIAL_TOP) $(ROOT)/tb/patterns/serial_tb.sv --top serial_tb
SERIAL_ZERO_SIM = $(SERIAL_POPPY) -nospecify $(SERIAL_CELLS) +define+FUNCTIONAL $(SERIAL_SRAM_MODELS) \
  $(SERIAL_NETLISTS) $(SERIAL_BENCH)

# The slow corner's SDF is read at its late end and the fast corner's at its early end. The lane's
# file goes to each of the four lanes.
SERIAL_PICK_slow = max
SERIAL_PICK_fast = min
serial_sdf = -sdf_port_wires -sdf $(SERIAL_PICK_$(1)):serial_tb.dut=$(SERIAL_TOP_SDF_$(1)) \
  $(foreach lane,0 1 2 3,-sdf $(SERIAL_PICK_$(1)):serial_tb.dut.u_lane$(lane)=$(SERIAL_LANE_SDF_$(1)))
serial_timed_sim = $(SERIAL_POPPY) $(call serial_sdf,$(1)) -tchk_report $(2) $(SERIAL_CELLS) $(SERIAL_SRAM_MODELS) \
  $(SERIAL_NETLISTS) $(SERIAL_BENCH)

.PHONY: serial-patterns serial-zero serial-timed serial-sram-start serial-bad-inputs serial-product \
  $(foreach corner,slow fast,serial-timed-$(corner))

serial-patterns: serial-sram-start serial-zero serial-timed serial-bad-inputs

serial-product:
	@test -n "$(SERIAL_TOP)" || { echo "PRODUCT is $(PRODUCT), not release-1.3 or release-2.1"; exit 1; }

# Cycle files
$(SERIAL_DIR)/zero.cycles: $(SERIAL_STIL) $(SERIAL_CHAINS) $(ROOT)/tb/patterns/stil_reader.py | serial-product
	mkdir -p $(@D)
	$(SERIAL_READER) $(SERIAL_STIL) --chains $(SERIAL_CHAINS) $(SERIAL_ZERO_SELECT) --out $@.new
	mv $@.new $@

$(SERIAL_DIR)/timed.cycles: $(SERIAL_STIL) $(SERIAL_CHAINS) $(ROOT)/tb/patterns/stil_reader.py | serial-product
	mkdir -p $(@D)
	$(SERIAL_READER) $(SERIAL_STIL) --chains $(SERIAL_CHAINS) $(SERIAL_TIMED_SELECT) --out $@.new
	mv $@.new $@

# The SRAM models read X from every word until it is written; with registers started at 0 the
# same run must fail.
serial-sram-start:
	mkdir -p $(SERIAL_DIR)
	$(SERIAL_POPPY) -nospecify +define+FUNCTIONAL $(SERIAL_SRAM_MODELS) $(ROOT)/tb/patterns/serial_tb.sv \
	  --top serial_sram_start_tb > $(SERIAL_DIR)/sram_start.log 2>&1 || { cat $(SERIAL_DIR)/sram_start.log; exit 1; }
	$(SERIAL_POPPY) -nospecify $(SERIAL_SRAM_MODELS) $(ROOT)/tb/patterns/serial_tb.sv \
	  --top serial_sram_start_tb > $(SERIAL_DIR)/sram_start_timed.log 2>&1 \
	  || { cat $(SERIAL_DIR)/sram_start_timed.log; exit 1; }
	grep "^sram start" $(SERIAL_DIR)/sram_start.log $(SERIAL_DIR)/sram_start_timed.log
	grep -q "sram start: PASS" $(SERIAL_DIR)/sram_start.log
	grep -q "sram start: PASS" $(SERIAL_DIR)/sram_start_timed.log
	! $(SERIAL_POPPY) -nospecify --x-initial 0 +define+FUNCTIONAL $(SERIAL_SRAM_MODELS) $(ROOT)/tb/patterns/serial_tb.sv \
	  --top serial_sram_start_tb > $(SERIAL_DIR)/sram_start_bad.log 2>&1
	grep "^sram start: 3 models, [0-9]* reads, [1-9][0-9]* known bits" $(SERIAL_DIR)/sram_start_bad.log

# Zero delay: the chain test and the first and last 16 patterns
serial-zero: $(SERIAL_DIR)/zero.cycles $(SERIAL_NETLISTS)
	$(SERIAL_ZERO_SIM) +cycles=$< > $(SERIAL_DIR)/zero.log 2>&1 || { tail -30 $(SERIAL_DIR)/zero.log; exit 1; }
	grep "^serial" $(SERIAL_DIR)/zero.log
	grep -q "^serial run: PASS" $(SERIAL_DIR)/zero.log

# Routed timing at both corners: the chain test and 8 patterns, with the STIL's own capture period
define serial_timed_rule
serial-timed-$(1): $(SERIAL_DIR)/timed.cycles $(SERIAL_NETLISTS) $(SERIAL_TOP_SDF_$(1)) $(SERIAL_LANE_SDF_$(1))
	$(call serial_timed_sim,$(1),$(SERIAL_DIR)/timed_$(1).violations) +cycles=$(SERIAL_DIR)/timed.cycles \
	  > $(SERIAL_DIR)/timed_$(1).log 2>&1 || { grep -v "^\[sdf\]" $(SERIAL_DIR)/timed_$(1).log | tail -30; exit 1; }
	grep "^serial\|^poppy: warning" $(SERIAL_DIR)/timed_$(1).log
	bash $(ROOT)/tools/timed_verdict.sh $(SERIAL_DIR)/timed_$(1).log $(SERIAL_DIR)/timed_$(1).violations 5 \
	  "^serial run: PASS"
endef
$(foreach corner,slow fast,$(eval $(call serial_timed_rule,$(corner))))
serial-timed: serial-timed-slow serial-timed-fast

# Bad inputs, each of which must fail. The first reverses chain 0's scan-in string of the chain
# test (the first load_unload call) in the STIL file. The second is a STIL file written from the
# same table with flops 5 and 6 of chain 3 swapped in the product's own chain file, which the chain
# test loads with 0 and 1. The writer maps the table's bits to chain positions, so that file shifts
# the same data as the good one and only its ScanCells differ. The reader's comparison with the
# hand-off chain file and the table check must catch it. A pattern set built from the swapped
# file, with the two flops' bits exchanged in every load and expect as a generator that believed
# that file would place them, must fail the serial run on the netlist.
SERIAL_BAD = $(SERIAL_DIR)/bad
SERIAL_REVERSE_CALL ?= 0
SERIAL_REVERSE_CHAIN ?= 0
SERIAL_SWAP_CHAIN ?= 3
SERIAL_SWAP_POSITION ?= 5
serial-bad-inputs: $(SERIAL_STIL) $(SERIAL_TABLE) $(SERIAL_CHAINS) $(SERIAL_NETLISTS) | serial-product
	mkdir -p $(SERIAL_BAD)
	$(SERIAL_BAD_COPY) reverse $(SERIAL_STIL) $(SERIAL_BAD)/reversed.stil --call $(SERIAL_REVERSE_CALL) \
	  --signal 'scan_in[$(SERIAL_REVERSE_CHAIN)]'
	$(SERIAL_READER) $(SERIAL_BAD)/reversed.stil --chains $(SERIAL_CHAINS) --patterns $(SERIAL_REVERSE_CALL) \
	  --out $(SERIAL_BAD)/reversed.cycles
	! $(SERIAL_ZERO_SIM) +cycles=$(SERIAL_BAD)/reversed.cycles > $(SERIAL_BAD)/reversed.log 2>&1
	grep "^serial patterns 1 compares [1-9][0-9]* mismatches [1-9]" $(SERIAL_BAD)/reversed.log
	grep -m 3 "^serial run: pattern $(SERIAL_REVERSE_CALL), .*scan_out\[$(SERIAL_REVERSE_CHAIN)\] expected" \
	  $(SERIAL_BAD)/reversed.log

	$(SERIAL_BAD_COPY) swap $(SERIAL_CHAINS) $(SERIAL_BAD)/swapped.chains --chain $(SERIAL_SWAP_CHAIN) \
	  --position $(SERIAL_SWAP_POSITION)
	python3 $(ROOT)/atpg/write_stil.py --table $(SERIAL_TABLE) --chains $(SERIAL_BAD)/swapped.chains \
	  --tester $(SERIAL_TESTER) --netlist $(SERIAL_TOP_NETLIST) --top $(SERIAL_TOP) --out $(SERIAL_BAD)/swapped.stil
	! $(SERIAL_READER) $(SERIAL_BAD)/swapped.stil --chains $(SERIAL_CHAINS) $(SERIAL_ZERO_SELECT) \
	  --out $(SERIAL_BAD)/swapped.cycles > $(SERIAL_BAD)/swapped_reader.log 2>&1
	grep "ScanCells differ from the chain file at 2 positions, first at cell $(SERIAL_SWAP_POSITION) " \
	  $(SERIAL_BAD)/swapped_reader.log
	! $(SERIAL_TABLE_CHECK) --stil $(SERIAL_BAD)/swapped.stil --table $(SERIAL_TABLE) --chains $(SERIAL_CHAINS) \
	  > $(SERIAL_BAD)/swapped_check.log 2>&1
	grep "^check_stil_table: chain $(SERIAL_SWAP_CHAIN): ScanCells differ" $(SERIAL_BAD)/swapped_check.log
	$(SERIAL_BAD_COPY) swap-table $(SERIAL_TABLE) $(SERIAL_BAD)/swapped_table.txt --chain $(SERIAL_SWAP_CHAIN) \
	  --position $(SERIAL_SWAP_POSITION)
	python3 $(ROOT)/atpg/write_stil.py --table $(SERIAL_BAD)/swapped_table.txt --chains $(SERIAL_BAD)/swapped.chains \
	  --tester $(SERIAL_TESTER) --netlist $(SERIAL_TOP_NETLIST) --top $(SERIAL_TOP) --out $(SERIAL_BAD)/swapped_built.stil
	$(SERIAL_READER) $(SERIAL_BAD)/swapped_built.stil --chain-test --first 8 --out $(SERIAL_BAD)/swapped_built.cycles
	! $(SERIAL_ZERO_SIM) +cycles=$(SERIAL_BAD)/swapped_built.cycles > $(SERIAL_BAD)/swapped_built.log 2>&1
	grep "^serial patterns [0-9]* compares [1-9][0-9]* mismatches [1-9]" $(SERIAL_BAD)/swapped_built.log
