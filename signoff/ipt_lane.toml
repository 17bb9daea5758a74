include = "signoff/ipt_lane.limits.toml"
design = "designs/ipt_lane.json"

# The layout and its views lie under build/, or elsewhere with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/flow/ipt_lane/synth/ipt_lane.v"
def = "$build/flow/ipt_lane/final.def"
gds = "$build/flow/ipt_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ipt_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipt_lane/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ipt_lane/bist.sdc"]

# PORT BUDGETS
# Lane inputs come from spine flops and lane outputs go to spine flops. The budgets are
# derived in the plan, section Floorplan.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
# The lane has no asynchronous reset, clock mux or test point for test mode to switch: its
# chains shift with scan_en alone, and scan_mode stands in its port list for the top's chains.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane's scan port list has scan_mode for the top's wiring, and nothing inside the lane depends on test mode"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "rls_mac"
text = ["if (pick_extra) begin", "if (EXTRA_NEGATE[t]) begin"]
reason = "pick_extra is constant zero while the divisor has a unit of its own (SHARE_DET is off at six MAC columns), so no extra operand is ever picked"

[[coverage.exclude]]
module = "lane_sequencer"
text = ["default: begin"]
reason = "the front state register holds only its enumerated codes, and the default arm only sends any other code back to idle"

[[coverage.exclude]]
module = "state_store"
text = ["default: begin"]
reason = "the engine state register holds only its fourteen enumerated codes, and the default arm only sends any other code back to idle"

# EXTRA BENCHES
# Tests added after release 1.0, whose bench files are locked.
[[extra_bench]]
top = "ipt_lane_bist_state_tb"
files = ["tb/tb_util_pkg.sv", "tb/ipt_lane_bist_state_tb.sv"]
plusargs = ["+case=bist_held_config +bist_slot=2",
            "+case=bist_held_config_one_prb +bist_slot=2",
            "+case=bist_inside_slot +bist_slot=1 +bist_beats=108 +bist_symbols=10",
            "+case=bist_inside_prb +bist_slot=1 +bist_beats=341 +bist_symbols=10",
            "+case=bist_inside_prb +bist_slot=1 +bist_beats=341 +bist_symbols=10 +bist_stop=3000",
            "+case=bist_inside_prb +bist_slot=1 +bist_beats=341 +bist_symbols=10 +bist_delay=30",
            "+case=bist_inside_prb +bist_slot=1 +bist_beats=341 +bist_symbols=10 +bist_delay=30 +bist_stop=20"]
