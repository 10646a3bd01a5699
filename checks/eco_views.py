#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys


class ParseError(Exception):
    pass


# liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = []
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def complex_values(self, name):
        for key, values in self.complex:
            if key == name:
                return values
        return None

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\|\S')


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise ParseError(f"{path}:{line}: comment without end")
            line += text.count("\n", position, end)
            position = end + 2
            continue
        if text[position] in " \t\r":
            position += 1
            continue
        if text[position] == "\n":
            line += 1
            position += 1
            continue
        match = TOKEN.match(text, position)
        token = match.group(0)
        position = match.end()
        if token == "\\":
            continue
        if token.startswith('"'):
            line += token.count("\n")
            token = ("string", token[1:-1].replace("\\\n", ""))
        tokens.append((token, line))
    return tokens


def unquote(token):
    return token[1] if isinstance(token, tuple) else token


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: unexpected end of file")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"{path}:{line}: expected '{expected}', found '{unquote(token)}'")
        position += 1
        return token, line

    def statements(group):
        while True:
            token, line = take()
            if token == "}":
                return
            if isinstance(token, tuple) or token in "(){}:;,":
                raise ParseError(f"{path}:{line}: unexpected '{unquote(token)}'")
            following, _ = take()
            if following == ":":
                value, _ = take()
                if isinstance(value, str) and value in "(){}:;,":
                    raise ParseError(f"{path}:{line}: attribute {token} has no value")
                take(";")
                group.attributes.append((token, unquote(value)))
            elif following == "(":
                args = []
                while True:
                    value, value_line = take()
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if isinstance(value, str) and value in "(){}:;":
                        raise ParseError(f"{path}:{value_line}: unexpected '{value}' in {token}")
                    args.append(unquote(value))
                after, _ = take()
                if after == ";":
                    group.complex.append((token, args))
                elif after == "{":
                    child = Group(token, args, line)
                    statements(child)
                    group.groups.append(child)
                else:
                    raise ParseError(f"{path}:{line}: {token}(...) is followed by '{unquote(after)}'")
            else:
                raise ParseError(f"{path}:{line}: {token} is followed by '{unquote(following)}'")

    token, line = take()
    if token != "library":
        raise ParseError(f"{path}:{line}: the file does not start with a library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)], line)
    statements(library)
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][1]}: text after the library group")
    return library


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is not a number")


def numbers(text, where):
    return [number(part, where) for part in text.split(",") if part.strip()]


def unit_scale(library, path):
    time_unit = library.attribute("time_unit", "")
    times = {"1ps": 1.0, "1ns": 1000.0}
    if time_unit not in times:
        raise ParseError(f"{path}: time unit '{time_unit}' is not read")
    load = library.complex_values("capacitive_load_unit")
    loads = {"ff": 1.0, "pf": 1000.0}
    if not load or len(load) != 2 or load[1].lower() not in loads:
        raise ParseError(f"{path}: capacitive load unit {load} is not read")
    return times[time_unit], number(load[0], path) * loads[load[1].lower()]


