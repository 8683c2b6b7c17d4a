# Kieserite build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build

include flow/settings.mk
include tools/tools.mk

# RTL files as each level's design JSON lists them
# A name or pattern that matches no file comes back as missing:NAME and stops the build.
design_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(file for name in json.load(open(sys.argv[1]))["files"] for file in sorted(glob.glob(name)) or ["missing:" + name]))' $(1))
TILE_RTL := $(call design_files,$(TILE_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))
$(foreach name,$(filter missing:%,$(TILE_RTL) $(TOP_RTL)),$(error $(name:missing:%=%) is listed in a design JSON but does not exist))
$(if $(TILE_RTL),,$(error no RTL files read from $(TILE_DESIGN)))
$(if $(TOP_RTL),,$(error no RTL files read from $(TOP_DESIGN)))

.PHONY: all synth synth-tile synth-top clean FORCE
.PHONY: layout layout-tile layout-top
.PHONY: floorplan-tile place-tile cts-tile route-tile eco-tile finish-tile views-tile picture-tile
.PHONY: floorplan-top place-top cts-top route-top eco-top finish-top picture-top

all: synth

synth: synth-tile synth-top

synth-tile: $(BUILD)/$(TILE)/synth.v

synth-top: $(TOP_SYNTH_DIR)/synth.v

# Content keys
# A key is rewritten only when the hash of its inputs changes, so the stage behind it runs again
# after a change of content and never after a change of date alone.
# Both designs may check the shared synthesis keys at once, so each check writes a file of its own.
define content_key
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { echo '$(2)'; sha256sum $(1); } > $$next; \
	  if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "inputs changed: $@"; fi
endef

# Tile synthesis
TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SDC) $(SYNTHESIS_SCRIPTS) $(TILE_LIBS) $(TILE_LEFS)

$(BUILD)/$(TILE)/synth.key: FORCE
	$(call content_key,$(TILE_SYNTH_INPUTS),$(synthesis_version) $(TILE) $(TILE_RTL) $(TILE_BLACKBOXES) $(TILE_RESETS) $(DONT_USE_CELLS) $(SYNTHESIS_SETUP_MARGIN))

$(BUILD)/$(TILE)/synth.v: $(BUILD)/$(TILE)/synth.key
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$(TILE_LIBS),$(TILE_LEFS),$(TILE_BLACKBOXES),$(TILE_RESETS),$(@D))

# Top synthesis, with the tile as a black box
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(SYNTHESIS_SCRIPTS) $(TOP_LIBS) $(TOP_LEFS)

$(TOP_SYNTH_DIR)/synth.key: FORCE
	$(call content_key,$(TOP_SYNTH_INPUTS),$(synthesis_version) $(TOP) $(TOP_RTL) $(TOP_BLACKBOXES) $(TOP_RESETS) $(DONT_USE_CELLS) $(SYNTHESIS_SETUP_MARGIN) $(TOP_DEFINES))

$(TOP_SYNTH_DIR)/synth.v: $(TOP_SYNTH_DIR)/synth.key
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP_BLACKBOXES),$(TOP_RESETS),$(@D),$(TOP_DEFINES))

