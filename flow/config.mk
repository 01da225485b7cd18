BLOCK ?= ogee_dfa
DESIGN_JSON ?= design.json
export DESIGN_NAME = $(BLOCK)
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# sources
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/$(DESIGN_JSON)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# srams from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# synthesis
# Map against the slow corner, where timing is closed, rather than the platform's typical default.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8695

# The area script maps for delay and gave faster logic on this kit than the speed script.
export ABC_AREA = 1

# Buffers from ABC are dropped in the floorplan stage and the resizer buffers from placement onwards.
export REMOVE_ABC_BUFFERS = 1

# Flat synthesis lets the lane request registers, arbiters and forward multiplexers be optimized
# as one issue path. Names keep their hierarchy through the flatten separator.
export SYNTH_HIERARCHICAL = 0

# The platform lists sg13g2_slgcp_1 as dont_use, which keeps synthesis and repair from creating or
# resizing clock gates. The gates that the RTL instantiates stay as written.
