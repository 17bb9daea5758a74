# Flow targets, one set per level:
#   lane-synth lane-floorplan lane-place lane-views lane-early
#   top-synth  top-floorplan  top-place  top-early
#   floorplan-check   holds both placed levels to the floorplan and scan targets
#   floorplan-check-bad   the same check on a deliberately bad lane, where it must fail
#   pictures          PNG pictures of both placed levels, into runs/
#   equivalence       the routed netlist of each level against its RTL
#   ci                the checks of every landing, in order, stopping at the first failure
# Layouts go under build/flow, or FLOW_BUILD, and the reports of ci and equivalence under build/ci.

THREADS ?= 4
# Synthesis and layout run at one pinned thread count, since the router's results repeat
# exactly only at a fixed count; THREADS sets the sign-off jobs and the rest.
FLOW_THREADS ?= 8
SYNTH_VTS ?= R L SL
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# Cells that no step may use: the platform's small and congested cells, flops without a scan
# twin, latches, and scan flops and clock gates, which only the scan swap and the RTL's own
# wrappers place. The flop with asynchronous set and reset stays allowed for the TAP's
# registers alone, the only ones in the RTL with an asynchronous reset, and they stay off the
# scan chains.
CELLS_BARRED := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
# Layout may size the RTL's clock gates and copy them next to their registers, but adds none.
LAYOUT_BARRED := $(filter-out ICG*,$(CELLS_BARRED))

include tools/tools.mk

# Hand-off views of each level (mk/handoff.mk), which names the layout's results and is
# included once they are defined.
LANE_HANDOFF ?= build/handoff/ipt_lane
TOP_HANDOFF ?= build/handoff/ipt_top

