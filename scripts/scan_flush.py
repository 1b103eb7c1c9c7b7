#!/usr/bin/env python3
"""Scan flush of a stitched wimble_chest netlist in Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
TOP = "wimble_chest"
BENCH = "tests/scan_flush_tb.sv"
SCAN_DATA = "SCD"
SCAN_OUTPUT = "Q"
BUILD_LIMIT_S = 3600
RUN_LIMIT_S = 900


class CheckError(Exception):
    pass


def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref"
    return {
        "liberty": f"{pdk}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        "sram_models": f"{pdk}/sky130_sram_macros/verilog",
        "lefs": [
            f"{pdk}/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
            f"{pdk}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
            f"{pdk}/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
            f"{pdk}/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef",
        ],
    }


# structural Verilog
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = []
        self.aliases = {}


def verilog_tokens(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


def read_netlist(path, top):
    tokens = verilog_tokens(path)
    netlist = Netlist()
    modules = []
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError("netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}' near '{' '.join(tokens[position - 3:position + 4])}'")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net():
        """A single-bit reference, a constant, or a list of them for a concatenation."""
        token = take()
        if token == "{":
            parts = []
            while True:
                part = net()
                parts.extend(part if isinstance(part, list) else [part])
                if take() == "}":
                    return parts
        if "'" in token or token.isdigit():
            return "const:" + token
        base = name(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = take()
            if tokens[position] == ":":
                take(":")
                low = take()
                take("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{base}[{bit}]" for bit in range(int(high), int(low) - step, -step)]
            take("]")
            return f"{base}[{high}]"
        return base

    current = None
    while position < len(tokens):
        token = take()
        if token == "module":
            current = name(take())
            modules.append(current)
            while take() != ";":
                pass
        elif token == "endmodule":
            current = None
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                port = name(take())
                if token != "wire" and current == top:
                    netlist.ports[port] = (token, width)
                if take() == ";":
                    break
        elif token == "assign":
            left = net()
            take("=")
            right = net()
            take(";")
            if current != top:
                continue
            lefts = left if isinstance(left, list) else [left]
            rights = right if isinstance(right, list) else [right]
            if len(lefts) != len(rights):
                raise CheckError(f"netlist: assign of {len(rights)} bits to {len(lefts)}")
            for bit, source in zip(lefts, rights):
                netlist.aliases[bit] = source
        elif current is not None and re.match(r"[A-Za-z_\\]", token):
            master = name(token)
            instance = name(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = net() if tokens[position] != ")" else None
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            if current == top:
                netlist.instances.append((master, instance, pins))
        else:
            raise CheckError(f"netlist: unparsed text near '{' '.join(tokens[position - 3:position + 4])}'")
    if top not in modules:
        raise CheckError(f"netlist has no module {top}")
    hierarchy = {master for master, _, _ in netlist.instances} & set(modules)
    if hierarchy:
        raise CheckError(f"netlist is not flat: {sorted(hierarchy)[:3]}")
    return netlist


# Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_cells(path, wanted):
    """Parsed cell groups of the wanted cells, as nested (name, arguments, attributes, groups)."""
    if not os.path.isfile(path):
        raise CheckError(f"no Liberty {path}")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        if match.group(1) not in wanted:
            continue
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index, brace)
            if brace < 0:
                raise CheckError(f"Liberty cell {match.group(1)} has no end")
            if opening >= 0:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        tokens = LIBERTY_TOKEN.findall(text[match.end():index - 1])
        cells[match.group(1)] = liberty_group("cell", [match.group(1)], tokens)
    return cells


def liberty_group(kind, arguments, tokens):
    attributes = {}
    groups = []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            attributes[word] = " ".join(token.strip('"') for token in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                depth = 1
                end = close + 2
                while depth:
                    depth += {"{": 1, "}": -1}.get(tokens[end], 0)
                    end += 1
                groups.append(liberty_group(word, values, tokens[close + 2:end - 1]))
                position = end
            else:
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        elif word == ";":
            position += 1
        else:
            raise CheckError(f"Liberty {kind} {arguments}: unparsed near '{' '.join(tokens[position:position + 5])}'")
    return {"kind": kind, "arguments": arguments, "attributes": attributes, "groups": groups}


# Liberty functions as Verilog, with inversion binding tightest, then XOR, AND and OR
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^&*|+()]")


def verilog_function(text, names):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() in ("&", "*") or starts_operand(peek()):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "~" + unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token in names:
            value = token
        else:
            raise CheckError(f"function '{text}' names {token}, which the cell lacks")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = either()
    if position != len(tokens):
        raise CheckError(f"unparsed function '{text}'")
    return result


def cell_model(cell):
    name = cell["arguments"][0]
    pins = {}
    for group in cell["groups"]:
        if group["kind"] in ("bus", "bundle"):
            raise CheckError(f"{name}: bus pins are not modelled")
        if group["kind"] == "pin":
            pins[group["arguments"][0]] = group["attributes"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = set(inputs)

    # clock gate
    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating:
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise CheckError(f"{name}: clock gate style {gating} is not modelled")
        clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        gated = [pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1 or not enables:
            raise CheckError(f"{name}: clock gate pins not found")
        lines += ["  reg enable;",
                  f"  always @* if (!{clock[0]}) enable = {' | '.join(enables)};",
                  f"  assign {gated[0]} = {clock[0]} & enable;",
                  "endmodule"]
        return "\n".join(lines)

    # state
    stores = [group for group in cell["groups"] if group["kind"] in ("ff", "latch", "statetable")]
    if len(stores) > 1 or any(group["kind"] == "statetable" for group in stores):
        raise CheckError(f"{name}: only one flip-flop or latch is modelled")
    for group in stores:
        state, inverse = group["arguments"]
        names |= {state, inverse}
        attributes = group["attributes"]
        lines.append(f"  reg {state}, {inverse};")
        branches = []
        for control, high, low in (("clear", "1'b0", "1'b1"), ("preset", "1'b1", "1'b0")):
            if control in attributes:
                lines.append(f"  wire {control} = {verilog_function(attributes[control], names)};")
                branches.append((control, high, low))
        if len(branches) == 2:
            levels = {"L": "1'b0", "H": "1'b1"}
            both = [levels.get(attributes.get(f"clear_preset_var{index}", "")) for index in (1, 2)]
            if None in both:
                raise CheckError(f"{name}: clear and preset together are not modelled")
            branches.insert(0, ("clear & preset", *both))
        if group["kind"] == "ff":
            lines += [f"  wire clock = {verilog_function(attributes['clocked_on'], names)};",
                      f"  wire next_state = {verilog_function(attributes['next_state'], names)};",
                      "  always @(" + " or ".join(["posedge clock"] + [f"posedge {control}" for control, _, _ in branches
                                                                       if " " not in control]) + ")"]
            store, last = "<=", f"begin {state} <= next_state; {inverse} <= ~next_state; end"
        else:
            lines += [f"  wire enable = {verilog_function(attributes['enable'], names)};",
                      f"  wire data = {verilog_function(attributes['data_in'], names)};",
                      "  always @*"]
            store, last = "=", f"if (enable) begin {state} = data; {inverse} = ~data; end"
        text = "    "
        for condition, high, low in branches:
            text += f"if ({condition}) begin {state} {store} {high}; {inverse} {store} {low}; end\n    else "
        lines.append(text + last)

    for pin in outputs:
        attributes = pins[pin]
        if "three_state" in attributes:
            raise CheckError(f"{name}: three-state outputs are not modelled")
        if "function" not in attributes:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_function(attributes['function'], names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# chain trace
def trace(netlist, cells):
    resolved = {}

    def root(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    loads = {}
    drivers = {}
    open_pins = {}
    for master, instance, pins in netlist.instances:
        cell = cells.get(master)
        if cell is None:
            continue
        open_pins[instance] = sorted(pin for pin in cell["inputs"] if pins.get(pin) is None)
        for pin, net in pins.items():
            if not isinstance(net, str) or net.startswith("const:"):
                continue
            net = resolved.setdefault(net, root(net))
            if pin in cell["inputs"]:
                loads.setdefault(net, []).append((instance, master, pin))
            elif pin in cell["outputs"]:
                drivers[(instance, pin)] = net

    outputs = {}
    for bit in range(CHAINS):
        outputs[root(f"scan_out[{bit}]")] = bit

    flops = {instance for master, instance, _ in netlist.instances
             if master in cells and SCAN_DATA in cells[master]["inputs"] and cells[master]["state"]}
    chained = set()
    floating = []
    lengths = []
    inversions = []
    for chain in range(CHAINS):
        net = root(f"scan_in[{chain}]")
        length = 0
        inverted = False
        while True:
            if net in outputs:
                if outputs[net] != chain:
                    raise CheckError(f"chain {chain} ends at scan_out[{outputs[net]}]")
                break
            targets = scan_targets(net, loads, cells, outputs, drivers)
            if len(targets) != 1:
                where = f"after {length} flops" if length else "at its input"
                raise CheckError(f"chain {chain} {where} reaches {len(targets)} scan inputs or outputs")
            target, flipped = targets[0]
            inverted ^= flipped
            if target[0] == "port":
                net = target[1]
                continue
            instance = target[1]
            if instance in chained:
                raise CheckError(f"chain {chain} meets {instance} a second time")
            chained.add(instance)
            if open_pins[instance]:
                floating.append(f"{instance} ({', '.join(open_pins[instance])})")
            length += 1
            net = drivers.get((instance, SCAN_OUTPUT))
            if net is None:
                raise CheckError(f"chain {chain}: {instance} has no {SCAN_OUTPUT} net")
        lengths.append(length)
        inversions.append(inverted)
    if floating:
        raise CheckError(f"{len(floating)} chained flops leave an input open, such as {floating[0]}")
    return lengths, inversions, sorted(flops - chained)


def scan_targets(start, loads, cells, outputs, drivers):
    """Scan inputs and chain outputs reached from a net through buffers and inverters."""
    found = []
    pending = [(start, False)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in outputs and net != start:
            found.append((("port", net), inverted))
            continue
        for instance, master, pin in loads.get(net, []):
            cell = cells[master]
            if pin == SCAN_DATA and cell["state"]:
                found.append((("flop", instance), inverted))
            elif cell["follows"] is not None and pin == cell["follows"][0]:
                output = drivers.get((instance, cell["follows"][1]))
                if output is not None:
                    pending.append((output, inverted ^ cell["follows"][2]))
    return found


def cell_summary(cell):
    """Inputs, outputs, whether it holds state, and the (input, output, inverting) of a buffer or inverter."""
    pins = {group["arguments"][0]: group["attributes"] for group in cell["groups"] if group["kind"] == "pin"}
    inputs = {pin for pin, attributes in pins.items() if attributes.get("direction") == "input"}
    outputs = {pin for pin, attributes in pins.items() if attributes.get("direction") == "output"}
    state = any(group["kind"] in ("ff", "latch") for group in cell["groups"])
    follows = None
    if not state and len(inputs) == 1 and len(outputs) == 1:
        source = next(iter(inputs))
        target = next(iter(outputs))
        function = re.sub(r"[\s()]", "", pins[target].get("function", ""))
        if function == source:
            follows = (source, target, False)
        elif function in (f"!{source}", f"{source}'"):
            follows = (source, target, True)
    return {"inputs": inputs, "outputs": outputs, "state": state, "follows": follows}


def flow_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"place: scan chain (\d+) holds (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if len(lengths) != CHAINS:
        raise CheckError(f"{path} records {len(lengths)} chains, not {CHAINS}")
    return [lengths[chain] for chain in range(CHAINS)]


def netlist_from_def(def_path, lefs, work):
    if not os.path.isfile(def_path):
        raise CheckError(f"no DEF {def_path}")
    script = os.path.join(work, "def_to_verilog.tcl")
    netlist = os.path.join(work, "netlist.v")
    with open(script, "w") as out:
        for lef in lefs:
            out.write(f"read_lef {{{lef}}}\n")
        out.write(f"read_def {{{def_path}}}\nwrite_verilog {{{netlist}}}\n")
    log = os.path.join(work, "def_to_verilog.log")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=out,
                                stderr=subprocess.STDOUT, timeout=RUN_LIMIT_S).returncode
    if status != 0 or not os.path.isfile(netlist):
        raise CheckError(f"OpenROAD could not write the netlist, see {log}")
    return netlist


def run(arguments):
    kit = kit_paths()
    work = arguments.work
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    if not os.path.isfile(BENCH):
        raise CheckError(f"no testbench {BENCH}")

    # netlist and chains
    source = arguments.netlist
    if arguments.def_file:
        source = netlist_from_def(os.path.abspath(arguments.def_file), arguments.lef or kit["lefs"], work)
    netlist = read_netlist(source, TOP)
    for port in ("scan_in", "scan_out"):
        if netlist.ports.get(port, (None, None))[1] != (CHAINS - 1, 0):
            raise CheckError(f"{TOP} has no {CHAINS}-bit {port} port")
    masters = {master for master, _, _ in netlist.instances}
    macros = sorted(master for master in masters if master.startswith("sky130_sram_"))
    parsed = liberty_cells(arguments.liberty or kit["liberty"], masters)
    # Tap and other cells without Liberty views are left as empty modules, if nothing connects to them.
    connected = {master for master, _, pins in netlist.instances if any(net is not None for net in pins.values())}
    bare = sorted(masters - set(parsed) - set(macros))
    missing = [master for master in bare if master in connected]
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing[:5])}")
    summaries = {master: cell_summary(cell) for master, cell in parsed.items()}
    lengths, inversions, left_out = trace(netlist, summaries)
    for chain, (length, inverted) in enumerate(zip(lengths, inversions)):
        print(f"chain {chain:2d}: {length} flops{', inverted' if inverted else ''}")
    if left_out:
        raise CheckError(f"{len(left_out)} scan flops are on no chain, such as {left_out[0]}")
    if arguments.log:
        recorded = flow_lengths(arguments.log)
        if recorded != lengths:
            raise CheckError(f"the flow recorded chain lengths {recorded}, the netlist has {lengths}")

    # models
    models = os.path.join(work, "cells.v")
    with open(models, "w") as out:
        out.write(f"// Generated by scripts/scan_flush.py from {arguments.liberty or kit['liberty']}\n")
        for master in sorted(parsed):
            out.write(cell_model(parsed[master]) + "\n\n")
        for master in bare:
            out.write(f"module {master} ();\nendmodule\n\n")
    memories = []
    for macro in macros:
        model = os.path.join(kit["sram_models"], macro + ".v")
        if not os.path.isfile(model):
            raise CheckError(f"no model for {macro}")
        with open(model) as original:
            text = original.read().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        if "parameter VERBOSE = 0" not in text:
            raise CheckError(f"could not quieten the {macro} model")
        memories.append(os.path.join(work, macro + ".v"))
        with open(memories[-1], "w") as out:
            out.write(text)

    # build
    start = time.time()
    build_log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.jobs),
               "--top-module", "scan_flush_tb", "-Mdir", os.path.join(work, "obj"), "-o", "scan_flush_tb",
               source, models, *memories, BENCH]
    with open(build_log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT_S).returncode
    if status != 0:
        raise CheckError(f"the build failed, see {build_log}")
    print(f"built in {time.time() - start:.0f} s")

    # shift
    plusargs = [f"+length_{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert_{chain}={int(inverted)}" for chain, inverted in enumerate(inversions)]
    simulation_log = os.path.join(work, "sim.log")
    with open(simulation_log, "w") as out:
        status = subprocess.run([os.path.join(work, "obj", "scan_flush_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{arguments.seed}", *plusargs],
                                stdout=out, stderr=subprocess.STDOUT, timeout=RUN_LIMIT_S).returncode
    with open(simulation_log) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("scan_flush:"):
            print(line)
    result = next((line for line in lines if line.startswith("SCAN FLUSH ")), None)
    if result is None:
        raise CheckError(f"the simulation ended with status {status} and no result, see {simulation_log}")
    if status != 0 and result.startswith("SCAN FLUSH PASS"):
        raise CheckError(f"the simulation ended with status {status} after passing, see {simulation_log}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF, turned into a netlist first")
    parser.add_argument("--lef", action="append", help="LEF for --def (repeat); the kit's by default")
    parser.add_argument("--liberty", help="Liberty of the cells; the kit's typical corner by default")
    parser.add_argument("--log", help="placement log whose chain lengths must match the netlist")
    parser.add_argument("--work", default="build/checks/scan_flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    try:
        result = run(arguments)
    except CheckError as error:
        result = f"SCAN FLUSH FAIL: {error}"
    except subprocess.TimeoutExpired as error:
        result = f"SCAN FLUSH FAIL: {os.path.basename(error.cmd[0])} timed out after {error.timeout} s"
    except Exception as error:
        result = f"SCAN FLUSH FAIL: {type(error).__name__}: {error}"
    print(result)
    return 0 if result.startswith("SCAN FLUSH PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
