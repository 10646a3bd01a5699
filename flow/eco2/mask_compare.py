#!/usr/bin/env python3
import argparse
import collections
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
parser.add_argument("--windows", action="store_true",
                    help="find the differences cell by cell, then compare the flattened layout around them only")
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


def cells_below(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in top.called_cells()} | {top.name: top}


def instances(cell):
    return collections.Counter(f"{instance.cell.name} {instance.cplx_trans} {instance.na}x{instance.nb} {instance.a} {instance.b}"
                               for instance in cell.each_inst())


# a large layout flattened takes minutes a layer; every difference lies in a cell's own shapes or
# instances, so the boxes around those, placed wherever their cell is, hold every flattened one
faults = []
window = None
if arguments.windows:
    release_cells = cells_below(release, release_top)
    eco_cells = cells_below(eco, eco_top)
    faults += [f"cell {name} is in one GDS only" for name in sorted(set(release_cells) ^ set(eco_cells))]
    margin = int(round(1.0 / release.dbu))
    boxes = {}
    for name in sorted(set(release_cells) & set(eco_cells)):
        own = []
        for key in keys:
            pair = []
            for layout, cell in ((release, release_cells[name]), (eco, eco_cells[name])):
                index = layout.find_layer(*key)
                pair.append(db.Region() if index is None else db.Region(cell.shapes(index)))
            own += [polygon.bbox() for polygon in (pair[0] ^ pair[1]).each()]
        before = instances(release_cells[name])
        after = instances(eco_cells[name])
        changed = (before - after) + (after - before)
        for layout, cell in ((release, release_cells[name]), (eco, eco_cells[name])):
            for instance in cell.each_inst():
                text = f"{instance.cell.name} {instance.cplx_trans} {instance.na}x{instance.nb} {instance.a} {instance.b}"
                if text in changed:
                    own.append(instance.bbox())
        if own:
            boxes[name] = [box.enlarged(margin, margin) for box in own]
    window = db.Region()
    for name, cell_boxes in boxes.items():
        if name == arguments.top:
            placements = [db.ICplxTrans()]
        else:
            placements = []
            iterator = release_top.begin_instances_rec()
            iterator.targets = [release.cell(name).cell_index()]
            while not iterator.at_end():
                placements.append(db.ICplxTrans(iterator.trans() * iterator.inst_trans()))
                iterator.next()
        for trans in placements:
            for box in cell_boxes:
                window.insert(trans * box)
    window.merge()

rows = []
for key in keys:
    regions = []
    for layout, top in ((release, release_top), (eco, eco_top)):
        index = layout.find_layer(*key)
        if index is None:
            region = db.Region()
        elif window is None:
            region = db.Region(top.begin_shapes_rec(index))
        else:
            region = db.Region()
            for box in window.each():
                region.insert(db.Region(top.begin_shapes_rec_touching(index, box.bbox())))
        regions.append(region.merged() if window is None else region.merged() & window)
    difference = regions[0] ^ regions[1]
    rows.append((names[key], key, regions[0].count(), regions[1].count(), difference.count(), difference.area()))

kind = "flattened and merged" if window is None else f"flattened and merged within {window.count()} windows around each cell's differences"
lines = [f"# written by flow/eco2/mask_compare.py: {arguments.release} against {arguments.eco}, {kind}",
         f"{'layer':<16} {'gds':>7} {'release':>9} {'eco':>9} {'differ':>7} {'area um2':>10}"]
differing = []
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
