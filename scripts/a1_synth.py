"""A1's synthesized netlist: A0's, with the registers that the respin's patch changes taken from A1's synthesis."""

import argparse
import random
import re
import sys

from netlist import Netlist, NetlistError, liberty_directions

# Synthesis names a flop after its register and appends the kind of flop it mapped to, which a
# patch may change (an enable flop that becomes a plain one), so registers are matched without it.
FLOP_KIND = re.compile(r"\$_[A-Z0-9_]+_$")
DRIVE = re.compile(r"_\d+$")
IDENT = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT = re.compile(r"1'b([01])")

# random words of WIDTH bits; a round of density d > 1 holds ones at 2^-d, of -d zeros at 2^-d
WIDTH = 1024
DENSITIES = [1, 1, 1, 1, 1, 1, 1, 1, 2, -2, 3, -3, 4, -4, 6, -6]


def fail(message):
    sys.exit(f"a1_synth: {message}")


def register_name(instance_name):
    return FLOP_KIND.sub("", instance_name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def written(name):
    """A name as Verilog writes it."""
    return name if IDENT.fullmatch(name) else "\\" + name + " "


def expression(expr):
    """A connection as read, made safe to write back: an escaped name ends with a space."""
    expr = expr.strip()
    return expr + " " if expr.startswith("\\") and not re.search(r"\s", expr) else expr


def elements(expr):
    """The parts of a connection, most significant first, and whether it was a concatenation."""
    expr = expr.strip()
    if not expr.startswith("{"):
        return [expr], False
    if not expr.endswith("}"):
        raise NetlistError(f"unreadable concatenation {expr[:60]!r}")
    parts, current, index, body = [], "", 0, expr[1:-1]
    while index < len(body):
        if body[index] == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current += body[index:end] + " "
            index = end
        elif body[index] == ",":
            parts.append(current.strip())
            current = ""
            index += 1
        else:
            current += body[index]
            index += 1
    parts.append(current.strip())
    return parts, True


# Liberty

class Library:
    """Pin directions, state and output functions of every cell."""

    def __init__(self, paths):
        self.directions = liberty_directions(paths)
        self.sequential = set()
        self.functions = {}
        for path in paths:
            with open(path) as source:
                text = source.read()
            cells = list(re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text))
            for index, cell in enumerate(cells):
                stop = cells[index + 1].start() if index + 1 < len(cells) else len(text)
                chunk = text[cell.end():stop]
                name = cell.group(1)
                if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(|\bclock_gating_integrated_cell\b", chunk):
                    self.sequential.add(name)
                    continue
                pins = list(re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', chunk))
                for number, pin in enumerate(pins):
                    end = pins[number + 1].start() if number + 1 < len(pins) else len(chunk)
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk[pin.end():end])
                    if function and self.directions[name].get(pin.group(1)) == "output":
                        self.functions[(name, pin.group(1))] = function.group(1)
        self.compiled = {}

    def inputs(self, cell):
        return sorted(pin for pin, direction in self.directions[cell].items() if direction == "input")

    def evaluator(self, cell, pin):
        """The output's word as a function of the input words, in the order of inputs()."""
        key = (cell, pin)
        if key not in self.compiled:
            if key not in self.functions:
                fail(f"no Liberty function for {cell} pin {pin}")
            source = python_expression(self.functions[key], self.inputs(cell))
            self.compiled[key] = eval(f"lambda v, M: {source}")
        return self.compiled[key]


def python_expression(function, inputs):
    """A Liberty function in Python over the input words v[i], M being all ones."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]|\s+", function)
    if "".join(tokens) != function:
        fail(f"unreadable Liberty function {function!r}")
    # Liberty also writes AND as a space between two operands.
    spaced = []
    for token in (token for token in tokens if not token.isspace()):
        if spaced and (spaced[-1] in (")", "'") or re.fullmatch(r"\w+", spaced[-1])) \
                and (token in ("(", "!") or re.fullmatch(r"\w+", token)):
            spaced.append("&")
        spaced.append(token)
    position = 0

    def peek():
        return spaced[position] if position < len(spaced) else None

    def take():
        nonlocal position
        if position >= len(spaced):
            fail(f"unreadable Liberty function {function!r}")
        position += 1
        return spaced[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"({operand()} ^ M)"
        elif token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced Liberty function {function!r}")
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            fail(f"Liberty function {function!r} names {token}, no input of its cell")
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    def both():
        value = operand()
        while peek() in ("&", "*"):
            take()
            value = f"({value} & {operand()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = either()
    if position != len(spaced):
        fail(f"unreadable Liberty function {function!r}")
    return result


# one netlist's logic

class Design:
    """The cut points of a netlist, its drivers and its gates in order.

    Registers, clock gates and macros are cut points. Their output bits are leaves, named by
    register and pin, as are the input ports; their input bits are end points, as are the
    output ports. A source is a net name or the constant 0 or 1.
    """

    def __init__(self, path, library):
        self.netlist = netlist = Netlist(path)
        self.library = library
        if netlist.assigns:
            lhs, rhs = netlist.assigns[0]
            fail(f"{path}: assign {lhs} = {rhs}; a netlist of cells only is expected")
        self.cuts = {}        # register -> instance
        self.driver = {}      # net -> instance
        self.leaves = {}      # net -> leaf key
        for name in netlist.order:
            instance = netlist.instances[name]
            if instance.cell not in library.directions:
                fail(f"{path}: no Liberty for {instance.cell} ({name})")
            cut = instance.cell in library.sequential
            if cut:
                register = register_name(name)
                if register in self.cuts:
                    fail(f"{path}: {self.cuts[register].name} and {name} are both register {register}")
                self.cuts[register] = instance
            for label, expr in self.bits(instance, "output"):
                net = netlist.net_name(expr)
                if net is None:
                    continue
                if net in self.driver or netlist.ports.get(net) == "input":
                    fail(f"{path}: net {net} has more than one driver ({name}.{label})")
                self.driver[net] = instance
                if cut:
                    self.leaves[net] = ("cut", register, label)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.leaves[port] = ("port", port)

        # gates in order
        gates = [netlist.instances[name] for name in netlist.order if netlist.instances[name].cell not in library.sequential]
        self.inputs = {}
        self.outputs = {}
        waiting = {}
        readers = {}
        for gate in gates:
            self.inputs[gate.name] = [self.read(gate.pin(pin), f"{gate.name}.{pin}") for pin in library.inputs(gate.cell)]
            self.outputs[gate.name] = [(library.evaluator(gate.cell, label), netlist.net_name(expr))
                                       for label, expr in self.bits(gate, "output")]
            pending = {net for net in self.inputs[gate.name] if net not in (0, 1) and net not in self.leaves}
            waiting[gate.name] = len(pending)
            for net in pending:
                readers.setdefault(net, []).append(gate)
        ready = [gate for gate in gates if not waiting[gate.name]]
        self.order = []
        while ready:
            gate = ready.pop()
            self.order.append(gate)
            for _, net in self.outputs[gate.name]:
                for reader in readers.get(net, ()):
                    waiting[reader.name] -= 1
                    if not waiting[reader.name]:
                        ready.append(reader)
        if len(self.order) != len(gates):
            looped = sorted(name for name, count in waiting.items() if count)[:5]
            fail(f"{path}: combinational loop through {', '.join(looped)}")

        # end points
        self.ends = {}
        for register, instance in self.cuts.items():
            for label, expr in self.bits(instance, "input"):
                self.ends[(register, label)] = self.read(expr, f"{instance.name}.{label}")
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.ends[("port", port)] = self.read(port, f"output port {port}")

    def bits(self, instance, direction):
        """(pin label, expression) of every connected bit of the pins of one direction."""
        pins = self.library.directions[instance.cell]
        out = []
        for pin, expr in instance.pins:
            if pins.get(pin) != direction or not expr.strip():
                continue
            parts, bus = elements(expr)
            if bus:
                out.extend((f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts))
            else:
                out.append((pin, parts[0]))
        return out

    def read(self, expr, where):
        """The source that a connection reads, which must be driven."""
        if expr is None or not expr.strip():
            fail(f"{self.netlist.path}: input {where} is open")
        constant = CONSTANT.fullmatch(expr.strip())
        if constant:
            return int(constant.group(1))
        net = self.netlist.net_name(expr)
        if net not in self.driver and net not in self.leaves:
            fail(f"{self.netlist.path}: {where} reads {net}, which nothing drives")
        return net

    def simulate(self, leaf_words, mask):
        """The word of every net."""
        values = {net: leaf_words[key] for net, key in self.leaves.items()}
        values[0], values[1] = 0, mask
        for gate in self.order:
            words = [values[net] for net in self.inputs[gate.name]]
            for function, net in self.outputs[gate.name]:
                if net is not None:
                    values[net] = function(words, mask)
        return values

    def tainted(self, nets):
        """Every net that the given nets reach through gates."""
        reached = set(nets)
        for gate in self.order:
            if any(net in reached for net in self.inputs[gate.name]):
                reached.update(net for _, net in self.outputs[gate.name] if net is not None)
        return reached

    def cone(self, sources):
        """Gates in the fan-in of the given sources, up to the cut points and ports."""
        gates, seen = set(), set()
        stack = [source for source in sources if source not in (0, 1)]
        while stack:
            net = stack.pop()
            if net in seen or net in self.leaves:
                continue
            seen.add(net)
            gate = self.driver[net]
            if gate.name not in gates:
                gates.add(gate.name)
                stack.extend(source for source in self.inputs[gate.name] if source not in (0, 1))
        return gates


def differing_ends(first, second, densities):
    """End points of both designs whose words differ in some round."""
    keys = sorted(set(first.leaves.values()) | set(second.leaves.values()))
    ends = [end for end in first.ends if end in second.ends]
    mask = (1 << WIDTH) - 1
    differ = set()
    for number, density in enumerate(densities):
        generator = random.Random(f"a1_synth {number}")
        words = {}
        for key in keys:
            word = generator.getrandbits(WIDTH)
            for _ in range(abs(density) - 1):
                word = word & generator.getrandbits(WIDTH) if density > 0 else word | generator.getrandbits(WIDTH)
            words[key] = word
        values = first.simulate(words, mask), second.simulate(words, mask)
        differ.update(end for end in ends if values[0][first.ends[end]] != values[1][second.ends[end]])
    return differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0-synth", required=True, help="A0's synthesized netlist")
    parser.add_argument("--a1-synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        library = Library(args.liberty)
        a0 = Design(args.a0_synth, library)
        a1 = Design(args.a1_synth, library)
    except (NetlistError, OSError) as error:
        fail(str(error))
    if a0.netlist.ports != a1.netlist.ports:
        ports = sorted(set(a0.netlist.ports.items()) ^ set(a1.netlist.ports.items()))[:5]
        fail(f"the ports of the two netlists differ ({ports}); a metal-only respin keeps them")
    removed = sorted(set(a0.cuts) - set(a1.cuts))
    if removed:
        fail(f"{', '.join(removed[:5])} of A0's synthesized netlist {'matches' if len(removed) == 1 else 'match'} "
             "no register of A1's by name; the respin keeps every register")

    # registers that the patch changes
    # The two syntheses arrange much of the logic that the patch leaves alone differently, so a
    # cone is judged by its function of the leaves, on random words. A cone that reads a register
    # that only A1 has counts as changed, whatever the words show. A change that no word reaches
    # keeps A0's cone, and sign-off's equivalence check of the ECO against this netlist finds it.
    added = set(a1.cuts) - set(a0.cuts)
    changed = set(added)
    for register, instance in a1.cuts.items():
        if register in added:
            continue
        old = a0.cuts[register]
        pins = [{label for label, _ in design.bits(cell, "input")} for design, cell in ((a0, old), (a1, instance))]
        if DRIVE.sub("", old.cell) != DRIVE.sub("", instance.cell) or pins[0] != pins[1]:
            changed.add(register)
    for register, label in differing_ends(a0, a1, DENSITIES):
        if register == "port":
            fail(f"the patch changes the logic of output port {label}; only the cones of registers are taken")
        changed.add(register)
    reach = a1.tainted(net for net, key in a1.leaves.items() if key[0] == "cut" and key[1] in added)
    for (register, label), source in a1.ends.items():
        if source in reach and register == "port":
            fail(f"output port {label} reads a register that only A1 has; only the cones of registers are taken")
        if source in reach:
            changed.add(register)
    if not changed:
        fail("the two synthesized netlists agree at every register; the patch changes nothing")

    # names in the output
    taken = set(a0.netlist.wires) | set(a0.netlist.ports) | set(a0.netlist.instances) | set(a0.driver)
    net_names = {}
    gate_names = {}

    def new_name(name, keep, table):
        if name not in table:
            chosen = name if keep else ("a1" + name if name.startswith("_") else "a1_" + name)
            if chosen in taken:
                fail(f"the name {chosen} for {name} of A1's synthesized netlist is taken in A0's")
            taken.add(chosen)
            table[name] = chosen
        return table[name]

    def a0_output(register, label):
        """A0's connection of one output bit of a register, or None."""
        if register not in a0.cuts:
            return None
        for bit, expr in a0.bits(a0.cuts[register], "output"):
            if bit == label:
                return expression(expr)
        return None

    # Outputs of the changed registers keep A0's nets, which A0's logic reads.
    outputs = {}
    for register in sorted(changed, key=natural):
        instance = a1.cuts[register]
        labels = set()
        for label, expr in a1.bits(instance, "output"):
            labels.add(label)
            net = a1.netlist.net_name(expr)
            if net is not None:
                outputs[net] = a0_output(register, label) or written(new_name(net, net not in taken, net_names))
        if register in a0.cuts:
            for label, _ in a0.bits(a0.cuts[register], "output"):
                if label not in labels:
                    fail(f"A0's logic reads {register}.{label}, which A1's {instance.name} leaves open")

    opened = {}

    def mapped(expr, where):
        """A connection of A1's cones in the output's terms: the leaves are A0's nets."""
        parts, bus = elements(expr)
        out = []
        for part in parts:
            net = None if CONSTANT.fullmatch(part) else a1.netlist.net_name(part)
            if net is None:
                out.append(part)
            elif net in outputs:
                out.append(outputs[net])
            elif net in a1.leaves and a1.leaves[net][0] == "port":
                out.append(part if "[" in net else written(net))
            elif net in a1.leaves:
                # An output that A0 leaves open gets a net of its own.
                _, register, label = a1.leaves[net]
                old = a0_output(register, label)
                if old is None:
                    if "[" in label:
                        fail(f"{where} reads {register}.{label}, a bit of a bus that A0's {a0.cuts[register].name} leaves open")
                    old = opened.setdefault((register, label), written(new_name(net, net not in taken, net_names)))
                out.append(old)
            else:
                out.append(written(new_name(net, False, net_names)))
        return "{ " + ", ".join(out) + " }" if bus else out[0]

    def statement(instance, name, where):
        pins = library.directions[instance.cell]
        register = register_name(instance.name)
        connections = []
        for pin, expr in instance.pins:
            direction = pins.get(pin)
            if direction == "output" and register in a0.cuts and instance.cell in library.sequential \
                    and (a0.cuts[register].pin(pin) or "").strip():
                connections.append((pin, expression(a0.cuts[register].pin(pin))))
            elif direction in ("input", "output"):
                connections.append((pin, mapped(expr, where)))
            else:
                connections.append((pin, expression(expr)))
        body = ",\n".join(f"    .{pin}({expr})" for pin, expr in connections)
        return f"  {instance.cell} {written(name)} (\n{body}\n  );"

    gates = a1.cone([source for (register, _), source in a1.ends.items() if register in changed])
    replaced = {a0.cuts[register].name: statement(a1.cuts[register], a1.cuts[register].name, f"the cone of {register}")
                for register in changed if register in a0.cuts}
    appended = [statement(a1.cuts[register], new_name(a1.cuts[register].name, True, gate_names), f"the cone of {register}")
                for register in sorted(added, key=natural)]
    appended += [statement(gate, new_name(gate.name, False, gate_names), f"gate {gate.name}")
                 for gate in a1.order if gate.name in gates]
    rewired = set(replaced)
    for register in sorted({register for register, _ in opened}):
        instance = a0.cuts[register]
        labels = {label: net for (name, label), net in opened.items() if name == register}
        pins = [(pin, expression(expr)) for pin, expr in instance.pins if pin not in labels] + sorted(labels.items())
        body = ",\n".join(f"    .{pin}({expr})" for pin, expr in pins)
        replaced[instance.name] = f"  {instance.cell} {written(instance.name)} (\n{body}\n  );"

    # A0's gates that fed only the rewired registers go with them.
    loads = {}
    for name in a0.netlist.order:
        if name in rewired:
            continue
        instance = a0.netlist.instances[name]
        sources = a0.inputs.get(name) or [a0.read(expr, name) for _, expr in a0.bits(instance, "input")]
        for source in sources:
            loads[source] = loads.get(source, 0) + 1
    for port, direction in a0.netlist.ports.items():
        if direction == "output":
            loads[port] = loads.get(port, 0) + 1
    dropped = set()
    stack = [a0.read(expr, name) for name in rewired for _, expr in a0.bits(a0.netlist.instances[name], "input")]
    while stack:
        net = stack.pop()
        if net in (0, 1) or net in a0.leaves or loads.get(net, 0):
            continue
        gate = a0.driver[net]
        if gate.name in dropped or any(loads.get(other, 0) for _, other in a0.outputs[gate.name] if other is not None):
            continue
        dropped.add(gate.name)
        for source in a0.inputs[gate.name]:
            if source not in (0, 1):
                loads[source] -= 1
                stack.append(source)

    # output
    text = a0.netlist.text
    edits = sorted([(a0.netlist.instances[name].span, replaced[name]) for name in replaced]
                   + [(a0.netlist.instances[name].span, None) for name in dropped])
    pieces = []
    position = 0
    for (start, stop), new in edits:
        if new is None:
            pieces.append(text[position:start])
        else:
            lead = re.match(r"\s*", text[start:stop]).end()
            pieces.append(text[position:start + lead])
            pieces.append(new.lstrip())
        position = stop
    pieces.append(text[position:a0.netlist.end])
    pieces.append(f"  // respin A1: {len(changed)} registers and the {len(gates)} gates of their cones from the patched RTL's synthesis\n")
    pieces.extend(f"  //   {register}{' (new)' if register in added else ''}\n" for register in sorted(changed, key=natural))
    pieces.extend(f"  wire {written(name)};\n" for name in net_names.values())
    pieces.append("\n".join(appended) + "\n")
    pieces.append(text[a0.netlist.end:])
    with open(args.output, "w") as target:
        target.write(f"/* Generated by scripts/a1_synth.py from {args.a0_synth} and {args.a1_synth} */\n")
        target.write("".join(pieces))

    # read back
    # The written netlist must hold every end point of A1's synthesis with the same function.
    try:
        result = Design(args.output, library)
    except (NetlistError, OSError) as error:
        fail(f"{args.output} does not read back: {error}")
    missing = sorted(set(a1.ends) - set(result.ends))
    if missing:
        fail(f"{args.output} lacks end points of A1's synthesis: {missing[:5]}")
    wrong = differing_ends(a1, result, DENSITIES[:4])
    if wrong:
        fail(f"{args.output} differs from A1's synthesis at {sorted(wrong)[:5]}")

    print(f"a1_synth: {len(changed)} registers changed ({len(added)} new), {len(gates)} gates taken from "
          f"{args.a1_synth}, {len(dropped)} of A0's gates dropped: {args.output}")
    for register in sorted(changed, key=natural):
        print(f"  {register}{' (new)' if register in added else ''}")


if __name__ == "__main__":
    main()
