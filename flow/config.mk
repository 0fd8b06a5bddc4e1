# ==============================================================================
# config.mk : kit files and layout settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF          := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLOW_LIB_FILES  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIB_FILES  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_LIB_FILES   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
GDS_FILES       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                   $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# ------------------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------------------

DONT_USE_CELLS          := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
MIN_ROUTING_LAYER       := Metal2
MIN_CLOCK_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER       := TopMetal1
LINE_BUFFER_MACROS      ?= u_line_buffer.*
BASELINE_MACRO          ?= u_tile_statistics.*
TILE_SUM_MACROS         ?= u_tile_accumulator.*

# ------------------------------------------------------------------------------
# Outline frozen at RTL freeze
# ------------------------------------------------------------------------------

# 308 rows of 3.78 um and 9829 sites of 0.48 um: a core of 4717.92 x 1164.24 um
# in a die of 4738.08 x 1184.40 um, 62.0% utilized by the frozen netlist.
FROZEN_ROWS  := 308
FROZEN_SITES := 9829
export FROZEN_ROWS FROZEN_SITES