# Layout
# Each stage reads the database of the stage before it and writes its own, with a DEF beside it.
# Its key hashes the script, that database and the other inputs, so a stage runs again only after
# a change of content.
# Synthesis serves every variant of a module, and each level lays out in its own folder.
TILE_SYNTH := $(BUILD)/$(TILE)/synth.v
TOP_SYNTH := $(TOP_SYNTH_DIR)/synth.v
TILE_DIR := $(BUILD)/$(TILE_LEVEL)
TOP_DIR := $(BUILD)/$(TOP_LEVEL)
LAYOUT_SCRIPTS := flow/common.tcl flow/timing.tcl flow/spare_cells.tcl flow/reset_tree.tcl /opt/signoff/sdc.tcl
SCAN_SCRIPTS := $(sort $(wildcard flow/scan/*.tcl))
CORNERS := slow typ fast
TILE_VIEWS := $(TILE_DIR)/$(TILE).lef $(foreach corner,$(CORNERS),$(TILE_DIR)/$(TILE)_$(corner).lib) $(TILE_DIR)/clock_arrival.txt
LAYOUT_SETTINGS = $(place_and_route_version) $(CTS_ARGS)

# $(call layout_stage_rules,DIR,STAGE,SCRIPT,INPUT,OUTPUT,OTHER_INPUTS,ENVIRONMENT)
define layout_stage_rules
$(1)/$(2).key: $(4) FORCE
	$$(call content_key,$(3) $(4) $(6),$$(LAYOUT_SETTINGS) $(7))

$(1)/$(5): $(1)/$(2).key
	$$(call place_and_route,$(3),$(1),$(2),$(7))
endef

# Tile stages
TILE_STAGE_INPUTS := $(LAYOUT_SCRIPTS) $(TILE_SDC) $(SCAN_SCRIPTS)
TILE_ENVIRONMENT := $(TILE_OUTLINE)
$(eval $(call layout_stage_rules,$(TILE_DIR),floorplan,flow/tile/floorplan.tcl,$(TILE_SYNTH),1_floorplan.odb,$(TILE_STAGE_INPUTS),SYNTH_NETLIST_FILES=$(TILE_SYNTH) $(TILE_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TILE_DIR),pins,flow/tile/pins.tcl,$(TILE_DIR)/1_floorplan.odb,2_pins.odb,$(TILE_STAGE_INPUTS),$(TILE_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TILE_DIR),pdn,flow/tile/pdn.tcl,$(TILE_DIR)/2_pins.odb,3_pdn.odb,$(TILE_STAGE_INPUTS),$(TILE_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TILE_DIR),place,flow/tile/place.tcl,$(TILE_DIR)/3_pdn.odb,4_place.odb,$(TILE_STAGE_INPUTS),$(TILE_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TILE_DIR),cts,flow/tile/cts.tcl,$(TILE_DIR)/4_place.odb,5_cts.odb,$(TILE_STAGE_INPUTS),$(TILE_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TILE_DIR),route,flow/tile/route.tcl,$(TILE_DIR)/5_cts.odb,6_route.odb,$(TILE_STAGE_INPUTS),$(TILE_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TILE_DIR),eco,flow/tile/eco.tcl,$(TILE_DIR)/6_route.odb,7_eco.odb,$(TILE_STAGE_INPUTS),$(TILE_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TILE_DIR),finish,flow/tile/finish.tcl,$(TILE_DIR)/7_eco.odb,final.odb,$(TILE_STAGE_INPUTS),$(TILE_ENVIRONMENT)))

# Tile views, one corner in each session
# With several corners loaded, every view would take the slow clock-to-output. Each session
# reads its corner's extraction. The slow session also writes the abstract.
define tile_view_rules
$(TILE_DIR)/views_$(1).key: $(TILE_DIR)/final.odb $(TILE_DIR)/final_$(1).spef FORCE
	$$(call content_key,flow/tile/views.tcl $(TILE_DIR)/final.odb $(TILE_DIR)/final_$(1).spef $(TILE_STAGE_INPUTS),$$(LAYOUT_SETTINGS) $(1) $(TILE_ENVIRONMENT))

$(TILE_DIR)/$(TILE)_$(1).lib $(2) &: $(TILE_DIR)/views_$(1).key
	$$(call place_and_route,flow/tile/views.tcl,$(TILE_DIR),views_$(1),CORNER=$(1) SPEF_FILE=$(TILE_DIR)/final_$(1).spef $(TILE_ENVIRONMENT))
endef
$(eval $(call tile_view_rules,slow,$(TILE_DIR)/$(TILE).lef $(TILE_DIR)/clock_arrival.txt))
$(eval $(call tile_view_rules,typ))
$(eval $(call tile_view_rules,fast))

# Top stages, with the tile's views
TOP_STAGE_INPUTS := $(LAYOUT_SCRIPTS) $(TOP_SDC) $(SCAN_SCRIPTS) $(TILE_VIEWS)
TOP_ENVIRONMENT := TILE_RESULTS_DIR=$(TILE_DIR) $(TOP_OUTLINE)
$(eval $(call layout_stage_rules,$(TOP_DIR),floorplan,flow/top/floorplan.tcl,$(TOP_SYNTH),1_floorplan.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT) SYNTH_NETLIST_FILES=$(TOP_SYNTH)))
$(eval $(call layout_stage_rules,$(TOP_DIR),pins,flow/top/pins.tcl,$(TOP_DIR)/1_floorplan.odb,2_pins.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TOP_DIR),pdn,flow/top/pdn.tcl,$(TOP_DIR)/2_pins.odb,3_pdn.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TOP_DIR),place,flow/top/place.tcl,$(TOP_DIR)/3_pdn.odb,4_place.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TOP_DIR),cts,flow/top/cts.tcl,$(TOP_DIR)/4_place.odb,5_cts.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TOP_DIR),route,flow/top/route.tcl,$(TOP_DIR)/5_cts.odb,6_route.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TOP_DIR),eco,flow/top/eco.tcl,$(TOP_DIR)/6_route.odb,7_eco.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TOP_DIR),finish,flow/top/finish.tcl,$(TOP_DIR)/7_eco.odb,final.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT)))

# GDS
# The DEF is streamed with the kit's layer map, and the cells' layouts are merged in. The top takes
# the tile's GDS.
GDS_MERGE := flow/gds/merge.py
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
TILE_GDS_INPUTS := $(TILE_DIR)/final.def $(TECH_LEF) $(SC_LEF) $(CELL_GDS)
TOP_GDS_INPUTS := $(TOP_DIR)/final.def $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TILE_DIR)/$(TILE).lef $(CELL_GDS) $(SRAM_GDS) $(TILE_DIR)/final.gds

$(TILE_DIR)/gds.key: $(TILE_GDS_INPUTS) FORCE
	$(call content_key,$(GDS_MERGE) $(TILE_GDS_INPUTS),$(TILE))

$(TILE_DIR)/final.gds: $(TILE_DIR)/gds.key
	$(call stream_gds,$(TILE),$(TILE_DIR)/final.def,$(TECH_LEF) $(SC_LEF),$(CELL_GDS),$@)

$(TOP_DIR)/gds.key: $(TOP_GDS_INPUTS) FORCE
	$(call content_key,$(GDS_MERGE) $(TOP_GDS_INPUTS),$(TOP))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.key
	$(call stream_gds,$(TOP),$(TOP_DIR)/final.def,$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TILE_DIR)/$(TILE).lef,$(CELL_GDS) $(SRAM_GDS) $(TILE_DIR)/final.gds,$@)

# Pictures
$(TILE_DIR)/picture.key: $(TILE_DIR)/final.def FORCE
	$(call content_key,flow/picture.tcl $(TILE_DIR)/final.def,$(TILE))

$(TILE_DIR)/final.png: $(TILE_DIR)/picture.key
	$(call draw_layout,$(TILE_DIR)/final.def,,$@)

$(TOP_DIR)/picture.key: $(TOP_DIR)/final.def FORCE
	$(call content_key,flow/picture.tcl $(TOP_DIR)/final.def $(TILE_DIR)/$(TILE).lef,$(TOP))

$(TOP_DIR)/final.png: $(TOP_DIR)/picture.key
	$(call draw_layout,$(TOP_DIR)/final.def,$(SRAM_LEF) $(TILE_DIR)/$(TILE).lef,$@)

# Stage targets
floorplan-tile: $(TILE_DIR)/3_pdn.odb
place-tile: $(TILE_DIR)/4_place.odb
cts-tile: $(TILE_DIR)/5_cts.odb
route-tile: $(TILE_DIR)/6_route.odb
eco-tile: $(TILE_DIR)/7_eco.odb
finish-tile: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds
views-tile: $(TILE_VIEWS)
picture-tile: $(TILE_DIR)/final.png
layout-tile: finish-tile views-tile picture-tile

floorplan-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb
cts-top: $(TOP_DIR)/5_cts.odb
route-top: $(TOP_DIR)/6_route.odb
eco-top: $(TOP_DIR)/7_eco.odb
finish-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
picture-top: $(TOP_DIR)/final.png
layout-top: finish-top picture-top

# A derivative on release 1.4's tile lays out its top alone, and leaves the tile's views, checks and
# sign-off to release 1.4's design.
TILE_SHARED := $(if $(VARIANT),$(filter $(TILE),$(TILE_LEVEL)))

layout: $(if $(TILE_SHARED),,layout-tile) layout-top

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP) $(TILE_DIR) $(TOP_DIR)

FORCE:

# Checks
# ci runs what continuous integration runs: the model, the unit benches, sign-off's function checks,
# the layout of both levels through routing, sign-off's early checks on the placed layouts, and the
# project's floorplan, flow, equivalence, scan and reset checks on the routed ones, with the proof
# of the routed tile against release 1.3's RTL and every routed level's hashes against its release.
# The two derivatives follow through routing, with their hashes and the SRAM reset check.
SIGNOFF ?= signoff
CHECKS_DIR := $(BUILD)/checks

.PHONY: ci check-model check-units check-function check-early check-floorplan check-flow check-spares check-scan
.PHONY: equiv equiv-tile equiv-top

# The three designs run side by side once synthesis is done: the low-profile derivative from its
# own tile, and the 16 KB derivative once release 1.4's tile has its views.
ci: synth
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(MAKE) ci-h900 > $(CHECKS_DIR)/ci_h900.log 2>&1 & low_profile=$$!; \
	$(MAKE) views-tile || status=1; \
	$(MAKE) ci-16k > $(CHECKS_DIR)/ci_16k.log 2>&1 & pages=$$!; \
	$(MAKE) ci-base || status=1; \
	wait $$low_profile || { echo "ci: the low-profile derivative failed"; status=1; }; \
	wait $$pages || { echo "ci: the 16 KB derivative failed"; status=1; }; \
	echo "ci: low-profile derivative"; cat $(CHECKS_DIR)/ci_h900.log; \
	echo "ci: 16 KB derivative"; cat $(CHECKS_DIR)/ci_16k.log; \
	exit $$status

.PHONY: ci-base ci-h900 ci-16k

ci-base: check-model check-units check-xprop check-function check-reset layout check-early check-floorplan check-flow check-spares equiv \
  equiv-release check-scan check-reset-netlist check-sram-reset check-release

# The low-profile derivative through routing, held to its released routed levels, with the SRAM reset
# check, and sign-off's early checks and the floorplan check on both placed levels
ci-h900:
	$(MAKE) VARIANT=h900 views-tile finish-tile
	$(MAKE) VARIANT=h900 finish-top
	$(MAKE) VARIANT=h900 check-release
	$(MAKE) VARIANT=h900 check-sram-reset
	$(MAKE) VARIANT=h900 FLOORPLAN_STAGE=4_place check-early check-floorplan

# The 16 KB derivative's bench, with the context-store probe and the four-state reset runs, and its
# top with sign-off's early checks and the floorplan check on the placed layout, then through routing,
# held to its released routed level, with the SRAM reset check. Its coverage and mutants run in make
# signoff.
ci-16k:
	$(SIGNOFF) run signoff/$(TOP)_16k.toml --only lock,design,bench --out $(CHECKS_DIR)/function/$(TOP)_16k -j $(THREADS)
	$(MAKE) VARIANT=16k check-probe check-xprop check-reset
	$(MAKE) VARIANT=16k FLOORPLAN_STAGE=4_place check-early check-floorplan
	$(MAKE) VARIANT=16k finish-top
	$(MAKE) VARIANT=16k check-release check-sram-reset

check-model:
	python3 model/test_model.py
	python3 model/fir.py

check-units:
	$(MAKE) -C tests/unit/pe sim
	$(MAKE) -C tests/unit/tile sim
	$(MAKE) -C tests/unit/memory sim
	$(MAKE) -C tests/unit/top sim
	$(MAKE) -C tests/unit/memory_count sim
	$(MAKE) -C tests/unit/loader sim

check-function:
	$(if $(TILE_SHARED),,$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench,mutants --out $(CHECKS_DIR)/function/$(TILE) -j $(THREADS))
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants --out $(CHECKS_DIR)/function/$(TOP_LEVEL) -j $(THREADS)

# Sign-off's function checks of the patched RTL and bench of the ECO
.PHONY: check-function-eco

check-function-eco: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(CHECKS_DIR)/function/$(TOP)_eco -j $(THREADS)

check-early: $(TILE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(if $(TILE_SHARED),,$(SIGNOFF) run signoff/$(TILE_LEVEL).toml --early $(TILE_DIR)/4_place.def --out $(CHECKS_DIR)/early/$(TILE_LEVEL) -j $(THREADS))
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --early $(TOP_DIR)/4_place.def --out $(CHECKS_DIR)/early/$(TOP_LEVEL) -j $(THREADS)

# The outline goals come from each level's limits.
FLOORPLAN_STAGE ?= 7_eco

check-floorplan: $(TILE_DIR)/$(FLOORPLAN_STAGE).odb $(TOP_DIR)/$(FLOORPLAN_STAGE).odb
	$(if $(TILE_SHARED),,python3 scripts/check_floorplan.py tile $(TILE_DIR)/$(FLOORPLAN_STAGE).def --limits signoff/$(TILE_LEVEL).limits.toml)
	python3 scripts/check_floorplan.py top $(TOP_DIR)/$(FLOORPLAN_STAGE).def --tile-lef $(TILE_DIR)/$(TILE).lef \
	  --limits signoff/$(TOP_LEVEL).limits.toml

# Spare-cell groups of both routed levels: the mix, the ties, the count, the area and the reach
# The derivative's levels are held to the metal-only stage's reach cell by cell.
SPARE_GROUPS_$(TILE) := 30
SPARE_GROUPS_$(TOP) := 36
# The rows east of tile 5 are narrower than a group, and their tie cells, which hold tile 5's
# unused east inputs at 0, are listed with their distance instead.
SPARE_GROUPS_$(TILE)_h900 := 30
SPARE_GROUPS_$(TOP)_h900 := 37
SPARE_CHECK_$(TILE)_h900 = --max-distance $(SPARE_REACH_UM)
SPARE_CHECK_$(TOP)_h900 = --max-distance $(SPARE_REACH_UM) \
  --list-ties-east-of-blocks 'holds an unused east input of tile 5 at a constant, which no change of function reaches'

SPARE_GROUPS_$(TOP)_16k := 50
SPARE_CHECK_$(TOP)_16k = $(SPARE_CHECK_$(TOP)_h900)

check-spares: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(if $(TILE_SHARED),,python3 scripts/spare_cells.py $(TILE_DIR)/final.def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  --min-groups $(SPARE_GROUPS_$(TILE_LEVEL)) $(SPARE_CHECK_$(TILE_LEVEL)))
	python3 scripts/spare_cells.py $(TOP_DIR)/final.def --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) \
	  --lef $(TILE_DIR)/$(TILE).lef --min-groups $(SPARE_GROUPS_$(TOP_LEVEL)) $(SPARE_CHECK_$(TOP_LEVEL))

check-flow: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(if $(TILE_SHARED),,python3 scripts/check_flow.py $(TILE_LEVEL) $(TILE_DIR)/reports)
	python3 scripts/check_flow.py $(TOP_LEVEL) $(TOP_DIR)/reports

# Scan shift through every chain, the tile's alone and the top's with all six tiles
check-scan: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(if $(TILE_SHARED),,python3 scripts/scan_shift/scan_shift.py --netlist $(TILE_DIR)/final.v --chains $(TILE_DIR)/scan_chains.json \
	  --expect 0,1,2,3 --build $(CHECKS_DIR)/scan/$(TILE_LEVEL))
	python3 scripts/scan_shift/scan_shift.py --netlist $(TOP_DIR)/final.v --chains $(TOP_DIR)/scan_chains.json \
	  --macro-netlist $(TILE_DIR)/final.v --tile-chains $(TILE_DIR)/scan_chains.json \
	  --expect 0,1,2,3,4,5,6 --build $(CHECKS_DIR)/scan/$(TOP_LEVEL)

# Equivalence of the last netlist of the flow with the RTL
equiv: $(if $(TILE_SHARED),,equiv-tile) equiv-top

equiv-tile: $(TILE_DIR)/final.odb
	$(call prove_equivalence,$(TILE),$(TILE_RTL),$(TILE_DIR)/final.v,$(TILE_LIBS),$(TILE_BLACKBOXES),$(BUILD)/equiv/$(TILE_LEVEL),$(dir $(TILE_SYNTH))stages)

equiv-top: EQUIVALENCE_DEFINES = $(TOP_DEFINES)
equiv-top: $(TOP_DIR)/final.odb
	$(call prove_equivalence,$(TOP),$(TOP_RTL),$(TOP_DIR)/final.v,$(TOP_LIBS),$(TOP_BLACKBOXES),$(BUILD)/equiv/$(TOP_LEVEL),$(dir $(TOP_SYNTH))stages)

# Equivalence of the routed tile with release 1.3's RTL
# Release 1.4 changed the tile's RTL for speed alone, so its routed netlist must equal release 1.3's
# RTL in mission mode. That RTL is release 1.3's commit with its ECO patch applied. Registers are
# matched freely, since the multiplier's stage registers now hold the rounding half. The top has
# changed in function since, and is proved against its own RTL alone.
.PHONY: equiv-release
RELEASE_1_3_COMMIT := 64ca679
RELEASE_1_3_DIR := $(BUILD)/release_1_3

$(RELEASE_1_3_DIR)/applied:
	rm -rf $(RELEASE_1_3_DIR)
	mkdir -p $(RELEASE_1_3_DIR)
	git archive $(RELEASE_1_3_COMMIT) rtl eco | tar -x -C $(RELEASE_1_3_DIR)
	patch -p1 -s -d $(RELEASE_1_3_DIR) < $(RELEASE_1_3_DIR)/eco/rtl.patch
	@touch $@

equiv-release: EQUIVALENCE_JOB = tools/equivalence/$(1)_release.yaml
equiv-release: $(RELEASE_1_3_DIR)/applied $(TILE_DIR)/final.odb
	$(call prove_equivalence,$(TILE),$(TILE_RTL:rtl/%=$(RELEASE_1_3_DIR)/rtl/%),$(TILE_DIR)/final.v,$(TILE_LIBS),$(TILE_BLACKBOXES),$(BUILD)/equiv/release_1_3/$(TILE))

# Sign-off
# Each design's levels from their sources to GDS and their hand-off views, then the sign-off command
# on each level with the release bars, and the project's own checks on each. The antenna deck runs
# beside the sign-off runs, since it takes longest. Release 1.4's tile is laid out first, because
# the 16 KB top reads it. Each step runs even when an earlier one fails; the target fails at the end.
.PHONY: signoff signoff-design pictures
SIGNOFF_FLAGS ?= --release

signoff: synth
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(TILE_SIGNOFF_MARK)
	@status=0; pids=; \
	$(MAKE) signoff-design VARIANT=h900 > $(CHECKS_DIR)/signoff_h900.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) layout-tile handoff-tile || status=1; \
	{ $(MAKE) VARIANT=16k layout handoff && $(MAKE) wait-tile-signoff && $(MAKE) VARIANT=16k signoff-design; } \
	  > $(CHECKS_DIR)/signoff_16k.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) signoff-design TILE_SIGNOFF_DONE=$(TILE_SIGNOFF_MARK) || status=1; \
	$(MAKE) check-release || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(MAKE) VARIANT=h900 check-release || status=1; \
	$(MAKE) VARIANT=16k check-release || status=1; \
	for variant in $(VARIANTS); do echo "signoff: design $$variant"; cat $(CHECKS_DIR)/signoff_$$variant.log; done; \
	exit $$status

# The 16 KB top's levels check reads the sign-off report of release 1.4's tile, so its sign-off
# waits until that run has written it.
TILE_SIGNOFF_MARK := $(CHECKS_DIR)/tile_signoff.done
.PHONY: wait-tile-signoff handoff-tile

wait-tile-signoff:
	@for second in $$(seq 0 30 10800); do [ -e $(TILE_SIGNOFF_MARK) ] && break; sleep 30; done
	@test -e $(TILE_SIGNOFF_MARK) || { echo "signoff: no sign-off run of $(TILE) after three hours"; exit 1; }
	@echo "signoff: $(TILE) signed off with status $$(cat $(TILE_SIGNOFF_MARK))"

# One design, VARIANT's
# The checks that follow from the RTL alone and the proof against release 1.3's RTL run with
# release 1.4's design only.
SIGNOFF_RTL_CHECKS = $(if $(VARIANT),$(if $(TOP_DEFINES),check-xprop check-probe),equiv-release check-xprop)

signoff-design: layout handoff
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(MAKE) check-antenna > $(CHECKS_DIR)/antenna_$(TOP_LEVEL).log 2>&1 & antenna=$$!; \
	$(if $(TILE_SHARED),,$(SIGNOFF) run signoff/$(TILE_LEVEL).toml $(SIGNOFF_FLAGS) -j $(THREADS) || status=1;) \
	$(if $(TILE_SIGNOFF_DONE),echo $$status > $(TILE_SIGNOFF_DONE);) \
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	$(MAKE) -k check-floorplan check-flow check-spares check-scan equiv $(SIGNOFF_RTL_CHECKS) check-levels \
	  check-xprop-netlist check-current check-reset check-reset-netlist check-sram-reset || status=1; \
	wait $$antenna || status=1; \
	cat $(CHECKS_DIR)/antenna_$(TOP_LEVEL).log; \
	exit $$status

# A design's routed levels against the released ones, and release 1.7's synthesized 8 KB top,
# which the derivatives' RTL options must leave unchanged. The levels are built by earlier make
# calls, so a missing file fails here.
.PHONY: check-release

check-release:
	$(if $(TOP_DEFINES),,cd $(TOP_SYNTH_DIR) && sha256sum --strict -c $(abspath $(RELEASE_DIR)/$(TOP)/synth.sha256))
	$(if $(TILE_SHARED),,cd $(TILE_DIR) && sha256sum --strict -c $(abspath $(TILE_RELEASE_DIR)/$(TILE_LEVEL)/routed.sha256))
	cd $(TOP_DIR) && sha256sum --strict -c $(abspath $(RELEASE_DIR)/$(TOP_LEVEL)/routed.sha256)

# Reach of the core reset's assertion in the top's synthesized and routed netlists
.PHONY: check-reset check-reset-netlist
RESET_CHECK_LIBS := $(SLOW_LIB) $(SRAM_SLOW_LIB)
reset_check = RESET_NETLIST=$(1) RESET_TOP=$(TOP) RESET_PORT=rst_n RESET_LIBS='$(RESET_CHECK_LIBS)' \
  sta -no_splash -exit scripts/reset_assertion.tcl 2>&1 | grep -v '^Warning' | tee $(2)

check-reset: $(TOP_SYNTH)
	@mkdir -p $(CHECKS_DIR)/reset
	$(call reset_check,$(TOP_SYNTH),$(CHECKS_DIR)/reset/$(TOP_LEVEL)_synth.txt)

check-reset-netlist: $(TOP_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)/reset
	$(call reset_check,$(TOP_DIR)/final.v,$(CHECKS_DIR)/reset/$(TOP_LEVEL)_final.txt)

# Targets that sign-off does not measure across the hierarchy: flat timing of the top with the six
# extracted tiles at each corner in a session of its own, core-clock skew, hold-buffer area and
# the routes between tiles
.PHONY: check-levels extract

# Corner extraction of both levels from the routed DEF, one corner in each session
# The scaling of a corner stays in the database, so no session writes two corners. The key waits
# for the finish stage, which writes the DEF beside the database.
EXTRACT_CORNERS := slow typ fast
extraction_version = $(shell $(OPENROAD) -version)
EXTRACTIONS := $(foreach dir,$(TILE_DIR) $(TOP_DIR),$(foreach corner,$(EXTRACT_CORNERS),$(dir)/final_$(corner).spef))

# $(call extraction_rules,DIR,CORNER,LEFS)
define extraction_rules
$(1)/extract_$(2).key: $(1)/final.odb FORCE
	$$(call content_key,scripts/extract_corners.tcl $(1)/final.def $(TECH_LEF) $(SC_LEF) $(3) $(PLATFORM_DIR)/rcx_patterns.rules,$$(extraction_version) $(2))

$(1)/final_$(2).spef: $(1)/extract_$(2).key
	@mkdir -p $(1)/logs
	@echo "extraction: $(2) corner of $$(notdir $(1))"
	@EXTRACT_CORNER=$(2) EXTRACT_DEF=$(1)/final.def EXTRACT_LEFS='$(3)' EXTRACT_SPEF=$$@ \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/extract_corners.tcl > $(1)/logs/extract_$(2).log 2>&1 \
	  || { tail -n 20 $(1)/logs/extract_$(2).log; exit 1; }
	@tail -n 1 $(1)/logs/extract_$(2).log
endef
$(foreach corner,$(EXTRACT_CORNERS),$(eval $(call extraction_rules,$(TILE_DIR),$(corner))))
$(foreach corner,$(EXTRACT_CORNERS),$(eval $(call extraction_rules,$(TOP_DIR),$(corner),$(SRAM_LEF) $(TILE_DIR)/$(TILE).lef)))

extract: $(EXTRACTIONS)

# Flat timing and skew, with the slow extractions at the slow corner and the fast ones at the fast
# The derivative's reports go beside its top.
LEVELS_FLAT := FLAT_BUILD_DIR=$(BUILD) FLAT_TILE_DIR=$(TILE_DIR) FLAT_TOP_DIR=$(TOP_DIR)

check-levels: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb $(filter %_slow.spef %_fast.spef,$(EXTRACTIONS))
	$(LEVELS_FLAT) FLAT_CORNER=slow sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
	$(LEVELS_FLAT) FLAT_CORNER=fast sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
	$(LEVELS_FLAT) FLAT_CORNER=slow sta -no_splash -threads $(THREADS) -exit scripts/clock_skew.tcl
	$(LEVELS_FLAT) FLAT_CORNER=fast sta -no_splash -threads $(THREADS) -exit scripts/clock_skew.tcl
	python3 scripts/hold_buffer_area.py --def $(TILE_LEVEL)=$(TILE_DIR)/final.def --def $(TOP_LEVEL)=$(TOP_DIR)/final.def
	python3 scripts/tile_channel_routes.py --top-def $(TOP_DIR)/final.def --tile-lef $(TILE_DIR)/$(TILE).lef

# SRAM pins and the output FIFO entries' gate enables through a core reset's entry, on the flat
# routed top with both levels' extractions, each corner in a session of its own
.PHONY: check-sram-reset
SRAM_RESET_DIR = $(CHECKS_DIR)/sram_reset/$(TOP_LEVEL)

check-sram-reset: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb $(filter %_slow.spef %_fast.spef,$(EXTRACTIONS))
	@mkdir -p $(SRAM_RESET_DIR)
	$(LEVELS_FLAT) FLAT_CORNER=slow SRAM_RESET_REPORT_DIR=$(SRAM_RESET_DIR) \
	  sta -no_splash -threads $(THREADS) -exit scripts/sram_reset_timing.tcl 2>&1 | grep -v '^Warning' > $(SRAM_RESET_DIR)/slow.log; \
	  status=$$?; tail -n 25 $(SRAM_RESET_DIR)/slow.log; exit $$status
	$(LEVELS_FLAT) FLAT_CORNER=fast SRAM_RESET_REPORT_DIR=$(SRAM_RESET_DIR) \
	  sta -no_splash -threads $(THREADS) -exit scripts/sram_reset_timing.tcl 2>&1 | grep -v '^Warning' > $(SRAM_RESET_DIR)/fast.log; \
	  status=$$?; tail -n 25 $(SRAM_RESET_DIR)/fast.log; exit $$status

# DC current density of both grids, from the currents of sign-off's IR-drop runs
.PHONY: check-current

check-current:
	$(if $(TILE_SHARED),,python3 scripts/current_density.py $(BUILD)/signoff/$(TILE_LEVEL) $(TILE_DIR)/final.def $(TECH_LEF) --lef $(SC_LEF))
	python3 scripts/current_density.py $(BUILD)/signoff/$(TOP_LEVEL) $(TOP_DIR)/final.def $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF) --lef $(TILE_DIR)/$(TILE).lef

# Antenna ratios in the GDS of each level, with a stricter copy of the kit's deck
# The tile's abstract carries no antenna figures, so the router's own check misses the nets that
# cross its edge. The deck runs on one core for most of its time, about 7 minutes on the tile and 21
# on the top.
.PHONY: check-antenna
ANTENNA_THREADS := 4

check-antenna: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds
	$(if $(TILE_SHARED),,python3 scripts/check_antenna.py $(TILE_DIR)/final.gds $(TILE) --out $(CHECKS_DIR)/antenna/$(TILE_LEVEL) \
	  --threads $(ANTENNA_THREADS))
	python3 scripts/check_antenna.py $(TOP_DIR)/final.gds $(TOP) --out $(CHECKS_DIR)/antenna/$(TOP_LEVEL) --threads $(ANTENNA_THREADS)

# Pictures for the documents, drawn from the routed layouts
# The west region of the top is drawn on its own as well, at a scale where the SRAMs, their
# channels and the crossbar strip can be told apart.
WEST_PICTURE_AREA = 0 0 $(shell awk '$$2 == "u_tile_0" && $$3 == "$(TILE)" { print $$7 / 1000 + 20; exit }' $(TOP_DIR)/final.def 2>/dev/null) 1206

$(TOP_DIR)/west.png: $(TOP_DIR)/picture.key
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_LEFS='$(SRAM_LEF) $(TILE_DIR)/$(TILE).lef' PICTURE_PNG=$@ \
	  PICTURE_AREA='$(WEST_PICTURE_AREA)' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(TOP_DIR)/logs/west_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/west_picture.log; exit 1; }

pictures: $(TILE_DIR)/final.png $(TOP_DIR)/final.png $(TOP_DIR)/west.png
	convert $(TOP_DIR)/final.png -resize 1200x doc/images/$(TOP_LEVEL).png
	convert $(TOP_DIR)/west.png -resize 1200x -colors 64 PNG8:doc/images/$(TOP_LEVEL)_west.png
	$(if $(TILE_SHARED),,convert $(TILE_DIR)/final.png -resize 400x doc/images/$(TILE_LEVEL).png)

# Hand-off
# Every view comes from the routed database of its level. Each Liberty is written in a session of
# its own with that corner's parasitics, and the slow session also writes the abstract and both
# netlists. A session for each mode writes the constraints as the timer resolved them. The checks
# compare the abstract with the GDS, each Liberty with the flow's timing of the level at that
# corner, and the LVS netlist with the functional one, before the manifest is written. The views of
# an ECO's top follow from the ECO database (handoff-eco below).
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_SCRIPTS := scripts/handoff_setup.tcl flow/common.tcl /opt/signoff/sdc.tcl
HANDOFF_LEVELS ?= $(if $(TILE_SHARED),,$(TILE_LEVEL)) $(TOP_LEVEL)
MODES := func shift
RELEASE_DIR ?= $(TOP_RELEASE_DIR)
TILE_RELEASE_DIR ?= $(or $(TILE_RELEASE_DIR_$(VARIANT)),$(TILE_RELEASE_DIR_BASE))
release_dir = $(if $(filter $(TILE_LEVEL),$(1)),$(TILE_RELEASE_DIR),$(RELEASE_DIR))

# Module of a level, whose name the views carry inside
level_module = $(if $(filter $(TILE_LEVEL),$(1)),$(TILE),$(TOP))

# Liberty of the cells, the SRAM and the tile at each corner
CELL_LIB_slow := $(SLOW_LIB)
CELL_LIB_typ := $(TYP_LIB)
CELL_LIB_fast := $(FAST_LIB)
SRAM_LIB_slow := $(SRAM_SLOW_LIB)
SRAM_LIB_typ := $(SRAM_TYP_LIB)
SRAM_LIB_fast := $(SRAM_FAST_LIB)
handoff_libs_$(TILE_LEVEL) = $(CELL_LIB_$(1))
handoff_libs_$(TOP_LEVEL) = $(CELL_LIB_$(1)) $(SRAM_LIB_$(1)) $(HANDOFF_TILE_DIR)/$(TILE_LEVEL)_$(1).lib

# Routed database of each level, and the tile's views that the top reads
HANDOFF_SOURCE_$(TILE_LEVEL) ?= $(TILE_DIR)
HANDOFF_SOURCE_$(TOP_LEVEL) ?= $(TOP_DIR)
HANDOFF_TILE_DIR ?= $(HANDOFF_DIR)/$(TILE_LEVEL)

# Parasitics of a level at an extraction corner: maximum RC at slow, nominal at typical, minimum RC at fast
handoff_spef = $(HANDOFF_SOURCE_$(1))/final_$(2).spef

# Boundary arcs that the Liberty check compares with the flow's timing
HANDOFF_ARCS_$(TILE_LEVEL) := output:clk:mesh_e_out[0] input:clk:mesh_w_in[0] through:lsu_req_e_in[0]
HANDOFF_ARCS_$(TOP_LEVEL) := output:fabric_clk:m_axis_tdata[0] input:fabric_clk:s_axis_tdata[0] input:clk:scan_in[0]

# Files of each level
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _lvs.v $(CORNERS:%=_%.lib) $(CORNERS:%=_%.spef) \
  $(MODES:%=_%.sdc) _pins.csv)
release_views = $(addprefix $(2)/$(1)/$(1),.lef $(CORNERS:%=_%.lib) $(MODES:%=_%.sdc) _pins.csv)
handoff_results = $(addprefix $(HANDOFF_CHECKS)/$(1)/,lef_gds.txt netlists.txt $(CORNERS:%=liberty_%.txt))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
HANDOFF_RESULTS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_results,$(level)))

# $(call handoff_session,LEVEL,CORNER) gives the environment of a hand-off session.
handoff_session = DESIGN=$(1) CORNER=$(2) SDC_FILE=constraints/$(call level_module,$(1)).sdc LAYOUT_DB=$(HANDOFF_SOURCE_$(1))/final.odb $(VARIANT:%=OUTLINE=%) \
  SPEF_FILE=$(call handoff_spef,$(1),$(2)) LIBERTY_FILES='$(call handoff_libs_$(1),$(2))'
handoff_inputs = $(HANDOFF_SCRIPTS) constraints/$(call level_module,$(1)).sdc $(HANDOFF_SOURCE_$(1))/final.odb $(call handoff_spef,$(1),$(2)) \
  $(call handoff_libs_$(1),$(2))

# $(call handoff_level_rules,LEVEL,SETTINGS,BLOCK_NETLISTS), where SETTINGS names the level in
# flow/settings.mk and the netlists give the ports of its black boxes
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_pins.csv: $(HANDOFF_SOURCE_$(1))/final.odb scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $(HANDOFF_SOURCE_$(1))/final.def $$@

$(HANDOFF_CHECKS)/$(1)/lef_gds.txt: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).gds scripts/check_lef_gds.py
	@mkdir -p $$(@D)
	$(KLAYOUT_PYTHON) scripts/check_lef_gds.py $$(wordlist 1,2,$$^) --map $(PLATFORM_DIR)/sg13g2.map | tee $$@

# The LVS netlist is proved without its supply connections, which the logic does not read.
$(HANDOFF_CHECKS)/$(1)/netlists.txt: EQUIVALENCE_REMOVED_PORTS :=
$(HANDOFF_CHECKS)/$(1)/netlists.txt: $(HANDOFF_DIR)/$(1)/$(1).v $(3) $(HANDOFF_DIR)/$(1)/$(1)_lvs.v scripts/strip_supplies.py
	@mkdir -p $(HANDOFF_CHECKS)/$(1)/netlist
	python3 scripts/strip_supplies.py $(HANDOFF_DIR)/$(1)/$(1)_lvs.v $(HANDOFF_CHECKS)/$(1)/netlist/$(1)_lvs.v
	ln -sfn $(abspath $(dir $($(2)_SYNTH))stages) $(HANDOFF_CHECKS)/$(1)/netlist/stages
	$$(call prove_equivalence,$($(2)),$(HANDOFF_DIR)/$(1)/$(1).v $(3),$(HANDOFF_CHECKS)/$(1)/netlist/$(1)_lvs.v,$$($(2)_LIBS),$$($(2)_BLACKBOXES),$(HANDOFF_CHECKS)/$(1)/equiv) | tee $$@
endef

# $(call handoff_corner_rules,LEVEL,CORNER)
define handoff_corner_rules
$(HANDOFF_DIR)/$(1)/views_$(2).key: $(call handoff_inputs,$(1),$(2)) FORCE
	$$(call content_key,scripts/write_views.tcl $(call handoff_inputs,$(1),$(2)),$$(place_and_route_version) $(1) $(2))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(if $(filter slow,$(2)),$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef .v _lvs.v)) &: $(HANDOFF_DIR)/$(1)/views_$(2).key
	$$(call place_and_route,scripts/write_views.tcl,$(HANDOFF_DIR)/$(1),views_$(2),$(call handoff_session,$(1),$(2)))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(call handoff_spef,$(1),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_CHECKS)/$(1)/arcs_$(2).txt: $(HANDOFF_DIR)/$(1)/views_$(2).key scripts/boundary_timing.tcl
	$$(call place_and_route,scripts/boundary_timing.tcl,$(HANDOFF_CHECKS)/$(1),arcs_$(2),ARCS='$(HANDOFF_ARCS_$(1))' ARCS_FILE=$$@ $(call handoff_session,$(1),$(2)))

$(HANDOFF_CHECKS)/$(1)/liberty_$(2).txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_CHECKS)/$(1)/arcs_$(2).txt scripts/check_liberty.py scripts/liberty.py
	python3 scripts/check_liberty.py $$(wordlist 1,2,$$^) | tee $$@
endef

# $(call handoff_mode_rules,LEVEL,MODE) resolves the constraints at the slow corner.
define handoff_mode_rules
$(HANDOFF_DIR)/$(1)/sdc_$(2).key: $(call handoff_inputs,$(1),slow) FORCE
	$$(call content_key,scripts/write_mode_sdc.tcl $(call handoff_inputs,$(1),slow),$$(place_and_route_version) $(1) $(2))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DIR)/$(1)/sdc_$(2).key
	$$(call place_and_route,scripts/write_mode_sdc.tcl,$(HANDOFF_DIR)/$(1),sdc_$(2),MODE=$(2) $(call handoff_session,$(1),slow))
endef

$(eval $(call handoff_level_rules,$(TILE_LEVEL),TILE))
$(eval $(call handoff_level_rules,$(TOP_LEVEL),TOP,$(HANDOFF_TILE_DIR)/$(TILE_LEVEL).v))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_mode_rules,$(level),$(mode)))))

# Manifest of the views, for the release notes
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest$(VARIANT:%=_%).txt

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)
	@echo "# bytes sha256 file" > $@.next
	@cd $(HANDOFF_DIR) && for file in $(HANDOFF_VIEWS:$(HANDOFF_DIR)/%=%); do \
	  echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file"; done >> $(notdir $@).next
	@mv $@.next $@
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $@"

.PHONY: handoff handoff-views release-views copy-views

# The views of both levels, with their pins and pin order held to the reference release's
handoff: handoff-views check-same-pins

handoff-views: $(HANDOFF_MANIFEST)

# The tile's views alone, which the 16 KB top reads
handoff-tile: $(call handoff_views,$(TILE_LEVEL)) $(call handoff_results,$(TILE_LEVEL))

# Pins and pin order of each level against release 1.3's views, whose tile is release 1.2's
# The derivative's levels keep release 1.4's names, order and edges on their own outline, so
# only those are compared, with the tile's east and west pins at matching offsets.
.PHONY: check-same-pins
SAME_PINS_REFERENCE_$(TILE) := release/v1.2/$(TILE)/$(TILE)
SAME_PINS_REFERENCE_$(TOP) := release/v1.3/$(TOP)/$(TOP)
SAME_PINS_REFERENCE_$(TILE)_h900 := release/v1.4/$(TILE)/$(TILE)
SAME_PINS_REFERENCE_$(TOP)_h900 := release/v1.4/$(TOP)/$(TOP)
SAME_PINS_MODE_$(TILE)_h900 := --order-only
SAME_PINS_MODE_$(TOP)_h900 := --order-only
SAME_PINS_REFERENCE_$(TOP)_16k := release/v1.4/$(TOP)/$(TOP)
SAME_PINS_MODE_$(TOP)_16k := --order-only

check-same-pins: handoff-views
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/check_same_pins.py $(SAME_PINS_MODE_$(level)) $(SAME_PINS_REFERENCE_$(level)).lef \
	  $(HANDOFF_DIR)/$(level)/$(level).lef $(SAME_PINS_REFERENCE_$(level))_pins.csv $(HANDOFF_DIR)/$(level)/$(level)_pins.csv \
	  | tee $(HANDOFF_CHECKS)/$(level)/same_pins.txt &&) true

# Copy the text views that an integrator reads into the repository, with the sums of the routed
# levels that a later ECO starts from
release-views: copy-views
	$(if $(TILE_SHARED),,cd $(TILE_DIR) && sha256sum final.def final.v > $(abspath $(TILE_RELEASE_DIR))/$(TILE_LEVEL)/routed.sha256)
	cd $(TOP_DIR) && sha256sum final.def final.v > $(abspath $(RELEASE_DIR))/$(TOP_LEVEL)/routed.sha256
	$(if $(TOP_DEFINES),,cd $(TOP_SYNTH_DIR) && sha256sum synth.v > $(abspath $(RELEASE_DIR))/$(TOP)/synth.sha256)

copy-views: handoff-views
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(call release_dir,$(level))/$(level) && \
	  cp $(call release_views,$(level),$(HANDOFF_DIR)) $(call release_dir,$(level))/$(level)/ &&) true

# Four-state simulation of the resets: every control output must be known after each reset
.PHONY: check-xprop

SIMULATION_DEFINES = $(TOP_DEFINES)
XPROP_DIR := $(CHECKS_DIR)/xprop$(VARIANT:%=_%)

# The 16 KB top's core reset run also takes its resident slots through both resets.
comma := ,
XPROP_CORE_RUN := $(if $(filter KIESERITE_REUSE=1,$(TOP_DEFINES)),core_reset$(comma)resident_reset,core_reset)

check-xprop:
	$(call simulate_four_state,kieserite_tb,tb/files.f,+test=$(XPROP_CORE_RUN),$(XPROP_DIR)/core_reset)
	$(call simulate_four_state,kieserite_tb,tb/files.f,+test=fabric_reset,$(XPROP_DIR)/fabric_reset)

# Context-store probe of the resident slots
# Sign-off's bench sees only the ports, so every run of the design's bench runs again with the
# probe, which compares each tile's context store with the slot's words at every START that
# skipped its load.
.PHONY: check-probe

# Each run is a list of tests, joined here by + since make splits its arguments at commas.
BENCH_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(arg.replace("+test=", "").replace(",", "+") for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(TOP_DESIGN))
PROBE_DIR := $(CHECKS_DIR)/probe$(VARIANT:%=_%)
probe_name = $(subst +,-,$(1))

define probe_rule
.PHONY: probe-$(call probe_name,$(1))
probe-$(call probe_name,$(1)): SIMULATION_DEFINES = $(TOP_DEFINES) KIESERITE_PROBE=1
probe-$(call probe_name,$(1)):
	$$(call simulate_four_state,kieserite_tb,tb/files.f,+test=$(subst +,$$(comma),$(1)),$(PROBE_DIR)/$(call probe_name,$(1)))
endef
$(foreach run,$(BENCH_RUNS),$(eval $(call probe_rule,$(run))))

check-probe: $(foreach run,$(BENCH_RUNS),probe-$(call probe_name,$(run)))
	@grep -h 'context store probe' $(PROBE_DIR)/*/sim.log

# ECO on a routed top
# A fix after a release is a patch of the RTL and the testbench in eco/, applied to a copy of them
# under the build folder, and a script on the release's routed top. ECO_START_DIR names the routed
# top that the ECO starts from, with its netlist, DEF, chains and extraction at both corners; by
# default it is this checkout's own, which is release 1.4's. The ECO has its own sign-off
# configuration, ECO_CONFIG, with the [frozen] table of the change.
ECO_START_DIR ?= $(TOP_DIR)
ECO_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_DIR)/sources.key: FORCE
	$(call content_key,$(ECO_PATCHES) $(ECO_BASE_FILES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_DIR)/sources.key
	$(if $(ECO_PATCHES),,$(error no patch in eco/, so there is no ECO to build))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(patch) &&) true
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@touch $@

# Synthesis of the patched top, the netlist that the change is computed from
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_TOP_RTL := $(TOP_RTL:rtl/%=$(ECO_SRC)/rtl/%)

.PHONY: eco-synth eco-patch eco-layout

eco-synth: $(ECO_TOP_DIR)/synth.v

$(ECO_TOP_DIR)/synth.key: $(ECO_SRC)/applied FORCE
	$(call content_key,$(ECO_TOP_RTL) $(TOP_SDC) $(SYNTHESIS_SCRIPTS) $(TOP_LIBS) $(TOP_LEFS),$(synthesis_version) $(TOP) $(ECO_TOP_RTL) $(TOP_BLACKBOXES) $(TOP_RESETS) $(DONT_USE_CELLS))

$(ECO_TOP_DIR)/synth.v: $(ECO_TOP_DIR)/synth.key
	$(call synthesize,$(TOP),$(ECO_TOP_RTL),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP_BLACKBOXES),$(TOP_RESETS),$(@D))

