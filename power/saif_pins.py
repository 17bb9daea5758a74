#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

STATES = ("T0", "T1", "TX", "TC")
SRAM = "fakeram_256x128"


def fail(message):
    print(f"ACTIVITY FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_saif(path, scopes):
    """Net durations of each wanted scope, and the file's time scale and duration."""
    header = {}
    wanted = {scope: {} for scope in scopes}
    stack = []
    current = None
    in_net = False
    entry = re.compile(r"^\s*\((\S+)((?:\s*\((?:T0|T1|TZ|TX|TB|TC|IG)\s+\d+\))+)\)\s*$")
    state = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                header["timescale"] = stripped[len("(TIMESCALE"):-1].strip()
            elif stripped.startswith("(DURATION"):
                header["duration"] = int(stripped[len("(DURATION"):-1])
            elif stripped.startswith("(INSTANCE"):
                stack.append(plain(stripped.split(None, 1)[1]))
                path_name = "/".join(stack)
                current = wanted.get(path_name)
            elif stripped == "(NET":
                in_net = True
            elif stripped == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                    current = wanted.get("/".join(stack))
            elif in_net and current is not None:
                match = entry.match(line)
                if not match:
                    fail(f"{path}: cannot read '{stripped}'")
                durations = dict.fromkeys(STATES, 0)
                for name, value in state.findall(match.group(2)):
                    if name in durations:
                        durations[name] = int(value)
                current[plain(match.group(1))] = durations
    if "duration" not in header or "timescale" not in header:
        fail(f"{path}: no DURATION or TIMESCALE")
    for scope, nets in wanted.items():
        if not nets:
            fail(f"{path}: no nets under {scope}")
    return header, wanted


def split_top(text):
    """Splits a connection list at the commas outside braces and parentheses."""
    parts = []
    depth = 0
    start = 0
    escaped = False
    for index, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bits(expression):
    """The nets of a connection, most significant first, as plain names or constants."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part))
        return result
    constant = re.fullmatch(r"(\d+)'[bB]([01]+)", expression)
    if constant:
        return [f"'{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
    if expression.startswith("\\"):
        name = expression[1:].split()[0]
        rest = expression[1 + len(name):].strip()
        return [name + rest] if rest else [name]
    return [expression.replace(" ", "")]


def read_netlist(path, module):
    """Cell instances of one module: type, name, and each pin with the net on it."""
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    cells = []
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for item in body.split(";"):
        match = statement.match(item)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        pins = []
        for connection in split_top(match.group(3)):
            pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
            if not pin:
                fail(f"{path}: cannot read the connection '{connection[:80]}' of {name}")
            if pin.group(2).strip():
                pins.append((pin.group(1), bits(pin.group(2))))
        cells.append((match.group(1), name, pins))
    if not cells:
        fail(f"{path}: no cells in {module}")
    return cells


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_copy(path, header, scope, nets, cells, duration):
    missing = 0
    pins = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f'(PROGRAM_NAME "saif_pins.py")\n(DIVIDER / )\n(TIMESCALE {header["timescale"]})\n')
        out.write(f"(DURATION {duration})\n")
        levels = scope.split("/")
        for depth, level in enumerate(levels):
            out.write(" " * depth + f"(INSTANCE {level}\n")
        indent = " " * len(levels)
        out.write(indent + "(NET\n")
        for name, durations in nets.items():
            out.write(indent + f" ({saif_name(name)} " + " ".join(f"({key} {durations[key]})" for key in STATES) + ")\n")
        out.write(indent + ")\n")
        for _, cell, connections in cells:
            out.write(indent + f"(INSTANCE {cell}\n" + indent + " (NET\n")
            for pin, connected in connections:
                for index, net in enumerate(connected):
                    pin_name = pin if len(connected) == 1 else f"{pin}\\[{len(connected) - 1 - index}\\]"
                    if net.startswith("'"):
                        high = net == "'1"
                        durations = {"T0": 0 if high else duration, "T1": duration if high else 0, "TX": 0, "TC": 0}
                    elif net in nets:
                        durations = nets[net]
                    else:
                        missing += 1
                        continue
                    pins += 1
                    out.write(indent + f"  ({pin_name} " + " ".join(f"({key} {durations[key]})" for key in STATES) + ")\n")
            out.write(indent + " )\n" + indent + ")\n")
        for depth in reversed(range(len(levels))):
            out.write(" " * depth + ")\n")
        out.write(")\n")
    return pins, missing


# The simulation traces the nets between cells but not the inside of the cells. Each cell pin
# takes the activity of its net, which is exact in a simulation without delays.
parser = argparse.ArgumentParser()
parser.add_argument("--saif", required=True)
parser.add_argument("--srams", required=True)
parser.add_argument("--copy", nargs=4, action="append", required=True,
                    metavar=("SCOPE", "NETLIST", "MODULE", "OUT"))
arguments = parser.parse_args()

header, scopes = read_saif(arguments.saif, [copy[0] for copy in arguments.copy])
netlists = {}
srams = []
for scope, netlist, module, out in arguments.copy:
    if (netlist, module) not in netlists:
        netlists[(netlist, module)] = read_netlist(netlist, module)
    cells = netlists[(netlist, module)]
    pins, missing = write_copy(out, header, scope, scopes[scope], cells, header["duration"])
    print(f"ACTIVITY {scope}: {pins} pins written, {missing} pins on nets that the simulation did not trace")

    # SRAM ENABLES
    # The duty of ce_in is kept here at full precision, since the analysis gives duties to three
    # decimals only, which is coarse against shares of about 1%.
    for kind, cell, connections in cells:
        if kind != SRAM:
            continue
        enable = dict(connections).get("ce_in")
        if not enable or enable[0] not in scopes[scope]:
            fail(f"{scope}/{cell}: ce_in is on no traced net")
        srams.append(f"sram {scope} {cell} {scopes[scope][enable[0]]['T1'] / header['duration']:.6f}")
pathlib.Path(arguments.srams).write_text("\n".join(srams) + "\n")
print(f"ACTIVITY {len(srams)} SRAM enables written")
