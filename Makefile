# Arno-LRE build; the tools' command lines are in tools/tools.mk

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; it names the installed flow that holds the ASAP7 platform)
endif

BUILD := build
CELLS := $(BUILD)/cells
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_HOME ?= /opt/signoff

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
RC_FILE := $(PLATFORM_DIR)/setRC.tcl

# Vt flavours of synthesis
# Synthesis maps to RVT and LVT. SLVT may join where a loop needs it, within the specification's
# 35% of a level's cells, which check-cells counts.
VTS ?= RVT LVT
vt_tag = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))
cell_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Levels
lre_partition_design := designs/lre_partition.json
lre_partition_macros := fakeram_256x128 fakeregfile_128x64 fakeram_256x64
lre_partition_blackbox :=
lre_top_design := design.json
lre_top_macros := fakeram7_256x256 fakeram_256x64
lre_top_blackbox := lre_partition

# Partition views
# The top reads the partition as a hardened block. Its Liberty views and LEF come from the
# partition's layout, and synthesis of the top takes the slow view once it exists.
PARTITION_LEF := $(BUILD)/lre_partition/lre_partition.lef
partition_lib = $(BUILD)/lre_partition/lre_partition_$(1).lib
lre_top_view_libs = $(wildcard $(call partition_lib,$(1)))
lre_top_view_lef = $(wildcard $(PARTITION_LEF))

macro_libs = $(foreach macro,$($(1)_macros),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_macros),$(LEF_DIR)/$(macro).lef)
level_libs = $(call cell_libs,$(2)) $(call macro_libs,$(1)) $(call $(1)_view_libs,$(3))
rtl_files = $(shell $(PYTHON) flow/design_files.py --list $($(1)_design))

.PHONY: all cells synth-partition synth-top check-cells check-cells-cases design-files test clean tool-versions FORCE
all: synth-partition synth-top

# Content stamps
# A stamp holds the sha256 of its input files and the settings, and is rewritten only when
# these change, so that what depends on it is rebuilt on a change of content alone. Each make
# writes its own next copy, since the steps of make ci can reach one stamp at once.
define stamp
@mkdir -p $(@D)
@next=$@.next.$$$$; { $(call hash_files,$(1)); echo '$(2)'; } > $$next; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

# A file named FILE:before-eco is hashed up to its ECO section, which only the ECO stage reads, so
# that a change of the ECO's settings leaves the stages before it as they are.
hash_files = for file in $(1); do case $$file in \
	*:before-eco) awk 'BEGIN { RS = "\n\# ECO\n" } NR == 1 { printf "%s", $$0 }' $${file%:before-eco} \
		| sha256sum | sed "s|-$$|$${file%:before-eco}|" ;; \
	*) sha256sum $$file || exit 1 ;; esac; done

# Approved cells
KIT_CELL_FILES := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach vt,R L SL,$(wildcard $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_*.lef))

cells: $(CELLS)/withdrawn.tcl

$(CELLS)/inputs.sha256: FORCE
	$(call stamp,flow/approved_cells.py $(KIT_CELL_FILES),$(PLATFORM_DIR))

$(CELLS)/approved.txt $(CELLS)/withdrawn.txt $(CELLS)/withdrawn.tcl &: $(CELLS)/inputs.sha256
	$(PYTHON) flow/approved_cells.py --platform $(PLATFORM_DIR) --out $(CELLS)

# Synthesis
synth_words = level=$(1) design=$($(1)_design) sdc=constraints/$(1).sdc sdc_dir=$(SIGNOFF_HOME) \
	cells=$(or $(2),$(CELLS)/withdrawn.tcl) "libs=$(call cell_libs,SS)" "macros=$(call macro_libs,$(1)) $(call $(1)_view_libs,slow)" \
	tech_lef=$(TECH_LEF) "lefs=$(CELL_LEFS) $(call macro_lefs,$(1)) $($(1)_view_lef)" rc=$(RC_FILE) \
	"blackbox=$($(1)_blackbox)" out=$(or $(3),$(BUILD)/$(1)) threads=$(THREADS)

synth-partition: $(BUILD)/lre_partition/synth.v
synth-top: $(BUILD)/lre_top/synth.v

$(BUILD)/%/synth.sha256: $(CELLS)/withdrawn.tcl FORCE
	$(call stamp,$($*_design) $(call rtl_files,$*) constraints/$*.sdc tools/synth.tcl $(CELLS)/withdrawn.tcl \
		$(call level_libs,$*,SS,slow) $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*) $($*_view_lef),$(call synth_words,$*) $(shell $(SYNTH_VERSION) 2>&1))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sha256
	$(SYNTH) $(call synth_words,$*) 2>&1 | tee $(BUILD)/$*/synth.log

# The top is synthesized against the partition's slow view and abstract, so they are built first,
# and a clean build gives the same top netlist as a later one.
$(BUILD)/lre_top/synth.sha256: $(PARTITION_LEF) $(call partition_lib,slow)

