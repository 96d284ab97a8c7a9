# Scan shift runs, included by the Makefile

# flow/scan_shift.py writes a bench for the hand-off netlist of a level from its chain files, and the simulator
# runs it on the kit's cell models. At the top, each partition is the partition's own netlist.
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_SHIFT_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
scan_netlist = $(BUILD)/$(1)/$(1).v
scan_chains = $(BUILD)/$(1)/scan_chains.tsv
scan_models = $(foreach macro,$(sort $(lre_partition_macros) $($(1)_macros)),rtl/models/$(macro).sv)
lre_partition_scan_words = --hold core_rst_n=1
lre_top_scan_words = --hold core_rst_n=1 --hold apb_rst_n=1 \
	--block lre_partition:$(call scan_netlist,lre_partition):$(call scan_chains,lre_partition)
scan_words = --top $(1) --netlist $(2) --chains $(3) $(addprefix --cells ,$(SCAN_SHIFT_CELLS)) \
	$(addprefix --model ,$(call scan_models,$(1))) $($(1)_scan_words)

# Bench and run of a level: LEVEL, NETLIST, CHAINS, FOLDER
define scan_shift_run
$(PYTHON) flow/scan_shift.py $(call scan_words,$(1),$(2),$(3)) --out $(4)
$(call NETLIST_SIMULATE,$(4)/files.f,scan_shift_tb) 2>&1 | tee $(4)/sim.log
tail -n 1 $(4)/sim.log | grep -q "^SCAN SHIFT PASS"
endef

.PHONY: scan-shift scan-shift-partition scan-shift-top scan-shift-fault
scan-shift: scan-shift-partition scan-shift-top

scan-shift-partition: $(call scan_netlist,lre_partition)
	$(call scan_shift_run,lre_partition,$<,$(call scan_chains,lre_partition),$(SCAN_SHIFT)/lre_partition)

scan-shift-top: $(call scan_netlist,lre_top) $(call scan_netlist,lre_partition)
	$(call scan_shift_run,lre_top,$<,$(call scan_chains,lre_top),$(SCAN_SHIFT)/lre_top)

# Seeded faults
# tests/cases/scan_shift/faults.py breaks copies of the partition's netlist and chain file. Each copy must fail
# the check in its own chain alone, and for the reason it was made for.
SCAN_FAULTS := $(SCAN_SHIFT)/fault
swap_reason := ^chain 2 [^:]*: scan_out [0-9]* bits PASS, elements FAIL
skip_reason := ^chain 5 [^:]*: scan_out [0-9]* bits FAIL ([0-9]*),
open_reason := ^chain 7 [^:]*: scan_out [0-9]* bits FAIL ([0-9]*, [0-9]* unknown),
missing_reason := chain 3 position 50 (.*_missing) is not in the netlist

define scan_fault_run
$(PYTHON) flow/scan_shift.py $(call scan_words,lre_partition,$(SCAN_FAULTS)/$(1).v,$(2)) --out $(SCAN_FAULTS)/$(1)
! $(call NETLIST_SIMULATE,$(SCAN_FAULTS)/$(1)/files.f,scan_shift_tb) > $(SCAN_FAULTS)/$(1)/sim.log 2>&1
grep -q "^SCAN SHIFT FAIL: 1 of 8 chains" $(SCAN_FAULTS)/$(1)/sim.log
grep -q "$($(1)_reason)" $(SCAN_FAULTS)/$(1)/sim.log
endef

scan-shift-fault: $(call scan_netlist,lre_partition)
	$(PYTHON) tests/cases/scan_shift/faults.py --netlist $< --chains $(call scan_chains,lre_partition) --out $(SCAN_FAULTS)
	$(call scan_fault_run,swap,$(call scan_chains,lre_partition))
	$(call scan_fault_run,skip,$(call scan_chains,lre_partition))
	$(call scan_fault_run,open,$(call scan_chains,lre_partition))
	! $(PYTHON) flow/scan_shift.py $(call scan_words,lre_partition,$<,$(SCAN_FAULTS)/missing.tsv) \
		--out $(SCAN_FAULTS)/missing 2> $(SCAN_FAULTS)/missing.txt
	grep -q "$(missing_reason)" $(SCAN_FAULTS)/missing.txt
	@echo "scan shift faults: swap, skip, open and missing each failed for their own reason"