# Change onto the spare cells
# The changed registers' inputs are written as functions of the layout's nets, synthesized onto the
# spare groups' cell types alone, and given spare cells by place within reach of those registers.
SPARE_ECO := scripts/spare_eco.py scripts/eco_patch.py scripts/liberty.py scripts/layout_reader.py
SPARE_REACH_UM := 250

eco-patch: $(ECO_TOP_DIR)/patch.tcl

# The start must be the release's routed top, whose DEF and netlist the release run recorded
ECO_START_SUMS ?= $(RELEASE_DIR)/$(TOP)/routed.sha256

$(ECO_TOP_DIR)/start.txt: $(ECO_START_DIR)/final.odb $(ECO_START_SUMS)
	@mkdir -p $(@D)
	cd $(ECO_START_DIR) && sha256sum --strict -c $(abspath $(ECO_START_SUMS)) | tee $(abspath $@)

$(ECO_TOP_DIR)/cone.key: $(ECO_TOP_DIR)/start.txt $(ECO_TOP_DIR)/synth.v FORCE
	$(call content_key,$(SPARE_ECO) $(ECO_START_DIR)/final.v $(ECO_START_DIR)/final.def $(ECO_TOP_DIR)/synth.v $(SLOW_LIB) $(SRAM_LEF) $(TILE_DIR)/$(TILE).lef,cone)

