# GATE-LEVEL SIMULATION
# Scan shift through every chain, power-up from an unknown state and memory BIST, each on the
# netlist of the lane and on the top with its eight lane netlists inside. The netlists default
# to the hand-off views. gatesim-placed runs the same checks on netlists written from the placed
# databases.
GATESIM_LANE_NETLIST ?= $(LANE_HANDOFF)/ipt_lane.v
GATESIM_TOP_NETLIST ?= $(TOP_HANDOFF)/ipt_top.v
GATESIM_BUILD ?= build/gatesim
GATESIM_OUT ?= $(GATESIM_BUILD)/handoff
GATESIM_CASES := tests/cases/gatesim

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so
# the models are copied under their names.
GATESIM_CELLS := $(GATESIM_BUILD)/cells/asap7_cells.v
GATESIM_CELL_MODELS := $(addprefix $(ASAP7_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(GATESIM_CELLS): $(GATESIM_CELL_MODELS)
	mkdir -p $(dir $@)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

GATESIM_SRAM := tb/models/fakeram_256x128.sv
GATESIM_LANE_DESIGN = $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST) $(GATESIM_SRAM)
GATESIM_TOP_DESIGN = $(GATESIM_CELLS) $(GATESIM_TOP_NETLIST) $(GATESIM_LANE_NETLIST) $(GATESIM_SRAM)
GATESIM_WATCH := tb/gate/gate_pkg.sv tb/gate/gate_sram_count.sv tb/gate/gate_lane_watch.sv

# gatesim_run RUN, bench top, files and plusargs
# A run passes only if the simulator exits cleanly and the bench printed its pass line.
gatesim_run = mkdir -p $(GATESIM_OUT)/$(1); start=$$(date +%s%N); \
  $(call gatesim_simulate,$(GATESIM_OUT)/$(1)/sim.log,$(2),$(GATESIM_OUT)/$(1),$(3)); status=$$?; \
  wall=$$(awk -v from=$$start -v to=$$(date +%s%N) 'BEGIN { printf "%.1f", (to - from) / 1e9 }'); \
  grep -h -e "^BIST" -e "^UNKNOWN" -e "^MISMATCH" -e "^FAIL" -e "ERROR" -e "^GATESIM PASS" $(GATESIM_OUT)/$(1)/sim.log | head -30; \
  echo "$(1): exit $$status, $$wall s wall" | tee -a $(GATESIM_OUT)/runs.txt; \
  if [ $$status -ne 0 ] || ! grep -q "^GATESIM PASS" $(GATESIM_OUT)/$(1)/sim.log; then \
    tail -3 $(GATESIM_OUT)/$(1)/sim.log; exit 1; fi

# gatesim_chains RUN, netlist, [lane netlist]
gatesim_chains = mkdir -p $(GATESIM_OUT)/$(1); \
  $(PYTHON) scripts/scan_chains.py --cells $(GATESIM_CELLS) $(if $(3),--lane $(3)) \
  --include $(GATESIM_OUT)/$(1)/chains.svh $(2) > $(GATESIM_OUT)/$(1)/chains.txt; status=$$?; \
  cat $(GATESIM_OUT)/$(1)/chains.txt; exit $$status

# gatesim_fault CASE, netlist, copy, [lane netlist]
gatesim_fault = mkdir -p $(dir $(3)); $(PYTHON) -B scripts/netlist_fault.py --cells $(GATESIM_CELLS) $(if $(4),--lane $(4)) \
  $(GATESIM_CASES)/$(1) $(2) $(3)

.PHONY: gatesim gatesim-bad gatesim-placed gatesim-placed-netlists
.PHONY: scan-shift scan-shift-bad lane-scan-shift top-scan-shift
.PHONY: powerup-x powerup-x-bad lane-powerup-x top-powerup-x
.PHONY: bist-netlist bist-netlist-bad lane-bist-netlist top-bist-netlist

gatesim: scan-shift powerup-x bist-netlist
gatesim-bad: scan-shift-bad powerup-x-bad bist-netlist-bad

# SCAN SHIFT
# The length and polarity of every chain are traced in the netlist and given to the bench,
# which shifts a pattern through all chains at once with scan_en and scan_mode high.
scan-shift: lane-scan-shift top-scan-shift

lane-scan-shift: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST)
	@$(call gatesim_chains,lane_scan,$(GATESIM_LANE_NETLIST))
	@$(call gatesim_run,lane_scan,lane_scan_tb,tb/gate/lane_scan_tb.sv tb/gate/gate_scan_shift.sv $(GATESIM_LANE_DESIGN))

