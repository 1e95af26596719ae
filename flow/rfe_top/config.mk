# ---------------------------------------------------------------------------
# config.mk  ORFS synthesis settings for rfe_top
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---- Design ---------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = rfe_top
export DESIGN_NICKNAME    = rfe_top

include $(PROJECT_ROOT)/flow/rfe_top/sources.mk

export VERILOG_FILES      = $(TOP_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/rfe_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ---- Partition abstract ---------------------------------------------------

CHANNEL_VIEWS    ?= $(PROJECT_ROOT)/build/rfe_channel
CHANNEL_LEF      ?= $(CHANNEL_VIEWS)/rfe_channel.lef
CHANNEL_LIB_SLOW ?= $(CHANNEL_VIEWS)/rfe_channel_slow.lib
CHANNEL_LIB_FAST ?= $(CHANNEL_VIEWS)/rfe_channel_fast.lib

# The flow blackboxes every cell of ADDITIONAL_LIBS, so rfe_channel is linked
# from its slow view as a hardened block.
export ADDITIONAL_LEFS    = $(CHANNEL_LEF)
export ADDITIONAL_LIBS    = $(CHANNEL_LIB_SLOW)

# ---- Synthesis ------------------------------------------------------------

export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1000

export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Module boundaries are kept so that every cell carries its hierarchical
# name, which the placement regions of the spine select.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ---- Later stages ---------------------------------------------------------

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(CHANNEL_LIB_SLOW)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(CHANNEL_LIB_FAST)
