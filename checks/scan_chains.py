import argparse
import fnmatch
import re
import sys

from netlist import NetlistError, read_verilog, top_module

CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")

# pins of the cells a chain passes through
INPUT_PINS = {"scan": "SI", "latch": "D", "buffer": "A", "inverter": "A"}
OUTPUT_PINS = {"scan": "QN", "latch": "Q", "buffer": "Y", "inverter": "Y"}


def kind_of(cell):
    match = CELL.match(cell)
    if not match:
        return None
    base = match.group("base")
    if SCAN_FLOP.match(base):
        return "scan"
    if FLOP.match(base):
        return "flop"
    if LATCH.match(base):
        return "latch"
    if BUFFER.match(base):
        return "buffer"
    if INVERTER.match(base):
        return "inverter"
    return "logic"


class Nets:

    def __init__(self):
        self.parent = []
        self.names = {}

    def node(self, key):
        if key not in self.names:
            self.names[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.names[key]

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def bits_of(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expression_bits(module, expression, path, nets, constants):
    kind = expression[0]
    if kind == "net":
        return [nets.node((path, bit)) for bit in bits_of(module, expression[1])]
    if kind == "bit":
        return [nets.node((path, f"{expression[1]}[{expression[2]}]"))]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [nets.node((path, f"{name}[{index}]")) for index in range(high, low + step, step)]
    if kind == "concat":
        return [node for part in expression[1] for node in expression_bits(module, part, path, nets, constants)]
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBhH])\s*([0-9a-fA-FxXzZ_]+)", expression[1])
    if not match:
        raise NetlistError(f"constant {expression[1]} not understood")
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    if match.group(2) in "bB":
        value = digits
    else:
        value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    value = value.rjust(width, "0")[-width:]
    nodes = []
    for digit in value:
        constants.append(digit)
        nodes.append(nets.node(("const", len(constants))))
    return nodes


def flatten(modules, top):
    nets = Nets()
    constants = []
    cells = []

    def visit(module, path):
        for left, right, line in module.assigns:
            left_bits = expression_bits(module, left, path, nets, constants)
            right_bits = expression_bits(module, right, path, nets, constants)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name} line {line}: assignment of unequal widths")
            for first, second in zip(left_bits, right_bits):
                nets.join(first, second)
        for instance in module.instances:
            name = f"{path}{instance.name}"
            child = modules.get(instance.cell)
            if child is None:
                pins = {}
                for pin, expression in instance.connections.items():
                    if not isinstance(pin, str):
                        raise NetlistError(f"{name}: connections by position")
                    if expression is None:
                        continue
                    bits = expression_bits(module, expression, path, nets, constants)
                    if len(bits) != 1:
                        raise NetlistError(f"{name}: pin {pin} gets {len(bits)} bits")
                    pins[pin] = bits[0]
                cells.append((name, instance.cell, pins))
                continue
            inner = f"{name}/"
            for pin, expression in instance.connections.items():
                if not isinstance(pin, str):
                    raise NetlistError(f"{name}: connections by position")
                if pin not in child.directions:
                    raise NetlistError(f"{name}: {child.name} has no port {pin}")
                if expression is None:
                    continue
                outer_bits = expression_bits(module, expression, path, nets, constants)
                inner_bits = [nets.node((inner, bit)) for bit in bits_of(child, pin)]
                if len(outer_bits) != len(inner_bits):
                    raise NetlistError(f"{name}: port {pin} has {len(inner_bits)} bits, its connection {len(outer_bits)}")
                for first, second in zip(outer_bits, inner_bits):
                    nets.join(first, second)
            visit(child, inner)

    ports = {}
    for port in top.ports:
        for bit in bits_of(top, port):
            ports[bit] = nets.node(("", bit))
    visit(top, "")
    return nets, cells, ports


