include = ["signoff/ipt_top.limits.toml", "signoff/ipt_top.bumps.toml"]
design = "designs/ipt_top.json"

# The layout and its views lie under build/, or elsewhere with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/flow/ipt_top/synth/ipt_top.v"
def = "$build/flow/ipt_top/final.def"
gds = "$build/flow/ipt_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ipt_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipt_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ipt_top/bist.sdc"]

# PARTNER CLOCK
# The virtual clock of the RE buffer's and the detector's port registers.
[[timing.clock]]
name = ["core_clk_partner"]
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk_partner"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# SHIFT MODE PORTS
# Shift mode keeps the functional port budgets, against the 10 ns clocks.
[[timing.port]]
name = ["tone_*", "report_*", "soft_*", "tap_tms", "tap_tdi", "tap_tdo"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# LANE POWER
# For IR the requirement counts each SRAM at 1.5 mW while it is enabled. The lane's own run
# counts the SRAMs' Liberty power instead (33.7 mW of its 77.2 mW), so each lane is taken here
# at its full-load cell power, 44.2 mW for the busiest lane, plus its ten SRAMs at 1.5 mW times
# their enabled share of 54 in 576 cycles, 1.4 mW (run power-1).
[power]
macro_mw.ipt_lane = 45.6

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ipt_lane"
lef = "$build/handoff/ipt_lane/ipt_lane.lef"
gds = "$build/handoff/ipt_lane/ipt_lane.gds"
lib = { slow = "$build/handoff/ipt_lane/ipt_lane_slow.lib", typical = "$build/handoff/ipt_lane/ipt_lane_typical.lib", fast = "$build/handoff/ipt_lane/ipt_lane_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the chains by location after global placement, and the RTL ties scan_out[33:32] low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 asynchronous reset of the TAP registers; TMS is high while tap_trst_n rises, so every TAP register takes its reset value at the edges around the release, and the BIST request still leaves a TAP flop for its two-stage synchroniser into the core clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dec_rst_n"]
reason = "each of these reset pins is asynchronous and enters through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["head_reset_q"]
reason = "the core reset enters the decoder domain through a two-stage synchroniser, and the decoder side holds soft_ready low while it is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_soft_port.write_gray", "u_soft_port.read_gray"]
reason = "Gray-coded pointers of the soft FIFO, one bit changing per beat, each bit through a two-stage synchroniser into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_soft_port.flush_request", "u_soft_port.flush_ack"]
reason = "the flush after a decoder reset is a four-phase handshake, each level held until the other side's answer returns through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_soft_port.entry"]
to = ["u_soft_port.out_data", "u_soft_port.out_first", "u_soft_port.out_last", "u_soft_port.out_slot"]
reason = "FIFO words written in the decoder domain are read in the core domain only once the synchronised write pointer shows them written, and stay unchanged until the synchronised read pointer frees them"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.lane_bist_request"]
reason = "the BIST request of each lane leaves a TAP-domain flop and enters the core domain through a two-stage synchroniser; it changes only on Update-DR of MBIST_CTRL"

[[crossing]]
scheme = "synchroniser"
from = ["g_column[*].u_spine_stage.ret_bist_done", "g_column[*].u_spine_stage.ret_bist_fail"]
reason = "each lane's BIST done and fail bits enter the TAP domain through two-stage synchronisers, and both hold their values from the end of a BIST until the next request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func", "bist"]
reason = "scan data moves only in shift mode; in function and BIST scan_en is held at 0, so the lanes' first scan flops take their functional inputs and scan_in reaches no register"

# EXTRA BENCHES
# Tests added after release 1.0, whose bench files are locked.
[[extra_bench]]
top = "ipt_top_tap_reset_tb"
files = ["tb/tb_util_pkg.sv", "tb/tb_tone_source.sv", "tb/tb_soft_source.sv", "tb/tb_report_monitor.sv", "tb/tb_tap_driver.sv", "tb/ipt_top_tap_reset_tb.sv"]
plusargs = ["+test=stopped", "+test=release"]

[[extra_bench]]
top = "ipt_top_core_reset_tb"
files = ["tb/tb_util_pkg.sv", "tb/tb_tone_source.sv", "tb/tb_soft_source.sv", "tb/tb_report_monitor.sv", "tb/tb_tap_driver.sv", "tb/ipt_top_core_reset_tb.sv"]
plusargs = ["+offsets=572,577,6,5761 +low=3 +dec_ratio=1", "+offsets=3457,692 +low=8 +dec_ratio=1"]

[[extra_bench]]
top = "ipt_top_bist_state_tb"
files = ["tb/tb_util_pkg.sv", "tb/tb_soft_source.sv", "tb/tb_report_monitor.sv", "tb/tb_tap_driver.sv", "tb/ipt_top_bist_state_tb.sv"]
plusargs = ["+case=bist_held_full_band", "+case=bist_inside_full_band +bist_beats=144 +bist_symbols=1",
            "+case=bist_busy_lane +bist_beats=22 +bist_symbols=14 +soft_ahead +flowing +bist_wait=300 +bist_cycles=0 +max_cycles=80000",
            "+case=bist_lane7_full_band +bist_beats=144 +bist_symbols=1 +bist_lanes=80 +flowing +freeze +bist_wait=0 +bist_cycles=0 +resume_wait=1000 +max_cycles=80000"]
