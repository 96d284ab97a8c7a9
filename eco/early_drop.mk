# Early-drop ECO on release 1.1's routed partition and top, included by the Makefile

# Release 1.1's databases and views are plain inputs here. They are named by their absolute
# paths, which no rule of the release flow makes, so that make never rebuilds them for the ECO
# and a missing one stops the ECO instead.
EARLY_DROP := $(BUILD)/eco/early_drop
EARLY_DROP_PATCH := eco/early_drop.patch
EARLY_DROP_TREE := $(EARLY_DROP)/tree
RELEASE := $(abspath $(BUILD))

$(RELEASE)/%:
	@echo "$@ is missing: build release 1.1 first (make eco-partition views eco-top gds handoff)" >&2; exit 1

.PHONY: early-drop-tree early-drop-synth early-drop-partition

# Patched tree
# A copy of the tracked files as they stand in the working tree, with the patch applied. The stamp
# holds the content of both, so the copy is made again only when one of them changes.
early-drop-tree: $(EARLY_DROP_TREE)/patched

$(EARLY_DROP)/tree.sha256: FORCE
	$(call stamp,$(EARLY_DROP_PATCH) $$(git ls-files),)

$(EARLY_DROP_TREE)/patched: $(EARLY_DROP)/tree.sha256
	rm -rf $(EARLY_DROP_TREE)
	mkdir -p $(EARLY_DROP_TREE)
	git ls-files -z | xargs -0 cp -P --preserve=mode --parents -t $(EARLY_DROP_TREE)
	patch -p1 --batch --forward --silent -d $(EARLY_DROP_TREE) < $(EARLY_DROP_PATCH)
	touch $@

# Synthesis of the patched RTL
# The same script, approved list, libraries and constraints as release 1.1's partition, with the
# design file that lists the copy's RTL. Its netlist is the reference for equivalence.
early_drop_partition_design := designs/lre_partition_early_drop.json
early_drop_rtl = $(shell $(PYTHON) flow/design_files.py --list $(early_drop_partition_design))
early_drop_synth_words = $(subst design=$(lre_partition_design),design=$(early_drop_partition_design),\
	$(call synth_words,lre_partition,,$(EARLY_DROP)/lre_partition))

early-drop-synth: $(EARLY_DROP)/lre_partition/synth.v

$(EARLY_DROP)/lre_partition/synth.sha256: $(EARLY_DROP_TREE)/patched $(RELEASE)/cells/withdrawn.tcl FORCE
	$(call stamp,$(early_drop_partition_design) $(early_drop_rtl) constraints/lre_partition.sdc tools/synth.tcl \
		$(CELLS)/withdrawn.tcl $(call level_libs,lre_partition,SS,slow) $(TECH_LEF) $(CELL_LEFS) \
		$(call macro_lefs,lre_partition),$(early_drop_synth_words) $(shell $(SYNTH_VERSION) 2>&1))

$(EARLY_DROP)/lre_partition/synth.v: $(EARLY_DROP)/lre_partition/synth.sha256
	$(SYNTH) $(early_drop_synth_words) 2>&1 | tee $(EARLY_DROP)/lre_partition/synth.log

# Gate-level change on the routed partition
# flow/lre_partition/early_drop.tcl opens release 1.1's routed database, makes the change, places
# and routes the new cells, and times the touched endpoints before (on release 1.1's parasitics)
# and after.
EARLY_DROP_PARTITION := $(EARLY_DROP)/lre_partition
early_drop_start = $(RELEASE)/lre_partition/eco
early_drop_env = $(call layout_env,lre_partition) OUT=$(EARLY_DROP_PARTITION) START_DB=$(early_drop_start).odb \
	START_SPEF=$(early_drop_start).spef
early_drop_scripts = flow/lre_partition/early_drop.tcl flow/lre_partition/setup.tcl $(LAYOUT_SCRIPTS) $(eco_scripts)

early-drop-partition: $(EARLY_DROP_PARTITION)/early_drop.odb