$(ECO_TOP_DIR)/cone.v $(ECO_TOP_DIR)/cone.json &: $(ECO_TOP_DIR)/cone.key
	python3 scripts/spare_eco.py cone --old $(ECO_START_DIR)/final.v --new $(ECO_TOP_DIR)/synth.v --lib $(SLOW_LIB) \
	  --macro-lef $(SRAM_LEF) --macro-lef $(TILE_DIR)/$(TILE).lef --ignore-port 'scan_out*' \
	  --out-verilog $(ECO_TOP_DIR)/cone.v --out-json $(ECO_TOP_DIR)/cone.json

$(ECO_TOP_DIR)/spare_slow.lib: $(ECO_START_DIR)/final.odb $(SPARE_ECO) $(SLOW_LIB)
	python3 scripts/spare_eco.py library --lib $(SLOW_LIB) --def $(ECO_START_DIR)/final.def --out $@

$(ECO_TOP_DIR)/cone_mapped.v: $(ECO_TOP_DIR)/cone.v $(ECO_TOP_DIR)/spare_slow.lib
	$(call map_onto_cells,eco_cone,$(ECO_TOP_DIR)/cone.v,$(ECO_TOP_DIR)/spare_slow.lib,$@)

$(ECO_TOP_DIR)/patch.tcl $(ECO_TOP_DIR)/patch.json &: $(ECO_TOP_DIR)/cone_mapped.v $(ECO_TOP_DIR)/cone.json $(SPARE_ECO)
	python3 scripts/spare_eco.py assign --def $(ECO_START_DIR)/final.def --lib $(SLOW_LIB) --lef $(SC_LEF) \
	  --cone $(ECO_TOP_DIR)/cone.json --mapped $(ECO_TOP_DIR)/cone_mapped.v --reach $(SPARE_REACH_UM) \
	  --out-tcl $(ECO_TOP_DIR)/patch.tcl --out-json $(ECO_TOP_DIR)/patch.json

