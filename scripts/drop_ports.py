#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to drop")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\S+\s*\(([^;]*)\);", text)
    if not header:
        sys.exit(f"drop_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {args.netlist}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as an output in {args.netlist}")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
