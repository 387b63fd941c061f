import argparse
import os
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# the same views as the layout
names = ["tech_lef", "cell_lefs", "cell_layouts", "layer_map", "pin_datatype", "drawing_datatype"]
script = "source flow/views.tcl\n" + "".join(f"puts [set {name}]\n" for name in names)
views = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
tech_lef, cell_lefs, cell_layouts, layer_map, pin_datatype, drawing_datatype = views.stdout.split("\n")[:6]

# The reader looks up the files of the DEF's options from the DEF's own folder, and a path
# that misses there loses the vias with no more than a warning.
def_folder = os.path.dirname(os.path.realpath(args.def_file))


def from_def(path):
    path = os.path.realpath(path)
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    return os.path.relpath(path, def_folder)


config = db.LEFDEFReaderConfiguration()
config.map_file = from_def(layer_map)
config.lef_files = [from_def(path) for path in [tech_lef] + cell_lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = [from_def(path) for path in cell_layouts.split()]
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# only the design's own tree is written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# every placed cell must have come with its drawn layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

# pin shapes of the top cell also on the drawing layer, so that they join the wires
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != int(pin_datatype):
        continue
    drawing = layout.layer(info.layer, int(drawing_datatype))
    missing = db.Region(top.shapes(index)) - db.Region(top.shapes(drawing))
    if not missing.is_empty():
        top.shapes(drawing).insert(missing)
        copied += missing.count()

layout.write(args.output)
print(f"{args.output}: {len(list(top.each_child_cell()))} cells, {copied} pin shapes added to the drawing layers")