# Metal-only stage on the routed top, then the top's own finish stage
# The stage routes on ECO_ROUTING_LAYERS alone, and only ECO_CHANGED_LAYERS may differ from the start;
# the sign-off configuration freezes every layer above them. The scan chains are the start's, since no
# flop changes.
ECO_ROUTING_LAYERS := Metal1 Metal2 Metal3
ECO_CHANGED_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
ECO_ENVIRONMENT := TILE_RESULTS_DIR=$(TILE_DIR) START_DIR=$(ECO_START_DIR) PATCH_FILE=$(ECO_TOP_DIR)/patch.tcl \
  ECO_LAYERS='$(ECO_ROUTING_LAYERS)'
$(eval $(call layout_stage_rules,$(ECO_TOP_DIR),eco,flow/eco/metal.tcl,$(ECO_TOP_DIR)/patch.tcl,7_eco.odb,$(TOP_STAGE_INPUTS) $(ECO_START_DIR)/final.odb,$(ECO_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(ECO_TOP_DIR),finish,flow/top/finish.tcl,$(ECO_TOP_DIR)/7_eco.odb,final.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT)))

$(ECO_TOP_DIR)/scan_chains.json: $(ECO_START_DIR)/final.odb
	cp $(ECO_START_DIR)/scan_chains.json $@

