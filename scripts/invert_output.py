#!/usr/bin/env python3
"""Copies a gate-level netlist with the buffer that drives one output port turned into an inverter."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", required=True, help="output port whose driving buffer is inverted")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    driver = re.compile(r"sky130_fd_sc_hd__(?:clk)?buf_(\d+)(\s+\S+\s*\(\.A\([^()]*\),\s*)\.X\(" + re.escape(args.port) + r"\)\);")
    matches = list(driver.finditer(text))
    if len(matches) != 1:
        sys.exit(f"invert_output: {len(matches)} buffers drive {args.port} in {args.netlist}, not one")
    match = matches[0]
    inverter = f"sky130_fd_sc_hd__inv_{match.group(1)}{match.group(2)}.Y({args.port}));"
    with open(args.copy, "w") as handle:
        handle.write(text[:match.start()] + inverter + text[match.end():])
    print(f"invert_output: {args.port} now comes through sky130_fd_sc_hd__inv_{match.group(1)}")


if __name__ == "__main__":
    main()