# Cost of the approved list
# Both levels are synthesized once more with the same script, constraints and Vt flavours but an
# empty withdrawn list, and compared with the approved-list netlists. No layout follows. The top
# reads the partition's slow view of the approved-list layout in both.
WHOLE_KIT := $(BUILD)/whole_kit
.PHONY: approved-cost
approved-cost: $(WHOLE_KIT)/approved_cost.txt

$(WHOLE_KIT)/cells/withdrawn.tcl:
	@mkdir -p $(@D)
	printf '# Nothing withdrawn: the whole kit\nset withdrawn_cells {}\n' > $@

$(WHOLE_KIT)/%/synth.v: $(WHOLE_KIT)/cells/withdrawn.tcl $(BUILD)/%/synth.v
	@mkdir -p $(@D)
	$(SYNTH) $(call synth_words,$*,$(WHOLE_KIT)/cells/withdrawn.tcl,$(WHOLE_KIT)/$*) 2>&1 | tee $(WHOLE_KIT)/$*/synth.log

$(WHOLE_KIT)/approved_cost.txt: $(foreach level,lre_partition lre_top,$(BUILD)/$(level)/synth.v $(WHOLE_KIT)/$(level)/synth.v) \
		flow/synth_cost.py $(CELLS)/withdrawn.txt
	$(foreach folder,$(foreach level,lre_partition lre_top,$(BUILD)/$(level) $(WHOLE_KIT)/$(level)),\
		$(call SYNTH_FIGURES,$(folder)) > $(folder)/synth_figures.tsv;)
	$(PYTHON) flow/synth_cost.py --withdrawn $(CELLS)/withdrawn.txt $(addprefix --lib ,$(call cell_libs,SS)) \
		$(foreach level,lre_partition lre_top,--level $(level) $(BUILD)/$(level) $(WHOLE_KIT)/$(level)) > $@.next
	mv $@.next $@
	cat $@

# Withdrawn cells and SLVT share of every netlist and layout built
MACROS := fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 lre_partition
count_cells = $(PYTHON) flow/count_withdrawn.py --approved $(CELLS)/approved.txt --withdrawn $(CELLS)/withdrawn.txt \
	$(addprefix --macro ,$(MACROS))

