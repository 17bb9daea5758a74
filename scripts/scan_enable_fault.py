#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import SCAN_FLOP, NetlistError, parse_module
from scan_enable_check import CLOCK_GATE

FAULT_NET = "scan_enable_fault_net"


def net_text(module, bit):
    bus = re.fullmatch(r"(\w+)\[\d+\]", bit)
    if bit.isidentifier() or bus and bus.group(1) in module.ranges:
        return bit
    raise NetlistError(f"net {bit} has an escaped name")


def rewire(lines, instance, pin, net):
    for first, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[1] in (instance, "\\" + instance):
            break
    else:
        raise NetlistError(f"instance {instance} not found in the text")
    last = first
    while not lines[last].rstrip().endswith(");"):
        last += 1
    text = "\n".join(lines[first:last + 1])
    edited, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", lambda _: f".{pin}({net})", text)
    if count != 1:
        raise NetlistError(f"{instance} has {count} connections on {pin}")
    lines[first:last + 1] = edited.split("\n")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the SE pin of its first scan flop or clock gate rewired.")
    parser.add_argument("fault", choices=("function", "inverter", "gate"))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    try:
        modules = parse_module(args.source)
        if len(modules) != 1:
            raise NetlistError(f"{args.source} holds {len(modules)} modules, expected one")
        module = next(iter(modules.values()))
        flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
        if len(flops) < 2:
            raise NetlistError(f"{module.name} has {len(flops)} scan flops, two are needed")
        victim, neighbour = flops[0], flops[1]
        with open(args.source) as handle:
            lines = handle.read().split("\n")

        if args.fault == "gate":
            gate = next(name for name, (cell, _) in module.instances.items() if CLOCK_GATE.match(cell))
            enable = module.instances[gate][1]["ENA"][0]
            rewire(lines, gate, "SE", net_text(module, enable))
            print(f"fault: SE of clock gate {gate} driven by its own enable {enable}")
        elif args.fault == "function":
            output = module.instances[neighbour][1]["QN"][0]
            rewire(lines, victim, "SE", net_text(module, output))
            print(f"fault: SE of {victim} driven by {output}, the output of {neighbour}")
        else:
            enable = module.instances[victim][1]["SE"][0]
            rewire(lines, victim, "SE", FAULT_NET)
            first_wire = next(index for index, line in enumerate(lines) if line.lstrip().startswith("wire "))
            lines.insert(first_wire, f" wire {FAULT_NET};")
            end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
            lines.insert(end, f" INVx1_ASAP7_75t_R scan_enable_fault (.A({net_text(module, enable)}), .Y({FAULT_NET}));")
            print(f"fault: SE of {victim} driven through one more inverter from {enable}")
    except (NetlistError, OSError, KeyError, IndexError, StopIteration) as error:
        print(f"scan_enable_fault: {error}")
        return 1

    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