def trace(nets, cells, ports, chains, scan_in, scan_out):
    loads = {}
    for name, cell, pins in cells:
        kind = kind_of(cell)
        if kind in INPUT_PINS and INPUT_PINS[kind] in pins:
            loads.setdefault(nets.find(pins[INPUT_PINS[kind]]), []).append((name, kind, pins))
    outputs = {}
    for bit, node in ports.items():
        if bit.startswith(f"{scan_out}["):
            outputs.setdefault(nets.find(node), []).append(bit)

    # the next element of a chain from a net, through buffers and inverters
    def successors(node):
        found = []
        stack = [(nets.find(node), 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in outputs.get(net, []):
                found.append(("out", bit, None, inversions))
            for name, kind, pins in loads.get(net, []):
                if kind in ("buffer", "inverter"):
                    if OUTPUT_PINS[kind] in pins:
                        stack.append((nets.find(pins[OUTPUT_PINS[kind]]), inversions + (kind == "inverter")))
                else:
                    found.append((kind, name, pins, inversions))
        return found

    results = []
    chained = set()
    for chain in range(chains):
        start = f"{scan_in}[{chain}]"
        if start not in ports:
            raise NetlistError(f"no port {start}")
        node = ports[start]
        flops = []
        latches = 0
        inversions = 0
        while True:
            found = successors(node)
            if not found:
                where = f"after {flops[-1]}" if flops else f"at {start}"
                raise NetlistError(f"chain {chain} ends {where} without reaching {scan_out}[{chain}]")
            if len(found) > 1:
                names = ", ".join(entry[1] for entry in found[:4])
                raise NetlistError(f"chain {chain} forks after {len(flops)} flops into {names}")
            kind, name, pins, path_inversions = found[0]
            inversions += path_inversions
            if kind == "out":
                if name != f"{scan_out}[{chain}]":
                    raise NetlistError(f"chain {chain} comes out at {name}")
                break
            if name in chained:
                raise NetlistError(f"chain {chain} passes {name} twice or shares it with another chain")
            chained.add(name)
            output = OUTPUT_PINS[kind]
            if output not in pins:
                raise NetlistError(f"chain {chain}: {name} has no {output} connected")
            if kind == "scan":
                flops.append(name)
                inversions += 1
            else:
                latches += 1
            node = pins[output]
        results.append((len(flops), latches, inversions % 2))
    return results, chained


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", help="the top's netlist and those of the blocks that it instantiates")
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--ports", nargs=2, default=["w_scan_in", "e_scan_out"], metavar=("IN", "OUT"),
                        help="scan input and output ports of the top")
    parser.add_argument("--unchained", action="append", default=[],
                        help="glob of instance paths of flops that stay off the chains")
    parser.add_argument("--plusargs", help="file for the chain lengths and polarities")
    args = parser.parse_args()

    try:
        modules = {}
        for netlist in args.netlists:
            for name, module in read_verilog(netlist).items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
        nets, cells, ports = flatten(modules, top_module(modules, args.top))
        results, chained = trace(nets, cells, ports, args.chains, *args.ports)
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL {' '.join(args.netlists)}: {error}")
        return 1

    # every flop on a chain, but those the list leaves out
    flops = [name for name, cell, pins in cells if kind_of(cell) in ("scan", "flop")]
    left_out = [name for name in flops
                if name not in chained and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unchained)]
    missing = [name for name in flops if name not in chained and name not in left_out]
    for chain, (length, latches, inverted) in enumerate(results):
        polarity = "inverted" if inverted else "true"
        print(f"chain {chain}: {length} flops and {latches} latches, output {polarity}")
    print(f"{len(flops)} flops, {len(flops) - len(missing) - len(left_out)} on chains, {len(left_out)} left out by the list")
    if missing:
        print(f"SCAN FAIL {len(missing)} flops are on no chain, first {', '.join(missing[:5])}")
        return 1
    if not flops:
        print("SCAN FAIL no flop in the netlist")
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain, (length, latches, inverted) in enumerate(results):
                handle.write(f"+length{chain}={length} +inverted{chain}={inverted}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
