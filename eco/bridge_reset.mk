# Bridge-reset ECO on release 1.2's routed top, included by the Makefile after eco/early_drop.mk

# Release 1.2 is release 1.1's routed top with the early-drop partition. This ECO reads release
# 1.1's routed top database and parasitics as plain inputs, and the early-drop partition's views
# from that ECO's rules, and writes only under build/eco/bridge_reset.
BRIDGE_RESET := $(BUILD)/eco/bridge_reset
BRIDGE_RESET_PATCH := eco/bridge_reset.patch
BRIDGE_RESET_TREE := $(BRIDGE_RESET)/tree
BRIDGE_RESET_TOP := $(BRIDGE_RESET)/lre_top

.PHONY: bridge-reset-tree bridge-reset-synth bridge-reset-top

# Patched tree
# Release 1.2's copy of the tracked files, with this patch applied after the early-drop patch.
bridge-reset-tree: $(BRIDGE_RESET_TREE)/patched

$(BRIDGE_RESET)/tree.sha256: FORCE
	$(call stamp,$(EARLY_DROP_PATCH) $(BRIDGE_RESET_PATCH) $$(git ls-files),)

$(BRIDGE_RESET_TREE)/patched: $(BRIDGE_RESET)/tree.sha256
	rm -rf $(BRIDGE_RESET_TREE)
	mkdir -p $(BRIDGE_RESET_TREE)
	git ls-files -z | xargs -0 cp -P --preserve=mode --parents -t $(BRIDGE_RESET_TREE)
	patch -p1 --batch --forward --silent -d $(BRIDGE_RESET_TREE) < $(EARLY_DROP_PATCH)
	patch -p1 --batch --forward --silent -d $(BRIDGE_RESET_TREE) < $(BRIDGE_RESET_PATCH)
	touch $@

# Synthesis of the patched top
# The same script, approved list, libraries, constraints and partition views as release 1.1's top,
# with the design file that lists the copy's RTL. Its netlist is the reference for equivalence.
bridge_reset_top_design := designs/lre_top_bridge_reset.json
bridge_reset_rtl = $(shell $(PYTHON) flow/design_files.py --list $(bridge_reset_top_design))
bridge_reset_synth_words = $(subst design=$(lre_top_design),design=$(bridge_reset_top_design),\
	$(call synth_words,lre_top,,$(BRIDGE_RESET_TOP)))

bridge-reset-synth: $(BRIDGE_RESET_TOP)/synth.v

$(BRIDGE_RESET_TOP)/synth.sha256: $(BRIDGE_RESET_TREE)/patched $(RELEASE)/cells/withdrawn.tcl \
		$(RELEASE)/lre_partition/lre_partition.lef $(RELEASE)/lre_partition/lre_partition_slow.lib FORCE
	$(call stamp,$(bridge_reset_top_design) $(bridge_reset_rtl) constraints/lre_top.sdc tools/synth.tcl \
		$(CELLS)/withdrawn.tcl $(call level_libs,lre_top,SS,slow) $(TECH_LEF) $(CELL_LEFS) \
		$(call macro_lefs,lre_top) $(lre_top_view_lef),$(bridge_reset_synth_words) $(shell $(SYNTH_VERSION) 2>&1))

$(BRIDGE_RESET_TOP)/synth.v: $(BRIDGE_RESET_TOP)/synth.sha256
	$(SYNTH) $(bridge_reset_synth_words) 2>&1 | tee $(BRIDGE_RESET_TOP)/synth.log

# Gate-level change on the routed top
# flow/lre_top/bridge_reset.tcl opens release 1.1's routed top, which is release 1.2's, with the
# early-drop partition's views, makes the change, places and routes the new cells, and times the
# touched endpoints before (on release 1.1's parasitics) and after.
bridge_reset_start = $(RELEASE)/lre_top/eco
bridge_reset_env = $(call layout_env,lre_top) OUT=$(BRIDGE_RESET_TOP) START_DB=$(bridge_reset_start).odb \
	START_SPEF=$(bridge_reset_start).spef START_CHAINS=$(RELEASE)/lre_top/scan_chains.tsv $(early_drop_top_env)
bridge_reset_scripts = flow/lre_top/bridge_reset.tcl flow/eco_gates.tcl flow/lre_top/setup.tcl $(LAYOUT_SCRIPTS) \
	$(eco_scripts)
bridge_reset_partition_views = $(call early_drop_view,.lef) $(call early_drop_view,_slow.lib) \
	$(call early_drop_view,_fast.lib)

bridge-reset-top: $(BRIDGE_RESET_TOP)/bridge_reset.odb

