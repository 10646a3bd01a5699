import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                    help="a hardened block placed in the layout, by its abstract and its own layout")
arguments = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# the technology names its LEF by a path from the flow's folder, which streams without vias from
# anywhere else, so every LEF is given with its full path
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(path for path in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
               if "SRAM" not in path)
lefs += [os.path.abspath(lef) for lef, _ in arguments.block]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# the kit's cells, then each block's own layout in place of its abstract
used = {layout.cell(index).name for index in top.each_child_cell()}
vias = {name for name in used if name.startswith("VIA_")}
drawn = set()
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
kit = [path for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
       if "SRAM" not in path]
for path in kit + [gds for _, gds in arguments.block]:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, cell_options)

missing = sorted(used - vias - drawn)
if missing:
    sys.exit(f"cells without a layout: {' '.join(missing)}")

# only the top and what it places
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(index)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(arguments.gds_file, save)
blocks = {os.path.splitext(os.path.basename(gds))[0] for _, gds in arguments.block}
placed = sum(1 for instance in top.each_inst() if instance.cell.name in blocks)
print(f"{arguments.gds_file}: {len(used)} cells, {placed} of them hardened blocks, {sum(1 for _ in top.each_inst())} instances")