class Table:
    def __init__(self, group, templates, scale, where):
        template = group.name()
        if template == "scalar":
            self.variables = []
            indices = []
        elif template in templates:
            self.variables = templates[template]["variables"]
            indices = list(templates[template]["indices"])
        else:
            raise ParseError(f"{where}: table template {template} is not defined")
        for axis in range(len(self.variables)):
            own = group.complex_values(f"index_{axis + 1}")
            if own is not None:
                indices[axis] = [number(v, where) for part in own for v in part.split(",") if v.strip()]
        self.indices = [[value * self.index_scale(axis, scale) for value in index]
                        for axis, index in enumerate(indices)]
        rows = group.complex_values("values")
        if rows is None:
            raise ParseError(f"{where}: table without values")
        self.values = [[value * scale[0] for value in numbers(row, where)] for row in rows]
        shape = [len(index) for index in self.indices]
        if len(shape) == 0:
            good = len(self.values) == 1 and len(self.values[0]) == 1
        elif len(shape) == 1:
            good = len(self.values) == 1 and len(self.values[0]) == shape[0]
        elif len(shape) == 2:
            good = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        else:
            good = False
        if not good:
            raise ParseError(f"{where}: values do not match the table's indices {shape}")

    def index_scale(self, axis, scale):
        return scale[1] if "capacitance" in self.variables[axis] else scale[0]

    def points(self):
        if len(self.indices) == 0:
            yield (), self.values[0][0]
        elif len(self.indices) == 1:
            for i, x in enumerate(self.indices[0]):
                yield (x,), self.values[0][i]
        else:
            for i, x in enumerate(self.indices[0]):
                for j, y in enumerate(self.indices[1]):
                    yield (x, y), self.values[i][j]

    # linear in each axis, extrapolated beyond the ends as a timer does
    def at(self, point):
        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        if len(self.indices) == 0:
            return self.values[0][0]
        if len(self.indices) == 1:
            lower, upper, share = bracket(self.indices[0], point[0])
            row = self.values[0]
            return row[lower] + share * (row[upper] - row[lower])
        i0, i1, u = bracket(self.indices[0], point[0])
        j0, j1, v = bracket(self.indices[1], point[1])
        low = self.values[i0][j0] + v * (self.values[i0][j1] - self.values[i0][j0])
        high = self.values[i1][j0] + v * (self.values[i1][j1] - self.values[i1][j0])
        return low + u * (high - low)


def table_difference(release, eco):
    """largest difference and the point it is at, on both tables' points"""
    same_axes = all(len(a) == len(b) and all(abs(x - y) < 1e-9 for x, y in zip(a, b))
                    for a, b in zip(release.indices, eco.indices))
    worst = (-1.0, None)
    if same_axes:
        for (point, old), (_, new) in zip(release.points(), eco.points()):
            worst = max(worst, (abs(new - old), point), key=lambda item: item[0])
        return worst[0], worst[1], False
    for point, old in release.points():
        worst = max(worst, (abs(eco.at(point) - old), point), key=lambda item: item[0])
    for point, new in eco.points():
        worst = max(worst, (abs(new - release.at(point)), point), key=lambda item: item[0])
    return worst[0], worst[1], True


CAPACITANCES = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance"}
CAPACITANCE_RANGES = {"rise_capacitance_range", "fall_capacitance_range"}
TRANSITIONS = {"max_transition", "min_transition"}


class View:
    """pins, buses and arcs of one cell of a Liberty view"""

    def __init__(self, path, cell_name):
        self.path = path
        self.library = parse_liberty(path)
        self.scale = unit_scale(self.library, path)
        self.templates = {}
        for group in self.library.groups:
            if group.kind == "lu_table_template":
                variables = [group.attribute(f"variable_{axis}") for axis in (1, 2, 3)]
                variables = [v for v in variables if v is not None]
                indices = []
                for axis in range(len(variables)):
                    index = group.complex_values(f"index_{axis + 1}")
                    if index is None:
                        raise ParseError(f"{path}:{group.line}: template {group.name()} has no index_{axis + 1}")
                    indices.append([number(v, path) for part in index for v in part.split(",") if v.strip()])
                self.templates[group.name()] = {"variables": variables, "indices": indices}
        self.types = {g.name(): g for g in self.library.groups if g.kind == "type"}
        cells = [g for g in self.library.groups if g.kind == "cell"]
        found = [g for g in cells if g.name() == cell_name]
        if len(found) != 1:
            raise ParseError(f"{path}: {len(found)} cells named {cell_name}")
        self.cell = found[0]
        self.cell_names = sorted(g.name() for g in cells)
        self.pins = {}
        self.arcs = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.add_pin(group, "pin " + group.name())
            elif group.kind == "bus":
                self.add_pin(group, "bus " + group.name())
                for member in group.groups:
                    if member.kind == "pin":
                        self.add_pin(member, "pin " + member.name())
                    elif member.kind != "timing":
                        raise ParseError(f"{path}:{member.line}: group {member.kind} in bus {group.name()}")
            elif group.kind not in ("pg_pin",):
                raise ParseError(f"{path}:{group.line}: group {group.kind} in cell {cell_name}")

    def add_pin(self, group, key):
        if key in self.pins:
            raise ParseError(f"{self.path}:{group.line}: {key} twice")
        self.pins[key] = group
        seen = {}
        for child in group.groups:
            if child.kind == "pin":
                continue
            if child.kind != "timing":
                raise ParseError(f"{self.path}:{child.line}: group {child.kind} in {key}")
            label = " ".join(f"{name}={value}" for name, value in sorted(child.attributes))
            seen[label] = seen.get(label, 0) + 1
            if seen[label] > 1:
                label += f" #{seen[label]}"
            tables = {}
            for table in child.groups:
                if table.kind in tables:
                    raise ParseError(f"{self.path}:{table.line}: table {table.kind} twice in one arc of {key}")
                tables[table.kind] = Table(table, self.templates, self.scale, f"{self.path}:{table.line}")
            if child.complex:
                raise ParseError(f"{self.path}:{child.line}: unread attribute {child.complex[0][0]} in an arc of {key}")
            self.arcs[(key, label)] = tables


