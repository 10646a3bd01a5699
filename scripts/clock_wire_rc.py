#!/usr/bin/env python3
"""Resistance and capacitance a micrometre of the long clock nets of a routed layout.

Reads the routed DEF for each net's wire length by layer and the extracted SPEF for
its total resistance and capacitance, and prints both per net and over all nets
longer than the given length."""
import argparse
import re
import sys
from collections import Counter


def wire_lengths(def_path, pattern):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    lengths = {}
    for block in text[start:text.index("\nEND NETS", start)].split(";\n"):
        match = re.match(r"\s*(?:NETS \d+\s*;\s*)?-\s+(\S+)", block)
        if not match or not re.match(pattern, match.group(1)):
            continue
        layers = Counter()
        for piece in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?\(\s*(\d+)\s+(\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", block):
            layer, x0, y0, x1, y1 = piece.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            layers[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
        lengths[match.group(1)] = layers
    return lengths


def parasitics(spef_path, wanted):
    text = open(spef_path).read()
    first = text.index("*D_NET")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:first], re.M))
    totals = {}
    for block in text[first:].split("*END"):
        match = re.search(r"\*D_NET \*(\d+) (\S+)", block)
        if not match or names.get(match.group(1)) not in wanted:
            continue
        capacitance = float(match.group(2))
        resistance = 0.0
        if "*RES" in block:
            for line in block[block.index("*RES") + 4:].strip().splitlines():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"unparsed resistor line: {line}")
                resistance += float(fields[3])
        totals[names[match.group(1)]] = (resistance, capacitance)
    return totals


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spef_file")
parser.add_argument("--nets", default=r"clock_(root|trunk|column|feed)|clock_.*_feed_")
parser.add_argument("--min-length", type=float, default=50.0)
args = parser.parse_args()

lengths = wire_lengths(args.def_file, args.nets)
long_nets = {name: layers for name, layers in lengths.items() if sum(layers.values()) >= args.min_length}
if not long_nets:
    sys.exit(f"no net matching {args.nets} is {args.min_length} um long")
totals = parasitics(args.spef_file, set(long_nets))
missing = set(long_nets) - set(totals)
if missing:
    sys.exit(f"no parasitics for {sorted(missing)[0]} and {len(missing) - 1} more")

all_length = all_resistance = all_capacitance = 0.0
for name in sorted(long_nets):
    length = sum(long_nets[name].values())
    resistance, capacitance = totals[name]
    layers = " ".join(f"{layer} {value:.0f}" for layer, value in sorted(long_nets[name].items()) if value >= 1)
    print(f"{name:40s} {length:6.1f} um ({layers})  {resistance / length:6.2f} ohm/um  {capacitance * 1e3 / length:6.3f} fF/um")
    all_length += length
    all_resistance += resistance
    all_capacitance += capacitance
print(f"{len(long_nets)} nets, {all_length:.0f} um: {all_resistance / all_length / 1e3:.4f} kohm/um, "
      f"{all_capacitance * 1e3 / all_length:.4f} fF/um")