$(EARLY_DROP_PARTITION)/early_drop.sha256: $(early_drop_start).odb $(early_drop_start).spef \
		$(RELEASE)/cells/withdrawn.txt FORCE
	$(call stamp,$(early_drop_scripts) $(early_drop_start).odb $(early_drop_start).spef constraints/lre_partition.sdc \
		$(CELLS)/withdrawn.txt,$(early_drop_env) $(shell $(LAYOUT_VERSION) 2>&1))

$(EARLY_DROP_PARTITION)/early_drop.odb $(EARLY_DROP_PARTITION)/early_drop.def &: $(EARLY_DROP_PARTITION)/early_drop.sha256
	env $(early_drop_env) $(LAYOUT) -log $(EARLY_DROP_PARTITION)/early_drop.log flow/lre_partition/early_drop.tcl

# Partition views
# The hand-off script writes the netlists, the abstract and the constraints of each mode from the
# ECO's database. The abstract must equal release 1.1's, since the top's layout rests on it. The
# timing views and parasitics come from a script of their own, because the views stage opens its
# level's eco database.
early_drop_handoff_env = $(call handoff_env,lre_partition) OUT=$(EARLY_DROP_PARTITION) FINAL_STAGE=early_drop
early_drop_view = $(EARLY_DROP_PARTITION)/lre_partition$(1)
early_drop_views = $(foreach suffix,.gds .lef .def .v .pg.v .scan $(foreach view,$(PARTITION_VIEWS),_$(view).lib _$(view).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(call early_drop_view,$(suffix)))

.PHONY: early-drop-views
early-drop-views: $(early_drop_views)

$(call early_drop_view,.v) $(call early_drop_view,.pg.v) $(call early_drop_view,.lef) &: \
		$(EARLY_DROP_PARTITION)/early_drop.odb flow/handoff.tcl $(RELEASE)/lre_partition/lre_partition.lef
	env $(early_drop_handoff_env) ABSTRACT=1 $(LAYOUT) -log $(EARLY_DROP_PARTITION)/handoff.log flow/handoff.tcl
	cmp $(RELEASE)/lre_partition/lre_partition.lef $(call early_drop_view,.lef)

$(call early_drop_view,_%.sdc): $(EARLY_DROP_PARTITION)/early_drop.odb flow/handoff.tcl constraints/lre_partition.sdc
	env $(early_drop_handoff_env) MODE=$* $(LAYOUT) -log $(EARLY_DROP_PARTITION)/handoff_$*.log flow/handoff.tcl

$(call early_drop_view,_%.lib) $(call early_drop_view,_%.spef) &: $(EARLY_DROP_PARTITION)/early_drop.odb \
		flow/lre_partition/early_drop_views.tcl constraints/lre_partition.sdc
	env $(call view_env,$*) OUT=$(EARLY_DROP_PARTITION) $(LAYOUT) -log $(EARLY_DROP_PARTITION)/views_$*.log \
		flow/lre_partition/early_drop_views.tcl

$(call early_drop_view,.def): $(EARLY_DROP_PARTITION)/early_drop.odb
	cp $(EARLY_DROP_PARTITION)/early_drop.def $@

$(call early_drop_view,.scan): $(call early_drop_view,.v) $(RELEASE)/lre_partition/scan_chains.tsv \
		flow/scan_description.py flow/scan_shift.py
	$(PYTHON) flow/scan_description.py $(call scan_words,lre_partition,$<,$(RELEASE)/lre_partition/scan_chains.tsv) --out $@

$(call early_drop_view,.gds): $(EARLY_DROP_PARTITION)/early_drop.odb flow/gds_merge.py
	$(call early_drop_gds,lre_partition,$(EARLY_DROP_PARTITION)/early_drop.def,,$@) 2>&1 | tee $(EARLY_DROP_PARTITION)/gds.log

# GDS of a level: LEVEL, DEF, further options, output
early_drop_gds = $(PYTHON) flow/gds_merge.py --design $(1) --def $(2) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(GDS_LEFS) $(call macro_lefs,$(1))) $(addprefix --gds ,$(KIT_GDS)) $(3) \
	--abstract '$(ABSTRACT_MACROS)' --out $(4)
