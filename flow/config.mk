# ==============================================================================
# config.mk
# ORFS synthesis settings for dimapur_ctx
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME            = dimapur_ctx
export PLATFORM               = asap7

RTL_LIST                     ?= $(PROJECT_DIR)/rtl/files.f
RTL_ENTRIES                  := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)
RTL_SOURCES                  := $(filter-out +% -%,$(RTL_ENTRIES))
RTL_INCDIRS                  := $(patsubst +incdir+%,%,$(filter +incdir+%,$(RTL_ENTRIES)))

locate = $(firstword $(wildcard $(PROJECT_DIR)/$(1) $(dir $(RTL_LIST))$(1)) $(1))

export VERILOG_FILES          = $(foreach file,$(RTL_SOURCES),$(call locate,$(file)))
export VERILOG_INCLUDE_DIRS   = $(foreach dir,$(RTL_INCDIRS),$(call locate,$(dir)))
export SYNTH_HDL_FRONTEND     = slang

export SDC_FILE               = $(PROJECT_DIR)/constraints/dimapur_ctx_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Synthesis maps at the slow corner. The first Vt gives the flops and the
# clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stock full-adder map builds slow ripple adders, and the generic ABC pass
# ahead of mapping undoes the fast adder structure, so both are left out.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Every module keeps its boundary, which holds the MAC lanes apart and gives
# each cell its module's name for the channel areas.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