$(BRIDGE_RESET_TOP)/bridge_reset.sha256: $(bridge_reset_start).odb $(bridge_reset_start).spef \
		$(RELEASE)/lre_top/scan_chains.tsv $(RELEASE)/cells/withdrawn.txt $(bridge_reset_partition_views) FORCE
	$(call stamp,$(bridge_reset_scripts) $(bridge_reset_start).odb $(bridge_reset_start).spef \
		$(RELEASE)/lre_top/scan_chains.tsv constraints/lre_top.sdc $(CELLS)/withdrawn.txt $(bridge_reset_partition_views),\
		$(bridge_reset_env) $(shell $(LAYOUT_VERSION) 2>&1))

# The stage adds three scan flops, so it writes the top's chain order again.
$(BRIDGE_RESET_TOP)/bridge_reset.odb $(BRIDGE_RESET_TOP)/bridge_reset.def $(BRIDGE_RESET_TOP)/scan_chains.tsv &: \
		$(BRIDGE_RESET_TOP)/bridge_reset.sha256
	env $(bridge_reset_env) $(LAYOUT) -log $(BRIDGE_RESET_TOP)/bridge_reset.log flow/lre_top/bridge_reset.tcl

# Top views
# The hand-off script writes the netlists, the abstract, the constraints of each mode and the timing
# views and parasitics of each corner from the ECO's database, with the early-drop partition's views.
# The abstract must equal release 1.1's.
bridge_reset_view = $(BRIDGE_RESET_TOP)/lre_top$(1)
bridge_reset_handoff_env = $(call handoff_env,lre_top) OUT=$(BRIDGE_RESET_TOP) FINAL_STAGE=bridge_reset \
	$(early_drop_top_env)
