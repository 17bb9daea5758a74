# POWER
# Power of the top bench's three workloads at the typical corner, from the activity of the flat
# netlist (the top with its eight lanes), each SRAM's enabled share, and the static IR drop of
# each level at full load and with BIST.
#   power-activity   SAIF of each workload, then one SAIF of cell pins for each copy of a level
#   power            power of each workload, the idle and two-lane ratios, SRAM enabled shares
#   power-ir         static IR drop of the lane and the top, in function and with BIST
#   power-bad        the power check on an activity file that covers too few pins
#   power-snapshot   the placed views, for POWER_VIEW=placed
# The hand-off views are read by default. POWER_VIEW=placed reads a snapshot of the placed
# databases instead, with wires estimated from the placement, so every figure is an estimate.
# No target here depends on a layout file, so that none of them starts a layout run; a file
# that is missing fails the step that reads it.
POWER_VIEW ?= handoff
POWER_BUILD ?= build/power/$(POWER_VIEW)
POWER_WORKLOADS := full_load idle two_lanes

ifeq ($(POWER_VIEW),placed)
POWER_LANE_NETLIST ?= $(POWER_BUILD)/ipt_lane.v
POWER_TOP_NETLIST ?= $(POWER_BUILD)/ipt_top.v
POWER_LANE_LAYOUT ?= $(POWER_BUILD)/ipt_lane.def
POWER_TOP_LAYOUT ?= $(POWER_BUILD)/ipt_top.def
POWER_LANE_SDC ?= constraints/ipt_lane/func.sdc
POWER_TOP_SDC ?= constraints/ipt_top/func.sdc
POWER_LANE_SPEF ?=
POWER_TOP_SPEF ?=
POWER_LANE_LEF ?= $(POWER_BUILD)/ipt_lane.lef
POWER_LANE_LIB ?= $(POWER_BUILD)/ipt_lane_typical.lib
else
POWER_LANE_NETLIST ?= $(LANE_HANDOFF)/ipt_lane.v
POWER_TOP_NETLIST ?= $(TOP_HANDOFF)/ipt_top.v
POWER_LANE_LAYOUT ?= $(LANE_HANDOFF)/ipt_lane.def
POWER_TOP_LAYOUT ?= $(TOP_HANDOFF)/ipt_top.def
POWER_LANE_SDC ?= $(LANE_HANDOFF)/ipt_lane_func_typical.sdc
POWER_TOP_SDC ?= $(TOP_HANDOFF)/ipt_top_func_typical.sdc
POWER_LANE_SPEF ?= $(LANE_HANDOFF)/ipt_lane_typical.spef
POWER_TOP_SPEF ?= $(TOP_HANDOFF)/ipt_top_typical.spef
POWER_LANE_LEF ?= $(LANE_HANDOFF)/ipt_lane.lef
POWER_LANE_LIB ?= $(LANE_HANDOFF)/ipt_lane_typical.lib
endif

