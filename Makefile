# Flow targets, one set per level:
#   lane-synth lane-floorplan lane-place lane-views lane-early
#   top-synth  top-floorplan  top-place  top-early
#   floorplan-check   holds both placed levels to the floorplan and scan targets
#   floorplan-check-bad   the same check on a deliberately bad lane, where it must fail
#   pictures          PNG pictures of both placed levels, into runs/
# Every output goes under build/flow, or FLOW_BUILD.

THREADS ?= 4
SYNTH_VTS ?= R L SL
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# Cells that no step may use: the platform's small and congested cells, flops without a scan
# twin or with an asynchronous control, latches, and scan flops and clock gates, which only
# the scan swap and the RTL's own wrappers place.
CELLS_BARRED := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

include tools/tools.mk

design_files = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json)

FLOW_BUILD ?= build/flow
LANE_RTL ?= $(call design_files,ipt_lane)
TOP_RTL ?= $(call design_files,ipt_top)

LANE := $(FLOW_BUILD)/ipt_lane
TOP := $(FLOW_BUILD)/ipt_top
LANE_RESULTS := $(LANE)/results/asap7/ipt_lane/base
TOP_RESULTS := $(TOP)/results/asap7/ipt_top/base
LANE_VIEWS := $(LANE)/views

# The top reads the lane's views from here. LANE_MODEL names another folder of views, so the
# top can be placed while the lane's own views are out of date.
LANE_MODEL ?= $(LANE_VIEWS)

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-early
.PHONY: top-synth top-floorplan top-place top-early floorplan-check floorplan-check-bad pictures

# LANE
lane-synth: $(LANE)/synth/ipt_lane.v
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb $(LANE)/placed.def
lane-views: $(LANE_VIEWS)/ipt_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/ipt_lane_$(corner).lib)

$(LANE)/synth/ipt_lane.v: $(LANE_RTL) constraints/ipt_lane/func.sdc constraints/ipt_lane/ipt_lane.sdc tools/synth.tcl
	$(call synthesize,ipt_lane,$(LANE)/synth,$(LANE_RTL),constraints/ipt_lane/func.sdc,$(ASAP7_LIB_DIR)/fakeram_256x128.lib,)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE)/synth/ipt_lane.v constraints/ipt_lane/flow.sdc $(wildcard flow/ipt_lane/*) $(wildcard flow/common/*)
	$(call start_layout,ipt_lane,$(LANE)/synth/ipt_lane.v,constraints/ipt_lane/flow.sdc)
	$(call orfs,ipt_lane) floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(call orfs,ipt_lane) place

$(LANE)/placed.def: $(LANE_RESULTS)/3_place.odb flow/common/write_def.tcl
	LAYOUT_DB=3_place.odb LAYOUT_DEF=$(CURDIR)/$@ $(call orfs,ipt_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl > $(LANE)/write_def.log

$(LANE_VIEWS)/ipt_lane_slow.lib $(LANE_VIEWS)/ipt_lane.lef: $(LANE_RESULTS)/3_place.odb flow/ipt_lane/views.tcl
	$(call lane_view,slow,$(call ss_libs,$(SYNTH_VTS)),$(LANE_RESULTS)/3_place.odb,$(LANE_VIEWS)/ipt_lane_slow.lib,$(LANE_VIEWS)/ipt_lane.lef)

$(LANE_VIEWS)/ipt_lane_typical.lib: $(LANE_RESULTS)/3_place.odb flow/ipt_lane/views.tcl
	$(call lane_view,typical,$(call corner_libs,TT,$(SYNTH_VTS)),$(LANE_RESULTS)/3_place.odb,$@,)

$(LANE_VIEWS)/ipt_lane_fast.lib: $(LANE_RESULTS)/3_place.odb flow/ipt_lane/views.tcl
	$(call lane_view,fast,$(call corner_libs,FF,$(SYNTH_VTS)),$(LANE_RESULTS)/3_place.odb,$@,)

lane-early: $(LANE)/placed.def
	signoff run signoff/ipt_lane.toml --early $<

# TOP
top-synth: $(TOP)/synth/ipt_top.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP)/placed.def

$(TOP)/synth/ipt_top.v: $(TOP_RTL) constraints/ipt_top/func.sdc constraints/ipt_top/ipt_top.sdc tools/synth.tcl $(LANE_MODEL)/ipt_lane_slow.lib
	$(call synthesize,ipt_top,$(TOP)/synth,$(TOP_RTL),constraints/ipt_top/func.sdc,$(LANE_MODEL)/ipt_lane_slow.lib,ipt_lane)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/synth/ipt_top.v constraints/ipt_top/flow.sdc $(wildcard flow/ipt_top/*) $(wildcard flow/common/*) $(LANE_MODEL)/ipt_lane.lef
	$(call start_layout,ipt_top,$(TOP)/synth/ipt_top.v,constraints/ipt_top/flow.sdc)
	$(call orfs,ipt_top) LANE_VIEWS=$(CURDIR)/$(LANE_MODEL) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs,ipt_top) LANE_VIEWS=$(CURDIR)/$(LANE_MODEL) place

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb flow/common/write_def.tcl
	LAYOUT_DB=3_place.odb LAYOUT_DEF=$(CURDIR)/$@ $(call orfs,ipt_top) LANE_VIEWS=$(CURDIR)/$(LANE_MODEL) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl > $(TOP)/write_def.log

top-early: $(TOP)/placed.def
	signoff run signoff/ipt_top.toml --early $<

# CHECKS
KIT_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(call ss_lefs,$(SYNTH_VTS)) $(ASAP7_DIR)/lef/fakeram_256x128.lef
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=$(3) CHECK_LEFS="$(KIT_LEFS) $(4)" \
  openroad -exit -no_splash scripts/floorplan_check.tcl

floorplan-check: $(LANE)/placed.def $(TOP)/placed.def
	$(call floorplan_check,ipt_lane,$(LANE)/placed.def,flow/ipt_lane/config.mk,)
	$(call floorplan_check,ipt_top,$(TOP)/placed.def,flow/ipt_top/config.mk,$(LANE_MODEL)/ipt_lane.lef)

# A lane with turned and misplaced SRAMs, pins off their edge, one chain and too high a routing
# layer, on which the check must fail.
floorplan-check-bad:
	$(call floorplan_check,ipt_lane,tests/cases/floorplan_check/bad_lane.def,tests/cases/floorplan_check/bad_lane.mk,)

# PICTURES
# The top is drawn large enough for single cells to show, then scaled down.
picture = PICTURE_WIDTH=$(4) PICTURE_LEFS="$(KIT_LEFS) $(3)" PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_splash flow/common/picture.tcl > build/flow/$(basename $(notdir $(2))).log 2>&1

pictures: $(LANE)/placed.def $(TOP)/placed.def
	mkdir -p runs
	$(call picture,$(LANE)/placed.def,runs/ipt_lane_placed.png,,1600)
	$(call picture,$(TOP)/placed.def,build/flow/ipt_top_placed_large.png,$(LANE_MODEL)/ipt_lane.lef,8000)
	convert build/flow/ipt_top_placed_large.png -resize 3000x runs/ipt_top_placed.png
