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
	SYNTH_DONT_USE="$(CELLS_BARRED)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	grep -h "FLOW-040\|SLACK\|slack" $(2)/synth.log | tail -3
endef

# PLACE AND ROUTE
# The stock flow runs every step on the router with the project's hooks. Its synthesis step is
# skipped: the netlist and constraints are copied in, and make is told not to remake them.
orfs = $(MAKE) --no-print-directory -f $(ORFS_MAKEFILE) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(CELLS_BARRED)" \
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
pnr_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# VIEWS
# lane_view CORNER, libraries, database, Liberty out, [LEF out]
define lane_view
	mkdir -p $(dir $(4))
	VIEW_CORNER=$(1) VIEW_LIBS="$(2) $(ASAP7_LIB_DIR)/fakeram_256x128.lib" VIEW_DB=$(3) VIEW_LIB=$(4) $(if $(5),VIEW_LEF=$(5)) \
	VIEW_TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	VIEW_LEFS="$(call ss_lefs,$(SYNTH_VTS)) $(ASAP7_DIR)/lef/fakeram_256x128.lef" VIEW_RC=$(ASAP7_DIR)/setRC.tcl \
	$(call pnr_script,flow/ipt_lane/views.tcl,$(dir $(4))/$(1).log) || (tail -20 $(dir $(4))/$(1).log; exit 1)
endef