POWER_LIBS = $(call corner_libs,TT,$(SYNTH_VTS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib
POWER_LEFS = $(KIT_LEFS) $(POWER_LANE_LEF)

POWER_SCOPE := power_activity_tb/bench/dut
POWER_LANES := 0 1 2 3 4 5 6 7
lane_scope = $(POWER_SCOPE)/g_lane[$(1)].u_lane

# The workloads are the top bench's own runs, as its design file lists them.
POWER_ARGS_full_load := +test=workload +case=full_load
POWER_ARGS_idle := +test=idle
POWER_ARGS_two_lanes := +test=window +case=two_lanes

.PHONY: power-activity power power-ir power-bad power-snapshot sram-access sram-access-bad
power-activity: $(foreach workload,$(POWER_WORKLOADS),$(POWER_BUILD)/activity/$(workload)/pins.done)

# PLACED SNAPSHOT
# The placed databases are rewritten by every layout run, so the netlists and DEFs that the
# simulation and the analysis read are taken together, from the same databases.
power-snapshot:
	mkdir -p $(POWER_BUILD)
	$(foreach level,ipt_lane ipt_top,LAYOUT_DB=$(FLOW_BUILD)/$(level)/results/asap7/$(level)/base/3_place.odb \
	  NETLIST=$(POWER_BUILD)/$(level).v LAYOUT_DEF=$(POWER_BUILD)/$(level).def \
	  $(call pnr_script,power/snapshot.tcl,$(POWER_BUILD)/$(level).snapshot.log) || (tail -5 $(POWER_BUILD)/$(level).snapshot.log; exit 1);)
	cp $(LANE_MODEL)/ipt_lane.lef $(LANE_MODEL)/ipt_lane_typical.lib $(POWER_BUILD)/

# CELL MODELS
$(POWER_BUILD)/cells.v: power/cell_models.tcl
	mkdir -p $(dir $@)
	MODEL_LIBS="$(call corner_libs,TT,$(SYNTH_VTS))" MODEL_LEFS="$(call ss_lefs,$(SYNTH_VTS))" MODEL_OUT=$@ \
	  TMPDIR=/tmp yosys -q -c power/cell_models.tcl

POWER_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/ipt_top.json'))['bench']['files']))")
POWER_SOURCES = rtl/ipt_pkg.sv $(POWER_BENCH) tb/models/fakeram_256x128.sv $(POWER_BUILD)/cells.v \
  $(POWER_LANE_NETLIST) $(POWER_TOP_NETLIST) power/activity_tb.sv

# The activity is remade when the content of a source changes, not its date or its folder.
$(POWER_BUILD)/sources.sum: FORCE $(POWER_BUILD)/cells.v
	@sha256sum $(POWER_SOURCES) | cut -d " " -f 1 > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# ACTIVITY
# The activity files are kept, so that the pin mapping can be rerun without a new simulation.
.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(POWER_BUILD)/activity/$(workload).saif)
$(POWER_BUILD)/activity/%.saif: $(POWER_BUILD)/sources.sum
	@grep -qF -- '"$(POWER_ARGS_$*)"' designs/ipt_top.json || { echo "POWER FAIL $*: '$(POWER_ARGS_$*)' is not a run of the top bench"; exit 1; }
	$(call activity_run,$(POWER_SOURCES),power_activity_tb,$(POWER_ARGS_$*),$@,$(subst /,.,$(POWER_SCOPE)),$(POWER_BUILD)/activity/$*.log)

$(POWER_BUILD)/activity/%/pins.done: $(POWER_BUILD)/activity/%.saif power/saif_pins.py
	mkdir -p $(dir $@)
	$(PYTHON) power/saif_pins.py --saif $< --srams $(dir $@)srams.txt \
	  --copy $(POWER_SCOPE) $(POWER_TOP_NETLIST) ipt_top $(dir $@)ipt_top.saif \
	  $(foreach lane,$(POWER_LANES),--copy "$(call lane_scope,$(lane))" $(POWER_LANE_NETLIST) ipt_lane $(dir $@)lane$(lane).saif) \
	  > $(dir $@)pins.log
	cat $(dir $@)pins.log
	touch $@

# POWER
POWER_MIN_COVERAGE ?= 95

# power_level LEVEL, layout, constraints, parasitics, scopes, SAIFs, results, [SRAM enables]
power_level = mkdir -p $(dir $(7)) && POWER_LEVEL=$(1) POWER_LAYOUT=$(2) POWER_SDC=$(3) POWER_SPEF="$(4)" \
  POWER_SCOPES="$(5)" POWER_SAIFS="$(6)" POWER_OUT=$(7) POWER_SRAMS=$(8) POWER_MIN_COVERAGE=$(POWER_MIN_COVERAGE) \
  POWER_LIBS="$(POWER_LIBS) $(if $(filter ipt_top,$(1)),$(POWER_LANE_LIB))" POWER_LEFS="$(POWER_LEFS)" \
  POWER_RC=$(ASAP7_DIR)/setRC.tcl $(call pnr_script,power/power.tcl,$(7).log) \
  || (grep -h "FAIL\|ERROR" $(7).log | tail -5; exit 1)

lane_saifs = $(foreach lane,$(POWER_LANES),$(POWER_BUILD)/activity/$(1)/lane$(lane).saif)

$(POWER_BUILD)/results/%/ipt_lane.txt: $(POWER_BUILD)/activity/%/pins.done power/power.tcl
	$(call power_level,ipt_lane,$(POWER_LANE_LAYOUT),$(POWER_LANE_SDC),$(POWER_LANE_SPEF),$(foreach lane,$(POWER_LANES),$(call lane_scope,$(lane))),$(call lane_saifs,$*),$@,$(POWER_BUILD)/activity/$*/srams.txt)

$(POWER_BUILD)/results/%/ipt_top.txt: $(POWER_BUILD)/activity/%/pins.done power/power.tcl
	$(call power_level,ipt_top,$(POWER_TOP_LAYOUT),$(POWER_TOP_SDC),$(POWER_TOP_SPEF),$(POWER_SCOPE),$(POWER_BUILD)/activity/$*/ipt_top.saif,$@)

POWER_RESULTS = $(foreach workload,$(POWER_WORKLOADS),$(foreach level,ipt_lane ipt_top,$(POWER_BUILD)/results/$(workload)/$(level).txt))

power: $(POWER_RESULTS) sram-access
	$(PYTHON) power/summary.py power --results $(POWER_BUILD)/results --view $(POWER_VIEW) --out $(POWER_BUILD)/power.rst

# IR DROP
# Both levels at full-load power, on a 0.7 V supply at the typical corner.
# ir_level LEVEL, layout, constraints, parasitics, scopes, SAIFs, results
ir_level = mkdir -p $(dir $(7)) && IR_LEVEL=$(1) IR_LAYOUT=$(2) IR_SDC=$(3) IR_SPEF="$(4)" \
  IR_SCOPES="$(5)" IR_SAIFS="$(6)" IR_POWER=$(POWER_BUILD)/results/full_load/$(1).txt \
  IR_LANE_POWER=$(POWER_BUILD)/results/full_load/ipt_lane.txt IR_BUMPS=signoff/ipt_top.bumps.toml IR_SUPPLY_V=0.7 IR_OUT=$(7) \
  IR_LIBS="$(POWER_LIBS) $(if $(filter ipt_top,$(1)),$(POWER_LANE_LIB))" IR_LEFS="$(POWER_LEFS)" \
  IR_RC=$(ASAP7_DIR)/setRC.tcl $(call pnr_script,power/ir.tcl,$(7).log) \
  || (grep -h "FAIL\|ERROR" $(7).log | tail -5; exit 1)

$(POWER_BUILD)/ir/ipt_lane.txt: $(POWER_BUILD)/results/full_load/ipt_lane.txt power/ir.tcl
	$(call ir_level,ipt_lane,$(POWER_LANE_LAYOUT),$(POWER_LANE_SDC),$(POWER_LANE_SPEF),$(foreach lane,$(POWER_LANES),$(call lane_scope,$(lane))),$(call lane_saifs,full_load),$@)

$(POWER_BUILD)/ir/ipt_top.txt: $(POWER_BUILD)/results/full_load/ipt_top.txt $(POWER_BUILD)/results/full_load/ipt_lane.txt power/ir.tcl \
  signoff/ipt_top.bumps.toml
	$(call ir_level,ipt_top,$(POWER_TOP_LAYOUT),$(POWER_TOP_SDC),$(POWER_TOP_SPEF),$(POWER_SCOPE),$(POWER_BUILD)/activity/full_load/ipt_top.saif,$@)

power-ir: $(POWER_BUILD)/ir/ipt_lane.txt $(POWER_BUILD)/ir/ipt_top.txt
	$(PYTHON) power/summary.py ir --ir $^ --limits signoff/ipt_lane.limits.toml signoff/ipt_top.limits.toml \
	  --view $(POWER_VIEW) --out $(POWER_BUILD)/ir.rst

# BAD INPUT
# An activity file that names only the lane's clock and reset pins, on which the power check
# must stop for want of coverage.
power-bad: sram-access-bad
	$(call must_fail,$(call power_level,ipt_lane,$(POWER_LANE_LAYOUT),$(POWER_LANE_SDC),$(POWER_LANE_SPEF),$(call lane_scope,0),tests/cases/power/too_few_pins.saif,$(POWER_BUILD)/bad/ipt_lane.txt),POWER FAIL .* covers)

# SRAM ENABLES
# The RTL runs each workload and the BIST with a checker bound into every SRAM wrapper. It fails
# on a cycle in which a macro is enabled without a write or a read whose data is taken in the
# next cycle. The bad case reads an SRAM and never takes the word.
SRAM_ACCESS_BUILD = build/power/sram_access
SRAM_ACCESS_FILES = $(TOP_RTL) tb/models/fakeram_256x128.sv tb/models/icg_cell.sv $(POWER_BENCH) power/sram_access_check.sv
SRAM_ACCESS_RUNS := full_load idle two_lanes bist
SRAM_ACCESS_ARGS_full_load := $(POWER_ARGS_full_load)
SRAM_ACCESS_ARGS_idle := $(POWER_ARGS_idle)
SRAM_ACCESS_ARGS_two_lanes := $(POWER_ARGS_two_lanes)
SRAM_ACCESS_ARGS_bist := +test=bist +case=full_load

sram-access:
	@mkdir -p $(SRAM_ACCESS_BUILD)
	@for run in $(SRAM_ACCESS_RUNS); do \
	  case $$run in full_load) args="$(SRAM_ACCESS_ARGS_full_load)";; idle) args="$(SRAM_ACCESS_ARGS_idle)";; \
	    two_lanes) args="$(SRAM_ACCESS_ARGS_two_lanes)";; bist) args="$(SRAM_ACCESS_ARGS_bist)";; esac; \
	  log=$(SRAM_ACCESS_BUILD)/$$run.log; \
	  $(call sram_access_run,$$log,ipt_top_tb,$(SRAM_ACCESS_FILES) $$args); status=$$?; \
	  macros=$$(grep -c "^SRAM ACCESS .*enabled cycles" $$log); \
	  summary=$$(grep "^SRAM ACCESS .*enabled cycles" $$log | awk '{enabled += $$4; wasted += $$7} END {print enabled, wasted}'); \
	  echo "SRAM ACCESS $$run: $$macros macros, enabled and wasted cycles $$summary"; \
	  if [ $$status -ne 0 ] || [ "$$macros" -ne 80 ] || grep -q "SRAM ACCESS FAIL\|BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then \
	    grep -h "FAIL\|ERROR" $$log | head -5; exit 1; fi; \
	done

sram-access-bad:
	@mkdir -p $(SRAM_ACCESS_BUILD)
	$(call must_fail,$(call sram_access_run,$(SRAM_ACCESS_BUILD)/bad.log,sram_unused_read_tb,rtl/common/ipt_sram_256x128.sv tb/models/fakeram_256x128.sv power/sram_access_check.sv tests/cases/power/sram_unused_read_tb.sv,1) || (cat $(SRAM_ACCESS_BUILD)/bad.log; exit 1),SRAM ACCESS FAIL .* read at .* not taken)
