import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
DIRECTIONS = {"input", "output", "inout"}


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind in ("name", "escaped", "number", "symbol"):
            yield kind, value[1:] if kind == "escaped" else value, line
        line += value.count("\n")


def statements(text):
    current = []
    for token in tokens(text):
        current.append(token)
        if token[0] == "symbol" and token[1] == ";":
            yield current
            current = []
        elif token[0] == "name" and token[1] == "endmodule" and len(current) == 1:
            yield current
            current = []
        elif token[0] == "name" and token[1] == "endmodule":
            raise NetlistError(f"line {token[2]}: statement cut short by endmodule")
    if current:
        raise NetlistError(f"line {current[0][2]}: statement without its end")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, connections, line):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.line = line


class Cursor:
    def __init__(self, statement):
        self.items = statement
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def kind(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][2]

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"line {self.line()}: statement ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"line {self.line()}: {expected!r} expected, {value!r} found")
        self.index += 1
        return value

    def name(self):
        if self.kind() not in ("name", "escaped"):
            raise NetlistError(f"line {self.line()}: name expected, {self.peek()!r} found")
        return self.take()

    def done(self):
        return self.index >= len(self.items)


def parse_range(cursor):
    cursor.take("[")
    high = int(cursor.take())
    cursor.take(":")
    low = int(cursor.take())
    cursor.take("]")
    return high, low


def parse_expression(cursor):
    if cursor.peek() == "{":
        cursor.take("{")
        parts = [parse_expression(cursor)]
        while cursor.peek() == ",":
            cursor.take(",")
            parts.append(parse_expression(cursor))
        cursor.take("}")
        return ("concat", parts)
    if cursor.kind() == "number":
        return ("const", cursor.take())
    name = cursor.name()
    if cursor.peek() == "[":
        cursor.take("[")
        high = int(cursor.take())
        if cursor.peek() == ":":
            cursor.take(":")
            low = int(cursor.take())
            cursor.take("]")
            return ("slice", name, high, low)
        cursor.take("]")
        return ("bit", name, high)
    return ("net", name)


def parse_module_header(cursor, module):
    cursor.take("module")
    module.name = cursor.name()
    if cursor.peek() == "#":
        raise NetlistError(f"line {cursor.line()}: module {module.name} has parameters")
    if cursor.peek() == "(":
        cursor.take("(")
        direction = None
        width = None
        while cursor.peek() != ")":
            if cursor.peek() in DIRECTIONS:
                direction = cursor.take()
                width = None
                while cursor.peek() in ("wire", "reg", "logic"):
                    cursor.take()
                if cursor.peek() == "[":
                    width = parse_range(cursor)
            port = cursor.name()
            module.ports.append(port)
            if direction:
                module.directions[port] = direction
                if width:
                    module.ranges[port] = width
            if cursor.peek() == ",":
                cursor.take(",")
        cursor.take(")")
    cursor.take(";")


def parse_declaration(cursor, module):
    keyword = cursor.take()
    while cursor.peek() in ("wire", "reg", "logic", "signed"):
        cursor.take()
    width = parse_range(cursor) if cursor.peek() == "[" else None
    while True:
        name = cursor.name()
        if keyword in DIRECTIONS:
            module.directions[name] = keyword
        if width and name not in module.ranges:
            module.ranges[name] = width
        if cursor.peek() == "=":
            raise NetlistError(f"line {cursor.line()}: declaration of {name} with a value")
        if cursor.peek() == ",":
            cursor.take(",")
            continue
        cursor.take(";")
        return


def parse_assign(cursor, module):
    cursor.take("assign")
    while True:
        line = cursor.line()
        left = parse_expression(cursor)
        cursor.take("=")
        right = parse_expression(cursor)
        module.assigns.append((left, right, line))
        if cursor.peek() == ",":
            cursor.take(",")
            continue
        cursor.take(";")
        return


def parse_instance(cursor, module):
    line = cursor.line()
    cell = cursor.name()
    if cursor.peek() == "#":
        raise NetlistError(f"line {line}: instance of {cell} with parameters")
    name = cursor.name()
    cursor.take("(")
    connections = {}
    position = 0
    while cursor.peek() != ")":
        if cursor.peek() == ".":
            cursor.take(".")
            pin = cursor.name()
            cursor.take("(")
            connections[pin] = None if cursor.peek() == ")" else parse_expression(cursor)
            cursor.take(")")
        else:
            connections[position] = parse_expression(cursor)
            position += 1
        if cursor.peek() == ",":
            cursor.take(",")
    cursor.take(")")
    cursor.take(";")
    module.instances.append(Instance(cell, name, connections, line))


def read_verilog(path):
    # any statement that a netlist writer does not use fails the read
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in statements(text):
        cursor = Cursor(statement)
        first = cursor.peek()
        try:
            if first == "module":
                if module is not None:
                    raise NetlistError(f"line {cursor.line()}: module inside module {module.name}")
                module = Module(None)
                parse_module_header(cursor, module)
                if module.name in modules:
                    raise NetlistError(f"line {cursor.line()}: module {module.name} defined twice")
                modules[module.name] = module
                continue
            if first == "endmodule":
                if module is None:
                    raise NetlistError(f"line {cursor.line()}: endmodule without module")
                module = None
                continue
            if module is None:
                raise NetlistError(f"line {cursor.line()}: {first!r} outside a module")
            if first in DECLARATIONS:
                parse_declaration(cursor, module)
            elif first == "assign":
                parse_assign(cursor, module)
            elif cursor.kind() in ("name", "escaped"):
                parse_instance(cursor, module)
            else:
                raise NetlistError(f"line {cursor.line()}: statement not understood")
            if not cursor.done():
                raise NetlistError(f"line {cursor.line()}: unexpected {cursor.peek()!r}")
        except (ValueError, IndexError):
            raise NetlistError(f"line {cursor.line()}: statement not understood")
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    if not modules:
        raise NetlistError("no module")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name}")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} modules are never instantiated: give the top")
    return tops[0]


def cell_counts(modules, top):
    memo = {}

    def count(module, stack):
        if module.name in memo:
            return memo[module.name]
        if module.name in stack:
            raise NetlistError(f"module {module.name} instantiates itself")
        totals = {}
        for instance in module.instances:
            child = modules.get(instance.cell)
            inner = count(child, stack | {module.name}) if child else {instance.cell: 1}
            for cell, number in inner.items():
                totals[cell] = totals.get(cell, 0) + number
        memo[module.name] = totals
        return totals

    return count(top, frozenset())


def read_def_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise NetlistError("no COMPONENTS section")
    counts = {}
    seen = 0
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"component entry not understood: {' '.join(words[:6])}")
        counts[words[2]] = counts.get(words[2], 0) + 1
        seen += 1
    declared = int(section.group(1))
    if seen != declared:
        raise NetlistError(f"COMPONENTS declares {declared} entries, {seen} read")
    return counts