def arc_name(key):
    pin, label = key
    fields = dict(re.findall(r"(\w+)=(\S+)", label))
    text = pin.split(" ", 1)[1]
    if "related_pin" in fields:
        text += f" from {fields['related_pin']}"
    text += f" {fields.get('timing_type', 'combinational')}"
    if "sdf_cond" in fields:
        text += " (early)"
    if "#" in label:
        text += " " + label[label.index("#"):]
    return text


def compare_liberty(corner, release_path, eco_path, cell, time_bound, cap_bound, misses):
    release = View(release_path, cell)
    eco = View(eco_path, cell)
    start = len(misses)

    def miss(text):
        misses.append(f"{corner}: {text}")

    # library and cell
    for name in ("time_unit", "delay_model", "nom_process", "nom_temperature", "nom_voltage"):
        if release.library.attribute(name) != eco.library.attribute(name):
            miss(f"library {name} {release.library.attribute(name)} against {eco.library.attribute(name)}")
    if sorted(release.library.complex) != sorted(eco.library.complex):
        miss("library units, voltage maps or features differ")
    if release.cell_names != eco.cell_names:
        miss(f"cells {release.cell_names} against {eco.cell_names}")
    for name, group in release.types.items():
        other = eco.types.get(name)
        if other is None or sorted(other.attributes) != sorted(group.attributes):
            miss(f"bus type {name} differs")
    for name in set(eco.types) - set(release.types):
        miss(f"bus type {name} in the ECO view only")
    cell_attributes = [(k, v) for k, v in release.cell.attributes if k != "area"]
    if sorted(cell_attributes) != sorted((k, v) for k, v in eco.cell.attributes if k != "area"):
        miss("cell attributes differ")
    pg_pins = lambda view: sorted((g.name(), sorted(g.attributes)) for g in view.cell.groups if g.kind == "pg_pin")
    if pg_pins(release) != pg_pins(eco):
        miss("supply pins differ")

    # pins
    for key in sorted(set(release.pins) - set(eco.pins)):
        miss(f"{key} is missing from the ECO view")
    for key in sorted(set(eco.pins) - set(release.pins)):
        miss(f"{key} is in the ECO view only")
    worst_cap = (-1.0, "no pin")
    for key in sorted(set(release.pins) & set(eco.pins)):
        old, new = release.pins[key], eco.pins[key]
        old_attributes, new_attributes = dict(old.attributes), dict(new.attributes)
        for name in sorted(set(old_attributes) | set(new_attributes)):
            if name not in old_attributes or name not in new_attributes:
                miss(f"{key}: attribute {name} in one view only")
                continue
            if name in CAPACITANCES or name in TRANSITIONS:
                bound, scale = (cap_bound, release.scale[1]) if name in CAPACITANCES else (time_bound, release.scale[0])
                where = f"{release_path}: {key} {name}"
                difference = abs(number(new_attributes[name], where) - number(old_attributes[name], where)) * scale
                if name in CAPACITANCES and difference > worst_cap[0]:
                    worst_cap = (difference, f"{key} {name}")
                if difference > bound:
                    miss(f"{key} {name} {old_attributes[name]} against {new_attributes[name]}, over {bound:g}")
            elif old_attributes[name] != new_attributes[name]:
                miss(f"{key} {name} {old_attributes[name]} against {new_attributes[name]}")
        old_complex, new_complex = dict(old.complex), dict(new.complex)
        for name in sorted(set(old_complex) | set(new_complex)):
            if name not in old_complex or name not in new_complex:
                miss(f"{key}: attribute {name} in one view only")
            elif name in CAPACITANCE_RANGES:
                where = f"{release_path}: {key} {name}"
                pairs = list(zip(old_complex[name], new_complex[name]))
                if len(old_complex[name]) != len(new_complex[name]):
                    miss(f"{key} {name} has {len(old_complex[name])} and {len(new_complex[name])} values")
                    continue
                difference = max(abs(number(b, where) - number(a, where)) for a, b in pairs) * release.scale[1]
                if difference > worst_cap[0]:
                    worst_cap = (difference, f"{key} {name}")
                if difference > cap_bound:
                    miss(f"{key} {name} {old_complex[name]} against {new_complex[name]}, over {cap_bound:g}")
            elif old_complex[name] != new_complex[name]:
                miss(f"{key} {name} {old_complex[name]} against {new_complex[name]}")

    # arcs
    for key in sorted(set(release.arcs) - set(eco.arcs)):
        if key[0] in eco.pins:
            miss(f"arc {arc_name(key)} is missing from the ECO view")
    for key in sorted(set(eco.arcs) - set(release.arcs)):
        if key[0] in release.pins:
            miss(f"arc {arc_name(key)} is in the ECO view only")
    worst = (-1.0, "no arc")
    regridded = 0
    tables = 0
    for key in sorted(set(release.arcs) & set(eco.arcs)):
        old, new = release.arcs[key], eco.arcs[key]
        for kind in sorted(set(old) | set(new)):
            if kind not in old or kind not in new:
                miss(f"arc {arc_name(key)}: table {kind} in one view only")
                continue
            if old[kind].variables != new[kind].variables:
                miss(f"arc {arc_name(key)}: table {kind} has axes {old[kind].variables} and {new[kind].variables}")
                continue
            difference, point, moved = table_difference(old[kind], new[kind])
            tables += 1
            regridded += moved
            place = f"{arc_name(key)} {kind}" + (f" at ({', '.join(f'{p:g}' for p in point)})" if point else "")
            if difference > worst[0]:
                worst = (difference, place)
            if difference > time_bound:
                miss(f"{place} differs by {difference:.3f} ps, over {time_bound:g} ps")

    release_area, eco_area = release.cell.attribute("area"), eco.cell.attribute("area")
    print(f"{corner}: {len(release.pins)} pins and buses, {len(release.arcs)} arcs, {tables} tables compared"
          + (f", {regridded} on other index points" if regridded else ""))
    if worst[0] > 0:
        print(f"{corner}: largest timing difference {worst[0]:.3f} ps on {worst[1]}")
    else:
        print(f"{corner}: largest timing difference 0.000 ps, every table equal")
    if worst_cap[0] > 0:
        print(f"{corner}: largest pin capacitance difference {worst_cap[0]:.4f} fF on {worst_cap[1]}")
    else:
        print(f"{corner}: largest pin capacitance difference 0.0000 fF, every capacitance equal")
    if release_area != eco_area:
        print(f"{corner}: cell area {release_area} against {eco_area} um2, not judged")
    return len(misses) == start


