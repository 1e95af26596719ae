# ---------------------------------------------------------------------------
# Makefile  Build stages of the Fujieda-RFE partition and top
# ---------------------------------------------------------------------------

PROJECT_ROOT  := $(CURDIR)
FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 4
CHANNEL_BUILD ?= build/rfe_channel

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TMPDIR       = /tmp

include flow/rfe_channel/sources.mk

# ---- Content stamps -------------------------------------------------------

# A fresh checkout gives every file a new date, so a stage follows the content
# of its source files: each stamp is rewritten only when their digest changes,
# and the stage depends on the stamp. Outputs of earlier stages live in build/
# and keep their dates.
STAMPS := build/stamps

define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE

.PHONY: all channel channel_synth channel_floorplan channel_pdn channel_scan channel_place clean_channel
.PHONY: channel_cts channel_groute channel_route channel_final channel_gds channel_views channel_latency
.PHONY: top top_synth top_floorplan top_pdn top_bumps top_place clean_top

all: channel

# ---- rfe_channel ----------------------------------------------------------

CHANNEL_SDC   = flow/rfe_channel/channel_flow.sdc
CHANNEL_MODES = $(CHANNEL_SDC) constraints/rfe_channel_func.sdc
CHANNEL_ORFS  = $(abspath $(CHANNEL_BUILD))/orfs
CHANNEL_YOSYS = $(CHANNEL_ORFS)/results/asap7/rfe_channel/base/1_2_yosys.v
CHANNEL_LIBS  = flow/scripts/channel_libs.tcl flow/scripts/channel_regions.tcl

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin.
CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

CHANNEL_OPENROAD = BUILD_DIR=$(CHANNEL_BUILD) SDC_FILE=$(CHANNEL_SDC) \
                   openroad -exit -no_init -threads $(NUM_CORES)

# Kit views for the GDS merge. The register files have no layout in the kit.
CHANNEL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach name,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(name).lef)
CHANNEL_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

channel: channel_gds channel_views channel_latency

channel_synth:     $(CHANNEL_BUILD)/1_synth.v
channel_floorplan: $(CHANNEL_BUILD)/2_floorplan.odb
channel_pdn:       $(CHANNEL_BUILD)/3_pdn.odb
channel_scan:      $(CHANNEL_BUILD)/4_scan.odb
channel_place:     $(CHANNEL_BUILD)/5_place.odb
channel_cts:       $(CHANNEL_BUILD)/6_cts.odb
channel_groute:    $(CHANNEL_BUILD)/7_groute.odb
channel_route:     $(CHANNEL_BUILD)/7_route.odb
channel_final:     $(CHANNEL_BUILD)/final.odb
channel_gds:       $(CHANNEL_BUILD)/final.gds
channel_views:     $(CHANNEL_BUILD)/rfe_channel.lef
channel_latency:   $(CHANNEL_BUILD)/clock_latency.txt

$(eval $(call stamp,channel_synth,$(CHANNEL_RTL) flow/rfe_channel/config.mk flow/rfe_channel/sources.mk))
$(eval $(call stamp,channel_floorplan,flow/scripts/channel_floorplan.tcl $(CHANNEL_LIBS)))
$(eval $(call stamp,channel_pdn,flow/scripts/channel_pdn.tcl))
$(eval $(call stamp,channel_scan,flow/scripts/channel_scan.tcl rtl/rfe_pkg.sv))
$(eval $(call stamp,channel_place,flow/scripts/channel_place.tcl flow/scripts/channel_stitch.tcl $(CHANNEL_LIBS) $(CHANNEL_MODES)))
$(eval $(call stamp,channel_cts,flow/scripts/channel_cts.tcl $(CHANNEL_LIBS) $(CHANNEL_MODES)))
$(eval $(call stamp,channel_groute,flow/scripts/channel_route.tcl $(CHANNEL_LIBS) $(CHANNEL_MODES)))
$(eval $(call stamp,channel_route,flow/scripts/channel_droute.tcl flow/scripts/channel_libs.tcl))
$(eval $(call stamp,channel_final,flow/scripts/channel_final.tcl $(CHANNEL_LIBS) constraints/rfe_channel_func.sdc))
$(eval $(call stamp,channel_views,flow/scripts/channel_abstract.tcl constraints/rfe_channel_func.sdc))
$(eval $(call stamp,channel_latency,flow/scripts/channel_latency.tcl constraints/rfe_channel_func.sdc))