check-cells: synth-partition synth-top
	$(count_cells) $(wildcard $(foreach level,lre_partition lre_top,$(BUILD)/$(level)/*.v $(BUILD)/$(level)/*.def))

# Each bad input must make its check fail, and for the reason that it was written for.
CASES := $(BUILD)/cells_case
check-cells-cases: $(CELLS)/withdrawn.tcl
	@mkdir -p $(CASES)
	! $(PYTHON) flow/approved_cells.py --names tests/cases/cells/cells_without_x1_scan.txt --out $(CASES) 2> $(CASES)/names.txt
	grep -q "rule 'x1 scan flop' withdraws no RVT cell" $(CASES)/names.txt
	! $(count_cells) tests/cases/cells/withdrawn_nand2x1p5.v > $(CASES)/nand2.txt
	grep -q "FAIL withdrawn: NAND2x1p5_ASAP7_75t_R x1" $(CASES)/nand2.txt
	! $(count_cells) tests/cases/cells/slvt_over_cap.v > $(CASES)/slvt.txt
	grep -q "FAIL SLVT 66.7% is over 35%" $(CASES)/slvt.txt
	! $(count_cells) tests/cases/cells/withdrawn_filler.def > $(CASES)/filler.txt
	grep -q "FAIL withdrawn: FILLERxp5_ASAP7_75t_R x1" $(CASES)/filler.txt

# Layout
# Each stage is flow/LEVEL/STAGE.tcl, run by the layout tool in the order of LAYOUT_CHAIN (stage:what
# it reads). A stage loads the database that the stage before it saved in OUT, and saves its own there
# as STAGE.odb and STAGE.def. The knobs pass through from make's command line, and their values join
# the stamps.
LAYOUT_CHAIN := floorplan:synth.v pins:floorplan.odb pdn:pins.odb place:pdn.odb cts:place.odb route:cts.odb
LAYOUT_KNOBS := UTILIZATION PLACE_DENSITY CORE_WIDTH REGION_WIDTH
LAYOUT_SCRIPTS := flow/common.tcl flow/strip.tcl flow/scan.tcl flow/clock_tree.tcl flow/path_summary.py
eco_scripts := flow/eco.tcl flow/extract.tcl
lre_top_pins_scripts := flow/lre_top/pins.tsv
stage_settings = flow/$(1)/setup.tcl$(if $(filter eco,$(2)),,:before-eco)
layout_env = OUT=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1).sdc DONT_USE=$(CELLS)/withdrawn.txt \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PYTHON=$(PYTHON) $($(1)_layout_env)
lre_top_layout_env = PARTITION_LEF=$(PARTITION_LEF) PARTITION_SLOW_LIB=$(call partition_lib,slow) \
	PARTITION_FAST_LIB=$(call partition_lib,fast)
lre_top_layout_inputs = $(PARTITION_LEF) $(call partition_lib,slow) $(call partition_lib,fast)

define layout_stage
$(BUILD)/$(1)/$(2).sha256: flow/$(1)/$(2).tcl $(BUILD)/$(1)/$(3) $($(1)_layout_inputs) $(CELLS)/withdrawn.txt FORCE
	$$(call stamp,flow/$(1)/$(2).tcl $(call stage_settings,$(1),$(2)) $(LAYOUT_SCRIPTS) $($(2)_scripts) $($(1)_$(2)_scripts) $(BUILD)/$(1)/$(3) constraints/$(1).sdc \
		$(CELLS)/withdrawn.txt $($(1)_layout_inputs),$$(call layout_env,$(1)) \
		$$(foreach knob,$$(LAYOUT_KNOBS),$$(knob)=$$($$(knob))) $$(shell $$(LAYOUT_VERSION) 2>&1))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	env $$(call layout_env,$(1)) $$(LAYOUT) -log $(BUILD)/$(1)/$(2).log flow/$(1)/$(2).tcl
endef
$(foreach level,lre_partition lre_top,$(foreach link,$(LAYOUT_CHAIN),\
	$(eval $(call layout_stage,$(level),$(firstword $(subst :, ,$(link))),$(lastword $(subst :, ,$(link)))))))

# Each level's last stage is an ECO on the routed database. It times both modes on parasitics extracted
# as sign-off extracts them and mends what misses its margins. final_stage names the database that
# every later step reads.
$(foreach level,lre_partition lre_top,$(eval $(call layout_stage,$(level),eco,route.odb)))
final_stage = eco
final_db = $(BUILD)/$(1)/$(call final_stage,$(1))

layout_stages := $(foreach link,$(LAYOUT_CHAIN),$(firstword $(subst :, ,$(link)))) eco
.PHONY: $(foreach stage,$(layout_stages),$(stage)-partition $(stage)-top)
$(foreach stage,$(layout_stages),$(eval $(stage)-partition: $(BUILD)/lre_partition/$(stage).odb))
$(foreach stage,$(layout_stages),$(eval $(stage)-top: $(BUILD)/lre_top/$(stage).odb))

# Partition views
# The ECO stage writes the abstract. Each timing view is written in a session with its corner's
# libraries alone, from the ECO's database.
PARTITION_VIEWS := slow typical fast
view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
view_env = $(call layout_env,lre_partition) VIEW=$(1) LIB_CORNER=$(call view_corner,$(1))

.PHONY: views
views: $(PARTITION_LEF) $(foreach view,$(PARTITION_VIEWS),$(call partition_lib,$(view)))

$(PARTITION_LEF): $(call final_db,lre_partition).odb ;

$(BUILD)/lre_partition/views_%.sha256: flow/lre_partition/views.tcl $(call final_db,lre_partition).odb FORCE
	$(call stamp,flow/lre_partition/views.tcl $(call stage_settings,lre_partition,views) $(LAYOUT_SCRIPTS) \
		$(call final_db,lre_partition).odb constraints/lre_partition.sdc,$(call view_env,$*) $(shell $(LAYOUT_VERSION) 2>&1))

$(BUILD)/lre_partition/lre_partition_%.lib: $(BUILD)/lre_partition/views_%.sha256
	env $(call view_env,$*) $(LAYOUT) -log $(BUILD)/lre_partition/views_$*.log flow/lre_partition/views.tcl

# GDS
# The routed DEF is streamed with the kit's cell layouts of the Vt flavours in use. The kit
# ships the fakeram and fakeregfile macros as a LEF alone, so they stay empty cells. The top
# takes the partition's own GDS.
KIT_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_LEFS = $(TECH_LEF) $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ABSTRACT_MACROS := fake(ram7?|regfile)_[0-9x]+
PARTITION_GDS := $(BUILD)/lre_partition/lre_partition.gds
lre_top_gds_options = --lef $(PARTITION_LEF) --block lre_partition=$(PARTITION_GDS)
gds_merge = $(PYTHON) flow/gds_merge.py --design $(1) --def $(call final_db,$(1)).def \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS) $(call macro_lefs,$(1))) \
	$(addprefix --gds ,$(KIT_GDS)) $($(1)_gds_options) --abstract '$(ABSTRACT_MACROS)' --out $(2)

.PHONY: gds
gds: $(PARTITION_GDS) $(BUILD)/lre_top/lre_top.gds

$(PARTITION_GDS): $(call final_db,lre_partition).odb flow/gds_merge.py
	$(call gds_merge,lre_partition,$@) 2>&1 | tee $(BUILD)/lre_partition/gds.log

$(BUILD)/lre_top/lre_top.gds: $(call final_db,lre_top).odb $(PARTITION_GDS) $(PARTITION_LEF) flow/gds_merge.py
	$(call gds_merge,lre_top,$@) 2>&1 | tee $(BUILD)/lre_top/gds.log

# Hand-off views
# The partition's abstract comes from its ECO stage and its timing views and parasitics
# from the views stage. flow/handoff.tcl writes the rest: the routed netlists, the constraints
# of each mode, and the top's abstract, timing views and parasitics, each corner in a session
# of its own.
HANDOFF_MODES := func shift
handoff_env = $(call layout_env,$(1)) LEVEL=$(1) FINAL_STAGE=$(call final_stage,$(1))
lre_top_handoff_env = PARTITION_TYPICAL_LIB=$(call partition_lib,typical)
lre_top_handoff_outputs = $(BUILD)/lre_top/lre_top.lef
lre_top_handoff_switches = ABSTRACT=1

define handoff_level
$(BUILD)/$(1)/$(1).v $(BUILD)/$(1)/$(1).pg.v $($(1)_handoff_outputs) &: $(call final_db,$(1)).odb flow/handoff.tcl
	env $$(call handoff_env,$(1)) $($(1)_handoff_switches) $$(LAYOUT) -log $(BUILD)/$(1)/handoff.log flow/handoff.tcl

$(BUILD)/$(1)/$(1)_%.sdc: $(call final_db,$(1)).odb flow/handoff.tcl constraints/$(1).sdc
	env $$(call handoff_env,$(1)) MODE=$$* $$(LAYOUT) -log $(BUILD)/$(1)/handoff_$$*.log flow/handoff.tcl
endef
$(foreach level,lre_partition lre_top,$(eval $(call handoff_level,$(level))))

$(BUILD)/lre_partition/lre_partition_%.spef: $(BUILD)/lre_partition/lre_partition_%.lib ;

$(BUILD)/lre_top/lre_top_%.lib $(BUILD)/lre_top/lre_top_%.spef &: $(call final_db,lre_top).odb flow/handoff.tcl \
		$(lre_top_layout_inputs) $(call partition_lib,typical)
	env $(call handoff_env,lre_top) $(lre_top_handoff_env) VIEW=$* LIB_CORNER=$(call view_corner,$*) \
		$(LAYOUT) -log $(BUILD)/lre_top/handoff_$*.log flow/handoff.tcl

# Routed layout and scan description
# The scan description traces each chain's clock in the routed netlist, as the scan shift run does,
# and at the top it takes the partition's chains too.
lre_top_scan_inputs = $(BUILD)/lre_partition/lre_partition.v

define handoff_layout
$(BUILD)/$(1)/$(1).def: $(call final_db,$(1)).odb
	cp $(call final_db,$(1)).def $$@

$(BUILD)/$(1)/$(1).scan: $(BUILD)/$(1)/$(1).v $($(1)_scan_inputs) flow/scan_description.py flow/scan_shift.py
	$(PYTHON) flow/scan_description.py $$(call scan_words,$(1),$(BUILD)/$(1)/$(1).v,$(BUILD)/$(1)/scan_chains.tsv) --out $$@
endef
$(foreach level,lre_partition lre_top,$(eval $(call handoff_layout,$(level))))

handoff_views = $(addprefix $(BUILD)/$(1)/$(1),.gds .lef .def .v .pg.v .scan \
	$(foreach view,$(PARTITION_VIEWS),_$(view).lib _$(view).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Committed views
# views/lre_top holds the top's abstract, timing views, constraints and scan description for the
# chip's integration. build/views/lre_top holds the same files as this build makes them, each
# headed by a line that names its generator in place of the layout tool's own, and sign-off's
# rebuilt check holds the two folders equal. refresh-views copies the build's into views/lre_top.
COMMITTED_VIEWS := $(addprefix lre_top,.lef .scan $(foreach view,$(PARTITION_VIEWS),_$(view).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
committed_view_copies := $(addprefix $(BUILD)/views/lre_top/,$(COMMITTED_VIEWS))
view_generator = $(if $(filter %.scan,$(1)),flow/scan_description.py,flow/handoff.tcl)

$(BUILD)/views/lre_top/%: $(BUILD)/lre_top/% flow/committed_view.py
	$(PYTHON) flow/committed_view.py --generator $(call view_generator,$*) --drop '$(LAYOUT_STAMP)' $< $@

.PHONY: refresh-views
refresh-views: $(committed_view_copies)
	@mkdir -p views/lre_top
	cp $(committed_view_copies) views/lre_top/

# Manifest
# The sha256 of every hand-off file, for sha256sum -c in the build folder, and the commit checked
# out when it was written. The stamps hold the content of every input, so the files that make
# leaves up to date are what that commit builds, unless the tree is dirty.
HANDOFF_MANIFEST := $(BUILD)/handoff.sha256
handoff_files = $(call handoff_views,lre_partition) $(call handoff_views,lre_top)

$(HANDOFF_MANIFEST): $(handoff_files) FORCE
	commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain); \
	{ echo "# Arno-LRE hand-off views, sha256sum -c in $(BUILD)"; \
	  echo "# commit $$commit$${changes:+ dirty}"; \
	  cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(handoff_files)); } > $@.next
	mv $@.next $@

.PHONY: handoff
handoff: $(handoff_files) $(committed_view_copies) $(HANDOFF_MANIFEST)

# Pictures of the placed and routed levels, drawn by OpenROAD without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
.PHONY: images-partition images-top
images-partition: $(BUILD)/lre_partition/place.png $(BUILD)/lre_partition/eco.png
images-top: $(BUILD)/lre_top/place.png $(BUILD)/lre_top/eco.png

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/%/image.tcl
	env $(call layout_env,$*) STAGE=place $(PICTURE) flow/$*/image.tcl > $(BUILD)/$*/place_image.log 2>&1

$(BUILD)/%/route.png: $(BUILD)/%/route.odb flow/%/image.tcl
	env $(call layout_env,$*) STAGE=route $(PICTURE) flow/$*/image.tcl > $(BUILD)/$*/route_image.log 2>&1

$(BUILD)/%/eco.png: $(BUILD)/%/eco.odb flow/%/image.tcl
	env $(call layout_env,$*) STAGE=eco $(PICTURE) flow/$*/image.tcl > $(BUILD)/$*/eco_image.log 2>&1

flow/%.tcl:
	@echo "flow/$*.tcl is not written yet" >&2; exit 1

# Design file lists
design-files:
	$(PYTHON) flow/design_files.py

# Tests
# ci is the README's test command. Its steps run CI_JOBS at a time, and each step's output is printed
# whole when it ends. A step waits only for what it reads, so the top's function run, the longest step,
# and the layout, the longest chain, start first. Each sign-off run gets its own folder, because a run
# empties it.
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 8
SIGNOFF_JOBS ?= 6
.PHONY: ci ci-steps ci-function ci-function-partition ci-function-top ci-model ci-layout ci-early ci-early-partition \
	ci-early-top check-floorplan
ci:
	$(MAKE) --jobs=$(CI_JOBS) --output-sync=target ci-steps

ci-steps: ci-function ci-layout ci-early-drop ci-bridge-reset ci-early equiv scan-shift scan-shift-fault flat-timing \
	clock-report flat-timing-cases ci-model

# Model, benches, unit tests and proofs
.PHONY: design-files-check model-tests case-files-check macro-models refill
ci-model: design-files-check fourstate benches model-tests case-files-check macro-models refill check-cells-cases \
	hold-buffers-cases hold-margins-cases proofs

design-files-check:
	$(PYTHON) flow/design_files.py --check

.PHONY: benches
benches:
	tb/run_bench.sh

model-tests:
	$(PYTHON) -m pytest -q tests/test_model.py

case-files-check:
	$(PYTHON) model/gen_cases.py --check

macro-models:
	tests/macros/run.sh

refill:
	$(PYTHON) tests/units/refill.py --out $(BUILD)/units/refill

# Proofs that stand in for tests: the read store, dispatchers and slices lose no beat, also when a slot is
# refilled while its last beat waits, the intake keeps to what that proof assumes of its slots, two
# partition mutants and top mutant 99 change no output. Each script also runs a seeded fault that must fail.
PROOFS := dispatch_beats intake_slots search_mutants bank_mutant
dispatch_beats_jobs := --jobs 4
intake_slots_jobs := --jobs 4
bank_mutant_jobs := --jobs 2
.PHONY: proofs $(addprefix proof-,$(PROOFS))
proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)): proof-%:
	$(PYTHON) tests/proofs/$*.py $($*_jobs) --out $(BUILD)/proofs/$*

