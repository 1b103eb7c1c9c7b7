#!/usr/bin/env python3
"""Gate area behind each SRAM input pin and diffusion behind each output pin, traced in the kit's
transistor netlist."""

import argparse
import os
import re
import sys
from collections import Counter

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODELS = os.path.join(PDK_ROOT, "sky130A", "libs.tech", "ngspice", "all.spice")

SUFFIXES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9,
            "p": 1e-12, "f": 1e-15}
FET = re.compile(r"^sky130_fd_pr__\w*[np]fet\w*$")
DIODE = re.compile(r"^sky130_fd_pr__diode\w*$")
# The kit's SRAM netlists give no AD or AS on any device, so a drain or source takes W times
# the kit's diffusion length of 0.29 um, which its schematic symbols use for a single finger.
# Magic's extraction of the sense amplifier that drives dout gives exactly that figure.
DIFFUSION_LENGTH_UM = 0.29


class TraceError(Exception):
    pass


def number(text):
    match = re.fullmatch(r"([-+]?[\d.]+(?:e[-+]?\d+)?)(meg|[tgkmunpf])?[a-z]*", text.lower())
    if not match:
        raise TraceError("cannot read the value %r" % text)
    return float(match.group(1)) * SUFFIXES.get(match.group(2), 1.0)


# netlist reading

def spice_lines(path):
    with open(path) as handle:
        lines = []
        for raw in handle:
            line = raw.split("$", 1)[0].rstrip()
            if not line.strip() or line.lstrip().startswith("*"):
                continue
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    return lines


def scale_option(path):
    for line in spice_lines(path):
        match = re.match(r"^\s*\.options?\b.*?\bscale\s*=\s*(\S+)", line, re.I)
        if match:
            return number(match.group(1))
    return None


def read_netlist(path):
    # SPICE names are case-blind, and the kit's netlists rely on it (CLK against clk).
    subckts, current = {}, None
    for line in spice_lines(path):
        words = line.lower().split()
        head = words[0]
        if head == ".subckt":
            if words[1] in subckts:
                raise TraceError("%s defines %s twice" % (path, words[1]))
            ports = [word for word in words[2:] if "=" not in word]
            current = {"ports": ports, "elements": []}
            subckts[words[1]] = current
        elif head == ".ends":
            current = None
        elif head.startswith("."):
            continue
        elif current is None:
            raise TraceError("%s: element outside a subcircuit: %s" % (path, line[:80]))
        else:
            nodes = [word for word in words[1:] if "=" not in word]
            params = dict(word.split("=", 1) for word in words[1:] if "=" in word)
            current["elements"].append((head, nodes, params))
    return subckts


# tracing

class Reach:
    def __init__(self):
        self.gate_area = 0.0
        self.gates = 0
        self.diffusion = []
        self.cells = Counter()
        self.diffusion_cells = Counter()

    def add(self, other):
        self.gate_area += other.gate_area
        self.gates += other.gates
        self.diffusion += other.diffusion
        self.cells.update(other.cells)
        self.diffusion_cells.update(other.diffusion_cells)


class Tracer:
    def __init__(self, subckts, scale_um):
        self.subckts = subckts
        self.scale_um = scale_um
        self.memo = {}

    def length_um(self, params, key, where):
        if key not in params:
            raise TraceError("%s has no %s" % (where, key.upper()))
        return number(params[key]) * self.scale_um

    def device(self, cell, name, nodes, params, net, reach):
        model, pins = nodes[-1], nodes[:-1]
        where = "%s/%s (%s)" % (cell, name, model)
        if FET.match(model) or name.startswith("m"):
            if len(pins) != 4:
                raise TraceError("%s: expected drain, gate, source and bulk" % where)
            drain, gate, source, bulk = pins
            multiplier = number(params.get("m", "1"))
            if number(params.get("nf", "1")) != 1:
                raise TraceError("%s: fingered devices are not handled" % where)
            if gate == net:
                area = self.length_um(params, "w", where) * self.length_um(params, "l", where)
                reach.gate_area += area * multiplier
                reach.gates += int(multiplier)
                reach.cells[cell] += int(multiplier)
            for terminal, node, key in (("drain", drain, "ad"), ("source", source, "as")):
                if node == net:
                    if key in params:
                        area = number(params[key]) * self.scale_um ** 2
                    else:
                        area = self.length_um(params, "w", where) * DIFFUSION_LENGTH_UM
                    reach.diffusion.append((where, terminal, area * multiplier))
                    reach.diffusion_cells[cell] += int(multiplier)
            if bulk == net:
                reach.diffusion.append((where, "bulk", None))
        elif DIODE.match(model) or name.startswith("d"):
            if net in pins:
                area = number(params["area"]) * self.scale_um ** 2 if "area" in params else None
                reach.diffusion.append((where, "diode", area))
                reach.diffusion_cells[cell] += 1
        else:
            raise TraceError("%s: no subcircuit and no known device" % where)

    def trace(self, cell, net):
        key = (cell, net)
        if key in self.memo:
            return self.memo[key]
        reach = Reach()
        for name, nodes, params in self.subckts[cell]["elements"]:
            if net not in nodes:
                continue
            master = nodes[-1]
            if name.startswith("x") and master in self.subckts:
                ports = self.subckts[master]["ports"]
                if len(ports) != len(nodes) - 1:
                    raise TraceError("%s/%s: %d nodes for the %d ports of %s"
                                     % (cell, name, len(nodes) - 1, len(ports), master))
                for position, node in enumerate(nodes[:-1]):
                    if node == net:
                        reach.add(self.trace(master, ports[position]))
            else:
                self.device(cell, name, nodes, params, net, reach)
        self.memo[key] = reach
        return reach


