#!/usr/bin/env python3
"""Power by unit and cell kind, from the instance table of a sign-off power run."""

import argparse
import collections
import csv
import re
import sys

UNIT = re.compile(r"(gen_lane\[\d\]\.u_lane|gen_antenna\[\d\]\.u_smooth|gen_antenna\[\d\]\.u_store|u_\w+)")
FLOP = re.compile(r"(s?e?dfx|sdfr|dfr|edf|sedf|dfb|sdfb|dfs|sdfs)")
KINDS = ["sram", "flops", "clock gates", "clock buffers", "other"]


def kind(cell):
    if "sram" in cell:
        return "sram"
    if FLOP.match(cell):
        return "flops"
    if "dlclkp" in cell:
        return "clock gates"
    if cell.startswith("clk") and "buf" in cell:
        return "clock buffers"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    power = collections.defaultdict(float)
    count = collections.Counter()
    try:
        with open(args.table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_units: {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_units: {args.table} has no instance rows with total_w")
    for row in rows:
        match = UNIT.match(row["instance"])
        unit = re.sub(r"\[\d\]", "[*]", match.group(1)) if match else "rest (logic, tree, repair, spares)"
        cell = row["cell"].replace("sky130_fd_sc_hd__", "")
        key = (unit, kind(cell))
        power[key] += float(row["total_w"]) * 1e3
        count[key] += 1

    units = sorted({unit for unit, _ in power})
    print("| unit | " + " | ".join(f"{name} mW (cells)" for name in KINDS) + " | total mW |")
    print("|---" * (len(KINDS) + 2) + "|")
    for unit in units + ["all"]:
        cells = []
        for name in KINDS:
            members = units if unit == "all" else [unit]
            watts = sum(power[(member, name)] for member in members)
            number = sum(count[(member, name)] for member in members)
            cells.append(f"{watts:.1f} ({number})" if number else "-")
        members = units if unit == "all" else [unit]
        total = sum(power[(member, name)] for member in members for name in KINDS)
        print(f"| {unit} | " + " | ".join(cells) + f" | {total:.1f} |")


if __name__ == "__main__":
    main()