# Sign-off's function checks
ci-function: ci-function-top ci-function-partition

ci-function-partition:
	$(SIGNOFF) run signoff/lre_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/lre_partition

ci-function-top:
	$(SIGNOFF) run signoff/lre_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/lre_top

# Layout and its checks
# The checks name the files that they read without making them, so they run in a make of their own
# once the layout is built, and take the synthesized netlists as they are. check-cells reads every
# netlist and DEF in the levels' folders, so the hand-off netlists are written before it starts.
ci-layout: eco-partition views eco-top $(BUILD)/lre_partition/lre_partition.v $(BUILD)/lre_top/lre_top.v
	$(MAKE) check-cells check-floorplan check-route check-route-cases \
		-o $(BUILD)/lre_partition/synth.v -o $(BUILD)/lre_top/synth.v

# Four-state runs
# The reset runs of both benches in four states: no control output may be unknown once reset has acted,
# which the benches' stream assertions check. The ECO's runs take the patched copy's designs and cases.
FOURSTATE_RUNS := "+test=resets +seed=9" "+test=registers +seed=10"
.PHONY: fourstate early-drop-fourstate

# Runs of one pair of designs: PARTITION_DESIGN, TOP_DESIGN, FOLDER, further plusargs
define fourstate_runs
@mkdir -p $(3)
$(PYTHON) flow/design_files.py --bench $(1) > $(3)/lre_partition.f
$(PYTHON) flow/design_files.py --bench $(2) > $(3)/lre_top.f
for run in $(FOURSTATE_RUNS); do \
  $(call FOURSTATE,$(3)/lre_partition.f,lre_partition_tb) $$run $(4) +period_ns=0.87 | tail -n 1 | grep -qx "BENCH PASS"; \
  $(call FOURSTATE,$(3)/lre_top.f,lre_top_tb) $$run $(4) +period_ns=0.87 | tail -n 1 | grep -qx "BENCH PASS"; \