eco-layout: $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/scan_chains.json

# Extraction, GDS and picture of the ECO top
$(foreach corner,$(EXTRACT_CORNERS),$(eval $(call extraction_rules,$(ECO_TOP_DIR),$(corner),$(SRAM_LEF) $(TILE_DIR)/$(TILE).lef)))
ECO_EXTRACTIONS := $(foreach corner,$(EXTRACT_CORNERS),$(ECO_TOP_DIR)/final_$(corner).spef)
ECO_GDS_INPUTS := $(ECO_TOP_DIR)/final.def $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TILE_DIR)/$(TILE).lef $(CELL_GDS) $(SRAM_GDS) $(TILE_DIR)/final.gds

$(ECO_TOP_DIR)/gds.key: $(ECO_GDS_INPUTS) FORCE
	$(call content_key,$(GDS_MERGE) $(ECO_GDS_INPUTS),$(TOP))

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.key
	$(call stream_gds,$(TOP),$(ECO_TOP_DIR)/final.def,$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TILE_DIR)/$(TILE).lef,$(CELL_GDS) $(SRAM_GDS) $(TILE_DIR)/final.gds,$@)

$(ECO_TOP_DIR)/picture.key: $(ECO_TOP_DIR)/final.def FORCE
	$(call content_key,flow/picture.tcl $(ECO_TOP_DIR)/final.def $(TILE_DIR)/$(TILE).lef,$(TOP))