# lef

def lef_statements(path):
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            words = line.replace(";", " ; ").split()
            statement = []
            for word in words:
                if word == ";":
                    yield statement, number_, True
                    statement = []
                else:
                    statement.append(word)
            if statement:
                yield statement, number_, False


def micro(text, where):
    return round(number(text, where) * 1000)


def parse_lef(path):
    macros = {}
    header = []
    stream = iter(lef_statements(path))

    def shapes_until_end(owner):
        shapes = []
        layer = None
        for words, line, closed in stream:
            where = f"{path}:{line}"
            if words == ["END"] and not closed:
                return shapes
            if not closed:
                raise ParseError(f"{where}: '{' '.join(words)}' in {owner} has no ';'")
            keyword = words[0]
            if keyword == "LAYER":
                layer = " ".join(words[1:])
            elif keyword in ("RECT", "POLYGON", "VIA"):
                if layer is None and keyword != "VIA":
                    raise ParseError(f"{where}: shape before a layer in {owner}")
                rest = words[1:]
                mask = ""
                if rest and rest[0] == "MASK":
                    mask, rest = rest[1], rest[2:]
                if keyword == "VIA":
                    shape = ("VIA", mask, micro(rest[0], where), micro(rest[1], where), rest[2])
                    shapes.append((rest[2], shape))
                    continue
                values = [micro(v, where) for v in rest]
                if keyword == "RECT":
                    if len(values) != 4:
                        raise ParseError(f"{where}: a RECT with {len(values)} numbers")
                    values = [min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])]
                shapes.append((layer, (keyword, mask, *values)))
            elif keyword in ("WIDTH", "CLASS"):
                shapes.append((layer, tuple(words)))
            else:
                raise ParseError(f"{where}: '{keyword}' in {owner} is not read")
        raise ParseError(f"{path}: {owner} has no END")

    for words, line, closed in stream:
        where = f"{path}:{line}"
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
            header.append(tuple(words))
        elif keyword == "UNITS" and not closed:
            for inner, inner_line, inner_closed in stream:
                if inner == ["END", "UNITS"]:
                    break
                header.append(("UNITS",) + tuple(inner))
        elif keyword == "MACRO" and len(words) == 2:
            name = words[1]
            macro = {"attributes": {}, "pins": [], "obstructions": {}}
            for inner, inner_line, inner_closed in stream:
                inner_where = f"{path}:{inner_line}"
                if inner == ["END", name]:
                    break
                head = inner[0]
                if head == "PIN" and len(inner) == 2 and not inner_closed:
                    pin = {"name": inner[1], "attributes": [], "ports": []}
                    for pin_words, pin_line, pin_closed in stream:
                        if pin_words == ["END", pin["name"]]:
                            break
                        if pin_words == ["PORT"] and not pin_closed:
                            pin["ports"].append(sorted(shapes_until_end(f"pin {pin['name']}")))
                        elif pin_closed:
                            pin["attributes"].append(tuple(pin_words))
                        else:
                            raise ParseError(f"{path}:{pin_line}: '{' '.join(pin_words)}' in pin {pin['name']} is not read")
                    else:
                        raise ParseError(f"{path}: pin {pin['name']} has no END")
                    pin["attributes"].sort()
                    pin["ports"].sort()
                    macro["pins"].append(pin)
                elif head == "OBS" and not inner_closed:
                    for layer, shape in shapes_until_end(f"macro {name} obstructions"):
                        macro["obstructions"].setdefault(layer, []).append(shape)
                elif head in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY") and inner_closed:
                    macro["attributes"].setdefault(head, []).append(tuple(inner[1:]))
                else:
                    raise ParseError(f"{inner_where}: '{' '.join(inner)}' in macro {name} is not read")
            else:
                raise ParseError(f"{path}: macro {name} has no END")
            for shapes in macro["obstructions"].values():
                shapes.sort()
            macros[name] = macro
        elif words == ["END", "LIBRARY"]:
            break
        else:
            raise ParseError(f"{where}: '{' '.join(words)}' is not read")
    if not macros:
        raise ParseError(f"{path}: no macro")
    return header, macros


