# The checks read the hand-off views of both levels. With STA_VIEWS=placed they read views
# written from the placed databases instead, with parasitics estimated from placement and, in
# flat timing, ideal clocks, so their figures are estimates.

STA_BUILD ?= build/sta
STA_VIEWS ?= handoff
STA_PENDING ?= signoff/pending
STA_OUT := $(STA_BUILD)/$(STA_VIEWS)
STA_CASES := tests/cases/sta

ifeq ($(STA_VIEWS),placed)
STA_LANE_DIR ?= $(STA_BUILD)/placed/ipt_lane
STA_TOP_DIR ?= $(STA_BUILD)/placed/ipt_top
STA_LANE_LEF ?= $(LANE_MODEL)/ipt_lane.lef
STA_CLOCKS ?= ideal
STA_LANE_SPEF ?= $(STA_LANE_DIR)/ipt_lane.spef
STA_TOP_SPEF ?= $(STA_TOP_DIR)/ipt_top.spef
else
STA_LANE_DIR ?= $(LANE_HANDOFF)
STA_TOP_DIR ?= $(TOP_HANDOFF)
STA_LANE_LEF ?= $(LANE_HANDOFF)/ipt_lane.lef
STA_CLOCKS ?= propagated
# The kit has one extraction deck, so the hand-off SPEF of every corner holds the same
# parasitics, and the slow one serves the fast sessions too.
STA_LANE_SPEF ?= $(STA_LANE_DIR)/ipt_lane_slow.spef
STA_TOP_SPEF ?= $(STA_TOP_DIR)/ipt_top_slow.spef
endif
STA_LANE_NETLIST ?= $(STA_LANE_DIR)/ipt_lane.v
STA_LANE_DEF ?= $(STA_LANE_DIR)/ipt_lane.def
STA_TOP_NETLIST ?= $(STA_TOP_DIR)/ipt_top.v
STA_TOP_DEF ?= $(STA_TOP_DIR)/ipt_top.def

