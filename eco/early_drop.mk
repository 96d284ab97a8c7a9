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

# Top
# The top's layout stays release 1.1's: its routed database and DEF are copied, and no synthesis or
# layout stage runs. Its GDS takes the new partition's, and it is timed again with the partition's new
# views and, flat, with its new netlist and parasitics. The same sessions on release 1.1's partition
# files give the figures before the change.
EARLY_DROP_TOP := $(EARLY_DROP)/lre_top
EARLY_DROP_TIMING := $(EARLY_DROP_TOP)/timing
EARLY_DROP_TIMING_VIEWS := slow fast
EARLY_DROP_PARTITIONS := release early_drop

.PHONY: early-drop-top early-drop-top-timing
early-drop-top: $(EARLY_DROP_TOP)/lre_top.gds early-drop-top-timing

$(EARLY_DROP_TOP)/eco.odb $(EARLY_DROP_TOP)/eco.def &: $(RELEASE)/lre_top/eco.odb $(RELEASE)/lre_top/eco.def
	@mkdir -p $(EARLY_DROP_TOP)
	cp $(RELEASE)/lre_top/eco.odb $(RELEASE)/lre_top/eco.def $(EARLY_DROP_TOP)/

$(EARLY_DROP_TOP)/lre_top.gds: $(EARLY_DROP_TOP)/eco.def $(call early_drop_view,.gds) $(call early_drop_view,.lef) flow/gds_merge.py
	$(call early_drop_gds,lre_top,$(EARLY_DROP_TOP)/eco.def,--lef $(call early_drop_view,.lef) \
		--block lre_partition=$(call early_drop_view,.gds),$@) 2>&1 | tee $(EARLY_DROP_TOP)/gds.log

# Partition files of each timing session: release or early_drop, and the view
early_drop_partition_dir = $(if $(filter release,$(1)),$(RELEASE)/lre_partition,$(EARLY_DROP_PARTITION))
early_drop_partition_files = $(call early_drop_partition_dir,$(1))/lre_partition.v \
	$(call early_drop_partition_dir,$(1))/lre_partition_$(2).spef
early_drop_libs_flat = $(call timing_libs_flat,$(1))
early_drop_libs_views = $(call flat_libs,$(1)) $(call macro_libs,lre_top) $(call early_drop_partition_dir,$(2))/lre_partition_$(1).lib

# One session: KIND (flat or views), VIEW, MODE, PARTITION
define early_drop_session
$(EARLY_DROP_TIMING)/$(4)/$(1)_$(2)_$(3).tsv: flow/flat_timing.tcl flow/common.tcl flow/strip.tcl \
		$(RELEASE)/lre_top/lre_top.v $(RELEASE)/lre_top/lre_top_$(2).spef $(RELEASE)/lre_top/lre_top_$(3).sdc \
		$(call early_drop_partition_files,$(4),$(2)) $(if $(filter views,$(1)),$(call early_drop_partition_dir,$(4))/lre_partition_$(2).lib)
	@mkdir -p $$(@D)
	env $(call flat_env,$(1),$(2),$(3)) OUT=$$(@D) TOP_NETLIST=$(RELEASE)/lre_top/lre_top.v \
		TOP_SPEF=$(RELEASE)/lre_top/lre_top_$(2).spef PARTITION_NETLIST=$(call early_drop_partition_dir,$(4))/lre_partition.v \
		PARTITION_SPEF=$(call early_drop_partition_dir,$(4))/lre_partition_$(2).spef \
		"LIB_FILES=$(call early_drop_libs_$(1),$(2),$(4))" SDC=$(RELEASE)/lre_top/lre_top_$(3).sdc CLOCKS=0 \
		$$(LAYOUT) -log $$(@D)/$(1)_$(2)_$(3).log flow/flat_timing.tcl
endef
$(foreach kind,flat views,$(foreach view,$(EARLY_DROP_TIMING_VIEWS),$(foreach mode,$(FLAT_MODES),\
	$(foreach partition,$(EARLY_DROP_PARTITIONS),$(eval $(call early_drop_session,$(kind),$(view),$(mode),$(partition)))))))

early_drop_sessions = $(foreach view,$(EARLY_DROP_TIMING_VIEWS),$(foreach mode,$(FLAT_MODES),\
	$(EARLY_DROP_TIMING)/$(2)/$(1)_$(view)_$(mode).tsv))

early-drop-top-timing: $(foreach partition,$(EARLY_DROP_PARTITIONS),$(EARLY_DROP_TIMING)/$(partition).rpt)