def compare_lef(release_path, eco_path, cell, misses):
    release_header, release_macros = parse_lef(release_path)
    eco_header, eco_macros = parse_lef(eco_path)
    start = len(misses)

    def miss(text):
        misses.append(f"LEF: {text}")

    if release_header != eco_header:
        miss("the version, bus characters or units differ")
    if sorted(release_macros) != sorted(eco_macros):
        miss(f"macros {sorted(release_macros)} against {sorted(eco_macros)}")
    if cell not in release_macros or cell not in eco_macros:
        miss(f"no macro {cell} in both")
        return False
    old, new = release_macros[cell], eco_macros[cell]

    # outline
    for keyword in sorted(set(old["attributes"]) | set(new["attributes"])):
        if old["attributes"].get(keyword) != new["attributes"].get(keyword):
            miss(f"{keyword} {old['attributes'].get(keyword)} against {new['attributes'].get(keyword)}")

    # pins
    old_pins = {pin["name"]: pin for pin in old["pins"]}
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    for name in [p["name"] for p in old["pins"] if p["name"] not in new_pins]:
        miss(f"pin {name} is missing from the ECO view")
    for name in [p["name"] for p in new["pins"] if p["name"] not in old_pins]:
        miss(f"pin {name} is in the ECO view only")
    old_order = [p["name"] for p in old["pins"] if p["name"] in new_pins]
    new_order = [p["name"] for p in new["pins"] if p["name"] in old_pins]
    if old_order != new_order:
        moved = [i for i, (a, b) in enumerate(zip(old_order, new_order)) if a != b]
        first = moved[0]
        miss(f"pin order differs at {len(moved)} positions, first at {first}: {old_order[first]} against "
             f"{new_order[first]}, which is at {old_order.index(new_order[first])} in the release")
    for name in old_order:
        a, b = old_pins[name], new_pins[name]
        if a["attributes"] != b["attributes"]:
            miss(f"pin {name}: {a['attributes']} against {b['attributes']}")
        if a["ports"] != b["ports"]:
            layers = lambda pin: sorted({layer for port in pin["ports"] for layer, _ in port})
            if layers(a) != layers(b):
                miss(f"pin {name} on {' '.join(layers(a))} against {' '.join(layers(b))}")
            else:
                miss(f"pin {name}: its shapes differ")

    # obstructions
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"])):
        a, b = old["obstructions"].get(layer, []), new["obstructions"].get(layer, [])
        if a != b:
            miss(f"obstructions on {layer}: {len(a)} shapes against {len(b)}, "
                 f"{len(set(a) ^ set(b))} not in both")

    size = " ".join(old["attributes"].get("SIZE", [("?",)])[0]).replace(" BY ", " x ")
    shapes = sum(len(s) for s in old["obstructions"].values())
    print(f"LEF: outline {size} um, {len(old['pins'])} pins, "
          f"{shapes} obstruction shapes on {len(old['obstructions'])} layers compared")
    return len(misses) == start


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO tile's LEF and Liberty views with the release's.")
    parser.add_argument("release", help="views folder of the release")
    parser.add_argument("eco", help="views folder of the ECO")
    parser.add_argument("--cell", default="cst_tile")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--time-bound", type=float, default=1.0, help="ps")
    parser.add_argument("--cap-bound", type=float, default=0.1, help="fF")
    args = parser.parse_args()

    misses = []
    try:
        files = [("LEF", f"{args.cell}.lef")] + [(corner, f"{args.cell}_{corner}.lib") for corner in args.corners]
        for label, name in files:
            for folder in (args.release, args.eco):
                if not os.path.isfile(os.path.join(folder, name)):
                    raise ParseError(f"{os.path.join(folder, name)} is missing")
        compare_lef(os.path.join(args.release, files[0][1]), os.path.join(args.eco, files[0][1]), args.cell, misses)
        for corner, name in files[1:]:
            compare_liberty(corner, os.path.join(args.release, name), os.path.join(args.eco, name), args.cell,
                            args.time_bound, args.cap_bound, misses)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"VIEWS FAIL: {error}")
        return 1

    for text in misses[:20]:
        print(f"FAIL: {text}")
    if len(misses) > 20:
        print(f"... and {len(misses) - 20} more")
    if misses:
        print(f"VIEWS FAIL: {len(misses)} differences between {args.release} and {args.eco}")
        return 1
    print(f"VIEWS PASS: {args.eco} matches {args.release} within {args.time_bound:g} ps and {args.cap_bound:g} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
