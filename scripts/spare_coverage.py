#!/usr/bin/env python3
"""Spare-cell share and reach on a placed or routed DEF."""

import argparse
import math
import os
import re
import signal
import sys

import numpy as np

SHARE = 0.02
REACH_UM = 100.0
HALO_UM = 10.0
GRID_UM = 5.0
TIME_LIMIT_S = 900

# spare kinds by master
KINDS = [
    ("NAND2", re.compile(r"^sky130_fd_sc_hd__nand2_\d+$")),
    ("NOR2", re.compile(r"^sky130_fd_sc_hd__nor2_\d+$")),
    ("inverter", re.compile(r"^sky130_fd_sc_hd__inv_\d+$")),
    ("MUX2", re.compile(r"^sky130_fd_sc_hd__mux2_\d+$")),
    ("scan flop", re.compile(r"^sky130_fd_sc_hd__sdfx\w*_\d+$")),
]

# Spare diodes stand only in the respin groups, so they count towards the spare area and not
# towards the reach of each kind.
GROUP_ONLY = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")

# The placement stage names each spare spare_<cluster>_<cell>_<copy> and its tie spare_<cluster>_tie.
SPARE_NAME = re.compile(r"^spare_\d+_\w+_\d+$")
TIE_NAME = re.compile(r"^spare_\d+_tie$")

ROTATED = {"E", "W", "FE", "FW"}
SKIPPED_SECTIONS = {"PINS", "NETS", "SPECIALNETS", "VIAS", "FILLS", "GROUPS", "REGIONS",
                    "NONDEFAULTRULES", "STYLES", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}


class CheckError(Exception):
    pass


def default_lefs():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref"
    return [
        f"{pdk}/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
        f"{pdk}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
        f"{pdk}/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
        f"{pdk}/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef",
    ]


