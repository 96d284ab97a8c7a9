# Hold optimism of the stages' wire estimates against extracted timing, included by the Makefile

HOLD_MARGINS_OUT := $(BUILD)/hold_margins
HOLD_MARGINS_THREADS ?= 4
HOLD_MARGINS_CASES := tests/cases/hold_margins
HOLD_SOURCES := extracted placement global_route
HOLD_ESTIMATES := placement global_route
hold_margin_levels = $(or $(LEVEL),lre_partition lre_top)
lre_partition_hold_classes := shift register macro output
lre_top_hold_classes := shift register macro partition output

# An end counts as near the margin when its estimated hold slack is under this (ps), which is 10 ps
# over the largest repair margin in use, and as close when its extracted slack is.
HOLD_MARGINS_WINDOW := 25

# One session times one level's ECO database on one source of parasitics, and writes NAME.tsv and its
# log in the folder. The database is passed and never made here, so that no layout stage runs again.
# The estimates are timed a second time with the port delays counting from the registers that the
# extracted session chose, so that the ports are also compared on the same registers.
hold_session = env $(call layout_env,$(1)) LEVEL=$(1) SOURCE=$(2) NAME=$(3) DATABASE=$(call final_db,$(1)).odb \
	OUT=$(4) $(5) $(LAYOUT) -log $(4)/$(3).log flow/hold_margins.tcl
hold_files = $(foreach source,$(HOLD_SOURCES),$(1)/$(source).tsv) $(foreach source,$(HOLD_ESTIMATES),$(1)/$(source)_pinned.tsv)
hold_summary = $(PYTHON) flow/hold_margins.py --expect '$(2)' --window $(HOLD_MARGINS_WINDOW) --out $(3) $(1)

.PHONY: hold-margins hold-margins-cases hold-margins-layout-cases
hold-margins hold-margins-cases hold-margins-layout-cases: THREADS = $(HOLD_MARGINS_THREADS)

