import os

from pyosys import libyosys as ys

# CASES
# Each case names one mutation as the mutant record gives it: the cell type and source line,
# the pin and bit, the fault, and the signal in whose logic the cell lies. The bad cases change
# an output and must not be proved.
PACKAGE = "rtl/ipt_pkg.sv"
CLOCK_GATE = "rtl/common/ipt_clock_gate.sv"
SRAM = "rtl/common/ipt_sram_256x128.sv"

CASES = {
    "state_store": dict(files=[CLOCK_GATE, SRAM, "rtl/lane/state_store.sv"], line="rtl/lane/state_store.sv:561",
                        type="$eq", port="A", bit=3, fault="stuck_at_0", logic="engine_we"),
    "tone_distributor": dict(files=[CLOCK_GATE, "rtl/top/tone_distributor.sv"], line="rtl/top/tone_distributor.sv:284",
                             type="$mux", port="B", bit=5, fault="invert", logic="round"),
    "cancel": dict(files=["rtl/lane/cancel.sv"], line="rtl/lane/cancel.sv:204",
                   type="$mux", port="B", bit=8, fault="invert", logic="r"),
    "state_store_bad": dict(files=[CLOCK_GATE, SRAM, "rtl/lane/state_store.sv"], line="rtl/lane/state_store.sv:561",
                            type="$eq", port="A", bit=0, fault="stuck_at_0", logic="engine_we"),
    "tone_distributor_bad": dict(files=[CLOCK_GATE, "rtl/top/tone_distributor.sv"], line="rtl/top/tone_distributor.sv:284",
                                 type="$mux", port="B", bit=0, fault="invert", logic="have_cfg"),
    "cancel_bad": dict(files=["rtl/lane/cancel.sv"], line="rtl/lane/cancel.sv:203",
                       type="$lt", port="B", bit=14, fault="invert", logic="r"),
}

# Library cells of the RTL, as black boxes
BOXES = """
module ICGx2_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);
endmodule
module fakeram_256x128(input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
  output [127:0] rd_out);
endmodule
"""

name = os.environ["MUTANT_CASE"]
out = os.environ["MUTANT_OUT"]
sequential = os.environ.get("MUTANT_PROOF") == "sequential"
case = CASES[name]
top = name.removesuffix("_bad")


def run(command):
    ys.run_pass(command, design)


def port(cell, pin):
    return cell.getPort(ys.IdString("\\" + pin))


def log_name(signal):
    bit = signal.to_sigbit_vector()[0]
    return f"{bit.wire.name.str()[1:]}[{bit.offset}]"


def is_register(cell):
    return cell.type.str() in ("$dff", "$ff", "$adff", "$sdff", "$dffe", "$dlatch")


# ELABORATION
# The same steps that the mutant record's cell names and widths refer to.
design = ys.Design()
with open(f"{out}/boxes.v", "w") as boxes:
    boxes.write(BOXES)
run(f"read_verilog -lib {out}/boxes.v")
run(f"read_slang --top {top} --ignore-timing --ignore-assertions -Irtl {PACKAGE} {' '.join(case['files'])}")
for command in ["proc", "flatten", "opt_expr -mux_undef -mux_bool", "opt_clean", "opt_reduce -fine", "wreduce",
                "opt_expr -mux_undef -mux_bool", "opt_clean", "wreduce", "opt_clean"]:
    run(command)
module = design.module(ys.IdString("\\" + top))

# DRIVERS
def key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire else None


alias = {}
for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        alias[key(a)] = key(b)


def bits(signal):
    found = []
    for bit in signal.to_sigbit_vector():
        bit = key(bit)
        while bit in alias:
            bit = alias[bit]
        found.append(bit)
    return found


driver = {}
for cell in module.cells_.values():
    for pin, signal in cell.connections_.items():
        if cell.output(pin):
            for bit in bits(signal):
                driver[bit] = cell