$(ECO_TOP_DIR)/final.png: $(ECO_TOP_DIR)/picture.key
	$(call draw_layout,$(ECO_TOP_DIR)/final.def,$(SRAM_LEF) $(TILE_DIR)/$(TILE).lef,$@)

# Masks that the ECO changes, from a layer-by-layer comparison of the two GDS files; it fails on a
# mask outside the ECO's frozen layers
ECO_MASKS := $(ECO_TOP_DIR)/$(TOP)_masks.txt

$(ECO_MASKS): $(ECO_START_DIR)/final.gds $(ECO_TOP_DIR)/final.gds scripts/mask_diff.py $(ECO_CONFIG)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO_START_DIR)/final.gds $(ECO_TOP_DIR)/final.gds $(TOP) \
	  --allowed $(ECO_CHANGED_LAYERS) --frozen-config $(ECO_CONFIG) --threads $(ANTENNA_THREADS) --out $@

.PHONY: eco eco-route equiv-eco equiv-eco-rtl check-scan-eco check-masks-eco check-spares-eco

# Picture of the changed region, with the used spare cells and the rerouted nets marked
$(ECO_TOP_DIR)/region.png: $(ECO_TOP_DIR)/routes.txt $(ECO_TOP_DIR)/patch.tcl flow/eco/picture.tcl
	PICTURE_DEF=$(ECO_TOP_DIR)/7_eco.def PICTURE_LEFS='$(SRAM_LEF) $(TILE_DIR)/$(TILE).lef' PICTURE_PATCH=$(ECO_TOP_DIR)/patch.tcl \
	  PICTURE_ROUTES=$(ECO_TOP_DIR)/routes.txt PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/eco/picture.tcl > $(ECO_TOP_DIR)/logs/region_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_DIR)/logs/region_picture.log; exit 1; }

.PHONY: pictures-eco

pictures-eco: $(ECO_TOP_DIR)/region.png
	convert $< -resize 800x -colors 64 PNG8:doc/images/kieserite_eco.png

eco: $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.png $(ECO_EXTRACTIONS) $(ECO_MASKS) \
  $(ECO_TOP_DIR)/scan_chains.json $(ECO_TOP_DIR)/routes.txt

