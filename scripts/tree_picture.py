#!/usr/bin/env python3
"""Draws the top levels of the block's clock tree, read from a DEF, into a PNG."""

import argparse
import glob
import os
import sys
import time
from collections import Counter

import klayout.db as db
import klayout.lay as lay

CLOCK_PORT = "clk"
MACRO_PREFIX = "sky130_sram_"
TRUNK_PREFIXES = ("clock_trunk_", "clock_tap_", "clock_gate_tap_")

# output pin of each clock cell family; anything else on a clock net is a leaf
CLOCK_OUTPUTS = (
    ("sky130_fd_sc_hd__clkbuf_", "X", "buffer"),
    ("sky130_fd_sc_hd__buf_", "X", "buffer"),
    ("sky130_fd_sc_hd__clkdlybuf4s", "X", "buffer"),
    ("sky130_fd_sc_hd__clkinv_", "Y", "inverter"),
    ("sky130_fd_sc_hd__clkinvlp_", "Y", "inverter"),
    ("sky130_fd_sc_hd__inv_", "Y", "inverter"),
    ("sky130_fd_sc_hd__sdlclkp_", "GCLK", "gate"),
    ("sky130_fd_sc_hd__dlclkp_", "GCLK", "gate"),
)

BACKGROUND = "#000000"
LEVEL_COLOURS = [
    0xff3b3b, 0xff9a1f, 0xffe23a, 0x6fe84a, 0x22d6c8,
    0x3f8cff, 0xa66bff, 0xc8a46e, 0xb8b8b8, 0x9fd7ff,
    0xb4ff8c, 0xff8c78,
]
DIE_COLOUR = 0x8c8c8c
MACRO_COLOUR = 0x4a4a4a
BUFFER_COLOUR = 0xffffff
GATE_COLOUR = 0xff2bd6
TRUNK_COLOUR = 0xffffff
PIN_COLOUR = 0xffff00
TEXT_COLOUR = 0xf0f0f0

# marker sizes and line widths, in pixels of the finished picture
BUFFER_PIXELS = 6
GATE_PIXELS = 7
TRUNK_PIXELS = 15
TRUNK_FRAME = 3
PIN_PIXELS = 18
NET_WIDTH = 3
TRUNK_NET_WIDTH = 5
DIE_WIDTH = 2
TITLE_PIXELS = 22
LEGEND_PIXELS = 14

DIE_LAYER = 1
MACRO_LAYER = 2
BUFFER_LAYER = 3
GATE_LAYER = 4
TRUNK_LAYER = 5
PIN_LAYER = 6
TEXT_LAYER = 7
NET_LAYER_BASE = 100


