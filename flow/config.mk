export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pta
export DESIGN_NICKNAME = pta

REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# rtl, package first
export VERILOG_FILES ?= $(REPOSITORY)/rtl/pta_pkg.sv \
  $(filter-out $(REPOSITORY)/rtl/pta_pkg.sv,$(sort $(wildcard $(REPOSITORY)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPOSITORY)/constraints/pta_func.sdc

# synthesis
# The delay-oriented area script maps the framing loop about 1 ns faster than
# the stock speed script on this kit.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1

# sram macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
