# ---------------------------------------------------------------------------
# checks.mk  Physical checks of targets that sign-off does not measure
# ---------------------------------------------------------------------------

PD_CHECKS_DIR    = flow/checks
PD_CHECKS_BUILD ?= build/pdcheck

# Any stage's database serves the cell checks, for example
#   make slvt_share CHECK_CHANNEL_DB=build/rfe_channel/5_place.odb
CHECK_CHANNEL_DB ?= $(CHANNEL_BUILD)/final.odb
CHECK_TOP_DB     ?= $(TOP_BUILD)/final.odb

# Flat timing reads the final netlists and extracted parasitics that
# sign-off writes for each level, one SPEF per corner
FLAT_SIGNOFF          ?= build/signoff
FLAT_TOP_NETLIST      ?= $(FLAT_SIGNOFF)/rfe_top/layout/final.v
FLAT_CHANNEL_NETLIST  ?= $(FLAT_SIGNOFF)/rfe_channel/layout/final.v
FLAT_TOP_SPEF_DIR     ?= $(FLAT_SIGNOFF)/rfe_top/parasitics
FLAT_CHANNEL_SPEF_DIR ?= $(FLAT_SIGNOFF)/rfe_channel/parasitics
FLAT_SDC               = constraints/rfe_top_func.sdc

PD_STA      = sta -no_init -exit -threads $(NUM_CORES)
PD_OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: pd_checks flat_timing flat_timing_estimate hold_buffer_share slvt_share utilization sram_hold

pd_checks: flat_timing hold_buffer_share slvt_share utilization sram_hold top_ir_spread

# ---- Cell counts ----------------------------------------------------------

hold_buffer_share slvt_share utilization:
	CHANNEL_DB=$(CHECK_CHANNEL_DB) TOP_DB=$(CHECK_TOP_DB) \
	  $(PD_OPENROAD) $(PD_CHECKS_DIR)/$@.tcl

# ---- Flat timing ----------------------------------------------------------

# Both corners run, each in its own session, and either one fails the target
flat_timing:
	status=0; \
	for pair in slow:SS fast:FF; do \
	  FLAT_CORNER=$${pair%:*} FLAT_PARASITICS=extracted \
	  FLAT_REPORT_DIR=$(PD_CHECKS_BUILD)/flat \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$${pair#*:}.spef \
	  FLAT_CHANNEL_SPEF=$(FLAT_CHANNEL_SPEF_DIR)/$${pair#*:}.spef \
	  FLAT_SDC=$(FLAT_SDC) \
	  $(PD_STA) $(PD_CHECKS_DIR)/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# The same report on placement-estimated parasitics of any placed stage.
# Its figures are estimates and it never reports a pass.
FLAT_ESTIMATE = $(PD_CHECKS_BUILD)/flat_estimate

flat_timing_estimate:
	ESTIMATE_DB=$(CHECK_CHANNEL_DB) ESTIMATE_OUT=$(FLAT_ESTIMATE)/rfe_channel \
	  $(PD_OPENROAD) $(PD_CHECKS_DIR)/flat_estimate.tcl
	ESTIMATE_DB=$(CHECK_TOP_DB) ESTIMATE_OUT=$(FLAT_ESTIMATE)/rfe_top \
	  $(PD_OPENROAD) $(PD_CHECKS_DIR)/flat_estimate.tcl
	status=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_PARASITICS=estimated \
	  FLAT_REPORT_DIR=$(FLAT_ESTIMATE) \
	  FLAT_TOP_NETLIST=$(FLAT_ESTIMATE)/rfe_top.v FLAT_CHANNEL_NETLIST=$(FLAT_ESTIMATE)/rfe_channel.v \
	  FLAT_TOP_SPEF=$(FLAT_ESTIMATE)/rfe_top.spef FLAT_CHANNEL_SPEF=$(FLAT_ESTIMATE)/rfe_channel.spef \
	  FLAT_SDC=$(FLAT_SDC) \
	  $(PD_STA) $(PD_CHECKS_DIR)/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# ---- SRAM hold (design review DR-5) ---------------------------------------

# Hold at FF on every SRAM input pin of the partition, without hold cells,
# from the final netlist and the FF parasitics that sign-off extracts
SRAM_NETLIST ?= $(FLAT_CHANNEL_NETLIST)
SRAM_SPEF    ?= $(FLAT_CHANNEL_SPEF_DIR)/FF.spef
SRAM_SDC     ?= constraints/rfe_channel_func.sdc

.PHONY: sram_hold

sram_hold:
	SRAM_NETLIST=$(SRAM_NETLIST) SRAM_SPEF=$(SRAM_SPEF) SRAM_SDC=$(SRAM_SDC) \
	  SRAM_REPORT_DIR=$(PD_CHECKS_BUILD)/sram_hold \
	  $(PD_STA) $(PD_CHECKS_DIR)/sram_hold.tcl

# ---- Top IR drop with the partitions' current spread (design review DR-9) --

# The grid analysis takes a macro's current out at the middle of each of its
# supply pin shapes; this check cuts the partitions' M5 straps into pieces
# first (flow/checks/top_ir_spread.tcl). IR_SEGMENT as long as the
# partition is the unspread case.
IR_SEGMENT    ?= 10.8
IR_CHANNEL_MW ?= 105.911
IR_NETS       ?= VDD VSS

.PHONY: top_ir_spread

top_ir_spread:
	for phase in prepare analyze; do \
	  IR_PHASE=$$phase TOP_DB=$(CHECK_TOP_DB) IR_SOURCES=signoff/rfe_top_bumps.toml \
	  IR_CHANNEL_MW=$(IR_CHANNEL_MW) IR_SEGMENT=$(IR_SEGMENT) IR_LIMIT_PCT=1.5 IR_VOLTS=0.7 \
	  IR_NETS="$(IR_NETS)" IR_OUT=$(PD_CHECKS_BUILD)/ir_spread_$(IR_SEGMENT) \
	  $(PD_OPENROAD) $(PD_CHECKS_DIR)/top_ir_spread.tcl || exit 1; \
	done