$(CHANNEL_BUILD)/1_synth.v: $(STAMPS)/channel_synth.sha
	mkdir -p $(CHANNEL_BUILD)/logs
	rm -f $(CHANNEL_YOSYS)
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rfe_channel/config.mk \
	  WORK_HOME=$(CHANNEL_ORFS) \
	  NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(CHANNEL_DONT_USE)" \
	  $(CHANNEL_YOSYS)
	cp $(CHANNEL_YOSYS) $@
	cp $(CHANNEL_ORFS)/reports/asap7/rfe_channel/base/synth_stat.txt $(CHANNEL_BUILD)/logs/1_synth_stat.txt

$(CHANNEL_BUILD)/2_floorplan.odb: $(CHANNEL_BUILD)/1_synth.v $(STAMPS)/channel_floorplan.sha
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/2_floorplan.log flow/scripts/channel_floorplan.tcl

$(CHANNEL_BUILD)/3_pdn.odb: $(CHANNEL_BUILD)/2_floorplan.odb $(STAMPS)/channel_pdn.sha
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/3_pdn.log flow/scripts/channel_pdn.tcl

$(CHANNEL_BUILD)/4_scan.odb: $(CHANNEL_BUILD)/3_pdn.odb $(STAMPS)/channel_scan.sha
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/4_scan.log flow/scripts/channel_scan.tcl

$(CHANNEL_BUILD)/5_place.odb: $(CHANNEL_BUILD)/4_scan.odb $(STAMPS)/channel_place.sha
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/5_place.log flow/scripts/channel_place.tcl

$(CHANNEL_BUILD)/6_cts.odb: $(CHANNEL_BUILD)/5_place.odb $(STAMPS)/channel_cts.sha
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/6_cts.log flow/scripts/channel_cts.tcl

$(CHANNEL_BUILD)/7_groute.odb: $(CHANNEL_BUILD)/6_cts.odb $(STAMPS)/channel_groute.sha
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/7_groute.log flow/scripts/channel_route.tcl

# An empty CHANNEL_DROUTE_END_ITER leaves the router's own pass limit
CHANNEL_DROUTE_END_ITER ?= 15

