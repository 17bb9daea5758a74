#!/usr/bin/env python3
"""Copy of a netlist with one deliberate fault, for the gate-level checks that must fail on it.

usage: netlist_fault.py --cells CELLS.v [--lane LANE_NETLIST] FAULT_FILE NETLIST OUT

FAULT_FILE holds one line:
  cut_chain CHAIN POSITION    the SI pin of the flop at POSITION (0 at scan_in) of CHAIN is tied low
  undriven_register PORT      the D pin of the register behind output PORT is left open
  change_gate PORT            the first gate ahead of the register behind output PORT that has a
                              twin of other function and the same pins is replaced by that twin
"""

import argparse
import re
import sys

from scan_chains import BUFFER, INVERTER, SCAN_FLOP, Netlist, NetlistError, cell_outputs, parse_module


def instance_span(lines, instance):
    """First and last line of an instance statement."""
    token = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else f"\\{instance}"
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[1] == token:
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return index, end
    raise NetlistError(f"instance {instance} not found in the text")


def reconnect(lines, instance, pin, new):
    first, last = instance_span(lines, instance)
    text = "\n".join(lines[first:last + 1])
    edited, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", f".{pin}({new})", text)
    if count != 1:
        raise NetlistError(f"{instance} has {count} connections on {pin}")
    lines[first:last + 1] = edited.split("\n")


def register_behind(netlist, port):
    net = port
    for _ in range(64):
        kind, name, pin = netlist.driver.get(net, (None, None, None))
        if kind == "assign":
            net = name
            continue
        if kind != "cell":
            break
        cell = netlist.module.instances[name][0]
        if SCAN_FLOP.match(cell) or cell.startswith("DFF"):
            return name
        if not BUFFER.match(cell) and not INVERTER.match(cell):
            break
        net = netlist.pin_net(name, "A")
    raise NetlistError(f"no register found behind {port}")


# Cells of one function and their twins of another function with the same pins.
GATE_TWINS = {
    "INVx1": "BUFx2", "INVx2": "BUFx2", "INVx3": "BUFx3", "BUFx2": "INVx2", "BUFx3": "INVx3", "BUFx4": "INVx4",
    "AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
    "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1", "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "AO21x1": "OA21x2", "OA21x2": "AO21x1", "AOI21x1": "OAI21x1", "OAI21x1": "AOI21x1",
}
GATE_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def gate_to_change(netlist, register):
    net = netlist.pin_net(register, "D")
    for _ in range(64):
        kind, name, _ = netlist.driver.get(net, (None, None, None))
        if kind == "assign":
            net = name
            continue
        if kind != "cell":
            break
        cell, pins = netlist.module.instances[name]
        match = GATE_CELL.match(cell)
        if match and match.group(1) in GATE_TWINS:
            twin = f"{GATE_TWINS[match.group(1)]}_ASAP7_75t_{match.group(2)}"
            if twin in netlist.outputs:
                return name, cell, twin
        inputs = sorted(pin for pin in pins if not netlist.is_output(cell, pin))
        if not inputs:
            break
        net = netlist.pin_net(name, inputs[0])
    raise NetlistError(f"no gate with a twin found ahead of {register}")


def retype(lines, instance, cell, twin):
    first, _ = instance_span(lines, instance)
    edited, count = re.subn(r"^(\s*)" + re.escape(cell) + r"\b", r"\g<1>" + twin, lines[first])
    if count != 1:
        raise NetlistError(f"{instance} does not start its line with {cell}")
    lines[first] = edited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lane")
    parser.add_argument("fault_file")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    fault_file, source, target = args.fault_file, args.source, args.target
    try:
        with open(fault_file) as handle:
            words = handle.read().split()
        outputs = cell_outputs(args.cells)
        outputs["fakeram_256x128"] = {"rd_out"}
        lane = Netlist(parse_module(args.lane, "ipt_lane"), outputs) if args.lane else None
        modules = parse_module(source)
        if len(modules) != 1:
            raise NetlistError(f"{source} holds {len(modules)} modules, expected one")
        netlist = Netlist(next(iter(modules.values())), outputs, lane)
        with open(source) as handle:
            lines = handle.read().split("\n")

        if words[0] == "cut_chain" and len(words) == 3:
            chain, position = int(words[1]), int(words[2])
            _, stages = netlist.trace(f"scan_out[{chain}]")
            flops = [stage[1] for stage in stages if stage[0] == "flop"]
            victim = flops[position]
            reconnect(lines, victim, "SI", "1'b0")
            print(f"fault: SI of {victim}, flop {position} of {len(flops)} on chain {chain}, tied low")
        elif words[0] == "undriven_register" and len(words) == 2:
            victim = register_behind(netlist, words[1])
            reconnect(lines, victim, "D", "")
            print(f"fault: D of {victim}, the register behind {words[1]}, left open")
        elif words[0] == "change_gate" and len(words) == 2:
            register = register_behind(netlist, words[1])
            victim, cell, twin = gate_to_change(netlist, register)
            retype(lines, victim, cell, twin)
            print(f"fault: {victim} ahead of {register}, the register behind {words[1]}, changed from {cell} to {twin}")
        else:
            raise NetlistError(f"{fault_file}: unknown fault '{' '.join(words)}'")
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"netlist_fault: {error}")
        return 1

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
