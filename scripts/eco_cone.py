#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated with the same random words on every register output
and input port. A register whose data input differs takes the new netlist's cone
of that input, cut wherever a new net equals an existing one, and the gates that
lose their last load are swept. The patch is written as Tcl lists for the layout.
"""

import argparse
import fnmatch
import random
import re
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import netlist  # noqa: E402

# 64 blocks of 1,024 patterns; in each block every source is fair or leans to 0 or 1,
# so that wide decodes (a counter at one value, say) are still met
BLOCK = 1024
BLOCKS = 64
WORD = BLOCK * BLOCKS
MASK = (1 << WORD) - 1


class PatchError(Exception):
    pass


# cell functions from Liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"^\s*direction\s*:\s*(\w+)", pin_body, re.M)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise PatchError("unbalanced Liberty group")


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text):
    # Liberty precedence: ' and ! first, then ^, then & (or juxtaposition), then |
    tokens = []
    for name, const, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("pin", name))
        elif const:
            tokens.append(("const", const))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            operand = primary()
            result = ("not", operand)
        elif kind == "op" and value == "(":
            result = expression()
            if take() != ("op", ")"):
                raise PatchError(f"function {text!r}: ) expected")
        elif kind in ("pin", "const"):
            result = (kind, value)
        else:
            raise PatchError(f"function {text!r} not understood")
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    def xor_term():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = ("xor", result, primary())
        return result

    def and_term():
        result = xor_term()
        while True:
            kind, value = peek()
            if kind == "op" and value in ("&", "*"):
                take()
                result = ("and", result, xor_term())
            elif kind in ("pin", "const") or (kind == "op" and value in ("!", "(")):
                result = ("and", result, xor_term())
            else:
                return result

    def expression():
        result = and_term()
        while peek()[0] == "op" and peek()[1] in ("|", "+"):
            take()
            result = ("or", result, and_term())
        return result

    tree = expression()
    if position[0] != len(tokens):
        raise PatchError(f"function {text!r}: trailing tokens")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] == "1" else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# flat netlists

class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # constants and ports name the joined net
        if b.startswith("'") or b.startswith("port:"):
            a, b = b, a
        self.parent[b] = a


def expression_bits(expression, module, prefix):
    kind = expression[0]
    if kind == "const":
        match = re.fullmatch(r"(\d*)\s*'[sS]?([bBhHdD])\s*([0-9a-fA-FxXzZ_]+)", expression[1])
        if not match:
            return ["'0"] if expression[1] == "0" else ["'1"]
        width = int(match.group(1) or 32)
        value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
        return ["'1" if value >> bit & 1 else "'0" for bit in reversed(range(width))]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expression_bits(part, module, prefix))
        return bits
    name = expression[1]
    if kind == "bit":
        return [net_name(prefix, f"{name}[{expression[2]}]")]
    if kind == "slice":
        step = -1 if expression[2] >= expression[3] else 1
        return [net_name(prefix, f"{name}[{bit}]") for bit in range(expression[2], expression[3] + step, step)]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [net_name(prefix, f"{name}[{bit}]") for bit in range(high, low + step, step)]
    return [net_name(prefix, name)]


def net_name(prefix, name):
    return prefix + name


def flatten(modules, top, library):
    flat = Flat()
    for port in top.ports:
        for bit in expression_bits(("net", port), top, ""):
            flat.join("port:" + bit, bit)

    def expand(module, prefix):
        for left, right, _ in module.assigns:
            for a, b in zip(expression_bits(left, module, prefix), expression_bits(right, module, prefix)):
                flat.join(a, b)
        for instance in module.instances:
            path = prefix + instance.name
            child = modules.get(instance.cell)
            if child is not None:
                inner = path + "/"
                for pin, expression in instance.connections.items():
                    if expression is None:
                        continue
                    if isinstance(pin, int):
                        pin = child.ports[pin]
                    outer_bits = expression_bits(expression, module, prefix)
                    inner_bits = expression_bits(("net", pin), child, inner)
                    if len(outer_bits) != len(inner_bits):
                        raise PatchError(f"{path}.{pin}: {len(outer_bits)} bits for {len(inner_bits)}")
                    for a, b in zip(outer_bits, inner_bits):
                        flat.join(a, b)
                expand(child, inner)
                continue
            if instance.cell not in library:
                raise PatchError(f"{path}: cell {instance.cell} has no Liberty model")
            pins = {}
            for pin, expression in instance.connections.items():
                if expression is None:
                    continue
                bits = expression_bits(expression, module, prefix)
                if len(bits) != 1:
                    raise PatchError(f"{path}.{pin}: {len(bits)} bits on a cell pin")
                pins[pin] = bits[0]
            flat.cells[path] = (instance.cell, pins)

    expand(top, "")
    cells = {}
    for path, (master, pins) in flat.cells.items():
        cells[path] = (master, {pin: flat.find(net) for pin, net in pins.items()})
    ports = {bit: flat.find("port:" + bit) for port in top.ports for bit in expression_bits(("net", port), top, "")}
    directions = {}
    for port in top.ports:
        for bit in expression_bits(("net", port), top, ""):
            directions[bit] = top.directions.get(port)
    return cells, ports, directions


class Design:
    def __init__(self, path, top, library):
        modules = netlist.read_verilog(path)
        self.cells, self.ports, self.directions = flatten(modules, netlist.top_module(modules, top), library)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = library[master]["pins"].get(pin, (None, None))[0]
                if direction is None:
                    raise PatchError(f"{name}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return self.library[self.cells[name][0]]["sequential"]

    def simulate(self, sources):
        values = {"'0": 0, "'1": MASK}
        for bit, net in self.ports.items():
            if self.directions[bit] == "input":
                values[net] = sources("port", bit)
        for name, (master, pins) in self.cells.items():
            if self.library[master]["sequential"]:
                for pin, net in pins.items():
                    if self.library[master]["pins"][pin][0] == "output":
                        values[net] = sources(name, pin)
        state = {}

        def value(net):
            if net in values:
                return values[net]
            if net not in self.driver:
                raise PatchError(f"net {net} has no driver")
            if state.get(net) == "busy":
                raise PatchError(f"combinational loop through {net}")
            state[net] = "busy"
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            function = self.library[master]["pins"][pin][1]
            if function is None:
                raise PatchError(f"{name}.{pin}: no function")
            tree = compiled(function)
            inputs = {}
            for leaf in leaves(tree):
                if leaf not in pins:
                    raise PatchError(f"{name}.{leaf} is not connected")
                inputs[leaf] = value(pins[leaf])
            values[net] = evaluate(tree, inputs)
            return values[net]

        self.value = value
        return value


COMPILED = {}


def compiled(function):
    if function not in COMPILED:
        COMPILED[function] = compile_function(function)
    return COMPILED[function]


def leaves(tree):
    if tree[0] == "pin":
        yield tree[1]
    elif tree[0] in ("not", "and", "or", "xor"):
        for branch in tree[1:]:
            yield from leaves(branch)


def data_pin(master):
    # the functional data input of a register; a scan flop's D with its enable off
    return "D"


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="the routed netlist")
    parser.add_argument("--new", required=True, help="the netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="outputs that the layout adds or rewires, such as scan outputs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    old = Design(args.old, args.top, library)
    new = Design(args.new, args.top, library)

    generator = random.Random(args.seed)
    words = {}

    def sources(name, pin):
        key = (name, pin)
        if key not in words:
            word = 0
            for block in range(BLOCKS):
                a, b, c = (generator.getrandbits(BLOCK) for _ in range(3))
                lean = generator.randrange(3)
                bits = a if lean == 0 else (a & b & c) if lean == 1 else (a | b | c)
                word |= bits << (block * BLOCK)
            words[key] = word
        return words[key]

    old_value = old.simulate(sources)
    new_value = new.simulate(sources)

    # the registers of both netlists pair by name
    old_registers = {name for name in old.cells if old.sequential(name)}
    new_registers = {name for name in new.cells if new.sequential(name)}
    only_new = sorted(new_registers - old_registers)
    if only_new:
        raise PatchError(f"{len(only_new)} registers of the new netlist are not in the layout: {only_new[:5]}")

    changed = []
    for name in sorted(new_registers):
        old_master, old_pins = old.cells[name]
        new_master, new_pins = new.cells[name]
        for pin, new_net in new_pins.items():
            if library[new_master]["pins"][pin][0] != "input" or pin in ("CLK", "CLKN"):
                continue
            old_pin = pin
            if old_pin not in old_pins:
                raise PatchError(f"{name}: pin {pin} is not on the layout's {old_master}")
            if old_value(old_pins[old_pin]) != new_value(new_net):
                changed.append((name, old_pin, new_net))

    for bit, net in new.ports.items():
        if any(fnmatch.fnmatchcase(bit, pattern) for pattern in args.inserted):
            continue
        if new.directions[bit] == "output" and new_value(net) != old_value(old.ports[bit]):
            raise PatchError(f"output {bit} changes: only register inputs are patched")

    # existing nets by value, inverted values kept apart
    existing = {}
    for net in list(old.driver) + [net for bit, net in old.ports.items() if old.directions[bit] == "input"]:
        try:
            word = old_value(net)
        except PatchError:
            continue
        existing.setdefault(word, net)
    existing.setdefault(0, "'0")
    existing.setdefault(MASK, "'1")

    new_cells = {}
    new_nets = {}
    connections = []

    def need(net):
        word = new_value(net)
        if word in existing and not existing[word].startswith("'"):
            return existing[word]
        if net in new_nets:
            return new_nets[net]
        if net not in new.driver:
            raise PatchError(f"new net {net} has neither a driver nor an equal net in the layout")
        name, pin = new.driver[net]
        if new.sequential(name):
            raise PatchError(f"new register output {name}.{pin} has no equal in the layout")
        master, pins = new.cells[name]
        cell = f"{args.prefix}{len(new_cells)}"
        new_cells[name] = (cell, master)
        target = f"{args.prefix}net_{len(new_nets)}"
        new_nets[net] = target
        connections.append((cell, pin, target))
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            if library[master]["pins"][input_pin][0] != "input":
                raise PatchError(f"{name}: second output {input_pin}")
            source = need(input_net)
            if source.startswith("'"):
                raise PatchError(f"{name}.{input_pin} needs a constant")
            connections.append((cell, input_pin, source))
        return target

    rewired = []
    for register, pin, net in changed:
        source = need(net)
        if source.startswith("'"):
            raise PatchError(f"{register}.{pin} becomes a constant")
        rewired.append((register, pin, old.cells[register][1][pin], source))
        connections.append((register, pin, source))

    # gates left without a load
    removed_loads = {(register, pin) for register, pin, _, _ in rewired}
    added_loads = {}
    for cell, pin, net in connections:
        added_loads.setdefault(net, 0)
        added_loads[net] += 1
    port_nets = set(old.ports.values())
    swept = []
    swept_set = set()
    queue = [old_net for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if net in port_nets or net not in old.driver or added_loads.get(net):
            continue
        loads = [load for load in old.loads.get(net, []) if load not in removed_loads and load[0] not in swept_set]
        if loads:
            continue
        name, _ = old.driver[net]
        if name in swept_set or old.sequential(name):
            continue
        master, pins = old.cells[name]
        outputs = [n for p, n in pins.items() if library[master]["pins"][p][0] == "output"]
        if any(n != net and ([l for l in old.loads.get(n, []) if l[0] not in swept_set] or n in port_nets)
               for n in outputs):
            continue
        swept.append(name)
        swept_set.add(name)
        for p, n in pins.items():
            if library[master]["pins"][p][0] == "input":
                queue.append(n)

    with open(args.tcl, "w") as handle:
        handle.write(f"# written by scripts/eco_cone.py from {args.old} and {args.new}\n")
        handle.write("set eco_cells {\n")
        for source, (cell, master) in new_cells.items():
            handle.write(f"  {{{cell} {master}}}\n")
        handle.write("}\nset eco_nets {\n")
        for target in new_nets.values():
            handle.write(f"  {target}\n")
        handle.write("}\nset eco_connections {\n")
        for cell, pin, net in connections:
            handle.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        handle.write("}\nset eco_swept {\n")
        for name in swept:
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers compared: {len(new_registers)}, changed inputs: {len(changed)}\n")
        for register, pin, old_net, source in rewired:
            handle.write(f"changed: {register}/{pin} from {old_net} to {source}\n")
        handle.write(f"cells added: {len(new_cells)}\n")
        for source, (cell, master) in new_cells.items():
            handle.write(f"added: {cell} {master} (from {source})\n")
        handle.write(f"cells swept: {len(swept)}\n")
        for name in swept:
            handle.write(f"swept: {name} {old.cells[name][0]}\n")
    print(f"eco cone: {len(changed)} register inputs changed, {len(new_cells)} cells added, {len(swept)} swept")


def run():
    try:
        main()
    except (PatchError, netlist.NetlistError) as error:
        print(f"eco cone: {error}", file=sys.stderr)
        run.status = 1


if __name__ == "__main__":
    # the cones are walked by recursion, which needs a deep stack
    run.status = 0
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(run.status)
