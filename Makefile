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

.PHONY: all channel channel_synth channel_floorplan channel_pdn channel_scan channel_place channel_views clean_channel
.PHONY: top top_synth top_floorplan top_pdn top_bumps top_place clean_top

all: channel

# ---- rfe_channel ----------------------------------------------------------

CHANNEL_SDC   = flow/rfe_channel/channel_flow.sdc
CHANNEL_MODES = $(CHANNEL_SDC) constraints/rfe_channel_func.sdc
CHANNEL_ORFS  = $(abspath $(CHANNEL_BUILD))/orfs
CHANNEL_YOSYS = $(CHANNEL_ORFS)/results/asap7/rfe_channel/base/1_2_yosys.v
CHANNEL_LIBS  = flow/scripts/channel_libs.tcl

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin.
CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

CHANNEL_OPENROAD = BUILD_DIR=$(CHANNEL_BUILD) SDC_FILE=$(CHANNEL_SDC) \
                   openroad -exit -no_init -threads $(NUM_CORES)

channel: channel_place

channel_synth:     $(CHANNEL_BUILD)/1_synth.v
channel_floorplan: $(CHANNEL_BUILD)/2_floorplan.odb
channel_pdn:       $(CHANNEL_BUILD)/3_pdn.odb
channel_scan:      $(CHANNEL_BUILD)/4_scan.odb
channel_place:     $(CHANNEL_BUILD)/5_place.odb
channel_views:     $(CHANNEL_BUILD)/rfe_channel.lef

$(eval $(call stamp,channel_synth,$(CHANNEL_RTL) flow/rfe_channel/config.mk flow/rfe_channel/sources.mk))
$(eval $(call stamp,channel_floorplan,flow/scripts/channel_floorplan.tcl $(CHANNEL_LIBS)))
$(eval $(call stamp,channel_pdn,flow/scripts/channel_pdn.tcl))
$(eval $(call stamp,channel_scan,flow/scripts/channel_scan.tcl rtl/rfe_pkg.sv))
$(eval $(call stamp,channel_place,flow/scripts/channel_place.tcl $(CHANNEL_LIBS) $(CHANNEL_MODES)))
$(eval $(call stamp,channel_views,flow/scripts/channel_abstract.tcl constraints/rfe_channel_func.sdc))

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

# Abstract and timing views for the top, one corner per session
$(CHANNEL_BUILD)/rfe_channel.lef: $(CHANNEL_BUILD)/5_place.odb $(STAMPS)/channel_views.sha
	for corner in fast typical slow; do \
	  BUILD_DIR=$(CHANNEL_BUILD) VIEW_CORNER=$$corner VIEW_DB=$(CHANNEL_BUILD)/5_place.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(CHANNEL_BUILD)/logs/6_views_$$corner.log \
	    flow/scripts/channel_abstract.tcl || exit 1; \
	done

$(CHANNEL_BUILD)/rfe_channel_slow.lib $(CHANNEL_BUILD)/rfe_channel_fast.lib $(CHANNEL_BUILD)/rfe_channel_typical.lib: $(CHANNEL_BUILD)/rfe_channel.lef
	test -f $@

clean_channel:
	rm -rf $(CHANNEL_BUILD)

# ---- rfe_top --------------------------------------------------------------

TOP_BUILD     ?= build/rfe_top
CHANNEL_VIEWS ?= $(CHANNEL_BUILD)

TOP_SDC       = constraints/rfe_top_func.sdc
TOP_ORFS      = $(abspath $(TOP_BUILD))/orfs
TOP_YOSYS     = $(TOP_ORFS)/results/asap7/rfe_top/base/1_2_yosys.v
TOP_LIBS      = flow/scripts/top_libs.tcl
TOP_VIEWS     = $(addprefix $(CHANNEL_VIEWS)/rfe_channel, .lef _slow.lib _fast.lib)

# Same cell restrictions as the partition
TOP_DONT_USE  = $(CHANNEL_DONT_USE)

TOP_OPENROAD  = BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) \
                openroad -exit -no_init -threads $(NUM_CORES)

include flow/rfe_top/sources.mk

top: top_place top_bumps

top_synth:     $(TOP_BUILD)/1_synth.v
top_floorplan: $(TOP_BUILD)/2_floorplan.odb
top_pdn:       $(TOP_BUILD)/3_pdn.odb
top_bumps:     $(TOP_BUILD)/rfe_top_bumps.toml
top_place:     $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_VIEWS) $(TOP_SDC) flow/rfe_top/config.mk flow/rfe_top/sources.mk
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_YOSYS)
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/rfe_top/config.mk \
	  WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=$(NUM_CORES) \
	  CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(TOP_YOSYS)
	cp $(TOP_YOSYS) $@
	cp $(TOP_ORFS)/reports/asap7/rfe_top/base/synth_stat.txt $(TOP_BUILD)/logs/1_synth_stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) flow/scripts/top_floorplan.tcl $(TOP_LIBS) $(TOP_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/scripts/top_floorplan.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/top_pdn.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_pdn.log flow/scripts/top_pdn.tcl

$(TOP_BUILD)/rfe_top_bumps.toml: $(TOP_BUILD)/3_pdn.odb flow/scripts/top_bumps.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_bumps.log flow/scripts/top_bumps.tcl

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb flow/scripts/top_place.tcl $(TOP_LIBS) $(TOP_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_place.log flow/scripts/top_place.tcl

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

# ---- Reference model ------------------------------------------------------

include model/model.mk

# ---- Continuous integration -----------------------------------------------

# Lock, design and the testbench with mutants at both levels, the partition's
# flow through global placement with its early sign-off and floorplan rules,
# and the top's early sign-off on its synthesized netlist
CI_OUT = build/signoff

.PHONY: ci ci_top_function ci_channel_function ci_channel_flow ci_top_early check_channel_floorplan

# make -j4 ci runs the four branches side by side
ci: ci_top_function ci_channel_function ci_top_early check_channel_floorplan

ci_top_function:
	signoff run signoff/rfe_top.toml --only lock,design,bench,mutants -j 4 --out $(CI_OUT)/ci_top_function

ci_channel_function:
	signoff run signoff/rfe_channel.toml --only lock,design,bench,mutants -j 4 --out $(CI_OUT)/ci_channel_function

ci_channel_flow: channel_place
	signoff run signoff/rfe_channel.toml --early $(CHANNEL_BUILD)/5_place.odb -j 4 --out $(CI_OUT)/ci_channel_early

check_channel_floorplan: ci_channel_flow
	LEVEL=rfe_channel STAGE=floorplan DB=$(CHANNEL_BUILD)/2_floorplan.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/check_floorplan.tcl
	LEVEL=rfe_channel STAGE=placed DB=$(CHANNEL_BUILD)/5_place.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/check_floorplan.tcl

ci_top_early: channel_views top_synth
	signoff run signoff/rfe_top.toml --early $(TOP_BUILD)/1_synth.v -j 4 --out $(CI_OUT)/ci_top_early