bridge_reset_views = $(foreach suffix,.lef .v .pg.v .scan $(foreach view,$(PARTITION_VIEWS),_$(view).lib _$(view).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(call bridge_reset_view,$(suffix)))
BRIDGE_RESET_VIEWS := $(BRIDGE_RESET)/views/lre_top

.PHONY: bridge-reset-views
bridge-reset-views: $(bridge_reset_views) $(call bridge_reset_view,.gds) $(call bridge_reset_view,.def) \
	$(addprefix $(BRIDGE_RESET_VIEWS)/,$(COMMITTED_VIEWS))

$(call bridge_reset_view,.v) $(call bridge_reset_view,.pg.v) $(call bridge_reset_view,.lef) &: \
		$(BRIDGE_RESET_TOP)/bridge_reset.odb flow/handoff.tcl $(call early_drop_view,.lef) $(RELEASE)/lre_top/lre_top.lef
	env $(bridge_reset_handoff_env) ABSTRACT=1 $(LAYOUT) -log $(BRIDGE_RESET_TOP)/handoff.log flow/handoff.tcl
	cmp $(RELEASE)/lre_top/lre_top.lef $(call bridge_reset_view,.lef)

$(call bridge_reset_view,_%.sdc): $(BRIDGE_RESET_TOP)/bridge_reset.odb flow/handoff.tcl constraints/lre_top.sdc \
		$(bridge_reset_partition_views)
	env $(bridge_reset_handoff_env) MODE=$* $(LAYOUT) -log $(BRIDGE_RESET_TOP)/handoff_$*.log flow/handoff.tcl

$(call bridge_reset_view,_%.lib) $(call bridge_reset_view,_%.spef) &: $(BRIDGE_RESET_TOP)/bridge_reset.odb flow/handoff.tcl \
		$(bridge_reset_partition_views) $(call early_drop_view,_typical.lib)
	env $(bridge_reset_handoff_env) PARTITION_TYPICAL_LIB=$(call early_drop_view,_typical.lib) VIEW=$* \
		LIB_CORNER=$(call view_corner,$*) $(LAYOUT) -log $(BRIDGE_RESET_TOP)/handoff_$*.log flow/handoff.tcl

$(call bridge_reset_view,.scan): $(call bridge_reset_view,.v) $(call early_drop_view,.v) $(BRIDGE_RESET_TOP)/scan_chains.tsv \
		$(RELEASE)/lre_partition/scan_chains.tsv flow/scan_description.py flow/scan_shift.py
	$(PYTHON) flow/scan_description.py $(subst $(call scan_netlist,lre_partition):,$(call early_drop_view,.v):,\
		$(subst $(call scan_chains,lre_partition),$(RELEASE)/lre_partition/scan_chains.tsv,\
		$(call scan_words,lre_top,$<,$(BRIDGE_RESET_TOP)/scan_chains.tsv))) --out $@

$(call bridge_reset_view,.def): $(BRIDGE_RESET_TOP)/bridge_reset.odb
	cp $(BRIDGE_RESET_TOP)/bridge_reset.def $@

$(call bridge_reset_view,.gds): $(BRIDGE_RESET_TOP)/bridge_reset.odb $(call early_drop_view,.gds) $(call early_drop_view,.lef) \
		flow/gds_merge.py
	$(call early_drop_gds,lre_top,$(BRIDGE_RESET_TOP)/bridge_reset.def,--lef $(call early_drop_view,.lef) \
		--block lre_partition=$(call early_drop_view,.gds),$@) 2>&1 | tee $(BRIDGE_RESET_TOP)/gds.log

$(BRIDGE_RESET_VIEWS)/%: $(BRIDGE_RESET_TOP)/% flow/committed_view.py
	@mkdir -p $(@D)
	$(PYTHON) flow/committed_view.py --generator $(call view_generator,$*) --drop '$(LAYOUT_STAMP)' $< $@

# Committed views of release 1.3
# views/bridge_reset/lre_top holds the top's views after this ECO, which its configuration compares.
BRIDGE_RESET_COMMITTED := views/bridge_reset/lre_top

.PHONY: bridge-reset-refresh-views bridge-reset-handoff
bridge-reset-refresh-views: $(addprefix $(BRIDGE_RESET_VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(BRIDGE_RESET_COMMITTED)
	cp $^ $(BRIDGE_RESET_COMMITTED)/

# Hand-off manifest of release 1.3
# The partition's files are the early-drop ECO's and the top's this ECO's, with the sha256 of each and
# the commit checked out.
BRIDGE_RESET_MANIFEST := $(BRIDGE_RESET)/handoff.sha256
bridge_reset_handoff_files = $(early_drop_views) $(bridge_reset_views) $(call bridge_reset_view,.gds) \
	$(call bridge_reset_view,.def)

bridge-reset-handoff: $(bridge_reset_handoff_files) $(addprefix $(BRIDGE_RESET_VIEWS)/,$(COMMITTED_VIEWS))
	commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain); \
	{ echo "# Arno-LRE release 1.3 hand-off views, sha256sum -c in $(BUILD)/eco"; \
	  echo "# commit $$commit$${changes:+ dirty}"; \
	  cd $(BUILD)/eco && sha256sum $(patsubst $(BUILD)/eco/%,%,$(bridge_reset_handoff_files)); } > $(BRIDGE_RESET_MANIFEST).next
	mv $(BRIDGE_RESET_MANIFEST).next $(BRIDGE_RESET_MANIFEST)

# Equivalence
# The ECO's top netlist against the patched RTL, with the partitions compared at their pins, as
# equiv-top checks release 1.1's, and a seeded fault in a copy of it, which must end not equivalent.
bridge_reset_equiv_words = level=lre_top "files=$(bridge_reset_rtl)" \
	"libs=$(call cell_libs,SS) $(call macro_libs,lre_top) $(call early_drop_view,_slow.lib)" "blackbox=lre_partition" \
	database=$(BRIDGE_RESET_TOP)/bridge_reset.odb stages=$(BRIDGE_RESET_TOP)/synth_stages \
	"clocks=$(lre_top_clocks)" scan_enable=scan_en scan_outputs=scan_out threads=$(THREADS)

.PHONY: bridge-reset-equiv bridge-reset-equiv-fault
bridge-reset-equiv: $(BRIDGE_RESET_TOP)/bridge_reset.odb $(BRIDGE_RESET_TOP)/synth.v bridge-reset-equiv-fault
	$(EQUIV) $(bridge_reset_equiv_words) out=$(BRIDGE_RESET_TOP)/equiv

bridge-reset-equiv-fault: $(BRIDGE_RESET_TOP)/bridge_reset.odb $(BRIDGE_RESET_TOP)/synth.v
	status=0; $(EQUIV) $(bridge_reset_equiv_words) fault=1 out=$(BRIDGE_RESET_TOP)/equiv_fault || status=$$?; \
	test $$status -eq 1

# Project checks on the ECO's top
BRIDGE_RESET_CHECKS := $(BRIDGE_RESET)/checks

.PHONY: bridge-reset-checks bridge-reset-check-cells bridge-reset-check-floorplan bridge-reset-check-route \
	bridge-reset-scan-shift
bridge-reset-checks: bridge-reset-check-cells bridge-reset-check-floorplan bridge-reset-check-route bridge-reset-scan-shift

bridge-reset-check-cells: $(BRIDGE_RESET_TOP)/synth.v $(call bridge_reset_view,.v) $(call bridge_reset_view,.pg.v) \
		$(BRIDGE_RESET_TOP)/bridge_reset.def
	$(count_cells) $^

bridge-reset-check-floorplan: $(BRIDGE_RESET_TOP)/bridge_reset.def $(call early_drop_view,.lef)
	$(PYTHON) flow/check_floorplan.py $(BRIDGE_RESET_TOP)/bridge_reset.def --lef $(call early_drop_view,.lef)

bridge-reset-check-route: THREADS = $(ROUTE_CHECK_THREADS)
bridge-reset-check-route:
	@mkdir -p $(foreach mode,$(ROUTE_CHECK_MODES),$(BRIDGE_RESET_CHECKS)/route_lre_top_$(mode))
	status=0; \
	$(foreach mode,$(ROUTE_CHECK_MODES),\
	  env $(call layout_env,lre_top) OUT=$(BRIDGE_RESET_TOP) LEVEL=lre_top MODE=$(mode) \
	    DATABASE=$(BRIDGE_RESET_TOP)/bridge_reset.odb FLOORPLAN_DEF=$(RELEASE)/lre_top/floorplan.def \
	    REPORT_DIR=$(BRIDGE_RESET_CHECKS)/route_lre_top_$(mode) WIRING_CHECK=tools/wiring_check.tcl \
	    DRC_REPORT=$(BRIDGE_RESET_TOP)/bridge_reset_drc.rpt $(early_drop_top_env) \
	    $(LAYOUT) -log $(BRIDGE_RESET_CHECKS)/route_lre_top_$(mode)/session.log flow/check_route.tcl || status=1; ) \
	cat $(foreach mode,$(ROUTE_CHECK_MODES),$(BRIDGE_RESET_CHECKS)/route_lre_top_$(mode)/items.txt) \
	  | grep -E '^(FAIL|OPEN|ROUTE CHECK)'; \
	exit $$status

bridge-reset-scan-shift: $(call bridge_reset_view,.v) $(call early_drop_view,.v) $(BRIDGE_RESET_TOP)/scan_chains.tsv
	@mkdir -p $(BRIDGE_RESET_CHECKS)/scan_shift/lre_top
	$(PYTHON) flow/scan_shift.py $(subst $(call scan_netlist,lre_partition):,$(call early_drop_view,.v):,\
		$(call scan_words,lre_top,$<,$(BRIDGE_RESET_TOP)/scan_chains.tsv)) \
		--out $(BRIDGE_RESET_CHECKS)/scan_shift/lre_top
	$(call NETLIST_SIMULATE,$(BRIDGE_RESET_CHECKS)/scan_shift/lre_top/files.f,scan_shift_tb) 2>&1 \
		| tee $(BRIDGE_RESET_CHECKS)/scan_shift/lre_top/sim.log
	tail -n 1 $(BRIDGE_RESET_CHECKS)/scan_shift/lre_top/sim.log | grep -q "^SCAN SHIFT PASS"

# Function
# The bridge's unit run on the patched copy must pass, and its seeded fault fail. On release 1.2's
# bridge, which the project's own RTL holds, the same run must fail. The four-state reset runs take
# the patched copy's designs.
.PHONY: bridge-reset-unit bridge-reset-release-1-2 bridge-reset-fourstate
bridge-reset-unit: $(BRIDGE_RESET_TREE)/patched
	$(PYTHON) tests/units/bridge_reset.py --bridge $(BRIDGE_RESET_TREE)/rtl/top/lre_apb_bridge.sv \
		--out $(BRIDGE_RESET)/unit

bridge-reset-release-1-2:
	$(PYTHON) tests/units/bridge_reset.py --bridge rtl/top/lre_apb_bridge.sv --expect-fail \
		--out $(BRIDGE_RESET)/unit_release_1_2

bridge-reset-fourstate: $(BRIDGE_RESET_TREE)/patched
	$(call fourstate_runs,designs/lre_partition_early_drop.json,$(bridge_reset_top_design),$(BUILD)/fourstate/bridge_reset,\
		+cases=$(BRIDGE_RESET_TREE)/tests/cases)

# Picture of the ECO's top, drawn as release 1.1's is
.PHONY: bridge-reset-image
bridge-reset-image: $(BRIDGE_RESET_TOP)/bridge_reset.png

$(BRIDGE_RESET_TOP)/bridge_reset.png: $(BRIDGE_RESET_TOP)/bridge_reset.def flow/lre_top/image.tcl
	env $(bridge_reset_env) STAGE=bridge_reset $(PICTURE) flow/lre_top/image.tcl > $(BRIDGE_RESET_TOP)/bridge_reset_image.log 2>&1
