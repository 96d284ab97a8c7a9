# Flat timing of the top and clock insertion delay at each level, included by the Makefile

# Each session of flow/flat_timing.tcl times one corner and mode: the top with the partitions'
# routed netlists and parasitics (flat), the top with their timing views (views), or the
# partition alone (partition). All read the hand-off netlists, parasitics and constraints.
FLAT_OUT := $(BUILD)/flat_timing
FLAT_VIEWS := slow typical fast
FLAT_MODES := func shift
FLAT_PENDING := signoff/pending
FLAT_CASES := tests/cases/flat_timing

flat_libs = $(call cell_libs,$(call view_corner,$(1)))
flat_top_inputs = $(BUILD)/lre_top/lre_top.v $(BUILD)/lre_top/lre_top_$(1).spef $(BUILD)/lre_top/lre_top_$(2).sdc
flat_partition_inputs = $(BUILD)/lre_partition/lre_partition.v $(BUILD)/lre_partition/lre_partition_$(1).spef

# Inputs, libraries and constraints of each kind of session, for a view and a mode
timing_inputs_flat = $(call flat_top_inputs,$(1),$(2)) $(call flat_partition_inputs,$(1))
timing_inputs_views = $(call flat_top_inputs,$(1),$(2)) $(call partition_lib,$(1))
timing_inputs_partition = $(call flat_partition_inputs,$(1)) $(BUILD)/lre_partition/lre_partition_$(2).sdc
timing_libs_flat = $(call flat_libs,$(1)) $(call macro_libs,lre_top) \
	$(filter-out $(call macro_libs,lre_top),$(call macro_libs,lre_partition))
timing_libs_views = $(call flat_libs,$(1)) $(call macro_libs,lre_top) $(call partition_lib,$(1))
timing_libs_partition = $(call flat_libs,$(1)) $(call macro_libs,lre_partition)
timing_sdc_flat = $(BUILD)/lre_top/lre_top_$(1).sdc
timing_sdc_views = $(BUILD)/lre_top/lre_top_$(1).sdc
timing_sdc_partition = $(BUILD)/lre_partition/lre_partition_$(1).sdc

flat_env = SESSION=$(1) VIEW=$(2) MODE=$(3) OUT=$(FLAT_OUT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	"LIB_FILES=$(call timing_libs_$(1),$(2))" TOP_NETLIST=$(BUILD)/lre_top/lre_top.v \
	PARTITION_NETLIST=$(BUILD)/lre_partition/lre_partition.v TOP_SPEF=$(BUILD)/lre_top/lre_top_$(2).spef \
	PARTITION_SPEF=$(BUILD)/lre_partition/lre_partition_$(2).spef

# The func sessions of flat and partition also measure the clocks.
flat_clocks = $(if $(filter func,$(3)),$(if $(filter views,$(1)),,$(FLAT_OUT)/$(1)_$(2)_$(3)_clocks.tsv))

define flat_session
$(FLAT_OUT)/$(1)_$(2)_$(3).tsv $(call flat_clocks,$(1),$(2),$(3)) &: flow/flat_timing.tcl flow/common.tcl flow/strip.tcl \
		$(call timing_inputs_$(1),$(2),$(3))
	@mkdir -p $(FLAT_OUT)
	env $(call flat_env,$(1),$(2),$(3)) SDC=$(call timing_sdc_$(1),$(3)) \
		CLOCKS=$(if $(call flat_clocks,$(1),$(2),$(3)),1,0) \
		$$(LAYOUT) -log $(FLAT_OUT)/$(1)_$(2)_$(3).log flow/flat_timing.tcl
endef
$(foreach kind,flat views,$(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),\
	$(eval $(call flat_session,$(kind),$(view),$(mode))))))
$(foreach view,$(FLAT_VIEWS),$(eval $(call flat_session,partition,$(view),func)))

flat_reports = $(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(1)_$(view)_$(mode).tsv))
clock_reports = $(foreach view,$(FLAT_VIEWS),$(FLAT_OUT)/$(1)_$(view)_func_clocks.tsv)

.PHONY: flat-timing clock-report flat-timing-cases
flat-timing: $(call flat_reports,flat) $(call flat_reports,views) flow/flat_timing.py
	$(PYTHON) flow/flat_timing.py timing --flat $(call flat_reports,flat) --views $(call flat_reports,views) \
		--pending $(FLAT_PENDING) --out $(FLAT_OUT)/flat_timing.rpt

clock-report: $(call clock_reports,partition) $(call clock_reports,flat) flow/flat_timing.py
	$(PYTHON) flow/flat_timing.py clocks $(call clock_reports,partition) $(call clock_reports,flat) \
		--out $(FLAT_OUT)/clock_report.rpt

# Failing cases
# A core clock of 300 ps must fail flat timing on setup, with no pending row to cover it, and
# constraints without apb_clk must stop the clock report at the APB registers.
FLAT_CASE_OUT := $(FLAT_OUT)/cases
flat-timing-cases: flow/flat_timing.tcl flow/flat_timing.py $(call timing_inputs_flat,slow,func)
	@mkdir -p $(FLAT_CASE_OUT)
	env $(call flat_env,flat,slow,func) OUT=$(FLAT_CASE_OUT) NAME=short_period SDC=$(FLAT_CASES)/short_period.sdc \
		$(LAYOUT) -log $(FLAT_CASE_OUT)/short_period.log flow/flat_timing.tcl
	! $(PYTHON) flow/flat_timing.py timing --flat $(FLAT_CASE_OUT)/short_period.tsv --pending /dev/null \
		--out $(FLAT_CASE_OUT)/short_period.rpt
	grep -q "^FAIL setup: flat slow func" $(FLAT_CASE_OUT)/short_period.rpt
	! env $(call flat_env,flat,slow,func) OUT=$(FLAT_CASE_OUT) NAME=no_apb_clock SDC=$(FLAT_CASES)/no_apb_clock.sdc \
		CLOCKS=1 $(LAYOUT) -log $(FLAT_CASE_OUT)/no_apb_clock.log flow/flat_timing.tcl
	grep -q "clock pins carry no clock, such as u_apb" $(FLAT_CASE_OUT)/no_apb_clock.log