$(CHANNEL_BUILD)/7_route.odb: $(CHANNEL_BUILD)/7_groute.odb $(STAMPS)/channel_route.sha
	CHANNEL_DROUTE_END_ITER=$(CHANNEL_DROUTE_END_ITER) $(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/7_route.log flow/scripts/channel_droute.tcl

# One step writes the database, DEF, netlist and SPEF
$(CHANNEL_BUILD)/final.odb: $(CHANNEL_BUILD)/7_route.odb $(STAMPS)/channel_final.sha
	$(CHANNEL_OPENROAD) -log $(CHANNEL_BUILD)/logs/8_final.log flow/scripts/channel_final.tcl

$(CHANNEL_BUILD)/final.def $(CHANNEL_BUILD)/final.v $(CHANNEL_BUILD)/rfe_channel.spef: $(CHANNEL_BUILD)/final.odb
	test -f $@

# The .lyt names its LEFs relative to the DEF's folder, or the GDS loses its
# vias with only a warning
$(CHANNEL_BUILD)/final.gds: $(CHANNEL_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(CHANNEL_BUILD)/klayout.lyt \
	  --lef-files $(CHANNEL_LEFS) \
	  --reference-dir $(CHANNEL_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=rfe_channel \
	  -rd in_def=$(CHANNEL_BUILD)/final.def \
	  -rd in_files="$(CHANNEL_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(CHANNEL_BUILD)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CHANNEL_BUILD)/logs/8_gds.log 2>&1 || \
	  { tail -20 $(CHANNEL_BUILD)/logs/8_gds.log; rm -f $@; exit 1; }

# Abstract and timing views for the top, one corner per session
$(CHANNEL_BUILD)/rfe_channel.lef: $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/rfe_channel.spef $(STAMPS)/channel_views.sha
	for corner in fast typical slow; do \
	  BUILD_DIR=$(CHANNEL_BUILD) VIEW_CORNER=$$corner VIEW_DB=$(CHANNEL_BUILD)/final.odb \
	  VIEW_SPEF=$(CHANNEL_BUILD)/rfe_channel.spef \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(CHANNEL_BUILD)/logs/9_views_$$corner.log \
	    flow/scripts/channel_abstract.tcl || exit 1; \
	done

$(CHANNEL_BUILD)/rfe_channel_slow.lib $(CHANNEL_BUILD)/rfe_channel_fast.lib $(CHANNEL_BUILD)/rfe_channel_typical.lib: $(CHANNEL_BUILD)/rfe_channel.lef
	test -f $@

# Clock pin to sink latency for the budgets and the top's tree, one corner
# per session
$(CHANNEL_BUILD)/clock_latency.txt: $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/rfe_channel.spef $(STAMPS)/channel_latency.sha
	for corner in slow fast; do \
	  BUILD_DIR=$(CHANNEL_BUILD) LATENCY_CORNER=$$corner \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(CHANNEL_BUILD)/logs/9_latency_$$corner.log \
	    flow/scripts/channel_latency.tcl || exit 1; \
	done
	cat $(CHANNEL_BUILD)/clock_latency_slow.txt $(CHANNEL_BUILD)/clock_latency_fast.txt > $@

clean_channel:
	rm -rf $(CHANNEL_BUILD)

# ---- rfe_top --------------------------------------------------------------

TOP_BUILD     ?= build/rfe_top
CHANNEL_VIEWS ?= $(CHANNEL_BUILD)

# The top is placed, clocked and routed against the partition's early views
# (from its placed database): the abstract's pins and keep-outs are fixed at
# the partition's floorplan, so the top need not wait for the routed
# partition. The final stage, the GDS merge and sign-off read the routed
# views in CHANNEL_VIEWS.
TOP_EARLY_VIEWS ?= $(CHANNEL_BUILD)/early_views

TOP_SDC       = constraints/rfe_top_func.sdc
TOP_ORFS      = $(abspath $(TOP_BUILD))/orfs
TOP_YOSYS     = $(TOP_ORFS)/results/asap7/rfe_top/base/1_2_yosys.v
TOP_LIBS      = flow/scripts/top_libs.tcl
TOP_VIEWS     = $(addprefix $(CHANNEL_VIEWS)/rfe_channel, .lef _slow.lib _fast.lib)
TOP_VIEWS_EARLY = $(addprefix $(TOP_EARLY_VIEWS)/rfe_channel, .lef _slow.lib _fast.lib)

# Same cell restrictions as the partition
TOP_DONT_USE  = $(CHANNEL_DONT_USE)

TOP_OPENROAD  = BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) CHANNEL_VIEWS=$(abspath $(TOP_EARLY_VIEWS)) \
                openroad -exit -no_init -threads $(NUM_CORES)

include flow/rfe_top/sources.mk

top: top_place top_bumps

top_synth:     $(TOP_BUILD)/1_synth.v
top_floorplan: $(TOP_BUILD)/2_floorplan.odb
top_pdn:       $(TOP_BUILD)/3_pdn.odb
top_bumps:     signoff/rfe_top_bumps.toml
top_place:     $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_VIEWS_EARLY) $(TOP_SDC) flow/rfe_top/config.mk flow/rfe_top/sources.mk
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_YOSYS)
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rfe_top/config.mk \
	  WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=$(NUM_CORES) \
	  CHANNEL_VIEWS=$(abspath $(TOP_EARLY_VIEWS)) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(TOP_YOSYS)
	cp $(TOP_YOSYS) $@
	cp $(TOP_ORFS)/reports/asap7/rfe_top/base/synth_stat.txt $(TOP_BUILD)/logs/1_synth_stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS_EARLY) flow/scripts/top_floorplan.tcl $(TOP_LIBS) $(TOP_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/scripts/top_floorplan.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/top_pdn.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_pdn.log flow/scripts/top_pdn.tcl

# The feed points are committed, since the top's sign-off configuration
# includes them. They follow the M9 straps of the grid stage.
signoff/rfe_top_bumps.toml: $(TOP_BUILD)/3_pdn.odb flow/scripts/top_bumps.tcl
	BUMPS_FILE=$@ $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_bumps.log flow/scripts/top_bumps.tcl

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb flow/scripts/top_place.tcl $(TOP_LIBS) $(TOP_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_place.log flow/scripts/top_place.tcl

# ---- rfe_top: clock tree to GDS -------------------------------------------

# Clock arrival inside a partition, from its pin to its sinks, in ps, until
# the routed partition gives its measured latency. The fast value follows
# the ratio between the corners of the top's own tap trees.
PARTITION_LATENCY_SLOW  ?= 250
PARTITION_LATENCY_FAST  ?= 150

# A view written from the placed partition has an ideal clock. The stages
# below then time against a copy whose clk arcs carry the latency above and
# whose clk pin has one BUFx12f input (fF) in place of every sink.
PARTITION_VIEWS_IDEAL   ?= 1
PARTITION_CLOCK_PIN_CAP ?= 2.26

TOP_STAGE_VIEWS = $(TOP_BUILD)/views
TOP_STAGE_LIBS  = $(TOP_LIBS) flow/scripts/top_clock.tcl $(TOP_STAGE_VIEWS)/rfe_channel_slow.lib
TOP_STAGE       = BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) CHANNEL_VIEWS=$(abspath $(TOP_STAGE_VIEWS)) \
                  PARTITION_LATENCY_SLOW=$(PARTITION_LATENCY_SLOW) PARTITION_LATENCY_FAST=$(PARTITION_LATENCY_FAST) \
                  openroad -exit -no_init -threads $(NUM_CORES)
TOP_LYT         = $(TOP_BUILD)/objects/klayout.lyt
TOP_CELL_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS    = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS   = $(wildcard $(CHANNEL_BUILD)/final.gds)

.PHONY: top_views top_cts top_groute top_route top_final

top_views: $(TOP_STAGE_VIEWS)/rfe_channel_slow.lib
top_cts:   $(TOP_BUILD)/5_cts.odb
top_groute: $(TOP_BUILD)/6_groute.odb
top_route: $(TOP_BUILD)/6_route.odb
top_final: $(TOP_BUILD)/final.gds

$(TOP_STAGE_VIEWS)/rfe_channel_slow.lib: $(TOP_VIEWS_EARLY) flow/scripts/top_views.tcl
ifeq ($(PARTITION_VIEWS_IDEAL),1)
	tclsh flow/scripts/top_views.tcl $(TOP_EARLY_VIEWS) $(TOP_STAGE_VIEWS) \
	  $(PARTITION_LATENCY_SLOW) $(PARTITION_LATENCY_FAST) $(PARTITION_CLOCK_PIN_CAP)
else
	mkdir -p $(TOP_STAGE_VIEWS)
	cp $(TOP_VIEWS_EARLY) $(TOP_STAGE_VIEWS)
endif

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb flow/scripts/top_cts.tcl $(TOP_STAGE_LIBS) $(TOP_SDC)
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/5_cts.log flow/scripts/top_cts.tcl

$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/5_cts.odb flow/scripts/top_route.tcl $(TOP_STAGE_LIBS) $(TOP_SDC)
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/6_groute.log flow/scripts/top_route.tcl

# An empty TOP_DROUTE_END_ITER leaves the router's own pass limit
TOP_DROUTE_END_ITER ?=

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_groute.odb flow/scripts/top_droute.tcl $(TOP_LIBS)
	TOP_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) $(TOP_STAGE) -log $(TOP_BUILD)/logs/6_route.log flow/scripts/top_droute.tcl

