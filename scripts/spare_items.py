import os
import re

# numpy's BLAS would start a thread a core when loaded, and the sums here need none
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy  # noqa: E402

SPARE_NAME = re.compile(r"spare_([a-z]\d\d)_(\w+)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
FAULT_LIMIT = 5


def read_lef_pins(paths):
    pins = {}
    sites = {}
    macro = pin = site = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del pins[macro][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
                    elif site and words[1] == site:
                        site = None
    return pins, sites


class Cell:
    def __init__(self, master, status, location, orientation, size):
        self.master = master
        self.status = status
        self.location = location
        self.orientation = orientation
        width, height = size
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.size = (width, height)

    def box(self):
        x, y = self.location
        return (x, y, x + self.size[0], y + self.size[1])


class Layout:
    def __init__(self, sections, dbu, die, rows, masters, pins, sites):
        self.dbu = dbu
        self.die = die
        self.rows = rows
        self.masters = masters
        self.pins = pins
        self.sites = sites
        self.components = {}
        for words in sections.get("COMPONENTS", []):
            status = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            location = None
            orientation = "N"
            if status != "UNPLACED":
                index = words.index(status)
                location = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
                orientation = words[index + 5] if words[index + 5] in ORIENTATIONS else "N"
            size = masters.get(words[2], {"size": (0.0, 0.0)})["size"]
            self.components[words[1]] = Cell(words[2], status, location, orientation, size)

        # connections are read up to the first option, since the routing after it holds ( x y ) points
        self.net_pins = {}
        self.cell_nets = {}
        for words in sections.get("NETS", []):
            net = words[1]
            end = words.index("+") if "+" in words else len(words)
            connections = self.net_pins.setdefault(net, [])
            k = 2
            while k + 3 <= end and words[k] == "(" and words[k + 3] == ")":
                cell, pin = words[k + 1], words[k + 2]
                connections.append((cell, pin))
                self.cell_nets[(cell, pin)] = net
                k += 4

    def master(self, cell):
        return self.components[cell].master if cell in self.components else ""

    def direction(self, cell, pin):
        return self.pins.get(self.master(cell), {}).get(pin)

    # loads of a net, seen through the buffers and inverters that repair adds
    def reached(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for cell, pin in self.net_pins.get(current, []):
                if pin == "A" and self.master(cell).startswith(("BUF", "HB", "INV", "CKINVDC")):
                    pending.append(self.cell_nets.get((cell, "Y")))
                else:
                    found.append((cell, pin))
        return found

    # the port that a net hangs from through buffers, or what stops the search
    def source_port(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            connections = self.net_pins.get(net, [])
            ports = [pin for cell, pin in connections if cell == "PIN"]
            if ports:
                return ports[0], None
            drivers = [(c, p) for c, p in connections if c != "PIN" and self.direction(c, p) == "OUTPUT"]
            if len(drivers) != 1:
                return None, f"net {net} with {len(drivers)} drivers"
            cell = drivers[0][0]
            master = self.master(cell)
            if not master.startswith(("BUF", "HB")):
                return None, f"{cell} ({master})"
            net = self.cell_nets.get((cell, "A"))
        return None, "a net without a driver"

    def site_centres(self, excluded=()):
        for row in self.rows:
            site = self.sites.get(row[2])
            if site is None:
                raise ValueError(f"row {row[1]} has site {row[2]}, which no LEF defines")
            x0, y0 = float(row[3]) / self.dbu, float(row[4]) / self.dbu
            across = int(row[row.index("DO") + 1])
            up = int(row[row.index("BY") + 1])
            step = row.index("STEP")
            step_x, step_y = float(row[step + 1]) / self.dbu, float(row[step + 2]) / self.dbu
            xs = (x0 + site[0] / 2 + step_x * numpy.arange(across))[None, :].repeat(up, 0).ravel()
            ys = (y0 + site[1] / 2 + step_y * numpy.arange(up))[:, None].repeat(across, 1).ravel()
            keep = numpy.ones(xs.shape, dtype=bool)
            for box in excluded:
                keep &= ~((xs > box[0]) & (xs < box[2]) & (ys > box[1]) & (ys < box[3]))
            if keep.any():
                yield xs[keep], ys[keep], site[0] * site[1]


# instance names of a list of used spares, one a line, with # comment lines
def read_used(path):
    names = []
    with open(path) as listing:
        for line in listing:
            text = line.strip()
            if text and not text.startswith("#"):
                names.extend(text.split())
    return names


def pairs(tcl, value):
    items = tcl.splitlist(value)
    return list(zip(items[0::2], items[1::2]))


class SpareRules:
    def __init__(self, tcl, level):
        setting = tcl.getvar
        split = tcl.splitlist
        suffix = f"_ASAP7_75t_{setting('spare_flavour')}"
        self.level = level
        self.gates = {}
        for function, spec in pairs(tcl, setting("spare_gates")):
            master, tie = split(spec)
            self.gates[function] = (master + suffix, tie)
        self.ties = {function: master + suffix for function, master in pairs(tcl, setting("spare_ties"))}
        self.tie_of_level = {}
        for function, master in self.ties.items():
            self.tie_of_level["high" if master.startswith("TIEHI") else "low"] = function
        function, master = split(setting("spare_scan_flop"))
        self.scan_flop = (function, master + suffix)
        self.reset_flops = {function: master + suffix for function, master in pairs(tcl, setting("spare_reset_flops"))}
        self.max_distance = float(setting("spare_max_distance"))

        # group name -> strip, index, functions with their masters, flip-flop clock
        self.groups = {}
        self.strips = []
        common = {function: master for function, (master, _) in self.gates.items()}
        common.update(self.ties)
        if level == "tile":
            self.columns, self.grid_rows = (int(n) for n in split(setting("spare_grid")))
            for index in range(self.columns * self.grid_rows):
                functions = dict(common)
                functions[self.scan_flop[0]] = self.scan_flop[1]
                self.groups[f"g{index:02d}"] = {"strip": "grid", "index": index, "functions": functions,
                                                "clock": "clk"}
        else:
            for strip, spec in pairs(tcl, setting("spare_strips")):
                prefix, count, clock, flops, reset = split(spec)
                flops = [int(n) for n in split(flops)]
                reset = int(reset) if reset else None
                self.strips.append({"name": strip, "prefix": prefix, "count": int(count), "clock": clock,
                                    "flops": flops, "reset": reset})
                for index in range(int(count)):
                    functions = dict(common)
                    if flops and flops[0] <= index <= flops[1]:
                        functions[self.scan_flop[0]] = self.scan_flop[1]
                    if index == reset:
                        functions.update(self.reset_flops)
                    self.groups[f"{prefix}{index:02d}"] = {"strip": strip, "index": index, "functions": functions,
                                                           "clock": clock or None}


def group_range(names):
    return f"{names[0]}..{names[-1]}" if len(names) > 1 else names[0]


class SpareCheck:
    def __init__(self, rules, layout, good, miss, quote, used=()):
        self.rules = rules
        self.layout = layout
        self.good = good
        self.miss = miss
        self.quote = quote
        self.used = set(used)
        self.used_groups = {match.group(1) for match in map(SPARE_NAME.fullmatch, self.used) if match}
        self.found = {}
        self.strays = []
        for name in layout.components:
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.fullmatch(name)
            if match is None:
                self.strays.append(name)
            else:
                self.found.setdefault(match.group(1), {})[match.group(2)] = name

    def judge(self, label, faults, text):
        if not faults:
            self.good(f"{label}: {text}")
            return
        for fault in faults[:FAULT_LIMIT]:
            self.miss(f"{label}: {fault}")
        if len(faults) > FAULT_LIMIT:
            self.miss(f"{label}: {len(faults) - FAULT_LIMIT} more faults of this kind")

    def cells(self, functions=None):
        for group, members in sorted(self.found.items()):
            for function, cell in sorted(members.items()):
                if functions is None or function in functions:
                    yield group, function, cell

    def centres(self):
        centres = {}
        for group, members in self.found.items():
            boxes = [self.layout.components[c].box() for c in members.values()
                     if self.layout.components[c].location is not None]
            if boxes:
                centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        return centres

    # groups, functions and masters
    def check_groups(self):
        rules = self.rules
        faults = [f"{name} is not named spare_<group>_<function>" for name in sorted(self.strays)]
        expected = sorted(rules.groups)
        present = [g for g in expected if g in self.found]
        if not present:
            if rules.strips:
                ranges = ", ".join(group_range([f"{strip['prefix']}{k:02d}" for k in range(strip["count"])])
                                   for strip in rules.strips)
            else:
                ranges = group_range(expected)
            faults.insert(0, f"the layout holds none of the {len(expected)} groups {ranges}")
        else:
            missing = [g for g in expected if g not in self.found]
            if missing:
                faults.append(f"{len(missing)} of the {len(expected)} groups are missing, first {missing[0]}")
        for group in sorted(set(self.found) - set(rules.groups)):
            faults.append(f"group {group} is in no plan")
        for group in present:
            plan = rules.groups[group]["functions"]
            members = self.found[group]
            for function in sorted(set(plan) - set(members)):
                faults.append(f"group {group} lacks {function}")
            for function in sorted(set(members) - set(plan)):
                faults.append(f"{members[function]} is a function that group {group} does not plan")
            for function in sorted(set(plan) & set(members)):
                master = self.layout.master(members[function])
                if master != plan[function]:
                    faults.append(f"{members[function]} is {master}, planned {plan[function]}")
        if rules.level == "tile":
            text = (f"{len(expected)} groups {group_range(expected)}, each with {len(rules.gates)} gates, "
                    f"{len(rules.ties)} ties and {rules.scan_flop[0]}, masters as planned")
            self.judge("spare groups", faults, text)
            return
        self.judge("spare groups", faults, f"{len(expected)} groups, each with its planned functions and masters")
        for strip in rules.strips:
            names = [f"{strip['prefix']}{k:02d}" for k in range(strip["count"])]
            kinds = []
            for function in [rules.scan_flop[0]] + sorted(rules.reset_flops):
                holding = [g for g in names if function in self.found.get(g, {})]
                planned = [g for g in names if function in rules.groups[g]["functions"]]
                if holding != planned:
                    kinds.append(f"{function} in {len(holding)} groups, planned in {len(planned)}"
                                 f"{' (' + group_range(planned) + ')' if planned else ''}")
            complete = [g for g in names if set(self.found.get(g, {})) >= set(rules.groups[g]["functions"])]
            if len(complete) != len(names):
                kinds.insert(0, f"{len(complete)} of {len(names)} groups hold their planned functions")
            flops = strip["flops"]
            text = f"{len(names)} groups {group_range(names)}, "
            text += (f"sdff in {group_range(names[flops[0]:flops[1] + 1])} on {strip['clock']}"
                     if flops else "gates and ties only")
            if strip["reset"] is not None:
                text += f", {' and '.join(sorted(rules.reset_flops))} in {names[strip['reset']]}"
            self.judge(f"spare strip {strip['name']}", kinds, text)

    # places of the groups
    def check_places(self, tile_boxes=()):
        rules = self.rules
        layout = self.layout
        centres = self.centres()
        faults = []
        if not centres:
            self.judge("spare places", ["no placed spare group"], "")
            return
        if rules.level == "tile":
            die = layout.die
            width = die[2] - die[0]
            height = die[3] - die[1]
            for group, (x, y) in sorted(centres.items()):
                if group not in rules.groups:
                    continue
                column = min(int((x - die[0]) / (width / rules.columns)), rules.columns - 1)
                row = min(int((y - die[1]) / (height / rules.grid_rows)), rules.grid_rows - 1)
                cell = f"g{row * rules.columns + column:02d}"
                if cell != group:
                    faults.append(f"group {group} has its centre at ({x:.3f}, {y:.3f}), in the grid cell of {cell}")
            self.judge("spare places", faults, f"each group's centre in its own cell of the "
                                               f"{rules.columns} x {rules.grid_rows} grid")
            return
        if not tile_boxes:
            self.judge("spare places", ["the layout holds no tile to find the strips by"], "")
            return
        west = min(b[0] for b in tile_boxes)
        east = max(b[2] for b in tile_boxes)
        bottoms = sorted({b[1] for b in tile_boxes})
        tops = sorted({b[3] for b in tile_boxes})
        inside = {
            "west": lambda x, y: x < west,
            "east": lambda x, y: x > east,
            "north": lambda x, y: west < x < east and y > tops[-1],
            "channel": lambda x, y: west < x < east and tops[0] < y < bottoms[-1],
        }
        for strip in rules.strips:
            test = inside.get(strip["name"])
            if test is None:
                faults.append(f"strip {strip['name']} has no place that the check knows")
                continue
            axis = 1 if strip["name"] in ("west", "east") else 0
            previous = None
            for k in range(strip["count"]):
                group = f"{strip['prefix']}{k:02d}"
                if group not in centres:
                    continue
                x, y = centres[group]
                if not test(x, y):
                    faults.append(f"group {group} at ({x:.3f}, {y:.3f}) is outside the {strip['name']} strip")
                if previous and centres[group][axis] <= centres[previous][axis]:
                    order = "south to north" if axis else "west to east"
                    faults.append(f"group {group} does not follow {previous} {order}")
                previous = group
        self.judge("spare places", faults, "each group in its strip, in order along it")

    # distance from the sites to the nearest group
    def check_distance(self, excluded=()):
        centres = self.centres()
        if not centres:
            self.judge("spare distance", ["no placed spare group to measure from"], "")
            return
        names = sorted(centres)
        group_x = numpy.array([centres[g][0] for g in names])
        group_y = numpy.array([centres[g][1] for g in names])
        worst = (-1.0, 0.0, 0.0, "")
        sites = 0
        for xs, ys, _ in self.layout.site_centres(excluded):
            sites += len(xs)
            distance = numpy.abs(xs[:, None] - group_x[None, :]) + numpy.abs(ys[:, None] - group_y[None, :])
            nearest = distance.argmin(1)
            least = distance[numpy.arange(len(xs)), nearest]
            k = int(least.argmax())
            if least[k] > worst[0]:
                worst = (float(least[k]), float(xs[k]), float(ys[k]), names[nearest[k]])
        if sites == 0:
            self.judge("spare distance", ["the layout has no core sites to measure"], "")
            return
        limit = self.rules.max_distance
        text = (f"largest {worst[0]:.3f} um from the site at ({worst[1]:.3f}, {worst[2]:.3f}) to its nearest "
                f"group {worst[3]}, over {sites} sites, limit {limit:.1f} um")
        faults = [text.replace("largest", "the largest distance is", 1)] if worst[0] > limit else []
        self.judge("spare distance", faults, text)

    # inputs on the group's ties, the flip-flops on scan_en and their clock
    def check_inputs(self, clock_of):
        rules = self.rules
        layout = self.layout
        faults = []
        checked = 0

        def tie_net(group, level):
            function = rules.tie_of_level[level]
            cell = self.found[group].get(function)
            if cell is None:
                return None, f"group {group} has no {function}"
            outputs = [p for p, d in layout.pins.get(layout.master(cell), {}).items() if d == "OUTPUT"]
            net = layout.cell_nets.get((cell, outputs[0])) if outputs else None
            if net is None:
                return None, f"{cell} drives no net"
            return net, None

        def on_tie(group, cell, pin, level):
            net, fault = tie_net(group, level)
            if fault:
                return fault
            actual = layout.cell_nets.get((cell, pin))
            if actual != net:
                where = f"on net {actual}" if actual else "on no net"
                return f"{cell} {pin} is {where}, not on the {rules.tie_of_level[level]} net {net} of {group}"
            return None

        def on_port(cell, pin, port):
            if port is None:
                return f"{cell} {pin} stands in a strip that plans no clock"
            net = layout.cell_nets.get((cell, pin))
            if net is None:
                return f"{cell} {pin} is on no net, planned on {port}"
            found, stop = layout.source_port(net)
            if found != port:
                return f"{cell} {pin} hangs from {f'port {found}' if found else stop}, not from port {port}"
            return None

        scan_function = rules.scan_flop[0]
        reset_functions = set(rules.reset_flops)
        for group, function, cell in self.cells():
            if function in rules.ties or cell in self.used:
                continue
            master = layout.master(cell)
            inputs = [p for p, d in layout.pins.get(master, {}).items() if d == "INPUT"]
            if not inputs:
                faults.append(f"{cell} has master {master}, whose pins no LEF gives")
                continue
            for pin in inputs:
                fault = None
                if function in rules.gates:
                    fault = on_tie(group, cell, pin, rules.gates[function][1])
                elif function == scan_function:
                    if pin == "D":
                        fault = on_tie(group, cell, pin, "low")
                    elif pin == "SE":
                        fault = on_port(cell, pin, "scan_en")
                    elif pin == "CLK":
                        fault = on_port(cell, pin, clock_of(group))
                    elif pin == "SI":
                        continue
                    else:
                        fault = f"{cell} {pin} is a pin that no plan names"
                elif function in reset_functions:
                    if pin == "D":
                        fault = on_tie(group, cell, pin, "low")
                    elif pin in ("SETN", "RESETN"):
                        fault = on_tie(group, cell, pin, "high")
                    elif pin == "CLK":
                        fault = on_port(cell, pin, clock_of(group))
                    else:
                        fault = f"{cell} {pin} is a pin that no plan names"
                else:
                    continue
                checked += 1
                if fault:
                    faults.append(fault)
        if checked == 0:
            faults.insert(0, "no spare input to check")
        self.judge("spare inputs", faults, f"{checked} pins on their group's ties, the flip-flops' SE on scan_en "
                                           f"and CLK on their clock")

    # open outputs and ties that reach only spares
    def check_outputs(self):
        rules = self.rules
        layout = self.layout
        open_faults = []
        tie_faults = []
        gates = 0
        ties = 0
        excused = 0
        for group, function, cell in self.cells():
            if cell in self.used:
                continue
            if function in rules.gates or function in rules.reset_flops:
                kind = "gate"
            elif function in rules.ties:
                kind = "tie"
            else:
                continue
            outputs = [p for p, d in layout.pins.get(layout.master(cell), {}).items() if d == "OUTPUT"]
            for pin in outputs:
                net = layout.cell_nets.get((cell, pin))
                others = [(c, p) for c, p in layout.net_pins.get(net, []) if (c, p) != (cell, pin)]
                foreign = [(c, p) for c, p in others if not c.startswith("spare_")]
                if kind == "tie":
                    ties += 1
                    if foreign and group in self.used_groups:
                        # the change may tie a pin of the logic from a used spare's group
                        excused += 1
                        for other in foreign:
                            self.quote(f"used: {cell} {pin} on {net} also drives {' '.join(other)}")
                    elif foreign:
                        more = f", and {len(foreign) - 1} more" if len(foreign) > 1 else ""
                        tie_faults.append(f"{cell} {pin} drives {' '.join(foreign[0])}, a pin of no spare{more}")
                    elif not others:
                        tie_faults.append(f"{cell} {pin} drives nothing")
                    continue
                gates += 1
                if foreign:
                    open_faults.append(f"{cell} {pin} drives {' '.join(foreign[0])}, a pin of no spare")
                elif others:
                    open_faults.append(f"{cell} {pin} is connected to {' '.join(others[0])}")
        if gates == 0:
            open_faults.insert(0, "no spare gate output to check")
        if ties == 0:
            tie_faults.insert(0, "no spare tie to check")
        self.judge("spare outputs", open_faults, f"{gates} gate and reset flip-flop outputs connected to nothing")
        if excused:
            self.judge("spare ties", tie_faults, f"{ties} ties drive spare pins only, but {excused} of used spares' "
                                                 f"groups that also drive pins of the logic")
        else:
            self.judge("spare ties", tie_faults, f"{ties} ties drive spare pins only")

    # spare flip-flops on the chains
    # chains gives each chain's flops in order, and chain_clocks each chain's clock
    def check_chains(self, chains, chain_clocks):
        rules = self.rules
        scan_function = rules.scan_flop[0]
        flops = {cell: group for group, function, cell in self.cells({scan_function})}
        on_chain = {}
        for chain, members in chains.items():
            for cell in members:
                if cell in flops:
                    on_chain[cell] = chain
        faults = []
        if not flops:
            faults.append("the layout holds no spare flip-flop")
        for cell in sorted(flops):
            if cell not in on_chain:
                faults.append(f"spare flip-flop {cell} is on no scan chain")
        for cell, chain in sorted(on_chain.items()):
            clock = rules.groups.get(flops[cell], {}).get("clock")
            if chain_clocks.get(chain) and clock and chain_clocks[chain] != clock:
                faults.append(f"spare flip-flop {cell} of a {clock} strip is on chain {chain}, "
                              f"which is on {chain_clocks[chain]}")
        self.judge("spare chains", faults, f"{len(flops)} spare flip-flops, each on a chain")
        for chain, members in sorted(chains.items()):
            count = sum(1 for cell in members if cell in flops)
            planned = [g for g, plan in rules.groups.items() if scan_function in plan["functions"] and
                       (chain_clocks.get(chain) is None or plan["clock"] == chain_clocks[chain])]
            text = f"{count} spare flip-flops of {len(members)}"
            if count % 2:
                self.miss(f"spare chain {chain}: {text}, an odd count")
            elif count == 0 and planned:
                self.miss(f"spare chain {chain}: holds no spare flip-flop of {len(members)}")
            else:
                self.good(f"spare chain {chain}: {text}")

    # placement status
    def check_fixed(self):
        spares = [name for name in self.layout.components if name.startswith("spare_")]
        faults = [f"{name} is {self.layout.components[name].status}, not FIXED" for name in sorted(spares)
                  if self.layout.components[name].status != "FIXED"]
        if not spares:
            faults.insert(0, "the layout holds no spare cell")
        self.judge("spare status", faults, f"{len(spares)} spare cells FIXED")
        self.quote("not judged: dont_touch on the spare gates and ties, which a DEF does not hold")


    # spares that an ECO took into the logic
    # reference is the release's layout, where each used spare must stand as it does here
    def check_used(self, names, source, reference=None):
        rules = self.rules
        layout = self.layout
        faults = []
        tie_groups = {}
        for group, function, cell in self.cells(set(rules.ties)):
            for pin, direction in layout.pins.get(layout.master(cell), {}).items():
                net = layout.cell_nets.get((cell, pin))
                if direction == "OUTPUT" and net is not None:
                    tie_groups[net] = group

        def driven(net):
            return any(c == "PIN" or layout.direction(c, p) == "OUTPUT" for c, p in layout.net_pins.get(net, []))

        seen = set()
        for name in names:
            if name in seen:
                faults.append(f"{name} is listed twice in {source}")
                continue
            seen.add(name)
            match = SPARE_NAME.fullmatch(name)
            if name not in layout.components or match is None:
                faults.append(f"{name} of {source} is not a spare cell of the layout")
                continue
            group, function = match.groups()
            cell = layout.components[name]
            plan = rules.groups.get(group, {}).get("functions", {})
            if function not in plan:
                faults.append(f"{name} is of no function that a planned group {group} holds")
            elif cell.master != plan[function]:
                faults.append(f"{name} is {cell.master}, planned {plan[function]} for {function}")
            if cell.status != "FIXED":
                faults.append(f"{name} is {cell.status}, not FIXED")
            if reference is not None:
                before = reference.components.get(name)
                if before is None:
                    faults.append(f"{name} is not in the release's layout")
                elif (before.location, before.orientation) != (cell.location, cell.orientation):
                    faults.append(f"{name} moved from {before.location} {before.orientation} to {cell.location} "
                                  f"{cell.orientation}")
            for pin, direction in sorted(layout.pins.get(cell.master, {}).items()):
                net = layout.cell_nets.get((name, pin))
                if direction == "OUTPUT":
                    others = [(c, p) for c, p in layout.net_pins.get(net, []) if (c, p) != (name, pin)]
                    if not others:
                        faults.append(f"{name} {pin} drives nothing, so the spare is not in use")
                    else:
                        self.quote(f"used: {name} {pin} on {net}, which reaches {len(others)} "
                                   f"{'pin' if len(others) == 1 else 'pins'}")
                elif net is None:
                    faults.append(f"{name} {pin} is on no net")
                elif net in tie_groups and tie_groups[net] != group:
                    faults.append(f"{name} {pin} is on {net}, a tie net of group {tie_groups[net]}")
                elif net not in tie_groups and not driven(net):
                    faults.append(f"{name} {pin} is on {net}, which nothing drives")
        if not names:
            self.quote(f"used: {source} names no spare")
        self.judge("spare used", faults, f"{len(seen)} spares of {source} in place, of their planned functions, "
                                         f"each output driving a load and each input on a driven net or its "
                                         f"group's ties")


# placed utilization of a box: cells whose centre lies in it, over its sites
def utilization(layout, box, excluded, macros):
    site_area = 0.0
    for xs, ys, area in layout.site_centres(excluded):
        inside = (xs > box[0]) & (xs < box[2]) & (ys > box[1]) & (ys < box[3])
        site_area += area * int(inside.sum())
    if site_area == 0.0:
        return None
    cell_area = 0.0
    for cell in layout.components.values():
        if cell.location is None or cell.master in macros or cell.master.startswith(("FILLER", "DECAP")):
            continue
        x0, y0, x1, y1 = cell.box()
        if box[0] < (x0 + x1) / 2 < box[2] and box[1] < (y0 + y1) / 2 < box[3]:
            cell_area += cell.size[0] * cell.size[1]
    return cell_area / site_area