done
endef

fourstate:
	$(call fourstate_runs,designs/lre_partition.json,design.json,$(BUILD)/fourstate)

early-drop-fourstate: early-drop-tree
	$(call fourstate_runs,designs/lre_partition_early_drop.json,designs/lre_top_early_drop.json,$(BUILD)/fourstate/early_drop,\
		+cases=$(EARLY_DROP_TREE)/tests/cases)

# Equivalence
# The routed netlist of each level against its RTL, with scan_en held at 0 and the scan outputs
# taken off both sides. The SRAMs, and at the top the partitions, are compared at their pins.
# equiv-fault changes one gate in a copy of the partition's netlist, which the check must find.
EQUIV := tools/equiv.sh
lre_partition_clocks := core_clk
lre_top_clocks := core_clk apb_clk
lre_top_equiv_views = $(call partition_lib,slow)
equiv_words = level=$(1) "files=$(call rtl_files,$(1))" \
	"libs=$(call cell_libs,SS) $(call macro_libs,$(1)) $($(1)_equiv_views)" "blackbox=$($(1)_blackbox)" \
	database=$(call final_db,$(1)).odb stages=$(BUILD)/$(1)/synth_stages "clocks=$($(1)_clocks)" \
	scan_enable=scan_en scan_outputs=scan_out threads=$(THREADS)