# LEF: sites and masters in microns
def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        current = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[0] == "MACRO" and len(words) >= 2:
                        current, kind = words[1], "macro"
                        masters[current] = {"class": None, "size": None}
                    elif words[0] == "SITE" and len(words) == 2:
                        current, kind = words[1], "site"
                        sites[current] = None
                    continue
                if words[0] == "END" and len(words) >= 2 and words[1] == current:
                    current = None
                    continue
                if kind == "macro" and words[0] == "CLASS" and masters[current]["class"] is None:
                    masters[current]["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if kind == "site" and sites[current] is None:
                        sites[current] = size
                    elif kind == "macro" and masters[current]["size"] is None:
                        masters[current]["size"] = size
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF master {name} has no SIZE")
    return sites, masters


# DEF: statements outside the skipped sections
def def_statements(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    skipping = None
    words = []
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if skipping:
                if stripped.split()[:2] == ["END", skipping]:
                    skipping = None
                continue
            if not stripped or stripped.startswith("#"):
                continue
            first = stripped.split()[0]
            if not words and first in SKIPPED_SECTIONS:
                skipping = first
                continue
            if not words and first == "END":
                yield stripped.split()
                continue
            for word in stripped.split():
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.endswith("\\;"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if skipping:
        raise CheckError(f"DEF section {skipping} has no END")
    if words:
        raise CheckError(f"DEF ends inside a statement: {' '.join(words[:6])}")


def points(words):
    """Coordinates of every ( x y ) group, in order."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"unparsed point in: {' '.join(words[:8])}")
            found.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return found


def read_def(path, sites, masters):
    layout = {"dbu": None, "die": None, "rows": [], "components": [], "blockages": []}
    section = None
    declared = {}
    for words in def_statements(path):
        head = words[0] if words else ""
        if section:
            if head == "END":
                if words[1:2] != [section]:
                    raise CheckError(f"DEF section {section} closed by {' '.join(words)}")
                section = None
                continue
            if head != "-":
                raise CheckError(f"unparsed {section} statement: {' '.join(words[:8])}")
            if section == "COMPONENTS":
                layout["components"].append(component(words, masters))
            else:
                layout["blockages"].extend(blockage(words))
            continue
        if head in ("COMPONENTS", "BLOCKAGES"):
            section = head
            declared[head] = int(words[1])
        elif head == "UNITS":
            layout["dbu"] = int(words[3])
        elif head == "DIEAREA":
            corners = [(int(x), int(y)) for x, y in points(words)]
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            layout["rows"].append(row(words, sites, layout["dbu"]))
    if section:
        raise CheckError(f"DEF section {section} has no END")
    if layout["dbu"] is None or layout["die"] is None:
        raise CheckError("DEF has no UNITS or DIEAREA")
    if not layout["rows"]:
        raise CheckError("DEF has no rows")
    if len(layout["components"]) != declared.get("COMPONENTS", -1):
        raise CheckError(f"DEF declares {declared.get('COMPONENTS')} components, read {len(layout['components'])}")
    return layout


def row(words, sites, dbu):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    if dbu is None:
        raise CheckError("DEF row ahead of UNITS")
    if len(words) < 6:
        raise CheckError(f"unparsed row: {' '.join(words)}")
    site = words[2]
    if sites.get(site) is None:
        raise CheckError(f"row {words[1]} uses site {site}, which no LEF defines")
    if words[5] in ROTATED:
        raise CheckError(f"row {words[1]} is rotated ({words[5]})")
    x, y = int(words[3]), int(words[4])
    columns, lines, step_x, step_y = 1, 1, 0, 0
    if "DO" in words:
        at = words.index("DO")
        columns, lines = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = int(words[at + 1]), int(words[at + 2])
    width = round(sites[site][0] * dbu)
    height = round(sites[site][1] * dbu)
    return (x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height)


def component(words, masters):
    name = words[1].replace("\\", "")
    master = words[2]
    if master not in masters:
        raise CheckError(f"master {master} of {name} is in no LEF")
    entry = {"name": name, "master": master, "origin": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            entry["origin"] = (int(words[index + 2]), int(words[index + 3]))
            entry["orient"] = words[index + 5]
            index += 6
        elif word == "HALO":
            index += 2 if words[index + 1] == "SOFT" else 1
            entry["halo"] = tuple(int(value) for value in words[index:index + 4])
            index += 4
        else:
            index += 1
    return entry


def blockage(words):
    """Hard placement blockages as rectangles; routing, soft and partial ones are left out."""
    if words[1] != "PLACEMENT":
        return []
    if "SOFT" in words or "PARTIAL" in words:
        return []
    if "POLYGON" in words:
        raise CheckError("polygon placement blockages are not handled")
    corners = [(int(x), int(y)) for x, y in points(words)]
    if len(corners) % 2 or not corners:
        raise CheckError(f"unparsed blockage: {' '.join(words)}")
    return [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
            for a, b in zip(corners[0::2], corners[1::2])]


def box(entry, masters, dbu):
    width, height = (round(value * dbu) for value in masters[entry["master"]]["size"])
    if entry["orient"] in ROTATED:
        width, height = height, width
    x, y = entry["origin"]
    return (x, y, x + width, y + height)


# area of a rectangle less the union of others
def free_area(rect, cuts):
    x1, y1, x2, y2 = rect
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in cuts]
    clipped = [cut for cut in clipped if cut[0] < cut[2] and cut[1] < cut[3]]
    total = float(x2 - x1) * (y2 - y1)
    if not clipped:
        return total
    xs = sorted({x1, x2, *(cut[0] for cut in clipped), *(cut[2] for cut in clipped)})
    ys = sorted({y1, y2, *(cut[1] for cut in clipped), *(cut[3] for cut in clipped)})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(a <= left and right <= c and b <= bottom and top <= d for a, b, c, d in clipped):
                covered += float(right - left) * (top - bottom)
    return total - covered


def sample_mask(rows, cuts, die, pitch):
    x0, y0, x1, y1 = die
    columns = int(math.ceil((x1 - x0) / pitch))
    lines = int(math.ceil((y1 - y0) / pitch))
    mask = np.zeros((lines, columns), dtype=bool)

    def span(low, high, origin, count):
        first = max(0, int(math.ceil((low - origin) / pitch - 0.5)))
        last = min(count, int(math.ceil((high - origin) / pitch - 0.5)))
        return first, last

    for value, rects in ((True, rows), (False, cuts)):
        for a, b, c, d in rects:
            left, right = span(a, c, x0, columns)
            bottom, top = span(b, d, y0, lines)
            if left < right and bottom < top:
                mask[bottom:top, left:right] = value
    iy, ix = np.nonzero(mask)
    return np.column_stack((x0 + (ix + 0.5) * pitch, y0 + (iy + 0.5) * pitch))


def nearest(samples, spares):
    result = np.empty(len(samples))
    chunk = max(1, 4_000_000 // len(spares))
    for start in range(0, len(samples), chunk):
        part = samples[start:start + chunk]
        dx = part[:, 0:1] - spares[None, :, 0]
        dy = part[:, 1:2] - spares[None, :, 1]
        result[start:start + chunk] = np.sqrt((dx * dx + dy * dy).min(axis=1))
    return result


def check(arguments):
    sites, masters = read_lefs(arguments.lef or default_lefs())
    layout = read_def(arguments.def_file, sites, masters)
    dbu = layout["dbu"]

    # macros with halos, and hard blockages
    cuts = list(layout["blockages"])
    spares = {kind: [] for kind, _ in KINDS}
    spare_area = 0.0
    tie_area = 0.0
    macros = 0
    for entry in layout["components"]:
        master = masters[entry["master"]]
        if master["class"] == "BLOCK":
            if entry["origin"] is None:
                raise CheckError(f"macro {entry['name']} is not placed")
            x1, y1, x2, y2 = box(entry, masters, dbu)
            halo = entry["halo"] or (round(arguments.halo * dbu),) * 4
            cuts.append((x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3]))
            macros += 1
            continue
        if TIE_NAME.match(entry["name"]):
            tie_area += float(masters[entry["master"]]["size"][0]) * masters[entry["master"]]["size"][1] * dbu * dbu
            continue
        if not SPARE_NAME.match(entry["name"]):
            continue
        if GROUP_ONLY.match(entry["master"]):
            x1, y1, x2, y2 = box(entry, masters, dbu)
            spare_area += float(x2 - x1) * (y2 - y1)
            continue
        kind = next((kind for kind, pattern in KINDS if pattern.match(entry["master"])), None)
        if kind is None:
            raise CheckError(f"spare {entry['name']} is a {entry['master']}, of no known kind")
        if entry["origin"] is None:
            raise CheckError(f"spare {entry['name']} is not placed")
        x1, y1, x2, y2 = box(entry, masters, dbu)
        spares[kind].append(((x1 + x2) / 2, (y1 + y2) / 2))
        spare_area += float(x2 - x1) * (y2 - y1)

    # standard-cell area
    cell_area = sum(free_area(rect, cuts) for rect in layout["rows"])
    if cell_area <= 0:
        raise CheckError("the rows leave no standard-cell area")
    share = spare_area / cell_area
    square = float(dbu) * dbu

    # reach, per kind
    samples = sample_mask(layout["rows"], cuts, layout["die"], arguments.grid * dbu)
    if len(samples) == 0:
        raise CheckError("no sample falls in the standard-cell area")
    reach = arguments.reach * dbu
    misses = []
    print(f"{'kind':<10} {'spares':>6} {'worst_um':>9} {'worst_x_um':>10} {'worst_y_um':>10} {'uncovered_%':>11}")
    for kind, _ in KINDS:
        if not spares[kind]:
            print(f"{kind:<10} {0:>6} {'-':>9} {'-':>10} {'-':>10} {100:>11.2f}")
            misses.append(f"no {kind} spare")
            continue
        distance = nearest(samples, np.array(spares[kind], dtype=float))
        worst = int(np.argmax(distance))
        uncovered = float(np.mean(distance > reach))
        print(f"{kind:<10} {len(spares[kind]):>6} {distance[worst] / dbu:>9.1f} "
              f"{samples[worst][0] / dbu:>10.1f} {samples[worst][1] / dbu:>10.1f} {100 * uncovered:>11.2f}")
        if uncovered > 0:
            misses.append(f"{kind} misses {100 * uncovered:.2f}% (worst {distance[worst] / dbu:.1f} um)")

    print(f"standard-cell area {cell_area / square:.0f} um2 in {len(layout['rows'])} rows less {macros} macros "
          f"and {len(layout['blockages'])} hard blockages, {len(samples)} samples at {arguments.grid:g} um")
    print(f"spare cells {spare_area / square:.0f} um2 ({100 * share:.2f}%), their ties {tie_area / square:.0f} um2 "
          f"not counted")
    if share < arguments.share:
        misses.insert(0, f"spares are {100 * share:.2f}% of the standard-cell area, below {100 * arguments.share:g}%")
    if misses:
        return "SPARE COVERAGE FAIL: " + "; ".join(misses)
    return (f"SPARE COVERAGE PASS: spares {100 * share:.2f}% of {cell_area / square:.0f} um2, "
            f"every sample within {arguments.reach:g} um of each kind")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF with sites, cells or macros (repeat); the kit's by default")
    parser.add_argument("--share", type=float, default=SHARE)
    parser.add_argument("--reach", type=float, default=REACH_UM, help="um")
    parser.add_argument("--halo", type=float, default=HALO_UM, help="um, where the DEF gives none")
    parser.add_argument("--grid", type=float, default=GRID_UM, help="sample pitch in um, at most 5")
    arguments = parser.parse_args()

    def timed_out(*_):
        raise CheckError(f"no result after {TIME_LIMIT_S} s")

    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIME_LIMIT_S)
    try:
        if not 0 < arguments.grid <= GRID_UM:
            raise CheckError(f"the sample pitch must lie in (0, {GRID_UM:g}] um")
        result = check(arguments)
    except CheckError as error:
        result = f"SPARE COVERAGE FAIL: {error}"
    except Exception as error:
        result = f"SPARE COVERAGE FAIL: {type(error).__name__}: {error}"
    print(result)
    return 0 if result.startswith("SPARE COVERAGE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
