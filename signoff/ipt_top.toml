include = ["signoff/ipt_top.limits.toml", "signoff/ipt_top.bumps.toml"]
design = "designs/ipt_top.json"

[files]
synth = "build/flow/ipt_top/synth/ipt_top.v"
def = "build/flow/ipt_top/final.def"
gds = "build/flow/ipt_top/final.gds"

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

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ipt_lane"
lef = "build/handoff/ipt_lane/ipt_lane.lef"
gds = "build/handoff/ipt_lane/ipt_lane.gds"
lib = { slow = "build/handoff/ipt_lane/ipt_lane_slow.lib", typical = "build/handoff/ipt_lane/ipt_lane_typical.lib", fast = "build/handoff/ipt_lane/ipt_lane_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the chains by location after global placement, and the RTL ties scan_out[33:32] low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dec_rst_n", "tap_trst_n"]
reason = "each reset pin is asynchronous and enters through its own synchroniser"
