#!/usr/bin/env python3
"""XOR of two GDS files of the block on every layer that a metal-only respin must keep."""

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# masks that a metal-only respin may change
METAL_RESPIN = {"mcon", "met1", "met2", "met3", "met4", "via", "via2", "via3"}

# Cells drawn on these layers alone are the router's vias. Their instances are left out of the
# instance comparison, because a respin may add or drop them, and the layer XOR judges their li1
# and met5 shapes.
WIRING = METAL_RESPIN | {"li1", "met5", "via4"}

TEXT_KEY = "text"
LISTED_DIFFERENCES = 10

# both layouts, read before the workers are forked
SIDES = []
STORE = None


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier revision (A0)")
    parser.add_argument("after", help="GDS of the respin (A1)")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--threads", type=int, default=4, help="worker processes")
    parser.add_argument("--layer-map",
                        help="KLayout layer properties (.lyp) that name the GDS layers; "
                        "the default is the kit's sky130A.lyp under $PDK_ROOT")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="names a layer that the map lacks; may be repeated")
    return parser.parse_args()


def kit_layer_map():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("neither --layer-map nor PDK_ROOT is set")
    return os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")


def read_layer_names(path, extra):
    if not os.path.isfile(path):
        raise CheckError("layer map %s not found" % path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError("layer map %s: %s" % (path, error))

    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        if match and name:
            number = (int(match.group(1)), int(match.group(2)))
            names.setdefault(number, set()).add(name.split(" - ")[0].strip())
    if not names:
        raise CheckError("layer map %s names no layer" % path)

    for item in extra:
        match = re.match(r"^(\d+)/(\d+)=(\S+)$", item)
        if not match:
            raise CheckError("--name %s: expected LAYER/DATATYPE=NAME" % item)
        names.setdefault((int(match.group(1)), int(match.group(2))), set()).add(match.group(3))
    return names


def base_layer(name):
    return name.split(".")[0]


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError("%s not found" % path)
    if os.path.getsize(path) == 0:
        raise CheckError("%s is empty" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("%s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        raise CheckError("%s has no cell %s" % (path, top_name))
    if top.is_empty():
        raise CheckError("%s: cell %s holds nothing" % (path, top_name))
    return layout, top


def layer_numbers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def holds(layout, index, flags):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(flags):
            return True
    return False


def start_worker():
    global STORE
    STORE = db.DeepShapeStore()


def layer_regions(number, flags, make):
    regions = []
    for layout, top, numbers in SIDES:
        index = numbers.get(number)
        if index is None or not holds(layout, index, flags):
            regions.append(db.Region())
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = flags
        regions.append(make(shapes))
    return regions


def compare_layer(number):
    polygons = layer_regions(number, db.Shapes.SRegions, lambda shapes: db.Region(shapes, STORE))
    xor = polygons[0] ^ polygons[1]

    # Each text becomes a 2 dbu square that carries its string, and only squares of the same
    # string cancel, so that a renamed label is found as well as a moved one.
    labels = layer_regions(number, db.Shapes.STexts,
                           lambda shapes: db.Texts(shapes, STORE).polygons(1, TEXT_KEY))
    same = db.PropertyConstraint.SamePropertiesConstraint
    text_changes = labels[0].not_(labels[1], same) + labels[1].not_(labels[0], same)

    # A flat count walks the whole tree, so it is taken only where there is something to count.
    polygon_count = 0 if xor.is_empty() else xor.count()
    text_count = 0 if text_changes.is_empty() else text_changes.count()
    extent = xor.bbox() + text_changes.bbox()
    where = None if extent.empty() else (extent.left, extent.bottom, extent.right, extent.top)
    return polygon_count, text_count, where


def wiring_cells(layout, names):
    wiring = set()
    numbers = layer_numbers(layout)
    for cell in layout.each_cell():
        used = [number for number, index in numbers.items() if not cell.bbox(index).empty()]
        if used and all(base_layer(name) in WIRING for number in used for name in names[number]):
            wiring.add(cell.cell_index())
    return wiring


def placements(layout, top, wiring):
    placed = Counter()
    routed = 0
    for instance in top.each_inst():
        if instance.cell_index in wiring:
            routed += instance.size()
            continue
        name = instance.cell.name
        for trans in instance.cell_inst.each_cplx_trans():
            placed[(name, str(trans.to_itrans(layout.dbu)))] += 1
    return placed, routed


def compare_instances(names):
    placed, routed = [], []
    for layout, top, _ in SIDES:
        cells, vias = placements(layout, top, wiring_cells(layout, names))
        placed.append(cells)
        routed.append(vias)
    counts = [sum(cells.values()) for cells in placed]
    return counts, routed, placed[0] - placed[1], placed[1] - placed[0]


def run(arguments, lines):
    names = read_layer_names(arguments.layer_map or kit_layer_map(), arguments.name)

    started = time.monotonic()
    for path in (arguments.before, arguments.after):
        layout, top = read_layout(path, arguments.top)
        SIDES.append((layout, top, layer_numbers(layout)))
    dbu = SIDES[0][0].dbu
    if SIDES[1][0].dbu != dbu:
        raise CheckError("database units differ: %g and %g um" % (dbu, SIDES[1][0].dbu))

    present = sorted(set(SIDES[0][2]) | set(SIDES[1][2]))
    unnamed = [number for number in present if number not in names]
    if unnamed:
        listed = ", ".join("%d/%d" % number for number in unnamed)
        raise CheckError("no name in the layer map for %s" % listed)

    def label(number):
        return "%d/%d %s" % (number[0], number[1], ",".join(sorted(names[number])))

    allowed = [number for number in present
               if all(base_layer(name) in METAL_RESPIN for name in names[number])]
    compared = [number for number in present if number not in allowed]
    lines.append("layout XOR of %s: %s against %s"
                 % (arguments.top, arguments.before, arguments.after))
    left_out = "; ".join(label(number) for number in allowed) or "none"
    lines.append("left out, metal respin: %s" % left_out)

    # Layers go to forked workers, which share the layouts read above. Deep booleans between
    # two layouts run on one core, so processes, not the store's threads, give the speed-up.
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(arguments.threads, mp_context=context,
                             initializer=start_worker) as pool:
        instances = pool.submit(compare_instances, names)
        results = pool.map(compare_layer, compared)

        differences = 0
        for number, (polygons, texts, where) in zip(compared, results):
            differences += polygons + texts
            place = ""
            if where:
                place = "  at (%.3f,%.3f;%.3f,%.3f) um" % tuple(value * dbu for value in where)
            lines.append("%-28s xor %d, texts %d%s" % (label(number), polygons, texts, place))

        counts, routed, only_before, only_after = instances.result()

    lines.append("instances of %s: %d and %d compared, %d only in A0, %d only in A1; "
                 "%d and %d via instances left to the layers"
                 % (arguments.top, counts[0], counts[1], sum(only_before.values()),
                    sum(only_after.values()), routed[0], routed[1]))
    for side, missing in (("A0", only_before), ("A1", only_after)):
        for (name, trans), count in sorted(missing.items())[:LISTED_DIFFERENCES]:
            times = " x%d" % count if count > 1 else ""
            lines.append("  only in %s: %s %s%s" % (side, name, trans, times))
    differences += sum(only_before.values()) + sum(only_after.values())

    lines.append("compared %d layers in %.0f s" % (len(compared), time.monotonic() - started))
    lines.append("XOR: EMPTY" if differences == 0 else "XOR: %d differences" % differences)
    return 0 if differences == 0 else 1


def main():
    arguments = parse_arguments()
    if arguments.threads < 1:
        print("layout_xor: --threads must be at least 1", file=sys.stderr)
        return 2
    lines = []
    try:
        status = run(arguments, lines)
    except Exception as error:
        lines.append("XOR: ERROR %s" % error)
        print("layout_xor: %s" % error, file=sys.stderr)
        status = 2

    # A report is written on error too, so that an old one is never read as this run's.
    try:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        print("layout_xor: %s" % error, file=sys.stderr)
        return 2
    print(lines[-1])
    return status


if __name__ == "__main__":
    sys.exit(main())
