# SCAN ENABLE
# The SI pins are cut in func and bist. That holds while the mode constraints keep scan_en at 0
# and every scan flop's SE pin, every clock gate's SE pin, and every lane's scan_en pin in the
# top, follows the scan_en port through buffers and an even number of inverters.
SCAN_BUILD ?= build/se_proof
SCAN_CELL_MODELS := $(addprefix $(ASAP7_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

scan_enable_check = $(PYTHON) -B scripts/scan_enable_check.py $(1) --models $(SCAN_CELL_MODELS)

# scan_enable netlist, extra options, report
scan_enable = $(call scan_enable_check,$(1)) $(2) > $(3); status=$$?; cat $(3); exit $$status

.PHONY: scan-enable scan-enable-bad
scan-enable:
	@mkdir -p $(SCAN_BUILD)
	@$(call scan_enable,$(LANE_HANDOFF)/ipt_lane.v,,$(SCAN_BUILD)/ipt_lane.txt)
	@$(call scan_enable,$(TOP_HANDOFF)/ipt_top.v,--lane $(LANE_HANDOFF)/ipt_lane.v,$(SCAN_BUILD)/ipt_top.txt)

# BAD INPUT
# Copies of the lane with the SE pin of one scan flop moved to another flop's output, and behind
# one more inverter, a copy with the SE pin of one clock gate moved to that gate's own enable,
# and a copy of the lane's constraints without the case analysis of scan_en.
SCAN_BAD := $(SCAN_BUILD)/bad
SCAN_BAD_SDC := $(SCAN_BAD)/root/constraints/ipt_lane

scan-enable-bad:
	@mkdir -p $(SCAN_BAD)
	@$(PYTHON) -B scripts/scan_enable_fault.py function $(LANE_HANDOFF)/ipt_lane.v $(SCAN_BAD)/ipt_lane_function.v
	@$(call must_fail,$(call scan_enable_check,$(SCAN_BAD)/ipt_lane_function.v),\.SE (scan flop): net .* is driven by SDF)
	@$(PYTHON) -B scripts/scan_enable_fault.py inverter $(LANE_HANDOFF)/ipt_lane.v $(SCAN_BAD)/ipt_lane_inverter.v
	@$(call must_fail,$(call scan_enable_check,$(SCAN_BAD)/ipt_lane_inverter.v),\.SE (scan flop): odd number of inversions)
	@$(PYTHON) -B scripts/scan_enable_fault.py gate $(LANE_HANDOFF)/ipt_lane.v $(SCAN_BAD)/ipt_lane_gate.v
	@$(call must_fail,$(call scan_enable_check,$(SCAN_BAD)/ipt_lane_gate.v),\.SE (clock gate): net .* is driven by)
	@rm -rf $(SCAN_BAD_SDC); mkdir -p $(SCAN_BAD_SDC); cp constraints/ipt_lane/*.sdc $(SCAN_BAD_SDC)
	@sed -i '/set_case_analysis 0 \[get_ports scan_en\]/d' $(SCAN_BAD_SDC)/ipt_lane.sdc
	@$(call must_fail,$(call scan_enable_check,$(LANE_HANDOFF)/ipt_lane.v) --root $(SCAN_BAD)/root,func: .* holds scan_en at no value)
