# Yildun-BTT synthesis in ORFS

include $(dir $(lastword $(MAKEFILE_LIST)))sources.mk

export DESIGN_NAME = yildun_btt
export DESIGN_NICKNAME = yildun_btt
export PLATFORM = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES = $(abspath $(FLOW_SOURCES))
export VERILOG_INCLUDE_DIRS = $(abspath $(FLOW_INCLUDES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_ROOT)/sdc/yildun_btt_func.sdc

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Corners, macros in both
# The SRAMs' only fast view is characterised at -55 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Map at the slow corner, where timing closes
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The area script maps for delay on this kit, and its buffers are removed at
# the floorplan, so cells and area are counted without them.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
