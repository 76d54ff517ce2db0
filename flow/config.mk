# ORFS settings for synthesis of yarra_xip; the later stages are flow/scripts/*.tcl

export DESIGN_NAME = yarra_xip
export DESIGN_NICKNAME = yarra_xip
export PLATFORM = ihp-sg13g2

# Sources, in design.json's order
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/yarra_xip.sdc
export MODE ?= func

# SRAM views
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_DATA = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_TAG = RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_KIT)/lef/$(SRAM_DATA).lef $(SRAM_KIT)/lef/$(SRAM_TAG).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_KIT)/lib/$(SRAM_DATA)_slow_1p08V_125C.lib $(SRAM_KIT)/lib/$(SRAM_TAG)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_KIT)/lib/$(SRAM_DATA)_typ_1p20V_25C.lib $(SRAM_KIT)/lib/$(SRAM_TAG)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_KIT)/lib/$(SRAM_DATA)_fast_1p32V_m55C.lib $(SRAM_KIT)/lib/$(SRAM_TAG)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM_DATA).gds $(SRAM_KIT)/gds/$(SRAM_TAG).gds

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The clock gates instantiate sg13g2_slgcp_1, which the platform lists as
# don't-use. override keeps the platform's later += from adding it back.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export NUM_CORES = 6
