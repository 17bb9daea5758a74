#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_out back to its scan_in.

usage: scan_chains.py --cells CELLS.v [--lane LANE_NETLIST] [--include OUT.svh] NETLIST

In the top, a chain that meets an ipt_lane instance continues through that lane's own chain,
which is traced in LANE_NETLIST.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\S*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\S*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\S*_ASAP7_75t_(R|L|SL)$")
MAX_STEPS = 1_000_000


class NetlistError(Exception):
    pass


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    match = re.match(r"(\d+)'[sS]?([bBhHdD])(\S+)", token)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["const_x"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"const_{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    """One flat module: ports, nets, instances and assigns, every signal as single bits."""

    def __init__(self, name):
        self.name = name
        self.ranges = {}        # declared name -> (msb, lsb)
        self.directions = {}    # port name -> input or output
        self.instances = {}     # instance name -> (cell, {pin: [bits, MSB first]})
        self.assigns = []       # (left bits, right bits)

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_module(path, wanted=None):
    tokens = tokens_of(path)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = peek()
        if token == ")":
            return []
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        take()
        if re.match(r"\d+'", token):
            return constant_bits(token)
        name = name_of(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)

    modules = {}
    while position < len(tokens):
        take("module")
        module = Module(name_of(take()))
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    bounds = (msb, lsb)
                while True:
                    name = name_of(take())
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.directions[name] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
                continue
            cell = token
            if peek() == "#":
                raise NetlistError(f"{path}: parameterised instance of {cell}")
            instance = name_of(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[instance] = (cell, pins)
        modules[module.name] = module
        if wanted is not None and module.name == wanted:
            return module
    if wanted is not None:
        raise NetlistError(f"{path}: no module {wanted}")
    return modules


def cell_outputs(path):
    """Output pins of every cell model, read from the model file."""
    outputs = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = match.group(1)
                outputs[current] = set()
                continue
            match = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
            if match and current is not None:
                outputs[current].update(name.strip() for name in match.group(1).split(","))
    return outputs


class Netlist:
    def __init__(self, module, outputs, lane=None):
        self.module = module
        self.outputs = outputs
        self.lane = lane
        self.driver = {}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits_of(name):
                    self.driver[bit] = ("port", bit, None)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.claim(target, ("assign", source, None))
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if not self.is_output(cell, pin):
                    continue
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and cell != "ipt_lane" else f"{pin}[{width - 1 - offset}]"
                    self.claim(bit, ("cell", instance, pin_bit))
        self.clock_memo = {}

    def claim(self, bit, driver):
        if bit.startswith("const_"):
            return
        if bit in self.driver:
            raise NetlistError(f"net {bit} has two drivers")
        self.driver[bit] = driver

    def is_output(self, cell, pin):
        if cell == "ipt_lane":
            if self.lane is None:
                raise NetlistError("the netlist holds ipt_lane, so the lane netlist must be given")
            return self.lane.module.directions.get(pin) == "output"
        if cell not in self.outputs:
            raise NetlistError(f"no model for cell {cell}")
        return pin in self.outputs[cell]

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        if pin in pins:
            bits = pins[pin]
            if len(bits) != 1:
                raise NetlistError(f"{instance}.{pin} is {len(bits)} bits wide")
            return bits[0]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        raise NetlistError(f"{instance} ({cell}) has no connection on {pin}")

    def clock_of(self, net):
        """Clock port behind a clock net and whether the path inverts it."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        path = []
        inverted = False
        result = None
        for _ in range(256):
            if net.startswith("const_"):
                raise NetlistError(f"clock net tied to a constant ({net})")
            if net in self.clock_memo:
                port, more = self.clock_memo[net]
                result = (port, inverted ^ more)
                break
            path.append((net, inverted))
            kind, name, pin = self.driver.get(net, (None, None, None))
            if kind == "port":
                result = (name, inverted)
                break
            if kind == "assign":
                net = name
                continue
            if kind != "cell":
                raise NetlistError(f"clock net {net} has no driver")
            cell = self.module.instances[name][0]
            if BUFFER.match(cell):
                net = self.pin_net(name, "A")
            elif INVERTER.match(cell):
                inverted = not inverted
                net = self.pin_net(name, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK")
            else:
                raise NetlistError(f"clock net {net} is driven by {cell} {name}")
        if result is None:
            raise NetlistError(f"clock net {net} is not traced to a port")
        port, total = result
        for seen, at in path:
            self.clock_memo[seen] = (port, total ^ at)
        return result

    def flop_edge(self, instance):
        cell = self.module.instances[instance][0]
        falling = SCAN_FLOP.match(cell).group(1) == "L"
        port, inverted = self.clock_of(self.pin_net(instance, "CLK"))
        return port, falling ^ inverted

    def scan_flops(self):
        return [name for name, (cell, _) in self.module.instances.items() if SCAN_FLOP.match(cell)]

    def trace(self, out_bit):
        """Stages of the chain that ends at out_bit, from scan_in on: each stage is
        ('flop', name, clock port, falling) or ('lane', instance, chain) or ('invert',)."""
        stages = []
        net = out_bit
        for _ in range(MAX_STEPS):
            if net.startswith("const_"):
                raise NetlistError(f"chain of {out_bit} is tied to a constant after {len(stages)} stages")
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"chain of {out_bit} is open at net {net}")
            kind, name, pin = driver
            if kind == "port":
                stages.reverse()
                return name, stages
            if kind == "assign":
                net = name
                continue
            cell = self.module.instances[name][0]
            if cell == "ipt_lane":
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match:
                    raise NetlistError(f"chain of {out_bit} meets lane output {name}.{pin}")
                chain = int(match.group(1))
                stages.append(("lane", name, chain))
                net = self.pin_net(name, f"scan_in[{chain}]")
            elif SCAN_FLOP.match(cell):
                if pin != "QN":
                    raise NetlistError(f"chain of {out_bit} meets {name}.{pin}")
                port, falling = self.flop_edge(name)
                stages.append(("flop", name, port, falling))
                net = self.pin_net(name, "SI")
            elif BUFFER.match(cell):
                net = self.pin_net(name, "A")
            elif INVERTER.match(cell):
                stages.append(("invert",))
                net = self.pin_net(name, "A")
            else:
                raise NetlistError(f"chain of {out_bit} is driven by {cell} {name} at net {net}")
        raise NetlistError(f"chain of {out_bit} does not end")


def expand(netlist, lane_chains, stages):
    """The chain as edges in order (falling or not) and its inversion count."""
    edges = []
    inversions = 0
    clocks = set()
    for stage in stages:
        if stage[0] == "flop":
            edges.append(stage[3])
            clocks.add(stage[2])
            inversions += 1
        elif stage[0] == "invert":
            inversions += 1
        else:
            _, instance, chain = stage
            port, clock_inverted = netlist.clock_of(netlist.pin_net(instance, "clk"))
            lane_edges, lane_inversions, _ = lane_chains[chain]
            edges.extend(falling ^ clock_inverted for falling in lane_edges)
            inversions += lane_inversions
            clocks.add(port)
    return edges, inversions, clocks


def latency(edges):
    """Cycles from scan_in, driven just after a rising edge, to scan_out, sampled just before
    a later rising edge, in half periods: a rising flop takes the next whole step, a falling
    flop the next half step."""
    half = 0
    for falling in edges:
        if falling:
            half = half + 1 if half % 2 == 0 else half + 2
        else:
            half = half + 2 if half % 2 == 0 else half + 1
    return half // 2


def chains_of(netlist, lane_chains=None):
    module = netlist.module
    if "scan_out" not in module.ranges:
        raise NetlistError(f"{module.name} has no scan_out bus")
    results = []
    on_chain = {}
    for out_bit in reversed(module.bits_of("scan_out")):
        index = int(re.search(r"\[(\d+)\]", out_bit).group(1))
        start, stages = netlist.trace(out_bit)
        if start != f"scan_in[{index}]":
            raise NetlistError(f"{out_bit} is reached from {start}, not scan_in[{index}]")
        for stage in stages:
            key = stage[1] if stage[0] != "invert" else None
            if key is None:
                continue
            if key in on_chain and stage[0] == "flop":
                raise NetlistError(f"{key} is on the chains of {on_chain[key]} and {out_bit}")
            on_chain.setdefault(key, out_bit)
        edges, inversions, clocks = expand(netlist, lane_chains or {}, stages)
        if not edges:
            raise NetlistError(f"{out_bit} has no scan flop")
        if any(edges[i] and not edges[i + 1] for i in range(len(edges) - 1)):
            raise NetlistError(f"{out_bit} passes from a falling-edge to a rising-edge flop")
        if len(clocks) != 1:
            raise NetlistError(f"{out_bit} runs through flops of {len(clocks)} clocks ({', '.join(sorted(clocks))})")
        own = sum(1 for stage in stages if stage[0] == "flop")
        lanes = [f"{stage[1]}:{stage[2]}" for stage in stages if stage[0] == "lane"]
        if lane_chains:
            # Core chain j runs through chain j % 8 of the north and then the south lane of
            # column j / 8. The decoder and TAP chains stay in the top.
            column, lane_chain = divmod(index, 8)
            wanted = [f"g_lane[{2 * column}].u_lane:{lane_chain}", f"g_lane[{2 * column + 1}].u_lane:{lane_chain}"]
            if lanes != (wanted if index < 32 else []):
                raise NetlistError(f"{out_bit} runs through lanes {lanes or 'none'}, expected {wanted if index < 32 else 'none'}")
        results.append({"index": index, "edges": edges, "inversions": inversions, "clocks": clocks,
                        "own": own, "lanes": lanes})
    unchained = [name for name in netlist.scan_flops() if name not in on_chain]
    return results, unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lane")
    parser.add_argument("--include")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        outputs = cell_outputs(args.cells)
        outputs["fakeram_256x128"] = {"rd_out"}
        lane_chains = {}
        lane = None
        if args.lane:
            lane = Netlist(parse_module(args.lane, "ipt_lane"), outputs)
            chains, unchained = chains_of(lane)
            if unchained:
                raise NetlistError(f"ipt_lane: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
            lane_chains = {chain["index"]: (chain["edges"], chain["inversions"], chain["clocks"])
                           for chain in chains}
        modules = parse_module(args.netlist)
        if len(modules) != 1:
            raise NetlistError(f"{args.netlist} holds {len(modules)} modules, expected one")
        module = next(iter(modules.values()))
        netlist = Netlist(module, outputs, lane)
        chains, unchained = chains_of(netlist, lane_chains)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  scan chains  {error}")
        return 1

    print(f"{module.name}: {len(chains)} chains, {sum(len(c['edges']) for c in chains)} flops")
    print("chain  flops  own  falling  inverts  latency  clock  lanes")
    for chain in chains:
        falling = sum(chain["edges"])
        print(f"{chain['index']:5d}  {len(chain['edges']):5d}  {chain['own']:4d}  {falling:7d}  "
              f"{'yes' if chain['inversions'] % 2 else 'no':>7}  {latency(chain['edges']):7d}  "
              f"{','.join(sorted(chain['clocks']))}  {' '.join(chain['lanes'])}")
    if unchained:
        print(f"FAIL  scan chains  {module.name}: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
        return 1

    if args.include:
        count = len(chains)
        ordered = sorted(chains, key=lambda chain: chain["index"])
        with open(args.include, "w") as handle:
            handle.write(f"// Written by scripts/scan_chains.py from {args.netlist}\n")
            handle.write(f"localparam int TRACED_CHAINS = {count};\n")
            handle.write("localparam int CHAIN_LATENCY [TRACED_CHAINS] = '{"
                         + ", ".join(str(latency(chain["edges"])) for chain in ordered) + "};\n")
            handle.write("localparam bit CHAIN_INVERTS [TRACED_CHAINS] = '{"
                         + ", ".join(str(chain["inversions"] % 2) for chain in ordered) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
