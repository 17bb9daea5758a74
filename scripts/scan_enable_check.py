#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from types import SimpleNamespace

from scan_chains import BUFFER, INVERTER, SCAN_FLOP, TOKEN, Netlist, NetlistError, cell_outputs, parse_module

SCAN_PORT = "scan_en"
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
LANE_CELL = "ipt_lane"
MODES = ("func", "bist")
NAMED = 5
RELEVANT = re.compile(r"\bset_case_analysis\b|(?:^|[;\[{])\s*source\s|\bset\s+(?:::)?sdc_mode\b", re.M)


class SdcError(Exception):
    pass


# NETLIST
def unparsed_lines(path):
    """Lines holding characters that the tokenizer of scan_chains.py would drop unread."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        if TOKEN.sub(" ", line).strip():
            found.append((number, line.strip()))
    return found


def read_models(paths):
    """Output pins of every cell. The kit models its RVT cells alone, and the LVT and SLVT
    cells have the same functions, so each model also stands for its two twins."""
    outputs = {}
    for path in paths:
        for cell, pins in cell_outputs(path).items():
            outputs[cell] = pins
            match = re.match(r"(.*_ASAP7_75t_)R$", cell)
            if match:
                outputs[match.group(1) + "L"] = pins
                outputs[match.group(1) + "SL"] = pins
    if not outputs:
        raise NetlistError("no cell models read")
    outputs["fakeram_256x128"] = {"rd_out"}
    return outputs


class EnableTracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}          # net -> (inversions, cells to the port, fault or None)
        self.buffers = set()
        self.inverters = set()

    def root_of(self, net):
        path = []
        seen = set()
        inversions, depth, fault = 0, 0, None
        while True:
            if net in self.memo:
                inversions, depth, fault = self.memo[net]
                break
            if net in seen:
                fault = f"loop at net {net}"
                break
            seen.add(net)
            if net.startswith("const_"):
                fault = f"tied to {net[6:]}"
                break
            driver = self.netlist.driver.get(net)
            if driver is None:
                fault = f"net {net} has no driver"
                break
            kind, name, _ = driver
            if kind == "port":
                if name != SCAN_PORT:
                    fault = f"reaches port {name}"
                break
            if kind == "assign":
                path.append((net, 0, 0))
                net = name
                continue
            cell = self.netlist.module.instances[name][0]
            if BUFFER.match(cell):
                self.buffers.add(name)
                path.append((net, 0, 1))
            elif INVERTER.match(cell):
                self.inverters.add(name)
                path.append((net, 1, 1))
            else:
                fault = f"net {net} is driven by {cell} {name}"
                break
            try:
                net = self.netlist.pin_net(name, "A")
            except NetlistError as error:
                fault = str(error)
                break
        for step_net, step_inversion, step_cells in reversed(path):
            inversions += step_inversion
            depth += step_cells
            self.memo[step_net] = (inversions, depth, fault)
        return inversions, depth, fault

    def check_pin(self, instance, pin):
        try:
            net = self.netlist.pin_net(instance, pin)
        except NetlistError as error:
            return 0, str(error)
        inversions, depth, fault = self.root_of(net)
        if fault is None and inversions % 2:
            fault = f"odd number of inversions ({inversions}) from {SCAN_PORT}"
        return depth, fault


def enable_pins(module, with_lane):
    flops, gates, lanes = [], [], []
    for instance, (cell, _) in module.instances.items():
        if SCAN_FLOP.match(cell):
            flops.append((instance, "SE"))
        elif cell.startswith("SDF"):
            raise NetlistError(f"scan flop {instance} is of an unknown cell {cell}")
        elif CLOCK_GATE.match(cell):
            gates.append((instance, "SE"))
        elif cell.startswith("ICG"):
            raise NetlistError(f"clock gate {instance} is of an unknown cell {cell}")
        elif cell == LANE_CELL:
            lanes.append((instance, SCAN_PORT))
    if not flops:
        raise NetlistError(f"{module.name} has no scan flop")
    if not gates:
        raise NetlistError(f"{module.name} has no clock gate")
    if with_lane and not lanes:
        raise NetlistError(f"{module.name} has no {LANE_CELL} instance, though a lane netlist was given")
    return flops, gates, lanes


def check_netlist(path, models, lane_path):
    unparsed = unparsed_lines(path)
    if unparsed:
        number, line = unparsed[0]
        raise NetlistError(f"{path}: {len(unparsed)} unparsed lines, the first at line {number}: {line[:80]}")
    modules = parse_module(path)
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    if module.directions.get(SCAN_PORT) != "input":
        raise NetlistError(f"{module.name} has no input port {SCAN_PORT}")
    lane = None
    if lane_path:
        if unparsed_lines(lane_path):
            raise NetlistError(f"{lane_path}: lines cannot be parsed")
        lane = SimpleNamespace(module=parse_module(lane_path, LANE_CELL))
        if lane.module.directions.get(SCAN_PORT) != "input":
            raise NetlistError(f"{lane_path}: {LANE_CELL} has no input port {SCAN_PORT}")
    netlist = Netlist(module, models, lane)
    flops, gates, lanes = enable_pins(module, lane is not None)

    tracer = EnableTracer(netlist)
    faults = []
    longest = 0
    for kind, pins in (("scan flop", flops), ("clock gate", gates), ("lane", lanes)):
        for instance, pin in pins:
            depth, fault = tracer.check_pin(instance, pin)
            longest = max(longest, depth)
            if fault:
                faults.append(f"{instance}.{pin} ({kind}): {fault}")
    figures = {"level": module.name, "flops": len(flops), "gates": len(gates), "lanes": len(lanes),
               "buffers": len(tracer.buffers), "inverters": len(tracer.inverters), "longest": longest}
    return figures, faults


# CONSTRAINTS
def split_commands(text, origin, first_line):
    """Commands of a Tcl script as lists of (kind, text, line) words, with their line numbers."""
    commands = []
    words = []
    start_line = first_line
    line = first_line
    position = 0
    length = len(text)

    def closing(at, opening, close):
        depth = 0
        index = at
        while index < length:
            char = text[index]
            if char == "\\":
                index += 2
                continue
            if char == opening:
                depth += 1
            elif char == close:
                depth -= 1
                if depth == 0:
                    return index
            index += 1
        raise SdcError(f"{origin}:{line}: no closing {close}")

    while position < length:
        char = text[position]
        if char == "\\" and text[position + 1:position + 2] == "\n":
            position += 2
            line += 1
            continue
        if char in " \t\r":
            position += 1
            continue
        if char in "\n;":
            if words:
                commands.append((start_line, words))
                words = []
            if char == "\n":
                line += 1
            position += 1
            continue
        if char == "#" and not words:
            while position < length and text[position] != "\n":
                position += 2 if text[position] == "\\" else 1
            continue
        if not words:
            start_line = line
        if char == "{":
            end = closing(position, "{", "}")
            words.append(("brace", text[position + 1:end], line))
        elif char == '"':
            end = position + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= length:
                raise SdcError(f"{origin}:{line}: no closing quote")
            words.append(("quote", text[position + 1:end], line))
        else:
            end = position
            while end < length and text[end] not in " \t\r\n;":
                if text[end] == "[":
                    end = closing(end, "[", "]")
                elif text[end] == "\\":
                    end += 1
                end += 1
            words.append(("bare", text[position:end], line))
            end -= 1
        line += text[position:end + 1].count("\n")
        position = end + 1
    if words:
        commands.append((start_line, words))
    return commands


def condition_value(condition, variables):
    """True or False for the conditions on sdc_mode that the constraints use, None otherwise."""
    condition = condition.strip()
    if condition in ("0", "1"):
        return condition == "1"
    for operator in ("||", "&&"):
        parts = condition.split(operator)
        if len(parts) > 1:
            values = [condition_value(part, variables) for part in parts]
            if None in values:
                return None
            return any(values) if operator == "||" else all(values)
    match = re.fullmatch(r"(!?)\s*\[info exists (?:::)?sdc_mode\]", condition)
    if match:
        exists = "sdc_mode" in variables
        return not exists if match.group(1) else exists
    match = re.fullmatch(r'\$(?:::)?(\w+)\s+(eq|ne|==|!=)\s+"?(\w+)"?', condition)
    if match and match.group(1) in variables:
        equal = variables[match.group(1)] == match.group(3)
        return equal if match.group(2) in ("eq", "==") else not equal
    match = re.fullmatch(r"\$(?:::)?(\w+)\s+(in|ni)\s+\{([\w\s]*)\}", condition)
    if match and match.group(1) in variables:
        inside = variables[match.group(1)] in match.group(3).split()
        return inside if match.group(2) == "in" else not inside
    return None


def object_ports(word, where):
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^{}]*)\}|([^\s\[\]{}$]+))\]", word[1].strip())
    if word[0] != "bare" or not match:
        raise SdcError(f"{where}: case analysis on {word[1]} cannot be read")
    return (match.group(1) or match.group(2)).split()


def run_script(text, origin, root, variables, cases, depth=0, first_line=1):
    if depth > 8:
        raise SdcError(f"{origin}: sources nested too deeply")
    for line, words in split_commands(text, origin, first_line):
        where = f"{origin}:{line}"
        name = words[0][1]
        if name == "set" and len(words) == 3 and re.fullmatch(r"(?:::)?sdc_mode", words[1][1]):
            if not re.fullmatch(r"\w+", words[2][1]):
                raise SdcError(f"{where}: sdc_mode set to {words[2][1]}, which cannot be read")
            variables["sdc_mode"] = words[2][1]
        elif name == "source":
            if len(words) != 2 or not re.fullmatch(r"[\w./-]+", words[1][1]):
                raise SdcError(f"{where}: source of {' '.join(word[1] for word in words[1:])} cannot be read")
            path = os.path.abspath(os.path.join(root, words[1][1]))
            if os.path.relpath(path, os.path.abspath(root)).startswith(".."):
                # Procedures of the sign-off command, outside the project.
                continue
            with open(path) as handle:
                run_script(handle.read(), words[1][1], root, variables, cases, depth + 1)
        elif name == "set_case_analysis":
            if len(words) != 3:
                raise SdcError(f"{where}: case analysis with {len(words) - 1} arguments cannot be read")
            patterns = object_ports(words[2], where)
            if any(fnmatch.fnmatchcase(SCAN_PORT, pattern) for pattern in patterns):
                cases.append((words[1][1], where))
        elif name == "if":
            run_if(words, origin, where, root, variables, cases, depth)
        elif any(RELEVANT.search(word[1]) for word in words[1:]):
            raise SdcError(f"{where}: {name} holds case analysis, a source or sdc_mode, which cannot be followed")


def run_if(words, origin, where, root, variables, cases, depth):
    branches = []
    index = 1
    while index < len(words):
        condition = words[index][1]
        index += 1
        if index < len(words) and words[index][1] == "then":
            index += 1
        if index >= len(words):
            raise SdcError(f"{where}: if without a body")
        branches.append((condition, words[index]))
        index += 1
        if index < len(words):
            keyword = words[index][1]
            index += 1
            if keyword == "else":
                branches.append(("1", words[index]))
                break
            if keyword != "elseif":
                raise SdcError(f"{where}: {keyword} in an if cannot be read")
    for number, (condition, body) in enumerate(branches):
        value = condition_value(condition, variables)
        if value is None:
            if any(RELEVANT.search(later[1]) for _, later in branches[number:]):
                raise SdcError(f"{where}: condition {{{condition}}} cannot be decided")
            return
        if value:
            run_script(body[1], origin, root, variables, cases, depth + 1, body[2])
            return


def check_modes(root, level):
    faults = []
    for mode in MODES:
        origin = os.path.join("constraints", level, f"{mode}.sdc")
        cases = []
        try:
            with open(os.path.join(root, origin)) as handle:
                run_script(handle.read(), origin, root, {}, cases)
        except (SdcError, OSError) as error:
            faults.append(f"{mode}: {error}")
            continue
        if not cases:
            faults.append(f"{mode}: {origin} holds {SCAN_PORT} at no value by case analysis")
        for value, where in cases:
            if value != "0":
                faults.append(f"{mode}: {SCAN_PORT} held at {value} ({where})")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan enable of every scan flop, clock gate and lane to the scan_en port.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--lane", help="lane netlist, for the pin directions of ipt_lane in the top")
    parser.add_argument("--root", default=".", help="folder that holds constraints/LEVEL/")
    args = parser.parse_args()

    try:
        figures, faults = check_netlist(args.netlist, read_models(args.models), args.lane)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  scan enable  {error}")
        return 1
    level = figures["level"]
    mode_faults = check_modes(args.root, level)

    pins = figures["flops"] + figures["gates"] + figures["lanes"]
    print(f"{level}: {figures['flops']} scan flops, {figures['gates']} clock gates, {figures['lanes']} lane pins, "
          f"{figures['buffers'] + figures['inverters']} buffers met ({figures['inverters']} inverting), "
          f"longest path {figures['longest']} cells")
    for fault in faults[:NAMED]:
        print(f"  {fault}")
    for fault in mode_faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL  scan enable  {level}: {len(faults)} of {pins} enable pins are not driven "
              f"from {SCAN_PORT} through buffers and an even number of inverters")
    if mode_faults:
        print(f"FAIL  scan enable  {level}: {SCAN_PORT} is not shown to be held at 0 in {' and '.join(MODES)}")
    if faults or mode_faults:
        return 1
    print(f"PASS  scan enable  {level}: every enable pin follows {SCAN_PORT}, held at 0 in {' and '.join(MODES)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