top-scan-shift: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST) $(GATESIM_TOP_NETLIST)
	@$(call gatesim_chains,top_scan,$(GATESIM_TOP_NETLIST),$(GATESIM_LANE_NETLIST))
	@$(call gatesim_run,top_scan,top_scan_tb,tb/gate/top_scan_tb.sv tb/gate/gate_scan_shift.sv $(GATESIM_TOP_DESIGN))

# A lane netlist with one SI pin tied low must fail in the trace, and in the simulation with the
# chain table of the intact netlist.
GATESIM_CUT_LANE = $(GATESIM_OUT)/bad/ipt_lane_cut.v

scan-shift-bad: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST)
	@$(call gatesim_fault,cut_chain.txt,$(GATESIM_LANE_NETLIST),$(GATESIM_CUT_LANE))
	@$(call must_fail,$(PYTHON) scripts/scan_chains.py --cells $(GATESIM_CELLS) $(GATESIM_CUT_LANE),FAIL  scan chains  chain of scan_out.3. is tied to a constant)
	@$(call gatesim_chains,lane_scan_cut,$(GATESIM_LANE_NETLIST))
	@$(call must_fail,$(call gatesim_run,lane_scan_cut,lane_scan_tb,tb/gate/lane_scan_tb.sv tb/gate/gate_scan_shift.sv $(GATESIM_CELLS) $(GATESIM_CUT_LANE) $(GATESIM_SRAM)),scan shift: 1 of 8 chains failed)

# POWER-UP
# Clocks run from the start, the resets are held and released, and the control outputs must be
# known in every cycle after that.
powerup-x: lane-powerup-x top-powerup-x

lane-powerup-x: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST)
	@$(call gatesim_run,lane_powerup,lane_powerup_tb,tb/gate/lane_powerup_tb.sv $(GATESIM_LANE_DESIGN))

top-powerup-x: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST) $(GATESIM_TOP_NETLIST)
	@$(call gatesim_run,top_powerup,top_powerup_tb,tb/gate/top_powerup_tb.sv $(GATESIM_WATCH) $(GATESIM_TOP_DESIGN))

# The register behind an output is left without a D input in a copy of each netlist.
GATESIM_X_LANE = $(GATESIM_OUT)/bad/ipt_lane_x.v
GATESIM_X_TOP = $(GATESIM_OUT)/bad/ipt_top_x.v

powerup-x-bad: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST) $(GATESIM_TOP_NETLIST)
	@$(call gatesim_fault,undriven_register_lane.txt,$(GATESIM_LANE_NETLIST),$(GATESIM_X_LANE))
	@$(call must_fail,$(call gatesim_run,lane_powerup_x,lane_powerup_tb,tb/gate/lane_powerup_tb.sv $(GATESIM_CELLS) $(GATESIM_X_LANE) $(GATESIM_SRAM)),control outputs unknown after reset)
	@$(call gatesim_fault,undriven_register_top.txt,$(GATESIM_TOP_NETLIST),$(GATESIM_X_TOP),$(GATESIM_LANE_NETLIST))
	@$(call must_fail,$(call gatesim_run,top_powerup_x,top_powerup_tb,tb/gate/top_powerup_tb.sv $(GATESIM_WATCH) $(GATESIM_CELLS) $(GATESIM_X_TOP) $(GATESIM_LANE_NETLIST) $(GATESIM_SRAM)),control outputs and .* unknown after reset)