# LEF

def lef_pins(path, macro):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^\s*MACRO\s+%s\s(.*?)^\s*END\s+%s\s" % (re.escape(macro), re.escape(macro)),
                     text, re.S | re.M)
    if not body:
        raise TraceError("%s has no macro %s" % (path, macro))
    pins = {"INPUT": [], "OUTPUT": []}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body.group(1),
                                    re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        if direction and direction.group(1) in pins:
            pins[direction.group(1)].append(pin)
    for direction, names in pins.items():
        if not names:
            raise TraceError("%s: %s has no %s pin" % (path, macro, direction.lower()))
    return pins


def write_lef(source, target, macro, results):
    with open(source) as handle:
        lines = handle.readlines()
    out, in_macro, pin = [], False, None
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            in_macro = words[1] == macro
        elif words[:1] == ["PIN"] and in_macro:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        if pin in results and words[:1] and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            continue
        out.append(line)
        if pin in results and words[:1] == ["DIRECTION"]:
            indent = line[:len(line) - len(line.lstrip())]
            reach = results[pin]
            if words[1] == "INPUT" or reach.gates:
                out.append("%sANTENNAGATEAREA %s ;\n" % (indent, figure(reach.gate_area)))
            if reach.diffusion:
                out.append("%sANTENNADIFFAREA %s ;\n" % (indent, figure(diffusion_total(pin, reach))))
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.writelines(out)


def diffusion_total(pin, reach):
    missing = [where for where, _, area in reach.diffusion if area is None]
    if missing:
        raise TraceError("%s: the netlist gives no diffusion area for %s" % (pin, ", ".join(missing)))
    return sum(area for _, _, area in reach.diffusion)


def figure(value):
    return ("%.6f" % value).rstrip("0").rstrip(".")


# report

def table(macro, pins, results):
    rows = [("pin", "gate area um2", "gates", "diffusion um2", "diffusion", "cells reached")]
    for pin in pins:
        reach = results[pin]
        terminals = Counter(terminal for _, terminal, _ in reach.diffusion)
        diffusion = " ".join("%s:%d" % item for item in sorted(terminals.items())) or "no"
        area = figure(diffusion_total(pin, reach)) if reach.diffusion else "-"
        cells = " ".join("%s:%d" % item
                         for item in sorted((reach.cells + reach.diffusion_cells).items()))
        rows.append((pin, figure(reach.gate_area), str(reach.gates), area, diffusion, cells))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    text = ["%s" % macro, ""]
    for row in rows:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[5])
    return "\n".join(line.rstrip() for line in text) + "\n"


def kinds(pins, results):
    groups = {}
    for pin in pins:
        reach = results[pin]
        diffusion = diffusion_total(pin, reach) if reach.diffusion else 0.0
        groups.setdefault(re.sub(r"\[\d+\]$", "", pin), []).append((reach.gate_area, diffusion))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-in", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef-out")
    parser.add_argument("--table")
    parser.add_argument("--models", default=MODELS,
                        help="model library whose scale option applies when the netlist has none")
    args = parser.parse_args()

    try:
        # The kit's SRAM netlists carry no scale option: their W and L are bare numbers that the
        # model library's scale=1.0u turns into microns, so we take the scale from there.
        scale = scale_option(args.netlist)
        if scale is None:
            scale = scale_option(args.models)
        if scale is None:
            raise TraceError("neither %s nor %s sets a scale option" % (args.netlist, args.models))
        scale_um = scale * 1e6

        subckts = read_netlist(args.netlist)
        top = args.macro.lower()
        if top not in subckts:
            raise TraceError("%s has no subcircuit %s" % (args.netlist, args.macro))
        tracer = Tracer(subckts, scale_um)
        ports = set(subckts[top]["ports"])

        # An output counts as traced only where it reaches a drain, source or diode, because
        # its diffusion is what the LEF copy adds.
        pins = lef_pins(args.lef_in, args.macro)
        results, untraced = {}, []
        for direction, names in pins.items():
            for pin in names:
                if pin.lower() not in ports:
                    untraced.append("%s is no port of %s" % (pin, args.macro))
                    continue
                reach = tracer.trace(top, pin.lower())
                if direction == "INPUT" and not reach.gates and not reach.diffusion:
                    untraced.append("%s reaches no gate and no diffusion" % pin)
                    continue
                if direction == "OUTPUT" and not reach.diffusion:
                    untraced.append("%s reaches no diffusion" % pin)
                    continue
                results[pin] = reach
        if untraced:
            total = len(pins["INPUT"]) + len(pins["OUTPUT"])
            raise TraceError("%d of %d pins not traced: %s"
                             % (len(untraced), total, "; ".join(untraced)))

        # pin kinds
        ordered = pins["INPUT"] + pins["OUTPUT"]
        report = table(args.macro, ordered, results)
        for kind, areas in kinds(ordered, results).items():
            gate = [area for area, _ in areas]
            diffusion = [area for _, area in areas]
            report += "\n%-8s %3d pins  gate min %s  max %s  diffusion min %s  max %s" % (
                kind, len(areas), figure(min(gate)), figure(max(gate)),
                figure(min(diffusion)), figure(max(diffusion)))
        report += "\n"
        if args.lef_out:
            write_lef(args.lef_in, args.lef_out, args.macro, results)
    except (TraceError, OSError) as error:
        sys.exit("sram_gate_area: %s" % error)

    if args.table:
        with open(args.table, "w") as handle:
            handle.write(report)
    if not args.lef_out and not args.table:
        sys.stdout.write(report)


if __name__ == "__main__":
    main()
