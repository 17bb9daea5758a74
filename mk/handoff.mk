# HAND-OFF VIEWS
# Each level's views come from its final database: GDS, routed netlist, DEF, a SPEF for each
# corner that sign-off times, and an SDC for each mode and corner; the lane adds its LEF and a
# Liberty view for each corner. Corners are named slow, typical and fast (SS, TT and FF).
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist
HANDOFF_LOGS := build/handoff/logs

kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_kit_libs = $(call corner_libs,$(call kit_corner,$(1)),$(SYNTH_VTS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# handoff_set FOLDER, LEVEL
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(mode)_$(corner).sdc))
handoff_set = $(1)/$(2).gds $(1)/$(2).v $(1)/$(2).def $(call handoff_spefs,$(1),$(2)) $(call handoff_sdcs,$(1),$(2))

LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/ipt_lane_$(corner).lib)
LANE_HANDOFF_SET := $(call handoff_set,$(LANE_HANDOFF),ipt_lane) $(LANE_VIEWS)/ipt_lane.lef $(LANE_LIBS)
TOP_HANDOFF_SET := $(call handoff_set,$(TOP_HANDOFF),ipt_top)

# handoff_extract LEVEL, folder, layout call: netlist, DEF and SPEFs from the final database
define handoff_extract
	mkdir -p $(2) $(HANDOFF_LOGS)
	HANDOFF_DIR=$(CURDIR)/$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(3) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1)
endef

# handoff_sdc LEVEL, folder, MODE_CORNER, libraries: one mode's constraints written as plain SDC
# at one corner, in a session of its own
handoff_sdc = mkdir -p $(HANDOFF_LOGS); \
  $(call sta_session,flow/common/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(3).sdc.log,\
    HANDOFF_LEVEL=$(1) HANDOFF_LIBS="$(4)" HANDOFF_NETLIST=$(2)/$(1).v \
    HANDOFF_SPEF=$(2)/$(1)_$(word 2,$(subst _, ,$(3))).spef SIGNOFF_ROLE=$(word 2,$(subst _, ,$(3))) \
    HANDOFF_SOURCE_SDC=constraints/$(1)/$(word 1,$(subst _, ,$(3))).sdc HANDOFF_SDC=$(2)/$(1)_$(3).sdc)

# LANE
lane-handoff: $(LANE_HANDOFF_SET)

STAMP_lane-handoff = flow/common/handoff.tcl
$(LANE_HANDOFF)/ipt_lane.v $(LANE_HANDOFF)/ipt_lane.def $(call handoff_spefs,$(LANE_HANDOFF),ipt_lane) &: \
  $(LANE_RESULTS)/6_final.gds $(STAMPS)/lane-handoff.sum
	$(call handoff_extract,ipt_lane,$(LANE_HANDOFF),$(call orfs,ipt_lane))

$(LANE_HANDOFF)/ipt_lane.gds: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(LANE_HANDOFF)
	cp $< $@

