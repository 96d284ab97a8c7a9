# Route check of both levels, and its fault cases; included by the Makefile

ROUTE_CHECK_OUT := $(BUILD)/check_route
ROUTE_CHECK_MODES := func shift
ROUTE_CHECK_THREADS ?= 4
ROUTE_CHECK_CASES := tests/cases/route_check

# One session judges one level in one mode: LEVEL, MODE, the folder under
# ROUTE_CHECK_OUT, and settings that replace the level's own.
route_check = env $(call layout_env,$(1)) LEVEL=$(1) MODE=$(2) DATABASE=$(call final_db,$(1)).odb \
	REPORT_DIR=$(ROUTE_CHECK_OUT)/$(3) WIRING_CHECK=tools/wiring_check.tcl $(4) \
	$(LAYOUT) -log $(ROUTE_CHECK_OUT)/$(3)/session.log flow/check_route.tcl

.PHONY: check-route check-route-cases
check-route check-route-cases: THREADS = $(ROUTE_CHECK_THREADS)

# Every session runs before the verdict, so that one failure hides no other.
check-route:
	@mkdir -p $(foreach level,lre_partition lre_top,$(foreach mode,$(ROUTE_CHECK_MODES),$(ROUTE_CHECK_OUT)/$(level)_$(mode)))
	status=0; \
	$(foreach level,lre_partition lre_top,$(foreach mode,$(ROUTE_CHECK_MODES),\
	  $(call route_check,$(level),$(mode),$(level)_$(mode)) || status=1; )) \
	cat $(foreach level,lre_partition lre_top,$(foreach mode,$(ROUTE_CHECK_MODES),$(ROUTE_CHECK_OUT)/$(level)_$(mode)/items.txt)) \
	  | grep -E '^(FAIL|OPEN|ROUTE CHECK)'; \
	exit $$status

# Each bad input must fail the check, and for the reason that it was written for.
route_case = $(ROUTE_CHECK_OUT)/cases/$(1)/items.txt
check-route-cases:
	@mkdir -p $(foreach case,place unmatched unconstrained slack drc layout,$(ROUTE_CHECK_OUT)/cases/$(case))
	! $(call route_check,lre_partition,func,cases/place,DATABASE=$(BUILD)/lre_partition/place.odb)
	grep -q "^FAIL lre_partition:routing:opens .* without a wire" $(call route_case,place)
	! $(call route_check,lre_partition,func,cases/unmatched,SDC=$(ROUTE_CHECK_CASES)/unmatched.sdc)
	grep -q "^FAIL lre_partition:sdc:unmatched/func .*u_hap_tx.hap_valid_reg/D" $(call route_case,unmatched)
	! $(call route_check,lre_partition,func,cases/unconstrained,SDC=$(ROUTE_CHECK_CASES)/unconstrained.sdc)
	grep -q "^FAIL lre_partition:constrained:endpoints/func 3 unconstrained endpoints: hap_valid," $(call route_case,unconstrained)
	grep -qF '; 1 register clock pin without a clock: u_hap_tx.hap_last$$_SDFFE_PP0P_/CLK;' $(call route_case,unconstrained)
	grep -qF '; 1 input without a delay: hap_ready' $(call route_case,unconstrained)
	! $(call route_check,lre_partition,func,cases/slack,SDC=$(ROUTE_CHECK_CASES)/slack.sdc)
	grep -q "^FAIL lre_partition:slack:setup/func/SS .* below 0" $(call route_case,slack)
	! $(call route_check,lre_partition,func,cases/drc,DRC_REPORT=$(ROUTE_CHECK_CASES)/route_drc.rpt)
	grep -q "^FAIL lre_partition:routing:rules/Short/M1 2 violations" $(call route_case,drc)
	grep -q "^FAIL lre_partition:routing:rules/Metal_Spacing/M2 1 violation" $(call route_case,drc)
	! $(call route_check,lre_partition,func,cases/layout,FAULT_SCRIPT=$(ROUTE_CHECK_CASES)/layout_faults.tcl)
	grep -q "^FAIL lre_partition:placement:legal check_placement failed" $(call route_case,layout)
	grep -q "^FAIL lre_partition:macros:placed 1 macro not fixed" $(call route_case,layout)
	grep -q "^FAIL lre_partition:macros:floorplan 3 macros away from the floorplan" $(call route_case,layout)
	grep -q "^FAIL lre_partition:macros:inside 1 macro reaching out of the core" $(call route_case,layout)
	grep -q "^FAIL lre_partition:macros:overlap 2 pairs overlapping" $(call route_case,layout)
	grep -q "^FAIL lre_partition:grid:pins 1 of [0-9]* supply pins" $(call route_case,layout)
	grep -q "^FAIL lre_partition:grid:VSS check_power_grid failed" $(call route_case,layout)
	grep -q "^FAIL lre_partition:routing:opens .* open" $(call route_case,layout)
	grep -q "^FAIL lre_partition:routing:wiring .* dead_end" $(call route_case,layout)
