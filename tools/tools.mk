# Tool commands

SYNTHESIS := gatesyn
PLACE_AND_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

THREADS ?= 8

# Versions, for the content keys of each stage
synthesis_version = $(shell $(SYNTHESIS) --version)
place_and_route_version = $(shell $(PLACE_AND_ROUTE) --version)
simulator_version = $(shell $(SIMULATOR) --version)
equivalence_version = $(shell $(EQUIVALENCE) --version)

# Synthesis
# $(call synthesize,TOP,RTL,SDC,LIBS,LEFS,BLACKBOXES,RESETS,RESULTS[,DEFINES]) runs tools/synth.tcl. A constraint that
# fails only warns there (SDC-002), so the log is searched and such a run fails.
SYNTHESIS_SCRIPTS := tools/synth.tcl /opt/signoff/sdc.tcl

define synthesize
	@mkdir -p $(8)
	@echo "synthesis: $(1) from $(words $(2)) files"
	DESIGN_TOP='$(1)' RTL_FILES='$(2)' SDC_FILE='$(3)' LIB_FILES='$(4)' LEF_FILES='$(5)' \
	BLACKBOXES='$(6)' RESET_INPUTS='$(7)' RESULTS_DIR='$(8)' RTL_DEFINES='$(9)' DONT_USE_CELLS='$(DONT_USE_CELLS)' THREADS=$(THREADS) TMPDIR=/tmp \
	SYNTHESIS_SETUP_MARGIN=$(SYNTHESIS_SETUP_MARGIN) \
	  $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(8)/synth.log
	@if grep -n 'SDC-002' $(8)/synth.log; then echo "synthesis: $(3) failed on $(1)"; rm -f $(8)/synth.v; exit 1; fi
	@grep -h 'FLOW-040' $(8)/synth.log
endef

# $(call map_onto_cells,TOP,VERILOG,LIB,OUTPUT) maps a small module onto the cells of one Liberty file
# alone, as the metal-only ECO does onto the spare types. The run fails unless synthesis proved its own
# steps (PROOF-001).
define map_onto_cells
	@mkdir -p $(dir $(4))
	@echo "synthesis: $(1) onto the cells of $(notdir $(3))"
	TMPDIR=/tmp $(SYNTHESIS) --top $(1) --lib $(3) --threads 1 -o $(4) $(2) 2>&1 | tee $(basename $(4)).log
	@grep -q 'PROOF-001.*proved' $(basename $(4)).log || { echo "synthesis: no self-check proof for $(1)"; rm -f $(4); exit 1; }

endef

# Layout
# $(call place_and_route,SCRIPT,RESULTS,STAGE,ENVIRONMENT) runs one layout stage in its own session and
# keeps its log in RESULTS/logs. A failed stage prints the end of its log.
OPENROAD := openroad
KLAYOUT_PYTHON := $(PYTHON_EXE)

# The tree builder spends skew on data paths unless a limit bounds it.
CTS_ARGS := -max_skew 0.1

define place_and_route
	@mkdir -p $(2)/logs
	@echo "layout: $(3) of $(notdir $(2))"
	@$(4) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports NUM_CORES=$(THREADS) CTS_ARGS='$(CTS_ARGS)' \
	  $(PLACE_AND_ROUTE) -exit $(1) > $(2)/logs/$(3).log 2>&1 || { tail -n 40 $(2)/logs/$(3).log; exit 1; }
	@grep -h -e ': setup WNS' -e ' done after ' $(2)/logs/$(3).log | tail -n 3
endef

# $(call stream_gds,TOP,DEF,LEFS,GDS,OUTPUT) merges the cells' layouts into the streamed DEF.
define stream_gds
	@mkdir -p $(dir $(5))logs
	@echo "gds: $(1)"
	$(KLAYOUT_PYTHON) flow/gds/merge.py --top $(1) --def $(2) --lef $(3) --gds $(4) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --output $(5) \
	  2>&1 | tee $(dir $(5))logs/gds.log
endef

# $(call draw_layout,DEF,LEFS,PNG) draws a layout picture without a display.
define draw_layout
	@mkdir -p $(dir $(3))logs
	PICTURE_DEF=$(1) PICTURE_LEFS='$(2)' PICTURE_PNG=$(3) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(dir $(3))logs/picture.log 2>&1 || { tail -n 20 $(dir $(3))logs/picture.log; exit 1; }
endef

# Equivalence
# $(call prove_equivalence,TOP,RTL,NETLIST,LIBS,BLACKBOXES,RESULTS[,STAGES]) proves a netlist of the flow
# equal to the RTL, with the synthesis stages (STAGES, or beside the netlist) as hints and the job tools/equivalence/TOP.yaml,
# or EQUIVALENCE_JOB where it is set.
# The RTL is read with the defines of EQUIVALENCE_DEFINES.
# The scan outputs, which the RTL ties off, are taken off both sides. Any exit but 0 fails the recipe,
# because a real difference can also end without an answer.
EQUIVALENCE_REMOVED_PORTS := scan_out

define prove_equivalence
	SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) \
	  tools/equivalence/prove.sh --top $(1) --netlist $(3) --stages $(if $(7),$(7),$(dir $(3))stages) \
	  $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  $(foreach port,$(EQUIVALENCE_REMOVED_PORTS),--remove-port $(port)) $(if $(EQUIVALENCE_JOB),--job $(EQUIVALENCE_JOB)) \
  $(foreach define,$(EQUIVALENCE_DEFINES),--define $(define)) \
  --threads $(THREADS) --results $(6) $(2)
endef

# Four-state simulation
# $(call simulate_four_state,TOP,FILELIST,PLUSARGS,RESULTS) runs one bench run in four states, with the
# defines of SIMULATION_DEFINES, where an unknown value on a checked output fails the bench's own checks.
# The run passes on exit 0 with BENCH PASS as its last bench line.
define simulate_four_state
	@mkdir -p $(4)
	@echo "four-state simulation: $(1) $(3)"
	$(SIMULATOR) sim -f $(2) $(foreach define,$(SIMULATION_DEFINES),-D $(define)) --top $(1) --seed 1 --threads $(THREADS) --cache $(4)/cache $(3) +period_ns=6.0 > $(4)/sim.log 2>&1 \
	  || { tail -n 30 $(4)/sim.log; exit 1; }
	@grep 'BENCH' $(4)/sim.log | tail -n 1 | grep -q '^BENCH PASS' || { tail -n 30 $(4)/sim.log; exit 1; }
	@grep 'BENCH' $(4)/sim.log | tail -n 1
endef
