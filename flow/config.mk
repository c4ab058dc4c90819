# ORFS settings for Jember-WARP, by stage of the flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = jember_warp
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# Tile cache SRAM
SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners
# Synthesis maps against the slow corner, where the period has to be met.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7520
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 10
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export MACRO_HALO = 10
export MACRO_END_HALO = 5
export CHANNEL_DENSITY = 0.70

# Scan and ties
export SCAN_CHAINS = 8
export TIE_MAX_FANOUT = 8

# Placement
export PLACE_DENSITY = 0.62