$(EARLY_DROP_TIMING)/%.rpt: $(call early_drop_sessions,flat,%) $(call early_drop_sessions,views,%) flow/flat_timing.py
	$(PYTHON) flow/flat_timing.py timing --flat $(call early_drop_sessions,flat,$*) --views $(call early_drop_sessions,views,$*) \
		--pending $(FLAT_PENDING) --out $@

# Equivalence
# The ECO's netlist against the patched RTL, as equiv-partition checks release 1.1's, and the same
# seeded fault in a copy of it, which must end not equivalent.
early_drop_equiv_words = level=lre_partition "files=$(early_drop_rtl)" \
	"libs=$(call cell_libs,SS) $(call macro_libs,lre_partition)" "blackbox=" \
	database=$(EARLY_DROP_PARTITION)/early_drop.odb stages=$(EARLY_DROP_PARTITION)/synth_stages \
	"clocks=$(lre_partition_clocks)" scan_enable=scan_en scan_outputs=scan_out threads=$(THREADS)

.PHONY: early-drop-equiv early-drop-equiv-fault
early-drop-equiv: $(EARLY_DROP_PARTITION)/early_drop.odb $(EARLY_DROP_PARTITION)/synth.v early-drop-equiv-fault
	$(EQUIV) $(early_drop_equiv_words) out=$(EARLY_DROP_PARTITION)/equiv

early-drop-equiv-fault: $(EARLY_DROP_PARTITION)/early_drop.odb $(EARLY_DROP_PARTITION)/synth.v
	status=0; $(EQUIV) $(early_drop_equiv_words) fault=1 out=$(EARLY_DROP_PARTITION)/equiv_fault || status=$$?; \
	test $$status -eq 1

# Project checks on the ECO's outputs
# The same scripts as release 1.1's checks, on the ECO's netlists, DEFs and databases. The top's
# layout is release 1.1's, read with the new partition's abstract and views.
EARLY_DROP_CHECKS := $(EARLY_DROP)/checks
early_drop_route_check = env $(call layout_env,$(1)) OUT=$(2) LEVEL=$(1) MODE=$(3) DATABASE=$(4) \
	FLOORPLAN_DEF=$(RELEASE)/$(1)/floorplan.def REPORT_DIR=$(EARLY_DROP_CHECKS)/route_$(1)_$(3) \
	WIRING_CHECK=tools/wiring_check.tcl $(5) $(LAYOUT) -log $(EARLY_DROP_CHECKS)/route_$(1)_$(3)/session.log \
	flow/check_route.tcl
early_drop_top_env = PARTITION_LEF=$(call early_drop_view,.lef) PARTITION_SLOW_LIB=$(call early_drop_view,_slow.lib) \
	PARTITION_FAST_LIB=$(call early_drop_view,_fast.lib)

.PHONY: early-drop-check-cells early-drop-check-floorplan early-drop-check-route early-drop-scan-shift early-drop-checks
early-drop-checks: early-drop-check-cells early-drop-check-floorplan early-drop-check-route early-drop-scan-shift \
	early-drop-top-kept

# The top's layout kept
# Sign-off's frozen check refuses a final layout that equals its start, so at the top it compares the
# netlist with release 1.1's routed netlist, and the placement, pins, outline and wiring are held here by
# a byte comparison of the ECO's top DEF with release 1.1's. A copy with one via moved must fail it.
early-drop-top-kept: $(EARLY_DROP_TOP)/eco.def
	cmp $(RELEASE)/lre_top/eco.def $(EARLY_DROP_TOP)/eco.def
	@mkdir -p $(EARLY_DROP_CHECKS)
	sed '0,/( [0-9]* [0-9]* ) via/s/( \([0-9]*\) \([0-9]*\) ) via/( \1 1\2 ) via/' \
		$(EARLY_DROP_TOP)/eco.def > $(EARLY_DROP_CHECKS)/top_moved_via.def
	! cmp -s $(RELEASE)/lre_top/eco.def $(EARLY_DROP_CHECKS)/top_moved_via.def

early-drop-check-cells: $(EARLY_DROP_PARTITION)/synth.v $(call early_drop_view,.v) $(call early_drop_view,.pg.v) \
		$(EARLY_DROP_PARTITION)/early_drop.def $(EARLY_DROP_TOP)/eco.def
	$(count_cells) $^

early-drop-check-floorplan: $(EARLY_DROP_PARTITION)/early_drop.def $(EARLY_DROP_TOP)/eco.def $(call early_drop_view,.lef)
	$(PYTHON) flow/check_floorplan.py $(EARLY_DROP_PARTITION)/early_drop.def
	$(PYTHON) flow/check_floorplan.py $(EARLY_DROP_TOP)/eco.def --lef $(call early_drop_view,.lef)

