#!/usr/bin/env python3
"""Write respin A1's synthesized netlist: A0's synthesized netlist with the metal-only ECO.

A1 is built by rewiring spare cells on A0's routed layout, so its cells are A0's. Its
synthesized netlist is therefore A0's, with the ECO's changes carried over from the two routed
netlists, rather than a new synthesis of the patched RTL, whose arithmetic comes out in another
structure that no layout of A1 has.

The routed netlists of A0 and A1 hold the same instances of the same cells; every instance whose
connections differ is part of the ECO. Those that synthesis wrote (by instance name) keep their
place in A0's synthesized netlist and take the changed connections. The others, spares that the
layout added, are copied in; a spare scan flop becomes the plain flop of the same drive, as
synthesis writes every flop before the layout adds scan. A net that the ECO reads is found in the
synthesized netlist by its driver, through the buffers that the layout added (clock tree, repair
and hold buffers); a tie cell gives a constant. Gates whose load the ECO took stay, as they do in
the layout.

The result is only as right as the proof that follows it: sign-off's equivalence proves A1's
routed netlist equal to it, and its RTL check proves both against the patched RTL.
"""

import argparse
import re
import sys

from netlist import Netlist, NetlistError, liberty_directions

BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdfxtp_(\d)$")


def escaped(name):
    """A net or instance name as Verilog writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + name + " "


def expression(expr):
    """A connection as read, made safe to write back: an escaped name ends with a space."""
    expr = expr.strip()
    return expr + " " if expr.startswith("\\") and not re.search(r"\s", expr) else expr


def differing(before, after):
    """The pins whose connection differs, with A1's connection ('' where A1 leaves it open)."""
    old, new = dict(before.pins), dict(after.pins)
    return {pin: new.get(pin, "") for pin in sorted(set(old) | set(new)) if old.get(pin, "") != new.get(pin, "")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--a0-synth", required=True, help="A0's synthesized netlist")
    parser.add_argument("--a0-final", required=True, help="A0's routed netlist")
    parser.add_argument("--a1-final", required=True, help="A1's routed netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        directions = liberty_directions(args.liberty)
        synth = Netlist(args.a0_synth)
        a0 = Netlist(args.a0_final)
        a1 = Netlist(args.a1_final)
    except (NetlistError, OSError) as error:
        sys.exit(f"a1_synth: {error}")

    if set(a0.instances) != set(a1.instances):
        added = sorted(set(a1.instances) - set(a0.instances))[:5]
        removed = sorted(set(a0.instances) - set(a1.instances))[:5]
        sys.exit(f"a1_synth: A1's routed netlist adds {added} or removes {removed}; a metal-only ECO does neither")
    if a0.ports != a1.ports:
        sys.exit("a1_synth: A1's ports differ from A0's")

    changed = []
    for name in a0.order:
        before, after = a0.instances[name], a1.instances[name]
        if before.cell != after.cell:
            sys.exit(f"a1_synth: {name} changes from {before.cell} to {after.cell}; a metal-only ECO keeps every cell")
        if dict(before.pins) != dict(after.pins):
            changed.append(name)
    if not changed:
        sys.exit("a1_synth: A1's routed netlist equals A0's")
    kept = [name for name in changed if name in synth.instances]
    copied = [name for name in changed if name not in synth.instances]

    # drivers in A1's routed netlist
    def outputs(instance):
        pins = directions.get(instance.cell)
        if pins is None:
            sys.exit(f"a1_synth: no Liberty for {instance.cell} ({instance.name})")
        return [pin for pin, _ in instance.pins if pins.get(pin) == "output"]

    driver = {}
    for name in a1.order:
        instance = a1.instances[name]
        for pin in outputs(instance):
            try:
                net = a1.net_name(instance.pin(pin))
            except NetlistError:
                continue    # a macro's bus output, which no ECO net reads
            if net is not None:
                driver[net] = (instance, pin)

    # registers that synthesis wrote, by the net at their D in A0's routed netlist
    register_inputs = {}
    for name in a0.order:
        instance = a0.instances[name]
        pins = directions.get(instance.cell, {})
        if name not in synth.instances or "CLK" not in pins or "DE" in pins:
            continue    # D of an enable flop is no next state
        expr = instance.pin("D")    # clock gates have none
        if expr:
            register_inputs.setdefault(a0.net_name(expr), []).append(name)

    taken = set(synth.wires) | set(synth.ports) | set(synth.instances)
    copied_set = set(copied)
    new_nets = {}

    def copied_net(net):
        if net not in new_nets:
            name = net if net.startswith("a1_") else "a1_eco_" + re.sub(r"\W", "_", net)
            if name in taken:
                sys.exit(f"a1_synth: the name {name} for ECO net {net} is taken in A0's synthesized netlist")
            taken.add(name)
            new_nets[net] = name
        return new_nets[net]

    def synthesized(net, path=()):
        """The synthesized netlist's connection for a net of A1's routed netlist."""
        if net in a1.ports:
            if a1.ports[net] != "input":
                sys.exit(f"a1_synth: the ECO reads the output port {net}")
            return escaped(net)
        if net not in driver:
            sys.exit(f"a1_synth: {net} has no driver in A1's routed netlist")
        instance, pin = driver[net]
        if instance.name in copied_set:
            return escaped(copied_net(net))
        if instance.cell == TIE:
            return {"HI": "1'b1", "LO": "1'b0"}[pin]
        if instance.name in synth.instances:
            expr = synth.instances[instance.name].pin(pin)
            if expr is None or expr == "":
                sys.exit(f"a1_synth: {instance.name}.{pin} is open in A0's synthesized netlist")
            return expression(expr)
        # A net that A0's layout restructured (timing repair remaps and clones gates) is found
        # by a register whose D it feeds: A0's equivalence proof holds each register's next
        # state equal in both netlists.
        for load in register_inputs.get(net, ()):
            expr = synth.instances[load].pin("D")
            if expr:
                return expression(expr)
        if BUFFERS.match(instance.cell) and len(path) < 64:
            if instance.name in changed:
                sys.exit(f"a1_synth: the ECO rewired the added buffer {instance.name} on the way to {net}")
            return synthesized(a1.net_name(instance.pin("A")), path + (instance.name,))
        sys.exit(f"a1_synth: {net} comes from {instance.name} ({instance.cell}), which synthesis did not write "
                 f"and which is no buffer, tie or ECO cell (through {' '.join(path) or 'no buffer'})")

    def connection(instance, pin, expr):
        net = a1.net_name(expr)
        if net is None:
            return expression(expr)
        return synthesized(net)

    # kept instances: the changed pins take the ECO's nets
    replaced = {}
    report = []
    for name in kept:
        before, after = a0.instances[name], a1.instances[name]
        target = synth.instances[name]
        changes = {}
        for pin, new in differing(before, after).items():
            if directions[after.cell].get(pin) != "input":
                sys.exit(f"a1_synth: the ECO moved the output {name}.{pin}")
            if target.pin(pin) is None:
                sys.exit(f"a1_synth: {name} has no pin {pin} in A0's synthesized netlist")
            changes[pin] = connection(after, pin, new)
        pins = [(pin, changes.get(pin, expression(expr))) for pin, expr in target.pins]
        replaced[name] = f"{target.cell} {escaped(name)} (" + ", ".join(f".{pin}({expr})" for pin, expr in pins) + ")"
        report.append(f"// kept   {name}: " + ", ".join(f"{pin} <- {expr.strip()}" for pin, expr in changes.items()))

    # copied instances
    lines = []
    for name in copied:
        instance = a1.instances[name]
        cell = instance.cell
        pins = instance.pins
        scan = SCAN_FLOP.match(cell)
        if scan:
            cell = f"sky130_fd_sc_hd__dfxtp_{scan.group(1)}"
            pins = [(pin, expr) for pin, expr in pins if pin in ("CLK", "D", "Q")]
        written = []
        for pin, expr in pins:
            direction = directions[instance.cell].get(pin)
            if direction not in ("input", "output"):
                continue    # supplies
            net = a1.net_name(expr)
            if direction == "output":
                written.append((pin, "" if net is None else escaped(copied_net(net))))
            else:
                written.append((pin, connection(instance, pin, expr)))
        lines.append(f"  {cell} {escaped(name)} (" + ", ".join(f".{pin}({expr})" for pin, expr in written) + ");")
        report.append(f"// copied {name} ({instance.cell} as {cell})")

    # Every load of a net that an ECO cell drives is an ECO cell, a rewired pin of a kept
    # instance, or a scan pin, which synthesis does not write.
    rewired = {(name, pin) for name in kept for pin in differing(a0.instances[name], a1.instances[name])}
    for name in a1.order:
        instance = a1.instances[name]
        if name in copied_set:
            continue
        for pin, expr in instance.pins:
            if directions[instance.cell].get(pin) != "input":
                continue
            try:
                net = a1.net_name(expr)
            except NetlistError:
                continue    # a macro's bus input
            if net is None or net not in driver or driver[net][0].name not in copied_set:
                continue
            if (name, pin) in rewired or pin in ("SCD", "SCE"):
                continue
            sys.exit(f"a1_synth: the ECO net {net} reaches {name}.{pin} ({instance.cell}), "
                     "which the synthesized netlist would not see")
    text = synth.text
    pieces = []
    position = 0
    for name in sorted(replaced, key=lambda n: synth.instances[n].span[0]):
        start, stop = synth.instances[name].span
        # the span runs from the previous statement's end; keep its leading white space
        lead = re.match(r"\s*", text[start:stop]).end()
        pieces.append(text[position:start + lead])
        pieces.append(replaced[name] + ";")
        position = stop
    body_end = synth.end
    pieces.append(text[position:body_end])
    header = [
        "  // Respin A1's metal-only ECO, carried over from the routed netlists by scripts/a1_synth.py",
        f"  // ({len(kept)} instances rewired, {len(copied)} spares copied in, {len(new_nets)} nets added)",
    ]
    pieces.append("\n".join(header + ["  " + line for line in report]) + "\n")
    pieces.append("".join(f"  wire {escaped(name)};\n" for name in new_nets.values()))
    pieces.append("\n".join(lines) + "\n")
    pieces.append(text[body_end:])
    out = "".join(pieces)
    generated = f"/* Generated by scripts/a1_synth.py from {args.a0_synth}, {args.a0_final} and {args.a1_final} */\n"
    with open(args.output, "w") as target:
        target.write(generated + out)
    print(f"a1_synth: {len(kept)} instances rewired, {len(copied)} spares copied in, {len(new_nets)} nets added: {args.output}")


if __name__ == "__main__":
    main()
