# ---------------------------------------------------------------------------
# checks.mk  Scan shift and four-state reset simulations
# ---------------------------------------------------------------------------

SIMCHECK_BUILD  ?= build/simcheck
SCAN_CHANNEL_DB ?= $(CHANNEL_BUILD)/5_place.odb
SCAN_TOP_DB     ?= $(TOP_BUILD)/4_place.odb
KIT_SEQ_MODEL   ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan_shift_channel scan_shift_top xprop xprop_channel xprop_top

# ---- Scan shift -----------------------------------------------------------

# The databases are read as they stand, so these targets never start a flow
# stage. A missing database fails the check.
scan_shift_channel:
	python3 tb/scan/scan_shift.py --db $(SCAN_CHANNEL_DB) --threads $(NUM_CORES) \
	  --work $(SIMCHECK_BUILD)/scan_channel

# The partitions stand in as models built from their timing view, so the top
# run checks its own chains and the port map of the partition chains
scan_shift_top:
	python3 tb/scan/scan_shift.py --db $(SCAN_TOP_DB) --threads $(NUM_CORES) \
	  --block $(CHANNEL_VIEWS)/rfe_channel_slow.lib --work $(SIMCHECK_BUILD)/scan_top

# ---- Four-state reset -----------------------------------------------------

XPROP_DIR           = $(SIMCHECK_BUILD)/xprop
XPROP_MODELS        = $(wildcard macros/*.v) $(KIT_SEQ_MODEL)
XPROP_CHANNEL_FILES = $(CHANNEL_RTL) $(XPROP_MODELS) tb/xprop/xprop_channel_tb.sv
XPROP_TOP_FILES     = $(CHANNEL_RTL) $(filter-out $(CHANNEL_RTL),$(TOP_RTL)) $(XPROP_MODELS) tb/xprop/xprop_top_tb.sv

xprop: xprop_channel xprop_top

xprop_channel:
	mkdir -p $(XPROP_DIR)
	iverilog -g2012 -s xprop_channel_tb -o $(XPROP_DIR)/channel.vvp $(XPROP_CHANNEL_FILES) \
	  > $(XPROP_DIR)/channel_iverilog.log 2>&1 || { tail -20 $(XPROP_DIR)/channel_iverilog.log; exit 1; }
	vvp -n $(XPROP_DIR)/channel.vvp

xprop_top:
	mkdir -p $(XPROP_DIR)
	iverilog -g2012 -s xprop_top_tb -o $(XPROP_DIR)/top.vvp $(XPROP_TOP_FILES) \
	  > $(XPROP_DIR)/top_iverilog.log 2>&1 || { tail -20 $(XPROP_DIR)/top_iverilog.log; exit 1; }
	vvp -n $(XPROP_DIR)/top.vvp
