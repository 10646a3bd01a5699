#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Compare two GDS layer by layer, flattened, and list the layers that differ.")
parser.add_argument("release", help="GDS of the released layout")
parser.add_argument("eco", help="GDS of the changed layout")
parser.add_argument("--top", required=True)
parser.add_argument("--frozen", nargs="+", required=True, metavar="LAYER", help="layers that must not differ")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# layer names from the kit's KLayout properties, as 'M1 drawing' for 19/0
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as channel:
    properties = channel.read()
names = {}
for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>([^<]*)</source>", properties, re.S):
    match = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)\s+(\S+)\s*", name)
    numbers = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
    if match and numbers:
        names[(int(numbers.group(1)), int(numbers.group(2)))] = f"{match.group(1)} {match.group(2)}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"ERROR: {path} has no cell {arguments.top}")
    return layout, top


release, release_top = read(arguments.release)
eco, eco_top = read(arguments.eco)
if release.dbu != eco.dbu:
    sys.exit(f"ERROR: database units differ, {release.dbu} and {eco.dbu}")

keys = sorted({(info.layer, info.datatype) for info in release.layer_infos()} |
              {(info.layer, info.datatype) for info in eco.layer_infos()})
# a layer that the properties do not name is compared all the same, under its numbers
for key in keys:
    names.setdefault(key, f"{key[0]}/{key[1]} unnamed")

rows = []
for key in keys:
    regions = []
    for layout, top in ((release, release_top), (eco, eco_top)):
        index = layout.find_layer(*key)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        regions.append(region.merged())
    difference = regions[0] ^ regions[1]
    rows.append((names[key], key, regions[0].count(), regions[1].count(), difference.count(), difference.area()))

lines = [f"# written by flow/eco2/mask_compare.py: {arguments.release} against {arguments.eco}, flattened and merged",
         f"{'layer':<16} {'gds':>7} {'release':>9} {'eco':>9} {'differ':>7} {'area um2':>10}"]
differing = []
faults = []
for name, key, before, after, count, area in rows:
    lines.append(f"{name:<16} {key[0]:>3}/{key[1]:<3} {before:>9} {after:>9} {count:>7} {area * release.dbu ** 2:>10.4f}")
    layer = name.split()[0]
    if count:
        if layer not in differing:
            differing.append(layer)
        if layer in arguments.frozen:
            faults.append(f"{name} differs in {count} shapes")
frozen_seen = {name.split()[0] for name, *_ in rows}
for layer in arguments.frozen:
    if layer not in frozen_seen:
        faults.append(f"{layer} is in neither GDS")
lines.append("")
lines.append(f"masks that differ: {' '.join(differing) if differing else 'none'}")
lines.append(f"frozen layers unchanged: {'no' if faults else 'yes'} ({' '.join(arguments.frozen)})")
with open(arguments.report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines[1:]))
if faults:
    for fault in faults:
        print(f"masks: {fault}")
    sys.exit(1)