.PHONY: equiv equiv-partition equiv-top equiv-fault
equiv: equiv-partition equiv-top equiv-fault

equiv-partition: $(call final_db,lre_partition).odb
	$(EQUIV) $(call equiv_words,lre_partition) out=$(BUILD)/lre_partition/equiv

equiv-top: $(call final_db,lre_top).odb $(lre_top_equiv_views)
	$(EQUIV) $(call equiv_words,lre_top) out=$(BUILD)/lre_top/equiv

equiv-fault: $(call final_db,lre_partition).odb
	status=0; $(EQUIV) $(call equiv_words,lre_partition) fault=1 out=$(BUILD)/lre_partition/equiv_fault || status=$$?; \
	test $$status -eq 1

check-floorplan:
	$(PYTHON) flow/check_floorplan.py $(BUILD)/lre_partition/place.def
	$(PYTHON) flow/check_floorplan.py $(call final_db,lre_partition).def
	$(PYTHON) flow/check_floorplan.py $(BUILD)/lre_top/place.def --lef $(PARTITION_LEF)
	$(PYTHON) flow/check_floorplan.py $(call final_db,lre_top).def --lef $(PARTITION_LEF)
	$(PYTHON) tests/cases/floorplan/faults.py $(BUILD)/lre_partition/place.def
	$(PYTHON) flow/pin_table.py $(call final_db,lre_top).def --check flow/lre_top/pins.tsv
	! $(PYTHON) flow/pin_table.py tests/cases/pins/three_pins.def --check tests/cases/pins/three_pins.tsv > $(BUILD)/pins_case.txt
	grep -q "^FAIL pin apb_paddr\[10\]: apb_paddr\[10\].*105.9960" $(BUILD)/pins_case.txt

# Each level's constraints and taps, on its placed layout
ci-early: ci-early-partition ci-early-top

ci-early-partition: $(BUILD)/lre_partition/place.odb
	$(SIGNOFF) run signoff/lre_partition.toml --early $(BUILD)/lre_partition/place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_lre_partition

ci-early-top: $(BUILD)/lre_top/place.odb
	$(SIGNOFF) run signoff/lre_top.toml --early $(BUILD)/lre_top/place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_lre_top

# Early-drop ECO
# The ECO reads release 1.1's routed partition and top as plain inputs, which its own rules never make,
# so each of its layout steps runs in a make of its own once those are built, one after the other. Its
# benches, the long-chain run and release 1.1's RTL on the new cases read the patched copy alone.
# Release 1.2's own top step, which copied release 1.1's top and timed it with the new partition, gives way to
# the bridge-reset ECO's top, so it runs in neither CI nor make signoff.
ci_early_drop_steps := bench-partition stage partition checks early-partition
.PHONY: ci-early-drop $(addprefix ci-early-drop-,$(ci_early_drop_steps))
ci-early-drop: $(addprefix ci-early-drop-,$(ci_early_drop_steps)) early-drop-fourstate early-drop-bench early-drop-release-1-1

ci-early-drop-bench-partition: early-drop-tree
	$(SIGNOFF) run signoff/lre_partition_early_drop.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/lre_partition_early_drop

