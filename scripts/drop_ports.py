#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST TOP OUT PORT...")
    netlist, top, out, *ports = sys.argv[1:]
    text = open(netlist).read()

    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"{netlist}: no module {top}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{netlist}: {top} has no port {port}")
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"{netlist}: no single output declaration of {port}")
    header = ",\n    ".join(name for name in names if name not in ports)

    with open(out, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