STA_LIBS_SS = $(call ss_libs,$(SYNTH_VTS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib
STA_LIBS_FF = $(call corner_libs,FF,$(SYNTH_VTS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# BARS
# From the plan, sections Clock tree and insertion budget, and Floorplan. Skew counts the
# late arrivals of the flops alone, and a lane's own tree may take 80 ps of the 120. A figure
# beyond its bar fails unless
# signoff/pending lists its check (flat_timing, clock_report, layout_figures) or its key up to
# one of its colons (flat_timing:func:SS). An unannotated driver or an unconstrained endpoint
# fails whatever the list says.
CLOCK_INSERTION_MAX_PS ?= 650
CLOCK_SKEW_MAX_PS ?= 120
LANE_TREE_SKEW_MAX_PS ?= 80
CHANNEL_MAX_UM ?= 12
SLVT_MAX_PCT ?= 32

# sta_env LEVEL, mode, corner, key, output stem
sta_env = STA_LEVEL=$(1) STA_SDC=constraints/$(1)/$(2).sdc STA_MODE=$(2) STA_CORNER=$(3) \
  STA_LIBS="$(STA_LIBS_$(3))" SIGNOFF_ROLE=$(if $(filter FF,$(3)),fast,slow) \
  STA_LANE_NETLIST=$(STA_LANE_NETLIST) STA_LANE_SPEF=$(STA_LANE_SPEF) \
  STA_TOP_NETLIST=$(STA_TOP_NETLIST) STA_TOP_SPEF=$(STA_TOP_SPEF) \
  STA_KEY=$(4) STA_SUMMARY=$(5).summary STA_REPORT=$(5).rpt

# VIEWS OF THE PLACED DATABASES
# Written on request only. No rule of these checks names a database or a view as a
# prerequisite, so that a check never starts the layout flow.
STA_PLACED_LANE_DB ?= build/flow/ipt_lane/results/asap7/ipt_lane/base/3_place.odb
STA_PLACED_TOP_DB ?= build/flow/ipt_top/results/asap7/ipt_top/base/3_place.odb

.PHONY: sta-placed-views sta-always
sta-placed-views:
	$(call placed_views,$(STA_PLACED_LANE_DB),$(STA_BUILD)/placed/ipt_lane,ipt_lane,$(STA_LIBS_SS))
	$(call placed_views,$(STA_PLACED_TOP_DB),$(STA_BUILD)/placed/ipt_top,ipt_top,$(STA_LIBS_SS) $(LANE_MODEL)/ipt_lane_slow.lib)

# FLAT TIMING
STA_MODES := func shift bist
STA_CORNERS := SS FF
FLAT_SUMMARIES := $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(STA_OUT)/flat/$(mode)_$(corner).summary))
flat_gate = $(PYTHON) scripts/layout_gate.py --check flat_timing --pending $(1) \
  --min '*:setup_wns_ps=0' --min '*:hold_wns_ps=0' --max '*:unannotated=0' --max '*:unconstrained=0' \
  --strict '*:unannotated' --strict '*:unconstrained' $(2)

.PHONY: flat-timing
flat-timing: $(FLAT_SUMMARIES)
	$(call flat_gate,$(STA_PENDING),$(FLAT_SUMMARIES))

# mode_corner: one session a mode and corner
$(STA_OUT)/flat/%.summary: sta-always
	mkdir -p $(dir $@)
	rm -f $@
	$(call sta_session,scripts/flat_timing.tcl,$(STA_OUT)/flat/$*.log,\
	  $(call sta_env,ipt_top,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),flat_timing:$(subst _,:,$*),$(STA_OUT)/flat/$*) \
	  STA_CLOCKS=$(STA_CLOCKS))

# Lane 3 gets a SPEF of its clock net alone, so its other wires are not annotated, and
# constraints with the core clock alone leave the other domains and the ports untimed. The
# gate must also fail on unlisted negative slack, and pass once the slack is listed. No line
# here calls make, because make -n runs such a line and its expected failure would not come.
STA_BAD_LANE_SPEFS = $(foreach lane,0 1 2,$(STA_LANE_SPEF)) $(STA_CASES)/clock_net_only.spef $(foreach lane,4 5 6 7,$(STA_LANE_SPEF))

.PHONY: flat-timing-bad
flat-timing-bad:
	mkdir -p $(STA_OUT)/flat_bad
	rm -f $(STA_OUT)/flat_bad/*.summary
	$(call sta_session,scripts/flat_timing.tcl,$(STA_OUT)/flat_bad/lane3_spef.log,\
	  $(call sta_env,ipt_top,func,SS,flat_timing:func:SS,$(STA_OUT)/flat_bad/lane3_spef) STA_CLOCKS=$(STA_CLOCKS) \
	  STA_LANE_SPEFS="$(STA_BAD_LANE_SPEFS)")
	$(call must_fail,$(call flat_gate,$(STA_CASES)/pending_listed,$(STA_OUT)/flat_bad/lane3_spef.summary),FAIL  flat_timing:func:SS:unannotated)
	$(call sta_session,scripts/flat_timing.tcl,$(STA_OUT)/flat_bad/core_clock_only.log,\
	  $(call sta_env,ipt_top,func,SS,flat_timing:func:SS,$(STA_OUT)/flat_bad/core_clock_only) STA_CLOCKS=$(STA_CLOCKS) \
	  STA_SDC=$(STA_CASES)/core_clock_only.sdc)
	$(call must_fail,$(call flat_gate,$(STA_CASES)/pending_listed,$(STA_OUT)/flat_bad/core_clock_only.summary),FAIL  flat_timing:func:SS:unconstrained)
	$(call must_fail,$(call flat_gate,$(STA_CASES)/pending_other,$(STA_CASES)/negative_slack.summary),FAIL  flat_timing:func:SS:setup_wns_ps)
	$(call flat_gate,$(STA_CASES)/pending_listed,$(STA_CASES)/negative_slack.summary)

# CLOCK INSERTION AND SKEW
# Always with propagated clocks at SS in the functional mode. Placed views have no tree, so
# their figures here mean nothing.
CLOCK_SUMMARIES := $(STA_OUT)/clock/ipt_top.summary $(STA_OUT)/clock/ipt_lane.summary
clock_gate = $(PYTHON) scripts/layout_gate.py --check clock_report --pending $(1) \
  --max '*:insertion_max_ps=$(CLOCK_INSERTION_MAX_PS)' --max '*:all:skew_ps=$(CLOCK_SKEW_MAX_PS)' \
  --max '*:lane?:skew_ps=$(LANE_TREE_SKEW_MAX_PS)' --max 'clock_report:ipt_lane:flops:skew_ps=$(LANE_TREE_SKEW_MAX_PS)' \
  --max '*:unannotated=0' --strict '*:unannotated' $(2)

.PHONY: clock-report
clock-report: $(CLOCK_SUMMARIES)
	$(call clock_gate,$(STA_PENDING),$(CLOCK_SUMMARIES))

$(STA_OUT)/clock/ipt_top.summary: sta-always
	mkdir -p $(dir $@)
	rm -f $@
	$(call sta_session,scripts/clock_report.tcl,$(STA_OUT)/clock/ipt_top.log,\
	  $(call sta_env,ipt_top,func,SS,clock_report:ipt_top,$(STA_OUT)/clock/ipt_top) STA_CLOCKS=propagated)

$(STA_OUT)/clock/ipt_lane.summary: sta-always
	mkdir -p $(dir $@)
	rm -f $@
	$(call sta_session,scripts/clock_report.tcl,$(STA_OUT)/clock/ipt_lane.log,\
	  $(call sta_env,ipt_lane,func,SS,clock_report:ipt_lane,$(STA_OUT)/clock/ipt_lane) STA_CLOCKS=propagated)

# The lane timed with a SPEF of its clock net alone, and a report of a tree 52 ps over the
# insertion cap at lane 5 and with 45 ps of skew in lane 2.
.PHONY: clock-report-bad
clock-report-bad:
	mkdir -p $(STA_OUT)/clock_bad
	rm -f $(STA_OUT)/clock_bad/ipt_lane.summary
	$(call sta_session,scripts/clock_report.tcl,$(STA_OUT)/clock_bad/ipt_lane.log,\
	  $(call sta_env,ipt_lane,func,SS,clock_report:ipt_lane,$(STA_OUT)/clock_bad/ipt_lane) STA_CLOCKS=propagated \
	  STA_LANE_SPEF=$(STA_CASES)/clock_net_only.spef)
	$(call must_fail,$(call clock_gate,$(STA_CASES)/pending_other,$(STA_OUT)/clock_bad/ipt_lane.summary),FAIL  clock_report:ipt_lane:unannotated)
	$(call must_fail,$(call clock_gate,$(STA_CASES)/pending_other,$(STA_CASES)/clock_over.summary),FAIL  clock_report:ipt_top:lane5:insertion_max_ps)
	$(call must_fail,$(call clock_gate,$(STA_CASES)/pending_other,$(STA_CASES)/clock_over.summary),FAIL  clock_report:ipt_top:lane2:skew_ps)

# LAYOUT FIGURES
FIGURE_SUMMARIES := $(foreach level,ipt_lane ipt_top,$(STA_OUT)/figures/$(level).summary $(STA_OUT)/figures/$(level)_vt.summary)
figure_gate = $(PYTHON) scripts/layout_gate.py --check layout_figures --pending $(1) \
  --max 'layout_figures:ipt_top:channel_*_um=$(CHANNEL_MAX_UM)' --max 'layout_figures:ipt_top:spine_gap_*_um=$(CHANNEL_MAX_UM)' \
  --max '*:slvt_pct=$(SLVT_MAX_PCT)' $(2)
# layout_figures LEVEL, DEF, LEFs, output stem
layout_figures = FIGURE_LEVEL=$(1) FIGURE_DEF=$(2) FIGURE_LEFS="$(3)" FIGURE_SUMMARY=$(4).summary \
  openroad -exit -no_splash -threads 1 scripts/layout_figures.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }; \
  $(PYTHON) scripts/vt_share.py $(1) $(2) --figures $(4)_vt.summary

.PHONY: layout-figures layout-figures-bad
layout-figures: $(FIGURE_SUMMARIES)
	$(call figure_gate,$(STA_PENDING),$(FIGURE_SUMMARIES))

$(STA_OUT)/figures/ipt_lane.summary $(STA_OUT)/figures/ipt_lane_vt.summary &: sta-always
	mkdir -p $(dir $@)
	$(call layout_figures,ipt_lane,$(STA_LANE_DEF),$(KIT_LEFS),$(STA_OUT)/figures/ipt_lane)

$(STA_OUT)/figures/ipt_top.summary $(STA_OUT)/figures/ipt_top_vt.summary &: sta-always
	mkdir -p $(dir $@)
	$(call layout_figures,ipt_top,$(STA_TOP_DEF),$(KIT_LEFS) $(STA_LANE_LEF),$(STA_OUT)/figures/ipt_top)

# A top whose lane columns stand 20 um apart: the gate must fail. The lane's utilisation is held
# on the placed lane by the floorplan check, whose bad twin is a crowded lane.
layout-figures-bad:
	mkdir -p $(STA_BUILD)/figures_bad
	$(call layout_figures,ipt_top,$(STA_CASES)/wide_channels.def,$(KIT_LEFS) $(STA_CASES)/lane_outline.lef,$(STA_BUILD)/figures_bad/ipt_top)
	$(call must_fail,$(call figure_gate,$(STA_CASES)/pending_other,$(STA_BUILD)/figures_bad/ipt_top.summary),FAIL  layout_figures:ipt_top:channel_west_of_column2_um)

# EVERY CHECK
# A flat session of the top takes about 4.5 GB, so the sessions run one at a time even
# under make -j.
.NOTPARALLEL: flat-timing clock-report layout-figures layout-checks layout-checks-bad
.PHONY: layout-checks layout-checks-bad
layout-checks: flat-timing clock-report layout-figures
layout-checks-bad: flat-timing-bad clock-report-bad layout-figures-bad
