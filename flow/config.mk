PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = zenith_sar
export DESIGN_NICKNAME = zenith_sar
export PLATFORM = ihp-sg13g2

# sources as design.json lists them
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.inc[]?' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/zenith_sar_func.sdc

# SRAM macros
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
# The mapping is done against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.4
export NOTCH_WIDTH_FRACTION = 0.30
export NOTCH_HEIGHT_FRACTION = 0.40
export CORE_MARGIN = 20.16
export MACRO_HALO = 20
export MACRO_CHANNEL = 140
export MACRO_COLUMN_GAP = 150
export MACRO_CHANNEL_BLOCKAGE = 300
export MACRO_CHANNEL_DENSITY = 25
export FABRIC_BAND_HEIGHT = 120
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# power grid
export PDN_TOP_WIDTH = 3.0
export PDN_TOP_SPACING = 22.0
export PDN_TOP_PITCH = 50.0
export PDN_TOP_OFFSET = 10.0
export PDN_SRAM_WIDTH = 2.0
export PDN_SRAM_SPACING = 5.5
export PDN_SRAM_PITCH = 15.0
export PDN_SRAM_OFFSET = 2.0

# placement
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_BAND_HEIGHT = 40
export PLACE_WRITE_PULL_MACROS = *u_ring_bank*
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# A tie cell drives up to the library's default fanout limit, over loads that span at most 80 um in width
# plus height, so that none is more than 40 um from it.
export TIE_MAX_FANOUT = 8
export TIE_EXTENT = 80

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# finishing
# Decap cells are kept out of the fill because they break the Metal1 rules next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export NUM_CORES = 8
