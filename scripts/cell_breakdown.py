#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit, from instance names that begin with their unit's path."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
UNIT = re.compile(r"^\\?((?:gen_\w+\[\d+\]\.)?u_\w+)")


def main(path):
    counts = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.groups()
            unit = UNIT.match(name)
            key = re.sub(r"\[\d+\]", "[*]", unit.group(1)) if unit else "top"
            if cell.startswith("sky130_sram"):
                key = "SRAM macros"
            counts[key] += 1
    if not counts:
        print("cell_breakdown: no cell instance found in %s" % path, file=sys.stderr)
        return 1
    total = sum(counts.values())
    print("%-26s %8s %7s" % ("unit", "cells", "share"))
    for key, count in sorted(counts.items(), key=lambda item: -item[1]):
        print("%-26s %8d %6.1f%%" % (key, count, 100.0 * count / total))
    print("%-26s %8d" % ("total", total))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: cell_breakdown.py NETLIST", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