class PictureError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True,
                        help="placed or routed DEF with the clock tree built")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--levels", type=int, default=6, help="levels of the clock network to draw from the port")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--title", default="", help="line printed above the die")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF giving the SRAM sizes (repeatable); default: views/*.lef beside the DEF")
    arguments = parser.parse_args()
    if arguments.levels < 1:
        parser.error("--levels must be at least 1")
    if arguments.width < 400:
        parser.error("--width below 400 pixels is unreadable")
    return arguments


def clock_role(master):
    for prefix, pin, role in CLOCK_OUTPUTS:
        if master.startswith(prefix):
            return pin, role
    return None, None


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as lef:
            for line in lef:
                tokens = line.split()
                if len(tokens) >= 2 and tokens[0] == "MACRO":
                    macro = tokens[1]
                elif macro and len(tokens) >= 4 and tokens[0] == "SIZE" and tokens[2] == "BY":
                    sizes[macro] = (float(tokens[1]), float(tokens[3]))
    return sizes


def def_statements(path):
    """Yields (section, tokens) for each statement; wiring after a net's first '+' is skipped."""
    section = None
    tokens = []
    skipping = False
    with open(path, errors="replace", buffering=1 << 20) as def_file:
        for line in def_file:
            closes = line.rstrip().endswith(";")
            if skipping:
                if closes:
                    skipping = False
                    yield section, tokens
                    tokens = []
                continue

            words = line.split()
            if not words:
                continue
            if not tokens:
                if words[0] == "END":
                    section = None
                    continue
                if words[0] != "-" and len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    section = words[0]
                    continue
                if section == "SPECIALNETS":
                    continue

            if section == "NETS" and "+" in words:
                tokens.extend(words[:words.index("+")])
                if not closes:
                    skipping = True
                    continue
            else:
                tokens.extend(words)
            if closes:
                yield section, tokens
                tokens = []


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
            return int(float(tokens[index + 2])), int(float(tokens[index + 3])), tokens[index + 5]
    return None


def read_def(path):
    design = {
        "dbu_per_micron": 1000, "die": None, "cells": {}, "pin": None,
        "port_net": None, "driven": {}, "net_count": 0,
    }
    cells = design["cells"]
    driven = design["driven"]

    for section, tokens in def_statements(path):
        if section is None:
            if tokens[0] == "UNITS" and len(tokens) >= 4:
                design["dbu_per_micron"] = int(float(tokens[3]))
            elif tokens[0] == "DIEAREA":
                numbers = [int(float(token)) for token in tokens[1:] if token not in ("(", ")", ";")]
                xs, ys = numbers[0::2], numbers[1::2]
                if len(xs) >= 2:
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
            continue

        if tokens[0] != "-" or len(tokens) < 2:
            continue
        if section == "COMPONENTS":
            location = placement(tokens)
            if location is not None:
                cells[tokens[1]] = (sys.intern(tokens[2]),) + location
        elif section == "PINS":
            location = placement(tokens)
            if tokens[1] == CLOCK_PORT and design["pin"] is None and location is not None:
                design["pin"] = location[:2]
        elif section == "NETS":
            design["net_count"] += 1
            pins = []
            index = 2
            while index + 2 < len(tokens):
                if tokens[index] == "(":
                    pins.append((tokens[index + 1], tokens[index + 2]))
                    index = tokens.index(")", index) + 1
                else:
                    index += 1
            if ("PIN", CLOCK_PORT) in pins:
                design["port_net"] = (tokens[1], pins)
                continue
            for instance, pin in pins:
                cell = cells.get(instance)
                if cell and clock_role(cell[0])[0] == pin:
                    driven[instance] = (tokens[1], pins)
                    break
    return design


def walk_clock(design, levels):
    """Returns one list of (driver, load) per level, and each reached cell's level."""
    cells = design["cells"]
    driven = design["driven"]
    edges = []
    reached = {}
    frontier = [(None, design["port_net"][1])]

    for level in range(1, levels + 1):
        level_edges = []
        next_frontier = []
        for driver, pins in frontier:
            for instance, pin in pins:
                if instance in reached or instance not in cells or clock_role(cells[instance][0])[0] == pin:
                    continue
                reached[instance] = level
                level_edges.append((driver, instance))
                if instance in driven:
                    next_frontier.append((instance, driven[instance][1]))
        edges.append(level_edges)
        frontier = next_frontier
        if not frontier:
            break
    return edges, reached


def cell_kind(master):
    if master.startswith(MACRO_PREFIX):
        return "macro"
    role = clock_role(master)[1]
    return role or "register"


def macro_box(cell, sizes, dbu_per_micron):
    master, x, y, orientation = cell
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu_per_micron), y + round(height * dbu_per_micron))


def anchor(name, design, sizes, toward):
    """Cell origin, or for a macro the point of its outline nearest the driver."""
    if name is None:
        return design["pin"]
    cell = design["cells"][name]
    if cell[0] in sizes:
        box = macro_box(cell, sizes, design["dbu_per_micron"])
        return (min(max(toward[0], box.left), box.right), min(max(toward[1], box.bottom), box.top))
    return cell[1], cell[2]


def square(shapes, point, half):
    shapes.insert(db.Box(point[0] - half, point[1] - half, point[0] + half, point[1] + half))


def diamond(shapes, point, half):
    x, y = point
    corners = [(x, y + half), (x + half, y), (x, y - half), (x - half, y)]
    shapes.insert(db.Polygon([db.Point(*corner) for corner in corners]))


def write_text(shapes, text, origin, height, dbu):
    generator = db.TextGenerator.default_generator()
    # glyph cells of the built-in font are 0.8 um tall at magnification 1
    glyphs = generator.text(text, dbu, height * dbu / 0.8)
    shapes.insert(glyphs.moved(origin[0], origin[1]))


def build_layout(design, edges, reached, sizes, arguments):
    die = db.Box(*design["die"])
    dbu = 1.0 / design["dbu_per_micron"]
    margin = die.width() // 60
    per_pixel = (die.width() + 2 * margin) / arguments.width

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("tree")

    def shapes(layer, datatype=0):
        return top.shapes(layout.layer(layer, datatype))

    def pixels(count):
        return round(count * per_pixel)

    # die and SRAMs
    corners = [(die.left, die.bottom), (die.right, die.bottom), (die.right, die.top), (die.left, die.top)]
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        shapes(DIE_LAYER).insert(db.Edge(x1, y1, x2, y2))
    for cell in design["cells"].values():
        if cell[0].startswith(MACRO_PREFIX):
            shapes(MACRO_LAYER).insert(macro_box(cell, sizes, design["dbu_per_micron"]))

    # nets, with trunk-to-trunk hops on datatype 1 so they can be drawn wider
    for level, level_edges in enumerate(edges, start=1):
        for driver, load in level_edges:
            start = anchor(driver, design, sizes, design["pin"])
            end = anchor(load, design, sizes, start)
            on_trunk = load.startswith(TRUNK_PREFIXES) and (driver is None or driver.startswith(TRUNK_PREFIXES))
            shapes(NET_LAYER_BASE + level, int(on_trunk)).insert(db.Edge(start[0], start[1], end[0], end[1]))

    # clock cells and the port
    for name in reached:
        master, x, y, _ = design["cells"][name]
        kind = cell_kind(master)
        if name.startswith(TRUNK_PREFIXES):
            square(shapes(TRUNK_LAYER), (x, y), pixels(TRUNK_PIXELS / 2))
        elif kind == "gate":
            square(shapes(GATE_LAYER), (x, y), pixels(GATE_PIXELS / 2))
        elif kind in ("buffer", "inverter"):
            square(shapes(BUFFER_LAYER), (x, y), pixels(BUFFER_PIXELS / 2))
    diamond(shapes(PIN_LAYER), design["pin"], pixels(PIN_PIXELS / 2))

    # legend rows, wrapped to the die width
    legend_height = pixels(LEGEND_PIXELS)
    letter = round(0.75 * legend_height)
    keys = [(NET_LAYER_BASE + level, LEGEND_PIXELS * 3, "L%d" % level, None) for level in range(1, len(edges) + 1)]
    markers = [
        (TRUNK_LAYER, TRUNK_PIXELS, "trunk cell", square),
        (BUFFER_LAYER, BUFFER_PIXELS, "clock buffer", square),
        (GATE_LAYER, GATE_PIXELS, "clock gate", square),
        (MACRO_LAYER, LEGEND_PIXELS, "SRAM", square),
        (PIN_LAYER, PIN_PIXELS, "clk pin", diamond),
    ]
    keys += [entry for entry in markers if not shapes(entry[0]).is_empty()]
    rows = [[]]
    x = die.left
    for layer, size, label, marker in keys:
        key_width = pixels(size)
        width = key_width + letter * (len(label) + 3)
        if rows[-1] and x + width > die.right:
            rows.append([])
            x = die.left
        rows[-1].append((x, key_width, layer, label, marker))
        x += width

    title_height = pixels(TITLE_PIXELS)
    row_pitch = round(1.6 * legend_height)
    header = round(1.8 * title_height) + len(rows) * row_pitch
    frame = db.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin + header)

    text = shapes(TEXT_LAYER)
    title_base = frame.top - round(1.3 * title_height)
    if arguments.title:
        write_text(text, arguments.title, (die.left, title_base), title_height, dbu)
    for row_index, row in enumerate(rows):
        middle = title_base - round(0.5 * title_height) - row_index * row_pitch - legend_height // 2
        for x, key_width, layer, label, marker in row:
            if marker is None:
                shapes(layer, 1).insert(db.Edge(x, middle, x + key_width, middle))
            else:
                marker(shapes(layer), (x + key_width // 2, middle), key_width // 2)
            write_text(text, label, (x + key_width + letter, middle - legend_height // 2), legend_height, dbu)

    return layout, frame, round(frame.height() / per_pixel)


def layer_entry(layer, colour, datatype=0, width=1, hollow=False):
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layer, datatype)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    return node


def render(layout, frame, height_pixels, levels, arguments):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.max_hier()

    # the view paints later entries on top
    view.clear_layers()
    colours = [LEVEL_COLOURS[(level - 1) % len(LEVEL_COLOURS)] for level in range(1, levels + 1)]
    entries = [layer_entry(MACRO_LAYER, MACRO_COLOUR), layer_entry(DIE_LAYER, DIE_COLOUR, width=DIE_WIDTH)]
    for level, colour in reversed(list(enumerate(colours, start=1))):
        entries.append(layer_entry(NET_LAYER_BASE + level, colour, width=NET_WIDTH))
    for level, colour in reversed(list(enumerate(colours, start=1))):
        entries.append(layer_entry(NET_LAYER_BASE + level, colour, 1, width=TRUNK_NET_WIDTH))
    entries += [
        layer_entry(BUFFER_LAYER, BUFFER_COLOUR),
        layer_entry(GATE_LAYER, GATE_COLOUR),
        layer_entry(TRUNK_LAYER, TRUNK_COLOUR, width=TRUNK_FRAME, hollow=True),
        layer_entry(PIN_LAYER, PIN_COLOUR),
        layer_entry(TEXT_LAYER, TEXT_COLOUR),
    ]
    for entry in entries:
        view.insert_layer(view.end_layers(), entry)

    view.zoom_box(frame.to_dtype(layout.dbu))
    try:
        view.save_image(arguments.png, arguments.width, height_pixels)
    except RuntimeError as error:
        raise PictureError(str(error))


def main():
    arguments = parse_arguments()
    started = time.time()

    if not os.path.isfile(arguments.def_path):
        raise PictureError("no DEF at %s" % arguments.def_path)
    views = os.path.join(os.path.dirname(arguments.def_path), "views")
    lef_paths = arguments.lef or sorted(glob.glob(os.path.join(views, "*.lef")))
    for path in lef_paths:
        if not os.path.isfile(path):
            raise PictureError("no LEF at %s" % path)
    sizes = read_macro_sizes(lef_paths)

    design = read_def(arguments.def_path)
    if design["die"] is None:
        raise PictureError("%s has no DIEAREA" % arguments.def_path)
    if design["port_net"] is None:
        raise PictureError("%s has no net on PIN %s" % (arguments.def_path, CLOCK_PORT))
    if design["pin"] is None:
        raise PictureError("%s places no pin %s" % (arguments.def_path, CLOCK_PORT))
    missing = sorted({cell[0] for cell in design["cells"].values()
                      if cell[0].startswith(MACRO_PREFIX) and cell[0] not in sizes})
    if missing:
        raise PictureError("no LEF size for %s; pass --lef" % ", ".join(missing))

    edges, reached = walk_clock(design, arguments.levels)
    if not edges or not edges[0]:
        raise PictureError("net on PIN %s reaches no placed cell" % CLOCK_PORT)

    # Drop the old picture first, so that a failed render cannot leave last run's file behind.
    if os.path.exists(arguments.png):
        os.remove(arguments.png)
    layout, frame, height_pixels = build_layout(design, edges, reached, sizes, arguments)
    render(layout, frame, height_pixels, len(edges), arguments)
    if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
        raise PictureError("nothing written to %s" % arguments.png)

    print("%s: %d cells, %d nets, clock net %s" % (arguments.def_path, len(design["cells"]),
                                                  design["net_count"], design["port_net"][0]))
    for level, level_edges in enumerate(edges, start=1):
        kinds = Counter(cell_kind(design["cells"][load][0]) for _, load in level_edges)
        counts = ["%d %s" % (count, kind) for kind, count in sorted(kinds.items())]
        trunk = sum(1 for _, load in level_edges if load.startswith(TRUNK_PREFIXES))
        if trunk:
            counts.append("%d on the trunk" % trunk)
        print("level %d: %s" % (level, ", ".join(counts)))
    print("wrote %s (%d x %d) in %.1f s" % (arguments.png, arguments.width, height_pixels, time.time() - started))


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError) as error:
        sys.stderr.write("tree_picture: %s\n" % error)
        sys.exit(1)