# Checks of the project's own, each in an include of its topic; their tool commands stand in tools/.
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include $(filter-out mk/handoff.mk,$(wildcard mk/*.mk))

design_files = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json)
design_clocks = $(shell $(PYTHON) -c "import json; print(' '.join(clock['port'] for clock in json.load(open('designs/$(1).json'))['clocks']))")

FLOW_BUILD ?= build/flow
LANE_RTL ?= $(call design_files,ipt_lane)
TOP_RTL ?= $(call design_files,ipt_top)

LANE := $(FLOW_BUILD)/ipt_lane
TOP := $(FLOW_BUILD)/ipt_top
LANE_RESULTS := $(LANE)/results/asap7/ipt_lane/base
TOP_RESULTS := $(TOP)/results/asap7/ipt_top/base
LANE_VIEWS := $(LANE_HANDOFF)
LANE_PLACE_FILES := $(addprefix flow/ipt_lane/,config.mk macros.tcl pdn.tcl pins.tcl port_cells.tcl scan_stitch.tcl) \
  $(addprefix flow/common/,scan_swap.tcl scan_lib.tcl)
LANE_TREE_FILES := flow/ipt_lane/layout.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/clock_leaves.tcl flow/common/hold_eco.tcl flow/common/final_timing.tcl
TOP_PLACE_FILES := $(addprefix flow/ipt_top/,config.mk macros.tcl pdn.tcl pins.tcl regions.tcl release_regions.tcl place_repair.tcl scan_stitch.tcl) \
  $(addprefix flow/common/,scan_swap.tcl scan_lib.tcl)
TOP_TREE_FILES := flow/ipt_top/layout.mk flow/ipt_top/clock_tree.tcl flow/ipt_top/port_eco.tcl flow/ipt_top/shift_trim.tcl flow/ipt_top/final_layers.tcl flow/common/final_timing.tcl flow/common/pre_cts.tcl flow/common/post_cts.tcl

# Stages are remade when the content of their inputs changes, not their dates: a stamp holds
# the inputs' checksums and is rewritten only when they change, so a new checkout of the same
# files remakes nothing. One layout run at a time works in a level's folder.
STAMPS := $(FLOW_BUILD)/stamps
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
.PHONY: FORCE
FORCE:
locked = flock $(FLOW_BUILD)/$(1).lock

# The top reads the lane's views from here. LANE_MODEL names another folder of views, so the
# top can be placed while the lane's own views are out of date.
LANE_MODEL ?= $(LANE_VIEWS)

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-early lane-cts lane-route lane-final lane-handoff
.PHONY: top-synth top-floorplan top-place top-early top-cts top-route top-final top-handoff floorplan-check floorplan-check-bad pictures

# LANE
lane-synth: $(LANE)/synth/ipt_lane.v
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb $(LANE)/placed.def

STAMP_lane-synth = $(LANE_RTL) constraints/ipt_lane/func.sdc constraints/ipt_lane/ipt_lane.sdc tools/synth.tcl
$(LANE)/synth/ipt_lane.v: $(STAMPS)/lane-synth.sum
	$(call synthesize,ipt_lane,$(LANE)/synth,$(LANE_RTL),constraints/ipt_lane/func.sdc,$(ASAP7_LIB_DIR)/fakeram_256x128.lib,)

STAMP_lane-floorplan = $(LANE)/synth/ipt_lane.v constraints/ipt_lane/flow.sdc constraints/ipt_lane/ipt_lane.sdc $(LANE_PLACE_FILES)
$(STAMPS)/lane-floorplan.sum: $(LANE)/synth/ipt_lane.v
$(LANE_RESULTS)/2_floorplan.odb: $(STAMPS)/lane-floorplan.sum
	$(call start_layout,ipt_lane,$(LANE)/synth/ipt_lane.v,constraints/ipt_lane/flow.sdc)
	$(call locked,ipt_lane) $(call orfs,ipt_lane) floorplan

# Each stage of the layout tool's own make starts from the database that this Makefile's rule
# for the stage before has made, which is marked old. Its own dependencies on the lane's views
# go by date, so a lane rebuilt with the same content would otherwise start the top again from
# synthesis, past this Makefile's ECO stages.
stage_input = -o $(CURDIR)/$(1)/$(2).odb -o $(CURDIR)/$(1)/$(2).sdc

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(call locked,ipt_lane) $(call orfs,ipt_lane) $(call stage_input,$(LANE_RESULTS),2_floorplan) place

$(LANE)/placed.def: $(LANE_RESULTS)/3_place.odb flow/common/write_def.tcl
	LAYOUT_DB=3_place.odb LAYOUT_DEF=$(CURDIR)/$@ $(call orfs,ipt_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl > $(LANE)/write_def.log

# Each stage's outputs are removed first, since the stock flow's own rules look at dates alone.
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE)/final.def $(LANE)/final.gds

STAMP_lane-tree = $(LANE_TREE_FILES) tools/tools.mk
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(STAMPS)/lane-tree.sum
	rm -f $(LANE_RESULTS)/4_* $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	$(call locked,ipt_lane) $(call orfs,ipt_lane) $(call stage_input,$(LANE_RESULTS),3_place) cts

# The routed lane then gets its wire-bound clock leaves split (flow/common/clock_leaves.tcl) and
# a setup and hold ECO (flow/common/hold_eco.tcl), each with extracted parasitics.
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/4_cts.odb
	rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	$(call locked,ipt_lane) $(call orfs,ipt_lane) $(call stage_input,$(LANE_RESULTS),4_cts) route
	ECO_LEAF_WIRE_SLEW=15 RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(call orfs,ipt_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_leaves.tcl > $(LANE)/clock_leaves.log 2>&1 || (tail -20 $(LANE)/clock_leaves.log; exit 1)
	grep "clock leaves:" $(LANE)/clock_leaves.log
	ECO_HOLD_MARGIN=4 RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(call orfs,ipt_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl > $(LANE)/hold_eco.log 2>&1 || (tail -20 $(LANE)/hold_eco.log; exit 1)
	grep -A1 "setup eco:\|hold eco:" $(LANE)/hold_eco.log

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	rm -f $(LANE_RESULTS)/6_*
	$(call locked,ipt_lane) $(call orfs,ipt_lane) $(call stage_input,$(LANE_RESULTS),5_route) finish

$(LANE)/final.gds: $(LANE_RESULTS)/6_final.gds
	cp $< $@

$(LANE)/final.def: $(LANE_RESULTS)/6_final.gds flow/common/write_def.tcl flow/common/wiring.tcl
	LAYOUT_DB=6_final.odb LAYOUT_DEF=$(CURDIR)/$@ $(call orfs,ipt_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl > $(LANE)/write_final_def.log
	WIRING_REPORT=$(CURDIR)/$(LANE)/reports/asap7/ipt_lane/base/6_wiring.rpt $(call orfs,ipt_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/wiring.tcl > $(LANE)/wiring.log

lane-early: $(LANE)/placed.def
	signoff run signoff/ipt_lane.toml --early $<

# TOP
top-synth: $(TOP)/synth/ipt_top.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP)/placed.def

# The synthesis of the top reads the lane's slow view for its pins; its content, not its date,
# decides whether the top is remade.
STAMP_top-synth = $(TOP_RTL) constraints/ipt_top/func.sdc constraints/ipt_top/ipt_top.sdc tools/synth.tcl $(LANE_MODEL)/ipt_lane_slow.lib
$(STAMPS)/top-synth.sum: $(LANE_MODEL)/ipt_lane_slow.lib
$(TOP)/synth/ipt_top.v: $(STAMPS)/top-synth.sum
	$(call synthesize,ipt_top,$(TOP)/synth,$(TOP_RTL),constraints/ipt_top/func.sdc,$(LANE_MODEL)/ipt_lane_slow.lib,ipt_lane)

top_orfs = $(call locked,ipt_top) $(call orfs,ipt_top) LANE_VIEWS=$(CURDIR)/$(LANE_MODEL) LANE_GDS=$(CURDIR)/$(LANE)/final.gds

STAMP_top-floorplan = $(TOP)/synth/ipt_top.v constraints/ipt_top/flow.sdc constraints/ipt_top/ipt_top.sdc $(TOP_PLACE_FILES) \
  $(LANE_MODEL)/ipt_lane.lef $(LANE_MODEL)/ipt_lane_slow.lib $(LANE_MODEL)/ipt_lane_fast.lib
$(STAMPS)/top-floorplan.sum: $(TOP)/synth/ipt_top.v $(LANE_MODEL)/ipt_lane.lef $(LANE_MODEL)/ipt_lane_fast.lib
$(TOP_RESULTS)/2_floorplan.odb: $(STAMPS)/top-floorplan.sum
	$(call start_layout,ipt_top,$(TOP)/synth/ipt_top.v,constraints/ipt_top/flow.sdc)
	$(top_orfs) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(top_orfs) $(call stage_input,$(TOP_RESULTS),2_floorplan) place

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb flow/common/write_def.tcl
	LAYOUT_DB=3_place.odb LAYOUT_DEF=$(CURDIR)/$@ $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl > $(TOP)/write_def.log

top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP)/final.def $(TOP)/final.gds

STAMP_top-tree = $(TOP_TREE_FILES) tools/tools.mk
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top-tree.sum
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(top_orfs) $(call stage_input,$(TOP_RESULTS),3_place) cts

# The routed top then gets a setup ECO on its port paths (flow/ipt_top/port_eco.tcl): swaps by
# threshold voltage, then hold buffers taken out where the fast corner's hold allows, and cells
# on output paths slowed where their hold at SS against the partner needs it. Hold buffers that
# the shift links no longer need are then taken out the same way (flow/ipt_top/shift_trim.tcl).
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(top_orfs) $(call stage_input,$(TOP_RESULTS),4_cts) route
	$(call top_port_eco)
	$(call top_shift_trim)

top_shift_trim = ECO_SETUP_MARGIN=5 ECO_TRIM_HOLD_MARGIN=10 RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ipt_top/shift_trim.tcl > $(TOP)/shift_trim.log 2>&1 || (tail -20 $(TOP)/shift_trim.log; exit 1); \
	  grep "shift trim:" $(TOP)/shift_trim.log

top_port_eco = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=16 ECO_TRIM_HOLD_MARGIN=10 ECO_OUTPUT_HOLD_MARGIN=8 RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ipt_top/port_eco.tcl > $(TOP)/port_eco.log 2>&1 || (tail -20 $(TOP)/port_eco.log; exit 1); \
	  grep "port eco:" $(TOP)/port_eco.log | grep -v "port eco: swap "

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(LANE)/final.gds
	rm -f $(TOP_RESULTS)/6_*
	$(top_orfs) $(call stage_input,$(TOP_RESULTS),5_route) finish

$(TOP)/final.gds: $(TOP_RESULTS)/6_final.gds
	cp $< $@

$(TOP)/final.def: $(TOP_RESULTS)/6_final.gds flow/common/write_def.tcl flow/common/wiring.tcl
	LAYOUT_DB=6_final.odb LAYOUT_DEF=$(CURDIR)/$@ $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl > $(TOP)/write_final_def.log
	WIRING_REPORT=$(CURDIR)/$(TOP)/reports/asap7/ipt_top/base/6_wiring.rpt $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/wiring.tcl > $(TOP)/wiring.log

top-early: $(TOP)/placed.def
	signoff run signoff/ipt_top.toml --early $<

# The bump feed points of the sign-off IR analysis lie on the top's M8 and M9 strap crossings,
# so they are written again from the routed top whenever its grid changes. The lane's DEF has
# no such straps, and the script must refuse it.
.PHONY: bump-sources bump-sources-bad
bump-sources: $(TOP)/final.def
	$(PYTHON) scripts/bump_sources.py $< --out signoff/ipt_top.bumps.toml

bump-sources-bad: $(LANE)/final.def
	$(call must_fail,$(PYTHON) scripts/bump_sources.py $< --out $(FLOW_BUILD)/bumps_bad.toml,has no M8 or no M9 straps)

include mk/handoff.mk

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

pictures: $(LANE)/final.def $(TOP)/final.def
	mkdir -p runs
	PICTURE_CLOCKS=1 $(call picture,$(LANE)/final.def,runs/ipt_lane_routed.png,,1600)
	PICTURE_CLOCKS=1 $(call picture,$(TOP)/final.def,build/flow/ipt_top_routed_large.png,$(LANE_MODEL)/ipt_lane.lef,8000)
	convert build/flow/ipt_top_routed_large.png -resize 3000x runs/ipt_top_routed.png
	convert runs/ipt_top_routed.png -resize 900x runs/ipt_top_routed_small.png

# EQUIVALENCE
# The routed netlist of each level, as handed off after the ECOs, against its RTL, by way of
# the placed netlist of the same run. The top's lanes are black boxes compared at their pins,
# because every lane instance is the one routed lane netlist, which lane-equivalence proves on
# its own. equivalence-bad turns one gate ahead of the register behind the lane's metric_valid
# into a gate of another function, and the proof must find the difference. CI runs the three
# side by side, each at a third of the threads.
EQ_BUILD ?= build/ci/equivalence
EQ_CASES := tests/cases/equivalence
LANE_EQ_LIBS = $(call ss_libs,$(SYNTH_VTS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib
lane_equivalence = $(call equivalence,ipt_lane,$(1),$(LANE_RESULTS)/3_place.odb,$(2),$(LANE_RTL),$(LANE_EQ_LIBS),,$(call design_clocks,ipt_lane),$(LANE)/synth/stages)

.PHONY: equivalence lane-equivalence top-equivalence equivalence-bad
equivalence: lane-equivalence top-equivalence

lane-equivalence: $(LANE_HANDOFF)/ipt_lane.v $(LANE_RESULTS)/3_place.odb
	$(call lane_equivalence,$(EQ_BUILD)/ipt_lane,$<)

top-equivalence: $(TOP_HANDOFF)/ipt_top.v $(TOP_RESULTS)/3_place.odb
	$(call equivalence,ipt_top,$(EQ_BUILD)/ipt_top,$(TOP_RESULTS)/3_place.odb,$<,$(TOP_RTL),$(call ss_libs,$(SYNTH_VTS)),ipt_lane,$(call design_clocks,ipt_top),$(TOP)/synth/stages)

equivalence-bad: $(LANE_HANDOFF)/ipt_lane.v $(LANE_RESULTS)/3_place.odb $(GATESIM_CELLS)
	mkdir -p $(EQ_BUILD)
	$(PYTHON) -B scripts/netlist_fault.py --cells $(GATESIM_CELLS) $(EQ_CASES)/changed_gate.txt $< $(EQ_BUILD)/ipt_lane_bad.v
	$(call must_fail,$(MAKE) --no-print-directory lane-equivalence-bad,$(call eq_differs,metric_valid))

.PHONY: lane-equivalence-bad
lane-equivalence-bad:
	$(call lane_equivalence,$(EQ_BUILD)/ipt_lane_bad,$(EQ_BUILD)/ipt_lane_bad.v)

# FLOW GATE
# Placed slack at the slow corner, placement legality and supply connections, read from the
# flow's reports. flow-gate-bad runs the gate on edited copies of the top's reports: one it
# cannot read, a routed one whose fast-corner hold report is cut off, one with unlisted negative slack, one with an illegal placement and a cut-off
# supply. The last two runs, with the slack listed as sign-off's or as the flow's own row, must
# pass.
GATE_CASES := tests/cases/flow_gate

.PHONY: flow-gate flow-gate-bad
flow-gate:
	$(PYTHON) scripts/flow_gate.py --flow $(FLOW_BUILD) --pending signoff/pending ipt_lane ipt_top

flow-gate-bad:
	$(call must_fail,$(PYTHON) scripts/flow_gate.py --stage placed --flow $(GATE_CASES)/unreadable --pending signoff/pending ipt_top,FAIL  ipt_top  reports  cannot be read)
	$(call must_fail,$(PYTHON) scripts/flow_gate.py --flow $(GATE_CASES)/one_corner --pending signoff/pending ipt_top,FAIL  ipt_top  reports  cannot be read)
	$(call must_fail,$(PYTHON) scripts/flow_gate.py --stage placed --flow $(GATE_CASES)/negative --pending $(GATE_CASES)/pending ipt_top,FAIL  ipt_top  slack)
	$(call must_fail,$(PYTHON) scripts/flow_gate.py --stage placed --flow $(GATE_CASES)/illegal --pending $(GATE_CASES)/pending_listed ipt_top,FAIL  ipt_top  placement)
	$(call must_fail,$(PYTHON) scripts/flow_gate.py --stage placed --flow $(GATE_CASES)/illegal --pending $(GATE_CASES)/pending_listed ipt_top,FAIL  ipt_top  supply)
	$(PYTHON) scripts/flow_gate.py --stage placed --flow $(GATE_CASES)/negative --pending $(GATE_CASES)/pending_listed ipt_top
	$(PYTHON) scripts/flow_gate.py --stage placed --flow $(GATE_CASES)/negative --pending $(GATE_CASES)/pending_flow ipt_top

# CONTINUOUS INTEGRATION
# Every sign-off run writes to its own folder, which it empties first. A check that is meant to
# fail must fail with its own message, so a crash is not taken for the expected failure.
CI_BUILD ?= build/ci

must_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -4; \
  if [ $$status -eq 0 ]; then echo "expected a failure"; exit 1; fi; \
  echo "$$out" | grep -q -- "$(2)" || { echo "failed without: $(2)"; exit 1; }

# Coverage stands in the function checks from RTL freeze on.
function_check = signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
  --out $(CI_BUILD)/signoff/$(1).function

early_check = signoff run signoff/$(1).toml --early $(2) -j $(THREADS) --out $(CI_BUILD)/signoff/$(1).early \
  > $(CI_BUILD)/$(1).early.log 2>&1; status=$$?; tail -3 $(CI_BUILD)/$(1).early.log; \
  [ $$status -eq 0 ] && tail -1 $(CI_BUILD)/$(1).early.log | grep -q "SIGNOFF PARTIAL"

# SIGN-OFF
# Both levels from their sources to GDS and their hand-off views, the sign-off command on each,
# and the project's own checks of what the command does not measure. The lane's sign-off runs
# in the background beside the project's checks, and the top's alone after both, since the top's
# run takes most of the memory. It runs outside CI and goes on past a failure, so that one run
# shows every miss, and fails at the end if any step did. The sign-off runs stand on lines of
# their own, so that make -n only prints them. Each check's output goes to a log of its own.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. A release run (--release) compares its figures
# with that record, so it is a run of its own after the record is committed.
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CHECKS ?= gatesim gatesim-bad layout-checks layout-checks-bad power power-ir power-bad \
  floorplan-check flow-gate bump-sources-bad scan-enable scan-enable-bad handoff-check handoff-check-bad pictures

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)/checks; rm -f $(SIGNOFF_OUT)/missed $(SIGNOFF_OUT)/ipt_lane.done
	-$(MAKE) --no-print-directory lane-final lane-handoff top-final top-handoff || echo layout >> $(SIGNOFF_OUT)/missed
	( signoff run signoff/ipt_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ipt_lane > $(SIGNOFF_OUT)/ipt_lane.log 2>&1; \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/ipt_lane.log || echo ipt_lane >> $(SIGNOFF_OUT)/missed; touch $(SIGNOFF_OUT)/ipt_lane.done ) &
	-for check in $(SIGNOFF_CHECKS); do start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/checks/$$check.log 2>&1; then result=passed; else result=failed; echo $$check >> $(SIGNOFF_OUT)/missed; fi; \
	  echo "signoff: $$check $$result in $$(($$(date +%s) - start)) s"; done
	@while [ ! -f $(SIGNOFF_OUT)/ipt_lane.done ]; do sleep 30; done; tail -1 $(SIGNOFF_OUT)/ipt_lane.log
	-signoff run signoff/ipt_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ipt_top > $(SIGNOFF_OUT)/ipt_top.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/ipt_top.log; grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/ipt_top.log || echo ipt_top >> $(SIGNOFF_OUT)/missed
	@if [ -s $(SIGNOFF_OUT)/missed ]; then echo "signoff: not passed:" $$(cat $(SIGNOFF_OUT)/missed); exit 1; fi; \
	  echo "signoff: every step passed"

ci_step = start=$$(date +%s); $(MAKE) --no-print-directory $(1) \
  && echo "CI $(1) passed in $$(($$(date +%s) - start)) s" \
  || { echo "CI $(1) failed after $$(($$(date +%s) - start)) s"; exit 1; }

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-gate ci-equivalence
ci:
	mkdir -p $(CI_BUILD)
	@$(call ci_step,ci-function)
	@$(call ci_step,ci-flow)
	@$(call ci_step,ci-early)
	@$(call ci_step,ci-floorplan)
	@$(call ci_step,ci-gate)
	@$(call ci_step,ci-equivalence)

ci-function:
	$(call function_check,ipt_lane)
	$(call function_check,ipt_top)

ci-flow: lane-final lane-handoff top-final top-handoff handoff-check handoff-check-bad

ci-early: $(LANE)/placed.def $(TOP)/placed.def
	mkdir -p $(CI_BUILD)
	$(call early_check,ipt_lane,$(LANE)/placed.def)
	$(call early_check,ipt_top,$(TOP)/placed.def)

# SLVT share of the placed cells at each level, and a DEF with three of four cells in SLVT, on
# which the check must fail.
.PHONY: vt-share vt-share-bad
vt-share: $(LANE)/placed.def $(TOP)/placed.def
	$(PYTHON) scripts/vt_share.py ipt_lane $(LANE)/placed.def
	$(PYTHON) scripts/vt_share.py ipt_top $(TOP)/placed.def

vt-share-bad:
	$(PYTHON) scripts/vt_share.py ipt_lane tests/cases/vt_share/too_many_slvt.def

ci-floorplan: floorplan-check vt-share
	$(call must_fail,$(MAKE) --no-print-directory vt-share-bad,FAIL  ipt_lane  SLVT)
	$(call must_fail,$(MAKE) --no-print-directory floorplan-check-bad,ipt_lane: .* passed$(comma) [1-9][0-9]* failed)

ci-gate: flow-gate flow-gate-bad scan-enable scan-enable-bad mutant-proofs mutant-proofs-bad

ci-equivalence:
	$(MAKE) --no-print-directory -j 3 lane-equivalence top-equivalence equivalence-bad EQ_THREADS=$$(( ($(THREADS) + 2) / 3 ))
