SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
ORFS_MAKEFILE := $(FLOW_HOME)/Makefile
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# SYNTHESIS LIBRARIES
# Slow corner, every threshold voltage. Macros come last because the first library sets the
# time unit and the SRAM's is in ns.
corner_libs = $(foreach vt,$(2),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
ss_libs = $(call corner_libs,SS,$(1))
ss_lefs = $(foreach vt,$(1),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesize LEVEL, netlist folder, sources, constraints, macro libraries, black boxes
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_LIBS="$(call ss_libs,$(SYNTH_VTS))" SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" \
	SYNTH_TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(call ss_lefs,$(SYNTH_VTS))" \
	SYNTH_DONT_USE="$(CELLS_BARRED)" SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	grep -h "FLOW-040\|SLACK\|slack" $(2)/synth.log | tail -3
endef

# PLACE AND ROUTE
# Options of the router's own tree builder. The lane's tree copies clock gates next to their
# registers, fills leaf clusters up to 40 sinks, and aims at 30 ps of skew and 60 ps of slew
# at SS on its placement estimate. A leaf whose routed wire adds to its slew can still exceed the
# typical corner's limit of 60 ps (63.6 ps on lane-route-8): the lane's routed ECO splits such
# leaves (flow/common/clock_leaves.tcl). Its buffers
# are SLVT, which took about 125 ps off the tree's 380 ps. The top's tree is built by
# flow/ipt_top/clock_tree.tcl, whose branches take the same aims, and the stock step keeps it.
CTS_ARGS_ipt_lane := -max_skew 30 -max_slew 60 -clone_clock_gates -sink_clustering_size 40 \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
CTS_ARGS_ipt_top := -keep_tree
CLOCK_BRANCH_ARGS := -max_skew 30 -max_slew 75

# The stock flow runs every step on the router with the project's hooks. Its synthesis step is
# skipped: the netlist and constraints are copied in, and make is told not to remake them.
orfs = $(MAKE) --no-print-directory -f $(ORFS_MAKEFILE) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LAYOUT_BARRED)" \
  CTS_ARGS="$(CTS_ARGS_$(1))" CLOCK_BRANCH_ARGS="$(CLOCK_BRANCH_ARGS)" \
  -o $(CURDIR)/$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
  -o $(CURDIR)/$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc

# start_layout LEVEL, netlist, constraints: a fresh layout folder for a new netlist
define start_layout
	rm -rf $(FLOW_BUILD)/$(1)/results $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports $(FLOW_BUILD)/$(1)/objects
	mkdir -p $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
	cp $(2) $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
	cp $(3) $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
endef

# pnr_script SCRIPT, log: one script of the project's own on the router
pnr_script = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# VIEWS
# lane_view CORNER, libraries, database, Liberty out, [LEF out], [SPEF]
define lane_view
	mkdir -p $(dir $(4))
	VIEW_CORNER=$(1) VIEW_LIBS="$(2) $(ASAP7_LIB_DIR)/fakeram_256x128.lib" VIEW_DB=$(3) VIEW_LIB=$(4) $(if $(5),VIEW_LEF=$(5)) $(if $(6),VIEW_SPEF=$(6)) \
	VIEW_TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	VIEW_LEFS="$(call ss_lefs,$(SYNTH_VTS)) $(ASAP7_DIR)/lef/fakeram_256x128.lef" VIEW_RC=$(ASAP7_DIR)/setRC.tcl \
	$(call pnr_script,flow/ipt_lane/views.tcl,$(dir $(4))/$(1).log) || (tail -20 $(dir $(4))/$(1).log; exit 1)
endef

# EQUIVALENCE
EQ_EXE ?= eqcheck
EQ_WALL_S ?= 600
EQ_THREADS ?= $(THREADS)
# A difference ends either as not equivalent or, where it leaves registers unpaired, as
# undecided with the point that differs named.
eq_differs = Verdict: NOT-EQUIVALENT\|$(1)[^ ]*:data differs
comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))

# The routed netlist is proved in two steps that share the placed netlist. The placed netlist
# against the RTL (equivalence.yaml) uses the synthesis stages as hints. The routed netlist
# against the placed one (equivalence_layout.yaml) pairs every register by name and reads the
# library clock gates as enables, because the checker pairs no copy of a clock gate that the
# tree made (the lane's clone_*, the top's clock_*_gate) with its original, neither against
# the RTL nor against another netlist. Such proofs ended without an answer in the lane and with a
# false difference on the lanes' clock pins at the top. Glitches on
# the gated clocks then go unchecked here; the gates are library cells and their timing is
# sign-off's. The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with every input in inputs/. Scan outputs leave both
# sides because the chains exist only in the netlists, and scan_en and scan_mode are held at 0.
# equivalence LEVEL, folder, placed database, routed netlist, sources, libraries, black boxes, clocks, synthesis stages
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/inputs
	LAYOUT_DB=$(3) NETLIST=$(2)/inputs/placed_full.v $(call pnr_script,scripts/write_netlist.tcl,$(2)/write_netlist.log) \
	  || (tail -20 $(2)/write_netlist.log; exit 1)
	$(PYTHON) scripts/drop_ports.py $(2)/inputs/placed_full.v $(1) $(2)/inputs/placed.v scan_out
	$(PYTHON) scripts/drop_ports.py $(4) $(1) $(2)/inputs/netlist.v scan_out
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	  --remove-port scan_out --findings $(2)/inputs/findings.txt -o $(2)/inputs/reference.v $(5) \
	  > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; exit 1)
	cp -r $(9) $(2)/inputs/stages
	# The synthesis stages hold no module for a black box, so the checker could read none of
	# them as hints; each gets the boxes' port declarations. Hints are never believed.
	$(if $(7),for stage in $(2)/inputs/stages/*.v; do cat $(2)/inputs/reference.v.boxes >> $$stage; done)
	for job in equivalence equivalence_layout; do \
	  sed -e "s|@REFERENCE@|[$(call quoted_list,inputs/reference.v $(if $(7),inputs/reference.v.boxes))]|" \
	    -e "s|@PLACED@|[$(call quoted_list,inputs/placed.v $(if $(7),inputs/reference.v.boxes))]|" \
	    -e "s|@NETLIST@|[$(call quoted_list,inputs/netlist.v $(if $(7),inputs/reference.v.boxes))]|" \
	    -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call quoted_list,$(6))|" -e "s|@CLOCKS@|$(call quoted_list,$(8))|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(8)),off,on)|" -e "s|@CONSTANTS@|scan_en: 0, scan_mode: 0|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" tools/$$job.yaml > $(2)/$$job.yaml; done
	cd $$(realpath $(2)) && for job in equivalence_layout equivalence; do start=$$(date +%s); \
	  $(EQ_EXE) --config $$job.yaml > $$job.log 2>&1; status=$$?; \
	  { grep -h "Verdict" $$job.log || tail -5 $$job.log; } | cut -c1-200; \
	  echo "$(1) $$job: exit $$status after $$(($$(date +%s) - start)) s at $(EQ_THREADS) threads"; \
	  [ $$status -eq 0 ] || exit $$status; done
endef
