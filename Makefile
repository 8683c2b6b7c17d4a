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

synth-top: $(BUILD)/$(TOP)/synth.v

# Content keys
# A key is rewritten only when the hash of its inputs changes, so the stage behind it runs again
# after a change of content and never after a change of date alone.
define content_key
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs changed: $@"; fi
endef

# Tile synthesis
TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SDC) $(SYNTHESIS_SCRIPTS) $(TILE_LIBS) $(TILE_LEFS)

$(BUILD)/$(TILE)/synth.key: FORCE
	$(call content_key,$(TILE_SYNTH_INPUTS),$(synthesis_version) $(TILE) $(TILE_RTL) $(TILE_BLACKBOXES) $(TILE_RESETS) $(DONT_USE_CELLS))

$(BUILD)/$(TILE)/synth.v: $(BUILD)/$(TILE)/synth.key
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$(TILE_LIBS),$(TILE_LEFS),$(TILE_BLACKBOXES),$(TILE_RESETS),$(@D))

# Top synthesis, with the tile as a black box
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(SYNTHESIS_SCRIPTS) $(TOP_LIBS) $(TOP_LEFS)

$(BUILD)/$(TOP)/synth.key: FORCE
	$(call content_key,$(TOP_SYNTH_INPUTS),$(synthesis_version) $(TOP) $(TOP_RTL) $(TOP_BLACKBOXES) $(TOP_RESETS) $(DONT_USE_CELLS))

$(BUILD)/$(TOP)/synth.v: $(BUILD)/$(TOP)/synth.key
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP_BLACKBOXES),$(TOP_RESETS),$(@D))

