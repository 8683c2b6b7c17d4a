# Flow settings

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_TYP_LIB := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Synthesis
# Scan flops and lockup latches are placed by the layout flow, so synthesis maps to plain flops and
# infers no latch. The clock gate with a test enable (sg13g2_slgcp_1), which the RTL instantiates,
# is left off this list. Delay cells are left to hold repair.
DONT_USE_CELLS := \
  sg13g2_lgcp_1 \
  sg13g2_sighold \
  sg13g2_dfrbp_2 \
  sg13g2_sdf* \
  sg13g2_dlh* \
  sg13g2_dll* \
  sg13g2_dlygate* \
  sg13g2_ebufn* \
  sg13g2_einvn* \
  sg13g2_antennanp \
  sg13g2_fill* \
  sg13g2_decap*

# Raise the setup uncertainty by this much while synthesis builds the netlist
SYNTHESIS_SETUP_MARGIN ?= 0.0

# Design variant
# Release 1.4's levels by default. VARIANT=h900 gives the low-profile derivative for a slot 0.90 mm
# high: the same modules and synthesized netlists, laid out in its own outline with its own pins
# and budgets. Each level builds in a folder of its own name.
VARIANT ?=
VARIANTS := h900 16k
$(if $(VARIANT),$(if $(filter $(VARIANT),$(VARIANTS)),,$(error unknown VARIANT $(VARIANT))))

# The 16 KB derivative (VARIANT=16k) has two pages of data memory. Its top is synthesized with two
# pages from its own design JSON into its own folder, and it uses release 1.4's tile as it is.
TILE_LEVEL_16k := kieserite_tile
TOP_DESIGN_16k := designs/kieserite_16k.json
TOP_DEFINES_16k := KIESERITE_PAGES=2 KIESERITE_REUSE=1

# Tile level
TILE := kieserite_tile
TILE_LEVEL := $(or $(TILE_LEVEL_$(VARIANT)),$(TILE)$(VARIANT:%=_%))
TILE_DESIGN := designs/$(TILE).json
TILE_SDC := constraints/$(TILE).sdc
TILE_LIBS := $(SLOW_LIB)
TILE_LEFS := $(TECH_LEF) $(SC_LEF)
TILE_BLACKBOXES :=
TILE_RESETS := rst_n

# Top level
# The tile is hardened on its own, so the top reads it as a black box until its views exist.
TOP := kieserite
TOP_LEVEL := $(TOP)$(VARIANT:%=_%)
TOP_DESIGN := $(or $(TOP_DESIGN_$(VARIANT)),design.json)
TOP_DEFINES := $(TOP_DEFINES_$(VARIANT))
TOP_SYNTH_DIR = $(BUILD)/$(if $(TOP_DEFINES),$(TOP_LEVEL),$(TOP))
TOP_SDC := constraints/$(TOP).sdc
TOP_LIBS := $(SLOW_LIB) $(SRAM_SLOW_LIB)
TOP_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
TOP_BLACKBOXES := $(TILE)
TOP_RESETS := rst_n fabric_rst_n

# Outline of each variant, handed to every layout stage of the level
# The low-profile tile has 225 rows (858 um high) and 1,650 sites, the most within its die-area
# goal, and repairs at global route from a smaller margin. Its top starts the tile row 3,319
# sites from the die edge, within the top's die-area goal, ties its constant inputs in the
# windows of the strip, places twelve spare groups along the strip and stacks the SRAMs in
# three columns of four.
TILE_OUTLINE_h900 := OUTLINE=h900 TILE_CORE_ROWS=225 TILE_CORE_SITES=1650 ROUTE_SETUP_MARGIN=-0.15
TOP_OUTLINE_h900 := OUTLINE=h900 TOP_TILE_X_SITES=3319 TOP_SRAM_COLUMNS=3 TOP_STRIP_SPARE_GROUPS=12 TOP_WINDOW_TIES=1 TOP_READ_REGISTERS_BY_SRAM=1
TILE_RELEASE_DIR_h900 := release/v1.5

# The 16 KB top stands in release 1.4's slot with its twenty SRAMs in three columns.
TOP_OUTLINE_16k := OUTLINE=16k TOP_TILE_X_SITES=3780 TOP_SRAM_COLUMNS=3 TOP_WINDOW_TIES=1 TOP_READ_REGISTERS_BY_SRAM=1
# Release folders of the hand-off views: each top's are release 1.9's, and the tiles' are those of
# the release that built them
TOP_RELEASE_DIR := release/v1.9
TILE_RELEASE_DIR_BASE := release/v1.4
TILE_OUTLINE := $(TILE_OUTLINE_$(VARIANT))
TOP_OUTLINE := $(TOP_OUTLINE_$(VARIANT))