# LOGIC CONE
# Back from the named signal to the registers; a register's own input starts the cone.
cone = set()
front = bits(ys.SigSpec(module.wire(ys.IdString("\\" + case["logic"]))))
while front:
    cell = driver.get(front.pop())
    if cell is None or cell.name.str() in cone or (is_register(cell) and cone):
        continue
    cone.add(cell.name.str())
    for pin, signal in cell.connections_.items():
        if cell.input(pin) and not (is_register(cell) and pin.str() != "\\D"):
            front.extend(bits(signal))

# CANDIDATES
# The record names the cell by line, pin and bit alone. Where several cells fit, as where a
# function is called once for every output word, every one is mutated in a model of its own.
candidates = []
for cell in module.cells_.values():
    source = cell.get_src_attribute().split("|")[0]
    if cell.type.str() == case["type"] and source.startswith(case["line"] + ".") and cell.name.str() in cone:
        signal = port(cell, case["port"])
        if case["fault"] == "invert" and not signal.extract(case["bit"], 1).is_fully_const():
            continue
        candidates.append(cell.name.str())
if not candidates:
    raise SystemExit(f"{name}: no {case['type']} on {case['line']} in the logic of {case['logic']}")

# MODELS
# Registers and macros are cut for a combinational proof. For a sequential one every clock
# is a free input, gated clocks included, and the clock gates' enables are compared.
run("memory -nordff")
if sequential:
    run("expose -evert t:ICGx2_ASAP7_75t_R")
    run("clk2fflogic")
else:
    run("expose -evert-dff -evert")
run(f"rename {top} original")
for index, cell_name in enumerate(candidates):
    mutant = f"mutant{index}"
    run(f"copy original {mutant}")
    cell = design.module(ys.IdString("\\" + mutant)).cell(ys.IdString(cell_name))
    signal = port(cell, case["port"])
    old = signal.extract(case["bit"], 1)
    new = 0 if case["fault"] == "stuck_at_0" else 1 - old.as_int()
    signal.replace(case["bit"], ys.SigSpec(ys.Const(new, 1)))
    cell.setPort(ys.IdString("\\" + case["port"]), signal)
    was = old.as_string() if old.is_fully_const() else log_name(old)
    print(f"{name}: model {index} has {cell_name} {case['port']}[{case['bit']}] ({was}) at {new}")
    run(f"miter -equiv -flatten -make_assert original {mutant} miter{index}")

    # COMMON START STATE
    # Both sides power up in the same, arbitrary state, so in the first step every register
    # of the mutant reads its twin in the original. Without this the unreset data registers
    # would differ at once.
    if sequential:
        miter = design.module(ys.IdString(f"\\miter{index}"))
        first = miter.addWire(ys.IdString("\\first_step"))
        miter.addFf(ys.IdString("\\first_step_reg"), ys.SigSpec(ys.Const(0, 1)), ys.SigSpec(first))
        mutant_side = ("\\gate.", "$flatten\\gate.")
        for ff in [c for c in miter.cells_.values() if c.type.str() == "$ff" and c.name.str().startswith(mutant_side)]:
            twin = miter.cell(ys.IdString(ff.name.str().replace("gate.", "gold.", 1)))
            q = port(ff, "Q")
            own = miter.addWire(ys.IdString(ff.name.str() + "_own"), q.size())
            ff.setPort(ys.IdString("\\Q"), ys.SigSpec(own))
            miter.addMux(ys.IdString(ff.name.str() + "_start"), ys.SigSpec(own), port(twin, "Q"), ys.SigSpec(first), q)
        run(f"setattr -set init 1'1 miter{index}/w:first_step")
        with open(f"{out}/miter{index}.sby", "w") as job:
            job.write(f"[options]\nmode prove\n\n[engines]\nabc pdr\n\n"
                      f"[script]\nread_rtlil miter{index}.il\nprep -top miter{index}\n\n[files]\nmiter{index}.il\n")
    run(f"select miter{index}")
    run(f"write_rtlil -selected {out}/miter{index}.il")
    run("select -clear")