# Layout
# Each stage reads the database of the stage before it and writes its own, with a DEF beside it.
# Its key hashes the script, that database and the other inputs, so a stage runs again only after
# a change of content.
TILE_DIR := $(BUILD)/$(TILE)
TOP_DIR := $(BUILD)/$(TOP)
LAYOUT_SCRIPTS := flow/common.tcl flow/timing.tcl /opt/signoff/sdc.tcl
SCAN_SCRIPTS := $(sort $(wildcard flow/scan/*.tcl))
CORNERS := slow typ fast
TILE_VIEWS := $(TILE_DIR)/$(TILE).lef $(foreach corner,$(CORNERS),$(TILE_DIR)/$(TILE)_$(corner).lib)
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
TILE_ENVIRONMENT := SYNTH_NETLIST_FILES=$(TILE_DIR)/synth.v
$(eval $(call layout_stage_rules,$(TILE_DIR),floorplan,flow/tile/floorplan.tcl,$(TILE_DIR)/synth.v,1_floorplan.odb,$(TILE_STAGE_INPUTS),$(TILE_ENVIRONMENT)))
$(eval $(call layout_stage_rules,$(TILE_DIR),pins,flow/tile/pins.tcl,$(TILE_DIR)/1_floorplan.odb,2_pins.odb,$(TILE_STAGE_INPUTS)))
$(eval $(call layout_stage_rules,$(TILE_DIR),pdn,flow/tile/pdn.tcl,$(TILE_DIR)/2_pins.odb,3_pdn.odb,$(TILE_STAGE_INPUTS)))
$(eval $(call layout_stage_rules,$(TILE_DIR),place,flow/tile/place.tcl,$(TILE_DIR)/3_pdn.odb,4_place.odb,$(TILE_STAGE_INPUTS)))
$(eval $(call layout_stage_rules,$(TILE_DIR),cts,flow/tile/cts.tcl,$(TILE_DIR)/4_place.odb,5_cts.odb,$(TILE_STAGE_INPUTS)))
$(eval $(call layout_stage_rules,$(TILE_DIR),route,flow/tile/route.tcl,$(TILE_DIR)/5_cts.odb,6_route.odb,$(TILE_STAGE_INPUTS)))
$(eval $(call layout_stage_rules,$(TILE_DIR),eco,flow/tile/eco.tcl,$(TILE_DIR)/6_route.odb,7_eco.odb,$(TILE_STAGE_INPUTS)))
$(eval $(call layout_stage_rules,$(TILE_DIR),finish,flow/tile/finish.tcl,$(TILE_DIR)/7_eco.odb,final.odb,$(TILE_STAGE_INPUTS)))

# Tile views, one corner in each session
# With several corners loaded, every view would take the slow clock-to-output.
# The slow session also writes the abstract.
define tile_view_rules
$(TILE_DIR)/views_$(1).key: $(TILE_DIR)/final.odb FORCE
	$$(call content_key,flow/tile/views.tcl $(TILE_DIR)/final.odb $(TILE_STAGE_INPUTS),$$(LAYOUT_SETTINGS) $(1))

$(TILE_DIR)/$(TILE)_$(1).lib $(2) &: $(TILE_DIR)/views_$(1).key
	$$(call place_and_route,flow/tile/views.tcl,$(TILE_DIR),views_$(1),CORNER=$(1))
endef
$(eval $(call tile_view_rules,slow,$(TILE_DIR)/$(TILE).lef))
$(eval $(call tile_view_rules,typ))
$(eval $(call tile_view_rules,fast))

# Top stages, with the tile's views
TOP_STAGE_INPUTS := $(LAYOUT_SCRIPTS) $(TOP_SDC) $(SCAN_SCRIPTS) $(TILE_VIEWS)
TOP_ENVIRONMENT := TILE_RESULTS_DIR=$(TILE_DIR)
$(eval $(call layout_stage_rules,$(TOP_DIR),floorplan,flow/top/floorplan.tcl,$(TOP_DIR)/synth.v,1_floorplan.odb,$(TOP_STAGE_INPUTS),$(TOP_ENVIRONMENT) SYNTH_NETLIST_FILES=$(TOP_DIR)/synth.v))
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

layout: layout-tile layout-top

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)

FORCE:

# Checks
# ci runs what continuous integration runs: the model, the unit benches, sign-off's function checks,
# the layout of both levels through routing, sign-off's early checks on the placed layouts, and the
# project's floorplan, flow, equivalence and scan checks on the routed ones.
SIGNOFF ?= signoff
CHECKS_DIR := $(BUILD)/checks

.PHONY: ci check-model check-units check-function check-early check-floorplan check-flow check-scan
.PHONY: equiv equiv-tile equiv-top

ci: check-model check-units check-xprop check-function layout check-early check-floorplan check-flow equiv check-scan

check-model:
	python3 model/test_model.py
	python3 model/fir.py

check-units:
	$(MAKE) -C tests/unit/pe sim
	$(MAKE) -C tests/unit/tile sim
	$(MAKE) -C tests/unit/memory sim
	$(MAKE) -C tests/unit/top sim

check-function:
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench,mutants --out $(CHECKS_DIR)/function/$(TILE) -j $(THREADS)
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CHECKS_DIR)/function/$(TOP) -j $(THREADS)

check-early: $(TILE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_DIR)/4_place.def --out $(CHECKS_DIR)/early/$(TILE) -j $(THREADS)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/4_place.def --out $(CHECKS_DIR)/early/$(TOP) -j $(THREADS)

check-floorplan: $(TILE_DIR)/7_eco.odb $(TOP_DIR)/7_eco.odb
	python3 scripts/check_floorplan.py tile $(TILE_DIR)/7_eco.def
	python3 scripts/check_floorplan.py top $(TOP_DIR)/7_eco.def --tile-lef $(TILE_DIR)/$(TILE).lef

check-flow: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	python3 scripts/check_flow.py $(TILE) $(TILE_DIR)/reports
	python3 scripts/check_flow.py $(TOP) $(TOP_DIR)/reports

# Scan shift through every chain, the tile's alone and the top's with all six tiles
check-scan: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	python3 scripts/scan_shift/scan_shift.py --netlist $(TILE_DIR)/final.v --chains $(TILE_DIR)/scan_chains.json \
	  --expect 0,1,2,3 --build $(CHECKS_DIR)/scan/$(TILE)
	python3 scripts/scan_shift/scan_shift.py --netlist $(TOP_DIR)/final.v --chains $(TOP_DIR)/scan_chains.json \
	  --macro-netlist $(TILE_DIR)/final.v --tile-chains $(TILE_DIR)/scan_chains.json \
	  --expect 0,1,2,3,4,5,6 --build $(CHECKS_DIR)/scan/$(TOP)

# Equivalence of the last netlist of the flow with the RTL
equiv: equiv-tile equiv-top

equiv-tile: $(TILE_DIR)/final.odb
	$(call prove_equivalence,$(TILE),$(TILE_RTL),$(TILE_DIR)/final.v,$(TILE_LIBS),$(TILE_BLACKBOXES),$(BUILD)/equiv/$(TILE))

equiv-top: $(TOP_DIR)/final.odb
	$(call prove_equivalence,$(TOP),$(TOP_RTL),$(TOP_DIR)/final.v,$(TOP_LIBS),$(TOP_BLACKBOXES),$(BUILD)/equiv/$(TOP))

# Sign-off
# Every level from its sources to GDS, then the sign-off command on the tile and the top, and the
# project's own checks. Each step runs even when an earlier one fails; the target fails at the end.
.PHONY: signoff pictures

signoff: layout
	@status=0; \
	$(SIGNOFF) run signoff/$(TILE).toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) || status=1; \
	$(MAKE) -k check-floorplan check-flow check-scan equiv check-levels check-xprop check-current || status=1; \
	exit $$status

# Targets that sign-off does not measure across the hierarchy: flat timing of the top with the six
# extracted tiles at each corner in a session of its own, core-clock skew, hold-buffer area and
# the routes between tiles
.PHONY: check-levels

check-levels: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	FLAT_CORNER=slow sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
	FLAT_CORNER=fast sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
	sta -no_splash -threads $(THREADS) -exit scripts/clock_skew.tcl
	python3 scripts/hold_buffer_area.py
	python3 scripts/tile_channel_routes.py

# DC current density of both grids, from the currents of sign-off's IR-drop runs
.PHONY: check-current

check-current:
	python3 scripts/current_density.py $(BUILD)/signoff/$(TILE) $(TILE_DIR)/final.def $(TECH_LEF) --lef $(SC_LEF)
	python3 scripts/current_density.py $(BUILD)/signoff/$(TOP) $(TOP_DIR)/final.def $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF) --lef $(TILE_DIR)/$(TILE).lef

# Pictures for the documents, drawn from the routed layouts
pictures: $(TILE_DIR)/final.png $(TOP_DIR)/final.png
	convert $(TOP_DIR)/final.png -resize 1200x doc/images/kieserite.png
	convert $(TILE_DIR)/final.png -resize 400x doc/images/kieserite_tile.png

# Hand-off views of both levels, from the routed databases
HANDOFF_DIR := $(BUILD)/handoff
.PHONY: handoff

handoff: layout-tile layout-top
	@mkdir -p $(HANDOFF_DIR)/$(TILE) $(HANDOFF_DIR)/$(TOP)
	cp $(TILE_DIR)/final.gds $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/final.v $(TILE_DIR)/final.spef $(HANDOFF_DIR)/$(TILE)/
	cp $(foreach corner,$(CORNERS),$(TILE_DIR)/$(TILE)_$(corner).lib) $(TILE_SDC) $(HANDOFF_DIR)/$(TILE)/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/$(TOP).lef $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_SDC) $(HANDOFF_DIR)/$(TOP)/
	python3 scripts/pin_order.py $(TILE_DIR)/final.def $(HANDOFF_DIR)/$(TILE)/$(TILE).pins
	python3 scripts/pin_order.py $(TOP_DIR)/final.def $(HANDOFF_DIR)/$(TOP)/$(TOP).pins

# Four-state simulation of the resets: every control output must be known after each reset
.PHONY: check-xprop

check-xprop:
	$(call simulate_four_state,kieserite_tb,tb/files.f,+test=core_reset,$(CHECKS_DIR)/xprop/core_reset)
	$(call simulate_four_state,kieserite_tb,tb/files.f,+test=fabric_reset,$(CHECKS_DIR)/xprop/fabric_reset)