# MEMORY BIST
# March C- on all SRAMs, once clean and once with the fault of the case file, which the case
# file also says the BIST must report. The top runs it through the TAP.
bist-netlist: lane-bist-netlist top-bist-netlist

lane-bist-netlist: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST)
	@$(call gatesim_run,lane_bist,lane_bist_tb,tb/gate/lane_bist_tb.sv $(GATESIM_WATCH) $(GATESIM_LANE_DESIGN))
	@$(call gatesim_run,lane_bist_fault,lane_bist_tb,tb/gate/lane_bist_tb.sv $(GATESIM_WATCH) $(GATESIM_LANE_DESIGN) $$(cat $(GATESIM_CASES)/sram_fault_lane.txt))

top-bist-netlist: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST) $(GATESIM_TOP_NETLIST)
	@$(call gatesim_run,top_bist,top_bist_tb,tb/gate/top_bist_tb.sv tb/tb_tap_driver.sv $(GATESIM_WATCH) $(GATESIM_TOP_DESIGN))
	@$(call gatesim_run,top_bist_fault,top_bist_tb,tb/gate/top_bist_tb.sv tb/tb_tap_driver.sv $(GATESIM_WATCH) $(GATESIM_TOP_DESIGN) $$(cat $(GATESIM_CASES)/sram_fault_top.txt))

# The same faults with a clean result expected must fail.
gatesim_no_expectation = $$(sed 's/+expect_fail=[0-9a-fA-F]*//' $(GATESIM_CASES)/$(1))

bist-netlist-bad: $(GATESIM_CELLS) $(GATESIM_LANE_NETLIST) $(GATESIM_TOP_NETLIST)
	@$(call must_fail,$(call gatesim_run,lane_bist_missed,lane_bist_tb,tb/gate/lane_bist_tb.sv $(GATESIM_WATCH) $(GATESIM_LANE_DESIGN) $(call gatesim_no_expectation,sram_fault_lane.txt)),lane BIST: .* checks failed)
	@$(call must_fail,$(call gatesim_run,top_bist_missed,top_bist_tb,tb/gate/top_bist_tb.sv tb/tb_tap_driver.sv $(GATESIM_WATCH) $(GATESIM_TOP_DESIGN) $(call gatesim_no_expectation,sram_fault_top.txt)),top BIST: .* checks failed)

# PLACED NETLISTS
# Netlists written from the placed databases, for the checks before the hand-off views exist.
GATESIM_PLACED := $(GATESIM_BUILD)/placed

gatesim-placed-netlists: THREADS = 1
gatesim-placed-netlists:
	mkdir -p $(GATESIM_PLACED)
	LAYOUT_DB=$(LANE_RESULTS)/3_place.odb NETLIST=$(GATESIM_PLACED)/ipt_lane.v \
	  $(call pnr_script,scripts/write_netlist.tcl,$(GATESIM_PLACED)/ipt_lane_netlist.log) || (tail -5 $(GATESIM_PLACED)/ipt_lane_netlist.log; exit 1)
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb NETLIST=$(GATESIM_PLACED)/ipt_top.v \
	  $(call pnr_script,scripts/write_netlist.tcl,$(GATESIM_PLACED)/ipt_top_netlist.log) || (tail -5 $(GATESIM_PLACED)/ipt_top_netlist.log; exit 1)

gatesim-placed: gatesim-placed-netlists
	$(MAKE) --no-print-directory gatesim gatesim-bad GATESIM_LANE_NETLIST=$(GATESIM_PLACED)/ipt_lane.v \
	  GATESIM_TOP_NETLIST=$(GATESIM_PLACED)/ipt_top.v GATESIM_OUT=$(GATESIM_PLACED)/runs