# The early run needs only the ECO stage's DEF, so it goes beside the views and equivalence.
ci-early-drop-stage: early-drop-tree eco-partition $(CELLS)/withdrawn.tcl
	$(MAKE) early-drop-partition

ci-early-drop-partition: ci-early-drop-stage
	$(MAKE) early-drop-views early-drop-equiv

ci-early-drop-checks: ci-early-drop-partition eco-top
	$(MAKE) $(EARLY_DROP_TOP)/eco.odb early-drop-checks

ci-early-drop-early-partition: ci-early-drop-stage
	$(SIGNOFF) run signoff/lre_partition_early_drop.toml --early $(EARLY_DROP_PARTITION)/early_drop.def -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/early_lre_partition_early_drop

# Bridge-reset ECO
# Its top step reads release 1.1's routed top and the early-drop partition's views. The unit runs, the
# four-state runs and the bench read the patched copy alone. The early run takes the stage's DEF, since
# sign-off's tools can't read the layout tool's database.
ci_bridge_reset_steps := bench top checks early
.PHONY: ci-bridge-reset $(addprefix ci-bridge-reset-,$(ci_bridge_reset_steps))
ci-bridge-reset: $(addprefix ci-bridge-reset-,$(ci_bridge_reset_steps)) bridge-reset-unit bridge-reset-release-1-2 \
	bridge-reset-fourstate

ci-bridge-reset-bench: bridge-reset-tree
	$(SIGNOFF) run signoff/lre_top_bridge_reset.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/lre_top_bridge_reset

ci-bridge-reset-top: ci-early-drop-partition eco-top
	$(MAKE) bridge-reset-top bridge-reset-views bridge-reset-equiv

ci-bridge-reset-checks: ci-bridge-reset-top
	$(MAKE) bridge-reset-checks

ci-bridge-reset-early: ci-bridge-reset-top
	$(SIGNOFF) run signoff/lre_top_bridge_reset.toml --early $(BRIDGE_RESET_TOP)/bridge_reset.def -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/early_lre_top_bridge_reset

test: ci

# Whole sign-off from the routed layouts, with the project's own checks
# make signoff builds release 1.1, applies the early-drop ECO to its partition and the bridge-reset ECO to its
# top, and signs off the partition's early-drop configuration and the top's bridge-reset configuration.
# signoff-1.1 signs off release 1.1's own. The partition goes first, because the top's levels check reads
# the partition's verdict on the same GDS; the ECO's top finds it through its macro's report.
# SIGNOFF_FLAGS=--record writes a layout's figures to runs/signoff.csv, and SIGNOFF_FLAGS=--release then applies
# the release bars, which compare the figures with that record. Sign-off takes the two in separate runs.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.1
signoff: gds handoff
	$(MAKE) early-drop-views early-drop-equiv $(EARLY_DROP_TOP)/eco.odb early-drop-checks early-drop-fourstate \
		early-drop-bench early-drop-release-1-1 early-drop-release-intact
	$(MAKE) bridge-reset-views bridge-reset-equiv bridge-reset-checks bridge-reset-unit bridge-reset-release-1-2 \
		bridge-reset-fourstate bridge-reset-handoff
	$(SIGNOFF) run signoff/lre_partition_early_drop.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/lre_top_bridge_reset.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-1.1: gds handoff
	$(MAKE) fourstate equiv check-cells check-floorplan check-route scan-shift scan-shift-fault gate-probe gate-probe-fault \
		flat-timing clock-report
	$(SIGNOFF) run signoff/lre_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/lre_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Integration figures
# Cells by origin, Vt split, utilization, clock gating, scan share, channels and pins of each level,
# from its floorplan and last DEF, its synthesized netlist and its scan chains. The case's flop has
# a clock that nothing drives, which must stop the script.
FIGURES_OUT := $(BUILD)/figures
FIGURES_CASE := tests/cases/figures/undriven_clock
figure_lefs = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,$(1)) $($(1)_view_lef)
.PHONY: block-figures block-figures-cases
block-figures: $(FIGURES_OUT)/lre_partition.txt $(FIGURES_OUT)/lre_top.txt hold-buffers

$(FIGURES_OUT)/%.txt: $(BUILD)/%/floorplan.def $(BUILD)/%/synth.v flow/block_figures.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) flow/block_figures.py --level $* --final $(call final_db,$*).def --start $(BUILD)/$*/floorplan.def \
		--synth $(BUILD)/$*/synth.v --chains $(BUILD)/$*/scan_chains.tsv $(addprefix --lef ,$(call figure_lefs,$*)) > $@.next
	mv $@.next $@

block-figures-cases:
	! $(PYTHON) flow/block_figures.py --level case --final $(FIGURES_CASE).def --start $(FIGURES_CASE).def \
		--synth $(FIGURES_CASE).v --chains $(FIGURES_CASE)_chains.tsv --lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
		2> $(BUILD)/figures_case.txt
	grep -q "clock net floating_clock has no driver and no port" $(BUILD)/figures_case.txt