# Nets that the ECO rerouted, each change held to the frozen layers of the ECO's configuration
$(ECO_TOP_DIR)/routes.txt: $(ECO_TOP_DIR)/7_eco.odb $(SPARE_ECO) $(ECO_CONFIG)
	python3 scripts/spare_eco.py routes --start $(ECO_START_DIR)/final.def --result $(ECO_TOP_DIR)/7_eco.def \
	  $(addprefix --layer ,$(ECO_CHANGED_LAYERS)) --frozen-config $(ECO_CONFIG) --out $@

# The ECO through its detailed route, for continuous integration
eco-route: $(ECO_TOP_DIR)/routes.txt

check-masks-eco: $(ECO_MASKS)
	cat $(ECO_MASKS)

# Spare cells used and left after the ECO
check-spares-eco: $(ECO_TOP_DIR)/final.odb
	python3 scripts/spare_cells.py $(ECO_TOP_DIR)/final.def --start $(ECO_START_DIR)/final.def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF) --lef $(TILE_DIR)/$(TILE).lef --min-groups $(SPARE_GROUPS_$(TOP))

# Equivalence of the ECO netlist with the patched RTL, and scan shift through its chains
equiv-eco: $(ECO_TOP_DIR)/final.odb
	$(call prove_equivalence,$(TOP),$(ECO_TOP_RTL),$(ECO_TOP_DIR)/final.v,$(TOP_LIBS),$(TOP_BLACKBOXES),$(BUILD)/equiv/eco)

check-scan-eco: $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/scan_chains.json
	python3 scripts/scan_shift/scan_shift.py --netlist $(ECO_TOP_DIR)/final.v --chains $(ECO_TOP_DIR)/scan_chains.json \
	  --macro-netlist $(TILE_DIR)/final.v --tile-chains $(TILE_DIR)/scan_chains.json \
	  --expect 0,1,2,3,4,5,6 --build $(CHECKS_DIR)/scan/eco

# Hand-off views of the ECO top, from the ECO database, with the release's tile views
# A second make writes them with the hand-off's own rules, with the list of changed masks beside
# them. Their pins and pin order must equal the release's. RELEASE_ECO_DIR names the new release.
HANDOFF_ECO_DIR := $(BUILD)/handoff-eco
RELEASE_ECO_DIR ?= release/eco
handoff_eco_settings = HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_LEVELS=$(TOP) HANDOFF_SOURCE_$(TOP)=$(ECO_TOP_DIR) \
  HANDOFF_TILE_DIR=$(HANDOFF_DIR)/$(TILE)

.PHONY: handoff-eco release-views-eco

handoff-eco: handoff-views $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.gds $(ECO_EXTRACTIONS) $(ECO_MASKS)
	$(MAKE) handoff-views $(handoff_eco_settings)
	cp $(ECO_MASKS) $(HANDOFF_ECO_DIR)/$(TOP)/
	python3 scripts/check_same_pins.py $(RELEASE_DIR)/$(TOP)/$(TOP).lef $(HANDOFF_ECO_DIR)/$(TOP)/$(TOP).lef \
	  $(RELEASE_DIR)/$(TOP)/$(TOP)_pins.csv $(HANDOFF_ECO_DIR)/$(TOP)/$(TOP)_pins.csv | tee $(HANDOFF_ECO_DIR)/checks/same_pins.txt

release-views-eco: handoff-eco
	$(MAKE) copy-views $(handoff_eco_settings) RELEASE_DIR=$(RELEASE_ECO_DIR)
	cp $(ECO_MASKS) $(RELEASE_ECO_DIR)/$(TOP)/

# Four-state reset runs of the routed ECO top with the routed tiles and the patched testbench
ECO_XPROP_DIR := $(CHECKS_DIR)/xprop/eco
ECO_NETLIST_LIST := $(ECO_XPROP_DIR)/netlist.f

.PHONY: check-xprop-eco

$(ECO_NETLIST_LIST): scripts/netlist_filelist.py $(ECO_SRC)/applied $(TILE_DIR)/final.odb $(ECO_TOP_DIR)/final.odb
	python3 scripts/netlist_filelist.py --bench-list $(ECO_SRC)/tb/files.f --tile $(TILE_DIR)/final.v \
	  --top $(ECO_TOP_DIR)/final.v --out $@

check-xprop-eco: $(ECO_NETLIST_LIST)
	$(call simulate_four_state,kieserite_tb,$(ECO_NETLIST_LIST),+test=core_reset,$(ECO_XPROP_DIR)/core_reset)
	$(call simulate_four_state,kieserite_tb,$(ECO_NETLIST_LIST),+test=fabric_reset,$(ECO_XPROP_DIR)/fabric_reset)

# Four-state reset runs of the routed netlists of both levels with the testbench
NETLIST_XPROP_DIR := $(CHECKS_DIR)/xprop/netlist$(VARIANT:%=_%)
NETLIST_LIST := $(NETLIST_XPROP_DIR)/netlist.f

.PHONY: check-xprop-netlist check-flow-eco

$(NETLIST_LIST): scripts/netlist_filelist.py tb/files.f $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	python3 scripts/netlist_filelist.py --bench-list tb/files.f --tile $(TILE_DIR)/final.v \
	  --top $(TOP_DIR)/final.v --out $@

check-xprop-netlist: $(NETLIST_LIST)
	$(call simulate_four_state,kieserite_tb,$(NETLIST_LIST),+test=$(XPROP_CORE_RUN),$(NETLIST_XPROP_DIR)/core_reset)
	$(call simulate_four_state,kieserite_tb,$(NETLIST_LIST),+test=fabric_reset,$(NETLIST_XPROP_DIR)/fabric_reset)

check-flow-eco: $(ECO_TOP_DIR)/final.odb
	python3 scripts/check_flow.py $(TOP) $(ECO_TOP_DIR)/reports --drc-report metal_eco_check.rpt

# The project's own checks on the ECO top
.PHONY: check-floorplan-eco check-current-eco check-antenna-eco

check-floorplan-eco: $(ECO_TOP_DIR)/final.odb
	python3 scripts/check_floorplan.py top $(ECO_TOP_DIR)/7_eco.def --tile-lef $(TILE_DIR)/$(TILE).lef

check-current-eco:
	python3 scripts/current_density.py $(BUILD)/signoff/$(TOP)-eco $(ECO_TOP_DIR)/final.def $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF) --lef $(TILE_DIR)/$(TILE).lef

check-antenna-eco: $(ECO_TOP_DIR)/final.gds
	python3 scripts/check_antenna.py $(ECO_TOP_DIR)/final.gds $(TOP) --out $(CHECKS_DIR)/antenna/eco --threads $(ANTENNA_THREADS)

# Flat timing, skew, hold-buffer area and inter-tile routes of the ECO top with the tiles
.PHONY: check-levels-eco
ECO_LEVELS_DIR := $(CHECKS_DIR)/eco
ECO_FLAT := FLAT_BUILD_DIR=$(BUILD) FLAT_TOP_DIR=$(ECO_TOP_DIR)

check-levels-eco: $(TILE_DIR)/final.odb $(ECO_TOP_DIR)/final.odb $(TILE_DIR)/final_slow.spef $(TILE_DIR)/final_fast.spef \
  $(filter %_slow.spef %_fast.spef,$(ECO_EXTRACTIONS))
	@mkdir -p $(ECO_LEVELS_DIR)/flat/slow $(ECO_LEVELS_DIR)/flat/fast
	$(ECO_FLAT) FLAT_CORNER=slow FLAT_REPORT_DIR=$(ECO_LEVELS_DIR)/flat/slow sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
	$(ECO_FLAT) FLAT_CORNER=fast FLAT_REPORT_DIR=$(ECO_LEVELS_DIR)/flat/fast sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
	$(ECO_FLAT) FLAT_CORNER=slow sta -no_splash -threads $(THREADS) -exit scripts/clock_skew.tcl | tee $(ECO_LEVELS_DIR)/flat/slow/clock_skew.log
	$(ECO_FLAT) FLAT_CORNER=fast sta -no_splash -threads $(THREADS) -exit scripts/clock_skew.tcl | tee $(ECO_LEVELS_DIR)/flat/fast/clock_skew.log
	python3 scripts/hold_buffer_area.py --build $(BUILD) --top-def $(ECO_TOP_DIR)/final.def | tee $(ECO_LEVELS_DIR)/hold_buffer_area.log
	python3 scripts/tile_channel_routes.py --top-def $(ECO_TOP_DIR)/final.def --tile-lef $(TILE_DIR)/$(TILE).lef | tee $(ECO_LEVELS_DIR)/tile_channel_routes.log