# Every session runs before the verdict, so that one failure hides no other. The sessions take
# fewer threads, as release 1.1's route check does, and so the target names no file that a layout
# session makes: a missing input fails the check.
early-drop-check-route: THREADS = $(ROUTE_CHECK_THREADS)
early-drop-check-route:
	@mkdir -p $(foreach level,lre_partition lre_top,$(foreach mode,$(ROUTE_CHECK_MODES),$(EARLY_DROP_CHECKS)/route_$(level)_$(mode)))
	status=0; \
	$(foreach mode,$(ROUTE_CHECK_MODES),\
	  $(call early_drop_route_check,lre_partition,$(EARLY_DROP_PARTITION),$(mode),$(EARLY_DROP_PARTITION)/early_drop.odb,\
	    DRC_REPORT=$(EARLY_DROP_PARTITION)/early_drop_drc.rpt) || status=1; \
	  $(call early_drop_route_check,lre_top,$(EARLY_DROP_TOP),$(mode),$(EARLY_DROP_TOP)/eco.odb,\
	    DRC_REPORT=$(RELEASE)/lre_top/route_drc.rpt $(early_drop_top_env)) || status=1; ) \
	cat $(foreach level,lre_partition lre_top,$(foreach mode,$(ROUTE_CHECK_MODES),$(EARLY_DROP_CHECKS)/route_$(level)_$(mode)/items.txt)) \
	  | grep -E '^(FAIL|OPEN|ROUTE CHECK)'; \
	exit $$status

early-drop-scan-shift: $(call early_drop_view,.v) $(RELEASE)/lre_partition/scan_chains.tsv
	@mkdir -p $(EARLY_DROP_CHECKS)/scan_shift
	$(call scan_shift_run,lre_partition,$<,$(RELEASE)/lre_partition/scan_chains.tsv,$(EARLY_DROP_CHECKS)/scan_shift/lre_partition)
	@mkdir -p $(EARLY_DROP_CHECKS)/scan_shift/lre_top
	$(PYTHON) flow/scan_shift.py $(subst $(call scan_netlist,lre_partition):,$(call early_drop_view,.v):,\
		$(call scan_words,lre_top,$(RELEASE)/lre_top/lre_top.v,$(RELEASE)/lre_top/scan_chains.tsv)) \
		--out $(EARLY_DROP_CHECKS)/scan_shift/lre_top
	$(call NETLIST_SIMULATE,$(EARLY_DROP_CHECKS)/scan_shift/lre_top/files.f,scan_shift_tb) 2>&1 \
		| tee $(EARLY_DROP_CHECKS)/scan_shift/lre_top/sim.log
	tail -n 1 $(EARLY_DROP_CHECKS)/scan_shift/lre_top/sim.log | grep -q "^SCAN SHIFT PASS"

# Release 1.1's hand-off files, held to their manifest after the ECO's rules have run
.PHONY: early-drop-release-intact
early-drop-release-intact:
	cd $(BUILD) && sha256sum --quiet -c $(notdir $(HANDOFF_MANIFEST))
	@echo "release 1.1's hand-off files match $(HANDOFF_MANIFEST)"