# Added buffers
# The buffers and inverter pairs that the layout added to data paths, counted by the pins that they reach,
# and the clock cells that it added, from one stage's DEF of each level (HOLD_STAGE, the final stage unless
# given). The case's counts are known by hand. Each bad input must stop the script for its own reason.
HOLD_STAGE ?=
HOLD_CASES := tests/cases/hold_buffers
HOLD_CASE_OUT := $(BUILD)/hold_cases
hold_stage = $(or $(HOLD_STAGE),$(call final_stage,$(1)))
hold_report = $(FIGURES_OUT)/$(1)_hold$(if $(HOLD_STAGE),_$(HOLD_STAGE)).txt
hold_case = $(PYTHON) flow/hold_buffers.py --level case --synth $(HOLD_CASES)/hold_case.v \
	--chains $(HOLD_CASES)/hold_case_chains.tsv --lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(LEF_DIR)/fakeram_256x64.lef
.PHONY: hold-buffers hold-buffers-cases
hold-buffers: $(foreach level,lre_partition lre_top,$(call hold_report,$(level)))

define hold_level
$(call hold_report,$(1)): flow/hold_buffers.py flow/block_figures.py FORCE
	@mkdir -p $$(@D)
	$$(PYTHON) flow/hold_buffers.py --level $(1) --def $(BUILD)/$(1)/$$(call hold_stage,$(1)).def --synth $(BUILD)/$(1)/synth.v \
		--chains $(BUILD)/$(1)/scan_chains.tsv $$(addprefix --lef ,$$(call figure_lefs,$(1))) \
		$$(addprefix --partition ,$$($(1)_blackbox)) > $$@.next
	mv $$@.next $$@
endef
$(foreach level,lre_partition lre_top,$(eval $(call hold_level,$(level))))

hold-buffers-cases:
	@mkdir -p $(HOLD_CASE_OUT)
	$(hold_case) --def $(HOLD_CASES)/hold_case.def > $(HOLD_CASE_OUT)/hold_case.txt
	diff $(HOLD_CASES)/hold_case_expected.txt $(HOLD_CASE_OUT)/hold_case.txt
	! $(hold_case) --def $(HOLD_CASES)/unknown_master.def 2> $(HOLD_CASE_OUT)/unknown_master.txt
	grep -q "masters in no LEF read: BUFx99_ASAP7_75t_R" $(HOLD_CASE_OUT)/unknown_master.txt
	! $(hold_case) --def $(HOLD_CASES)/undriven_input.def 2> $(HOLD_CASE_OUT)/undriven_input.txt
	grep -q "net floating has no driver and reaches added cell hold1" $(HOLD_CASE_OUT)/undriven_input.txt
	! $(hold_case) --def $(HOLD_CASES)/unparsed_net.def 2> $(HOLD_CASE_OUT)/unparsed_net.txt
	grep -q "cannot read the terminals of net held" $(HOLD_CASE_OUT)/unparsed_net.txt

tool-versions:
	@$(SYNTH_VERSION); $(LAYOUT_VERSION); $(SIMULATE_VERSION); $(EQUIVALENCE_VERSION); $(SIGNOFF) --version

clean:
	rm -rf $(BUILD)/lre_partition $(BUILD)/lre_top $(BUILD)/views $(HANDOFF_MANIFEST) $(CELLS) $(CASES)

# Project's own checks beside sign-off
include flow/scan_shift.mk
include flow/gate_probe.mk
include flow/check_route.mk
include flow/flat_timing.mk
include flow/hold_margins.mk
include eco/early_drop.mk
include eco/early_drop_cases.mk
include eco/bridge_reset.mk

# Strip hops
# Worst setup and hold slack of every hop of the base and result streams and their readies, between
# the spine, the slices and each partition, at the slow and fast corners in func. The views sessions
# time the partitions by their timing views, as sign-off does, and the flat sessions by their netlists.
STRIP_OUT := $(BUILD)/strip_timing
STRIP_VIEWS := slow fast
define strip_session
$(STRIP_OUT)/$(1)_$(2).tsv: flow/strip_timing.tcl flow/common.tcl flow/strip.tcl $(call timing_inputs_$(1),$(2),func)
	@mkdir -p $(STRIP_OUT)
	env $(call flat_env,$(1),$(2),func) OUT=$(STRIP_OUT) SDC=$(call timing_sdc_$(1),func) \
		$$(LAYOUT) -log $(STRIP_OUT)/$(1)_$(2).log flow/strip_timing.tcl
endef
$(foreach session,views flat,$(foreach view,$(STRIP_VIEWS),$(eval $(call strip_session,$(session),$(view)))))

.PHONY: strip-timing
strip-timing: $(foreach session,views flat,$(foreach view,$(STRIP_VIEWS),$(STRIP_OUT)/$(session)_$(view).tsv))
