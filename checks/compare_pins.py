#!/usr/bin/env python3
import argparse
import decimal
import re
import sys

EQUAL, DIFFERENT, UNREADABLE = 0, 1, 2
SHOWN = 20
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "SCAN", "TIEOFF")

# blocks of a library's header that hold no macro, closed by END and their name or their keyword
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY")
UNNAMED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")

# a missing ';' would swallow the next block's keyword into a statement
BLOCK_WORDS = ("END", "MACRO", "PIN", "PORT", "OBS")


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = None
        self.ports = []

    def geometry(self):
        # ports and the shapes of a port are compared as sets, since their order in the file has no meaning
        return tuple(sorted(tuple(sorted(port)) for port in self.ports))

    def kind(self):
        return f"{self.direction or 'no DIRECTION'}, {self.use or 'no USE'}"

    def layers(self):
        return sorted({shape[0] for port in self.ports for shape in port})

    def shapes(self):
        return [shape for port in self.ports for shape in port]


class Macro:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.size = None
        self.origin = None
        self.pins = []


# tokens

TOKEN = re.compile(r'(\s+)|(#[^\n]*)|("[^"]*")|(;)|([^\s;"#]+)|(")')


def tokens(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    found = []
    line = 1
    for match in TOKEN.finditer(text):
        space, comment, string, end, word, stray = match.groups()
        if stray:
            raise ParseError(f"{path}:{line}: string without end")
        if string or end or word:
            found.append((match.group(0), line))
        line += match.group(0).count("\n")
    return found


# parsing

class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens(path)
        self.position = 0

    def where(self, line):
        return f"{self.path}:{line}"

    def done(self):
        return self.position >= len(self.tokens)

    def take(self, context):
        if self.done():
            raise ParseError(f"{self.path}: unexpected end of file in {context}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, keyword, line, stops=BLOCK_WORDS):
        words = []
        while True:
            word, word_line = self.take(keyword)
            if word == ";":
                return words
            if word in stops:
                raise ParseError(f"{self.where(line)}: {keyword} has no ';' before {word} on line {word_line}")
            words.append(word)

    def skip_block(self, keyword, name, line):
        while True:
            word, _ = self.take(f"{keyword} {name} from line {line}")
            if word == "END":
                closing, _ = self.take(f"{keyword} {name} from line {line}")
                if closing == name:
                    return


def coordinate(text, where):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise ParseError(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise ParseError(f"{where}: '{text}' is not a number")
    return value


def shape(keyword, words, layer, where):
    if layer is None:
        raise ParseError(f"{where}: {keyword} before any LAYER")
    if words[:1] == ["MASK"]:
        words = words[2:]
    if keyword == "VIA":
        if len(words) != 3:
            raise ParseError(f"{where}: VIA needs a position and a via name")
        return ("via " + words[2], keyword, tuple(coordinate(word, where) for word in words[:2]))
    if words[:1] == ["ITERATE"]:
        raise ParseError(f"{where}: {keyword} ITERATE is not read by this check")
    values = tuple(coordinate(word, where) for word in words)
    if keyword == "RECT" and len(values) != 4:
        raise ParseError(f"{where}: RECT needs four coordinates, found {len(values)}")
    if keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise ParseError(f"{where}: POLYGON needs three or more points, found {len(values)} values")
    if keyword == "PATH" and (len(values) < 2 or len(values) % 2):
        raise ParseError(f"{where}: PATH needs whole points, found {len(values)} values")
    return (layer, keyword, values)


def read_port(reader, pin, line):
    port = []
    layer = None
    while True:
        word, word_line = reader.take(f"a port of pin {pin.name} from line {line}")
        where = reader.where(word_line)
        if word == "END":
            if not port:
                raise ParseError(f"{reader.where(line)}: a port of pin {pin.name} has no shape")
            return port
        words = reader.statement(word, word_line)
        if word == "LAYER":
            if not words:
                raise ParseError(f"{where}: LAYER without a name")
            layer = words[0]
        elif word in ("RECT", "POLYGON", "PATH", "VIA"):
            port.append(shape(word, words, layer, where))
        elif word != "CLASS":
            raise ParseError(f"{where}: unknown statement {word} in a port of pin {pin.name}")


def read_pin(reader, name, line):
    pin = Pin(name, line)
    while True:
        word, word_line = reader.take(f"pin {name} from line {line}")
        where = reader.where(word_line)
        if word == "END":
            closing, _ = reader.take(f"pin {name} from line {line}")
            if closing != name:
                raise ParseError(f"{where}: pin {name} ends with END {closing}")
            break
        if word == "PORT":
            pin.ports.append(read_port(reader, pin, word_line))
            continue
        words = reader.statement(word, word_line)
        if word == "DIRECTION":
            if pin.direction is not None or not words or words[0] not in DIRECTIONS:
                raise ParseError(f"{where}: DIRECTION {' '.join(words)} of pin {name} is not read")
            pin.direction = " ".join(words)
        elif word == "USE":
            if pin.use is not None or len(words) != 1 or words[0] not in USES:
                raise ParseError(f"{where}: USE {' '.join(words)} of pin {name} is not read")
            pin.use = words[0]
    if not pin.ports:
        raise ParseError(f"{reader.where(line)}: pin {name} has no shape")
    return pin


def read_macro(reader, name, line):
    macro = Macro(name, line)
    names = set()
    while True:
        word, word_line = reader.take(f"macro {name} from line {line}")
        where = reader.where(word_line)
        if word == "END":
            closing, _ = reader.take(f"macro {name} from line {line}")
            if closing != name:
                raise ParseError(f"{where}: macro {name} ends with END {closing}")
            break
        if word == "PIN":
            pin_name, _ = reader.take(f"macro {name}")
            if pin_name in names:
                raise ParseError(f"{where}: pin {pin_name} is written twice")
            names.add(pin_name)
            macro.pins.append(read_pin(reader, pin_name, word_line))
            continue
        if word == "OBS":
            while reader.take(f"the obstructions from line {word_line}")[0] != "END":
                pass
            continue
        if word == "DENSITY":
            while reader.take(f"the density from line {word_line}")[0] != "END":
                pass
            continue
        words = reader.statement(word, word_line)
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"{where}: SIZE {' '.join(words)} is not read")
            macro.size = tuple(coordinate(value, where) for value in (words[0], words[2]))
        elif word == "ORIGIN":
            if len(words) != 2:
                raise ParseError(f"{where}: ORIGIN {' '.join(words)} is not read")
            macro.origin = tuple(coordinate(value, where) for value in words)
    if macro.size is None:
        raise ParseError(f"{reader.where(line)}: macro {name} has no SIZE")
    if not macro.pins:
        raise ParseError(f"{reader.where(line)}: macro {name} has no pin")
    return macro


def read_lef(path, wanted):
    reader = Reader(path)
    macros = []
    while not reader.done():
        word, line = reader.take("the library")
        if word == "MACRO":
            name, _ = reader.take("a MACRO statement")
            macros.append(read_macro(reader, name, line))
        elif word == "END":
            closing, _ = reader.take("END")
            if closing != "LIBRARY":
                raise ParseError(f"{reader.where(line)}: END {closing} outside any block")
            if not reader.done():
                raise ParseError(f"{reader.where(reader.tokens[reader.position][1])}: text after END LIBRARY")
        elif word in NAMED_BLOCKS:
            name, _ = reader.take(word)
            reader.skip_block(word, name, line)
        elif word in UNNAMED_BLOCKS:
            reader.skip_block(word, word, line)
        elif word == "BEGINEXT":
            while reader.take(f"the extension from line {line}")[0] != "ENDEXT":
                pass
        else:
            reader.statement(word, line, ("END", "MACRO"))
    if wanted is not None:
        macros = [macro for macro in macros if macro.name == wanted]
        if not macros:
            raise ParseError(f"{path}: no macro {wanted}")
    if not macros:
        raise ParseError(f"{path}: no macro")
    if len(macros) > 1:
        raise ParseError(f"{path}: {len(macros)} macros, name one with --macro")
    return macros[0]


# printing

def micron(value):
    places = max(3, -value.normalize().as_tuple().exponent)
    return f"{value:.{places}f}"


def point_list(values):
    return " ".join(micron(value) for value in values)


def shape_text(item):
    layer, keyword, values = item
    if keyword == "VIA":
        return f"{layer} at {point_list(values)}"
    return f"{layer} {keyword} {point_list(values)}"


def geometry_text(pin):
    shapes = pin.shapes()
    text = shape_text(shapes[0])
    if len(shapes) > 1:
        text += f" and {len(shapes) - 1} more shapes"
    return text


def first_difference(reference, candidate):
    ours = sorted(reference.shapes())
    theirs = sorted(candidate.shapes())
    for index in range(min(len(ours), len(theirs))):
        if ours[index] != theirs[index]:
            return shape_text(ours[index]), shape_text(theirs[index])
    if len(ours) != len(theirs):
        return f"{len(ours)} shapes", f"{len(theirs)} shapes"
    return f"{len(reference.ports)} ports", f"{len(candidate.ports)} ports"


def report(lines):
    for line in lines[:SHOWN]:
        print(f"  {line}")
    if len(lines) > SHOWN:
        print(f"  and {len(lines) - SHOWN} more")


# comparison

def compare(reference, candidate):
    failed = []

    if reference.name == candidate.name:
        print(f"macro {reference.name} equal")
    else:
        print(f"macro name differs: {reference.name} in the reference, {candidate.name} in the candidate")
        failed.append("macro name")

    size = " x ".join(micron(value) for value in reference.size)
    if reference.size == candidate.size:
        print(f"outline {size} um equal")
    else:
        print(f"outline differs: {size} um in the reference, "
              f"{' x '.join(micron(value) for value in candidate.size)} um in the candidate")
        failed.append("outline")

    origins = [macro.origin or (decimal.Decimal(0), decimal.Decimal(0)) for macro in (reference, candidate)]
    written = ["" if macro.origin else " (not written, 0 0 by default)" for macro in (reference, candidate)]
    if origins[0] == origins[1]:
        print(f"origin {point_list(origins[0])} um equal{written[0] if written[0] == written[1] else ''}")
    else:
        print(f"origin differs: {point_list(origins[0])}{written[0]} in the reference, "
              f"{point_list(origins[1])}{written[1]} in the candidate")
        failed.append("origin")

    ours = {pin.name: pin for pin in reference.pins}
    theirs = {pin.name: pin for pin in candidate.pins}
    common = [pin.name for pin in reference.pins if pin.name in theirs]
    missing = [name for name in ours if name not in theirs]
    extra = [name for name in theirs if name not in ours]
    if not missing and not extra:
        print(f"pin names {len(common)} of {len(common)} equal")
    else:
        print(f"pin names differ: {len(common)} in both, {len(missing)} in the reference only, "
              f"{len(extra)} in the candidate only")
        report([f"{name}: in the reference only, {geometry_text(ours[name])}" for name in missing]
               + [f"{name}: in the candidate only, {geometry_text(theirs[name])}" for name in extra])
        failed.append("pin names")

    # positions in each file, counted among the pins that both have
    candidate_order = [pin.name for pin in candidate.pins if pin.name in ours]
    candidate_index = {name: index for index, name in enumerate(candidate_order)}
    moved = [name for index, name in enumerate(common) if candidate_index[name] != index]
    if not moved:
        print(f"pin order {len(common)} of {len(common)} equal")
    else:
        print(f"pin order differs: {len(moved)} of {len(common)} pins at another place")
        report([f"{name}: pin {index + 1} in the reference, pin {candidate_index[name] + 1} in the candidate"
                for index, name in enumerate(common) if name in moved])
        failed.append("pin order")

    kinds = [name for name in common
             if (ours[name].direction, ours[name].use) != (theirs[name].direction, theirs[name].use)]
    if not kinds:
        print(f"pin direction and use {len(common)} of {len(common)} equal")
    else:
        print(f"pin direction and use differ on {len(kinds)} of {len(common)} pins")
        report([f"{name}: {ours[name].kind()} in the reference, {theirs[name].kind()} in the candidate"
                for name in kinds])
        failed.append("pin direction and use")

    shapes = [name for name in common if ours[name].geometry() != theirs[name].geometry()]
    if not shapes:
        print(f"pin shapes {len(common)} of {len(common)} equal in layer and position")
    else:
        print(f"pin shapes differ on {len(shapes)} of {len(common)} pins")
        lines = []
        for name in shapes:
            before, after = first_difference(ours[name], theirs[name])
            lines.append(f"{name}: {before} in the reference, {after} in the candidate")
        report(lines)
        failed.append("pin shapes")

    supplies = [{pin.name: (pin.use, pin.layers()) for pin in macro.pins if pin.use in SUPPLY_USES}
                for macro in (reference, candidate)]
    if not supplies[0] and not supplies[1]:
        print("supply pins none in either")
    elif supplies[0] == supplies[1]:
        listed = ", ".join(f"{name} {use} on {' '.join(layers)}" for name, (use, layers) in supplies[0].items())
        print(f"supply pins equal: {listed}")
    else:
        print("supply pins differ")
        lines = []
        for name in list(supplies[0]) + [name for name in supplies[1] if name not in supplies[0]]:
            values = [f"{entry[name][0]} on {' '.join(entry[name][1])}" if name in entry else "absent"
                      for entry in supplies]
            if values[0] != values[1]:
                lines.append(f"{name}: {values[0]} in the reference, {values[1]} in the candidate")
        report(lines)
        failed.append("supply pins")

    differing = set(moved) | set(kinds) | set(shapes)
    same = sum(1 for name in common if name not in differing)
    counted = f"{same} of {len(ours)}" + (f" ({len(theirs)} in the candidate)" if len(theirs) != len(ours) else "")
    print(f"pins {counted} equal in name, direction, use, layer, position and order")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of a macro in two LEF files.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", help="the macro to read when a file holds several")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"PINS FAIL: {error}")
        return UNREADABLE

    print(f"reference {args.reference}: macro {reference.name}, {len(reference.pins)} pins")
    print(f"candidate {args.candidate}: macro {candidate.name}, {len(candidate.pins)} pins")
    failed = compare(reference, candidate)
    if failed:
        print(f"PINS FAIL {reference.name}: differences in {', '.join(failed)}")
        return DIFFERENT
    print(f"PINS PASS {reference.name}: outline, origin and every pin equal")
    return EQUAL


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # a crash must not read as a difference, nor as a pass
        print(f"PINS FAIL: the check stopped: {type(error).__name__}: {error}")
        sys.exit(UNREADABLE)