# Top views
# The top's layout is release 1.1's, but its timing views pass through the partition's, so they are
# written again from the copied database with the new partition's views. The abstract must equal
# release 1.1's. The copies under views/lre_top drop the layout tool's first line, as the committed
# views do, for a comparison with them.
early_drop_top_view = $(EARLY_DROP_TOP)/lre_top$(1)
early_drop_top_handoff_env = $(call handoff_env,lre_top) OUT=$(EARLY_DROP_TOP) $(early_drop_top_env)
early_drop_top_views = $(foreach suffix,.lef .v .pg.v .scan $(foreach view,$(PARTITION_VIEWS),_$(view).lib _$(view).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(call early_drop_top_view,$(suffix)))
EARLY_DROP_VIEWS := $(EARLY_DROP)/views/lre_top

.PHONY: early-drop-top-views
early-drop-top-views: $(early_drop_top_views) $(addprefix $(EARLY_DROP_VIEWS)/,$(COMMITTED_VIEWS))

$(call early_drop_top_view,.v) $(call early_drop_top_view,.pg.v) $(call early_drop_top_view,.lef) &: \
		$(EARLY_DROP_TOP)/eco.odb flow/handoff.tcl $(call early_drop_view,.lef) $(RELEASE)/lre_top/lre_top.lef
	env $(early_drop_top_handoff_env) ABSTRACT=1 $(LAYOUT) -log $(EARLY_DROP_TOP)/handoff.log flow/handoff.tcl
	cmp $(RELEASE)/lre_top/lre_top.lef $(call early_drop_top_view,.lef)

$(call early_drop_top_view,_%.sdc): $(EARLY_DROP_TOP)/eco.odb flow/handoff.tcl constraints/lre_top.sdc $(call early_drop_view,.lef) \
		$(call early_drop_view,_slow.lib) $(call early_drop_view,_fast.lib)
	env $(early_drop_top_handoff_env) MODE=$* $(LAYOUT) -log $(EARLY_DROP_TOP)/handoff_$*.log flow/handoff.tcl

$(call early_drop_top_view,_%.lib) $(call early_drop_top_view,_%.spef) &: $(EARLY_DROP_TOP)/eco.odb flow/handoff.tcl \
		$(call early_drop_view,.lef) $(call early_drop_view,_slow.lib) $(call early_drop_view,_fast.lib) \
		$(call early_drop_view,_typical.lib)
	env $(early_drop_top_handoff_env) PARTITION_TYPICAL_LIB=$(call early_drop_view,_typical.lib) VIEW=$* \
		LIB_CORNER=$(call view_corner,$*) $(LAYOUT) -log $(EARLY_DROP_TOP)/handoff_$*.log flow/handoff.tcl

$(call early_drop_top_view,.scan): $(call early_drop_top_view,.v) $(call early_drop_view,.v) $(RELEASE)/lre_top/scan_chains.tsv \
		$(RELEASE)/lre_partition/scan_chains.tsv flow/scan_description.py flow/scan_shift.py
	$(PYTHON) flow/scan_description.py $(subst $(call scan_netlist,lre_partition):,$(call early_drop_view,.v):,\
		$(subst $(call scan_chains,lre_partition),$(RELEASE)/lre_partition/scan_chains.tsv,\
		$(call scan_words,lre_top,$<,$(RELEASE)/lre_top/scan_chains.tsv))) --out $@

$(EARLY_DROP_VIEWS)/%: $(EARLY_DROP_TOP)/% flow/committed_view.py
	@mkdir -p $(@D)
	$(PYTHON) flow/committed_view.py --generator $(call view_generator,$*) --drop '$(LAYOUT_STAMP)' $< $@

# Committed views of release 1.2
# views/lre_top keeps release 1.1's top views, which release 1.1's configurations compare, and
# views/early_drop/lre_top holds the ECO's, whose timing views follow the new partition. The ECO's
# configurations compare these.
EARLY_DROP_COMMITTED := views/early_drop/lre_top

.PHONY: early-drop-refresh-views early-drop-handoff
early-drop-refresh-views: $(addprefix $(EARLY_DROP_VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(EARLY_DROP_COMMITTED)
	cp $^ $(EARLY_DROP_COMMITTED)/

# Hand-off manifest of release 1.2
# The partition's files are the ECO's and the top's are release 1.1's layout with the new partition's
# GDS and timing, all under build/eco/early_drop, with the sha256 of each and the commit checked out.
EARLY_DROP_MANIFEST := $(EARLY_DROP)/handoff.sha256
early_drop_handoff_files = $(early_drop_views) $(early_drop_top_views) $(EARLY_DROP_TOP)/lre_top.gds \
	$(EARLY_DROP_TOP)/lre_top.def

$(EARLY_DROP_TOP)/lre_top.def: $(EARLY_DROP_TOP)/eco.def
	cp $< $@

early-drop-handoff: $(early_drop_handoff_files) $(addprefix $(EARLY_DROP_VIEWS)/,$(COMMITTED_VIEWS))
	commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain); \
	{ echo "# Arno-LRE release 1.2 hand-off views, sha256sum -c in $(EARLY_DROP)"; \
	  echo "# commit $$commit$${changes:+ dirty}"; \
	  cd $(EARLY_DROP) && sha256sum $(patsubst $(EARLY_DROP)/%,%,$(early_drop_handoff_files)); } > $(EARLY_DROP_MANIFEST).next
	mv $(EARLY_DROP_MANIFEST).next $(EARLY_DROP_MANIFEST)

# Picture of the ECO's partition, drawn as release 1.1's are
.PHONY: early-drop-image
early-drop-image: $(EARLY_DROP_PARTITION)/early_drop.png

$(EARLY_DROP_PARTITION)/early_drop.png: $(EARLY_DROP_PARTITION)/early_drop.def flow/lre_partition/image.tcl
	env $(early_drop_env) STAGE=early_drop $(PICTURE) flow/lre_partition/image.tcl > $(EARLY_DROP_PARTITION)/early_drop_image.log 2>&1
