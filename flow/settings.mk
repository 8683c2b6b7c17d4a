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

# Tile level
TILE := kieserite_tile
TILE_DESIGN := designs/$(TILE).json
TILE_SDC := constraints/$(TILE).sdc
TILE_LIBS := $(SLOW_LIB)
TILE_LEFS := $(TECH_LEF) $(SC_LEF)
TILE_BLACKBOXES :=
TILE_RESETS := rst_n

# Top level
# The tile is hardened on its own, so the top reads it as a black box until its views exist.
TOP := kieserite
TOP_DESIGN := design.json
TOP_SDC := constraints/$(TOP).sdc
TOP_LIBS := $(SLOW_LIB) $(SRAM_SLOW_LIB)
TOP_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
TOP_BLACKBOXES := $(TILE)
TOP_RESETS := rst_n fabric_rst_n