STAMP_lane-sdc = flow/common/handoff_sdc.tcl $(wildcard constraints/ipt_lane/*.sdc)
$(LANE_HANDOFF)/ipt_lane_%.sdc: $(LANE_HANDOFF)/ipt_lane.v $(STAMPS)/lane-sdc.sum
	$(call handoff_sdc,ipt_lane,$(LANE_HANDOFF),$*,$(call handoff_kit_libs,$(word 2,$(subst _, ,$*))))

# The timing views are read without the input drivers, each corner in a session of its own,
# from that corner's SPEF (flow/ipt_lane/views.tcl).
lane-views: $(LANE_VIEWS)/ipt_lane.lef $(LANE_LIBS)

STAMP_lane-views = flow/ipt_lane/views.tcl constraints/ipt_lane/func.sdc constraints/ipt_lane/ipt_lane.sdc
lane_routed_view = $(call lane_view,$(1),$(call corner_libs,$(call kit_corner,$(1)),$(SYNTH_VTS)),$(LANE_RESULTS)/6_final.odb,$(2),$(3),$(LANE_HANDOFF)/ipt_lane_$(1).spef)

$(LANE_VIEWS)/ipt_lane_slow.lib $(LANE_VIEWS)/ipt_lane.lef &: $(LANE_HANDOFF)/ipt_lane_slow.spef $(STAMPS)/lane-views.sum
	$(call lane_routed_view,slow,$(LANE_VIEWS)/ipt_lane_slow.lib,$(LANE_VIEWS)/ipt_lane.lef)

$(LANE_VIEWS)/ipt_lane_typical.lib: $(LANE_HANDOFF)/ipt_lane_typical.spef $(STAMPS)/lane-views.sum
	$(call lane_routed_view,typical,$@,)

$(LANE_VIEWS)/ipt_lane_fast.lib: $(LANE_HANDOFF)/ipt_lane_fast.spef $(STAMPS)/lane-views.sum
	$(call lane_routed_view,fast,$@,)

# TOP
# The top's GDS is the merged one, with the lane's GDS in each lane outline.
top-handoff: $(TOP_HANDOFF_SET)

STAMP_top-handoff = flow/common/handoff.tcl
$(TOP_HANDOFF)/ipt_top.v $(TOP_HANDOFF)/ipt_top.def $(call handoff_spefs,$(TOP_HANDOFF),ipt_top) &: \
  $(TOP_RESULTS)/6_final.gds $(STAMPS)/top-handoff.sum
	$(call handoff_extract,ipt_top,$(TOP_HANDOFF),$(top_orfs))

$(TOP_HANDOFF)/ipt_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_HANDOFF)
	cp $< $@

STAMP_top-sdc = flow/common/handoff_sdc.tcl $(wildcard constraints/ipt_top/*.sdc)
$(TOP_HANDOFF)/ipt_top_%.sdc: $(TOP_HANDOFF)/ipt_top.v $(LANE_LIBS) $(STAMPS)/top-sdc.sum
	$(call handoff_sdc,ipt_top,$(TOP_HANDOFF),$*,$(call handoff_kit_libs,$(word 2,$(subst _, ,$*))) $(LANE_VIEWS)/ipt_lane_$(word 2,$(subst _, ,$*)).lib)

# STANDING ALONE
# Each level's set is timed on its own in a fresh session for each mode at SS and FF: its
# netlist, SPEF and SDC and the kit's cell and SRAM Liberty, and at the top the lane's
# Liberty. A missing view of either level, an SDC line that is not plain SDC, a warning while
# reading the SPEF or the SDC, or an unconstrained endpoint fails the check. Slack is
# reported, not judged, since sign-off judges it. No rule here names a view as a
# prerequisite, so the check never starts the flow.
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_CHECK_OUT ?= build/handoff/check
HANDOFF_CHECK_SUMMARIES := $(foreach level,ipt_top ipt_lane,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_OUT)/$(level)_$(mode)_$(corner).summary)))

# handoff_check LEVEL_MODE_CORNER, lane folder, top folder, output folder
check_level = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
check_corner = $(word 4,$(subst _, ,$(1)))
check_folder = $(if $(filter ipt_top,$(call check_level,$(1))),$(3),$(2))
handoff_check = mkdir -p $(4); rm -f $(4)/$(1).summary; \
  $(call sta_session,scripts/handoff_check.tcl,$(4)/$(1).log,\
    CHECK_LEVEL=$(call check_level,$(1)) CHECK_MODE=$(word 3,$(subst _, ,$(1))) CHECK_CORNER=$(call check_corner,$(1)) \
    CHECK_SET="$(call handoff_set,$(2),ipt_lane) $(2)/ipt_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/ipt_lane_$(corner).lib) $(call handoff_set,$(3),ipt_top)" \
    CHECK_KIT_LIBS="$(call handoff_kit_libs,$(call check_corner,$(1)))" \
    CHECK_LANE_LIB=$(2)/ipt_lane_$(call check_corner,$(1)).lib \
    CHECK_NETLIST=$(call check_folder,$(1),$(2),$(3))/$(call check_level,$(1)).v \
    CHECK_SPEF=$(call check_folder,$(1),$(2),$(3))/$(call check_level,$(1))_$(call check_corner,$(1)).spef \
    CHECK_SDC=$(call check_folder,$(1),$(2),$(3))/$(1).sdc CHECK_REPORT=$(4)/$(1).rpt CHECK_SUMMARY=$(4)/$(1).summary)

.PHONY: handoff-check handoff-check-bad
handoff-check: $(HANDOFF_CHECK_SUMMARIES)
	@cat $^

$(HANDOFF_CHECK_OUT)/%.summary: FORCE
	@$(call handoff_check,$*,$(LANE_HANDOFF),$(TOP_HANDOFF),$(HANDOFF_CHECK_OUT))

# The top's set with the lane's slow Liberty left out, and the top's set with the functional SDC
# at SS replaced by one that clocks core_clk alone: the check must fail on the missing file, and
# on the endpoints that the other clocks leave untimed.
HANDOFF_BAD := build/handoff/check_bad
HANDOFF_BAD_SDC := tests/cases/sta/core_clock_only.sdc

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/no_lane_lib/ipt_lane $(HANDOFF_BAD)/one_clock/ipt_top
	ln -s $(abspath $(filter-out $(LANE_VIEWS)/ipt_lane_slow.lib,$(LANE_HANDOFF_SET))) $(HANDOFF_BAD)/no_lane_lib/ipt_lane
	$(call must_fail,$(call handoff_check,ipt_top_func_slow,$(HANDOFF_BAD)/no_lane_lib/ipt_lane,$(TOP_HANDOFF),$(HANDOFF_BAD)/no_lane_lib),HANDOFF FAIL ipt_top func slow: missing file $(HANDOFF_BAD)/no_lane_lib/ipt_lane/ipt_lane_slow.lib)
	ln -s $(abspath $(filter-out %_func_slow.sdc,$(TOP_HANDOFF_SET))) $(HANDOFF_BAD)/one_clock/ipt_top
	cp $(HANDOFF_BAD_SDC) $(HANDOFF_BAD)/one_clock/ipt_top/ipt_top_func_slow.sdc
	$(call must_fail,$(call handoff_check,ipt_top_func_slow,$(LANE_HANDOFF),$(HANDOFF_BAD)/one_clock/ipt_top,$(HANDOFF_BAD)/one_clock),HANDOFF FAIL ipt_top func slow: [0-9]* unconstrained endpoints)
