"""Reader for flat gate-level Verilog netlists, as synthesis and the layout write them.

It knows one module of ports, wires, assigns and cell instances with named pin connections,
and stops on anything else, so that nothing is silently left out.
"""

import re

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class NetlistError(Exception):
    pass


def split_statements(text):
    """The module's statements, split at ';', with escaped identifiers and comments kept apart."""
    out = []
    start = 0
    i = 0
    n = len(text)
    while i < n:
        c = text[i]
        if c == "\\":
            while i < n and not text[i].isspace():
                i += 1
            continue
        if text.startswith("/*", i):
            end = text.find("*/", i + 2)
            if end < 0:
                raise NetlistError("unterminated comment")
            text = text[:i] + " " * (end + 2 - i) + text[end + 2:]
            continue
        if text.startswith("//", i):
            end = text.find("\n", i)
            end = n if end < 0 else end
            text = text[:i] + " " * (end - i) + text[end:]
            continue
        if c == ";":
            out.append((start, i))
            start = i + 1
        i += 1
    return text, out


def normal(name):
    """A name as the netlists mean it: an escaped identifier without its backslash."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def scan_connections(body):
    """Named connections .PIN(expr) of an instance, in order."""
    pins = []
    i = 0
    n = len(body)
    while i < n:
        c = body[i]
        if c.isspace() or c == ",":
            i += 1
            continue
        if c != ".":
            raise NetlistError(f"unexpected text in connections: {body[i:i + 60]!r}")
        match = re.match(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", body[i:])
        if not match:
            raise NetlistError(f"unreadable connection: {body[i:i + 60]!r}")
        pin = match.group(1)
        i += match.end()
        depth = 1
        start = i
        while i < n and depth:
            c = body[i]
            if c == "\\":
                while i < n and not body[i].isspace():
                    i += 1
                continue
            if c == "(":
                depth += 1
            elif c == ")":
                depth -= 1
            i += 1
        if depth:
            raise NetlistError(f"unbalanced connection of pin {pin}")
        pins.append((pin, body[start:i - 1].strip()))
    return pins


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            raw = source.read()
        header = re.search(r"\bmodule\s+(" + IDENT + r")\s*\(", raw)
        if not header:
            raise NetlistError(f"{path}: no module")
        self.top = normal(header.group(1))
        end = raw.rfind("endmodule")
        if end < 0 or raw.count("endmodule") != 1 or len(re.findall(r"\bmodule\s", raw)) != 1:
            raise NetlistError(f"{path}: not one flat module")
        self.text = raw
        self.end = end
        text, spans = split_statements(raw[:end])
        self.ports = {}        # name -> direction
        self.wires = set()
        self.assigns = []      # (lhs, rhs) as written
        self.instances = {}    # name -> Instance
        self.order = []
        for number, (start, stop) in enumerate(spans):
            statement = text[start:stop].strip()
            if number == 0:
                continue        # module header with its port list
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
                if not match:
                    raise NetlistError(f"{path}: unreadable declaration {statement[:80]!r}")
                kind, high, low, names = match.groups()
                for name in [normal(part) for part in re.split(r",\s*", names.strip())]:
                    if high is None:
                        bits = [name]
                    else:
                        high_i, low_i = int(high), int(low)
                        step = -1 if high_i >= low_i else 1
                        bits = [f"{name}[{k}]" for k in range(high_i, low_i + step, step)]
                    for bit in bits:
                        if kind == "wire":
                            self.wires.add(bit)
                        else:
                            self.ports[bit] = kind
                continue
            if word == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if not match:
                    raise NetlistError(f"{path}: unreadable assign {statement[:80]!r}")
                self.assigns.append((match.group(1).strip(), match.group(2).strip()))
                continue
            match = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: unreadable statement {statement[:80]!r}")
            cell, name, body = match.groups()
            name = normal(name)
            if name in self.instances:
                raise NetlistError(f"{path}: instance {name} twice")
            self.instances[name] = Instance(name, cell, scan_connections(body), (start, stop + 1))
            self.order.append(name)

    def net_name(self, expr):
        """The bit that a connection names, or None for a constant or an open pin."""
        expr = expr.strip()
        if expr == "" or re.fullmatch(r"\d*'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+", expr):
            return None
        if expr.startswith("{"):
            raise NetlistError(f"{self.path}: concatenation on a pin: {expr[:60]!r}")
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+\])?", expr)
        if not match:
            raise NetlistError(f"{self.path}: unreadable net {expr!r}")
        return normal(match.group(1)) + (match.group(2) or "")


class Instance:
    def __init__(self, name, cell, pins, span):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.span = span

    def pin(self, name):
        for pin, expr in self.pins:
            if pin == name:
                return expr
        return None


def liberty_directions(paths):
    """cell -> {pin: direction} from Liberty files."""
    directions = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        cells = list(re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text))
        if not cells:
            raise NetlistError(f"{path}: no cell")
        for index, cell in enumerate(cells):
            stop = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            chunk = text[cell.end():stop]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*(?:[^{}]*?)\bdirection\s*:\s*"?(\w+)"?', chunk, re.S):
                pins[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^{}]*?)\bdirection\s*:\s*"?(\w+)"?', chunk, re.S):
                pins[bus.group(1)] = bus.group(3)
            directions[cell.group(1)] = pins
    return directions

