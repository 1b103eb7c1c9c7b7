#!/usr/bin/env python3
"""Holds a placed wimble_chest layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "target_utilization", "utilization_tolerance", "edge_margin", "macro_halo", "scan_chains",
    "pins_west", "pins_east", "pins_south", "min_routing_layer", "max_routing_layer",
    "sram_masters", "spare_cells", "spare_reach", "spare_share", "spare_tie",
    "pin_layer_horizontal", "pin_layer_vertical", "utilization_spares",
]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
ORIENTATIONS = {"N": "R0", "FS": "MX"}
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}


class Failure(Exception):
    pass


def read_settings(path):
    script = "source {%s}\nputs [list %s]\n" % (path, " ".join("$%s" % name for name in SETTINGS))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise Failure("settings: tclsh could not read %s: %s" % (path, result.stderr.strip()))
    values = tcl_list(result.stdout.strip())
    if len(values) != len(SETTINGS):
        raise Failure("settings: expected %d values, read %d" % (len(SETTINGS), len(values)))
    return dict(zip(SETTINGS, values))


def tcl_list(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise Failure("lef: %s in %s has no SIZE or CLASS" % (name, path))
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1), "pins": pins,
            }
    if not masters:
        raise Failure("lef: no macro read")
    return masters


def section(text, name, path):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise Failure("def: %s has no %s section" % (path, name))
    return match.group(1)


def read_def(path, masters):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Failure("def: %s lacks UNITS or a box DIEAREA" % path)
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {},
              "pins": {}, "nets": {}}

    row_pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
    site_height = None
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = row_pattern.match(line)
        if not match:
            raise Failure("def: unparsed row: %s" % line)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))
    if not layout["rows"]:
        raise Failure("def: %s has no rows" % path)

    component_pattern = re.compile(
        r"^- (\S+) (\S+)((?: \+ (?:SOURCE \w+|WEIGHT \d+))*)"
        r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
        r"(?: \+ HALO (\d+) (\d+) (\d+) (\d+))?(?: \+ \w+.*)? ;$")
    for statement in split_statements(section(text, "COMPONENTS", path)):
        match = component_pattern.match(statement)
        if not match:
            raise Failure("def: unparsed component: %s" % statement[:120])
        name, master = match.group(1), match.group(2)
        if master not in masters:
            raise Failure("def: component %s uses %s, which no LEF defines" % (name, master))
        halo = [int(value) / scale for value in match.groups()[8:12]] if match.group(9) else None
        placed = match.group(4) is not None
        x = int(match.group(5)) / scale if placed else None
        y = int(match.group(6)) / scale if placed else None
        layout["components"][name] = {"master": master, "placed": placed, "x": x, "y": y,
                                      "orient": match.group(7), "halo": halo}

    for statement in split_statements(section(text, "PINS", path)):
        name = re.match(r"^- (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        if not name or not net:
            raise Failure("def: unparsed pin: %s" % statement[:120])
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        ports = []
        for layer, x1, y1, x2, y2, px, py in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                statement, re.S):
            ports.append((layer, (int(px) + (int(x1) + int(x2)) / 2) / scale, (int(py) + (int(y1) + int(y2)) / 2) / scale))
        layout["pins"][name.group(1)] = {"net": net.group(1), "special": special, "ports": ports,
                                         "direction": direction.group(1) if direction else "INOUT"}

    for statement in split_statements(section(text, "NETS", path)):
        name = re.match(r"^- (\S+)", statement)
        if not name:
            raise Failure("def: unparsed net: %s" % statement[:120])
        head = statement.split(" + ", 1)
        connections = re.findall(r"\( (\S+) (\S+) \)", head[0])
        routing = head[1] if len(head) > 1 else ""
        layout["nets"][name.group(1)] = {"connections": connections,
                                         "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", routing))}
    layout["pin_net"] = {connection: net for net, item in layout["nets"].items()
                         for connection in item["connections"]}
    return layout


def split_statements(body):
    statements, current = [], []
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        current.append(line)
        if line.endswith(";"):
            statements.append(" ".join(current))
            current = []
    if current:
        raise Failure("def: statement without end: %s" % " ".join(current)[:120])
    return statements


def row_area(layout):
    return sum(count_x * step_x * count_y for _, _, count_x, count_y, step_x, _ in layout["rows"]) \
        * layout_row_height(layout)


def layout_row_height(layout):
    heights = sorted({round(y2 - y1, 3) for y1, y2 in zip(sorted({row[1] for row in layout["rows"]}),
                                                        sorted({row[1] for row in layout["rows"]})[1:])})
    if not heights:
        raise Failure("def: rows give no height")
    return heights[0]


def cell_area(layout, masters):
    return sum(masters[item["master"]]["width"] * masters[item["master"]]["height"]
               for item in layout["components"].values() if masters[item["master"]]["class"] == "CORE")


def macro_boxes(layout, masters):
    boxes = {}
    for name, item in layout["components"].items():
        master = masters[item["master"]]
        if master["class"] != "BLOCK":
            continue
        if not item["placed"]:
            raise Failure("macro %s is not placed" % name)
        width, height = master["width"], master["height"]
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (item["x"], item["y"], item["x"] + width, item["y"] + height)
    return boxes


# items whose miss signoff/pending may list, by the row's key
LISTED_KEYS = {"utilization": "start_utilization"}


def pending_reasons(path):
    reasons = {}
    try:
        text = open(path).read()
    except FileNotFoundError:
        return reasons
    for line in text.splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            reasons[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return reasons


class Checker:
    def __init__(self, reasons=None):
        self.passed = 0
        self.failed = 0
        self.listed = 0
        self.reasons = reasons or {}

    def check(self, name, ok, detail):
        key = LISTED_KEYS.get(name)
        if ok:
            print("PASS %s: %s" % (name, detail))
            self.passed += 1
        elif key in self.reasons:
            print("LISTED %s: %s (signoff/pending %s: %s)" % (name, detail, key, self.reasons[key]))
            self.listed += 1
        else:
            print("FAIL %s: %s" % (name, detail))
            self.failed += 1


def check_utilization(checker, settings, start, placed, masters):
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    area = cell_area(start, masters)
    counted = ""
    if settings["utilization_spares"] == "1":
        area += sum(masters[item["master"]]["width"] * masters[item["master"]]["height"]
                    for name, item in placed["components"].items() if name.startswith("spare_"))
        counted = " with the spares"
    value = area / row_area(start)
    checker.check("utilization", abs(value - target) <= tolerance,
                  "%.1f%% of the rows at the start of placement%s, target %.0f%% +- %.0f points"
                  % (100 * value, counted, 100 * target, 100 * tolerance))


def check_macros(checker, settings, layout, masters):
    boxes = macro_boxes(layout, masters)
    expected = {"sky130_sram_2kbyte_1rw1r_32x512_8": 12, "sky130_sram_1kbyte_1rw1r_8x1024_8": 1}
    counts = defaultdict(int)
    for name in boxes:
        counts[layout["components"][name]["master"]] += 1
    checker.check("macro count", dict(counts) == expected, ", ".join("%d %s" % (count, master)
                                                                    for master, count in sorted(counts.items())))
    wrong = [name for name in boxes if layout["components"][name]["orient"] not in ORIENTATIONS]
    checker.check("macro orientation", not wrong,
                  "every macro R0 or MX" if not wrong else "rotated: %s" % ", ".join(wrong))
    stores = [name for name in boxes if "bank_b" in name]
    flipped = [name for name in stores if layout["components"][name]["orient"] != "FS"]
    upright = [name for name in boxes if ("bank_a" in name or "estimate" in name)
               and layout["components"][name]["orient"] != "N"]
    checker.check("macro facing", len(stores) == 4 and not flipped and not upright,
                  "stores A and estimates R0, stores B MX" if not (flipped or upright)
                  else "wrong: %s" % ", ".join(flipped + upright))

    x1, y1, x2, y2 = layout["die"]
    margin = float(settings["edge_margin"])
    closest = min(min(box[0] - x1, box[1] - y1, x2 - box[2], y2 - box[3]) for box in boxes.values())
    checker.check("edge margin", closest >= margin - 1e-6,
                  "nearest macro %.2f um from the die edge, least %.0f um" % (closest, margin))

    halo = float(settings["macro_halo"])
    short = [name for name in boxes if not layout["components"][name]["halo"]
             or min(layout["components"][name]["halo"]) < halo - 1e-6]
    checker.check("halo", not short, "every macro has a halo of %.0f um" % halo if not short
                  else "short halo: %s" % ", ".join(short))

    names = sorted(boxes)
    overlaps = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                if overlap(grow(boxes[first], halo), boxes[second])]
    checker.check("macro spacing", not overlaps, "no macro within another's halo" if not overlaps
                  else "too close: %s" % overlaps[:3])

    intruders = []
    grown = [grow(box, halo) for box in boxes.values()]
    for name, item in layout["components"].items():
        master = masters[item["master"]]
        if master["class"] != "CORE" or not item["placed"]:
            continue
        box = (item["x"], item["y"], item["x"] + master["width"], item["y"] + master["height"])
        if any(overlap(box, keep_out) for keep_out in grown):
            intruders.append(name)
    checker.check("keep-out", not intruders, "no cell inside a macro or its halo" if not intruders
                  else "%d cells inside, first %s" % (len(intruders), intruders[0]))
    return boxes


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def check_pins(checker, settings, layout, boxes):
    x1, y1, x2, y2 = layout["die"]
    # The west and east pins must clear the macro rows of the outer columns.
    outer = [box for box in boxes.values() if box[0] - x1 < (x2 - x1) / 4 or x2 - box[2] < (x2 - x1) / 4]
    rows = sorted({(box[1], box[3]) for box in outer})
    west_east_closed = [(low, high) for low, high in rows]
    lane_edges = sorted({box[0] for box in boxes.values()} | {box[2] for box in boxes.values()})
    stores = sorted(box for name, box in boxes.items() if "bank_a" in name)
    if len(stores) != 4:
        raise Failure("pins: expected four stores A to bound the centre column")
    centre = (stores[1][2], stores[2][0])
    sides = {"west": tcl_list(settings["pins_west"]), "east": tcl_list(settings["pins_east"]),
             "south": tcl_list(settings["pins_south"])}
    signal_layers = SIGNAL_LAYERS[SIGNAL_LAYERS.index(settings["min_routing_layer"]):
                                  SIGNAL_LAYERS.index(settings["max_routing_layer"]) + 1] \
        if settings["max_routing_layer"] in SIGNAL_LAYERS else []
    wrong_side, off_band, off_centre, wrong_layer, unplaced = [], [], [], [], []
    for name, pin in sorted(layout["pins"].items()):
        if pin["special"]:
            continue
        if len(pin["ports"]) != 1:
            unplaced.append(name)
            continue
        layer, x, y = pin["ports"][0]
        if layer not in signal_layers:
            wrong_layer.append("%s on %s" % (name, layer))
        side = "west" if abs(x - x1) < 1 else "east" if abs(x - x2) < 1 else "south" if abs(y - y1) < 1 \
            else "north" if abs(y - y2) < 1 else "inside"
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern)
                                                                for pattern in patterns)]
        if wanted != [side]:
            wrong_side.append("%s %s" % (name, side))
        elif side in ("west", "east") and any(low <= y <= high for low, high in west_east_closed):
            off_band.append(name)
        elif side == "south" and not centre[0] <= x <= centre[1]:
            off_centre.append(name)
    checker.check("pins placed", not unplaced, "every signal pin has one placed shape" if not unplaced
                  else "unplaced: %s" % ", ".join(unplaced[:5]))
    checker.check("pin sides", not wrong_side, "fft_* west, dec_* east, test and clock south" if not wrong_side
                  else "%d wrong, first %s" % (len(wrong_side), ", ".join(wrong_side[:5])))
    checker.check("pin bands", not off_band, "west and east pins within the logic bands" if not off_band
                  else "beside a macro row: %s" % ", ".join(off_band[:5]))
    checker.check("pin centre", not off_centre, "south pins under the centre column (%.0f to %.0f um)" % centre
                  if not off_centre else "outside it: %s" % ", ".join(off_centre[:5]))
    checker.check("pin layers", not wrong_layer, "signal pins on %s" % "..".join(signal_layers[::len(signal_layers) - 1])
                  if signal_layers and not wrong_layer else "wrong: %s" % ", ".join(wrong_layer[:5]))


def check_routing(checker, settings, layout):
    ok = settings["min_routing_layer"] == "met1" and settings["max_routing_layer"] == "met4"
    checker.check("routing layers", ok, "signals on %s to %s" % (settings["min_routing_layer"],
                                                                 settings["max_routing_layer"]))
    high = sorted(name for name, net in layout["nets"].items() if net["layers"] - set(SIGNAL_LAYERS + ["li1"]))
    checker.check("signal wires", not high, "no signal wire above met4" if not high
                  else "%d nets above met4, first %s" % (len(high), high[0]))


def repeater(master):
    """The output pin of a buffer or inverter, which has one input A and one output; else None."""
    signals = {pin: direction for pin, direction in master["pins"].items() if pin not in SUPPLIES}
    outputs = [pin for pin, direction in signals.items() if direction == "OUTPUT"]
    if len(signals) == 2 and signals.get("A") == "INPUT" and len(outputs) == 1:
        return outputs[0]
    return None


def check_scan(checker, settings, layout, masters):
    loads = defaultdict(list)
    drivers = {}
    for net_name, net in layout["nets"].items():
        for component, pin in net["connections"]:
            if component == "PIN":
                if pin not in layout["pins"]:
                    raise Failure("scan: net %s names unknown pin %s" % (net_name, pin))
                if layout["pins"][pin]["direction"] == "OUTPUT":
                    loads[net_name].append(("PIN", pin))
                else:
                    drivers[net_name] = ("PIN", pin)
                continue
            item = layout["components"].get(component)
            if item is None:
                raise Failure("scan: net %s names unknown component %s" % (net_name, component))
            direction = masters[item["master"]]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                drivers[net_name] = (component, pin)
            else:
                loads[net_name].append((component, pin))
    pin_net = layout["pin_net"]

    flops = {name for name, item in layout["components"].items() if "SCD" in masters[item["master"]]["pins"]}
    chains = int(settings["scan_chains"])
    seen, lengths, broken = set(), [], []
    for chain in range(chains):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        if net is None:
            broken.append("scan_in[%d] drives nothing" % chain)
            continue
        length, visited_nets, ended = 0, set(), False
        while net is not None and net not in visited_nets:
            visited_nets.add(net)
            frontier, next_net = [net], None
            while frontier and next_net is None and not ended:
                current = frontier.pop()
                for component, pin in loads[current]:
                    if component == "PIN":
                        ended = ended or pin == "scan_out[%d]" % chain
                    elif component in flops and pin == "SCD":
                        if component in seen:
                            broken.append("%s is in two chains" % component)
                        seen.add(component)
                        length += 1
                        next_net = pin_net.get((component, "Q"))
                        break
                    elif component not in flops and repeater(masters[layout["components"][component]["master"]]):
                        follow = pin_net.get((component, repeater(masters[layout["components"][component]["master"]])))
                        if follow and follow not in visited_nets:
                            visited_nets.add(follow)
                            frontier.append(follow)
            if ended:
                break
            net = next_net
        if not ended:
            broken.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(length)
    missing = sorted(flops - seen)
    checker.check("scan chains", not broken and len(lengths) == chains,
                  "%d chains from scan_in to scan_out" % chains if not broken else "; ".join(broken[:4]))
    checker.check("scan coverage", not missing and flops,
                  "%d scan flops in chains of %d to %d" % (len(seen), min(lengths or [0]), max(lengths or [0]))
                  if not missing else "%d flops outside the chains, first %s" % (len(missing), missing[0]))


def check_spares(checker, settings, layout, masters):
    # A kind is a cell without its drive strength, because repair may resize the spare flops.
    kinds = [re.sub(r"_\d+$", "", name) for name in tcl_list(settings["spare_cells"])]
    reach = float(settings["spare_reach"])
    spares = defaultdict(list)
    spare_area = 0.0
    for name, item in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        master = masters[item["master"]]
        spare_area += master["width"] * master["height"]
        if re.sub(r"_\d+$", "", item["master"]) in kinds:
            spares[re.sub(r"_\d+$", "", item["master"])].append((item["x"] + master["width"] / 2, item["y"] + master["height"] / 2))
    share = spare_area / cell_area(layout, masters)
    checker.check("spare share", share >= float(settings["spare_share"]),
                  "%.2f%% of the cell area, least %.0f%%" % (100 * share, 100 * float(settings["spare_share"])))
    buckets = {kind: defaultdict(list) for kind in kinds}
    for kind in kinds:
        for spot in spares[kind]:
            buckets[kind][(int(spot[0] // reach), int(spot[1] // reach))].append(spot)
    height = layout_row_height(layout)
    far = []
    for x, y, count_x, _, step_x, _ in layout["rows"]:
        if round(y / height) % 4:
            continue
        for index in range(0, count_x, 22):
            point = (x + index * step_x, y + height / 2)
            cell = (int(point[0] // reach), int(point[1] // reach))
            for kind in kinds:
                near = [spot for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        for spot in buckets[kind].get((cell[0] + dx, cell[1] + dy), [])]
                if not near or min(math.dist(point, spot) for spot in near) > reach:
                    far.append((kind, point))
    checker.check("spare reach", not far, "every row point within %.0f um of each spare kind" % reach if not far
                  else "%d points too far, first %s at (%.0f, %.0f)" % (len(far), far[0][0], *far[0][1]))
    tie = settings["spare_tie"]
    untied = []
    for name, item in layout["components"].items():
        if not name.startswith("spare_") or item["master"] == tie:
            continue
        for pin, direction in masters[item["master"]]["pins"].items():
            if direction != "INPUT" or pin in ("CLK", "SCD", "SCE"):
                continue
            net = layout["pin_net"].get((name, pin))
            driver = [component for component, _ in layout["nets"][net]["connections"]
                      if layout["components"].get(component, {}).get("master") == tie] if net else []
            if not driver:
                untied.append("%s/%s" % (name, pin))
    checker.check("spare ties", not untied, "every spare input is tied" if not untied
                  else "%d open, first %s" % (len(untied), untied[0]))
    unclocked = sorted(name for name, item in layout["components"].items()
                       if name.startswith("spare_") and "CLK" in masters[item["master"]]["pins"]
                       and any((name, pin) not in layout["pin_net"] for pin in ("CLK", "SCD", "SCE")))
    checker.check("spare flops", not unclocked, "every spare flop has its clock, scan input and enable"
                  if not unclocked else "%d not, first %s" % (len(unclocked), unclocked[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    arguments = parser.parse_args()

    checker = Checker(pending_reasons(arguments.pending))
    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(arguments.lef)
        start = read_def(arguments.start, masters)
        placed = read_def(arguments.placed, masters)
        check_utilization(checker, settings, start, placed, masters)
        boxes = check_macros(checker, settings, placed, masters)
        check_pins(checker, settings, placed, boxes)
        check_routing(checker, settings, placed)
        check_scan(checker, settings, placed, masters)
        check_spares(checker, settings, placed, masters)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        checker.check("readable", False, str(error))
    print("%d passed, %d listed in signoff/pending, %d failed" % (checker.passed, checker.listed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