# Also writes final.def, final.v and final_slow.spef, final_fast.spef. Its
# reports time the top against the routed partition's views.
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/6_route.odb flow/scripts/top_final.tcl $(TOP_LIBS) flow/scripts/top_clock.tcl $(TOP_VIEWS) $(TOP_SDC)
	BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) \
	  PARTITION_LATENCY_SLOW=$(PARTITION_LATENCY_SLOW) PARTITION_LATENCY_FAST=$(PARTITION_LATENCY_FAST) \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(TOP_BUILD)/logs/7_final.log flow/scripts/top_final.tcl

$(TOP_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_VIEWS)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_CELL_LEFS) $(CHANNEL_VIEWS)/rfe_channel.lef --reference-dir $(TOP_BUILD)

# The SRAMs have no layout in the kit and stay empty cells inside the
# partition's GDS. Until the partition has a GDS of its own, rfe_channel
# stays empty too.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_LYT) $(PARTITION_GDS)
	GDS_ALLOW_EMPTY='$(if $(PARTITION_GDS),fake.*,rfe_channel|fake.*)' klayout -zz -rd design_name=rfe_top \
	  -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_CELL_GDS) $(PARTITION_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(TOP_LYT) -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/7_gds.log 2>&1 || (tail $(TOP_BUILD)/logs/7_gds.log; exit 1)

clean_top:
	rm -rf $(TOP_BUILD)

# ---- Pictures -------------------------------------------------------------

# Small PNGs of the placed levels for runs/, drawn from instance boxes
.PHONY: pictures
pictures: runs/rfe_channel_placed.png runs/rfe_top_placed.png

runs/rfe_channel_placed.png: $(CHANNEL_BUILD)/5_place.odb flow/scripts/picture_dump.tcl flow/scripts/picture_draw.py
	PICTURE_DB=$< PICTURE_BOXES=$(CHANNEL_BUILD)/picture_boxes.txt \
	  openroad -exit -no_init flow/scripts/picture_dump.tcl
	python3 flow/scripts/picture_draw.py $(CHANNEL_BUILD)/picture_boxes.txt $@ 500

runs/rfe_top_placed.png: $(TOP_BUILD)/4_place.odb flow/scripts/picture_dump.tcl flow/scripts/picture_draw.py
	PICTURE_DB=$< PICTURE_BOXES=$(TOP_BUILD)/picture_boxes.txt \
	  openroad -exit -no_init flow/scripts/picture_dump.tcl
	python3 flow/scripts/picture_draw.py $(TOP_BUILD)/picture_boxes.txt $@ 800

# Small PNGs of the routed levels, drawn by KLayout from their GDS
.PHONY: routed_pictures
routed_pictures: runs/rfe_channel_routed.png runs/rfe_top_routed.png

runs/rfe_channel_routed.png: $(CHANNEL_BUILD)/final.gds flow/scripts/gds_picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=500 -rd layers=M2,M3,M4,M5 -r flow/scripts/gds_picture.py

runs/rfe_top_routed.png: $(TOP_BUILD)/final.gds flow/scripts/gds_picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=800 -rd layers=M2,M3,M4,M5,M6,M7 -r flow/scripts/gds_picture.py

# ---- Reference model ------------------------------------------------------

include model/model.mk

# ---- Own checks -----------------------------------------------------------

include tb/checks.mk
include flow/checks/checks.mk

# ---- Continuous integration -----------------------------------------------

# Lock, design and the testbench with mutants at both levels, the partition's
# flow through global placement with its early sign-off and floorplan rules,
# and the top's early sign-off on its synthesized netlist
CI_OUT = build/signoff

.PHONY: ci ci_top_function ci_channel_function ci_channel_flow ci_top_early check_channel_floorplan

# make -j4 ci runs the four branches side by side
ci: ci_top_function ci_channel_function ci_top_early check_channel_floorplan xprop

ci_top_function:
	signoff run signoff/rfe_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/ci_top_function

ci_channel_function:
	signoff run signoff/rfe_channel.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/ci_channel_function

ci_channel_flow: channel_place
	signoff run signoff/rfe_channel.toml --early $(CHANNEL_BUILD)/5_place.odb -j 4 --out $(CI_OUT)/ci_channel_early

check_channel_floorplan: ci_channel_flow
	LEVEL=rfe_channel STAGE=floorplan DB=$(CHANNEL_BUILD)/2_floorplan.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/check_floorplan.tcl
	LEVEL=rfe_channel STAGE=placed DB=$(CHANNEL_BUILD)/5_place.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/check_floorplan.tcl

# The top is synthesized against views of the placed partition, with
# estimated wires and an ideal clock, so that CI needs no routed partition
CI_VIEWS     = $(TOP_EARLY_VIEWS)
CI_TOP_BUILD = build/ci_top

$(CI_VIEWS)/rfe_channel.lef: $(CHANNEL_BUILD)/5_place.odb $(STAMPS)/channel_views.sha
	mkdir -p $(CI_VIEWS)
	for corner in fast typical slow; do \
	  BUILD_DIR=$(CI_VIEWS) VIEW_CORNER=$$corner VIEW_DB=$(CHANNEL_BUILD)/5_place.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(CI_VIEWS)/views_$$corner.log \
	    flow/scripts/channel_abstract.tcl || exit 1; \
	done

$(CI_VIEWS)/rfe_channel_slow.lib $(CI_VIEWS)/rfe_channel_fast.lib $(CI_VIEWS)/rfe_channel_typical.lib: $(CI_VIEWS)/rfe_channel.lef
	test -f $@

ci_top_early: $(CI_VIEWS)/rfe_channel.lef
	$(MAKE) top_synth TOP_BUILD=$(CI_TOP_BUILD) CHANNEL_VIEWS=$(CI_VIEWS)
	signoff run signoff/rfe_top.toml --early $(CI_TOP_BUILD)/1_synth.v -D channel_views=$(CI_VIEWS) \
	  -j 4 --out $(CI_OUT)/ci_top_early

# ---- Sign-off -------------------------------------------------------------

# Both levels from the checkout to GDS, the sign-off command on each, and the
# project's own checks. It takes hours and runs outside CI. With make -k
# every check runs even when an earlier one fails.
SIGNOFF_OUT = build/signoff

.PHONY: signoff signoff_channel signoff_top own_checks

signoff: signoff_channel signoff_top own_checks

signoff_channel: channel
	signoff run signoff/rfe_channel.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/rfe_channel

signoff_top: top_final
	signoff run signoff/rfe_top.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/rfe_top

# Flat timing reads the netlists and parasitics that the two sign-off runs
# leave in their folders, so those run first, whatever their verdict
own_checks: channel top_final
	$(MAKE) xprop
	$(MAKE) scan_shift_channel SCAN_CHANNEL_DB=$(CHANNEL_BUILD)/final.odb
	$(MAKE) scan_shift_top SCAN_TOP_DB=$(TOP_BUILD)/final.odb
	$(MAKE) hold_buffer_share slvt_share utilization sram_hold
	$(MAKE) flat_timing
	$(MAKE) top_ir_spread
