# ==============================================================================
# config.mk                    OpenROAD flow settings for sawatch_dpu
# ==============================================================================

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = sawatch_dpu
export DESIGN_NICKNAME = sawatch_dpu
export PLATFORM        = sky130hd

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SDC_FILE      = $(REPO_DIR)/constraints/flow.sdc

ifneq ($(BUCKETS),)
export VERILOG_TOP_PARAMS = BUCKETS $(BUCKETS)
endif

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------
# Run-time copies from flow/sram_views.py, made by flow.mk before synthesis.
# The kit has a typical view only, so the slow and fast views are scaled from
# it by the standard cells' corner ratio.
SRAM_VIEWS ?= $(abspath $(WORK_HOME))/sram_views
SRAM_KIT    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES  = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds)

SRAM_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_SS_1p6V_100C.lib)
SRAM_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_FF_1p95V_n40C.lib)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FAST_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stock adder map and ABC's speed script leave slow ripple chains on
# sky130hd. ABC_AREA selects the script that maps for delay.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export ADDER_MAP_FILE    :=

# Arrays become flip-flops before the memory passes can renumber their bits,
# so that every register keeps the name of its RTL bit.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memories.tcl

# ------------------------------------------------------------------------------
# Floorplan to routing
# ------------------------------------------------------------------------------
include $(FLOW_DIR)/layout.mk
include $(FLOW_DIR)/clock_route.mk