hold-margins:
	$(foreach level,$(hold_margin_levels),\
	  mkdir -p $(HOLD_MARGINS_OUT)/$(level); rm -f $(HOLD_MARGINS_OUT)/$(level)/*.tsv; \
	  $(foreach source,$(HOLD_SOURCES),$(call hold_session,$(level),$(source),$(source),$(HOLD_MARGINS_OUT)/$(level)) > /dev/null; ) \
	  $(foreach source,$(HOLD_ESTIMATES),$(call hold_session,$(level),$(source),$(source)_pinned,$(HOLD_MARGINS_OUT)/$(level),\
	    REFERENCES=$(HOLD_MARGINS_OUT)/$(level)/extracted.tsv) > /dev/null; ) \
	  $(call hold_summary,$(call hold_files,$(HOLD_MARGINS_OUT)/$(level)),$($(level)_hold_classes),$(HOLD_MARGINS_OUT)/$(level)/hold_margins.rpt); )

# Failing cases
# The summary must pass the small sessions of the cases folder and fail each faulty copy for its own
# reason, and a session must stop on a missing SPEF or database before it loads anything. None needs
# a layout, so ci runs them.
MARGIN_CASE_OUT := $(HOLD_MARGINS_OUT)/cases
margin_case = $(MARGIN_CASE_OUT)/$(1)
margin_case_summary = $(call hold_summary,$(call hold_files,$(call margin_case,$(1))),shift register macro output,$(2))

# A copy of the small sessions, with the estimates once more as if timed with the extracted registers
define margin_case_copy
rm -rf $(call margin_case,$(1)); mkdir -p $(call margin_case,$(1))
cp $(foreach source,$(HOLD_SOURCES),$(HOLD_MARGINS_CASES)/$(source).tsv) $(call margin_case,$(1))/
$(foreach source,$(HOLD_ESTIMATES),sed '1a pinned\textracted.tsv' $(HOLD_MARGINS_CASES)/$(source).tsv > $(call margin_case,$(1))/$(source)_pinned.tsv;)
endef

hold-margins-cases:
	$(call margin_case_copy,good)
	$(call margin_case_summary,good,$(call margin_case,good)/report.rpt) > /dev/null
	grep -qx "clock tree (placement): shift 3.0, register 3.0, macro 3.0, from inputs 6.0" $(call margin_case,good)/report.rpt
	grep -qx "route (global routes): shift 3.0, register 1.5, macro 1.5, from inputs 3.0" $(call margin_case,good)/report.rpt
	grep -qx "clock tree (placement): 4 ps; own: from inputs 7 ps" $(call margin_case,good)/report.rpt
	$(call margin_case_copy,unparsed)
	sed -i '5s/\t60\.000$$/\tn\/a/' $(call margin_case,unparsed)/extracted.tsv
	! $(call margin_case_summary,unparsed,/dev/null) 2> $(call margin_case,unparsed)/error.txt
	grep -q "extracted.tsv:5: unparsed line" $(call margin_case,unparsed)/error.txt
	$(call margin_case_copy,empty_class)
	sed -i '/\tmacro\t/d' $(call hold_files,$(call margin_case,empty_class))
	! $(call margin_case_summary,empty_class,/dev/null) 2> $(call margin_case,empty_class)/error.txt
	grep -q "class macro has no endpoint in func_slow" $(call margin_case,empty_class)/error.txt
	$(call margin_case_copy,unfinished)
	sed -i '/^done/d' $(call margin_case,unfinished)/global_route.tsv
	! $(call margin_case_summary,unfinished,/dev/null) 2> $(call margin_case,unfinished)/error.txt
	grep -q "global_route.tsv ends before its done line" $(call margin_case,unfinished)/error.txt
	$(call margin_case_copy,lost_end)
	sed -i '/^end\tshift_fast\tmacro\tu_ram\/we_in/d' $(call margin_case,lost_end)/placement.tsv
	! $(call margin_case_summary,lost_end,/dev/null) 2> $(call margin_case,lost_end)/error.txt
	grep -q "the endpoints of shift_fast differ between placement and extracted, 1 in one only, such as u_ram/we_in" \
		$(call margin_case,lost_end)/error.txt
	$(call margin_case_copy,other_register)
	sed -i '/^reference\tfunc_fast/s/u_b\.q_reg/u_a.q_reg/' $(call margin_case,other_register)/global_route_pinned.tsv
	! $(call margin_case_summary,other_register,/dev/null) 2> $(call margin_case,other_register)/error.txt
	grep -q "global_route with the extracted registers counts its port delays from other registers" \
		$(call margin_case,other_register)/error.txt
	mkdir -p $(call margin_case,missing)
	! $(call hold_session,lre_partition,extracted,extracted,$(call margin_case,missing),SPEF=$(HOLD_MARGINS_CASES)/missing.spef) \
		> $(call margin_case,missing)/spef.txt 2>&1
	grep -q "no SPEF at $(HOLD_MARGINS_CASES)/missing.spef" $(call margin_case,missing)/spef.txt
	! $(call hold_session,lre_partition,placement,placement,$(call margin_case,missing),DATABASE=$(HOLD_MARGINS_CASES)/missing.odb) \
		> $(call margin_case,missing)/database.txt 2>&1
	grep -q "no database at $(HOLD_MARGINS_CASES)/missing.odb" $(call margin_case,missing)/database.txt

# Cases on the partition's layout, outside ci: a port delay that counts from no register, and
# constraints that the timer refuses.
hold-margins-layout-cases:
	mkdir -p $(call margin_case,layout)
	! $(call hold_session,lre_partition,placement,no_reference,$(call margin_case,layout),SDC=$(HOLD_MARGINS_CASES)/no_reference.sdc) \
		> $(call margin_case,layout)/no_reference.txt 2>&1
	grep -q "a port delay of func_slow has no reference register: set_input_delay .*hap_ready" \
		$(call margin_case,layout)/no_reference.txt
	! $(call hold_session,lre_partition,placement,bad_value,$(call margin_case,layout),SDC=$(HOLD_MARGINS_CASES)/bad_value.sdc) \
		> $(call margin_case,layout)/bad_value.txt 2>&1
	grep -q "constraints of func_slow: " $(call margin_case,layout)/bad_value.txt
