# ---------------------------------------------------------------------------
# config.mk  ORFS synthesis settings for rfe_channel
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---- Design ---------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = rfe_channel
export DESIGN_NICKNAME    = rfe_channel

# Only the partition's units are read. The behavioural SRAM models in macros/
# stay out, so the macros are black boxes from their Liberty views.
include $(PROJECT_ROOT)/flow/rfe_channel/sources.mk

export VERILOG_FILES      = $(CHANNEL_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/rfe_channel_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ---- Synthesis ------------------------------------------------------------

# The platform maps for the fast corner unless told otherwise
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LVT first gives the flops and clock buffers. The kit's adder map (FAx1,
# HAxp5) and the early ABC pass in synth make slow multipliers at 1.0 GHz.
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ---- Macros ---------------------------------------------------------------

SRAM_NAMES = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64

export ADDITIONAL_LEFS    = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS    = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The register files have no layout in the kit
export GDS_ALLOW_EMPTY    = fake.*

# ---- Later stages ---------------------------------------------------------

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
